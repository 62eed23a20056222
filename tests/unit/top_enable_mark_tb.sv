// Receive disabled around a mark, then enabled with no mark
`timescale 1ns/1ps

module top_enable_mark_tb;

  localparam logic [15:0] CTRL = 16'h004;
  localparam logic [15:0] STATUS = 16'h008;

  // A written word may wait this long behind the closed gate, for the
  // pointer's synchronizer and the gate enable register (core cycles)
  localparam int STRANDED_LIMIT = 8;
  localparam int DRAIN_LIMIT = 4000;

  logic clk_core = 1'b0;
  logic clk_adc = 1'b0;
  logic hclk = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_adc_n = 1'b1;
  logic hresetn = 1'b1;

  logic [11:0] adc_ln = '0;
  logic [11:0] adc_lpe = '0;
  logic [11:0] adc_npe = '0;
  logic [11:0] adc_cm = '0;
  logic        adc_sym_start = 1'b0;
  logic [15:0] fe_corr;
  logic        fe_corr_valid;
  logic        sv_valid;
  logic [15:0] sv_data;
  logic [8:0]  sv_subband;
  logic        sv_last;
  logic        hsel;
  logic [15:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic [25:0] scan_out;

  initial begin
    #1.3;
    forever #4.1665 clk_core = ~clk_core;
  end

  initial begin
    #3.1;
    forever #8.0 clk_adc = ~clk_adc;
  end

  initial begin
    #0.7;
    forever #5.0 hclk = ~hclk;
  end

  assign hready = hreadyout;

  irx_top dut (
    .adc_ln        (adc_ln),
    .adc_lpe       (adc_lpe),
    .adc_npe       (adc_npe),
    .adc_cm        (adc_cm),
    .adc_sym_start (adc_sym_start),
    .fe_corr       (fe_corr),
    .fe_corr_valid (fe_corr_valid),
    .sv_valid      (sv_valid),
    .sv_data       (sv_data),
    .sv_subband    (sv_subband),
    .sv_last       (sv_last),
    .sv_ready      (1'b1),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_adc       (clk_adc),
    .rst_adc_n     (rst_adc_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  irx_tb_ahb ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata)
  );

  // Samples, random, with a mark only where a round asks for one
  int      adc_edges = 0;
  int      mark_edge = -1;
  realtime adc_edge_at = 0.0;

  always @(posedge clk_adc) begin
    adc_edges++;
    adc_edge_at = $realtime;
    #2.0;
    adc_ln = 12'($urandom);
    adc_lpe = 12'($urandom);
    adc_npe = 12'($urandom);
    adc_cm = 12'($urandom);
    adc_sym_start = (adc_edges == mark_edge);
  end

  // Monitors
  int   errors = 0;
  int   round_errors = 0;
  int   failed_rounds = 0;
  int   core_cycle = 0;
  int   round = 0;
  int   drain_cycles = 0;
  logic no_mark_window = 1'b0;
  logic taken = 1'b0;
  logic written = 1'b0;

  always @(posedge clk_adc) begin
    if (dut.wr_en)
      written = 1'b1;
  end

  task automatic fail(input string text);
    if (errors < 40)
      $display("ERROR in round %0d at clk_core cycle %0d: %s", round, core_cycle, text);
    errors++;
    round_errors++;
  endtask

  // Partitions started or fed while no mark has been driven since the enable
  always @(posedge clk_core) begin
    core_cycle++;
    if (dut.run || dut.smp_valid) begin
      if (no_mark_window && !taken)
        fail("partitions run on a sample written before the enable");
      taken = 1'b1;
    end
  end

  // A word written into a FIFO must never wait behind the closed root gate,
  // whatever the pointers' crossing
  logic [3:0] word_held;
  int         stranded_cycles [4];

  assign word_held[0] = (dut.u_fifo0.wr_gray != dut.u_fifo0.rd_gray) || dut.u_fifo0.rd_valid;
  assign word_held[1] = (dut.u_fifo1.wr_gray != dut.u_fifo1.rd_gray) || dut.u_fifo1.rd_valid;
  assign word_held[2] = (dut.u_fifo2.wr_gray != dut.u_fifo2.rd_gray) || dut.u_fifo2.rd_valid;
  assign word_held[3] = (dut.u_fifo3.wr_gray != dut.u_fifo3.rd_gray) || dut.u_fifo3.rd_valid;

  always @(posedge clk_core) begin
    for (int port = 0; port < 4; port++) begin
      if (word_held[port] && !dut.u_ctrl.gate_enable)
        stranded_cycles[port]++;
      else
        stranded_cycles[port] = 0;
      if (stranded_cycles[port] == STRANDED_LIMIT + 1)
        fail($sformatf("FIFO %0d holds a word behind the closed gate for %0d core cycles", port,
                       STRANDED_LIMIT));
    end
  end

  // Register access
  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    logic error;
    ahb.write(addr, data, error);
    if (error)
      fail($sformatf("write of %08h to %03h answered ERROR", data, addr));
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    logic error;
    ahb.read(addr, data, error);
    if (error)
      fail($sformatf("read of %03h answered ERROR", addr));
  endtask

  task automatic wait_ns(input int low, input int high);
    #(1.0 * $urandom_range(high, low));
  endtask

  // Wait for the gate to close after a disable
  task automatic wait_closed();
    int cycles;
    cycles = 0;
    while (dut.u_ctrl.gate_enable && cycles < DRAIN_LIMIT) begin
      @(posedge clk_core);
      cycles++;
    end
    if (dut.u_ctrl.gate_enable)
      fail($sformatf("root gate still enabled %0d core cycles after the disable", DRAIN_LIMIT));
    drain_cycles = cycles > drain_cycles ? cycles : drain_cycles;
  endtask

  // Receive disabled and idle: CTRL written 1 and then 0 in consecutive
  // transfers, with a mark on one of the next five samples
  task automatic pulse_near_mark();
    wait_ns(0, 40);
    mark_edge = adc_edges + 1 + $urandom_range(4);
    ahb.clear();
    ahb.add(1'b1, CTRL, 3'd2, 32'd1);
    ahb.add(1'b1, CTRL, 3'd2, 32'd0);
    ahb.execute();
    if (ahb.op_error[0] || ahb.op_error[1])
      fail("CTRL write answered ERROR");
  endtask

  // Receive enabled and waiting for a mark, disabled within 100 ns of it
  task automatic disable_near_mark();
    realtime mark_at;
    int      offset;
    reg_write(CTRL, 32'd1);
    wait_ns(200, 1500);
    mark_edge = adc_edges + 12;
    mark_at = adc_edge_at + 16.0 * (mark_edge + 1 - adc_edges);
    offset = $urandom_range(200) - 100;
    #(mark_at + offset - $realtime);
    reg_write(CTRL, 32'd0);
  endtask

  initial begin
    int rounds;
    int control_every;
    int controls;
    int stale_marks;
    logic [31:0] status;

    rounds = 300;
    void'($value$plusargs("rounds=%d", rounds));
    control_every = 10;
    controls = 0;
    stale_marks = 0;

    $assertoff;
    repeat (4) @(posedge clk_adc);
    rst_core_n = 1'b0;
    rst_adc_n = 1'b0;
    hresetn = 1'b0;
    repeat (6) @(posedge clk_adc);
    $asserton;
    hresetn = 1'b1;
    rst_adc_n = 1'b1;
    rst_core_n = 1'b1;
    repeat (20) @(posedge hclk);

    for (round = 1; round <= rounds; round++) begin
      round_errors = 0;
      written = 1'b0;

      // Disable around a mark, by either case
      if ($urandom_range(1))
        pulse_near_mark();
      else
        disable_near_mark();

      // Drained and quiet before the enable
      wait_closed();
      wait_ns(1000, 3000);
      if (written)
        stale_marks++;
      reg_read(STATUS, status);
      if (status[0])
        fail("STATUS.RX_ACTIVE still 1 after the disable");

      // Enable with no mark: nothing runs and RX_ACTIVE reads 0 throughout
      taken = 1'b0;
      no_mark_window = 1'b1;
      reg_write(CTRL, 32'd1);
      for (int read = 0; read < 6; read++) begin
        #500;
        reg_read(STATUS, status);
        if (status[0])
          fail($sformatf("STATUS.RX_ACTIVE reads 1 %0d ns after an enable with no mark", 500 * (read + 1)));
      end
      no_mark_window = 1'b0;

      // Now and then a real mark, which must start the partitions
      if (round % control_every == 0) begin
        taken = 1'b0;
        mark_edge = adc_edges + 2;
        #1000;
        reg_read(STATUS, status);
        if (!taken || !status[0])
          fail("a mark after the enable did not start the partitions");
        controls++;
      end

      reg_write(CTRL, 32'd0);
      wait_closed();
      if (round_errors != 0)
        failed_rounds++;
    end

    $display("%0d rounds, %0d with a write near the disable, %0d with a mark after the enable, gate closed at most %0d core cycles after a disable",
             rounds, stale_marks, controls, drain_cycles);
    if (errors == 0 && stale_marks >= rounds / 10)
      $display("PASS: %0d rounds, RX_ACTIVE 0 and no sample taken after every enable with no mark, no word left behind the closed gate",
               rounds);
    else
      $display("FAIL: %0d of %0d rounds failed, %0d errors, %0d with a write near the disable",
               failed_rounds, rounds, errors, stale_marks);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
