// Top-level testbench of irx_top

`timescale 1ns/1ps

module irx_tb;

  // Limits and bench settings
  localparam int STALL_PAST_BUDGET = 600;
  localparam int STALL_BEFORE_DROP = 400;
  localparam int FIFO_HOLD_CYCLES = 64;
  localparam int SYNC_SLACK_LINES = 8;
  // Bound on the clk_core cycles from the clk_adc edge of a mark to its restart
  localparam int RESTART_SLACK = 32;
  localparam int LATENCY_LIMIT = 2400;
  localparam int SYMBOL_LIMIT = 983;
  localparam int COMBINE_MARGIN = 64;
  localparam int REWRITE_LAST = 256;
  localparam int MAX_ERRORS = 20;

  localparam int FIRST_ACTIVE = 41;
  localparam int LAST_ACTIVE = 472;
  localparam int ACTIVE_COUNT = 432;
  localparam int LAST_PILOT_NEIGHBOUR = 458;

  // Register map
  localparam logic [15:0] ID = 16'h000;
  localparam logic [15:0] CTRL = 16'h004;
  localparam logic [15:0] STATUS = 16'h008;
  localparam logic [15:0] LOOP = 16'h00C;
  localparam logic [15:0] FE_CORR = 16'h010;
  localparam logic [15:0] PROTO_ADDR = 16'h020;
  localparam logic [15:0] PROTO_LO = 16'h024;
  localparam logic [15:0] PROTO_HI = 16'h028;
  localparam logic [15:0] WEIGHT_SUBBAND = 16'h030;
  localparam logic [15:0] WEIGHT_DATA0 = 16'h040;
  localparam logic [15:0] WEIGHT_DATA5 = 16'h054;
  localparam logic [31:0] ID_VALUE = 32'h4952_5801;
  localparam logic [31:0] LOOP_RESET = 32'h0000_0602;
  localparam logic [31:0] LOOP_NOMINAL = 32'h0000_0602;

  localparam int RX_ACTIVE = 0;
  localparam int CORE_READY = 1;
  localparam int OVERRUN = 2;
  localparam int FIFO_OVERFLOW = 3;
  localparam int PRIMED = 4;

  // Clocks and resets
  logic clk_core;
  logic clk_adc;
  logic hclk;
  logic rst_core_n;
  logic rst_adc_n;
  logic hresetn;
  real  core_period;

  // Ports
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

  // Another slave holding the bus (hready low) when set
  logic other_slave_wait;

  initial begin
    core_period = 8.333;
    if ($value$plusargs("period_ns=%f", core_period))
      $display("clk_core period %0.3f ns", core_period);
  end

  // Stall budget of four window lanes at the worst (odd) window base; +stall_budget
  // sets that of another lane count
  int stall_budget;

  initial begin
    stall_budget = 59;
    if ($value$plusargs("stall_budget=%d", stall_budget))
      $display("stall budget %0d cycles", stall_budget);
  end

  // While core_clock_held is set, clk_core stays low
  logic core_clock_held;

  initial begin
    core_clock_held = 1'b0;
    clk_core = 1'b0;
    #1.3;
    forever begin
      #(core_period / 2.0);
      if (clk_core || !core_clock_held)
        clk_core = ~clk_core;
    end
  end

  initial begin
    clk_adc = 1'b0;
    #3.1;
    forever #8.0 clk_adc = ~clk_adc;
  end

  initial begin
    hclk = 1'b0;
    #0.7;
    forever #5.0 hclk = ~hclk;
  end

  // Design assertions off until the first reset has acted, since a gate-level
  // or random start leaves control registers undefined before it
  initial
    $assertoff;

  initial begin
    rst_core_n = 1'b1;
    rst_adc_n = 1'b1;
    hresetn = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    sv_ready = 1'b1;
    other_slave_wait = 1'b0;
  end

  assign hready = hreadyout && !other_slave_wait;

  irx_top dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_adc       (clk_adc),
    .rst_adc_n     (rst_adc_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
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
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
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

  `include "irx_tb_vectors.svh"
  `include "irx_tb_checks.svh"
  `include "irx_tb_runs.svh"

endmodule
