// Four-state check of the top's control outputs from power-up through each reset

`timescale 1ns/1ps

module xstate_tb;

  localparam int MAX_REPORTS = 10;
  localparam int FIRST_ACTIVE = 41;
  localparam int LAST_ACTIVE = 472;
  localparam int MAX_LINES = 16384;

  // Register map
  localparam logic [15:0] ID = 16'h000;
  localparam logic [15:0] CTRL = 16'h004;
  localparam logic [15:0] STATUS = 16'h008;
  localparam logic [15:0] LOOP = 16'h00C;
  localparam logic [15:0] PROTO_ADDR = 16'h020;
  localparam logic [15:0] PROTO_LO = 16'h024;
  localparam logic [15:0] PROTO_HI = 16'h028;
  localparam logic [15:0] WEIGHT_SUBBAND = 16'h030;
  localparam logic [15:0] WEIGHT_DATA0 = 16'h040;
  localparam logic [15:0] UNMAPPED = 16'h100;
  localparam logic [31:0] ID_VALUE = 32'h4952_5801;
  localparam int CORE_READY = 1;

  logic clk_core;
  logic clk_adc;
  logic hclk;
  logic rst_core_n;
  logic rst_adc_n;
  logic hresetn;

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
  logic        sv_ready;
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
  logic        scan_en;
  logic        test_mode;
  logic [25:0] scan_in;
  logic [25:0] scan_out;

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
    .sv_ready      (sv_ready),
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
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // One slave on the bus
  assign hready = hreadyout;

  // Case files
  string       case_dir;
  logic [63:0] proto [256];
  logic [191:0] weights [512];
  logic [51:0] adc_lines [MAX_LINES];
  logic [31:0] params [8];
  int          line_count;

  initial begin
    case_dir = "tests/cases/workload";
    void'($value$plusargs("case=%s", case_dir));
    for (int i = 0; i < MAX_LINES; i++)
      adc_lines[i] = 'x;
    $readmemh({case_dir, "/proto.hex"}, proto);
    $readmemh({case_dir, "/weights.hex"}, weights);
    $readmemh({case_dir, "/params.hex"}, params);
    $readmemh({case_dir, "/adc.hex"}, adc_lines);
    line_count = int'(params[0]);
    if ($isunknown(params[0]) || line_count <= 0 || line_count > MAX_LINES || $isunknown(proto[255]))
      flag($sformatf("case %s missing or unreadable", case_dir));
  end

  // Clocks, unknown until they start after every reset is asserted
  initial begin
    clk_core = 1'bx;
    #45.3;
    forever begin
      clk_core = 1'b0;
      #4.1665;
      clk_core = 1'b1;
      #4.1665;
    end
  end

  initial begin
    clk_adc = 1'bx;
    #47.1;
    forever begin
      clk_adc = 1'b0;
      #8.0;
      clk_adc = 1'b1;
      #8.0;
    end
  end

  initial begin
    hclk = 1'bx;
    #49.7;
    forever begin
      hclk = 1'b0;
      #5.0;
      hclk = 1'b1;
      #5.0;
    end
  end

  // Checks, each domain from the first edge after its reset is asserted.
  // Outputs are read half a period after the active edge, where they have
  // settled, so a cell model's update order cannot race the check.
  logic core_armed = 1'b0;
  logic hclk_armed = 1'b0;
  int   errors = 0;
  int   reports = 0;
  int   core_edges = 0;
  int   hclk_edges = 0;
  int   transfers = 0;
  int   lasts = 0;
  int   updates = 0;
  int   status_reads = 0;

  function automatic void flag(input string text);
    errors++;
    if (reports < MAX_REPORTS) begin
      reports++;
      $display("XSTATE ERROR at %0.3f ns: %s", $realtime, text);
    end
  endfunction

  always @(negedge clk_core) begin
    if (core_armed) begin
      core_edges++;
      if ($isunknown({sv_valid, sv_last, fe_corr_valid}))
        flag($sformatf("sv_valid %b sv_last %b fe_corr_valid %b", sv_valid, sv_last, fe_corr_valid));
      else if (sv_valid && $isunknown(sv_subband))
        flag($sformatf("sv_subband %b with sv_valid", sv_subband));
      if (sv_valid === 1'b1 && sv_ready === 1'b1) begin
        transfers++;
        if (sv_last === 1'b1)
          lasts++;
      end
      if (fe_corr_valid === 1'b1)
        updates++;
    end
  end

  always @(negedge hclk) begin
    if (hclk_armed) begin
      hclk_edges++;
      if ($isunknown({hreadyout, hresp}))
        flag($sformatf("hreadyout %b hresp %b", hreadyout, hresp));
    end
  end

  task automatic finish_run();
    $display("checked %0d clk_core and %0d hclk edges, %0d STATUS reads, %0d transfers, %0d symbols, %0d updates",
             core_edges, hclk_edges, status_reads, transfers, lasts, updates);
    if (errors == 0 && core_edges > 0 && hclk_edges > 0)
      $display("XSTATE PASS");
    else
      $display("XSTATE FAIL: %0d unknown or missing values", errors);
    $finish;
  endtask

  task automatic arm_core();
    @(posedge clk_core);
    core_armed = 1'b1;
  endtask

  task automatic arm_hclk();
    @(posedge hclk);
    hclk_armed = 1'b1;
  endtask

  // Samples, one line a clk_adc cycle, unknown until streaming starts. The
  // front end marks an acquisition once, so only the first mark of each pass
  // through the case is passed on. A pass starts over from the first line when
  // the sequence begins an acquisition, since the receiver waits for a mark
  // after an enable and after a reset of the ADC or core domain.
  logic playing = 1'b0;
  int   next_line = 0;
  logic mark_sent = 1'b0;

  always @(posedge clk_adc) begin
    #2.0;
    if (playing) begin
      {adc_sym_start, adc_cm, adc_npe, adc_lpe, adc_ln} = adc_lines[next_line][48:0];
      if (mark_sent)
        adc_sym_start = 1'b0;
      else if (adc_sym_start)
        mark_sent = 1'b1;
      next_line = (next_line + 1) % line_count;
      if (next_line == 0)
        mark_sent = 1'b0;
    end
  end

  task automatic begin_acquisition();
    @(posedge clk_adc);
    next_line = 0;
    mark_sent = 1'b0;
  endtask

  // AHB-Lite master, one transfer at a time. Inputs change 1 ns after an
  // edge, and outputs are read at the falling edge before the next one.
  task automatic bus_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = 'x;
    hwrite = 1'bx;
    hsize = 3'bx;
  endtask

  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic error);
    int waits;
    @(posedge hclk);
    #1.0;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = 3'd2;
    waits = 0;
    do begin
      @(negedge hclk);
      waits++;
    end while (hreadyout !== 1'b1 && waits < 1000);
    @(posedge hclk);
    #1.0;
    bus_idle();
    hwdata = write ? wdata : 'x;
    waits = 0;
    do begin
      @(negedge hclk);
      waits++;
    end while (hreadyout !== 1'b1 && waits < 1000);
    if (waits >= 1000)
      flag($sformatf("transfer to %03h never completed", address));
    rdata = hrdata;
    error = hresp;
    @(posedge hclk);
    #1.0;
    hwdata = 'x;
  endtask

  task automatic write_ok(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic        error;
    access(1'b1, address, data, rdata, error);
    if (error !== 1'b0)
      flag($sformatf("write to %03h answered hresp %b", address, error));
  endtask

  task automatic read_status(output logic [31:0] data);
    logic error;
    access(1'b0, STATUS, 'x, data, error);
    status_reads++;
    if (error !== 1'b0 || $isunknown(data[4:0]))
      flag($sformatf("STATUS reads %b, hresp %b", data[4:0], error));
  endtask

  task automatic wait_core_ready();
    logic [31:0] data;
    for (int i = 0; i < 50; i++) begin
      read_status(data);
      if (data[CORE_READY] === 1'b1)
        return;
    end
    flag("STATUS.CORE_READY never set");
  endtask

  // Polls STATUS while the stream runs, until a count of sv_last transfers
  task automatic stream_until(input int count, input int limit_us);
    logic [31:0] data;
    realtime end_time;
    end_time = $realtime + limit_us * 1000.0;
    while (lasts < count && $realtime < end_time) begin
      read_status(data);
      #1000.0;
    end
    if (lasts < count)
      flag($sformatf("%0d of %0d symbols delivered in %0d us", lasts, count, limit_us));
  endtask

  task automatic run_for(input int us);
    logic [31:0] data;
    realtime end_time;
    end_time = $realtime + us * 1000.0;
    while ($realtime < end_time) begin
      read_status(data);
      #500.0;
    end
  endtask

  // Sequence
  initial begin
    logic [31:0] data;
    logic        error;
    int          symbols;

    symbols = 2;
    void'($value$plusargs("symbols=%d", symbols));

    // Power-up: every input unknown
    {rst_core_n, rst_adc_n, hresetn} = 'x;
    {adc_ln, adc_lpe, adc_npe, adc_cm, adc_sym_start} = 'x;
    {hsel, haddr, htrans, hwrite, hsize, hwdata} = 'x;
    {sv_ready, scan_en, test_mode, scan_in} = 'x;

    // Controls settle, data stays unknown
    #20.0;
    bus_idle();
    sv_ready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // Each domain reset in turn before the clocks start, and released in
    // another order
    #11.0;
    hresetn = 1'b0;
    #6.0;
    rst_adc_n = 1'b0;
    #6.0;
    rst_core_n = 1'b0;
    fork
      arm_hclk();
      arm_core();
    join
    #130.0;
    rst_core_n = 1'b1;
    #33.0;
    hresetn = 1'b1;
    #38.0;
    rst_adc_n = 1'b1;

    // Samples arrive with receive disabled
    playing = 1'b1;
    wait_core_ready();
    access(1'b0, ID, 'x, data, error);
    if (error !== 1'b0 || data !== ID_VALUE)
      flag($sformatf("ID reads %h, hresp %b", data, error));
    access(1'b0, UNMAPPED, 'x, data, error);
    if (error !== 1'b1)
      flag($sformatf("read of %03h answered hresp %b, expected ERROR", UNMAPPED, error));
    write_ok(LOOP, params[3]);

    // Memories, through the bridge with the root gate otherwise closed
    write_ok(PROTO_ADDR, 32'd0);
    for (int a = 0; a < 256; a++) begin
      write_ok(PROTO_LO, proto[a][31:0]);
      write_ok(PROTO_HI, proto[a][63:32]);
    end
    write_ok(WEIGHT_SUBBAND, 32'(FIRST_ACTIVE));
    for (int k = FIRST_ACTIVE; k <= LAST_ACTIVE; k++)
      for (int j = 0; j < 6; j++)
        write_ok(WEIGHT_DATA0 + 16'(4 * j), weights[k][32 * j +: 32]);
    $display("memories loaded at %0.3f ns", $realtime);

    // Receive, until soft values and timing updates come out
    write_ok(CTRL, 32'd1);
    begin_acquisition();
    stream_until(symbols, 120);
    $display("%0d symbols delivered at %0.3f ns", lasts, $realtime);

    // Each reset alone, in mid-traffic
    rst_adc_n = 1'b0;
    run_for(2);
    rst_adc_n = 1'b1;
    begin_acquisition();
    run_for(4);
    rst_core_n = 1'b0;
    run_for(2);
    rst_core_n = 1'b1;
    wait_core_ready();
    begin_acquisition();
    run_for(4);
    hresetn = 1'b0;
    repeat (20) @(posedge hclk);
    hresetn = 1'b1;
    wait_core_ready();
    run_for(10);

    if (lasts == 0 || updates == 0)
      flag("the run did not reach the traffic it checks");
    finish_run();
  end

  // Watchdog
  initial begin
    #2_000_000.0;
    reports = 0;
    flag("watchdog: run not finished after 2 ms");
    finish_run();
  end

endmodule
