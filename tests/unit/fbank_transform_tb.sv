// Unit test of the transform side against subbands from the fixed-point model
//
// The window is modelled as one sequence: the early half of symbol s follows
// the late half of s-1, and the late half of s starts symbol_cycles after that
// of s-1. The control side is modelled by a drop check for slot s two symbols
// later, 614 cycles after the late half of s+1 starts (320 samples of s+2).
// A clear in mid-join and one more symbol follow. Reads the vectors written by
// fbank_transform_vectors.py from +vectors=DIR.

module fbank_transform_tb;

  localparam int SYMBOLS = 12;
  localparam int PLAN_SYMBOL_CYCLES = 983;
  localparam int PLAN_DROP_OFFSET = 614;
  localparam int FIRST_LATE = 400;
  localparam int NOT_DELIVERED = 3;
  localparam int DROPPED = 6;
  localparam int ABANDONED = 8;
  localparam int STALL_CYCLES = 400;
  localparam int CLEARED = 9;
  localparam int RESTARTED = 10;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        zv_valid = 1'b0;
  logic        zv_ready;
  logic        zv_early = 1'b0;
  logic [5:0]  zv_group = '0;
  logic [63:0] zv_data = '0;
  logic        zv_slot = 1'b0;
  logic        zv_deliver = 1'b0;
  logic        zv_last = 1'b0;
  logic        sym_abandon = 1'b0;
  logic        sym_abandon_slot = 1'b0;
  logic        drop_check = 1'b0;
  logic        drop_check_slot = 1'b0;
  logic        tf_clear = 1'b0;
  logic        sb_valid;
  logic        sb_ready;
  logic [15:0] sb_data;
  logic [8:0]  sb_subband;
  logic        sb_last;
  logic        tf_idle;
  logic        tf_overrun;

  fbank_transform dut (
    .clk_core         (clk),
    .rst_core_n       (rst_n),
    .zv_valid         (zv_valid),
    .zv_ready         (zv_ready),
    .zv_early         (zv_early),
    .zv_group         (zv_group),
    .zv_data          (zv_data),
    .zv_slot          (zv_slot),
    .zv_deliver       (zv_deliver),
    .zv_last          (zv_last),
    .sym_abandon      (sym_abandon),
    .sym_abandon_slot (sym_abandon_slot),
    .drop_check       (drop_check),
    .drop_check_slot  (drop_check_slot),
    .tf_clear         (tf_clear),
    .sb_valid         (sb_valid),
    .sb_ready         (sb_ready),
    .sb_data          (sb_data),
    .sb_subband       (sb_subband),
    .sb_last          (sb_last),
    .tf_idle          (tf_idle),
    .tf_overrun       (tf_overrun)
  );

  always #5 clk = ~clk;

  logic [15:0] z_values [SYMBOLS * 512];
  logic [15:0] x_values [SYMBOLS * 434];
  int          cycle = 0;
  int          errors = 0;
  int          late_start [SYMBOLS];
  int          late_end [SYMBOLS];
  int          last_time [SYMBOLS];
  logic        delivered [SYMBOLS];
  int          ready_percent [SYMBOLS];
  int          symbol_cycles;
  int          full_ready;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic logic [63:0] group_data(input int symbol, input int base);
    return {z_values[symbol * 512 + base + 3], z_values[symbol * 512 + base + 2],
            z_values[symbol * 512 + base + 1], z_values[symbol * 512 + base]};
  endfunction

  // Late groups by class pair {0,7}, {1,6}, {2,5}, {3,4}, as the window sends them
  function automatic int late_group(input int i);
    return (i < 48) ? 8 * ((i / 2) % 8) + ((i / 16) ^ ((i % 2) * 7)) : 8 * (i % 8) + (((i / 8) % 2) ? 4 : 3);
  endfunction

  // Inputs change at the falling edge; zv_ready is sampled there for the next rising edge
  task automatic send_group(input int symbol, input logic early, input int index);
    logic accepted;
    int   waited;
    @(negedge clk);
    zv_valid = 1'b1;
    zv_early = early;
    zv_group = 6'(index);
    zv_data = group_data(symbol, early ? 256 + 4 * index : 4 * index);
    zv_slot = 1'(symbol);
    zv_deliver = delivered[symbol];
    zv_last = (index == (early ? 63 : 60));
    accepted = 1'b0;
    waited = 0;
    while (!accepted) begin
      if (waited == 4 * PLAN_SYMBOL_CYCLES) begin
        $error("symbol %0d group %0d not accepted in %0d cycles", symbol, index, waited);
        errors++;
        break;
      end
      accepted = zv_ready;
      waited++;
      @(posedge clk);
      @(negedge clk);
    end
    zv_valid = 1'b0;
    if (!early && index == 60) begin
      late_end[symbol] = cycle;
    end
    // the lanes take four to six cycles for the next group
    repeat (2 + ($urandom % 5 == 0 ? 2 : 1)) @(negedge clk);
  endtask

  // Window side
  initial begin
    string directory;
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = ".";
    end
    if (!$value$plusargs("symbol_cycles=%d", symbol_cycles)) begin
      symbol_cycles = PLAN_SYMBOL_CYCLES;
    end
    full_ready = $test$plusargs("full_ready");
    $readmemh({directory, "/z.hex"}, z_values);
    $readmemh({directory, "/x.hex"}, x_values);
    for (int s = 0; s < SYMBOLS; s++) begin
      delivered[s] = (s != NOT_DELIVERED);
      late_start[s] = FIRST_LATE + symbol_cycles * s;
      late_end[s] = 0;
      last_time[s] = 0;
      ready_percent[s] = (s >= 9 && full_ready == 0) ? 80 : 100;
    end
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);
    for (int s = 0; s < SYMBOLS; s++) begin
      for (int i = 0; i < 64; i++) begin
        send_group(s, 1'b1, (i / 8) + 8 * (i % 8));
      end
      if (s == ABANDONED) begin
        sym_abandon <= 1'b1;
        sym_abandon_slot <= 1'(s);
        @(posedge clk);
        sym_abandon <= 1'b0;
        continue;
      end
      if (cycle > late_start[s]) begin
        $error("early half of symbol %0d ended late, at cycle %0d", s, cycle);
        errors++;
      end
      while (cycle < late_start[s]) begin
        @(posedge clk);
      end
      for (int i = 0; i < 64; i++) begin
        send_group(s, 1'b0, late_group(i));
      end
    end
  end

  // Control side: drop check for symbol s when 320 samples of s+2 are in (+drop_offset=N to move it)
  int drop_offset;
  initial begin
    if (!$value$plusargs("drop_offset=%d", drop_offset)) begin
      drop_offset = PLAN_DROP_OFFSET;
    end
    for (int s = 0; s + 1 < SYMBOLS; s++) begin
      while (cycle < late_start[s + 1] + drop_offset) begin
        @(posedge clk);
      end
      drop_check <= 1'b1;
      drop_check_slot <= 1'(s);
      @(posedge clk);
      drop_check <= 1'b0;
    end
  end

  // Subband stream: random backpressure, and one long stall to force a drop
  int expected_symbol = 0;
  int expected_subband = 40;
  int stall_until = 0;
  int drops = 0;
  logic        held_valid = 1'b0;
  logic [15:0] held_data;
  logic [8:0]  held_subband;
  logic        held_last;

  always_ff @(posedge clk) begin
    if (expected_symbol == DROPPED && expected_subband == 100 && stall_until == 0 && full_ready == 0) begin
      stall_until <= cycle + STALL_CYCLES;
    end
  end

  always @(negedge clk) begin
    if (cycle < stall_until) begin
      sb_ready = 1'b0;
    end else if (expected_symbol < SYMBOLS) begin
      sb_ready = ($urandom % 100) < ready_percent[expected_symbol];
    end else begin
      sb_ready = 1'b1;
    end
  end

  function automatic int next_delivered(input int symbol);
    int s;
    s = symbol + 1;
    while (s < SYMBOLS && (!delivered[s] || s == ABANDONED)) begin
      s++;
    end
    return s;
  endfunction

  initial begin
    wait (rst_n);
    while (expected_symbol < SYMBOLS && !delivered[expected_symbol]) begin
      expected_symbol++;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      // sb_valid holds with its data until the transfer, except on a drop
      if (held_valid && !sb_valid && !tf_overrun) begin
        $error("cycle %0d: sb_valid fell without a transfer", cycle);
        errors++;
      end
      if (held_valid && sb_valid && {sb_data, sb_subband, sb_last} != {held_data, held_subband, held_last}) begin
        $error("cycle %0d: sb data changed while waiting", cycle);
        errors++;
      end
      held_valid <= sb_valid && !sb_ready;
      held_data <= sb_data;
      held_subband <= sb_subband;
      held_last <= sb_last;

      if (tf_overrun) begin
        drops++;
        if (expected_symbol != DROPPED || full_ready) begin
          $error("cycle %0d: symbol %0d dropped", cycle, expected_symbol);
          errors++;
        end
        expected_symbol = next_delivered(expected_symbol);
        expected_subband = 40;
      end

      if (sb_valid && sb_ready) begin
        if (expected_symbol >= SYMBOLS) begin
          $error("cycle %0d: unexpected subband %0d", cycle, sb_subband);
          errors++;
        end else begin
          if (sb_subband != 9'(expected_subband)
              || sb_data != x_values[expected_symbol * 434 + expected_subband - 40]
              || sb_last != (expected_subband == 473)) begin
            $error("cycle %0d: symbol %0d subband %0d: got %0d %04h last %0b, expected %04h",
                   cycle, expected_symbol, expected_subband, sb_subband, sb_data, sb_last,
                   x_values[expected_symbol * 434 + expected_subband - 40]);
            errors++;
          end
          if (expected_subband == 473) begin
            last_time[expected_symbol] = cycle;
            expected_symbol = next_delivered(expected_symbol);
            expected_subband = 40;
          end else begin
            expected_subband++;
          end
        end
      end
    end
  end

  // Buffer ports never meet on one word in one cycle
  always @(posedge clk) begin
    if (dut.u_tbuf.wr_ce && dut.u_tbuf.rd_ce && dut.u_tbuf.wr_addr == dut.u_tbuf.rd_addr) begin
      $error("cycle %0d: read and write of word %0d in one cycle", cycle, dut.u_tbuf.wr_addr);
      errors++;
    end
  end

  // Phase times per slot use, from the controller's events
  int pass_start_time [SYMBOLS];
  int pass_done_time [SYMBOLS];
  int readout_start_time [SYMBOLS];
  int early_end [SYMBOLS];
  int pass_symbol = 0;
  int done_symbol = 0;
  int readout_symbol = 0;
  logic main_run = 1'b1;
  always @(posedge clk) begin
    if (rst_n && main_run) begin
      if (dut.u_pass.start) begin
        while (pass_symbol == NOT_DELIVERED - 99 || pass_symbol == ABANDONED) pass_symbol++;
        pass_start_time[pass_symbol] = cycle;
        pass_symbol++;
      end
      if (dut.u_pass.pass_done) begin
        while (done_symbol == ABANDONED) done_symbol++;
        pass_done_time[done_symbol] = cycle;
        done_symbol++;
      end
      if (dut.u_readout.start) begin
        while (readout_symbol == ABANDONED || readout_symbol == NOT_DELIVERED) readout_symbol++;
        readout_start_time[readout_symbol] = cycle;
        readout_symbol++;
      end
      if (dut.u_join.accept && zv_early && zv_group == 6'd63) begin
        early_end[int'(zv_slot) + 2 * ((cycle - FIRST_LATE + symbol_cycles) / (2 * symbol_cycles))] = cycle;
      end
    end
  end

  // Port use
  int port_a_writes = 0;
  int port_b_reads = 0;
  always @(posedge clk) begin
    port_a_writes += int'(dut.u_tbuf.wr_ce);
    port_b_reads += int'(dut.u_tbuf.rd_ce);
  end

  // Clear in mid-join. tf_clear comes in the cycle after the join's read of the low partner
  // word of a late group in queue entry 0, so the read never returns and its tag is the last
  // one that the buffer control took. The next symbol's first late group lands in entry 0
  // again and must wait for its own partner word.
  logic clear_armed = 1'b0;
  logic clear_sent = 1'b0;
  int   clear_cycle = 0;

  always @(posedge clk) begin
    tf_clear <= 1'b0;
    if (clear_armed && dut.u_join.rd_req && dut.u_join.rd_grant && dut.u_join.rd_tag == 2'b00) begin
      tf_clear <= 1'b1;
      clear_armed <= 1'b0;
      clear_sent <= 1'b1;
      clear_cycle <= cycle;
    end
  end

  task automatic clear_in_join();
    int late_done;
    main_run = 1'b0;
    for (int i = 0; i < 64; i++) begin
      send_group(CLEARED, 1'b1, (i / 8) + 8 * (i % 8));
    end
    repeat (200) @(posedge clk);
    clear_armed = 1'b1;
    for (int i = 0; i < 64 && !clear_sent; i++) begin
      send_group(CLEARED, 1'b0, late_group(i));
    end
    repeat (4) @(posedge clk);
    if (!clear_sent) begin
      $error("no read of a low partner word from entry 0 in symbol %0d", CLEARED);
      errors++;
      clear_armed = 1'b0;
      return;
    end

    // The symbol after the restart, in slot 0
    expected_symbol = RESTARTED;
    expected_subband = 40;
    for (int i = 0; i < 64; i++) begin
      send_group(RESTARTED, 1'b1, (i / 8) + 8 * (i % 8));
    end
    repeat (200) @(posedge clk);
    for (int i = 0; i < 64; i++) begin
      send_group(RESTARTED, 1'b0, late_group(i));
    end
    late_done = cycle;
    while (expected_symbol == RESTARTED && cycle < late_done + 3 * PLAN_SYMBOL_CYCLES) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    if (expected_symbol == RESTARTED) begin
      $error("symbol %0d after the clear stopped at subband %0d", RESTARTED, expected_subband);
      errors++;
    end
    if (!tf_idle) begin
      $error("tf_idle low after the symbol that followed the clear");
      errors++;
    end
    $display("clear in mid-join at cycle %0d, symbol %0d read out after it", clear_cycle, RESTARTED);
  endtask

  initial begin
    int limit;
    int interval_sum;
    int interval_count;
    int latency_worst;
    limit = FIRST_LATE + symbol_cycles * (SYMBOLS + 3);
    wait (rst_n);
    while (expected_symbol < SYMBOLS && cycle < limit) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    if (expected_symbol < SYMBOLS) begin
      $error("stream stopped at symbol %0d subband %0d", expected_symbol, expected_subband);
      errors++;
    end
    if (drops != (full_ready ? 0 : 1)) begin
      $error("%0d drops, expected %0d", drops, full_ready ? 0 : 1);
      errors++;
    end
    if (!tf_idle) begin
      $error("tf_idle low at the end");
      errors++;
    end
    interval_sum = 0;
    interval_count = 0;
    latency_worst = 0;
    for (int s = 0; s < SYMBOLS; s++) begin
      if (pass_start_time[s] != 0) begin
        $display("symbol %0d: late %0d..%0d, passes %0d..%0d, readout %0d..%0d, latency %0d, margin to its drop check %0d",
                 s, late_start[s], late_end[s], pass_start_time[s], pass_done_time[s],
                 readout_start_time[s], last_time[s], last_time[s] - late_end[s],
                 (s + 1 < SYMBOLS) ? late_start[s + 1] + drop_offset - last_time[s] : 0);
        if (last_time[s] != 0 && last_time[s] - late_end[s] > latency_worst) begin
          latency_worst = last_time[s] - late_end[s];
        end
        if (s > 0 && last_time[s] != 0 && last_time[s - 1] != 0) begin
          interval_sum += last_time[s] - last_time[s - 1];
          interval_count++;
        end
      end
    end
    $display("sb_last interval %0d cycles (mean of %0d), worst latency %0d cycles", 
             interval_count > 0 ? interval_sum / interval_count : 0, interval_count, latency_worst);
    $display("port A %0d writes, port B %0d reads", port_a_writes, port_b_reads);
    clear_in_join();
    if (errors == 0) begin
      $display("PASS fbank_transform_tb");
    end else begin
      $display("FAIL fbank_transform_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
