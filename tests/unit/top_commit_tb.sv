// Weight commits while symbols stream at an odd window base, sv_ready high
`timescale 1ns/1ps

module top_commit_tb;

  localparam int PRIMING = 3;
  localparam int FIRST_ACTIVE = 41;
  localparam int LAST_ACTIVE = 472;
  localparam int ACTIVE_COUNT = LAST_ACTIVE - FIRST_ACTIVE + 1;
  localparam int MAX_SYMBOLS = 32;

  // Latency of the schedule at four lanes and an odd base (1,552 cycles),
  // with the 3 cycles by which the RTL may differ from the cycle model
  localparam int LATENCY_LIMIT = 1555;

  // Longest weight commit wait in clk_core cycles, from the cycle model
  // (longest run of cycles in which the combiner takes a subband, plus the
  // write cycle)
  localparam int COMMIT_WAIT_LIMIT = 435;

  // Commits start once symbol 14 is delivered and run for 50 us, over
  // subbands 200 to 400, 40 to an AHB list
  localparam int FIRMWARE_SYMBOL = 14;
  localparam real FIRMWARE_NS = 50_000.0;
  localparam int REWRITE_FIRST = 200;
  localparam int REWRITE_LAST = 400;
  localparam int REWRITE_BLOCK = 40;

  // One stall of sv_ready inside the readout of symbol 17, below the odd
  // base's stall budget of 59 cycles. That symbol's latency may grow by the
  // stall.
  localparam int STALL_SYMBOL = 17;
  localparam int STALL_OFFSET = 100;
  localparam int STALL_CYCLES = 40;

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
  logic [191:0] weights [512];
  logic [17:0]  updates [MAX_SYMBOLS];
  logic [24:0]  expected [MAX_SYMBOLS * ACTIVE_COUNT];
  int           end_line [MAX_SYMBOLS];
  int           line_cycle [adc.MAX_LINES];
  int           first_mark;
  int           delivered_count;

  // Monitors
  int errors = 0;
  int core_cycle = 0;
  int transfers = 0;
  int symbols_delivered = 0;
  int end_transfers = 0;
  int extra_symbols = 0;
  int worst_latency = 0;

  task automatic fail(input string text);
    if (errors < 20)
      $display("ERROR at clk_core cycle %0d: %s", core_cycle, text);
    errors++;
  endtask

  always @(posedge clk_adc) begin
    if (adc.port_line >= 0)
      line_cycle[adc.port_line] = core_cycle;
  end

  // Soft values against the case, in order, with each symbol's latency.
  // Symbols after the case come from the zeros that the ADC driver sends
  // once its lines end, and only count.
  always @(posedge clk_core) begin
    core_cycle++;
    if (sv_valid && sv_ready && sv_subband == 0) begin
      end_transfers++;
      fail("end transfer of a dropped symbol");
    end else if (sv_valid && sv_ready && symbols_delivered >= delivered_count) begin
      if (sv_last)
        extra_symbols++;
    end else if (sv_valid && sv_ready) begin
      if ({sv_subband, sv_data} != expected[transfers] || sv_last != (sv_subband == 9'(LAST_ACTIVE)))
        fail($sformatf("symbol %0d: subband %0d data %04h last %0b, expected subband %0d data %04h",
                       PRIMING + transfers / ACTIVE_COUNT, sv_subband, sv_data, sv_last,
                       expected[transfers][24:16], expected[transfers][15:0]));
      transfers++;
      if (sv_last) begin
        int symbol;
        int latency;
        int limit;
        symbol = PRIMING + symbols_delivered;
        latency = core_cycle - line_cycle[end_line[symbol]];
        limit = (symbol == STALL_SYMBOL) ? LATENCY_LIMIT + STALL_CYCLES : LATENCY_LIMIT;
        if (symbol != STALL_SYMBOL && latency > worst_latency)
          worst_latency = latency;
        if (latency > limit)
          fail($sformatf("symbol %0d latency %0d cycles, limit %0d", symbol, latency, limit));
        symbols_delivered++;
      end
    end
  end

  // The combiner reads whenever all four partitions offer a subband and its
  // pipeline can move. Such a cycle must take the subband, and a weight
  // commit may only write in another cycle.
  logic reading;
  logic stalled = 1'b0;
  int   commit_start = -1;
  int   commit_start_reading = 0;
  int   commits_reading = 0;
  int   commits_free = 0;
  int   commits_stalled = 0;
  int   wait_reading = 0;
  int   wait_free = 0;
  int   intake_lost = 0;
  int   writes_in_reads = 0;
  int   commits_in_place = 0;

  assign reading = (&dut.u_comb.sb_valid) & dut.u_comb.out_ready & ~dut.u_comb.flushing;

  always @(posedge clk_core) begin
    if (reading && !dut.u_comb.sb_ready) begin
      intake_lost++;
      fail($sformatf("subband %0d offered and not taken, commit pending %0b", dut.u_comb.sb_subband,
                     dut.u_comb.commit_req));
    end
    // In a cycle that takes a subband the memories may only write the word
    // of the centre subband, whose read the write replaces
    if (reading && dut.u_comb.mem_we && !(dut.u_comb.centre_active && dut.u_comb.mem_addr == dut.u_comb.centre)) begin
      writes_in_reads++;
      fail($sformatf("weight commit to subband %0d written in a cycle that reads subband %0d",
                     dut.u_comb.mem_addr, dut.u_comb.centre));
    end
    if (reading && dut.u_comb.mem_we)
      commits_in_place++;

    // Commit wait: cycles with the request high up to and including the write
    if (dut.u_comb.commit_req && commit_start < 0) begin
      commit_start = core_cycle;
      commit_start_reading = reading;
    end
    if (dut.u_comb.commit_done && commit_start >= 0) begin
      int wait_cycles;
      wait_cycles = core_cycle - commit_start + 1;
      if (commit_start_reading) begin
        commits_reading++;
        if (wait_cycles > wait_reading)
          wait_reading = wait_cycles;
      end else begin
        commits_free++;
        if (wait_cycles > wait_free)
          wait_free = wait_cycles;
      end
      if (stalled)
        commits_stalled++;
      if (wait_cycles > COMMIT_WAIT_LIMIT)
        fail($sformatf("weight commit waited %0d cycles", wait_cycles));
      commit_start = -1;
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

  // Firmware rewrites the weights it loaded, so the soft values stay those
  // of the case while every commit still goes through the weight memories
  int commits_sent = 0;
  int worst_hold = 0;

  task automatic rewrite_weights();
    int k;
    realtime stop_ns;
    k = REWRITE_FIRST;
    stop_ns = $realtime + FIRMWARE_NS;
    while ($realtime < stop_ns) begin
      ahb.clear();
      ahb.add(1'b1, WEIGHT_SUBBAND, 3'd2, 32'(k));
      for (int n = 0; n < REWRITE_BLOCK; n++) begin
        for (int j = 0; j < 6; j++)
          ahb.add(1'b1, WEIGHT_DATA0 + 16'(4 * j), 3'd2, weights[k + n][32 * j +: 32]);
      end
      ahb.execute();
      for (int n = 0; n < REWRITE_BLOCK; n++) begin
        int data5;
        data5 = 6 + 6 * n;
        if (ahb.op_error[data5])
          fail($sformatf("commit of subband %0d answered ERROR", k + n));
        if (ahb.op_waits[data5] > worst_hold)
          worst_hold = ahb.op_waits[data5];
      end
      commits_sent += REWRITE_BLOCK;
      k = (k + 2 * REWRITE_BLOCK - 1 > REWRITE_LAST) ? REWRITE_FIRST : k + REWRITE_BLOCK;
    end
  endtask

  // A stall while a commit waits in the readout of the stalled symbol
  task automatic stall_in_readout();
    wait (symbols_delivered == STALL_SYMBOL - PRIMING);
    wait (reading);
    repeat (STALL_OFFSET) @(posedge clk_core);
    while (!(reading && dut.u_comb.commit_req))
      @(posedge clk_core);
    #1;
    sv_ready = 1'b0;
    stalled = 1'b1;
    repeat (STALL_CYCLES) @(posedge clk_core);
    #1;
    sv_ready = 1'b1;
    stalled = 1'b0;
  endtask

  initial begin
    int line;
    int length [MAX_SYMBOLS];
    logic [31:0] status;

    $readmemh("tests/cases/pullin_late/params.hex", params);
    $readmemh("tests/cases/pullin_late/proto.hex", proto);
    $readmemh("tests/cases/pullin_late/weights.hex", weights);
    $readmemh("tests/cases/pullin_late/adc.hex", adc.lines);
    $readmemh("tests/cases/pullin_late/expect_corr.hex", updates);
    $readmemh("tests/cases/pullin_late/expect_sv.hex", expected);
    adc.line_count = int'(params[0]);
    first_mark = int'(params[4]);
    delivered_count = int'(params[5]);

    // A slip from the update of symbol s sets the length of symbol s+3
    foreach (length[s])
      length[s] = 512;
    for (int r = 0; r < delivered_count; r++)
      if (updates[r][17] && PRIMING + r + 3 < MAX_SYMBOLS)
        length[PRIMING + r + 3] = updates[r][16] ? 513 : 511;
    line = first_mark;
    for (int s = 0; s < PRIMING + delivered_count; s++) begin
      line += length[s];
      end_line[s] = line - 1;
    end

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

    wait (symbols_delivered == FIRMWARE_SYMBOL - PRIMING + 1);
    $display("symbol %0d delivered at clk_core cycle %0d, weight commits start", FIRMWARE_SYMBOL, core_cycle);
    commits_reading = 0;
    commits_free = 0;
    wait_free = 0;
    fork
      stall_in_readout();
    join_none
    rewrite_weights();

    // Every symbol of the case, then the status
    for (int i = 0; i < 4000 && symbols_delivered < delivered_count; i++)
      @(posedge clk_core);
    repeat (100) @(posedge clk_core);
    disable fork;
    reg_read(STATUS, status);

    $display("%0d symbols of the case delivered of %0d and %0d after it, STATUS %08h", symbols_delivered,
             delivered_count, extra_symbols, status);
    $display("worst latency %0d cycles with sv_ready high", worst_latency);
    $display("%0d commits: %0d requested while the combiner read, longest wait %0d cycles", commits_sent,
             commits_reading, wait_reading);
    $display("%0d requested otherwise, longest wait %0d cycles; %0d written in the sv_ready stall", commits_free,
             wait_free, commits_stalled);
    $display("longest hreadyout low in a commit %0d hclk cycles; %0d written in the read of their own subband",
             worst_hold, commits_in_place);
    if (symbols_delivered != delivered_count || transfers != delivered_count * ACTIVE_COUNT)
      fail($sformatf("%0d symbols and %0d transfers delivered", symbols_delivered, transfers));
    if (status[2])
      fail("STATUS.OVERRUN set");
    if (status[3])
      fail("STATUS.FIFO_OVERFLOW set");
    if (commits_reading == 0 || commits_free == 0)
      fail("no commit met a readout, or none came between readouts");
    if (commits_stalled == 0)
      fail("no commit was written in the sv_ready stall");
    if (commits_reading + commits_free != commits_sent)
      fail($sformatf("%0d commits written, %0d sent", commits_reading + commits_free, commits_sent));

    if (errors == 0)
      $display("PASS: %0d weight commits with sv_ready high, every symbol complete, no readout cycle taken",
               commits_sent);
    else
      $display("FAIL: %0d errors, %0d offered subbands not taken and %0d commits written in a read cycle",
               errors, intake_lost, writes_in_reads);
    $finish;
  end

  initial begin
    #1ms;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
