// Natural-order readout of words 20 to 236, two subbands a word
//
// A ready slot is read word by word into a four-word queue, and the output
// register sends the low half (subband 2m) and then the high half (2m+1).
// A drop check on the slot being read ends the readout at once: the queue and
// the reads in flight are discarded, sb_valid falls and the overrun pulse
// comes in the same cycle.

module fbank_readout (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  input  logic [1:0]  slot_ready,

  output logic        rd_req,
  output logic [8:0]  rd_addr,
  input  logic        rd_grant,
  input  logic        ret_valid,
  input  logic [31:0] ret_data,

  output logic        sb_valid,
  input  logic        sb_ready,
  output logic [15:0] sb_data,
  output logic [8:0]  sb_subband,
  output logic        sb_last,

  input  logic        drop_check,
  input  logic        drop_check_slot,

  output logic        active,
  output logic        slot,
  output logic [7:0]  next_word,
  output logic        finish,
  output logic        kill,
  output logic        overrun
);

  localparam logic [7:0] FIRST_WORD = 8'd20;
  localparam logic [7:0] LAST_WORD = 8'd236;
  localparam logic [8:0] FIRST_SUBBAND = 9'd40;
  localparam logic [8:0] LAST_SUBBAND = 9'd473;
  localparam int QUEUE_DEPTH = 4;

  logic [31:0] queue [QUEUE_DEPTH];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic [2:0]  in_flight;
  logic        high_half;
  logic [8:0]  next_subband;

  logic        start;
  logic        last_transfer;
  logic        load;
  logic        queue_pop;
  logic        queue_push;

  function automatic logic [1:0] wrap_next(input logic [1:0] index);
    return (index == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : index + 2'd1;
  endfunction

  assign start = !active && (slot_ready != 2'b00);
  assign last_transfer = sb_valid && sb_ready && sb_last;
  assign kill = drop_check && active && (drop_check_slot == slot) && !last_transfer;
  assign finish = last_transfer || kill;

  // Reads, with room kept for every word in flight
  assign rd_req = active && !kill && (next_word <= LAST_WORD)
                && (queue_count + in_flight < 3'(QUEUE_DEPTH));
  assign rd_addr = {slot, next_word};

  assign queue_push = ret_valid && !kill;
  assign load = active && !kill && (queue_count != 3'd0) && (!sb_valid || sb_ready);
  assign queue_pop = load && high_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      slot <= 1'b0;
      next_word <= FIRST_WORD;
      next_subband <= FIRST_SUBBAND;
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      in_flight <= '0;
      high_half <= 1'b0;
      sb_valid <= 1'b0;
      sb_subband <= '0;
      sb_last <= 1'b0;
      overrun <= 1'b0;
    end else if (clear) begin
      active <= 1'b0;
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      in_flight <= '0;
      high_half <= 1'b0;
      sb_valid <= 1'b0;
      sb_last <= 1'b0;
      overrun <= 1'b0;
    end else begin
      overrun <= kill;
      if (start) begin
        active <= 1'b1;
        slot <= slot_ready[0] ? 1'b0 : 1'b1;
        next_word <= FIRST_WORD;
        next_subband <= FIRST_SUBBAND;
        high_half <= 1'b0;
      end else if (finish) begin
        active <= 1'b0;
      end

      if (kill) begin
        queue_head <= '0;
        queue_tail <= '0;
        queue_count <= '0;
        in_flight <= '0;
        sb_valid <= 1'b0;
      end else begin
        if (rd_req && rd_grant) begin
          next_word <= next_word + 8'd1;
        end
        in_flight <= in_flight + 3'(rd_req && rd_grant) - 3'(ret_valid);
        if (queue_push) begin
          queue_tail <= wrap_next(queue_tail);
        end
        if (queue_pop) begin
          queue_head <= wrap_next(queue_head);
        end
        queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
        if (load) begin
          sb_valid <= 1'b1;
          sb_subband <= next_subband;
          sb_last <= (next_subband == LAST_SUBBAND);
          next_subband <= next_subband + 9'd1;
          high_half <= !high_half;
        end else if (sb_valid && sb_ready) begin
          sb_valid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_tail] <= ret_data;
    end
    if (load) begin
      sb_data <= high_half ? queue[queue_head][31:16] : queue[queue_head][15:0];
    end
  end

  // The slot being read stays ready until the readout ends
  assert property (@(posedge clk) disable iff (!rst_n || clear) !(active && !slot_ready[slot]));
  assert property (@(posedge clk) disable iff (!rst_n || clear) !(ret_valid && !active));

endmodule
