// Unit testbench of the window side: control, ingest, window and the delay-line memories

module fbank_window_tb #(
  parameter int LANES = 4,
  parameter int SYMBOLS = 14,
  parameter int SEED = 1,
  parameter int READY_PERCENT = 75,
  parameter int GAP_PERCENT = 45,
  parameter int LANE_SHIFT = 8,
  parameter int FOLD_SHIFT = 5
);

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  // Stimulus
  logic        rx_enable = 1'b0;
  logic        smp_valid = 1'b0;
  logic [11:0] smp_data = '0;
  logic        smp_sym_start = 1'b0;
  logic        smp_ready;
  logic        slip_req = 1'b0;
  logic        slip_dir = 1'b0;
  logic        cfg_valid = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [63:0] cfg_data = '0;
  logic        cfg_ready;
  logic        zv_ready = 1'b0;

  // Device under test
  logic        clear;
  logic        accept;
  logic        symbol_last;
  logic [10:0] write_pointer;
  logic        wr_req;
  logic [8:0]  wr_group;
  logic [23:0] wr_data_even;
  logic [23:0] wr_data_odd;
  logic        job_valid;
  logic        job_late;
  logic [10:0] job_base;
  logic        job_slot;
  logic        job_deliver;
  logic        job_take;
  logic        window_busy_early;
  logic        window_idle;
  logic        cfg_write;
  logic        zv_valid;
  logic        zv_early;
  logic [5:0]  zv_group;
  logic [63:0] zv_data;
  logic        zv_slot;
  logic        zv_deliver;
  logic        zv_last;
  logic        sym_abandon;
  logic        sym_abandon_slot;
  logic        drop_check;
  logic        drop_check_slot;
  logic        tf_clear;
  logic        sts_idle;
  logic        sts_primed;
  logic        sts_overrun;
  logic        even_ce;
  logic        even_we;
  logic [8:0]  even_addr;
  logic [31:0] even_wdata;
  logic [31:0] even_rdata;
  logic        odd_ce;
  logic        odd_we;
  logic [8:0]  odd_addr;
  logic [31:0] odd_wdata;
  logic [31:0] odd_rdata;
  logic        proto_ce;
  logic        proto_we;
  logic [7:0]  proto_addr;
  logic [63:0] proto_wdata;
  logic [63:0] proto_rdata;

  fbank_control u_control (
    .clk (clk), .rst_n (rst_n), .rx_enable (rx_enable), .restart (1'b0), .smp_valid (smp_valid),
    .smp_sym_start (smp_sym_start), .smp_ready (smp_ready), .slip_req (slip_req), .slip_dir (slip_dir),
    .clear (clear), .accept (accept), .symbol_last (symbol_last), .write_pointer (write_pointer),
    .wr_req (wr_req), .job_valid (job_valid), .job_late (job_late), .job_base (job_base),
    .job_slot (job_slot), .job_deliver (job_deliver), .job_take (job_take),
    .window_busy_early (window_busy_early), .window_idle (window_idle), .zv_valid (zv_valid),
    .zv_ready (zv_ready), .zv_early (zv_early), .zv_last (zv_last), .cfg_valid (cfg_valid),
    .cfg_ready (cfg_ready), .cfg_write (cfg_write), .sym_abandon (sym_abandon),
    .sym_abandon_slot (sym_abandon_slot), .drop_check (drop_check), .drop_check_slot (drop_check_slot),
    .tf_clear (tf_clear), .tf_idle (1'b1), .tf_overrun (1'b0), .sts_idle (sts_idle),
    .sts_primed (sts_primed), .sts_overrun (sts_overrun)
  );

  fbank_ingest u_ingest (
    .clk (clk), .rst_n (rst_n), .clear (clear), .accept (accept), .sample (smp_data),
    .symbol_last (symbol_last), .write_pointer (write_pointer), .wr_req (wr_req),
    .wr_group (wr_group), .wr_data_even (wr_data_even), .wr_data_odd (wr_data_odd)
  );

  fbank_window #(.LANES (LANES)) u_window (
    .clk (clk), .rst_n (rst_n), .clear (clear), .job_valid (job_valid), .job_late (job_late),
    .job_base (job_base), .job_slot (job_slot), .job_deliver (job_deliver), .job_take (job_take),
    .busy_early (window_busy_early), .idle (window_idle), .wr_req (wr_req), .wr_group (wr_group),
    .wr_data_even (wr_data_even), .wr_data_odd (wr_data_odd), .cfg_write (cfg_write),
    .cfg_addr (cfg_addr), .cfg_data (cfg_data), .even_ce (even_ce), .even_we (even_we),
    .even_addr (even_addr), .even_wdata (even_wdata), .even_rdata (even_rdata), .odd_ce (odd_ce),
    .odd_we (odd_we), .odd_addr (odd_addr), .odd_wdata (odd_wdata), .odd_rdata (odd_rdata),
    .proto_ce (proto_ce), .proto_we (proto_we), .proto_addr (proto_addr),
    .proto_wdata (proto_wdata), .proto_rdata (proto_rdata), .zv_valid (zv_valid),
    .zv_ready (zv_ready), .zv_early (zv_early), .zv_group (zv_group), .zv_data (zv_data),
    .zv_slot (zv_slot), .zv_deliver (zv_deliver), .zv_last (zv_last)
  );

  irx_sram_512x32 u_dline_even (.clk (clk), .ce (even_ce), .we (even_we), .addr (even_addr), .wdata (even_wdata), .rdata (even_rdata));
  irx_sram_512x32 u_dline_odd (.clk (clk), .ce (odd_ce), .we (odd_we), .addr (odd_addr), .wdata (odd_wdata), .rdata (odd_rdata));
  irx_sram_256x64 u_proto (.clk (clk), .ce (proto_ce), .we (proto_we), .addr (proto_addr), .wdata (proto_wdata), .rdata (proto_rdata));

  // Reference model state
  int          proto_tap [1024];
  int          history [$];
  int          symbol_length [$];
  int          symbol_end [$];
  int          errors = 0;
  int          checked = 0;
  int          saturated = 0;
  int          transfers = 0;
  int          drop_checks = 0;
  int          abandons = 0;
  int          abandon_slot = 0;
  int          fetch_cycles = 0;
  int          max_ready_low = 0;
  int          ready_low = 0;
  int          slips_up = 0;
  int          slips_down = 0;
  int          phases_seen [4] = '{0, 0, 0, 0};
  bit          running = 1'b0;
  bit          held_write_taken = 1'b0;

  function automatic int tap_h(int n);
    return (n < 1024) ? proto_tap[n] : proto_tap[2047 - n];
  endfunction

  function automatic int rnd_sat(longint sum);
    longint r;
    r = (sum + (longint'(1) <<< (FOLD_SHIFT - 1))) >>> FOLD_SHIFT;
    if (r > 32767) return 32767;
    if (r < -32768) return -32768;
    return int'(r);
  endfunction

  // z[m] of symbol s straight from the definition of the window and fold, each product
  // rounded by LANE_SHIFT and their sum by FOLD_SHIFT
  function automatic longint fold_sum(int s, int m);
    int base;
    longint u [2048];
    longint v [1024];
    base = symbol_end[s] - 2047;
    for (int n = 0; n < 2048; n++) begin
      u[n] = (longint'(tap_h(n)) * longint'(history[base + n]) + (longint'(1) <<< (LANE_SHIFT - 1))) >>> LANE_SHIFT;
    end
    for (int n = 0; n < 1024; n++) begin
      v[n] = u[n] - u[n + 1024];
    end
    if (m < 256) begin
      return -v[767 - m] - v[768 + m];
    end
    return v[m - 256] - v[511 - (m - 256)];
  endfunction

  // Expected transfer order: early then late half of every symbol
  typedef struct {
    int symbol;
    bit late;
    int group;
  } expect_t;

  expect_t expected [$];

  task automatic expect_half(int s, bit late);
    for (int i = 0; i < 64; i++) begin
      expect_t item;
      item.symbol = s;
      item.late = late;
      item.group = !late ? ((i % 8) * 8 + (i / 8))
                 : (i < 48) ? (8 * ((i / 2) % 8) + ((i / 16) ^ ((i % 2) * 7)))
                 : (8 * (i % 8) + (((i / 8) % 2) ? 4 : 3));
      expected.push_back(item);
    end
  endtask

  // Check every group transfer
  always @(posedge clk) begin
    if (rst_n && zv_valid && zv_ready) begin
      expect_t item;
      transfers++;
      if (expected.size() == 0) begin
        $display("ERROR: %0t unexpected group transfer, early %0d group %0d slot %0d", $time, zv_early, zv_group, zv_slot);
        errors++;
      end else begin
        item = expected.pop_front();
        if (zv_early != !item.late || zv_group != 6'(item.group) || zv_slot != item.symbol[0]
            || zv_deliver != (item.symbol >= 3) || zv_last != (item.group == (item.late ? 60 : 63))) begin
          $display("ERROR: symbol %0d: got early %0d group %0d slot %0d deliver %0d last %0d, expected %s group %0d",
                 item.symbol, zv_early, zv_group, zv_slot, zv_deliver, zv_last,
                 item.late ? "late" : "early", item.group);
          errors++;
        end
        if (symbol_end[item.symbol] >= 2047) begin
          for (int i = 0; i < 4; i++) begin
            int m;
            int want;
            longint sum;
            m = item.late ? 4 * item.group + i : 256 + 4 * item.group + i;
            sum = fold_sum(item.symbol, m);
            want = rnd_sat(sum);
            if (want == 32767 || want == -32768) saturated++;
            checked++;
            if ($signed(zv_data[16*i +: 16]) != want) begin
              $display("ERROR: symbol %0d z[%0d]: got %0d, expected %0d", item.symbol, m, $signed(zv_data[16*i +: 16]), want);
              errors++;
            end
          end
        end
      end
    end
  end

  always @(posedge clk) begin
    if (errors > 20) begin
      $display("FAIL: too many errors");
      $finish;
    end
  end

  // Pulses toward the transform
  always @(posedge clk) begin
    if (rst_n && sym_abandon) begin
      abandons++;
      abandon_slot = sym_abandon_slot;
    end
    if (rst_n && drop_check && drop_check_slot != drop_checks[0]) begin
      $display("ERROR: drop check %0d in slot %0d", drop_checks, drop_check_slot);
      errors++;
    end
    if (rst_n && drop_check) drop_checks++;
    if (rst_n && running && u_window.u_fetch.active) fetch_cycles++;
    if (rst_n && running && !smp_ready) begin
      ready_low++;
      if (ready_low > max_ready_low) max_ready_low = ready_low;
    end else begin
      ready_low = 0;
    end
  end

  // Transform stand-in: random backpressure
  always @(posedge clk) begin
    zv_ready <= ($urandom_range(0, 99) < READY_PERCENT);
  end

  int seed_value;

  task automatic load_prototype();
    for (int a = 0; a < 256; a++) begin
      for (int j = 0; j < 4; j++) begin
        int t;
        t = $urandom_range(0, 65535) - 32768;
        // Full-scale taps where the first early groups take their four products
        if (a < 16 || (a >= 128 && a < 144)) t = -32768;
        if ((a >= 112 && a < 128) || a >= 240) t = 32767;
        proto_tap[4 * a + j] = t;
        cfg_data[16*j +: 16] = 16'(t);
      end
      cfg_addr = 8'(a);
      cfg_valid = 1'b1;
      @(posedge clk);
      while (!cfg_ready) @(posedge clk);
      #1;
      cfg_valid = 1'b0;
    end
  endtask

  function automatic int next_sample(int s);
    // Full-scale symbols fill the first and third quarter of later windows and saturate the fold
    if (s == 5 || s == 7) return -2048;
    if (s == 9 || s == 11) return 2047;
    if ($urandom_range(0, 9) == 0) return ($urandom_range(0, 1) == 1) ? 2047 : -2048;
    return $urandom_range(0, 4095) - 2048;
  endfunction

  task automatic send_sample(int value, bit start);
    smp_data = 12'(value);
    smp_sym_start = start;
    smp_valid = 1'b1;
    @(posedge clk);
    while (!smp_ready) @(posedge clk);
    #1;
    smp_valid = 1'b0;
    smp_sym_start = 1'b0;
    // Roughly the sample rate over the core clock
    if ($urandom_range(0, 99) < GAP_PERCENT) begin
      @(posedge clk);
      #1;
    end
  endtask

  initial begin
    int length;
    int slip_at;
    int slip_plan;
    int phase;

    seed_value = $urandom(SEED);
    repeat (5) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #1;
    if (!sts_idle || !cfg_ready) begin
      $display("ERROR: not idle after reset");
      errors++;
    end
    load_prototype();

    // Enable and a few samples ahead of the first symbol start
    rx_enable = 1'b1;
    repeat (4) @(posedge clk);
    #1;
    for (int i = 0; i < 7; i++) send_sample(next_sample(0), 1'b0);
    running = 1'b1;

    // Slips: up, up, up, down, down, down, so the window base passes every phase
    length = 512;
    phase = 0;
    for (int s = 0; s < SYMBOLS; s++) begin
      slip_plan = 0;
      if (s == 2 || s == 4 || s == 6) slip_plan = 1;
      if (s == 8 || s == 9 || s == 11) slip_plan = -1;
      symbol_length.push_back(length);
      symbol_end.push_back(history.size() + length - 1);
      phase = (phase + length) % 4;
      phases_seen[phase]++;
      expect_half(s, 1'b0);
      expect_half(s, 1'b1);
      slip_at = $urandom_range(20, 400);
      for (int n = 0; n < length; n++) begin
        int value;
        value = next_sample(s);
        history.push_back(value);
        send_sample(value, n == 0);
        if (n == slip_at && slip_plan != 0) begin
          slip_dir = (slip_plan > 0);
          slip_req = 1'b1;
          @(posedge clk);
          #1;
          slip_req = 1'b0;
        end
      end
      length = 512 + slip_plan;
      if (slip_plan > 0) slips_up++;
      if (slip_plan < 0) slips_down++;
      if (s == 3 && !sts_primed) begin
        repeat (2) @(posedge clk);
        #1;
        if (!sts_primed) begin
          $display("ERROR: not primed after the fourth symbol");
          errors++;
        end
      end
    end

    // Disable in the middle of a partial symbol: its early half goes out, then it is abandoned
    expect_half(SYMBOLS, 1'b0);
    symbol_end.push_back(0);
    for (int n = 0; n < irx_pkg::DROP_CHECK_SAMPLES + 30; n++) begin
      history.push_back(0);
      send_sample(next_sample(0), n == 0);
    end
    rx_enable = 1'b0;
    running = 1'b0;
    fork
      begin
        while (!sts_idle) @(posedge clk);
      end
      begin
        repeat (20000) @(posedge clk);
        $display("ERROR: no idle after disable");
        errors++;
      end
    join_any
    disable fork;

    // The partial symbol either sent its whole early half and was abandoned, or never started
    if (!((expected.size() == 0 && abandons == 1) || (expected.size() == 64 && abandons == 0))) begin
      $display("ERROR: %0d group transfers missing, %0d abandons", expected.size(), abandons);
      errors++;
    end
    if (abandons == 1 && abandon_slot != SYMBOLS % 2) begin
      $display("ERROR: abandon in slot %0d", abandon_slot);
      errors++;
    end
    if (drop_checks != SYMBOLS + 1) begin
      $display("ERROR: %0d drop checks, expected %0d", drop_checks, SYMBOLS + 1);
      errors++;
    end
    if (sts_primed) begin
      $display("ERROR: still primed after disable");
      errors++;
    end
    repeat (3) @(posedge clk);
    if (!held_write_taken) begin
      $display("ERROR: prototype write offered in mid-traffic not taken once idle");
      errors++;
    end
    $display("lanes %0d: %0d symbols, %0d transfers, %0d values checked, %0d saturated, partial symbol %s",
             LANES, SYMBOLS, transfers, checked, saturated, abandons == 1 ? "abandoned" : "cancelled");
    $display("slips up %0d down %0d, base phases 0/1/2/3: %0d/%0d/%0d/%0d, longest ready gap %0d cycles, window active %0d cycles a symbol",
             slips_up, slips_down, phases_seen[0], phases_seen[1], phases_seen[2], phases_seen[3], max_ready_low,
             fetch_cycles / SYMBOLS);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Prototype writes only while idle
  always @(posedge clk) begin
    if (rst_n && cfg_ready && !sts_idle) begin
      $display("ERROR: %0t cfg_ready high while the partition is not idle", $time);
      errors++;
    end
    if (rst_n && cfg_valid && cfg_ready && running) begin
      $display("ERROR: %0t prototype word %0d written while receiving", $time, cfg_addr);
      errors++;
    end
  end

  // A prototype write offered in symbol 5 waits for idle; it rewrites word 37 unchanged
  initial begin
    wait (symbol_end.size() == 6);
    @(posedge clk);
    #1;
    cfg_addr = 8'd37;
    for (int j = 0; j < 4; j++) cfg_data[16*j +: 16] = 16'(proto_tap[4 * 37 + j]);
    cfg_valid = 1'b1;
    @(posedge clk);
    while (!cfg_ready) @(posedge clk);
    #1;
    cfg_valid = 1'b0;
    held_write_taken = 1'b1;
  end

endmodule
