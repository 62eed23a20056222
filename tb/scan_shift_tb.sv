// Scan shift through every chain of a gate-level netlist, from an unknown state

`timescale 1ns/1ps

module scan_shift_tb;

  // LEVEL, CHAINS, LENGTH, LONGEST, TRACED, NOTE and UNCHAINED, from the trace
  `include "scan_chains.svh"

  localparam time PERIOD = 40ns;
  localparam int FLUSH = LONGEST + 4;
  localparam int MARKER = LONGEST + 16;
  localparam int CYCLES = FLUSH + MARKER + LONGEST + 1;

  // Each chain's marker is taken 20,000 steps further along one 20-bit
  // maximal-length sequence, so no chain's marker is found in another's.
  localparam int MARKER_SPACING = 20000;

  logic clock;
  logic scan_en;
  logic test_mode;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  scan_shift_dut dut (
    .clock(clock),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  bit   marker   [CHAINS][MARKER];
  bit   stimulus [CHAINS][CYCLES];
  logic observed [CHAINS][CYCLES];

  function automatic logic [19:0] lfsr_step(logic [19:0] state);
    return {state[18:0], state[19] ^ state[16]};
  endfunction

  // Stimulus: the 0011 flush, then the marker, then 0011 again
  task automatic build_stimulus();
    logic [19:0] state;
    for (int c = 0; c < CHAINS; c++) begin
      state = 20'h1;
      for (int step = 0; step < MARKER_SPACING * c; step++) begin
        state = lfsr_step(state);
      end
      for (int j = 0; j < MARKER; j++) begin
        marker[c][j] = state[0];
        state = lfsr_step(state);
      end
      for (int t = 0; t < CYCLES; t++) begin
        if (t >= FLUSH && t < FLUSH + MARKER) begin
          stimulus[c][t] = marker[c][t - FLUSH];
        end else begin
          stimulus[c][t] = (t % 4) >= 2;
        end
      end
    end
  endtask

  // Cycle t: sample scan_out, which holds the state after t rising edges,
  // drive scan_in, then raise the clock
  task automatic shift();
    for (int t = 0; t < CYCLES; t++) begin
      #(PERIOD / 4);
      for (int c = 0; c < CHAINS; c++) begin
        observed[c][t] = scan_out[c];
        scan_in[c] = stimulus[c][t];
      end
      #(PERIOD / 4);
      clock = 1'b1;
      #(PERIOD / 2);
      clock = 1'b0;
    end
  endtask

  // Delay after which the marker leaves the chain, or -1
  function automatic int marker_delay(int c, bit inverted);
    bit found;
    for (int delay = 0; FLUSH + delay + MARKER <= CYCLES; delay++) begin
      found = 1'b1;
      for (int j = 0; j < MARKER && found; j++) begin
        if (observed[c][FLUSH + delay + j] !== (marker[c][j] ^ inverted)) begin
          found = 1'b0;
        end
      end
      if (found) begin
        return delay;
      end
    end
    return -1;
  endfunction

  function automatic bit check_chain(int c);
    int length;
    int wrong;
    int unknown;
    int first_wrong;
    int delay;
    string line;
    length = LENGTH[c];
    wrong = 0;
    unknown = 0;
    first_wrong = -1;
    for (int t = length; t < CYCLES; t++) begin
      if (observed[c][t] !== stimulus[c][t - length]) begin
        wrong++;
        if ($isunknown(observed[c][t])) begin
          unknown++;
        end
        if (first_wrong < 0) begin
          first_wrong = t;
        end
      end
    end
    if (TRACED[c] && wrong == 0) begin
      $display("chain %0d: pass, %0d flops, the sequence leaves after exactly %0d cycles",
               c, length, length);
      return 1'b1;
    end

    line = $sformatf("chain %0d: FAIL, %0d flops traced", c, length);
    if (!TRACED[c]) begin
      line = {line, $sformatf(" (broken: %s)", NOTE[c])};
    end
    if (wrong == 0) begin
      line = {line, ", shift matches the traced length"};
    end else begin
      line = {line, $sformatf(", %0d of %0d bits wrong from cycle %0d, %0d unknown",
                              wrong, CYCLES - length, first_wrong, unknown)};
      delay = marker_delay(c, 1'b0);
      if (delay >= 0) begin
        line = {line, $sformatf(", marker out after %0d cycles", delay)};
      end else begin
        delay = marker_delay(c, 1'b1);
        if (delay >= 0) begin
          line = {line, $sformatf(", marker out inverted after %0d cycles", delay)};
        end else begin
          line = {line, ", marker not seen"};
        end
      end
    end
    $display("%s", line);
    return 1'b0;
  endfunction

  initial begin
    int passed;
    int failed;
    clock = 1'b0;
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;
    build_stimulus();
    shift();

    passed = 0;
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (check_chain(c)) begin
        passed++;
      end else begin
        failed++;
      end
    end
    if (UNCHAINED != "") begin
      $display("scan %s: FAIL, %s", LEVEL, UNCHAINED);
    end
    $display("scan %s: %0d chains, %0d passed, %0d failed, %0d cycles shifted",
             LEVEL, CHAINS, passed, failed, CYCLES);
    if (failed > 0 || UNCHAINED != "") begin
      $error("scan %s: FAIL", LEVEL);
    end else begin
      $display("scan %s: PASS", LEVEL);
    end
    $finish;
  end

endmodule
