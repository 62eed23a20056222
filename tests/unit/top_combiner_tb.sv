// Combiner and output stage against a direct model of the combiner sum
`timescale 1ns/1ps

module top_combiner_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [3:0]   sb_valid;
  logic [15:0]  sb_data [4];
  logic [8:0]   sb_subband;
  logic         sb_ready;
  logic         commit_req;
  logic [8:0]   commit_addr;
  logic [191:0] commit_data;
  logic         commit_done;
  logic         commit_busy;
  logic         drop;
  logic         restart = 1'b0;
  logic         flushing;
  logic         abandon;
  logic         pipe_has_last;
  logic         out_ready;
  logic         out_valid;
  logic [15:0]  out_data;
  logic [8:0]   out_subband;
  logic         out_last;
  logic         tap_valid;
  logic [8:0]   tap_subband;
  logic [15:0]  tap_previous;
  logic         tap_centre_negative;
  logic [15:0]  tap_next;
  logic         sv_valid;
  logic [15:0]  sv_data;
  logic [8:0]   sv_subband;
  logic         sv_last;
  logic         sv_ready;
  logic         comb_busy;
  logic         out_busy;

  always #4.1665 clk = ~clk;

  top_combiner u_comb (.*, .busy(comb_busy));

  top_output_stage u_out (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (out_valid),
    .in_data       (out_data),
    .in_subband    (out_subband),
    .in_last       (out_last),
    .in_ready      (out_ready),
    .flush         (flushing),
    .abandon       (abandon),
    .pipe_has_last (pipe_has_last),
    .sv_valid      (sv_valid),
    .sv_data       (sv_data),
    .sv_subband    (sv_subband),
    .sv_last       (sv_last),
    .sv_ready      (sv_ready),
    .busy          (out_busy)
  );

  // Reference data
  logic [191:0] weights [512];
  logic [191:0] weights_old [512];
  logic signed [15:0] values [2][4][512];
  int sent_symbols = 0;
  int done_symbols = 0;
  int errors = 0;
  int checked = 0;
  int expected_subband = 41;
  int either_checked = 0;
  int stall_percent = 0;
  int ends = 0;
  logic ready_random = 1'b1;
  logic hold_last = 1'b0;

  function automatic logic [15:0] reference(input int k, input logic [191:0] w);
    longint sum = 0;
    longint rounded;
    for (int d = 0; d < 3; d++) begin
      for (int p = 0; p < 4; p++) begin
        sum += longint'($signed(w[64*d + 16*p +: 16])) * longint'(values[done_symbols % 2][p][k - 1 + d]);
      end
    end
    rounded = (sum + 8192) >>> 14;
    if (rounded > 32767) rounded = 32767;
    if (rounded < -32768) rounded = -32768;
    return 16'(rounded);
  endfunction

  // Output checker
  always @(posedge clk) begin
    if (rst_n && sv_valid && sv_ready && sv_subband == 0) begin
      // End of a dropped symbol
      if (!sv_last || sv_data != 0 || expected_subband == 41) begin
        $error("end transfer with sv_last %0b, sv_data %0d, after subband %0d", sv_last, sv_data,
               expected_subband - 1);
        errors++;
      end
      ends++;
      expected_subband = 41;
    end else if (rst_n && sv_valid && sv_ready) begin
      logic [15:0] expected_new;
      logic [15:0] expected_old;
      expected_new = reference(int'(sv_subband), weights[sv_subband]);
      expected_old = reference(int'(sv_subband), weights_old[sv_subband]);
      if (int'(sv_subband) != expected_subband) begin
        $error("subband %0d, expected %0d", sv_subband, expected_subband);
        errors++;
      end
      if (sv_data != expected_new && sv_data != expected_old) begin
        $error("subband %0d: got %0d, expected %0d (or old %0d)", sv_subband,
               $signed(sv_data), $signed(expected_new), $signed(expected_old));
        errors++;
        for (int d = 0; d < 3; d++) for (int p = 0; p < 4; p++)
          $display("d%0d p%0d w=%0d x=%0d", d, p, $signed(weights[sv_subband][64*d+16*p +: 16]), values[done_symbols % 2][p][int'(sv_subband)-1+d]);
      end
      if (expected_new != expected_old) either_checked++;
      if (sv_last != (sv_subband == 472)) begin
        $error("sv_last wrong at %0d", sv_subband);
        errors++;
      end
      checked++;
      expected_subband = (sv_subband == 472) ? 41 : int'(sv_subband) + 1;
      if (sv_subband == 472) done_symbols++;
    end
  end

  // Commits written in the read of their own subband, whose values then take
  // the weights from the commit
  int in_place = 0;
  always @(posedge clk) begin
    if (u_comb.take && u_comb.mem_we)
      in_place++;
  end

  // sv_valid must hold with its data until the transfer, drops included
  logic        held_valid = 1'b0;
  logic [25:0] held_word;
  always @(posedge clk) begin
    if (held_valid && !(sv_valid && {sv_data, sv_subband, sv_last} == held_word)) begin
      $error("sv_valid or data changed before the transfer");
      errors++;
    end
    held_valid <= sv_valid && !sv_ready;
    held_word <= {sv_data, sv_subband, sv_last};
  end

  // Random stalls, and a hold of every last subband while hold_last is set
  always @(posedge clk) begin
    ready_random <= ($urandom_range(99) >= stall_percent);
  end

  assign sv_ready = ready_random && !(hold_last && sv_valid && sv_last);

  // Extreme values now and then, to reach the saturation
  function automatic logic [15:0] random_value();
    case ($urandom_range(9))
      0: return 16'h7FFF;
      1: return 16'h8000;
      default: return 16'($urandom);
    endcase
  endfunction

  function automatic logic [191:0] random_weights();
    logic [191:0] w;
    for (int i = 0; i < 12; i++) w[16*i +: 16] = random_value();
    return w;
  endfunction

  // Stimulus is driven on the falling edge, so it never races the design
  task automatic commit(input int k, input logic [191:0] w);
    @(negedge clk);
    commit_addr = 9'(k);
    commit_data = w;
    commit_req = 1'b1;
    @(negedge clk);
    while (!commit_done) @(negedge clk);
    weights_old[k] = weights[k];
    weights[k] = w;
    commit_req = 1'b0;
  endtask

  // One symbol, all four streams in lockstep, with random gaps
  task automatic send_symbol(input int gap_percent);
    int slot;
    slot = sent_symbols % 2;
    sent_symbols++;
    for (int k = 40; k <= 473; k++) begin
      for (int p = 0; p < 4; p++) values[slot][p][k] = $signed(random_value());
    end
    for (int k = 40; k <= 473; k++) begin
      @(negedge clk);
      while ($urandom_range(99) < gap_percent) begin
        sb_valid = 4'($urandom) & 4'b0111;
        @(negedge clk);
      end
      sb_valid = 4'hF;
      sb_subband = 9'(k);
      for (int p = 0; p < 4; p++) sb_data[p] = values[slot][p][k];
      #1;
      while (!sb_ready) begin
        @(negedge clk);
        #1;
      end
    end
    @(negedge clk);
    sb_valid = '0;
  endtask

  // Overrun from the partitions: the subband stream falls without a transfer
  task automatic drop_symbol();
    @(negedge clk);
    sb_valid = '0;
    drop = 1'b1;
    @(negedge clk);
    drop = 1'b0;
  endtask

  task automatic expect_ends(input int count, input string name);
    $display("drop with %s: %0d end transfers so far", name, ends);
    if (ends != count) begin
      $error("drop with %s: %0d end transfers, expected %0d", name, ends, count);
      errors++;
    end
  endtask

  // A firmware writer that commits new weights while symbols stream
  bit firmware_running = 0;
  initial begin
    forever begin
      wait (firmware_running);
      while (firmware_running) begin
        int k;
        k = $urandom_range(472, 41);
        repeat ($urandom_range(40, 5)) @(posedge clk);
        commit(k, random_weights());
      end
    end
  end

  initial begin
    sb_valid = '0;
    sb_subband = '0;
    for (int p = 0; p < 4; p++) sb_data[p] = '0;
    commit_req = 1'b0;
    commit_addr = '0;
    commit_data = '0;
    drop = 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    for (int k = 41; k <= 472; k++) commit(k, random_weights());
    for (int k = 41; k <= 472; k++) weights_old[k] = weights[k];

    // Steady stream, then gaps and output stalls, then commits in flight
    stall_percent = 0;
    send_symbol(0);
    send_symbol(0);
    stall_percent = 30;
    send_symbol(20);
    stall_percent = 60;
    send_symbol(5);
    firmware_running = 1;
    stall_percent = 10;
    send_symbol(10);
    send_symbol(0);
    firmware_running = 0;
    repeat (100) @(posedge clk);

    // Commits while symbols stream with no gap or stall, so that each is
    // written in the read of its own subband or after the readout
    stall_percent = 0;
    firmware_running = 1;
    send_symbol(0);
    send_symbol(0);
    send_symbol(0);
    firmware_running = 0;
    repeat (100) @(posedge clk);

    // Drop with a value waiting on sv_*: the value is taken, then the end
    stall_percent = 0;
    fork
      send_symbol(0);
    join_none
    repeat (150) @(posedge clk);
    stall_percent = 100;
    repeat (150) @(posedge clk);
    disable fork;
    drop_symbol();
    repeat (3) @(posedge clk);
    stall_percent = 0;
    repeat (20) @(posedge clk);
    expect_ends(1, "a value waiting");
    done_symbols = sent_symbols;
    send_symbol(0);

    // Drop while values flow with random stalls
    stall_percent = 30;
    fork
      send_symbol(0);
    join_none
    repeat (200) @(posedge clk);
    disable fork;
    drop_symbol();
    repeat (30) @(posedge clk);
    expect_ends(2, "values flowing");
    done_symbols = sent_symbols;
    stall_percent = 0;
    send_symbol(0);
    repeat (20) @(posedge clk);

    // Drop of a symbol that never reached sv_*: the last subband before it
    // waits on sv_* while the first values of the next fill the pipeline
    hold_last = 1'b1;
    send_symbol(0);
    wait (sv_valid && sv_last);
    fork
      send_symbol(0);
    join_none
    repeat (40) @(posedge clk);
    disable fork;
    drop_symbol();
    repeat (5) @(posedge clk);
    hold_last = 1'b0;
    repeat (20) @(posedge clk);
    expect_ends(2, "no value of the dropped symbol on sv_*");
    done_symbols = sent_symbols;
    send_symbol(0);
    repeat (50) @(posedge clk);

    if (checked < 9 * 432 || done_symbols != sent_symbols || errors != 0 || ends != 2 || in_place == 0) begin
      $error("FAIL: %0d values checked, %0d end transfers, %0d errors, %0d commits in the read of their subband",
             checked, ends, errors, in_place);
    end else begin
      $display("PASS: %0d values checked (%0d where the weights changed, %0d commits in the read of their subband), no errors",
               checked, either_checked, in_place);
    end
    $finish;
  end

endmodule
