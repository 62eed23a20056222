// Runs of the testbench (included in irx_tb)

  // Register access
  task automatic check_bus(input string what);
    if (ahb.violations != 0) begin
      fail($sformatf("%s: AHB protocol: %s", what, ahb.violation_text));
      ahb.violations = 0;
      ahb.violation_text = "";
    end
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    logic error;
    ahb.write(addr, data, error);
    check_bus($sformatf("write %03h", addr));
    check(!error, $sformatf("write of %08h to %03h answered ERROR", data, addr));
    if (addr == LOOP && !error) begin
      loop_kp = int'(data[4:0]);
      loop_ki = int'(data[12:8]);
    end
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    logic error;
    ahb.read(addr, data, error);
    check_bus($sformatf("read %03h", addr));
    check(!error, $sformatf("read of %03h answered ERROR", addr));
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] data;
    reg_read(addr, data);
    check((data & mask) == (value & mask), $sformatf("%s: register %03h reads %08h, expected %08h under mask %08h",
                                                     what, addr, data, value, mask));
  endtask

  task automatic wait_status(input int index, input logic value, input int limit, input string what);
    logic [31:0] data;
    for (int i = 0; i < limit; i++) begin
      reg_read(STATUS, data);
      if (data[index] == value)
        return;
    end
    fail($sformatf("%s: STATUS[%0d] not %0b after %0d reads", what, index, value, limit));
  endtask

  // LOOP is written only when it does not hold the case's gains already,
  // so a case at the reset gains runs on the reset value
  task automatic set_loop_gains();
    if (case_kp != loop_kp || case_ki != loop_ki)
      reg_write(LOOP, 32'((case_ki << 8) | case_kp));
    loop_kp = case_kp;
    loop_ki = case_ki;
  endtask

  // LOOP writes seen on the bus
  int loop_writes;

  initial
    loop_writes = 0;

  always @(posedge hclk) begin
    if (hresetn && hsel && hready && htrans[1] && hwrite && haddr[15:2] == LOOP[15:2])
      loop_writes++;
  end

  // Memory loading
  task automatic load_prototype();
    ahb.clear();
    ahb.add(1'b1, PROTO_ADDR, 3'd2, 32'd0);
    for (int a = 0; a < 256; a++) begin
      ahb.add(1'b1, PROTO_LO, 3'd2, proto[a][31:0]);
      ahb.add(1'b1, PROTO_HI, 3'd2, proto[a][63:32]);
    end
    ahb.execute();
    check_bus("prototype load");
    for (int i = 0; i < ahb.op_count; i++)
      check(!ahb.op_error[i], $sformatf("prototype load: transfer %0d answered ERROR", i));
    reg_expect(PROTO_ADDR, 32'hFF, 32'd0, "PROTO_ADDR after 256 words");
  endtask

  task automatic add_staging_writes(input logic [191:0] weights);
    for (int j = 0; j < 5; j++)
      ahb.add(1'b1, WEIGHT_DATA0 + 16'(4 * j), 3'd2, weights[32 * j +: 32]);
  endtask

  task automatic add_weight_writes(input logic [191:0] weights);
    add_staging_writes(weights);
    ahb.add(1'b1, WEIGHT_DATA5, 3'd2, weights[191:160]);
  endtask

  task automatic load_weights(input int first, input int last);
    ahb.clear();
    ahb.add(1'b1, WEIGHT_SUBBAND, 3'd2, 32'(first));
    for (int k = first; k <= last; k++)
      add_weight_writes(weights_old[k]);
    ahb.execute();
    check_bus("weight load");
    for (int i = 0; i < ahb.op_count; i++)
      check(!ahb.op_error[i], $sformatf("weight load: transfer %0d answered ERROR", i));
    reg_expect(WEIGHT_SUBBAND, 32'h1FF, 32'(last + 1), "WEIGHT_SUBBAND after the load");
  endtask

  // Rewrites subbands one at a time, so each has its own window of either set
  task automatic rewrite_weights(input int first, input int last);
    reg_write(WEIGHT_SUBBAND, 32'(first));
    for (int k = first; k <= last; k++) begin
      weight_old_until_ns[k] = $realtime;
      ahb.clear();
      add_weight_writes(weights_new[k]);
      ahb.execute();
      check_bus("weight rewrite");
      for (int i = 0; i < ahb.op_count; i++)
        check(!ahb.op_error[i], $sformatf("weight rewrite of subband %0d answered ERROR", k));
      weight_new_from_ns[k] = ahb.op_done_ns[5] + COMBINE_MARGIN * core_period;
    end
  endtask

  // Timing
  task automatic wait_line(input int line);
    for (int i = 0; i < adc.MAX_LINES; i++) begin
      @(posedge clk_adc);
      if (adc.port_line == line)
        return;
    end
    fail($sformatf("adc line %0d never taken", line));
  endtask

  function automatic int symbol_line(input int symbol);
    return first_mark + 512 * symbol;
  endfunction

  task automatic wait_completed(input int count, input int limit, input string what);
    for (int i = 0; i < limit && completed_records.size() < count; i++)
      @(posedge clk_core);
    check(completed_records.size() >= count, $sformatf("%s: %0d of %0d symbols delivered", what,
                                                       completed_records.size(), count));
  endtask

  task automatic wait_plan_done(input int limit, input string what);
    for (int i = 0; i < limit && (plan_records.size() != 0 || current_record >= 0 || choice_symbol >= 0); i++)
      @(posedge clk_core);
    check(plan_records.size() == 0 && current_record < 0 && choice_symbol < 0,
          $sformatf("%s: %0d symbols still expected", what, plan_records.size() + (current_record >= 0)));
  endtask

  task automatic wait_transfer(input int symbol, input int subband);
    forever begin
      @(posedge clk_core);
      if (current_record >= 0 && record_symbol[current_record] == symbol && expected_subband > subband)
        return;
      if (current_record >= 0 && record_symbol[current_record] > symbol) begin
        fail($sformatf("transfer of symbol %0d subband %0d passed before it was awaited", symbol, subband));
        return;
      end
    end
  endtask

  // Stops clk_core from the given line on, while adc_cycles samples arrive
  task automatic hold_core_clock(input int line, input int adc_cycles);
    wait_line(line);
    @(negedge clk_core);
    core_clock_held = 1'b1;
    repeat (adc_cycles) @(posedge clk_adc);
    core_clock_held = 1'b0;
  endtask

  // The limit can be raised while the run goes on. Each scenario of a run
  // sets its own limit from its start, and one process watches them all.
  real  watchdog_limit_ns;
  logic watchdog_started;

  initial
    watchdog_started = 1'b0;

  task automatic start_watchdog(input real limit_ns);
    watchdog_limit_ns = $realtime + limit_ns;
    if (watchdog_started)
      return;
    watchdog_started = 1'b1;
    fork
      begin
        while ($realtime < watchdog_limit_ns)
          #(watchdog_limit_ns - $realtime);
        fail($sformatf("watchdog: run not finished after %0.0f ns", watchdog_limit_ns));
        end_run();
      end
    join_none
  endtask

  // The resets are first held high for a few cycles, so that every reset
  // synchronizer leaves its random start state and its output falls when
  // the reset is asserted; an asynchronous reset that starts low gives
  // the models of the flops behind it no edge to act on.
  task automatic bring_up();
    repeat (4) @(posedge clk_adc);
    #5.5;
    rst_core_n = 1'b0;
    rst_adc_n = 1'b0;
    hresetn = 1'b0;
    repeat (6) @(posedge clk_adc);
    armed = 1'b1;
    $asserton;
    #1.7;
    hresetn = 1'b1;
    #2.9;
    rst_adc_n = 1'b1;
    #1.9;
    rst_core_n = 1'b1;
    loop_kp = int'(LOOP_RESET[4:0]);
    loop_ki = int'(LOOP_RESET[12:8]);
    if (verbose)
      $display("%s: resets released at %0.3f ns", run_name, $realtime);
    repeat (4) @(posedge hclk);
    wait_status(CORE_READY, 1'b1, 20, "CORE_READY after reset");
  endtask

  task automatic require_case(input string name, input logic need_errors);
    if (!load_case(name)) begin
      fail($sformatf("vectors of case %s missing or unreadable", name));
      end_run();
    end
    if (need_errors && !errors_loaded) begin
      fail($sformatf("case %s has no values by symbol position", name));
      end_run();
    end
    weights_old = weights_case;
    foreach (weights_new[k])
      weights_new[k] = permuted_weights(weights_case[k]);
  endtask

  // Common start of the runs on the case without slips
  task automatic prepare_noslip();
    require_case("noslip", 1'b1);
    start_watchdog(600_000.0);
    bring_up();
    set_loop_gains();
    load_prototype();
    load_weights(FIRST_ACTIVE, LAST_ACTIVE);
    check_mode = CHECK_PLAN;
  endtask

  // Streams a case from its first line with receive enabled before the first mark
  task automatic start_stream();
    reg_write(CTRL, 32'd1);
    repeat (8) @(posedge clk_adc);
    adc.play(0);
  endtask

  // Figures
  task automatic print_figures();
    int count;
    real mean;
    int worst;
    count = completed_cycles.size();
    if (count < 3) begin
      fail("too few symbols for the figures");
      return;
    end
    mean = real'(completed_cycles[count - 1] - completed_cycles[1]) / real'(count - 2);
    worst = 0;
    foreach (completed_latency[i])
      if (completed_latency[i] > worst)
        worst = completed_latency[i];
    $display("FIGURE symbol_cycles %0d", int'(mean));
    $display("FIGURE latency_cycles %0d", worst);
    check(int'(mean) <= SYMBOL_LIMIT, $sformatf("mean symbol interval %0.2f cycles", mean));
    check(worst <= LATENCY_LIMIT, $sformatf("worst latency %0d cycles", worst));
  endtask

  // workload: the model's case streamed end to end with sv_ready high
  task automatic run_workload();
    int slips;
    logic [31:0] data;
    require_case("workload", 1'b0);
    start_watchdog(400_000.0);
    bring_up();
    set_loop_gains();
    reg_expect(STATUS, 32'h1F, 32'h02, "STATUS before loading");
    load_prototype();
    load_weights(FIRST_ACTIVE, LAST_ACTIVE);
    check_mode = CHECK_STREAM;
    plan_from(PRIMING, 1'b1);
    start_stream();
    wait_line(record_end_line[0]);
    $display("FIGURE power_from_ns %0d", int'($realtime));
    wait_line(record_end_line[record_count - 1]);
    $display("FIGURE power_to_ns %0d", int'($realtime));
    wait_plan_done(4 * LATENCY_LIMIT, "workload");
    check_updates_complete();
    slips = 0;
    for (int r = 0; r < record_count; r++)
      slips += int'(record_slip[r]);
    reg_read(FE_CORR, data);
    check(data[15:0] == record_corr[record_count - 1], $sformatf("FE_CORR[15:0] %04h", data[15:0]));
    check(int'(data[31:16]) == slips, $sformatf("FE_CORR slips %0d, expected %0d", data[31:16], slips));
    reg_expect(STATUS, 32'h1F, 32'h13, "STATUS after the workload");
    print_figures();
  endtask

  // idle: receive disabled while the same samples arrive
  task automatic run_idle();
    require_case("workload", 1'b0);
    start_watchdog(400_000.0);
    bring_up();

    // A prototype word and a weight commit with the gate closed must complete
    reg_write(PROTO_ADDR, 32'd0);
    reg_write(PROTO_LO, proto[0][31:0]);
    reg_write(PROTO_HI, proto[0][63:32]);
    reg_expect(PROTO_ADDR, 32'hFF, 32'd1, "PROTO_ADDR after one word");
    reg_write(WEIGHT_SUBBAND, 32'(FIRST_ACTIVE));
    ahb.clear();
    add_weight_writes(weights_case[FIRST_ACTIVE]);
    ahb.execute();
    check_bus("weight commit while idle");
    reg_expect(WEIGHT_SUBBAND, 32'h1FF, 32'(FIRST_ACTIVE + 1), "WEIGHT_SUBBAND after one commit");

    expect_quiet = 1'b1;
    adc.play(0);
    wait_line(record_end_line[0]);
    $display("FIGURE power_from_ns %0d", int'($realtime));
    for (int r = 1; r < record_count; r++) begin
      wait_line(record_end_line[r]);
      reg_expect(STATUS, 32'h1F, 32'h02, "STATUS while idle");
    end
    $display("FIGURE power_to_ns %0d", int'($realtime));
  endtask

  // weights: subbands rewritten to a second set while symbols stream, and back
  task automatic swap_weight_sets(input int first, input int last);
    logic [191:0] held;
    for (int k = first; k <= last; k++) begin
      held = weights_old[k];
      weights_old[k] = weights_new[k];
      weights_new[k] = held;
      weight_old_until_ns[k] = 1.0e30;
      weight_new_from_ns[k] = 1.0e30;
    end
  endtask

  task automatic run_weights();
    prepare_noslip();
    plan_from(PRIMING, 1'b1);
    start_stream();
    wait_completed(1, 8 * LATENCY_LIMIT, "first symbol");
    rewrite_weights(FIRST_ACTIVE, REWRITE_LAST);
    repeat (2 * COMBINE_MARGIN) @(posedge clk_core);
    swap_weight_sets(FIRST_ACTIVE, REWRITE_LAST);
    wait_completed(completed_records.size() + 1, 4 * LATENCY_LIMIT, "symbol with new weights");
    rewrite_weights(FIRST_ACTIVE, REWRITE_LAST);
    $display("%s: %0d values fell in a rewrite window", run_name, either_window_values);
    wait_plan_done(16 * LATENCY_LIMIT, "weights");
    check_updates_complete();
    check(either_window_values > 0, "no value was combined while its subband was rewritten");
    check(new_set_values > 0, "no value was checked against the second weight set");
    $display("%s: %0d values checked against the second set", run_name, new_set_values);
  endtask

  // Drain after a disable. Writes stop within three clk_adc cycles, and the
  // last complete symbol, whose last sample came before the disable, is
  // delivered within the latency limit. RX_ACTIVE then reaches hclk through
  // synchronizers and is read over the bus.
  function automatic real drain_limit_ns();
    return 3 * 16.0 + LATENCY_LIMIT * core_period + 3 * core_period + 3 * 10.0 + 100.0;
  endfunction

  // After RX_ACTIVE falls every expected symbol and update is out, and the
  // outputs stay low
  task automatic wait_drained(input real disable_ns, input string what);
    logic [31:0] data;
    data = 32'h1;
    while (data[RX_ACTIVE] && $realtime - disable_ns <= drain_limit_ns())
      reg_read(STATUS, data);
    if (data[RX_ACTIVE]) begin
      fail($sformatf("%s: RX_ACTIVE still 1 %0.0f ns after the disable", what, $realtime - disable_ns));
      return;
    end
    $display("%s: %s, RX_ACTIVE 0 %0.0f ns after the disable (limit %0.0f ns)", run_name, what,
             $realtime - disable_ns, drain_limit_ns());
    check(plan_records.size() == 0 && current_record < 0,
          $sformatf("%s: RX_ACTIVE 0 with %0d symbols still expected", what,
                    plan_records.size() + (current_record >= 0)));
    check(corr_records.size() == 0, $sformatf("%s: RX_ACTIVE 0 with %0d fe_corr updates still expected", what,
                                              corr_records.size()));
    expect_quiet = 1'b1;

    // No transfer for a while, in which the root clock gate must close
    repeat (20) @(posedge clk_core);
  endtask

  // Disables receive now, while the given line is taken. Writes stop within
  // SYNC_SLACK_LINES, so every symbol ending before the line is delivered
  // and the one in progress is dropped.
  task automatic disable_at(input int line, input string what);
    real disable_ns;
    foreach (plan_records[i])
      check(record_end_line[plan_records[i]] < line || record_end_line[plan_records[i]] >= line + SYNC_SLACK_LINES,
            $sformatf("%s: disable too close to the end of symbol %0d at line %0d", what,
                      record_symbol[plan_records[i]], record_end_line[plan_records[i]]));
    drop_plan_after(line);
    reg_write(CTRL, 32'd0);
    disable_ns = $realtime;
    wait_drained(disable_ns, $sformatf("%s, disabled at line %0d", what, line));
  endtask

  task automatic wait_update(input int symbol);
    while (corr_records.size() > 0 && record_symbol[corr_records[0]] <= symbol)
      @(posedge clk_core);
  endtask

  // One pass of the case with slips from a fresh enable, disabled at the given line
  task automatic slip_pass(input int update_symbol, input int line, input string what);
    check_mode = CHECK_STREAM;
    expect_quiet = 1'b0;
    plan_from(PRIMING, 1'b1);
    start_stream();
    if (update_symbol >= 0) begin
      wait_update(update_symbol);
      line = taken_line + 1;
    end else begin
      wait_line(line);
    end
    disable_at(line, what);
    reg_expect(STATUS, 32'h8, 32'h0, $sformatf("%s: FIFO_OVERFLOW", what));
  endtask

  // toggle: receive enabled and disabled in mid-symbol, also while priming,
  // and next to the slips of the case with slips. The case is played again
  // after each idle spell, since a restart depends only on the samples from
  // its mark on. The front end marks an acquisition once, so after each
  // enable the bench starts a new acquisition on a later symbol line.
  task automatic run_toggle();
    logic error;
    logic [31:0] data;
    real disable_ns;
    prepare_noslip();
    adc.play(0);

    // Enable in symbol 0, after the case's own mark: nothing is written until
    // a new acquisition is marked at symbol 1, and symbol 4 is the first delivered
    ready_gaps = 1'b1;
    wait_line(symbol_line(0) + 256);
    for (int s = 4; s <= 5; s++)
      expect_symbol(record_of_symbol(s), s == 4);
    reg_write(CTRL, 32'd1);
    wait_line(symbol_line(0) + 256 + 2 * SYNC_SLACK_LINES);
    reg_expect(STATUS, 32'h1, 32'h0, "RX_ACTIVE after the enable, before a mark");

    // Nothing is written before the mark, so holding the core clock there
    // for longer than the FIFOs last loses no write
    hold_core_clock(symbol_line(0) + 320, FIFO_HOLD_CYCLES);
    reg_expect(STATUS, 32'h8, 32'h0, "FIFO_OVERFLOW after the core clock was held before the mark");
    wait_line(symbol_line(1) - 1);
    adc.play(symbol_line(1));

    // Disable in symbol 6: writes stop at once, so 4 and 5 are delivered and
    // the partial symbol 6 is dropped, then the outputs stay low
    wait_line(symbol_line(6) + 256);
    reg_write(CTRL, 32'd0);
    disable_ns = $realtime;
    reg_expect(STATUS, 32'h1, 32'h1, "RX_ACTIVE while draining");

    // A prototype write while draining is refused and writes nothing
    reg_write(PROTO_ADDR, 32'd100);
    reg_write(PROTO_LO, 32'h0F0F_0F0F);
    ahb.write(PROTO_HI, 32'h7070_7070, error);
    check_bus("PROTO_HI while draining");
    check(error, "PROTO_HI while RX_ACTIVE answered OKAY");
    reg_expect(PROTO_ADDR, 32'hFF, 32'd100, "PROTO_ADDR after the refused write");
    wait_drained(disable_ns, "disable in symbol 6");
    check(completed_records.size() == 2 && current_record < 0, "symbols 4 and 5 not both delivered before idle");
    ready_gaps = 1'b0;
    #2.0;
    sv_ready = 1'b1;

    // With receive disabled, subbands 41 to 80 get zero weights
    for (int k = FIRST_ACTIVE; k <= 80; k++)
      weights_old[k] = '0;
    ahb.clear();
    ahb.add(1'b1, WEIGHT_SUBBAND, 3'd2, 32'(FIRST_ACTIVE));
    for (int k = FIRST_ACTIVE; k <= 80; k++)
      add_weight_writes('0);
    ahb.execute();
    check_bus("weights while disabled");
    for (int i = 0; i < ahb.op_count; i++)
      check(!ahb.op_error[i], "weight commit while disabled answered ERROR");
    reg_expect(WEIGHT_SUBBAND, 32'h1FF, 32'd81, "WEIGHT_SUBBAND after the commits");

    // Second pass: enable in symbol 0, mark at symbol 1, and disable in symbol 3, before
    // anything is delivered. The core clock is held in symbol 1 for longer than the FIFOs
    // last, so writes are lost and the partitions take symbols 1 to 3 as two whole symbols
    // and a partial one.
    adc.play(0);
    wait_line(symbol_line(0) + 256);
    expect_quiet = 1'b0;
    reg_write(CTRL, 32'd1);
    reg_expect(STATUS, 32'h8, 32'h0, "FIFO_OVERFLOW before the core clock is held");
    wait_line(symbol_line(1) - 1);
    adc.play(symbol_line(1));
    hold_core_clock(symbol_line(1) + 100, FIFO_HOLD_CYCLES);
    reg_expect(STATUS, 32'h8, 32'h8, "FIFO_OVERFLOW after the core clock was held");
    wait_line(symbol_line(3) + 256);
    reg_write(CTRL, 32'd0);
    disable_ns = $realtime;
    wait_drained(disable_ns, "disable while priming");
    reg_expect(STATUS, 32'h10, 32'h0, "PRIMED after the disable");
    check(completed_records.size() == 2 && current_record < 0, "a symbol delivered while priming");

    // FIFO_OVERFLOW is cleared only by writing a one to it
    reg_write(STATUS, 32'h0000_0017);
    reg_expect(STATUS, 32'h8, 32'h8, "FIFO_OVERFLOW after writing zero to it");
    reg_write(STATUS, 32'h0000_0008);
    reg_expect(STATUS, 32'h8, 32'h0, "FIFO_OVERFLOW after writing one to it");

    // Enable in symbol 5 and mark symbol 6: symbol 9 is the first delivered
    wait_line(symbol_line(5) + 256);
    plan_from(9, 1'b1);
    expect_quiet = 1'b0;
    reg_write(CTRL, 32'd1);
    wait_line(symbol_line(6) - 1);
    adc.play(symbol_line(6));

    // Disable SYNC_SLACK_LINES samples before the last one of symbol 14: writes
    // must stop within three clk_adc cycles, so 14 is dropped and symbols 9 to
    // 13 are delivered
    wait_line(symbol_line(14) + 200);
    reg_expect(STATUS, 32'h1F, 32'h13, "STATUS after the toggles");
    wait_line(record_end_line[record_of_symbol(14)] - SYNC_SLACK_LINES);
    disable_at(record_end_line[record_of_symbol(14)] - SYNC_SLACK_LINES, "disable late in symbol 14");
    check_updates_complete();
    check(completed_records.size() == 7, $sformatf("%0d symbols delivered, expected 4, 5 and 9 to 13",
                                                   completed_records.size()));
    reg_expect(STATUS, 32'h1F, 32'h02, "STATUS after the disable in symbol 14");
    reg_read(FE_CORR, data);
    check(data[15:0] == corr_held, "FE_CORR register differs from the last fe_corr");

    // Disables next to the slip of each pull-in case, each pass from a fresh
    // enable before its first mark. The update of symbol s that asks for the
    // slip sets the length of symbol s+3. A disable in a symbol drops it, so
    // the symbol before it is the last delivered.
    watchdog_limit_ns += 800_000.0;
    for (int pass = 0; pass < 2; pass++) begin
      int update;
      int length;
      require_case(pass == 0 ? "pullin_early" : "pullin_late", 1'b0);
      update = slip_update_symbol(pass == 0);
      length = pass == 0 ? 513 : 511;
      set_loop_gains();
      load_prototype();
      load_weights(FIRST_ACTIVE, LAST_ACTIVE);
      slip_pass(update, 0, $sformatf("disable after the update asking for %0d samples", length));
      slip_pass(-1, symbol_line(update + 3) + 20, $sformatf("disable in the %0d-sample symbol %0d", length,
                                                             update + 3));
    end
    check_updates_complete();
  endtask

  task automatic disable_after_case();
    int line;
    line = record_end_line[record_count - 1] + 1;
    wait_line(line - 1);
    disable_at(line, $sformatf("disable after %s", case_dir));
  endtask

  // Symbol whose update asks for the case's slip of the given direction
  function automatic int slip_update_symbol(input logic direction);
    for (int r = 0; r < record_count; r++)
      if (record_slip[r] && record_direction[r] == direction)
        return record_symbol[r];
    fail($sformatf("case %s has no slip to %0d samples", case_dir, direction ? 513 : 511));
    end_run();
    return -1;
  endfunction

  // rst_adc: rst_adc_n alone, in the early half of symbol 5 while symbol 4 is still
  // in flight, later in the late half of a priming symbol, when no symbol is left
  // to deliver, and last a few samples into a symbol
  function automatic void drop_plan_after(input int line);
    while (plan_records.size() > 0 && record_end_line[plan_records[$]] >= line)
      void'(plan_records.pop_back());
    while (corr_records.size() > 0 && record_end_line[corr_records[$]] >= line) begin
      void'(corr_records.pop_back());
      void'(corr_restarts.pop_back());
    end
  endfunction

  function automatic int completed_index(input int record);
    for (int i = completed_records.size() - 1; i >= 0; i--)
      if (completed_records[i] == record)
        return i;
    return -1;
  endfunction

  task automatic wait_line_passed(input int line);
    if (taken_line < line)
      wait_line(line);
  endtask

  // The reset is asserted at the given fraction of a clk_core period after a
  // clk_core edge. It lasts 12 clk_adc cycles, or, with release_mark set, it
  // ends just before the edge that takes that mark, which the front end
  // presents as a new acquisition and the capture must miss. The bench then
  // starts the next acquisition on the first symbol line that comes
  // SYNC_SLACK_LINES after both the release and the last sv_last.
  task automatic reset_adc(input int line, input real core_phase, input int release_mark);
    int pending;
    int release_line;
    int event_line;
    int mark;
    logic [31:0] data;
    int first_line;

    wait_line(line);
    @(posedge clk_core);
    #(core_phase * core_period);
    rst_adc_n = 1'b0;

    // The partial symbol and all later ones are lost, the complete ones are still delivered
    drop_plan_after(line);
    pending = plan_records.size() > 0 ? plan_records[$] : current_record;
    if (release_mark >= 0) begin
      wait_line(symbol_line(release_mark) - 1);
      adc.play(symbol_line(release_mark));
    end else begin
      repeat (12) @(posedge clk_adc);
    end
    #5.1;
    rst_adc_n = 1'b1;
    release_line = taken_line + 1;

    // Samples keep coming from the first cycle on; hclk registers kept their values
    reg_expect(CTRL, 32'h1, 32'h1, "CTRL after rst_adc_n");
    reg_expect(LOOP, 32'h1F1F, 32'((case_ki << 8) | case_kp), "LOOP after rst_adc_n");
    if (pending >= 0 && completed_index(pending) < 0)
      reg_expect(STATUS, 32'h1, 32'h1, "RX_ACTIVE with a symbol still to deliver after rst_adc_n");

    // The restart waits for the release and for the last complete symbol's sv_last
    event_line = release_line;
    if (pending >= 0) begin
      for (int i = 0; i < 4 * LATENCY_LIMIT && completed_index(pending) < 0; i++)
        @(posedge clk_core);
      if (completed_index(pending) < 0) begin
        fail($sformatf("symbol %0d not delivered after rst_adc_n", record_symbol[pending]));
        return;
      end
      if (completed_lines[completed_index(pending)] > event_line)
        event_line = completed_lines[completed_index(pending)];
    end

    // The sv_last transfer reaches the sample capture through synchronizers,
    // so the new mark keeps SYNC_SLACK_LINES away from it. The capture leaves
    // reset two clk_adc edges after rst_adc_n rises, so a mark in the first
    // cycle after the release is never written and nothing restarts on it.
    mark = (event_line + SYNC_SLACK_LINES - first_mark + 511) / 512;
    if (release_mark >= 0) begin
      check(event_line == release_line, $sformatf("a symbol still due at the release before mark %0d",
                                                  release_mark));
      mark = release_mark + 1;
    end
    if (pending >= 0)
      $display("%s: rst_adc_n released before line %0d, sv_last of symbol %0d before line %0d", run_name,
               release_line, record_symbol[pending], event_line);
    else
      $display("%s: rst_adc_n released before line %0d, no symbol left to deliver", run_name, release_line);
    $display("%s: new acquisition at mark %0d", run_name, mark);
    plan_from(mark + PRIMING, 1'b1);
    fork
      begin
        wait_line(symbol_line(mark) - 1);
        adc.play(symbol_line(mark));
      end
    join_none
    if (release_mark >= 0) begin
      wait_line_passed(release_line + 2 * SYNC_SLACK_LINES);
      reg_expect(STATUS, 32'h1, 32'h0, $sformatf("RX_ACTIVE after mark %0d in the first cycle after the release",
                                                 release_mark));
    end

    // Once the last symbol is out, receive is enabled with no symbol start taken
    if (pending >= 0 && symbol_line(mark) - event_line > 4 * SYNC_SLACK_LINES) begin
      wait_line_passed(event_line + SYNC_SLACK_LINES);
      reg_read(STATUS, data);
      if (data[RX_ACTIVE]) begin
        first_line = taken_line;
        while (data[RX_ACTIVE] && taken_line < symbol_line(mark) - 2)
          reg_read(STATUS, data);
        fail($sformatf("RX_ACTIVE 1 at line %0d, after the last sv_last and before the restart mark (line %0d), %s",
                       first_line, symbol_line(mark),
                       data[RX_ACTIVE] ? "until the mark" : $sformatf("until line %0d", taken_line)));
      end
    end
    wait_line(symbol_line(mark) + 2 * SYNC_SLACK_LINES);
    reg_expect(STATUS, 32'h1, 32'h1, "RX_ACTIVE after the restart mark");
  endtask

  task automatic run_rst_adc();
    prepare_noslip();
    plan_from(PRIMING, 1'b1);
    start_stream();
    reset_adc(symbol_line(5) + 160, 0.15, -1);

    // Disable in symbol 14: writes stop at once, so symbol 13 is the last delivered
    wait_line(symbol_line(14) + 256);
    drop_plan_after(symbol_line(14) + 256);
    reg_write(CTRL, 32'd0);
    wait_status(RX_ACTIVE, 1'b0, 600, "drain after disable");
    wait_plan_done(LATENCY_LIMIT, "before the second rst_adc_n");
    expect_quiet = 1'b1;

    // Play the case again and enable in symbol 0, after its mark. A new
    // acquisition marked at symbol 1 starts the partitions, and symbols 1 to 3 prime.
    adc.play(0);
    wait_line(symbol_line(0) + 256);
    expect_quiet = 1'b0;
    reg_write(CTRL, 32'd1);
    reg_expect(STATUS, 32'h1, 32'h0, "RX_ACTIVE after the enable, before a mark");
    wait_line(symbol_line(1) - 1);
    adc.play(symbol_line(1));
    wait_line(symbol_line(1) + 2 * SYNC_SLACK_LINES);
    reg_expect(STATUS, 32'h1, 32'h1, "RX_ACTIVE after the first mark");

    // Symbol 1 is complete but never delivered, so the first mark after the release counts
    reset_adc(symbol_line(2) + 400, 0.45, -1);

    // Early in symbol 9, before the window has taken its early half, and held
    // past the sv_last of symbol 8 until mark 11 comes in the first cycle after
    // the release. That mark is lost, and the acquisition marked at 12 starts.
    reset_adc(symbol_line(9) + 40, 0.75, 11);
    wait_plan_done(20 * LATENCY_LIMIT, "after rst_adc_n");
    check_updates_complete();
    reg_expect(STATUS, 32'h1B, 32'h13, "STATUS after rst_adc_n");
  endtask

  // rst_core: rst_core_n alone in symbol 6, with memory transfers around it.
  // After the release the receiver waits for a new acquisition, which the
  // bench marks at symbol 7, so symbol 10 is the first delivered.
  task automatic run_rst_core();
    logic error;
    int k;
    real release_ns;
    prepare_noslip();
    plan_from(PRIMING, 1'b1);
    start_stream();

    // A weight commit whose data phase meets the assertion ends OKAY or ERROR
    k = 200;
    wait_line(symbol_line(6) + 256);
    reg_write(WEIGHT_SUBBAND, 32'(k));
    ahb.clear();
    add_weight_writes(weights_old[k]);
    fork
      ahb.execute();
      begin
        while (!(hsel && haddr == WEIGHT_DATA5))
          @(posedge hclk);
        @(posedge hclk);
        #2.3;
        rst_core_n = 1'b0;
        clear_plan();
        if (current_record >= 0)
          current_record = -1;
      end
    join
    check_bus("weight commit meeting rst_core_n");

    // During the reset
    repeat (4) @(posedge hclk);
    reg_expect(STATUS, 32'h13, 32'h0, "CORE_READY, RX_ACTIVE and PRIMED during rst_core_n");
    ahb.write(WEIGHT_DATA5, weights_old[k][191:160], error);
    check_bus("WEIGHT_DATA5 during rst_core_n");
    check(error, "WEIGHT_DATA5 during rst_core_n answered OKAY");
    repeat (20) @(posedge clk_core);

    // A memory transfer in the first hclk cycle after the release gets ERROR, and
    // CORE_READY rises within three clk_core and three hclk cycles
    plan_from(10, 1'b1);
    ahb.clear();
    ahb.add(1'b1, WEIGHT_DATA5, 3'd2, weights_old[k][191:160]);
    for (int i = 0; i < 10; i++)
      ahb.add(1'b0, STATUS, 3'd2, 32'd0);
    @(posedge hclk);
    #8.0;
    fork
      ahb.execute();
      begin
        @(posedge hclk);
        #0.5;
        rst_core_n = 1'b1;
        release_ns = $realtime;
      end
    join
    check_bus("transfers after rst_core_n");
    check(taken_line < symbol_line(7) - SYNC_SLACK_LINES, "rst_core_n released too close to mark 7");
    fork
      begin
        wait_line(symbol_line(7) - 1);
        adc.play(symbol_line(7));
      end
    join_none
    check(ahb.op_error[0], "WEIGHT_DATA5 right after rst_core_n answered OKAY");
    for (int i = 1; i < ahb.op_count; i++) begin
      check(!ahb.op_error[i], "STATUS read after rst_core_n answered ERROR");
      check(!ahb.op_rdata[i][RX_ACTIVE] && !ahb.op_rdata[i][PRIMED],
            $sformatf("STATUS %02h after rst_core_n, before a mark", ahb.op_rdata[i][4:0]));
      if (i > 1)
        check(ahb.op_rdata[i][CORE_READY] || !ahb.op_rdata[i - 1][CORE_READY], "CORE_READY fell again");
      if (ahb.op_done_ns[i] - release_ns > 3 * core_period + 3 * 10.0 + 20.0)
        check(ahb.op_rdata[i][CORE_READY], $sformatf("CORE_READY low %0.1f ns after the release",
                                                     ahb.op_done_ns[i] - release_ns));
    end
    wait_status(CORE_READY, 1'b1, 8, "CORE_READY after rst_core_n");

    // Memory contents were kept; the repeated commit writes the same weights
    reg_write(WEIGHT_SUBBAND, 32'(k));
    ahb.clear();
    add_weight_writes(weights_old[k]);
    ahb.execute();
    check_bus("repeated weight commit");
    for (int i = 0; i < 6; i++)
      check(!ahb.op_error[i], "repeated weight commit answered ERROR");
    reg_expect(CTRL, 32'h1, 32'h1, "CTRL after rst_core_n");
    wait_plan_done(20 * LATENCY_LIMIT, "after rst_core_n");
    check_updates_complete();
  endtask

  // Runs the transfer list from the first hclk cycle after hresetn rises:
  // the first address phase is taken at the first edge after the release
  task automatic run_after_bus_release();
    @(posedge hclk);
    #8.0;
    fork
      ahb.execute();
      begin
        @(posedge hclk);
        #0.5;
        hresetn = 1'b1;
      end
    join
  endtask

  // rst_hclk: hresetn alone in symbol 5 with a weight commit pending. The
  // reset clears RX_EN, which stops writes as a disable does, so the partial
  // symbol 5 is dropped.
  task automatic run_rst_hclk();
    int k;
    prepare_noslip();
    for (int s = 3; s <= 4; s++)
      expect_symbol(record_of_symbol(s), s == 3);
    start_stream();

    // The commit may land or not, but never in part
    k = 300;
    wait_line(symbol_line(5) + 200);
    reg_write(WEIGHT_SUBBAND, 32'(k));
    weight_old_until_ns[k] = $realtime;
    ahb.clear();
    add_weight_writes(weights_new[k]);
    fork
      ahb.execute();
      begin
        while (!(hsel && haddr == WEIGHT_DATA5))
          @(posedge hclk);
        repeat (2) @(posedge hclk);
        #4.1;
        hresetn = 1'b0;
        loop_kp = int'(LOOP_RESET[4:0]);
        loop_ki = int'(LOOP_RESET[12:8]);
      end
    join

    // During the reset the slave ignores transfers and holds hreadyout high
    ahb.hsel = 1'b1;
    ahb.htrans = 2'b10;
    ahb.haddr = CTRL;
    ahb.hwrite = 1'b1;
    ahb.hsize = 3'd2;
    for (int i = 0; i < 8; i++) begin
      @(posedge hclk);
      check(hreadyout && !hresp, "hreadyout low or hresp high during hresetn");
      #1.0;
      ahb.hwdata = 32'd1;
    end
    ahb.hsel = 1'b0;
    ahb.htrans = 2'b00;

    // Transfers from the first cycle after the release, which must all act.
    // PROTO_LO is written, since it has no effect on the symbols in flight.
    ahb.clear();
    ahb.add(1'b1, PROTO_LO, 3'd2, 32'h3C5A_96E1);
    ahb.add(1'b0, ID, 3'd2, 32'd0);
    ahb.add(1'b0, CTRL, 3'd2, 32'd0);
    ahb.add(1'b0, LOOP, 3'd2, 32'd0);
    ahb.add(1'b0, STATUS, 3'd2, 32'd0);
    ahb.add(1'b0, PROTO_LO, 3'd2, 32'd0);
    run_after_bus_release();
    check_bus("transfers after hresetn");
    for (int i = 0; i < 6; i++)
      check(!ahb.op_error[i], $sformatf("transfer %0d after hresetn answered ERROR", i));
    check(ahb.op_rdata[1] == ID_VALUE, $sformatf("ID after hresetn %08h", ahb.op_rdata[1]));
    check(ahb.op_rdata[2][0] == 1'b0, "CTRL.RX_EN 1 after hresetn");
    check(ahb.op_rdata[3] == LOOP_RESET, $sformatf("LOOP after hresetn %08h", ahb.op_rdata[3]));
    check((ahb.op_rdata[4] & 32'h0E) == 32'h02, $sformatf("STATUS after hresetn %08h", ahb.op_rdata[4]));
    check(ahb.op_rdata[5] == 32'h3C5A_96E1, $sformatf("PROTO_LO written in the first cycle after hresetn reads %08h",
                                                      ahb.op_rdata[5]));

    // RX_EN is 0 again: symbols 3 and 4 are delivered, then the datapath idles
    wait_status(RX_ACTIVE, 1'b0, 600, "drain after hresetn");
    check(completed_records.size() == 2 && current_record < 0, "symbols 3 and 4 not both delivered");
    expect_quiet = 1'b1;

    // Enable again in symbol 8 and mark a new acquisition at symbol 9: symbol 12
    // is the first delivered
    wait_line(symbol_line(8) + 256);
    expect_quiet = 1'b0;
    set_loop_gains();
    plan_from(12, 1'b1);
    reg_write(CTRL, 32'd1);
    wait_line(symbol_line(9) - 1);
    adc.play(symbol_line(9));
    wait_plan_done(20 * LATENCY_LIMIT, "after hresetn");
    check_updates_complete();
  endtask

  // Short gaps in sv_ready, one cycle in 13, well inside the budget
  logic ready_gaps;

  initial ready_gaps = 1'b0;

  always @(posedge clk_core) begin
    if (ready_gaps) begin
      #1.0;
      sv_ready = (core_cycle % 13) != 0;
    end
  end

  // stall_in: stalls of exactly the budget lose nothing. The case with slips is used,
  // so that symbols 16 and 17, whose windows start at an odd base, are stalled too.
  task automatic stall_for(input int cycles);
    @(posedge clk_core);
    #1.0;
    sv_ready = 1'b0;
    repeat (cycles) @(posedge clk_core);
    #1.0;
    sv_ready = 1'b1;
  endtask

  task automatic run_stall_in();
    real stall_start_ns;
    logic error;
    require_case("workload", 1'b0);
    start_watchdog(1_200_000.0);
    bring_up();
    set_loop_gains();
    load_prototype();
    load_weights(FIRST_ACTIVE, LAST_ACTIVE);
    check_mode = CHECK_STREAM;
    plan_from(PRIMING, 1'b1);
    start_stream();

    // Even base: eight starting points spread over one symbol period
    for (int s = 4; s < 12; s++) begin
      wait_completed(s - PRIMING, 4 * LATENCY_LIMIT, "symbol before a stall");
      repeat ((s - 4) * SYMBOL_LIMIT / 8) @(posedge clk_core);
      stall_for(stall_budget);
    end

    // A weight commit while sv_ready is low completes; the staging words go first
    // because six writes take longer than the budget. A commit while values
    // stream gives the time for comparison.
    reg_write(WEIGHT_SUBBAND, 32'd99);
    ahb.clear();
    add_staging_writes(weights_old[99]);
    ahb.execute();
    check_bus("weight staging while values stream");
    wait_transfer(12, 60);
    stall_start_ns = $realtime;
    ahb.write(WEIGHT_DATA5, weights_old[99][191:160], error);
    check(!error, "weight commit while values stream answered ERROR");
    $display("%s: weight commit took %0.1f ns while values stream", run_name, ahb.op_done_ns[0] - stall_start_ns);
    ahb.clear();
    add_staging_writes(weights_old[100]);
    ahb.execute();
    check_bus("weight staging before a stall");
    wait_transfer(12, 300);
    fork
      stall_for(stall_budget);
      begin
        @(posedge clk_core);
        #1.0;
        stall_start_ns = $realtime;
        ahb.write(WEIGHT_DATA5, weights_old[100][191:160], error);
        check_bus("weight commit during a stall");
        check(!error, "weight commit during a stall answered ERROR");
        check(!sv_ready, $sformatf("weight commit during a stall of %0d cycles took %0.1f ns", stall_budget,
                                   ahb.op_done_ns[0] - stall_start_ns));
      end
    join
    reg_expect(WEIGHT_SUBBAND, 32'h1FF, 32'd101, "WEIGHT_SUBBAND after the commit during a stall");

    // The disable follows the case's last sample, because a symbol past the
    // case would update the loop with values the bench does not know
    disable_after_case();
    check_updates_complete();

    // Each pull-in case from a fresh enable: before the update that asks for
    // its slip, at the start of the 513- or 511-sample symbol, and at the odd
    // window base that follows
    for (int pass = 0; pass < 2; pass++) begin
      int update;
      require_case(pass == 0 ? "pullin_early" : "pullin_late", 1'b0);
      update = slip_update_symbol(pass == 0);
      set_loop_gains();
      load_prototype();
      load_weights(FIRST_ACTIVE, LAST_ACTIVE);
      expect_quiet = 1'b0;
      plan_from(PRIMING, 1'b1);
      start_stream();
      wait_transfer(update, 400);
      stall_for(stall_budget);
      wait_transfer(update + 3, FIRST_ACTIVE);
      stall_for(stall_budget);
      wait_transfer(update + 4, LAST_PILOT_NEIGHBOUR + 10);
      stall_for(stall_budget);
      wait_transfer(update + 5, 250);
      stall_for(stall_budget);
      disable_after_case();
      check_updates_complete();
    end
    reg_expect(STATUS, 32'h0C, 32'h0, "OVERRUN after stalls inside the budget");
  endtask

  // Writes the prototype words of the case that differ from those loaded
  task automatic write_changed_words(input logic [63:0] loaded [256]);
    for (int a = 0; a < 256; a++) begin
      if (proto[a] != loaded[a]) begin
        reg_write(PROTO_ADDR, 32'(a));
        reg_write(PROTO_LO, proto[a][31:0]);
        reg_write(PROTO_HI, proto[a][63:32]);
      end
    end
  endtask

  // Full-scale window sums: in the case fullscale the first and the last
  // folded value of one group of symbol 3 saturate, and the two between them
  // do not. The case differs from noslip in eight prototype taps, which are
  // written alone and then restored.
  // The disable in symbol 5 drops it, so symbols 3 and 4 are delivered.
  task automatic full_scale_symbols();
    logic [63:0] loaded [256];
    loaded = proto;
    require_case("fullscale", 1'b1);
    write_changed_words(loaded);
    plan_from(PRIMING, 1'b1);
    start_stream();
    wait_line(symbol_line(5) + 256);
    disable_at(symbol_line(5) + 256, "disable after the full-scale symbol");
    check(completed_records.size() == 2, $sformatf("%0d symbols of the full-scale case delivered",
                                                   completed_records.size()));
    check_updates_complete();

    loaded = proto;
    require_case("noslip", 1'b1);
    write_changed_words(loaded);
    expect_quiet = 1'b0;
    started_records.delete();
    completed_records.delete();
    completed_cycles.delete();
    completed_latency.delete();
    completed_lines.delete();
  endtask

  // stall_out: stalls well past the budget drop exactly the stalled symbol
  task automatic run_stall_out();
    int stall_start;
    int held_subband;
    logic [31:0] data;
    prepare_noslip();
    full_scale_symbols();
    plan_from(PRIMING, 1'b1);
    start_stream();

    // The value waiting when the stall starts is held and transferred after
    // it; the rest of the dropped symbol is discarded, so the next transfer is
    // the end transfer
    wait_transfer(5, 100);
    drop_allowed = 1'b1;
    @(posedge clk_core);
    #1.0;
    sv_ready = 1'b0;
    stall_start = core_cycle;
    held_subband = sv_valid ? int'(sv_subband) : expected_subband - 1;
    repeat (stall_budget) @(posedge clk_core);
    reg_read(STATUS, data);
    check(!data[OVERRUN], "OVERRUN set within the stall budget");
    while (core_cycle - stall_start < STALL_PAST_BUDGET)
      @(posedge clk_core);
    reg_read(STATUS, data);
    check(data[OVERRUN], "OVERRUN not set by the end of a stall past the budget");
    #1.0;
    sv_ready = 1'b1;
    for (int i = 0; i < 64 && drops == 0; i++)
      @(posedge clk_core);
    check(drops == 1, $sformatf("%0d symbols ended within 64 cycles after a stall of %0d cycles", drops,
                                STALL_PAST_BUDGET));
    check(drops == 0 || drop_subband == held_subband,
          $sformatf("dropped symbol ended after subband %0d, the value waiting at the stall was subband %0d",
                    drop_subband, held_subband));
    if (drops == 1)
      $display("%s: symbol 5 stalled at subband %0d, ended after subband %0d", run_name, held_subband, drop_subband);
    reg_expect(STATUS, 32'h04, 32'h04, "OVERRUN after the drop");

    // W1C: zeros and the read-only bits change nothing, a one clears
    reg_write(STATUS, 32'h0000_0013);
    reg_expect(STATUS, 32'h06, 32'h06, "STATUS after writing zero to OVERRUN");
    reg_write(STATUS, 32'h0000_0004);
    reg_expect(STATUS, 32'h06, 32'h02, "STATUS after clearing OVERRUN");

    // Stalls that end before the drop check still drop their symbol, which then
    // stops in mid-stream while values flow again; the second one ends a cycle
    // later, so that the drop meets the readout at another phase
    for (int i = 0; i < 2; i++) begin
      wait_transfer(10 + 3 * i, 100);
      @(posedge clk_core);
      #1.0;
      sv_ready = 1'b0;
      repeat (STALL_BEFORE_DROP + i) @(posedge clk_core);
      #1.0;
      sv_ready = 1'b1;
      for (int j = 0; j < 2 * LATENCY_LIMIT && drops < 2 + i; j++)
        @(posedge clk_core);
      check(drops == 2 + i, $sformatf("symbol %0d not dropped after a stall of %0d cycles", 10 + 3 * i,
                                      STALL_BEFORE_DROP + i));
      check(drop_subband > 101, $sformatf("symbol %0d dropped after subband %0d, during the stall", 10 + 3 * i,
                                          drop_subband));
    end
    reg_expect(STATUS, 32'h04, 32'h04, "OVERRUN after the drops in mid-stream");

    drop_allowed = 1'b0;
    wait_plan_done(20 * LATENCY_LIMIT, "after the drops");
    check_updates_complete();
    check(drops == 3, $sformatf("%0d symbols dropped", drops));
  endtask

  // ahb: registers, access sizes, ERROR responses and ordering on the bus
  task automatic expect_error_response(input logic write, input logic [15:0] addr, input logic [2:0] size,
                                       input string what);
    ahb.clear();
    ahb.add(write, addr, size, 32'hFFFF_FFFF);
    ahb.execute();
    check_bus(what);
    check(ahb.op_error[0], $sformatf("%s: OKAY", what));
    check(ahb.op_waits[0] == 1, $sformatf("%s: ERROR took %0d cycles", what, ahb.op_waits[0] + 1));
  endtask

  task automatic snapshot(output logic [31:0] values [16]);
    logic [15:0] addresses [16];
    addresses = '{ID, CTRL, STATUS, LOOP, FE_CORR, PROTO_ADDR, PROTO_LO, PROTO_HI, WEIGHT_SUBBAND,
                  16'h040, 16'h044, 16'h048, 16'h04C, 16'h050, 16'h054, ID};
    for (int i = 0; i < 16; i++)
      reg_read(addresses[i], values[i]);
  endtask

  // hresetn asserted while reads run back to back; the list is abandoned
  task automatic bus_reset_in_traffic();
    ahb.clear();
    for (int i = 0; i < 16; i++)
      ahb.add(1'b0, (i % 2) ? LOOP : ID, 3'd2, 32'd0);
    fork
      ahb.execute();
      begin
        repeat (6) @(posedge hclk);
        #3.7;
        hresetn = 1'b0;
      end
    join
    repeat (4) @(posedge hclk);
    check(hreadyout && !hresp, "hreadyout low or hresp high during hresetn");
  endtask

  task automatic run_ahb();
    logic [15:0] rw_addresses [9];
    logic [31:0] rw_masks [9];
    logic [31:0] values_before [16];
    logic [31:0] values_after [16];
    logic [31:0] data;
    logic [31:0] expected;
    logic error;
    logic [15:0] unmapped [14];

    start_watchdog(200_000.0);
    bring_up();

    // Reset values
    reg_expect(ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    reg_expect(CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL reset");
    reg_expect(STATUS, 32'hFFFF_FFFF, 32'h2, "STATUS reset");
    reg_expect(LOOP, 32'hFFFF_FFFF, LOOP_RESET, "LOOP reset");
    reg_expect(FE_CORR, 32'hFFFF_FFFF, 32'h0, "FE_CORR reset");
    reg_expect(PROTO_ADDR, 32'hFFFF_FFFF, 32'h0, "PROTO_ADDR reset");
    reg_expect(PROTO_LO, 32'hFFFF_FFFF, 32'h0, "PROTO_LO reset");
    reg_expect(PROTO_HI, 32'hFFFF_FFFF, 32'h0, "PROTO_HI reset");
    reg_expect(WEIGHT_SUBBAND, 32'hFFFF_FFFF, 32'h0, "WEIGHT_SUBBAND reset");
    for (int j = 0; j < 6; j++)
      reg_expect(WEIGHT_DATA0 + 16'(4 * j), 32'hFFFF_FFFF, 32'h0, "WEIGHT_DATA reset");

    // Read-write registers without side effects, reserved bits read 0
    rw_addresses = '{LOOP, PROTO_ADDR, PROTO_LO, WEIGHT_SUBBAND, 16'h040, 16'h044, 16'h048, 16'h04C, 16'h050};
    rw_masks = '{32'h1F1F, 32'hFF, 32'hFFFF_FFFF, 32'h1FF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
                 32'hFFFF_FFFF, 32'hFFFF_FFFF};
    foreach (rw_addresses[i]) begin
      reg_write(rw_addresses[i], 32'hFFFF_FFFF);
      reg_expect(rw_addresses[i], 32'hFFFF_FFFF, rw_masks[i], "all ones");
      reg_write(rw_addresses[i], 32'hA5C3_5A3C);
      reg_expect(rw_addresses[i], 32'hFFFF_FFFF, 32'hA5C3_5A3C & rw_masks[i], "pattern");
      reg_write(rw_addresses[i], 32'h5A3C_A5C3);
      reg_expect(rw_addresses[i], 32'hFFFF_FFFF, 32'h5A3C_A5C3 & rw_masks[i], "inverse pattern");
    end
    reg_write(CTRL, 32'hFFFF_FFFE);
    reg_expect(CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL reserved bits");

    // Read-only registers ignore writes
    reg_write(ID, 32'h0);
    reg_expect(ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    reg_write(FE_CORR, 32'hFFFF_FFFF);
    reg_expect(FE_CORR, 32'hFFFF_FFFF, 32'h0, "FE_CORR after a write");
    reg_write(STATUS, 32'hFFFF_FFFF);
    reg_expect(STATUS, 32'hFFFF_FFFF, 32'h2, "STATUS after writing ones");

    // Byte and halfword writes merge into the addressed lanes
    reg_write(PROTO_LO, 32'h0);
    expected = 32'h0;
    for (int b = 0; b < 4; b++) begin
      ahb.clear();
      ahb.add(1'b1, PROTO_LO + 16'(b), 3'd0, {4{8'(8'h11 * (b + 1))}} ^ ~(32'hFF << (8 * b)));
      ahb.execute();
      check_bus("byte write");
      expected[8 * b +: 8] = 8'(8'h11 * (b + 1));
      reg_expect(PROTO_LO, 32'hFFFF_FFFF, expected, $sformatf("byte write at offset %0d", b));
    end
    for (int h = 0; h < 2; h++) begin
      ahb.clear();
      ahb.add(1'b1, PROTO_LO + 16'(2 * h), 3'd1, h == 0 ? 32'hDEAD_BEEF : 32'hCAFE_F00D);
      ahb.execute();
      check_bus("halfword write");
      expected[16 * h +: 16] = h == 0 ? 16'hBEEF : 16'hCAFE;
      reg_expect(PROTO_LO, 32'hFFFF_FFFF, expected, $sformatf("halfword write at offset %0d", 2 * h));
    end
    reg_write(LOOP, 32'h0);
    ahb.clear();
    ahb.add(1'b1, LOOP + 16'd1, 3'd0, 32'hFFFF_FFFF);
    ahb.execute();
    reg_expect(LOOP, 32'hFFFF_FFFF, 32'h1F00, "LOOP byte write to KI_SHIFT");
    ahb.clear();
    ahb.add(1'b1, LOOP + 16'd2, 3'd1, 32'hFFFF_FFFF);
    ahb.add(1'b1, LOOP, 3'd0, 32'hFFFF_FF05);
    ahb.execute();
    reg_expect(LOOP, 32'hFFFF_FFFF, 32'h1F05, "LOOP halfword and byte writes");
    reg_write(LOOP, LOOP_RESET);

    // Writes to other lanes leave a field alone, whatever the bus carries in its lane
    reg_write(PROTO_ADDR, 32'h0000_005A);
    reg_write(WEIGHT_SUBBAND, 32'h0000_01FF);
    ahb.clear();
    for (int b = 1; b < 4; b++)
      ahb.add(1'b1, CTRL + 16'(b), 3'd0, 32'hFFFF_FFFF);
    ahb.add(1'b1, CTRL + 16'd2, 3'd1, 32'hFFFF_FFFF);
    ahb.add(1'b1, PROTO_ADDR + 16'd1, 3'd0, 32'hFFFF_00FF);
    ahb.add(1'b1, PROTO_ADDR + 16'd2, 3'd1, 32'h0000_FFFF);
    ahb.add(1'b1, WEIGHT_SUBBAND, 3'd0, 32'hFFFF_FE00);
    ahb.add(1'b0, WEIGHT_SUBBAND, 3'd2, 32'h0);
    ahb.add(1'b1, WEIGHT_SUBBAND + 16'd1, 3'd0, 32'hFFFF_00FF);
    ahb.add(1'b1, WEIGHT_SUBBAND + 16'd2, 3'd1, 32'h0000_FFFF);
    ahb.execute();
    check_bus("writes to other lanes");
    check(ahb.op_rdata[7] == 32'h100, $sformatf("WEIGHT_SUBBAND after a byte write to lane 0: %08h", ahb.op_rdata[7]));
    reg_expect(CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after writes to lanes 1 to 3");
    reg_expect(PROTO_ADDR, 32'hFFFF_FFFF, 32'h5A, "PROTO_ADDR after writes to lanes 1 to 3");
    reg_expect(WEIGHT_SUBBAND, 32'hFFFF_FFFF, 32'h0, "WEIGHT_SUBBAND after writes to lanes 1 to 3");

    // Reads of every size return the whole register
    for (int b = 0; b < 4; b++) begin
      ahb.clear();
      ahb.add(1'b0, ID + 16'(b), 3'd0, 32'h0);
      ahb.add(1'b0, PROTO_LO + 16'(b & 2), 3'd1, 32'h0);
      ahb.execute();
      check_bus("narrow reads");
      check(ahb.op_rdata[0] == ID_VALUE, $sformatf("byte read of ID at offset %0d: %08h", b, ahb.op_rdata[0]));
      check(ahb.op_rdata[1] == expected, $sformatf("halfword read of PROTO_LO at offset %0d: %08h",
                                                   b & 2, ahb.op_rdata[1]));
    end

    // Unmapped addresses and wide transfers: two-cycle ERROR, nothing changes
    snapshot(values_before);
    unmapped = '{16'h014, 16'h018, 16'h01C, 16'h02C, 16'h034, 16'h038, 16'h03C, 16'h058, 16'h05C, 16'h060,
                 16'h104, 16'h1004, 16'h8008, 16'hFFFC};
    foreach (unmapped[i]) begin
      expect_error_response(1'b1, unmapped[i], 3'd2, $sformatf("write to %04h", unmapped[i]));
      expect_error_response(1'b0, unmapped[i], 3'd2, $sformatf("read of %04h", unmapped[i]));
    end
    expect_error_response(1'b1, 16'h015, 3'd0, "byte write to 015");
    for (int size = 3; size < 8; size++) begin
      expect_error_response(1'b1, LOOP, 3'(size), $sformatf("write of hsize %0d", size));
      expect_error_response(1'b0, ID, 3'(size), $sformatf("read of hsize %0d", size));
      expect_error_response(1'b1, CTRL, 3'(size), $sformatf("write of hsize %0d to CTRL", size));
      expect_error_response(1'b1, WEIGHT_DATA5, 3'(size), $sformatf("write of hsize %0d to WEIGHT_DATA5", size));
    end
    snapshot(values_after);
    foreach (values_before[i])
      check(values_before[i] == values_after[i], $sformatf("register %0d changed by an ERROR transfer: %08h to %08h", i,
                                             values_before[i], values_after[i]));

    // An ERROR between two transfers: the following transfer is issued again and completes
    ahb.clear();
    ahb.add(1'b1, PROTO_LO, 3'd2, 32'h1357_9BDF);
    ahb.add(1'b1, 16'h01C, 3'd2, 32'h0);
    ahb.add(1'b0, PROTO_LO, 3'd2, 32'h0);
    ahb.execute();
    check_bus("transfers around an ERROR");
    check(!ahb.op_error[0] && ahb.op_error[1] && !ahb.op_error[2], "responses around an ERROR");
    check(ahb.op_rdata[2] == 32'h1357_9BDF, $sformatf("read after an ERROR: %08h", ahb.op_rdata[2]));

    // Back-to-back write and read of one register
    ahb.clear();
    ahb.add(1'b1, LOOP, 3'd2, 32'h0000_0301);
    ahb.add(1'b0, LOOP, 3'd2, 32'h0);
    ahb.add(1'b1, LOOP, 3'd0, 32'h0000_0007);
    ahb.add(1'b0, LOOP, 3'd2, 32'h0);
    ahb.execute();
    check_bus("back-to-back");
    check(ahb.op_rdata[1] == 32'h0301, $sformatf("read right after a write: %08h", ahb.op_rdata[1]));
    check(ahb.op_rdata[3] == 32'h0307, $sformatf("read right after a byte write: %08h", ahb.op_rdata[3]));
    reg_write(LOOP, LOOP_RESET);

    // Prototype words: commit, merged bytes, increment and wrap
    reg_write(PROTO_ADDR, 32'd255);
    reg_write(PROTO_LO, 32'h0);
    reg_write(PROTO_HI, 32'h0);
    reg_expect(PROTO_ADDR, 32'hFFFF_FFFF, 32'd0, "PROTO_ADDR wraps after 255");
    reg_write(PROTO_ADDR, 32'd17);
    ahb.clear();
    ahb.add(1'b1, PROTO_HI + 16'd3, 3'd0, 32'h7F00_0000);
    ahb.execute();
    check_bus("byte write to PROTO_HI");
    check(!ahb.op_error[0], "byte write to PROTO_HI answered ERROR");
    reg_expect(PROTO_ADDR, 32'hFFFF_FFFF, 32'd18, "PROTO_ADDR after a byte commit");
    reg_expect(PROTO_HI, 32'hFFFF_FFFF, 32'h7F00_0000, "PROTO_HI after a byte write");

    // PROTO_HI while RX_EN is 1, also in the transfer right after the CTRL write
    reg_write(PROTO_ADDR, 32'd7);
    ahb.clear();
    ahb.add(1'b1, CTRL, 3'd2, 32'd1);
    ahb.add(1'b1, PROTO_HI, 3'd2, 32'h1111_1111);
    ahb.add(1'b1, PROTO_HI, 3'd1, 32'h2222_2222);
    ahb.execute();
    check_bus("PROTO_HI with RX_EN");
    check(!ahb.op_error[0] && ahb.op_error[1] && ahb.op_error[2], "PROTO_HI with RX_EN set not refused");
    reg_expect(PROTO_ADDR, 32'hFFFF_FFFF, 32'd7, "PROTO_ADDR after refused writes");
    reg_write(CTRL, 32'd0);
    wait_status(RX_ACTIVE, 1'b0, 100, "idle after disable");
    reg_write(PROTO_HI, 32'h0);
    reg_expect(PROTO_ADDR, 32'hFFFF_FFFF, 32'd8, "PROTO_ADDR after a commit");

    // Weight commits: halfword to WEIGHT_DATA5 commits, increment and wrap
    reg_write(WEIGHT_SUBBAND, 32'd511);
    reg_write(WEIGHT_DATA5, 32'h0);
    reg_expect(WEIGHT_SUBBAND, 32'hFFFF_FFFF, 32'd0, "WEIGHT_SUBBAND wraps after 511");
    ahb.clear();
    ahb.add(1'b1, WEIGHT_DATA5 + 16'd2, 3'd1, 32'h4000_0000);
    ahb.add(1'b0, WEIGHT_SUBBAND, 3'd2, 32'h0);
    ahb.add(1'b0, WEIGHT_DATA5, 3'd2, 32'h0);
    ahb.execute();
    check_bus("halfword commit");
    check(!ahb.op_error[0], "halfword write to WEIGHT_DATA5 answered ERROR");
    check(ahb.op_rdata[1] == 32'd1, $sformatf("WEIGHT_SUBBAND after a halfword commit: %0d", ahb.op_rdata[1]));
    check(ahb.op_rdata[2] == 32'h4000_0000, $sformatf("WEIGHT_DATA5 after a halfword write: %08h",
                                                     ahb.op_rdata[2]));

    // An address phase held by another slave's wait state is taken only when hready rises
    @(posedge hclk);
    #1.0;
    other_slave_wait = 1'b1;
    ahb.clear();
    ahb.add(1'b1, 16'h01C, 3'd2, 32'h0);
    ahb.add(1'b0, CTRL, 3'd2, 32'h0);
    fork
      ahb.execute();
      begin
        repeat (4) begin
          @(posedge hclk);
          check(!hresp && hreadyout, "slave answered an address phase while hready was low");
        end
        #1.0;
        other_slave_wait = 1'b0;
      end
    join
    check_bus("address phase under hready low");
    check(ahb.op_error[0] && ahb.op_waits[0] == 1, "ERROR after hready rose");
    check(!ahb.op_error[1] && ahb.op_rdata[1] == 32'd0, "read after the held address phase");

    // IDLE transfers and transfers to another slave change nothing
    @(posedge hclk);
    #1.0;
    ahb.hsel = 1'b1;
    ahb.htrans = 2'b00;
    ahb.haddr = LOOP;
    ahb.hwrite = 1'b1;
    @(posedge hclk);
    #1.0;
    ahb.hwdata = 32'h0;
    ahb.hsel = 1'b0;
    ahb.htrans = 2'b10;
    @(posedge hclk);
    check(hreadyout && !hresp, "response to an IDLE transfer");
    #1.0;
    ahb.htrans = 2'b00;
    @(posedge hclk);
    check(hreadyout && !hresp, "response to another slave's transfer");
    reg_expect(LOOP, 32'hFFFF_FFFF, LOOP_RESET, "LOOP after IDLE and deselected transfers");

    // hresetn in mid-traffic, then a read of ID in the first cycle after the release
    bus_reset_in_traffic();
    ahb.clear();
    ahb.add(1'b0, ID, 3'd2, 32'd0);
    ahb.add(1'b0, LOOP, 3'd2, 32'd0);
    run_after_bus_release();
    check_bus("read of ID after hresetn");
    check(!ahb.op_error[0] && ahb.op_rdata[0] == ID_VALUE,
          $sformatf("read of ID in the first cycle after hresetn: %08h%s", ahb.op_rdata[0],
                    ahb.op_error[0] ? ", ERROR" : ""));
    check(ahb.op_rdata[1] == LOOP_RESET, $sformatf("LOOP after hresetn %08h", ahb.op_rdata[1]));

    // Again, with a write of LOOP in the first cycle, read back at once
    bus_reset_in_traffic();
    ahb.clear();
    ahb.add(1'b1, LOOP, 3'd2, 32'h0000_0305);
    ahb.add(1'b0, LOOP, 3'd2, 32'd0);
    run_after_bus_release();
    check_bus("write of LOOP after hresetn");
    check(!ahb.op_error[0], "write of LOOP in the first cycle after hresetn answered ERROR");
    check(ahb.op_rdata[1] == 32'h0000_0305, $sformatf("LOOP written in the first cycle after hresetn reads %08h",
                                                      ahb.op_rdata[1]));
    reg_expect(LOOP, 32'hFFFF_FFFF, 32'h0000_0305, "LOOP after the first-cycle write");

    // Once more from the written value, with LOOP read in the first cycle
    bus_reset_in_traffic();
    ahb.clear();
    ahb.add(1'b0, LOOP, 3'd2, 32'd0);
    ahb.add(1'b0, ID, 3'd2, 32'd0);
    run_after_bus_release();
    check_bus("read of LOOP after hresetn");
    $display("%s: LOOP %08h in the first hclk cycle after hresetn", run_name, ahb.op_rdata[0]);
    check(!ahb.op_error[0] && ahb.op_rdata[0] == LOOP_RESET,
          $sformatf("read of LOOP in the first cycle after hresetn: %08h%s", ahb.op_rdata[0],
                    ahb.op_error[0] ? ", ERROR" : ""));
    check(!ahb.op_error[1] && ahb.op_rdata[1] == ID_VALUE, $sformatf("ID after hresetn %08h", ahb.op_rdata[1]));
    reg_write(LOOP, LOOP_RESET);
  endtask

  // acquisition: a new acquisition on a running receiver. The front end marks
  // each acquisition once, with its first sample. The case is fed again from
  // its first line while the receiver runs, so that its first mark comes 200
  // samples into symbol 7 of the running count. From the mark on, the outputs
  // are those of a fresh start: symbol 3 of the new acquisition is the first
  // delivered, with the timing loop cleared. Symbols of the earlier alignment
  // that ended before the new lines may still be delivered whole or ended;
  // nothing with samples from both may be delivered.
  task automatic run_acquisition();
    int cut_line;
    prepare_noslip();
    adc.first_mark_only = 1'b1;
    plan_from(PRIMING, 1'b1);
    start_stream();

    cut_line = symbol_line(7) + 200 - first_mark;
    wait_line(cut_line - 1);
    adc.play(0);
    drop_plan_after(cut_line);
    optional_count = plan_records.size();
    optional_corr_count = corr_records.size();
    drop_allowed = 1'b1;
    $display("%s: new acquisition from line %0d, its mark 200 samples into symbol 7, %0d symbols of the earlier one still due",
             run_name, cut_line, optional_count + (current_record >= 0));
    plan_from(PRIMING, 1'b1);
    wait_plan_done(24 * LATENCY_LIMIT, "after the new acquisition");
    check_updates_complete();
    reg_expect(STATUS, 32'h1F, 32'h13, "STATUS after the new acquisition");
  endtask

  // New acquisitions and core resets with one mark per acquisition
  localparam int ACQUISITION_STALL = 2000;
  localparam int RELEASE_READS = 360;
  localparam int RELEASE_LINES = 100;

  // First line of a symbol in the running count, after the case's slips
  function automatic int symbol_start(input int symbol);
    if (symbol <= PRIMING)
      return symbol_line(symbol);
    return record_end_line[record_of_symbol(symbol - 1)] + 1;
  endfunction

  // STATUS read again and again while restart_polling is set
  logic        restart_polling;
  real         status_ns [$];
  logic [31:0] status_values [$];
  int          restart_slips;

  initial begin
    restart_polling = 1'b0;
    restart_slips = 0;
  end

  // Failing reads of each kind: their number, and the first one
  int          bad_reads [3];
  real         bad_ns [3];
  logic [31:0] bad_values [3];

  function automatic void note_bad_read(input int kind, input real after_mark_ns, input logic [31:0] data);
    if (bad_reads[kind] == 0) begin
      bad_ns[kind] = after_mark_ns;
      bad_values[kind] = data;
    end
    bad_reads[kind]++;
  endfunction

  task automatic poll_status();
    logic [31:0] data;
    status_ns.delete();
    status_values.delete();
    while (restart_polling) begin
      reg_read(STATUS, data);
      status_ns.push_back(ahb.op_done_ns[0]);
      status_values.push_back(data);
    end
  endtask

  // The case is fed again from its first line, so that its mark is taken at
  // mark_line of the running count. Past RESTART_SLACK cycles the restart has
  // been taken: the value then on sv_* is the last of the earlier acquisition
  // and only its end transfer may follow. With stall_cycles above 0, sv_ready
  // falls 8 lines before the mark and stays low that long.
  task automatic new_acquisition(input int mark_line, input int stall_cycles, input string what);
    logic [31:0] data;
    logic [25:0] held;
    int slips_before;
    int completed_before;
    int low_reads;
    int high_reads;
    real mark_ns;
    real full_ns;
    real first_ns;
    real settle_ns;

    if (taken_line >= mark_line - first_mark - 8) begin
      fail($sformatf("%s: the mark at line %0d comes too soon to be placed", what, mark_line));
      return;
    end
    wait_line(mark_line - first_mark - 8);
    reg_read(FE_CORR, data);
    slips_before = int'(data[31:16]);
    wait_line(mark_line - first_mark - 1);
    adc.play(0);

    if (stall_cycles > 0) begin
      wait_line(first_mark - 8);
      @(posedge clk_core);
      #1.0;
      sv_ready = 1'b0;
      held = {sv_last, sv_subband, sv_data};
      check(sv_valid, $sformatf("%s: no value on sv_* when sv_ready falls", what));
      $display("%s: %s, sv_ready low for %0d cycles from subband %0d of symbol %0d", run_name, what, stall_cycles,
               held[24:16], current_record >= 0 ? record_symbol[current_record] : -1);
      fork
        begin
          repeat (stall_cycles) @(posedge clk_core);
          #1.0;
          sv_ready = 1'b1;
        end
      join_none
    end

    wait_line(first_mark);
    mark_ns = $realtime;
    if (current_record >= 0)
      $display("%s: %s, mark taken at %0.0f ns with symbol %0d on the output after subband %0d", run_name, what,
               mark_ns, record_symbol[current_record], expected_subband - 1);
    else
      $display("%s: %s, mark taken at %0.0f ns between symbols", run_name, what, mark_ns);
    drop_allowed = 1'b1;
    restart_polling = 1'b1;
    full_ns = 1.0e30;
    first_ns = 1.0e30;
    fork
      poll_status();
      begin
        repeat (RESTART_SLACK) @(posedge clk_core);
        #1.0;
        if (sv_valid) begin
          do
            @(posedge clk_core);
          while (!sv_ready);
          #1.0;
        end
        clear_plan();
        started_records.delete();
        optional_count = 0;
        optional_corr_count = 0;
        end_due = current_record >= 0;
        drop_allowed = end_due;
        for (int i = 0; i < 2 * LATENCY_LIMIT && current_record >= 0; i++)
          @(posedge clk_core);
        #1.0;
        if (current_record >= 0) begin
          fail($sformatf("%s: symbol %0d not ended after the restart", what, record_symbol[current_record]));
          current_record = -1;
        end
        end_due = 1'b0;
        drop_allowed = 1'b0;

        // Symbols 0 to 2 of the new acquisition fill the delay line
        wait_line(first_mark + PRIMING * 512);
        plan_from(PRIMING, 1'b1);
        completed_before = completed_records.size();
        wait_line(first_mark + (PRIMING + 1) * 512 - 1);
        full_ns = $realtime;
        for (int i = 0; i < 2 * LATENCY_LIMIT && started_records.size() == 0; i++)
          @(posedge clk_core);
        first_ns = $realtime;
        wait_completed(completed_before + 1, 2 * LATENCY_LIMIT, $sformatf("%s: symbol 3", what));
        wait_update(PRIMING);
        repeat (8) @(posedge clk_core);
        restart_polling = 1'b0;
      end
    join

    // RX_ACTIVE stays 1, OVERRUN and FIFO_OVERFLOW 0; PRIMED falls at the restart and is 0
    // until symbol 3 is complete, and 1 once its first value has gone out
    settle_ns = (RESTART_SLACK + 3) * core_period + 5 * 10.0;
    low_reads = 0;
    high_reads = 0;
    for (int kind = 0; kind < 3; kind++)
      bad_reads[kind] = 0;
    foreach (status_ns[i]) begin
      data = status_values[i];
      if (!data[RX_ACTIVE] || data[OVERRUN] || data[FIFO_OVERFLOW])
        note_bad_read(0, status_ns[i] - mark_ns, data);
      if (status_ns[i] > mark_ns + settle_ns && status_ns[i] < full_ns) begin
        low_reads++;
        if (data[PRIMED])
          note_bad_read(1, status_ns[i] - mark_ns, data);
      end
      if (status_ns[i] > first_ns + 3 * core_period + 5 * 10.0) begin
        high_reads++;
        if (!data[PRIMED])
          note_bad_read(2, status_ns[i] - mark_ns, data);
      end
    end
    if (bad_reads[0] > 0)
      fail($sformatf("%s: %0d STATUS reads without RX_ACTIVE or with OVERRUN or FIFO_OVERFLOW, the first %02h %0.0f ns after the mark",
                     what, bad_reads[0], bad_values[0][4:0], bad_ns[0]));
    if (bad_reads[1] > 0)
      fail($sformatf("%s: %0d STATUS reads with PRIMED before symbol 3 is complete, the first %0.0f ns after the mark",
                     what, bad_reads[1], bad_ns[1]));
    if (bad_reads[2] > 0)
      fail($sformatf("%s: %0d STATUS reads without PRIMED after the first value of symbol 3, the first %0.0f ns after the mark",
                     what, bad_reads[2], bad_ns[2]));
    check(low_reads > 0 && high_reads > 0, $sformatf("%s: %0d STATUS reads before and %0d after symbol 3", what,
                                                      low_reads, high_reads));

    // No slip before symbol 3's update; the count goes on or restarts at 0
    reg_read(FE_CORR, data);
    restart_slips = int'(data[31:16]);
    check(restart_slips == slips_before || restart_slips == 0,
          $sformatf("%s: FE_CORR counts %0d slips after symbol 3, %0d before the mark", what, restart_slips,
                    slips_before));
  endtask

  function automatic int case_slips();
    int slips;
    slips = 0;
    for (int r = 0; r < record_count; r++)
      slips += int'(record_slip[r]);
    return slips;
  endfunction

  // acquisition_slip: on each pull-in case, a new mark inside the symbol that
  // its slip lengthens or shortens, and a mark while that slip is pending
  task automatic run_acquisition_slip();
    logic [31:0] data;
    int mark_line;
    int update;
    int length;
    start_watchdog(1_600_000.0);
    bring_up();
    for (int pass = 0; pass < 2; pass++) begin
      require_case(pass == 0 ? "pullin_early" : "pullin_late", 1'b0);
      update = slip_update_symbol(pass == 0);
      length = pass == 0 ? 513 : 511;
      set_loop_gains();
      load_prototype();
      load_weights(FIRST_ACTIVE, LAST_ACTIVE);
      check_mode = CHECK_STREAM;
      expect_quiet = 1'b0;
      adc.first_mark_only = 1'b1;
      plan_from(PRIMING, 1'b1);
      start_stream();

      new_acquisition(symbol_start(update + 3) + 200, 0,
                      $sformatf("mark 200 samples into the %0d-sample symbol %0d", length, update + 3));

      // The pending slip of the earlier acquisition is cancelled
      wait_update(update);
      mark_line = taken_line + first_mark + 10;
      check(mark_line < symbol_start(update + 3),
            $sformatf("update of symbol %0d came after line %0d, too late to mark before symbol %0d", update,
                      taken_line, update + 3));
      new_acquisition(mark_line, 0, $sformatf("mark %0d samples before symbol %0d, after the update asking for %0d samples",
                                              symbol_start(update + 3) - mark_line, update + 3, length));

      // Receive is disabled as symbol 5 of the last acquisition ends, so that
      // symbol is the last delivered. Samples keep arriving after a case
      // ends, and the symbols they would form are not in the case.
      wait_line(symbol_start(6) - 1);
      reg_expect(STATUS, 32'h1F, 32'h13, "STATUS after the new acquisitions");
      disable_at(symbol_start(6), $sformatf("disable after symbol 5 of the last acquisition of %s", case_dir));
      adc.stop();
      check_updates_complete();
      reg_read(FE_CORR, data);
      check(data[15:0] == corr_held, $sformatf("FE_CORR[15:0] %04h, last fe_corr %04h", data[15:0], corr_held));
      check(int'(data[31:16]) == restart_slips, $sformatf("FE_CORR counts %0d slips, %0d after symbol 3",
                                                          data[31:16], restart_slips));
    end
    check(end_transfers > 0, "no mark met a symbol on the output");
  endtask

  // acquisition_stall: a mark while sv_ready is held low on a value of symbol 5
  task automatic run_acquisition_stall();
    prepare_noslip();
    adc.first_mark_only = 1'b1;
    plan_from(PRIMING, 1'b1);
    start_stream();
    wait_transfer(5, 150);
    new_acquisition(taken_line + first_mark + 10, ACQUISITION_STALL, "mark in the readout of symbol 5");
    wait_plan_done(24 * LATENCY_LIMIT, "after the new acquisition");
    check_updates_complete();
    check(end_transfers == 1, $sformatf("%0d end transfers", end_transfers));
    reg_expect(STATUS, 32'h1F, 32'h13, "STATUS after the new acquisition");
  endtask

  // Checks STATUS reads of the list run around a release of rst_core_n:
  // RX_ACTIVE and PRIMED 0 before the mark, CORE_READY up in time and kept
  task automatic check_release_reads(input int first, input real release_ns, input real mark_ns, input string what);
    int bad;
    int ready;
    int first_bad;
    logic [31:0] data;
    bad = 0;
    ready = 0;
    first_bad = -1;
    check(ahb.op_done_ns[ahb.op_count - 1] > mark_ns, $sformatf("%s: STATUS reads ended before the mark", what));
    for (int i = first; i < ahb.op_count; i++) begin
      data = ahb.op_rdata[i];
      check(!ahb.op_error[i], $sformatf("%s: STATUS read %0d answered ERROR", what, i));
      if (i > first)
        check(data[CORE_READY] || !ahb.op_rdata[i - 1][CORE_READY], $sformatf("%s: CORE_READY fell again", what));
      if (ahb.op_done_ns[i] - release_ns > 3 * core_period + 3 * 10.0 + 20.0)
        check(data[CORE_READY], $sformatf("%s: CORE_READY low %0.1f ns after the release", what,
                                          ahb.op_done_ns[i] - release_ns));
      if (ahb.op_done_ns[i] < mark_ns) begin
        ready += int'(data[CORE_READY]);
        if (data[RX_ACTIVE] || data[PRIMED]) begin
          bad++;
          if (first_bad < 0)
            first_bad = i;
        end
      end
    end
    if (bad > 0)
      fail($sformatf("%s: %0d STATUS reads before the mark show RX_ACTIVE or PRIMED, the first %02h at %0.1f ns after the release",
                     what, bad, ahb.op_rdata[first_bad][4:0], ahb.op_done_ns[first_bad] - release_ns));
    $display("%s: %s, %0d STATUS reads with CORE_READY before the mark, %0d with RX_ACTIVE or PRIMED", run_name, what,
             ready, bad);
    check(ready >= 100, $sformatf("%s: only %0d reads with CORE_READY before the mark", what, ready));
  endtask

  // rst_core_readout: rst_core_n alone in the readout of symbol 5, then STATUS in every hclk cycle until the next mark
  task automatic run_rst_core_readout();
    real release_ns;
    real mark_ns;
    prepare_noslip();
    adc.first_mark_only = 1'b1;
    plan_from(PRIMING, 1'b1);
    start_stream();

    // The output register clears with the assertion
    wait_transfer(5, 200);
    @(posedge clk_core);
    #(0.4 * core_period);
    check(sv_valid, "no value on sv_* when rst_core_n is asserted");
    $display("%s: rst_core_n asserted with subband %0d of symbol %0d on sv_*", run_name, sv_subband,
             record_symbol[current_record]);
    rst_core_n = 1'b0;
    #0.1;
    check(!sv_valid, "sv_valid still high 0.1 ns after rst_core_n was asserted");
    clear_plan();
    current_record = -1;
    drop_allowed = 1'b0;
    repeat (4) @(posedge hclk);
    reg_expect(STATUS, 32'h13, 32'h0, "STATUS during rst_core_n");
    repeat (20) @(posedge clk_core);

    ahb.clear();
    for (int i = 0; i < RELEASE_READS; i++)
      ahb.add(1'b0, STATUS, 3'd2, 32'd0);
    mark_ns = 1.0e30;
    @(posedge hclk);
    #8.0;
    fork
      ahb.execute();
      begin
        @(posedge hclk);
        #0.5;
        rst_core_n = 1'b1;
        release_ns = $realtime;
        repeat (RELEASE_LINES) @(posedge clk_adc);
        adc.play(0);
        wait_line(first_mark);
        mark_ns = $realtime;
      end
    join
    check_bus("STATUS reads after rst_core_n");
    check(ahb.op_done_ns[0] - release_ns < 20.0, $sformatf("first STATUS read ended %0.1f ns after the release",
                                                          ahb.op_done_ns[0] - release_ns));
    for (int i = 1; i < ahb.op_count; i++)
      check(ahb.op_done_ns[i] - ahb.op_done_ns[i - 1] < 10.5, $sformatf("STATUS read %0d not in the next hclk cycle", i));
    check_release_reads(0, release_ns, mark_ns, "release in the readout");

    // Nothing until symbol 3 of the next acquisition
    wait_line(first_mark + PRIMING * 512);
    plan_from(PRIMING, 1'b1);
    wait_plan_done(20 * LATENCY_LIMIT, "after rst_core_n");
    check_updates_complete();
    check(end_transfers == 0, $sformatf("%0d end transfers", end_transfers));
    reg_expect(STATUS, 32'h1F, 32'h13, "STATUS after the next acquisition");
  endtask

  // Passes of fe_corr between +0.5 and -0.5 sample, from its reset value, each
  // step taken within half a sample; down is a pass with a negative step
  function automatic void count_wraps(input logic [15:0] values [$], output int down, output int up);
    int previous;
    int current;
    int step;
    down = 0;
    up = 0;
    previous = 32768;
    foreach (values[i]) begin
      current = int'(values[i] ^ 16'h8000);
      step = ((current - previous + 32768) & 32'hFFFF) - 32768;
      if (previous + step < 0)
        down++;
      else if (previous + step > 65535)
        up++;
      previous = current;
    end
  endfunction

  // Timing recovery at the nominal gains on the case named as the run: values, updates, slips and wraps of fe_corr
  task automatic run_tracking(input int slips_wanted, input logic direction_wanted, input int drift_sign);
    logic [31:0] data;
    logic [15:0] case_corr [$];
    int down;
    int up;
    int case_down;
    int case_up;
    require_case(run_name, 1'b0);
    start_watchdog(adc.line_count * 16.0 + 250_000.0);
    bring_up();

    // LOOP resets to the nominal gains, so a case at them runs with no write of LOOP
    reg_read(LOOP, data);
    $display("%s: LOOP %08h after reset", run_name, data);
    check(data == LOOP_RESET, $sformatf("LOOP after reset %08h, expected %08h", data, LOOP_RESET));
    loop_writes = 0;

    // A case at other gains fails, and the design is still compared with it at its gains
    check(params[3] == LOOP_NOMINAL, $sformatf("case %s: LOOP %04h, not the nominal gains", run_name, params[3]));
    set_loop_gains();
    reg_expect(LOOP, 32'hFFFF_FFFF, params[3], "LOOP");
    load_prototype();
    load_weights(FIRST_ACTIVE, LAST_ACTIVE);
    check_mode = CHECK_STREAM;
    adc.first_mark_only = 1'b1;
    corr_seen.delete();
    plan_from(PRIMING, 1'b1);
    start_stream();
    wait_plan_done(4 * LATENCY_LIMIT + int'(adc.line_count * 16.0 / core_period), run_name);
    check_updates_complete();

    // An early start needs one 513-sample symbol and a late one a 511-sample
    // symbol; the values after the slip show its direction
    for (int r = 0; r < record_count; r++)
      if (record_slip[r])
        check(record_direction[r] == direction_wanted, $sformatf("case %s: update of symbol %0d asks for %0d samples",
                                                                 run_name, record_symbol[r],
                                                                 record_direction[r] ? 513 : 511));
    check(case_slips() == slips_wanted, $sformatf("case %s has %0d slips, expected %0d", run_name, case_slips(),
                                                  slips_wanted));
    reg_read(FE_CORR, data);
    check(int'(data[31:16]) == case_slips(), $sformatf("FE_CORR counts %0d slips, the case %0d", data[31:16],
                                                        case_slips()));
    check(data[15:0] == corr_held, $sformatf("FE_CORR[15:0] %04h, last fe_corr %04h", data[15:0], corr_held));

    // Wraps at the port against the case's
    for (int r = 0; r < record_count; r++)
      case_corr.push_back(record_corr[r]);
    count_wraps(corr_seen, down, up);
    count_wraps(case_corr, case_down, case_up);
    $display("%s: %0d fe_corr updates, %0d slips, wraps %0d down and %0d up (case %0d and %0d)", run_name,
             corr_seen.size(), data[31:16], down, up, case_down, case_up);
    check(down == case_down && up == case_up, "fe_corr wraps differ from the case");

    // A positive offset samples ever later, so the loop pulls fe_corr down through the wrap
    if (drift_sign > 0)
      check(down > up, "fe_corr did not wrap downward under a positive clock offset");
    if (drift_sign < 0)
      check(up > down, "fe_corr did not wrap upward under a negative clock offset");
    reg_expect(STATUS, 32'h1F, 32'h13, "STATUS after the case");
    $display("%s: %0d writes of LOOP", run_name, loop_writes);
    if (params[3] == LOOP_RESET)
      check(loop_writes == 0, $sformatf("case %s at the reset gains, but LOOP was written %0d times", run_name,
                                        loop_writes));
  endtask

  // Between two scenarios of one run the bench is cleared and every input
  // goes back to its idle level. The design keeps running unchecked until
  // the next scenario's bring_up resets it.
  task automatic clear_bench();
    armed = 1'b0;
    adc.stop();
    adc.first_mark_only = 1'b1;
    ahb.clear();
    restart_polling = 1'b0;
    restart_slips = 0;
    ready_gaps = 1'b0;
    sv_ready = 1'b1;
    other_slave_wait = 1'b0;
    core_clock_held = 1'b0;
    rst_core_n = 1'b1;
    rst_adc_n = 1'b1;
    hresetn = 1'b1;
    clear_checks();
    repeat (4) @(posedge clk_adc);
  endtask

  // Each scenario has an initial block of its own, which takes the
  // scenario named at each start and ignores the others. With all of them
  // in one block the bench compiled into a single function of some 250,000
  // lines, which took the compiler tens of minutes.
  string scenario_name;
  int scenario_starts;
  int scenarios_done;

  task automatic run_scenario(input string name);
    int done;
    run_name = name;
    $display("scenario %s at %0.0f ns", name, $realtime);
    if (!(name inside {"workload", "idle", "weights", "toggle", "rst_adc", "rst_core", "rst_hclk", "stall_in", "stall_out", "ahb", "acquisition", "acquisition_slip", "acquisition_stall", "rst_core_readout", "pullin_early", "pullin_late", "pullin_threshold", "drift_p25", "drift_m25", "drift_p100"})) begin
      fail($sformatf("unknown scenario %s", name));
      return;
    end
    done = scenarios_done;
    scenario_name = name;
    scenario_starts++;
    wait (scenarios_done == done + 1);
  endtask

  initial begin
    int seen;
    seen = 0;
    forever begin
      wait (scenario_starts != seen);
      seen = scenario_starts;
      if (scenario_name == "workload") begin
        run_workload();
        scenarios_done++;
      end
    end
  end

  initial begin
    int seen;
    seen = 0;
    forever begin
      wait (scenario_starts != seen);
      seen = scenario_starts;
      if (scenario_name == "idle") begin
        run_idle();
        scenarios_done++;
      end
    end
  end

  initial begin
    int seen;
    seen = 0;
    forever begin
      wait (scenario_starts != seen);
      seen = scenario_starts;
      if (scenario_name == "weights") begin
        run_weights();
        scenarios_done++;
      end
    end
  end

  initial begin
    int seen;
    seen = 0;
    forever begin
      wait (scenario_starts != seen);
      seen = scenario_starts;
      if (scenario_name == "toggle") begin
        run_toggle();
        scenarios_done++;
      end
    end
  end

  initial begin
    int seen;
    seen = 0;
    forever begin
      wait (scenario_starts != seen);
      seen = scenario_starts;
      if (scenario_name == "rst_adc") begin
        run_rst_adc();
        scenarios_done++;
      end
    end
  end

  initial begin
    int seen;
    seen = 0;
    forever begin
      wait (scenario_starts != seen);
      seen = scenario_starts;
      if (scenario_name == "rst_core") begin
        run_rst_core();
        scenarios_done++;
      end
    end
  end

  initial begin
    int seen;
    seen = 0;
    forever begin
      wait (scenario_starts != seen);
      seen = scenario_starts;
      if (scenario_name == "rst_hclk") begin
        run_rst_hclk();
        scenarios_done++;
      end
    end
  end

  initial begin
    int seen;
    seen = 0;
    forever begin
      wait (scenario_starts != seen);
      seen = scenario_starts;
      if (scenario_name == "stall_in") begin
        run_stall_in();
        scenarios_done++;
      end
    end
  end

  initial begin
    int seen;
    seen = 0;
    forever begin
      wait (scenario_starts != seen);
      seen = scenario_starts;
      if (scenario_name == "stall_out") begin
        run_stall_out();
        scenarios_done++;
      end
    end
  end

  initial begin
    int seen;
    seen = 0;
    forever begin
      wait (scenario_starts != seen);
      seen = scenario_starts;
      if (scenario_name == "ahb") begin
        run_ahb();
        scenarios_done++;
      end
    end
  end

  initial begin
    int seen;
    seen = 0;
    forever begin
      wait (scenario_starts != seen);
      seen = scenario_starts;
      if (scenario_name == "acquisition") begin
        run_acquisition();
        scenarios_done++;
      end
    end
  end

  initial begin
    int seen;
    seen = 0;
    forever begin
      wait (scenario_starts != seen);
      seen = scenario_starts;
      if (scenario_name == "acquisition_slip") begin
        run_acquisition_slip();
        scenarios_done++;
      end
    end
  end

  initial begin
    int seen;
    seen = 0;
    forever begin
      wait (scenario_starts != seen);
      seen = scenario_starts;
      if (scenario_name == "acquisition_stall") begin
        run_acquisition_stall();
        scenarios_done++;
      end
    end
  end

  initial begin
    int seen;
    seen = 0;
    forever begin
      wait (scenario_starts != seen);
      seen = scenario_starts;
      if (scenario_name == "rst_core_readout") begin
        run_rst_core_readout();
        scenarios_done++;
      end
    end
  end

  initial begin
    int seen;
    seen = 0;
    forever begin
      wait (scenario_starts != seen);
      seen = scenario_starts;
      if (scenario_name == "pullin_early") begin
        run_tracking(1, 1'b1, 0);
        scenarios_done++;
      end
    end
  end

  initial begin
    int seen;
    seen = 0;
    forever begin
      wait (scenario_starts != seen);
      seen = scenario_starts;
      if (scenario_name == "pullin_late") begin
        run_tracking(1, 1'b0, 0);
        scenarios_done++;
      end
    end
  end

  initial begin
    int seen;
    seen = 0;
    forever begin
      wait (scenario_starts != seen);
      seen = scenario_starts;
      if (scenario_name == "pullin_threshold") begin
        run_tracking(1, 1'b1, 0);
        scenarios_done++;
      end
    end
  end

  initial begin
    int seen;
    seen = 0;
    forever begin
      wait (scenario_starts != seen);
      seen = scenario_starts;
      if (scenario_name == "drift_p25") begin
        run_tracking(0, 1'b0, 1);
        scenarios_done++;
      end
    end
  end

  initial begin
    int seen;
    seen = 0;
    forever begin
      wait (scenario_starts != seen);
      seen = scenario_starts;
      if (scenario_name == "drift_m25") begin
        run_tracking(0, 1'b0, -1);
        scenarios_done++;
      end
    end
  end

  initial begin
    int seen;
    seen = 0;
    forever begin
      wait (scenario_starts != seen);
      seen = scenario_starts;
      if (scenario_name == "drift_p100") begin
        run_tracking(0, 1'b0, 1);
        scenarios_done++;
      end
    end
  end

  // Run selection: a run plays its scenarios in order, each from its own
  // bring_up. A name that is no run plays that scenario alone.
  initial begin
    string test;
    string scenarios [$];
    test = "workload";
    void'($value$plusargs("test=%s", test));
    $display("run %s", test);
    case (test)
      "idle_ahb":    scenarios = '{"idle", "ahb"};
      "rst_core":    scenarios = '{"rst_core", "rst_core_readout"};
      "acquisition": scenarios = '{"acquisition", "acquisition_slip", "acquisition_stall"};
      "pullin":      scenarios = '{"pullin_early", "pullin_late", "pullin_threshold"};
      "drift":       scenarios = '{"drift_p25", "drift_m25", "drift_p100"};
      default:       scenarios = '{test};
    endcase
    foreach (scenarios[i]) begin
      if (i > 0) begin
        report_scenario();
        clear_bench();
      end
      run_scenario(scenarios[i]);
    end
    end_run();
  end
