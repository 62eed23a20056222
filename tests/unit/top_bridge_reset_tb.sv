// Core reset swept across prototype and weight commits
`timescale 1ns/1ps

module top_bridge_reset_tb;

  // The reset is asserted at every offset from the commit's address phase
  // in the sweep, past the point at which the acknowledge has fallen again
  localparam real SWEEP_FIRST_NS = 0.0;
  localparam real SWEEP_LAST_NS = 150.0;
  localparam real SWEEP_STEP_NS = 0.25;
  localparam real RESET_NS = 100.0;
  localparam int READY_POLLS = 50;

  localparam logic [15:0] STATUS = 16'h008;
  localparam logic [15:0] PROTO_ADDR = 16'h020;
  localparam logic [15:0] PROTO_LO = 16'h024;
  localparam logic [15:0] PROTO_HI = 16'h028;
  localparam logic [15:0] WEIGHT_SUBBAND = 16'h030;
  localparam logic [15:0] WEIGHT_DATA0 = 16'h040;
  localparam logic [15:0] WEIGHT_DATA5 = 16'h054;

  logic clk_core = 1'b0;
  logic clk_adc = 1'b0;
  logic hclk = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_adc_n = 1'b1;
  logic hresetn = 1'b1;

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
    .adc_ln        (12'd0),
    .adc_lpe       (12'd0),
    .adc_npe       (12'd0),
    .adc_cm        (12'd0),
    .adc_sym_start (1'b0),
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

  int errors = 0;

  task automatic fail(input string text);
    $display("ERROR at %0.3f ns: %s", $realtime, text);
    errors++;
  endtask

  // Word of the commit under way
  logic         expect_weight;
  logic [7:0]   expect_address;
  logic [63:0]  expect_word;
  logic [8:0]   expect_subband;
  logic [191:0] expect_weights;
  string        trial_name;

  function automatic logic proto_written(input logic [7:0] address, input logic [63:0] word);
    return dut.u_fbank0.u_proto.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] === word
        && dut.u_fbank1.u_proto.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] === word
        && dut.u_fbank2.u_proto.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] === word
        && dut.u_fbank3.u_proto.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] === word;
  endfunction

  function automatic logic weights_written(input logic [8:0] subband, input logic [191:0] weights);
    return dut.u_comb.g_wmem[0].u_wmem.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[subband] === weights[63:0]
        && dut.u_comb.g_wmem[1].u_wmem.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[subband] === weights[127:64]
        && dut.u_comb.g_wmem[2].u_wmem.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[subband] === weights[191:128];
  endfunction

  function automatic logic commit_address_phase();
    return hsel && htrans[1] && hready && hwrite && (haddr == PROTO_HI || haddr == WEIGHT_DATA5);
  endfunction

  // Every OKAY of a commit must find the word in every memory it goes to
  logic commit_data_phase = 1'b0;
  int   commits_okay = 0;
  int   commits_error = 0;

  always @(posedge hclk) begin
    if (commit_data_phase && hreadyout) begin
      commit_data_phase = 1'b0;
      if (hresp) begin
        commits_error++;
      end else begin
        commits_okay++;
        if (!expect_weight && !proto_written(expect_address, expect_word))
          fail($sformatf("%s: PROTO_HI OKAY, word %0d not %016h in all four partitions",
                         trial_name, expect_address, expect_word));
        if (expect_weight && !weights_written(expect_subband, expect_weights))
          fail($sformatf("%s: WEIGHT_DATA5 OKAY, subband %0d not written in all three weight memories",
                         trial_name, expect_subband));
      end
    end
    if (commit_address_phase())
      commit_data_phase = 1'b1;
  end

  // Core reset, armed for the next commit
  logic reset_armed = 1'b0;
  logic reset_finished = 1'b0;
  real  reset_offset_ns;

  initial begin
    forever begin
      @(posedge hclk);
      if (reset_armed && commit_address_phase()) begin
        reset_armed = 1'b0;
        #(reset_offset_ns);
        rst_core_n = 1'b0;
        #(RESET_NS);
        rst_core_n = 1'b1;
        reset_finished = 1'b1;
      end
    end
  end

  // Register access
  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    logic error;
    ahb.read(addr, data, error);
    if (error)
      fail($sformatf("read of %03h answered ERROR", addr));
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    for (int poll = 0; poll < READY_POLLS; poll++) begin
      reg_read(STATUS, status);
      if (status[1])
        return;
    end
    fail("STATUS.CORE_READY still 0 after the reset");
  endtask

  task automatic commit(output logic error);
    ahb.clear();
    if (expect_weight) begin
      ahb.add(1'b1, WEIGHT_SUBBAND, 3'd2, {23'd0, expect_subband});
      for (int word = 0; word < 6; word++)
        ahb.add(1'b1, WEIGHT_DATA0 + 16'(4 * word), 3'd2, expect_weights[32 * word +: 32]);
    end else begin
      ahb.add(1'b1, PROTO_ADDR, 3'd2, {24'd0, expect_address});
      ahb.add(1'b1, PROTO_LO, 3'd2, expect_word[31:0]);
      ahb.add(1'b1, PROTO_HI, 3'd2, expect_word[63:32]);
    end
    ahb.execute();
    error = ahb.op_error[ahb.op_count - 1];
    for (int op = 0; op < ahb.op_count - 1; op++)
      if (ahb.op_error[op])
        fail($sformatf("%s: register write %0d answered ERROR", trial_name, op));
  endtask

  // One commit with the reset at the given offset, repeated after an ERROR
  // as firmware does
  task automatic trial(input logic weight, input int index, input real offset_ns);
    logic error;

    expect_weight = weight;
    expect_address = 8'(index);
    expect_word = {32'(index) * 32'h9E37_79B9, 32'(index) ^ 32'h0F0F_F0F0};
    expect_subband = 9'(index);
    for (int word = 0; word < 6; word++)
      expect_weights[32 * word +: 32] = (32'(index) * 32'h9E37_79B9) ^ (32'(word) << 24) ^ 32'(index);
    trial_name = $sformatf("%s commit %0d, reset %0.2f ns after its address phase",
                           weight ? "weight" : "prototype", index, offset_ns);

    reset_offset_ns = offset_ns;
    reset_finished = 1'b0;
    reset_armed = 1'b1;
    commit(error);
    wait (reset_finished);
    wait_core_ready();

    if (error) begin
      commit(error);
      if (error)
        fail($sformatf("%s: repeated commit answered ERROR", trial_name));
    end
  endtask

  initial begin
    int index;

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
    wait_core_ready();

    index = 0;
    for (real offset_ns = SWEEP_FIRST_NS; offset_ns <= SWEEP_LAST_NS; offset_ns += SWEEP_STEP_NS) begin
      trial(1'b0, index, offset_ns);
      index++;
    end
    for (real offset_ns = SWEEP_FIRST_NS; offset_ns <= SWEEP_LAST_NS; offset_ns += SWEEP_STEP_NS) begin
      trial(1'b1, index, offset_ns);
      index++;
    end

    $display("%0d commits, %0d OKAY and %0d ERROR, with the reset swept from %0.2f to %0.2f ns in %0.2f ns steps",
             commits_okay + commits_error, commits_okay, commits_error, SWEEP_FIRST_NS, SWEEP_LAST_NS,
             SWEEP_STEP_NS);
    if (ahb.violations != 0)
      fail($sformatf("AHB response: %s", ahb.violation_text));
    if (errors == 0)
      $display("PASS: every commit that met a core reset answered ERROR or OKAY with the word written");
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
