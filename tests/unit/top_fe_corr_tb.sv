// FE_CORR readback after an enable and after each reset, on a case with one slip
`timescale 1ns/1ps

module top_fe_corr_tb;

  localparam logic [15:0] CTRL = 16'h004;
  localparam logic [15:0] STATUS = 16'h008;
  localparam logic [15:0] LOOP = 16'h00C;
  localparam logic [15:0] FE_CORR = 16'h010;
  localparam logic [15:0] PROTO_ADDR = 16'h020;
  localparam logic [15:0] PROTO_LO = 16'h024;
  localparam logic [15:0] PROTO_HI = 16'h028;
  localparam logic [15:0] WEIGHT_SUBBAND = 16'h030;
  localparam logic [15:0] WEIGHT_DATA0 = 16'h040;

  // Updates of one play of the case, the eighth of which slips
  localparam int CASE_UPDATES = 17;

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

  // Monitors
  int    errors = 0;
  string failed_checks = "";
  string check_name = "";
  int    check_errors = 0;
  int    updates = 0;
  realtime last_update_ns = -1.0e6;

  always @(posedge clk_core) begin
    if (fe_corr_valid) begin
      updates++;
      last_update_ns = $realtime;
    end
  end

  task automatic fail(input string text);
    $display("ERROR in check %s at %0.1f ns: %s", check_name, $realtime, text);
    errors++;
    check_errors++;
  endtask

  task automatic begin_check(input string name);
    check_name = name;
    check_errors = 0;
  endtask

  task automatic end_check();
    if (check_errors == 0) begin
      $display("check %s: pass", check_name);
    end else begin
      $display("check %s: FAIL, %0d errors", check_name, check_errors);
      failed_checks = (failed_checks == "") ? check_name : {failed_checks, ", ", check_name};
    end
  endtask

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

  // FE_CORR read at least 500 ns after the last update and before the next,
  // so the register has taken the core's report; port is fe_corr at the read
  task automatic read_fe_corr(output logic [31:0] data, output logic [15:0] port);
    realtime read_start;
    forever begin
      if ($realtime - last_update_ns < 500.0)
        #(600.0);
      read_start = $realtime;
      port = fe_corr;
      reg_read(FE_CORR, data);
      if (last_update_ns < read_start - 500.0)
        break;
    end
  endtask

  task automatic expect_fe_corr(input logic [15:0] slips, input string when);
    logic [31:0] data;
    logic [15:0] port;
    read_fe_corr(data, port);
    $display("%s: FE_CORR %08h, fe_corr %04h", when, data, port);
    if (data != {slips, port})
      fail($sformatf("%s: FE_CORR %08h, expected %04h_%04h (slips, last fe_corr)", when, data, slips, port));
  endtask

  task automatic wait_rx_active(input logic level);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read(STATUS, status);
      polls++;
    end while (status[0] != level && polls < 20000);
    if (status[0] != level)
      fail($sformatf("STATUS.RX_ACTIVE never read %0d", level));
  endtask

  // Plays the case from its first line and waits for all its updates
  task automatic play_case(input string when);
    int first_update;
    first_update = updates;
    adc.play(0);
    wait (updates >= first_update + CASE_UPDATES);
    expect_fe_corr(16'd1, $sformatf("%s, after the case's %0d updates", when, CASE_UPDATES));
    if (fe_corr == 16'h0000)
      fail("fe_corr is 0 after the case, so a clear could not be seen");
  endtask

  // One read of FE_CORR with its address phase at the first hclk edge after
  // a reset is released; the release is at 0.5 ns after the edge before
  task automatic read_at_release(input logic core_reset, output logic [31:0] data);
    @(posedge hclk);
    #8.0;
    ahb.clear();
    ahb.add(1'b0, FE_CORR, 3'd2, 32'd0);
    fork
      ahb.execute();
      begin
        @(posedge hclk);
        #0.5;
        if (core_reset)
          rst_core_n = 1'b1;
        else
          hresetn = 1'b1;
      end
    join
    data = ahb.op_rdata[0];
    if (ahb.op_error[0])
      fail("FE_CORR read right after the release answered ERROR");
  endtask

  // rst_core_n low for 200 ns, with FE_CORR read during it, right after it
  // and 1 us later
  task automatic core_reset(input string when);
    logic [31:0] data;
    rst_core_n = 1'b0;
    #100.0;
    reg_read(FE_CORR, data);
    $display("%s, during rst_core_n: FE_CORR %08h", when, data);
    if (data != 32'h0)
      fail($sformatf("%s: FE_CORR %08h during rst_core_n", when, data));
    #100.0;
    read_at_release(1'b1, data);
    $display("%s, first hclk cycle after rst_core_n: FE_CORR %08h", when, data);
    if (data != 32'h0)
      fail($sformatf("%s: FE_CORR %08h in the first hclk cycle after rst_core_n", when, data));
    #1000.0;
    expect_fe_corr(16'd0, $sformatf("%s, 1 us after rst_core_n", when));
    if (fe_corr != 16'h0)
      fail($sformatf("%s: fe_corr %04h after rst_core_n", when, fe_corr));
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
    logic [31:0] data;
    logic [15:0] port;
    logic [15:0] kept;
    int first_update;

    $readmemh("tests/cases/pullin_early/params.hex", params);
    $readmemh("tests/cases/pullin_early/proto.hex", proto);
    $readmemh("tests/cases/pullin_early/weights.hex", weights);
    $readmemh("tests/cases/pullin_early/adc.hex", adc.lines);
    adc.line_count = int'(params[0]);

    // Resets held high first, so that the synchronizers see an edge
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
    begin_check("first acquisition");
    play_case("first acquisition");
    end_check();

    // An enable clears the slip count and keeps fe_corr, before any mark
    begin_check("enable");
    adc.stop();
    reg_write(CTRL, 32'd0);
    wait_rx_active(1'b0);
    kept = fe_corr;
    reg_write(CTRL, 32'd1);
    #1000.0;
    expect_fe_corr(16'd0, "1 us after the enable, no mark");
    if (fe_corr != kept)
      fail($sformatf("fe_corr %04h after the enable, %04h before", fe_corr, kept));
    end_check();

    // A core reset clears both halves, also during the reset and in the
    // first cycle after it: once with receive disabled, so that nothing
    // starts after the release, and once in mid-traffic
    begin_check("core reset");
    play_case("second acquisition");
    reg_write(CTRL, 32'd0);
    wait_rx_active(1'b0);
    core_reset("receive disabled");
    reg_write(CTRL, 32'd1);
    play_case("third acquisition");
    wait (fe_corr_valid);
    #(2000.0);
    core_reset("mid-traffic");
    end_check();

    // The restart after an ADC reset clears the slip count and keeps fe_corr
    begin_check("ADC reset");
    adc.stop();
    play_case("fourth acquisition");
    wait (fe_corr_valid);
    #(2000.0);
    rst_adc_n = 1'b0;
    adc.stop();
    #200.0;
    rst_adc_n = 1'b1;
    wait_rx_active(1'b0);
    expect_fe_corr(16'd1, "after rst_adc_n, before the next mark");
    kept = fe_corr;
    first_update = updates;
    adc.play(0);
    wait_rx_active(1'b1);
    #1000.0;
    expect_fe_corr(16'd0, "1 us after the restart");
    if (fe_corr != kept)
      fail($sformatf("fe_corr %04h after the restart, %04h before", fe_corr, kept));
    end_check();

    // hresetn alone: 0 until the core reports, which the enable does
    begin_check("hresetn");
    wait (updates >= first_update + CASE_UPDATES);
    wait (fe_corr_valid);
    #(2000.0);
    expect_fe_corr(16'd1, "fifth acquisition");
    @(posedge hclk);
    #4.1;
    hresetn = 1'b0;
    #200.0;
    read_at_release(1'b0, data);
    $display("first hclk cycle after hresetn: FE_CORR %08h", data);
    if (data != 32'h0)
      fail($sformatf("FE_CORR %08h in the first hclk cycle after hresetn", data));
    wait_rx_active(1'b0);
    read_fe_corr(data, port);
    $display("after the drain that hresetn caused: FE_CORR %08h, fe_corr %04h", data, port);
    if (data != 32'h0 && data != {16'd1, port})
      fail($sformatf("FE_CORR %08h after hresetn, neither 0 nor a report of the core", data));
    reg_write(CTRL, 32'd1);
    #1000.0;
    expect_fe_corr(16'd0, "1 us after the enable that followed hresetn");
    end_check();

    if (ahb.violations != 0)
      $display("ERROR: AHB protocol: %s", ahb.violation_text);
    if (errors == 0 && ahb.violations == 0)
      $display("PASS: FE_CORR after an enable, a core reset, an ADC reset and hresetn");
    else
      $display("FAIL: FE_CORR, %0d errors, in checks: %s", errors, failed_checks);
    $finish;
  end

  initial begin
    #4ms;
    $display("FAIL: watchdog in check %s", check_name);
    $finish;
  end

endmodule
