// hresetn in an sv_ready stall that holds a weight commit, with the commit repeated
`timescale 1ns/1ps

module top_commit_hreset_tb;

  localparam int PRIMING = 3;
  localparam int FIRST_ACTIVE = 41;
  localparam int LAST_ACTIVE = 472;

  // Samples played ahead of the case's mark in every round
  localparam int LEAD_LINES = 32;

  // Symbols delivered in the last round, which only checks the weights
  localparam int CHECK_SYMBOLS = 2;
  localparam int DRAIN_POLLS = 3000;

  localparam logic [15:0] CTRL = 16'h004;
  localparam logic [15:0] STATUS = 16'h008;
  localparam logic [15:0] LOOP = 16'h00C;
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
  logic        sv_ready = 1'b1;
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
  logic [191:0] case_weights [512];
  int           first_mark;

  int errors = 0;
  int value_errors = 0;
  int memory_errors = 0;
  int core_cycle = 0;
  int round = 0;

  task automatic fail(input string text);
    if (errors < 30)
      $display("ERROR in round %0d at clk_core cycle %0d: %s", round, core_cycle, text);
    errors++;
  endtask

  // Weights of each subband: the word in effect, and the word of a commit
  // that has been issued and has not yet ended with OKAY
  logic [191:0] weight_now [512];
  logic [191:0] weight_pending [512];
  logic         pending [512];

  initial begin
    for (int k = 0; k < 512; k++) begin
      weight_now[k] = '0;
      weight_pending[k] = '0;
      pending[k] = 1'b0;
    end
  end

  function automatic logic weights_written(input int subband, input logic [191:0] word);
    return dut.u_comb.g_wmem[0].u_wmem.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[subband] === word[63:0]
        && dut.u_comb.g_wmem[1].u_wmem.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[subband] === word[127:64]
        && dut.u_comb.g_wmem[2].u_wmem.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[subband] === word[191:128];
  endfunction

  // Bus monitor with its own copy of WEIGHT_SUBBAND and the staging
  // register. A commit counts as issued from the first edge of its data
  // phase, and every OKAY must find its word in the three weight memories.
  logic         data_phase = 1'b0;
  logic         data_first = 1'b0;
  logic [15:0]  data_addr;
  logic [8:0]   bus_subband = '0;
  logic [191:0] bus_staging = '0;
  logic [191:0] bus_word;
  int           commits_okay = 0;

  always @(posedge hclk) begin
    if (!hresetn) begin
      data_phase = 1'b0;
      bus_subband = '0;
      bus_staging = '0;
    end else begin
      if (data_phase) begin
        if (data_first && data_addr == WEIGHT_DATA5) begin
          bus_word = {hwdata, bus_staging[159:0]};
          weight_pending[bus_subband] = bus_word;
          pending[bus_subband] = 1'b1;
        end
        data_first = 1'b0;
        if (hreadyout) begin
          data_phase = 1'b0;
          if (!hresp && data_addr == WEIGHT_SUBBAND)
            bus_subband = hwdata[8:0];
          if (!hresp && data_addr >= WEIGHT_DATA0 && data_addr <= WEIGHT_DATA5)
            bus_staging[32 * ((data_addr - WEIGHT_DATA0) / 4) +: 32] = hwdata;
          if (!hresp && data_addr == WEIGHT_DATA5) begin
            commits_okay++;
            if (!weights_written(bus_subband, bus_word)) begin
              memory_errors++;
              fail($sformatf("WEIGHT_DATA5 OKAY, word %0d not written in the weight memories", bus_subband));
            end
            weight_now[bus_subband] = bus_word;
            pending[bus_subband] = 1'b0;
            bus_subband++;
          end
        end
      end
      if (hsel && htrans[1] && hready && hwrite) begin
        data_phase = 1'b1;
        data_first = 1'b1;
        data_addr = haddr;
      end
    end
  end

  // Subband values that the partitions hand to the combiner. The read of
  // subband k is the transfer of k+1, and the weights that it may use are
  // fixed then: the word in effect, or that of a commit under way.
  logic signed [15:0] window [4][3];
  int                 window_subband [3] = '{-1, -1, -1};
  logic signed [15:0] read_values [512][4][3];
  logic [191:0]       read_old [512];
  logic [191:0]       read_new [512];
  logic               read_fresh [512];

  initial begin
    for (int k = 0; k < 512; k++)
      read_fresh[k] = 1'b0;
  end

  function automatic logic [15:0] combine(input int subband, input logic [191:0] word);
    longint sum;
    longint rounded;
    sum = 0;
    for (int d = 0; d < 3; d++)
      for (int p = 0; p < 4; p++)
        sum += longint'($signed(word[64*d + 16*p +: 16])) * longint'(read_values[subband][p][d]);
    rounded = (sum + 8192) >>> 14;
    if (rounded > 32767)
      rounded = 32767;
    if (rounded < -32768)
      rounded = -32768;
    return 16'(rounded);
  endfunction

  // Soft values: order, and each one against the weights of its read
  int   next_subband = FIRST_ACTIVE;
  int   round_symbols = 0;
  int   symbols_delivered = 0;
  int   values_checked = 0;
  int   either_checked = 0;
  int   round_j = -1;
  int   round_k = -1;
  int   k_errors = 0;

  always @(posedge clk_core) begin
    core_cycle++;

    if ((&dut.sb_valid) && dut.sb_ready) begin
      for (int p = 0; p < 4; p++) begin
        window[p][0] = window[p][1];
        window[p][1] = window[p][2];
        window[p][2] = $signed(dut.sb_data[p]);
      end
      window_subband[0] = window_subband[1];
      window_subband[1] = window_subband[2];
      window_subband[2] = int'(dut.sb_subband[0]);
      if (window_subband[1] >= FIRST_ACTIVE && window_subband[1] <= LAST_ACTIVE
          && window_subband[0] == window_subband[1] - 1 && window_subband[2] == window_subband[1] + 1) begin
        int k;
        k = window_subband[1];
        for (int p = 0; p < 4; p++)
          for (int d = 0; d < 3; d++)
            read_values[k][p][d] = window[p][d];
        read_old[k] = weight_now[k];
        read_new[k] = pending[k] ? weight_pending[k] : weight_now[k];
        read_fresh[k] = 1'b1;
      end
    end

    if (sv_valid && sv_ready) begin
      int s;
      s = int'(sv_subband);
      if (s != next_subband || sv_last != (s == LAST_ACTIVE)) begin
        fail($sformatf("subband %0d last %0b, expected subband %0d", s, sv_last, next_subband));
      end else if (!read_fresh[s]) begin
        fail($sformatf("subband %0d delivered without a read of its values", s));
      end else begin
        logic [15:0] expected_old;
        logic [15:0] expected_new;
        expected_old = combine(s, read_old[s]);
        expected_new = combine(s, read_new[s]);
        if (sv_data != expected_old && sv_data != expected_new) begin
          value_errors++;
          if (s == round_k)
            k_errors++;
          fail($sformatf("subband %0d: %0d, old weights give %0d and new %0d%s", s, $signed(sv_data),
                         $signed(expected_old), $signed(expected_new),
                         (round_j > 0 && sv_data == combine(s, pending[round_j] ? weight_pending[round_j]
                                                                                 : weight_now[round_j]))
                           ? $sformatf(" (the word of subband %0d gives it)", round_j) : ""));
        end
        if (expected_old != expected_new)
          either_checked++;
        read_fresh[s] = 1'b0;
        values_checked++;
      end
      next_subband = (s >= LAST_ACTIVE) ? FIRST_ACTIVE : s + 1;
      if (sv_last) begin
        round_symbols++;
        symbols_delivered++;
      end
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
    for (int k = FIRST_ACTIVE; k <= LAST_ACTIVE; k++)
      for (int j = 0; j < 6; j++)
        ahb.add(1'b1, WEIGHT_DATA0 + 16'(4 * j), 3'd2, case_weights[k][32 * j +: 32]);
    ahb.execute();
  endtask

  // One weight commit. okay is 0 when the list was cut by hresetn or the
  // commit ended with ERROR.
  task automatic commit(input int subband, input logic [191:0] word, output logic okay);
    ahb.clear();
    ahb.add(1'b1, WEIGHT_SUBBAND, 3'd2, 32'(subband));
    for (int j = 0; j < 6; j++)
      ahb.add(1'b1, WEIGHT_DATA0 + 16'(4 * j), 3'd2, word[32 * j +: 32]);
    ahb.execute();
    okay = ahb.op_done_ns[6] > 0.0 && !ahb.op_error[6];
  endtask

  // Firmware repeats a commit that ended with ERROR
  task automatic commit_until_okay(input int subband, input logic [191:0] word);
    logic okay;
    for (int attempt = 0; attempt < 4; attempt++) begin
      commit(subband, word, okay);
      if (okay)
        return;
    end
    fail($sformatf("commit of subband %0d never ended with OKAY", subband));
  endtask

  function automatic logic [191:0] random_word();
    logic [191:0] word;
    for (int i = 0; i < 12; i++)
      word[16*i +: 16] = 16'(int'($urandom_range(16383)) - 8192);
    return word;
  endfunction

  task automatic wait_shown(input int subband);
    do begin
      @(posedge clk_core);
      #1;
    end while (!(sv_valid && int'(sv_subband) == subband));
  endtask

  // Stall of sv_ready from the cycle in which a subband is on sv_*
  event stall_begun;
  logic stall_over;

  task automatic stall(input int subband, input int cycles);
    wait_shown(subband);
    sv_ready = 1'b0;
    -> stall_begun;
    repeat (cycles) @(posedge clk_core);
    #1;
    sv_ready = 1'b1;
    stall_over = 1'b1;
  endtask

  task automatic drain();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read(STATUS, status);
      polls++;
    end while (status[0] && polls < DRAIN_POLLS);
    if (status[0])
      fail("RX_ACTIVE still 1 after the drain");
    if (status[2])
      fail("STATUS.OVERRUN set");
    if (status[3])
      fail("STATUS.FIFO_OVERFLOW set");
    adc.stop();
    repeat (20) @(posedge hclk);
  endtask

  task automatic start_receive();
    round_symbols = 0;
    reg_write(CTRL, 32'd1);
    repeat (8) @(posedge clk_adc);
    adc.play(first_mark - LEAD_LINES);
  endtask

  // One round: a commit of k issued while the readout is at s0, a stall
  // that begins with subband k-d on sv_*, hresetn at once, then a commit of
  // j and the repeat of k inside the stall. A round counts as hit when its
  // own k or j went wrong.
  int rounds_hit = 0;

  // Each round takes k and j that no earlier round used, so a word left
  // unwritten earlier cannot show up as this round's fault
  logic used [512];

  initial begin
    for (int k = 0; k < 512; k++)
      used[k] = 1'b0;
  end

  task automatic hreset_round();
    int          event_symbol;
    int          k;
    int          j;
    int          s0;
    int          offset;
    int          stall_cycles;
    int          extra_edges;
    real         hreset_delay_ns;
    real         hreset_start_ns;
    real         hreset_ns;
    logic [191:0] word_k;
    logic [191:0] word_j;
    logic        okay_k;
    logic        done_k;
    int          k_errors_before;
    int          memory_errors_before;
    int          errors_before;

    event_symbol = $urandom_range(2, 1);
    do
      k = $urandom_range(LAST_ACTIVE - 1, FIRST_ACTIVE + 30);
    while (used[k]);
    s0 = k - $urandom_range((k - FIRST_ACTIVE < 120) ? k - FIRST_ACTIVE : 120, 30);
    offset = $urandom_range(9, 2);
    stall_cycles = $urandom_range(58, 45);
    hreset_delay_ns = real'($urandom_range(80, 5)) / 10.0;
    extra_edges = $urandom_range(1, 0);
    do
      j = $urandom_range(LAST_ACTIVE, FIRST_ACTIVE);
    while (j == k || used[j]);
    used[k] = 1'b1;
    used[j] = 1'b1;
    word_k = random_word();
    word_j = random_word();
    errors_before = value_errors + memory_errors;
    k_errors_before = k_errors;
    memory_errors_before = memory_errors;
    round_j = j;
    round_k = k;

    start_receive();
    wait (round_symbols == event_symbol);
    wait_shown(s0);

    stall_over = 1'b0;
    done_k = 1'b0;
    fork
      begin
        commit(k, word_k, okay_k);
        done_k = 1'b1;
      end
      stall(k - offset, stall_cycles);
    join_none

    @(stall_begun);
    #(hreset_delay_ns);
    hreset_start_ns = $realtime;
    hresetn = 1'b0;
    #14;
    repeat (1 + extra_edges) @(posedge hclk);
    #1;
    hresetn = 1'b1;
    hreset_ns = $realtime - hreset_start_ns;

    wait (done_k);
    commit_until_okay(j, word_j);
    if (!okay_k)
      commit_until_okay(k, word_k);
    reg_write(LOOP, params[3]);
    wait (stall_over);
    drain();

    if (k_errors > k_errors_before || memory_errors > memory_errors_before)
      rounds_hit++;
    $display("round %0d: k %0d from s0 %0d, stall %0d cycles at k-%0d, hresetn %0.1f ns, j %0d, k %s; %0d errors at k, %0d OKAY not written, %0d in all",
             round, k, s0, stall_cycles, offset, hreset_ns, j, okay_k ? "ended OKAY" : "repeated",
             k_errors - k_errors_before, memory_errors - memory_errors_before,
             value_errors + memory_errors - errors_before);
  endtask

  int rounds;
  int seed;

  initial begin
    if (!$value$plusargs("rounds=%d", rounds))
      rounds = 16;
    if (!$value$plusargs("seed=%d", seed))
      seed = 5;
    void'($urandom(seed));

    $readmemh("tests/cases/pullin_late/params.hex", params);
    $readmemh("tests/cases/pullin_late/proto.hex", proto);
    $readmemh("tests/cases/pullin_late/weights.hex", case_weights);
    $readmemh("tests/cases/pullin_late/adc.hex", adc.lines);
    adc.line_count = int'(params[0]);
    first_mark = int'(params[4]);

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

    for (round = 1; round <= rounds; round++)
      hreset_round();

    // Last acquisition: the weights of every commit in later symbols
    round = rounds + 1;
    round_j = -1;
    round_k = -1;
    start_receive();
    wait (round_symbols == CHECK_SYMBOLS);
    reg_write(CTRL, 32'd0);
    drain();

    if (ahb.violations != 0)
      fail($sformatf("AHB response broke the protocol: %s", ahb.violation_text));
    $display("%0d symbols delivered, %0d values checked (%0d of them with a commit under way), %0d commits OKAY",
             symbols_delivered, values_checked, either_checked, commits_okay);
    if (errors == 0)
      $display("PASS: %0d rounds of hresetn in a stall with a commit waiting, every value with old or new weights, every OKAY written",
               rounds);
    else
      $display("FAIL: %0d errors, %0d values with neither old nor new weights, %0d OKAY commits not in the weight memories, %0d of %0d rounds hit",
               errors, value_errors, memory_errors, rounds_hit, rounds);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
