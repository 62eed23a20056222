// Timing loop against a model of the loop, with restarts cutting its updates
`timescale 1ns/1ps

module top_timing_loop_tb;

  localparam int UPDATE_SUBBAND = 457;
  localparam int OUT_DELAY = 5;
  localparam int MAX_ERRORS = 20;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic        restart = 1'b0;
  logic        enable = 1'b0;
  logic [9:0]  loop_gains = 10'h0C2;
  logic        tap_valid = 1'b0;
  logic [8:0]  tap_subband = '0;
  logic        out_valid = 1'b0;
  logic [15:0] out_data = '0;
  logic [8:0]  out_subband = '0;
  logic [15:0] fe_corr;
  logic        fe_corr_valid;
  logic        slip_req;
  logic        slip_dir;
  logic [15:0] slip_count;
  logic        busy;

  always #4.1665 clk = ~clk;

  top_timing_loop dut (.*);

  int errors = 0;
  int cycle = 0;

  task automatic fail(input string text);
    if (errors < MAX_ERRORS)
      $display("ERROR at cycle %0d: %s", cycle, text);
    errors++;
  endtask

  // Loop model, in the units of the plan
  int kp_shift = 2;
  int ki_shift = 6;
  int integrator = 0;
  int phase = 0;
  int update_count = 0;
  longint error_total = 0;
  longint level_total = 0;
  int model_slips = 0;

  function automatic int limit(input longint value, input longint low, input longint high);
    return int'((value < low) ? low : (value > high) ? high : value);
  endfunction

  // One completed update: returns the step and sets the slip
  function automatic int model_update(input longint e, input longint level, output logic slip,
                                      output logic direction);
    longint step;
    longint threshold;
    int proportional;
    slip = 1'b0;
    direction = 1'b0;
    if (update_count < 8) begin
      error_total += e;
      level_total += level;
      step = integrator;
      if (update_count == 7) begin
        threshold = (3 * level_total) >>> 6;
        if (error_total > threshold)
          step = integrator + 65536;
        else if (error_total < -threshold)
          step = integrator - 65536;
        update_count = (step == integrator) ? 10 : 8;
      end else begin
        update_count++;
      end
    end else if (update_count < 10) begin
      step = integrator;
      update_count++;
    end else begin
      proportional = limit(e >>> kp_shift, -16384, 16383);
      integrator = limit(integrator + ((e + ((longint'(1) << ki_shift) >>> 1)) >>> ki_shift), -8192, 8191);
      step = proportional + integrator;
    end
    if (step >= 32768) begin
      slip = 1'b1;
      direction = 1'b1;
    end else if (step < -32768) begin
      slip = 1'b1;
      direction = 1'b0;
    end
    if (slip)
      model_slips++;
    phase = (phase + int'(step)) & 16'hFFFF;
    return int'(step);
  endfunction

  function automatic void model_restart();
    update_count = 0;
    error_total = 0;
    level_total = 0;
  endfunction

  // Symbol values and their error and level
  logic signed [15:0] values [41:472];
  longint symbol_error;
  longint symbol_level;

  function automatic int sign_of(input logic signed [15:0] value);
    return (value >= 0) ? 1 : -1;
  endfunction

  function automatic void new_symbol();
    int amplitude;
    amplitude = 1 << $urandom_range(15, 8);
    foreach (values[k])
      values[k] = 16'(int'($urandom_range(2 * amplitude - 1)) - amplitude);
    symbol_error = 0;
    symbol_level = 0;
    for (int k = 42; k <= 105; k++) begin
      if (sign_of(values[k - 1]) == sign_of(values[k + 1]))
        symbol_error += sign_of(values[k]) * (longint'(values[k - 1]) - longint'(values[k + 1]));
      symbol_level += (values[k - 1] < 0) ? -longint'(values[k - 1]) : longint'(values[k - 1]);
    end
  endfunction

  // Updates whose subband 457 has passed and that have not yet pulsed
  longint pending_error [$];
  longint pending_level [$];
  int updates = 0;
  int cut_updates = 0;
  int slips = 0;
  int cut_pending = 0;

  // Outputs are taken at the edge that ends the cycle, a restart after the
  // pulse of that cycle, so an update that pulses with it has completed.
  always @(posedge clk) begin
    if (rst_n) begin
      cycle++;
      if (fe_corr_valid) begin
        if (pending_error.size() == 0) begin
          fail($sformatf("fe_corr_valid with no update pending (fe_corr %04h)", fe_corr));
        end else begin
          logic slip;
          logic direction;
          int step;
          step = model_update(pending_error.pop_front(), pending_level.pop_front(), slip, direction);
          updates++;
          if (fe_corr != 16'(phase))
            fail($sformatf("update %0d: fe_corr %04h, model %04h (step %0d, integrator %0d)", updates, fe_corr,
                           16'(phase), step, integrator));
          if (slip_req != slip || (slip && slip_dir != direction))
            fail($sformatf("update %0d: slip_req %0d slip_dir %0d, model %0d %0d", updates, slip_req, slip_dir,
                           slip, direction));
          if (slip_req)
            slips++;
          if (dut.integrator != 14'(integrator))
            fail($sformatf("update %0d: integrator %0d, model %0d", updates, dut.integrator, integrator));
          if (slip_count != 16'(model_slips))
            fail($sformatf("update %0d: slip_count %0d, model %0d", updates, slip_count, model_slips));
        end
      end else if (slip_req) begin
        fail("slip_req without fe_corr_valid");
      end
      if (tap_valid && tap_subband == 9'(UPDATE_SUBBAND) && !(start || restart)) begin
        pending_error.push_back(symbol_error);
        pending_level.push_back(symbol_level);
      end
      if (start || restart) begin
        cut_updates += pending_error.size();
        pending_error.delete();
        pending_level.delete();
        model_restart();
        if (start)
          model_slips = 0;
        cut_pending = 8;
      end else if (cut_pending > 0) begin
        cut_pending--;
        if (cut_pending == 0 && dut.integrator != 14'(integrator))
          fail($sformatf("integrator %0d after a restart, model %0d", dut.integrator, integrator));
      end
    end
  end

  // Combiner stand-in: subbands 41 to 472 at the first stage (tap) and
  // OUT_DELAY cycles later at the output, with random bubbles
  logic       line_valid [OUT_DELAY];
  logic [8:0] line_subband [OUT_DELAY];
  logic [15:0] line_data [OUT_DELAY];

  task automatic step_stream(input logic valid, input int subband, input logic restart_now, input logic start_now);
    @(negedge clk);
    restart = restart_now;
    start = start_now;
    tap_valid = valid;
    tap_subband = 9'(subband);
    out_valid = line_valid[OUT_DELAY - 1];
    out_subband = line_subband[OUT_DELAY - 1];
    out_data = line_data[OUT_DELAY - 1];
    for (int i = OUT_DELAY - 1; i > 0; i--) begin
      line_valid[i] = line_valid[i - 1];
      line_subband[i] = line_subband[i - 1];
      line_data[i] = line_data[i - 1];
    end
    line_valid[0] = valid;
    line_subband[0] = 9'(subband);
    line_data[0] = valid ? values[subband] : 16'h0;
  endtask

  task automatic idle_stream(input int cycles);
    repeat (cycles) step_stream(1'b0, 41, 1'b0, 1'b0);
  endtask

  // One symbol. With cut set, a restart (two cycles, as the top gives it)
  // or a start (one cycle) begins cut_offset cycles after the cycle with
  // subband 457 at the first stage, or with subband 457 + cut_offset there
  // for a negative offset. The rest of the symbol is then lost, as in the
  // combiner's flush.
  task automatic send_symbol(input logic cut, input int cut_offset, input logic cut_by_start);
    int k;
    int cycle_index;
    int update_index;
    int clear_cycles;
    logic cleared;
    new_symbol();
    k = 41;
    cycle_index = 0;
    update_index = -1;
    clear_cycles = 0;
    cleared = 1'b0;
    while (cut ? !cleared : k <= 472) begin
      logic valid;
      valid = (k <= 472) && ($urandom_range(9) != 0);
      if (valid && k == UPDATE_SUBBAND)
        update_index = cycle_index;
      if (cut && clear_cycles == 0
          && ((cut_offset < 0 && valid && k == UPDATE_SUBBAND + cut_offset)
              || (cut_offset >= 0 && update_index >= 0 && cycle_index == update_index + cut_offset)))
        clear_cycles = cut_by_start ? 1 : 2;
      step_stream(valid, k, clear_cycles > 0 && !cut_by_start, clear_cycles > 0 && cut_by_start);
      cycle_index++;
      if (valid)
        k++;
      if (clear_cycles > 0) begin
        clear_cycles--;
        cleared = (clear_cycles == 0);
      end
    end
    if (cut) begin
      for (int i = 0; i < OUT_DELAY; i++)
        line_valid[i] = 1'b0;
    end
  endtask

  initial begin
    int symbols;
    for (int i = 0; i < OUT_DELAY; i++) begin
      line_valid[i] = 1'b0;
      line_subband[i] = '0;
      line_data[i] = '0;
    end
    void'($urandom(7));
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    idle_stream(8);
    step_stream(1'b0, 41, 1'b0, 1'b1);
    idle_stream(20);

    // Restarts after 12 updates, in tracking, from before the update to
    // after its pulse; then cuts of the eighth update, which decides the
    // slip; then starts in tracking
    for (int pass = 0; pass < 3; pass++) begin
      int first_offset;
      int last_offset;
      first_offset = (pass == 1) ? 0 : (pass == 2) ? 1 : -2;
      last_offset = (pass == 1) ? 4 : (pass == 2) ? 3 : 6;
      for (int offset = first_offset; offset <= last_offset; offset++) begin
        symbols = (pass == 1) ? 7 : 12;
        for (int s = 0; s < symbols; s++) begin
          send_symbol(1'b0, 0, 1'b0);
          idle_stream($urandom_range(90, 20));
        end
        send_symbol(1'b1, offset, pass == 2);
        idle_stream($urandom_range(200, 30));
      end
    end

    // A few uncut symbols, so the last restart's state is used
    for (int s = 0; s < 12; s++) begin
      send_symbol(1'b0, 0, 1'b0);
      idle_stream($urandom_range(90, 20));
    end
    idle_stream(20);
    if (pending_error.size() != 0)
      fail($sformatf("%0d updates without fe_corr_valid", pending_error.size()));
    if (dut.integrator != 14'(integrator))
      fail($sformatf("integrator %0d at the end, model %0d", dut.integrator, integrator));

    $display("%0d updates checked, %0d cut by a restart or start, %0d slips, integrator %0d at the end",
             updates, cut_updates, slips, integrator);
    if (updates < 150 || cut_updates < 8 || slips < 2)
      fail("too few updates, cuts or slips for the check to mean anything");
    if (errors == 0)
      $display("PASS: timing loop updates and cut updates match the model");
    else
      $display("FAIL: timing loop, %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
