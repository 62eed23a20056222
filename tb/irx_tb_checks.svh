// Output checks, scoreboard and figures (included in irx_tb)

  // Failures
  string run_name;
  int    error_count;
  string first_error;

  // Output monitor
  int          core_cycle;
  logic        armed;
  logic        expect_quiet;
  logic        drop_allowed;
  logic        stalled;
  logic [25:0] stalled_out;
  logic        corr_known;
  logic [15:0] corr_held;
  logic        corr_pulse_last;
  int          drops;
  int          drop_cycle;
  int          drop_subband;
  int          end_transfers;
  int          transfers;
  int          corr_pulses;
  logic        verbose;

  // Set while a symbol abandoned by a new acquisition has had its last
  // presented value, so that its next transfer must be the end transfer
  logic        end_due;
  logic [15:0] corr_seen [$];

  // Scoreboard: queued symbols (record index, loop restart before it)
  localparam int CHECK_NONE = 0;
  localparam int CHECK_STREAM = 1;
  localparam int CHECK_PLAN = 2;
  int   check_mode;
  int   plan_records [$];
  int   corr_records [$];
  logic corr_restarts [$];
  int   current_record;
  int   expected_subband;
  // Leading plan entries that may be delivered whole or not at all, and the
  // leading update entries that may come or not
  int   optional_count;
  int   optional_corr_count;
  int   started_records [$];
  int   completed_records [$];
  int   completed_cycles [$];
  int   completed_latency [$];
  int   completed_lines [$];

  // Weight sets in force before and after a rewrite of each subband
  logic [191:0] weights_old [512];
  logic [191:0] weights_new [512];
  real  weight_old_until_ns [512];
  real  weight_new_from_ns [512];
  int   either_window_values;
  int   new_set_values;

  // Timing loop of the bench
  int     loop_kp;
  int     loop_ki;
  int     loop_integrator;
  int     loop_phase;
  int     loop_acquiring;
  int     loop_holds;
  longint loop_error_sum;
  longint loop_level_sum;
  int     loop_start_integrator;
  int     loop_start_phase;

  // Values delivered in the current pass of each record, bit 16 set once seen
  logic [16:0] record_seen [MAX_RECORDS * ACTIVE_COUNT];

  // Core cycle of the edge that took each adc line
  int line_cycle [adc.MAX_LINES];

  initial begin
    run_name = "";
    error_count = 0;
    first_error = "";
    core_cycle = 0;
    armed = 1'b0;
    verbose = $test$plusargs("verbose");
    clear_checks();
  end

  // Monitor and scoreboard as at the start of a run, also between the
  // scenarios of one run
  function automatic void clear_checks();
    expect_quiet = 1'b0;
    drop_allowed = 1'b0;
    stalled = 1'b0;
    stalled_out = '0;
    corr_known = 1'b0;
    corr_held = '0;
    corr_pulse_last = 1'b0;
    drops = 0;
    drop_cycle = 0;
    drop_subband = 0;
    end_transfers = 0;
    optional_count = 0;
    optional_corr_count = 0;
    transfers = 0;
    corr_pulses = 0;
    end_due = 1'b0;
    corr_seen.delete();
    extra_symbols = 0;
    check_mode = CHECK_NONE;
    plan_records.delete();
    corr_records.delete();
    corr_restarts.delete();
    started_records.delete();
    completed_records.delete();
    completed_cycles.delete();
    completed_latency.delete();
    completed_lines.delete();
    current_record = -1;
    expected_subband = FIRST_ACTIVE;
    either_window_values = 0;
    new_set_values = 0;
    choice_symbol = -1;
    taken_line = -1;
    loop_kp = int'(LOOP_RESET[4:0]);
    loop_ki = int'(LOOP_RESET[12:8]);
    loop_clear();
    for (int k = 0; k < 512; k++) begin
      weight_old_until_ns[k] = 1.0e30;
      weight_new_from_ns[k] = 1.0e30;
    end
    for (int i = 0; i < adc.MAX_LINES; i++)
      line_cycle[i] = 0;
  endfunction

  function automatic void report_scenario();
    $display("%s: %0d errors, %0d transfers, %0d symbols checked, %0d past the case, %0d fe_corr updates, %0d drops, %0d end transfers, %0.0f ns",
             run_name, error_count, transfers, completed_records.size(), extra_symbols, corr_pulses, drops,
             end_transfers, $realtime);
  endfunction

  function automatic void end_run();
    if (first_error != "")
      $display("first failure: %s", first_error);
    report_scenario();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void fail(input string text);
    string line;
    error_count++;
    line = $sformatf("%s: %s at %0.3f ns (clk_core cycle %0d)", run_name, text, $realtime, core_cycle);
    if (first_error == "")
      first_error = line;
    if (error_count <= MAX_ERRORS)
      $display("ERROR %s", line);
    if (error_count == MAX_ERRORS)
      end_run();
  endfunction

  function automatic void check(input logic condition, input string text);
    if (!condition)
      fail(text);
  endfunction

  // Expected value with the weights in force: the case's own, or combined here from the port subbands
  function automatic logic [15:0] value_with(input int record, input int subband, input logic [191:0] weights);
    if (weights == weights_case[subband])
      return record_out[record * ACTIVE_COUNT + subband - FIRST_ACTIVE];
    if (!ports_loaded) begin
      fail($sformatf("no expected value for subband %0d with these weights", subband));
      return 16'h0;
    end
    return combine(record, subband, weights);
  endfunction

  // Second weight set of a subband: neighbours swapped and ports rotated by one
  function automatic logic [191:0] permuted_weights(input logic [191:0] weights);
    logic [191:0] result;
    for (int d = 0; d < 3; d++)
      for (int p = 0; p < 4; p++)
        result[64 * d + 16 * p +: 16] = weights[64 * (2 - d) + 16 * ((p + 1) % 4) +: 16];
    return result;
  endfunction

  // Subbands whose timing terms enter e and L
  function automatic logic loop_uses_subband(input int subband);
    return subband >= 42 && subband <= 105;
  endfunction

  // Value of a subband as delivered in this pass of the record, or as expected
  // where it was not transferred (a symbol dropped after its update)
  function automatic int loop_value(input int record, input int subband, input logic from_case);
    logic [16:0] seen;
    if (from_case)
      return int'($signed(record_out[record * ACTIVE_COUNT + subband - FIRST_ACTIVE]));
    seen = record_seen[record * ACTIVE_COUNT + subband - FIRST_ACTIVE];
    if (seen[16])
      return int'($signed(seen[15:0]));
    return int'($signed(value_with(record, subband, weights_old[subband])));
  endfunction

  // Timing error e and level L of one symbol
  function automatic void loop_measure(input int record, input logic from_case, output longint error,
                                       output longint level);
    int left;
    int own;
    int right;
    error = 0;
    level = 0;
    for (int k = FIRST_ACTIVE + 1; k < LAST_ACTIVE; k++) begin
      if (!loop_uses_subband(k))
        continue;
      left = loop_value(record, k - 1, from_case);
      own = loop_value(record, k, from_case);
      right = loop_value(record, k + 1, from_case);
      level += left < 0 ? -left : left;
      if ((left >= 0) == (right >= 0))
        error += own >= 0 ? longint'(left - right) : longint'(right - left);
    end
  endfunction

  function automatic longint limit(input longint value, input longint low, input longint high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  // A start keeps the integrator and the phase and begins an acquisition
  function automatic void loop_start();
    loop_acquiring = 8;
    loop_holds = 0;
    loop_error_sum = 0;
    loop_level_sum = 0;
    loop_start_integrator = loop_integrator;
    loop_start_phase = loop_phase;
  endfunction

  function automatic void loop_clear();
    loop_integrator = 0;
    loop_phase = 0;
    loop_start();
  endfunction

  // Acquisition sums eight updates and may step a whole sample on the eighth;
  // two updates hold after such a step, and tracking follows. Arithmetic is
  // exact, so every shift from 0 to 31 has its defined result.
  function automatic logic [15:0] loop_update(input int record, input logic restart);
    longint error;
    longint level;
    longint step;
    longint threshold;
    if (restart)
      loop_start();
    loop_measure(record, 1'b0, error, level);

    if (loop_acquiring > 0) begin
      loop_error_sum += error;
      loop_level_sum += level;
      loop_acquiring--;
      step = loop_integrator;
      if (loop_acquiring == 0) begin
        threshold = (3 * loop_level_sum) >>> 6;
        if (loop_error_sum > threshold)
          step += 65536;
        else if (loop_error_sum < -threshold)
          step -= 65536;
        if (step != loop_integrator)
          loop_holds = 2;
      end
    end else if (loop_holds > 0) begin
      loop_holds--;
      step = loop_integrator;
    end else begin
      loop_integrator = int'(limit(loop_integrator + ((error + ((longint'(1) << loop_ki) / 2)) >>> loop_ki),
                                   -8192, 8191));
      step = limit(error >>> loop_kp, -16384, 16383) + longint'(loop_integrator);
    end

    // The slip takes the whole sample and the phase the rest
    if (step >= 32768)
      step -= 65536;
    else if (step < -32768)
      step += 65536;
    loop_phase = (loop_phase + int'(step)) & 32'hFFFF;
    if (verbose)
      $display("%s: loop update of symbol %0d, e %0d, L %0d, integrator %0d, step %0d, phase %04h", run_name,
               record_symbol[record], error, level, loop_integrator, step, loop_phase[15:0]);
    return loop_phase[15:0];
  endfunction

  // Scoreboard
  function automatic void expect_symbol(input int record, input logic restart);
    plan_records.push_back(record);
    corr_records.push_back(record);
    corr_restarts.push_back(restart);
  endfunction

  function automatic void plan_from(input int symbol, input logic restart);
    for (int r = record_of_symbol(symbol); r >= 0 && r < record_count; r++)
      expect_symbol(r, restart && record_symbol[r] == symbol);
  endfunction

  function automatic void clear_plan();
    plan_records.delete();
    corr_records.delete();
    corr_restarts.delete();
  endfunction

  function automatic void check_value(input int record, input int subband, input logic [15:0] data);
    logic [15:0] old_value;
    logic [15:0] new_value;
    if ($realtime < weight_old_until_ns[subband]) begin
      old_value = value_with(record, subband, weights_old[subband]);
      check(data == old_value, $sformatf("symbol %0d subband %0d: sv_data %04h, expected %04h",
                                         record_symbol[record], subband, data, old_value));
      return;
    end
    old_value = value_with(record, subband, weights_old[subband]);
    new_value = value_with(record, subband, weights_new[subband]);
    if ($realtime >= weight_new_from_ns[subband]) begin
      if (new_value != old_value)
        new_set_values++;
      check(data == new_value, $sformatf("symbol %0d subband %0d: sv_data %04h, expected %04h (new weights)",
                                         record_symbol[record], subband, data, new_value));
    end else begin
      either_window_values++;
      check(data == old_value || data == new_value,
            $sformatf("symbol %0d subband %0d: sv_data %04h, expected %04h (old) or %04h (new weights)",
                      record_symbol[record], subband, data, old_value, new_value));
    end
  endfunction

  // Symbols whose window reaches past the end of the case are not checked
  localparam int BEYOND_CASE = -2;
  int extra_symbols;

  function automatic logic beyond_case();
    return check_mode != CHECK_NONE && adc.next_line >= adc.line_count;
  endfunction

  // Restart after an ADC reset whose mark fell inside the synchronizer's slack: the
  // first delivered symbol is choice_symbol or the one after, told apart by subband 41
  int choice_symbol;

  function automatic void resolve_choice();
    int first;
    int second;
    first = record_of_symbol(choice_symbol);
    second = record_of_symbol(choice_symbol + 1);
    if (sv_data != value_with(first, FIRST_ACTIVE, weights_old[FIRST_ACTIVE]) &&
        sv_data == value_with(second, FIRST_ACTIVE, weights_old[FIRST_ACTIVE]))
      first = second;
    $display("%s: restart at mark %0d, symbol %0d delivered first", run_name, record_symbol[first] - PRIMING,
             record_symbol[first]);
    plan_from(record_symbol[first], 1'b1);
    choice_symbol = -1;
  endfunction

  // An optional symbol is taken when the first value is its subband 41;
  // otherwise it is passed over with its update
  function automatic void skip_optional();
    int record;
    while (optional_count > 0 && plan_records.size() > 0) begin
      record = plan_records[0];
      if (sv_subband == 9'(FIRST_ACTIVE) &&
          sv_data == value_with(record, FIRST_ACTIVE, weights_old[FIRST_ACTIVE])) begin
        optional_count--;
        return;
      end
      $display("%s: symbol %0d of the earlier alignment not delivered", run_name, record_symbol[record]);
      void'(plan_records.pop_front());
      optional_count--;
    end

    // The symbols now come from the new alignment; updates still due for the earlier one may be lost
    while (optional_corr_count > 0 && corr_records.size() > 0) begin
      void'(corr_records.pop_front());
      if (corr_restarts.pop_front())
        loop_start();
      optional_corr_count--;
    end
    optional_corr_count = 0;
  endfunction

  // End of a dropped symbol: one transfer with sv_last 1, subband 0, data 0
  function automatic void accept_end_transfer();
    end_transfers++;
    if (!drop_allowed) begin
      fail("end transfer of a dropped symbol where no drop is expected");
      return;
    end
    check(sv_data == 16'h0, $sformatf("end transfer with sv_data %04h", sv_data));
    if (current_record == BEYOND_CASE) begin
      current_record = -1;
      return;
    end
    if (current_record < 0) begin
      fail("end transfer with no symbol in progress");
      return;
    end
    accept_drop();
  endfunction

  function automatic void accept_transfer();
    transfers++;
    if (check_mode == CHECK_NONE) begin
      fail("sv transfer where none is expected");
      return;
    end
    if (end_due) begin
      end_due = 1'b0;
      if (!(sv_last && sv_subband == 9'd0) && current_record >= 0) begin
        fail($sformatf("subband %0d of symbol %0d after the restart, expected its end transfer", sv_subband,
                       record_symbol[current_record]));
        current_record = -1;
        return;
      end
    end
    if (sv_last && sv_subband == 9'd0) begin
      accept_end_transfer();
      return;
    end
    if (current_record == BEYOND_CASE) begin
      if (sv_last)
        current_record = -1;
      return;
    end

    // A symbol whose values were presented must end with sv_last or an end transfer
    if (current_record >= 0 && sv_subband == 9'(FIRST_ACTIVE) && expected_subband != FIRST_ACTIVE) begin
      fail($sformatf("symbol %0d stopped after subband %0d without an end transfer", record_symbol[current_record],
                     expected_subband - 1));
      accept_drop();
    end
    if (current_record < 0) begin
      if (plan_records.size() == 0 && choice_symbol >= 0)
        resolve_choice();
      if (optional_count > 0 || optional_corr_count > 0)
        skip_optional();
      if (plan_records.size() == 0 && beyond_case()) begin
        extra_symbols++;
        current_record = sv_last ? -1 : BEYOND_CASE;
        return;
      end
      if (plan_records.size() == 0) begin
        fail($sformatf("sv transfer of subband %0d with no symbol expected", sv_subband));
        return;
      end
      current_record = plan_records.pop_front();
      started_records.push_back(current_record);
      for (int i = 0; i < ACTIVE_COUNT; i++)
        record_seen[current_record * ACTIVE_COUNT + i] = '0;
      if (verbose)
        $display("%s: symbol %0d starts at clk_core cycle %0d", run_name, record_symbol[current_record], core_cycle);
      expected_subband = FIRST_ACTIVE;
    end
    if (sv_subband != 9'(expected_subband)) begin
      fail($sformatf("symbol %0d: sv_subband %0d, expected %0d", record_symbol[current_record],
                     sv_subband, expected_subband));
      expected_subband = int'(sv_subband);
    end
    if (sv_last != (expected_subband == LAST_ACTIVE))
      fail($sformatf("symbol %0d subband %0d: sv_last %0b", record_symbol[current_record], sv_subband, sv_last));
    check_value(current_record, expected_subband, sv_data);
    record_seen[current_record * ACTIVE_COUNT + expected_subband - FIRST_ACTIVE] = {1'b1, sv_data};
    if (expected_subband >= LAST_ACTIVE) begin
      if (verbose)
        $display("%s: symbol %0d delivered at clk_core cycle %0d, latency %0d", run_name,
                 record_symbol[current_record], core_cycle, core_cycle - line_cycle[record_end_line[current_record]]);
      completed_records.push_back(current_record);
      completed_cycles.push_back(core_cycle);
      completed_lines.push_back(taken_line + 1);
      completed_latency.push_back(core_cycle - line_cycle[record_end_line[current_record]]);
      current_record = -1;
    end else begin
      expected_subband++;
    end
  endfunction

  function automatic void accept_drop();
    drops++;
    drop_cycle = core_cycle;
    drop_subband = expected_subband - 1;
    if (current_record < 0) begin
      fail("sv_valid fell without a transfer outside a symbol");
      return;
    end
    $display("%s: symbol %0d dropped after subband %0d at clk_core cycle %0d", run_name,
             record_symbol[current_record], expected_subband - 1, core_cycle);
    // An update taken here for a symbol of the earlier alignment is one fewer
    // for skip_optional to pass over
    if (corr_records.size() > 0 && corr_records[0] == current_record) begin
      void'(corr_records.pop_front());
      if (corr_restarts.pop_front())
        loop_start();
      if (optional_corr_count > 0)
        optional_corr_count--;
    end
    current_record = -1;
  endfunction

  function automatic logic record_started(input int record);
    foreach (started_records[i])
      if (started_records[i] == record)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void accept_corr();
    int record;
    logic restart;
    logic [15:0] expected;
    corr_pulses++;
    corr_seen.push_back(fe_corr);
    if (corr_records.size() == 0 && plan_records.size() == 0 && beyond_case())
      return;
    if (check_mode == CHECK_NONE || corr_records.size() == 0) begin
      fail("fe_corr_valid with no symbol expected");
      return;
    end
    record = corr_records.pop_front();
    restart = corr_restarts.pop_front();
    if (optional_corr_count > 0)
      optional_corr_count--;
    if (!record_started(record))
      fail($sformatf("fe_corr_valid for symbol %0d before any of its values", record_symbol[record]));
    expected = loop_update(record, restart);
    check(fe_corr == expected, $sformatf("symbol %0d: fe_corr %04h, expected %04h", record_symbol[record],
                                         fe_corr, expected));

    // The case's loop starts from a cleared integrator, so from such a start
    // its phase differs from the bench's by the phase kept at the start
    if (check_mode == CHECK_STREAM && loop_start_integrator == 0)
      check(expected == 16'(record_corr[record] + 16'(loop_start_phase)),
            $sformatf("symbol %0d: the bench's loop gives fe_corr %04h, the case %04h after a start at %04h",
                      record_symbol[record], expected, record_corr[record], 16'(loop_start_phase)));
  endfunction

  always @(posedge clk_core) begin
    core_cycle = core_cycle + 1;
    if (armed) begin
      if (!rst_core_n) begin
        check(!sv_valid, "sv_valid high during rst_core_n");
        check(!fe_corr_valid, "fe_corr_valid high during rst_core_n");
        loop_clear();
        stalled = 1'b0;
        corr_known = 1'b0;
        corr_pulse_last = 1'b0;
      end else begin
        if (expect_quiet) begin
          check(!sv_valid, "sv_valid high while no output is expected");
          check(!fe_corr_valid, "fe_corr_valid high while no output is expected");
        end

        // Hold rule, drops included
        if (stalled) begin
          if (!sv_valid)
            fail($sformatf("sv_valid fell without a transfer of subband %0d", stalled_out[24:16]));
          else if ({sv_last, sv_subband, sv_data} != stalled_out)
            fail("sv_data, sv_subband or sv_last changed while stalled");
        end
        if (sv_valid && sv_ready)
          accept_transfer();
        stalled = sv_valid && !sv_ready;
        stalled_out = {sv_last, sv_subband, sv_data};

        // Correction
        if (fe_corr_valid) begin
          if (corr_pulse_last)
            fail("fe_corr_valid high for two cycles");
          accept_corr();
          corr_held = fe_corr;
        end else if (corr_known && fe_corr != corr_held) begin
          fail($sformatf("fe_corr changed from %04h to %04h without fe_corr_valid", corr_held, fe_corr));
        end
        if (!corr_known || fe_corr_valid) begin
          corr_known = 1'b1;
          corr_held = fe_corr;
        end
        corr_pulse_last = fe_corr_valid;
      end
    end
  end

  // Core cycle of each adc line as it is taken, and the last line taken
  int taken_line;

  always @(posedge clk_adc) begin
    taken_line = adc.port_line;
    if (adc.port_line >= 0)
      line_cycle[adc.port_line] = core_cycle;
  end

  // Checks after the last symbol: every completed symbol had its update
  task automatic check_updates_complete();
    repeat (64) @(posedge clk_core);
    check(current_record < 0 || current_record == BEYOND_CASE, "a symbol was left unfinished");
    check(plan_records.size() == 0, $sformatf("%0d expected symbols were not delivered", plan_records.size()));
    check(corr_records.size() == 0, $sformatf("%0d expected fe_corr updates did not come", corr_records.size()));
    reg_expect(STATUS, 32'h8, 32'h0, "FIFO_OVERFLOW at the end");
  endtask
