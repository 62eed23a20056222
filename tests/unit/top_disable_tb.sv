// Receive disable right after a window slip, on the workload case
`timescale 1ns/1ps

module top_disable_tb;

  // Core cycles from the end of the CTRL write to the closed gate: one symbol
  // until the writes stop, the latency limit and a margin
  localparam int DRAIN_LIMIT = 4000;
  localparam int QUIET_CYCLES = 2000;

  localparam logic [15:0] CTRL = 16'h004;
  localparam logic [15:0] STATUS = 16'h008;
  localparam logic [15:0] LOOP = 16'h00C;
  localparam logic [15:0] PROTO_ADDR = 16'h020;
  localparam logic [15:0] PROTO_LO = 16'h024;
  localparam logic [15:0] PROTO_HI = 16'h028;
  localparam logic [15:0] WEIGHT_SUBBAND = 16'h030;
  localparam logic [15:0] WEIGHT_DATA0 = 16'h040;

  logic clk_core = 1'b0;
  logic clk_adc = 1'b0;
  logic hclk = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_adc_n = 1'b1;
  logic hresetn = 1'b1;

  logic [11:0] adc_ln;
  logic [11:0] adc_lpe;
  logic [11:0] adc_npe;
  logic [11:0] adc_cm;
  logic        adc_sym_start;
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

  irx_tb_adc adc (
    .clk_adc       (clk_adc),
    .adc_ln        (adc_ln),
    .adc_lpe       (adc_lpe),
    .adc_npe       (adc_npe),
    .adc_cm        (adc_cm),
    .adc_sym_start (adc_sym_start)
  );

  // Case
  logic [31:0]  params [8];
  logic [63:0]  proto [256];
  logic [191:0] weights [512];
  int           first_mark;

  // Monitors
  int   errors = 0;
  int   core_cycle = 0;
  int   symbols_delivered = 0;
  int   symbols_ended = 0;
  int   last_write_cycle = -1;
  int   gate_closed_cycle = -1;
  logic write_seen = 1'b0;

  task automatic fail(input string text);
    $display("ERROR at clk_core cycle %0d: %s", core_cycle, text);
    errors++;
  endtask

  always @(posedge clk_core) begin
    core_cycle++;
    if (sv_valid && sv_last && sv_subband != 0)
      symbols_delivered++;
    if (sv_valid && sv_subband == 0)
      symbols_ended++;
    if (gate_closed_cycle >= 0 && (sv_valid || fe_corr_valid))
      fail("sv_valid or fe_corr_valid high with the gate closed");
  end

  always @(posedge clk_adc) begin
    if (dut.wr_en) begin
      last_write_cycle = core_cycle;
      write_seen = 1'b1;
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

  task automatic load_memories();
    ahb.clear();
    ahb.add(1'b1, PROTO_ADDR, 3'd2, 32'd0);
    for (int a = 0; a < 256; a++) begin
      ahb.add(1'b1, PROTO_LO, 3'd2, proto[a][31:0]);
      ahb.add(1'b1, PROTO_HI, 3'd2, proto[a][63:32]);
    end
    ahb.execute();
    ahb.clear();
    ahb.add(1'b1, WEIGHT_SUBBAND, 3'd2, 32'd41);
    for (int k = 41; k <= 472; k++)
      for (int j = 0; j < 6; j++)
        ahb.add(1'b1, WEIGHT_DATA0 + 16'(4 * j), 3'd2, weights[k][32 * j +: 32]);
    ahb.execute();
  endtask

  initial begin
    int disable_symbol;
    int drain_limit;
    int disable_line;
    int write_done_cycle;
    int idle_cycle;
    logic [31:0] status;

    disable_symbol = 16;
    void'($value$plusargs("disable_symbol=%d", disable_symbol));
    drain_limit = DRAIN_LIMIT;
    void'($value$plusargs("drain_limit=%d", drain_limit));

    $readmemh("tests/cases/workload/params.hex", params);
    $readmemh("tests/cases/workload/proto.hex", proto);
    $readmemh("tests/cases/workload/weights.hex", weights);
    $readmemh("tests/cases/workload/adc.hex", adc.lines);
    adc.line_count = int'(params[0]);
    first_mark = int'(params[4]);

    // Resets held high first, so that the synchronizers see an edge, and
    // the design's assertions on from the reset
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

    reg_write(LOOP, params[3]);
    load_memories();
    reg_write(CTRL, 32'd1);
    repeat (8) @(posedge clk_adc);
    adc.play(0);

    // Disable in mid-symbol, so the writes stop at the next mark
    disable_line = first_mark + 512 * disable_symbol + 256;
    wait (adc.port_line == disable_line);
    reg_write(CTRL, 32'd0);
    write_done_cycle = core_cycle;
    $display("disable in symbol %0d at line %0d, clk_core cycle %0d, %0d symbols delivered so far",
             disable_symbol, disable_line, write_done_cycle, symbols_delivered);

    // Drain: partitions idle, gate closed, RX_ACTIVE low
    idle_cycle = -1;
    while (core_cycle - write_done_cycle < drain_limit && gate_closed_cycle < 0) begin
      @(posedge clk_core);
      if (idle_cycle < 0 && dut.sts_idle == 4'hF)
        idle_cycle = core_cycle;
      if (!dut.u_ctrl.gate_enable)
        gate_closed_cycle = core_cycle;
    end
    reg_read(STATUS, status);
    $display("last FIFO write at clk_core cycle %0d, partitions idle at %0d, gate closed at %0d",
             last_write_cycle, idle_cycle, gate_closed_cycle);
    $display("drain %0d cycles from the last write, %0d from the CTRL write; STATUS %08h",
             gate_closed_cycle - last_write_cycle, gate_closed_cycle - write_done_cycle, status);
    if (idle_cycle < 0)
      fail($sformatf("partitions not idle %0d cycles after the disable", drain_limit));
    if (gate_closed_cycle < 0)
      fail($sformatf("root gate still enabled %0d cycles after the disable", drain_limit));
    if (status[0])
      fail("STATUS.RX_ACTIVE still 1");

    // Quiet with the gate closed
    repeat (QUIET_CYCLES) @(posedge clk_core);
    if (dut.u_ctrl.gate_enable)
      fail("root gate opened again");
    if (!write_seen || last_write_cycle > gate_closed_cycle)
      fail("FIFO writes after the gate closed");
    if (symbols_ended != 0)
      fail($sformatf("%0d end transfers of dropped symbols", symbols_ended));

    $display("%0d symbols delivered, symbols %0d to %0d", symbols_delivered, 3, 2 + symbols_delivered);
    if (errors == 0)
      $display("PASS: disable in symbol %0d drains", disable_symbol);
    else
      $display("FAIL: disable in symbol %0d, %0d errors", disable_symbol, errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
