// Pass sequencer around the 16-point engine
//
// Pass 1 of a slot starts with its join. Its transforms run by class pair in the order
// 0, 1, 14, 15, 2, 3, 12, 13 to 8, 9, and a transform reads its row (words 16 n2 to
// 16 n2 + 15) once the join has written all 64 values of its pair. Pass 2 follows with the
// transforms 0, 15, 1, 14 to 7, 8, transform k1 reading words 16 n2 + k1, each read
// waiting until pass 1 has written its word. Reads land in a six-word queue in front of
// the engine, which runs empty frames to drain when no frame is queued. Engine results
// become write jobs, each placed by a count of the symbol's finished result frames, since
// results leave in read order and a symbol starts only with the engine empty. After the last
// pass-2 result, sixteen flush jobs write out the held mirrored words.

module fbank_pass (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  input  logic        done_join,
  output logic        start,
  output logic        start_slot,

  output logic        rd_req,
  output logic [8:0]  rd_addr,
  input  logic        rd_grant,
  input  logic        ret_valid,
  input  logic [31:0] ret_data,

  output logic        job_req,
  output logic [1:0]  job_mode,
  output logic        job_slot,
  output logic [7:0]  job_word,
  output logic        job_write,
  output logic [31:0] job_data,
  output logic [11:0] job_angle,
  input  logic        job_grant,

  input  logic        done_pass1,
  input  logic        done_pass2,
  input  logic        done_slot,
  output logic        pass_done,
  output logic        pass_done_slot,
  output logic        idle
);

  localparam int QUEUE_DEPTH = 6;

  // Read side
  logic       reading;
  logic       read_slot;
  logic       read_pass;
  logic [3:0] read_frame;
  logic [3:0] read_index;
  logic [3:0] read_column;
  logic [8:0] pass1_written;
  logic       column_written;
  logic       pair_joined;
  logic [3:0] read_row;
  logic       read_fire;

  // Join progress per slot, and the slots whose passes have started
  logic [8:0] joined [2];
  logic [1:0] running;

  // Input queue
  logic [31:0] queue_data [QUEUE_DEPTH];
  logic [31:0] head_data;
  logic [2:0]  queue_head;
  logic [2:0]  queue_tail;
  logic [2:0]  queue_count;
  logic [2:0]  in_flight;
  logic        queue_pop;

  // Engine
  logic        advance;
  logic        engine_real;
  logic [3:0]  phase;
  logic        frame_real;
  logic        holding;
  logic        out_valid;
  logic [3:0]  out_index;
  logic [31:0] out_data;
  logic        engine_can_move;
  logic        reads_due;

  // Output side
  logic [4:0]  result_frame;
  logic        out_pass;
  logic [3:0]  out_frame;
  logic        out_slot;
  logic [2:0]  pair;
  logic        second;
  logic [3:0]  column;
  logic [7:0]  twiddle_product;
  logic        flushing;
  logic [3:0]  flush_index;
  logic        flush_slot;
  logic        engine_taken;
  logic [7:0]  pass2_written;

  function automatic logic [2:0] wrap_next(input logic [2:0] index);
    return (index == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : index + 3'd1;
  endfunction

  // Pass-1 step q runs row {q[1], q[3:2] or its complement, q[0]}; position() is its inverse
  function automatic logic [3:0] pass1_row(input logic [3:0] step);
    return {step[1], step[3:2] ^ {2{step[1]}}, step[0]};
  endfunction

  function automatic logic [3:0] pass1_position(input logic [3:0] row);
    return {row[2:1] ^ {2{row[3]}}, row[3], row[0]};
  endfunction

  // Symbol start, as soon as the join of a slot has written its first value. The engine must
  // be empty first: it drains its last frame only while no reads are due, so a new symbol
  // waiting for its first pair would otherwise hold back the previous symbol's last results.
  always_comb begin
    start = 1'b0;
    start_slot = 1'b0;
    if (!reading && !holding && queue_count == 3'd0 && in_flight == 3'd0 && !clear) begin
      if (joined[0] != 9'd0 && !running[0]) begin
        start = 1'b1;
      end else if (joined[1] != 9'd0 && !running[1]) begin
        start = 1'b1;
        start_slot = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      joined[0] <= '0;
      joined[1] <= '0;
      running <= '0;
    end else if (clear) begin
      joined[0] <= '0;
      joined[1] <= '0;
      running <= '0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (pass_done && pass_done_slot == 1'(slot)) begin
          joined[slot] <= '0;
          running[slot] <= 1'b0;
        end else begin
          if (done_join && done_slot == 1'(slot)) begin
            joined[slot] <= joined[slot] + 9'd1;
          end
          if (start && start_slot == 1'(slot)) begin
            running[slot] <= 1'b1;
          end
        end
      end
    end
  end

  // Read addresses. A pass-1 row waits for the 64 join writes of its pair, and a pass-2 read
  // of word 16 n2 + k1 for pass-1 write number 16 position(n2) + position of k1 in the engine.
  assign read_row = pass1_row(read_frame);
  assign pair_joined = (joined[read_slot][8:6] > {1'b0, read_frame[3:2]});
  assign read_column = read_frame[0] ? 4'd15 - {1'b0, read_frame[3:1]} : {1'b0, read_frame[3:1]};
  assign column_written = (pass1_written > {1'b0, pass1_position(read_index), read_column[1:0], read_column[3:2]});
  assign rd_req = reading && (read_pass ? column_written : pair_joined)
                && (4'(queue_count) + 4'(in_flight) < 4'(QUEUE_DEPTH));
  assign rd_addr = read_pass ? {read_slot, read_index, read_column} : {read_slot, read_row, read_index};
  assign read_fire = rd_req && rd_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_slot <= 1'b0;
      read_pass <= 1'b0;
      read_frame <= '0;
      read_index <= '0;
      pass1_written <= '0;
    end else if (clear) begin
      reading <= 1'b0;
    end else begin
      if (start) begin
        reading <= 1'b1;
        read_slot <= start_slot;
        read_pass <= 1'b0;
        read_frame <= '0;
        read_index <= '0;
        pass1_written <= '0;
      end else begin
        if (done_pass1) begin
          pass1_written <= pass1_written + 9'd1;
        end
        if (read_fire) begin
          read_index <= read_index + 4'd1;
          if (read_index == 4'd15) begin
            read_frame <= read_frame + 4'd1;
            if (read_frame == 4'd15) begin
              read_pass <= 1'b1;
              reading <= !read_pass;
            end
          end
        end
      end
    end
  end

  // Input queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      in_flight <= '0;
    end else if (clear) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      in_flight <= '0;
    end else begin
      if (ret_valid) begin
        queue_tail <= wrap_next(queue_tail);
      end
      if (queue_pop) begin
        queue_head <= wrap_next(queue_head);
      end
      queue_count <= queue_count + 3'(ret_valid) - 3'(queue_pop);
      in_flight <= in_flight + 3'(read_fire) - 3'(ret_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (ret_valid) begin
      queue_data[queue_tail] <= ret_data;
    end
  end

  // Head entry; the pointers never reach 6 or 7
  always_comb begin
    head_data = queue_data[0];
    for (int i = 1; i < QUEUE_DEPTH; i++) begin
      if (queue_head == 3'(i)) begin
        head_data = queue_data[i];
      end
    end
  end

  // Engine: a frame starts at phase 0 with a queued word. It runs empty frames to push
  // results out only when no more reads are due, since an empty frame costs 16 cycles.
  assign reads_due = reading || (in_flight != 3'd0);
  assign engine_real = (phase == 4'd0) ? (queue_count != 3'd0) : frame_real;
  assign engine_can_move = !clear
                         && ((phase != 4'd0) || (queue_count != 3'd0) || (holding && !reads_due))
                         && (!engine_real || queue_count != 3'd0);
  assign engine_taken = job_grant && !flushing;
  assign advance = engine_can_move && (!out_valid || engine_taken);
  assign queue_pop = advance && engine_real;

  fbank_fft16 u_engine (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (clear),
    .advance    (advance),
    .in_real    (queue_count != 3'd0),
    .in_data    (head_data),
    .phase      (phase),
    .frame_real (frame_real),
    .holding    (holding),
    .out_valid  (out_valid),
    .out_index  (out_index),
    .out_data   (out_data)
  );

  // Result frames of the symbol, pass 1 then pass 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_frame <= '0;
    end else if (clear || start) begin
      result_frame <= '0;
    end else if (advance && out_valid && out_index == 4'd15) begin
      result_frame <= result_frame + 5'd1;
    end
  end

  // The count places a result only if no frame of the previous symbol is left when a symbol
  // starts, and if no result leaves before its frame has been read
  assert property (@(posedge clk) disable iff (!rst_n || clear)
    start |-> !holding && queue_count == 3'd0 && in_flight == 3'd0);
  assert property (@(posedge clk) disable iff (!rst_n || clear)
    out_valid |-> !reading || result_frame < {read_pass, read_frame});

  // Write jobs from engine results
  assign out_pass = result_frame[4];
  assign out_frame = result_frame[4] ? result_frame[3:0] : pass1_row(result_frame[3:0]);
  assign out_slot = read_slot;
  assign pair = out_frame[3:1];
  assign second = out_frame[0];
  assign column = second ? 4'd15 - {1'b0, pair} : {1'b0, pair};
  assign twiddle_product = out_frame * out_index;

  always_comb begin
    job_req = 1'b0;
    job_mode = 2'd0;
    job_slot = out_slot;
    job_word = {out_frame, out_index};
    job_write = 1'b1;
    job_data = out_data;
    job_angle = {twiddle_product, 4'd0};
    if (flushing) begin
      job_req = 1'b1;
      job_mode = 2'd3;
      job_slot = flush_slot;
      job_word = {flush_index, 4'd7};
    end else if (out_pass) begin
      job_req = out_valid && engine_can_move;
      job_angle = {2'd0, out_index, column, 2'd0};
      if (second) begin
        job_mode = 2'd2;
        job_word = {out_index, column};
      end else begin
        job_mode = 2'd1;
        job_word = {out_index, column - 4'd1};
        job_write = (pair != 3'd0);
      end
    end else begin
      job_req = out_valid && engine_can_move;
    end
  end

  // Flush after the last result of pass 2, whose index comes last in the engine's order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flushing <= 1'b0;
      flush_index <= '0;
      flush_slot <= 1'b0;
    end else if (clear) begin
      flushing <= 1'b0;
    end else if (flushing) begin
      if (job_grant) begin
        flush_index <= flush_index + 4'd1;
        flushing <= (flush_index != 4'd15);
      end
    end else if (engine_taken && out_pass && out_frame == 4'd15 && out_index == 4'd15) begin
      flushing <= 1'b1;
      flush_index <= '0;
      flush_slot <= out_slot;
    end
  end

  // Pass 2 of a symbol ends with its 256th write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass2_written <= '0;
    end else if (clear) begin
      pass2_written <= '0;
    end else if (done_pass2) begin
      pass2_written <= pass2_written + 8'd1;
    end
  end

  assign pass_done = done_pass2 && (pass2_written == 8'd255);

  // A pass-1 row is overwritten in place only after its pair has been joined, so no stash
  // word that a later join reads is lost
  assert property (@(posedge clk) disable iff (!rst_n || clear)
    !(job_grant && job_mode == 2'd0 && !flushing
      && joined[job_slot][8:6] <= {1'b0, out_frame[2:1] ^ {2{out_frame[3]}}}));
  assign pass_done_slot = done_slot;
  assign idle = !reading && (queue_count == 3'd0) && (in_flight == 3'd0) && !holding && !flushing
              && (pass2_written == 8'd0);

endmodule
