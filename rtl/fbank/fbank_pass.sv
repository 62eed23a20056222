// Pass sequencer around the 16-point engine
//
// A filled slot runs pass 1 (transform n2 reads words 16 n2 to 16 n2 + 15)
// and then pass 2 (transforms in the order 0, 15, 1, 14 to 7, 8, transform k1
// reading words 16 n2 + k1). Reads land in a six-word queue in front of the
// engine. A pass-2 read waits until pass 1 has written its word, which the
// engine always produces earlier in its own order, so this never waits on the
// engine itself. The engine runs empty frames to drain when no frame is
// queued. Engine results become write jobs; after the last pass-2 result,
// sixteen flush jobs write out the held mirrored words.

module fbank_pass (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  input  logic [1:0]  slot_filled,
  input  logic [1:0]  slot_busy,
  output logic        start,
  output logic        start_slot,

  output logic        rd_req,
  output logic [8:0]  rd_addr,
  output logic [5:0]  rd_tag,
  input  logic        rd_grant,
  input  logic        ret_valid,
  input  logic [5:0]  ret_tag,
  input  logic [31:0] ret_data,

  output logic        job_req,
  output logic [1:0]  job_mode,
  output logic        job_slot,
  output logic [7:0]  job_word,
  output logic        job_write,
  output logic [31:0] job_data,
  output logic [11:0] job_angle,
  output logic [3:0]  job_held,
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
  logic       read_fire;

  // Input queue
  logic [31:0] queue_data [QUEUE_DEPTH];
  logic [5:0]  queue_tag [QUEUE_DEPTH];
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
  logic [5:0]  out_tag;
  logic [3:0]  out_index;
  logic [31:0] out_data;
  logic        engine_can_move;
  logic        reads_due;

  // Output side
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
  logic [8:0]  pass2_written;

  function automatic logic [2:0] wrap_next(input logic [2:0] index);
    return (index == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : index + 3'd1;
  endfunction

  // Symbol start
  always_comb begin
    start = 1'b0;
    start_slot = 1'b0;
    if (!reading && !clear) begin
      if (slot_filled[0] && !slot_busy[0]) begin
        start = 1'b1;
      end else if (slot_filled[1] && !slot_busy[1]) begin
        start = 1'b1;
        start_slot = 1'b1;
      end
    end
  end

  // Read addresses; a pass-2 read of word 16 n2 + k1 needs pass-1 write number 16 n2 + position(k1)
  assign read_column = read_frame[0] ? 4'd15 - {1'b0, read_frame[3:1]} : {1'b0, read_frame[3:1]};
  assign column_written = (pass1_written > {1'b0, read_index, read_column[1:0], read_column[3:2]});
  assign rd_req = reading && (!read_pass || column_written)
                && (4'(queue_count) + 4'(in_flight) < 4'(QUEUE_DEPTH));
  assign rd_addr = read_pass ? {read_slot, read_index, read_column} : {read_slot, read_frame, read_index};
  assign rd_tag = {read_pass, read_frame, read_slot};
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
      queue_tag[queue_tail] <= ret_tag;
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

  fbank_fft16 #(.TAG_WIDTH(6)) u_engine (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (clear),
    .advance    (advance),
    .in_real    (queue_count != 3'd0),
    .in_tag     (queue_tag[queue_head]),
    .in_data    (queue_data[queue_head]),
    .phase      (phase),
    .frame_real (frame_real),
    .holding    (holding),
    .out_valid  (out_valid),
    .out_tag    (out_tag),
    .out_index  (out_index),
    .out_data   (out_data)
  );

  // Write jobs from engine results; out_tag is {pass, frame, slot}
  assign out_pass = out_tag[5];
  assign out_frame = out_tag[4:1];
  assign out_slot = out_tag[0];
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
    job_held = out_index;
    if (flushing) begin
      job_req = 1'b1;
      job_mode = 2'd3;
      job_slot = flush_slot;
      job_word = {flush_index, 4'd7};
      job_held = flush_index;
    end else if (out_pass) begin
      job_req = out_valid && engine_can_move;
      job_angle = {2'd0, out_index, column, 2'd0};
      if (second) begin
        job_mode = 2'd2;
        job_word = {out_index, column};
        job_held = 4'd15 - out_index;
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
      pass2_written <= (pass2_written == 9'd255) ? 9'd0 : pass2_written + 9'd1;
    end
  end

  assign pass_done = done_pass2 && (pass2_written == 9'd255);
  assign pass_done_slot = done_slot;
  assign idle = !reading && (queue_count == 3'd0) && (in_flight == 3'd0) && !holding && !flushing
              && (pass2_written == 9'd0);

endmodule
