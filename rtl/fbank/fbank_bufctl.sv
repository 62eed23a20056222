// Transform buffer port arbitration and slot ownership
//
// Both ports are granted every cycle by fixed priority. Port B (reads): join,
// then readout, then the passes. Port A (writes, through the shared
// multiplier): stash and join, then the passes. The join and the stash pace
// the window lanes and must finish the early half before the next symbol's
// samples overwrite its oldest quarter, and the readout paces the subband
// stream, so the passes take the cycles left over, except that the passes of
// one symbol and the join of the next take turns on port A. A write into a
// slot whose previous symbol still waits for or runs its readout is held until
// the readout has read that word, and a stash also waits while the slot's
// previous symbol is still in the passes. The passes of a slot start with its
// join.

module fbank_bufctl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  // Read requests
  input  logic        join_rd_req,
  input  logic [8:0]  join_rd_addr,
  input  logic [1:0]  join_rd_tag,
  output logic        join_rd_grant,
  input  logic        readout_rd_req,
  input  logic [8:0]  readout_rd_addr,
  output logic        readout_rd_grant,
  input  logic        pass_rd_req,
  input  logic [8:0]  pass_rd_addr,
  output logic        pass_rd_grant,
  input  logic        readout_kill,

  // Read port and returned data
  output logic        rd_ce,
  output logic [8:0]  rd_addr,
  input  logic [31:0] rd_data,
  output logic [31:0] ret_data,
  output logic        ret_join,
  output logic        ret_readout,
  output logic        ret_pass,
  output logic [1:0]  ret_tag,

  // Write requests
  input  logic        join_job_req,
  input  logic        join_job_stash,
  input  logic        join_job_slot,
  input  logic [7:0]  join_job_word,
  output logic        join_job_grant,
  input  logic        pass_job_req,
  input  logic        pass_job_slot,
  input  logic [7:0]  pass_job_word,
  input  logic        pass_job_write,
  output logic        pass_job_grant,

  // Ownership events
  input  logic        group_accept,
  input  logic        group_slot,
  input  logic        join_done,
  input  logic        join_done_slot,
  input  logic        join_deliver,
  input  logic        drop_check,
  input  logic        drop_check_slot,
  output logic        drop_overrun,
  input  logic        abandon,
  input  logic        abandon_slot,
  input  logic        pass_start,
  input  logic        pass_start_slot,
  input  logic        pass_done,
  input  logic        pass_done_slot,
  input  logic        readout_active,
  input  logic        readout_slot,
  input  logic [7:0]  readout_word,
  input  logic        readout_end,
  input  logic        readout_end_slot,

  output logic [1:0]  slot_ready,
  output logic        owned
);

  localparam logic [1:0] FROM_NONE = 2'd0;
  localparam logic [1:0] FROM_JOIN = 2'd1;
  localparam logic [1:0] FROM_READOUT = 2'd2;
  localparam logic [1:0] FROM_PASS = 2'd3;

  logic [1:0] filling;
  logic [1:0] filled;
  logic [1:0] passing;
  logic [1:0] ready;
  logic [1:0] deliver;

  logic [1:0] source_1;
  logic [1:0] source_2;
  logic [1:0] source_3;
  logic [1:0] tag_1;
  logic [1:0] tag_2;
  logic       fill_allowed;
  logic       pass_allowed;
  logic       join_yields;
  logic       contest;
  logic       pass_turn;
  logic       drop_waiting;

  // Read arbitration
  assign join_rd_grant = join_rd_req;
  assign readout_rd_grant = readout_rd_req && !join_rd_req;
  assign pass_rd_grant = pass_rd_req && !join_rd_req && !readout_rd_req;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_ce <= 1'b0;
      rd_addr <= '0;
    end else begin
      rd_ce <= !clear && (join_rd_req || readout_rd_req || pass_rd_req);
      if (join_rd_req) begin
        rd_addr <= join_rd_addr;
      end else if (readout_rd_req) begin
        rd_addr <= readout_rd_addr;
      end else if (pass_rd_req) begin
        rd_addr <= pass_rd_addr;
      end
    end
  end

  // Requesters and the join's tags follow each read to its data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      source_1 <= FROM_NONE;
      source_2 <= FROM_NONE;
      source_3 <= FROM_NONE;
      tag_1 <= '0;
      tag_2 <= '0;
      ret_tag <= '0;
    end else if (clear) begin
      source_1 <= FROM_NONE;
      source_2 <= FROM_NONE;
      source_3 <= FROM_NONE;
    end else begin
      if (join_rd_grant) begin
        source_1 <= FROM_JOIN;
        tag_1 <= join_rd_tag;
      end else if (readout_rd_grant) begin
        source_1 <= readout_kill ? FROM_NONE : FROM_READOUT;
      end else if (pass_rd_grant) begin
        source_1 <= FROM_PASS;
      end else begin
        source_1 <= FROM_NONE;
      end
      source_2 <= (readout_kill && source_1 == FROM_READOUT) ? FROM_NONE : source_1;
      source_3 <= (readout_kill && source_2 == FROM_READOUT) ? FROM_NONE : source_2;
      tag_2 <= tag_1;
      ret_tag <= tag_2;
    end
  end

  always_ff @(posedge clk) begin
    ret_data <= rd_data;
  end

  assign ret_join = (source_3 == FROM_JOIN);
  assign ret_readout = (source_3 == FROM_READOUT);
  assign ret_pass = (source_3 == FROM_PASS);

  // Interlock and write arbitration
  function automatic logic readout_holds(input logic [1:0] held, input logic reading,
                                         input logic reading_slot, input logic [7:0] reading_word,
                                         input logic slot, input logic [7:0] word);
    return held[slot] && !(reading && reading_slot == slot && word < reading_word);
  endfunction

  // The join of a slot runs alongside its own passes, but a stash waits until the passes of
  // the slot's previous symbol are done
  assign fill_allowed = !readout_holds(ready, readout_active, readout_slot, readout_word, join_job_slot, join_job_word)
                      && !(join_job_stash && (filled[join_job_slot] || passing[join_job_slot]));
  assign pass_allowed = !pass_job_write
                      || !readout_holds(ready, readout_active, readout_slot, readout_word, pass_job_slot, pass_job_word);

  // The passes of the older symbol and the next symbol's join take turns, since the readout
  // waits for those passes while the join only holds up the window, which has time to spare
  assign contest = join_job_req && fill_allowed && pass_job_req && pass_allowed && !join_job_stash
                 && pass_job_slot != join_job_slot;
  assign join_yields = contest && pass_turn;
  assign join_job_grant = join_job_req && fill_allowed && !join_yields;
  assign pass_job_grant = pass_job_req && pass_allowed && !join_job_grant;

  // A symbol that is still in the passes or waits for the readout when its drop check comes
  // is dropped here; one whose readout runs is dropped by the readout.
  assign drop_waiting = drop_check && !(readout_active && readout_slot == drop_check_slot)
                      && (ready[drop_check_slot] || (deliver[drop_check_slot]
                          && (filled[drop_check_slot] || passing[drop_check_slot])));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_turn <= 1'b0;
    end else if (clear) begin
      pass_turn <= 1'b0;
    end else if (contest) begin
      pass_turn <= !pass_turn;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_overrun <= 1'b0;
    end else begin
      drop_overrun <= drop_waiting && !clear;
    end
  end

  // Slot ownership
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filling <= '0;
      filled <= '0;
      passing <= '0;
      ready <= '0;
      deliver <= '0;
    end else if (clear) begin
      filling <= '0;
      filled <= '0;
      passing <= '0;
      ready <= '0;
    end else begin
      if (group_accept) begin
        filling[group_slot] <= 1'b1;
      end
      if (abandon) begin
        filling[abandon_slot] <= 1'b0;
      end
      if (join_done) begin
        filling[join_done_slot] <= 1'b0;
        filled[join_done_slot] <= !passing[join_done_slot] && !(pass_start && pass_start_slot == join_done_slot);
        deliver[join_done_slot] <= join_deliver;
      end
      if (pass_start) begin
        filled[pass_start_slot] <= 1'b0;
        passing[pass_start_slot] <= 1'b1;
      end
      if (pass_done) begin
        passing[pass_done_slot] <= 1'b0;
        ready[pass_done_slot] <= deliver[pass_done_slot];
      end
      if (readout_end) begin
        ready[readout_end_slot] <= 1'b0;
      end
      if (drop_waiting) begin
        ready[drop_check_slot] <= 1'b0;
        deliver[drop_check_slot] <= 1'b0;
      end
    end
  end

  assign slot_ready = ready & ~({drop_waiting, drop_waiting} & {drop_check_slot, !drop_check_slot});
  assign owned = |{filling, filled, passing, ready};

  // The passes take one symbol at a time, and a readout only runs on a ready slot
  assert property (@(posedge clk) disable iff (!rst_n || clear) !(pass_start && !filled[pass_start_slot] && !filling[pass_start_slot]));
  assert property (@(posedge clk) disable iff (!rst_n || clear) !(readout_active && !ready[readout_slot]));
  assert property (@(posedge clk) disable iff (!rst_n || clear) !(join_done && filled[join_done_slot]));

endmodule
