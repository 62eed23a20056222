// Stash and join of the window's folded values
//
// Each z group waits in a two-entry queue. An early group becomes two stash
// words. A late group g reads its partners, the stash words T(254-2g) and
// T(255-2g), then sends t[2g+1], t[254-2g], t[2g] and t[255-2g] for
// pre-twiddling and writing, each to word T(m). Reads go out in queue order
// as soon as no stash write of the slot is still in flight; jobs leave from
// the head of the queue.

module fbank_join (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  input  logic        zv_valid,
  output logic        zv_ready,
  input  logic        zv_early,
  input  logic [5:0]  zv_group,
  input  logic [63:0] zv_data,
  input  logic        zv_slot,
  input  logic        zv_deliver,
  input  logic        zv_last,

  output logic        rd_req,
  output logic [8:0]  rd_addr,
  output logic [1:0]  rd_tag,
  input  logic        rd_grant,
  input  logic        ret_valid,
  input  logic [1:0]  ret_tag,
  input  logic [31:0] ret_data,
  input  logic [1:0]  stash_busy,

  output logic        job_req,
  output logic        job_stash,
  output logic        job_slot,
  output logic [7:0]  job_word,
  output logic [31:0] job_data,
  output logic [11:0] job_angle,
  input  logic        job_grant,

  output logic        accept,
  output logic        accept_slot,
  output logic        join_done,
  output logic        join_done_slot,
  output logic        join_deliver,
  output logic        empty
);

  logic        entry_valid [2];
  logic        entry_early [2];
  logic        entry_slot [2];
  logic [5:0]  entry_group [2];
  logic        entry_last [2];
  logic        entry_deliver [2];
  logic [63:0] entry_z [2];
  logic [31:0] entry_low [2];
  logic [31:0] entry_high [2];
  logic        entry_has_low [2];
  logic        entry_has_high [2];
  logic [1:0]  entry_reads [2];
  logic [1:0]  entry_jobs [2];

  logic        head;
  logic        tail;
  logic        reader;
  logic        reader_found;
  logic        push;
  logic        pop;
  logic [1:0]  count;
  logic [1:0]  count_next;

  logic [7:0]  partner;
  logic [7:0]  m;
  logic [7:0]  stash_index;
  logic [5:0]  g;
  logic        job_ready;
  logic        job_last;

  function automatic logic [7:0] swap_nibbles(input logic [7:0] value);
    return {value[3:0], value[7:4]};
  endfunction

  // Queue occupancy
  assign accept = zv_valid && zv_ready;
  assign accept_slot = zv_slot;
  assign push = accept && !clear;
  assign count = 2'(entry_valid[0]) + 2'(entry_valid[1]);
  assign count_next = count + 2'(push) - 2'(pop);
  assign tail = head ^ entry_valid[head];
  assign empty = (count == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zv_ready <= 1'b0;
    end else if (clear) begin
      zv_ready <= 1'b1;
    end else begin
      zv_ready <= (count_next < 2'd2);
    end
  end

  // Reads: the oldest late entry with reads left, once older stash groups are written
  always_comb begin
    reader = head;
    reader_found = 1'b0;
    if (entry_valid[head] && entry_early[head]) begin
      reader_found = 1'b0;
    end else if (entry_valid[head] && entry_reads[head] != 2'd2) begin
      reader = head;
      reader_found = 1'b1;
    end else if (entry_valid[!head] && !entry_early[!head] && entry_reads[!head] != 2'd2) begin
      reader = !head;
      reader_found = 1'b1;
    end
  end

  assign partner = 8'd254 - {1'b0, entry_group[reader], 1'b0} + 8'(entry_reads[reader][0]);
  assign rd_req = reader_found && !stash_busy[entry_slot[reader]];
  assign rd_addr = {entry_slot[reader], swap_nibbles(partner)};
  assign rd_tag = {reader, entry_reads[reader][0]};

  // Jobs from the head entry
  assign g = entry_group[head];
  assign stash_index = 8'd128 + {1'b0, g, 1'b0} + 8'(entry_jobs[head][0]);

  always_comb begin
    case (entry_jobs[head])
      2'd0: m = {1'b0, g, 1'b1};
      2'd1: m = 8'd254 - {1'b0, g, 1'b0};
      2'd2: m = {1'b0, g, 1'b0};
      default: m = 8'd255 - {1'b0, g, 1'b0};
    endcase
  end

  always_comb begin
    job_data = '0;
    if (entry_early[head]) begin
      job_data = entry_jobs[head][0] ? entry_z[head][63:32] : entry_z[head][31:0];
    end else begin
      case (entry_jobs[head])
        2'd0: job_data = {entry_low[head][31:16], entry_z[head][47:32]};
        2'd1: job_data = {entry_z[head][63:48], entry_low[head][15:0]};
        2'd2: job_data = {entry_high[head][31:16], entry_z[head][15:0]};
        default: job_data = {entry_z[head][31:16], entry_high[head][15:0]};
      endcase
    end
  end

  assign job_ready = entry_early[head]
                   || (entry_jobs[head][1] ? entry_has_high[head] : entry_has_low[head]);
  assign job_req = entry_valid[head] && job_ready;
  assign job_stash = entry_early[head];
  assign job_slot = entry_slot[head];
  assign job_word = entry_early[head] ? swap_nibbles(stash_index) : swap_nibbles(m);
  assign job_angle = {2'd0, m, 2'b01};
  assign job_last = entry_early[head] ? entry_jobs[head][0] : (entry_jobs[head] == 2'd3);
  assign pop = job_grant && job_last;

  assign join_done = pop && !entry_early[head] && entry_last[head];
  assign join_done_slot = entry_slot[head];
  assign join_deliver = entry_deliver[head];

  // Queue state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= 1'b0;
      for (int i = 0; i < 2; i++) begin
        entry_valid[i] <= 1'b0;
        entry_reads[i] <= '0;
        entry_jobs[i] <= '0;
        entry_has_low[i] <= 1'b0;
        entry_has_high[i] <= 1'b0;
        entry_early[i] <= 1'b0;
        entry_slot[i] <= 1'b0;
        entry_group[i] <= '0;
        entry_last[i] <= 1'b0;
        entry_deliver[i] <= 1'b0;
      end
    end else if (clear) begin
      head <= 1'b0;
      for (int i = 0; i < 2; i++) begin
        entry_valid[i] <= 1'b0;
      end
    end else begin
      if (pop) begin
        entry_valid[head] <= 1'b0;
        head <= !head;
      end else if (job_grant) begin
        entry_jobs[head] <= entry_jobs[head] + 2'd1;
      end
      if (rd_req && rd_grant) begin
        entry_reads[reader] <= entry_reads[reader] + 2'd1;
      end
      if (ret_valid) begin
        if (ret_tag[0]) begin
          entry_has_high[ret_tag[1]] <= 1'b1;
        end else begin
          entry_has_low[ret_tag[1]] <= 1'b1;
        end
      end
      if (push) begin
        entry_valid[tail] <= 1'b1;
        entry_early[tail] <= zv_early;
        entry_slot[tail] <= zv_slot;
        entry_group[tail] <= zv_group;
        entry_last[tail] <= zv_last;
        entry_deliver[tail] <= zv_deliver;
        entry_reads[tail] <= '0;
        entry_jobs[tail] <= '0;
        entry_has_low[tail] <= 1'b0;
        entry_has_high[tail] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_z[tail] <= zv_data;
    end
    if (ret_valid) begin
      if (ret_tag[0]) begin
        entry_high[ret_tag[1]] <= ret_data;
      end else begin
        entry_low[ret_tag[1]] <= ret_data;
      end
    end
  end

  // A pushed entry never lands on one that is still in use
  assert property (@(posedge clk) disable iff (!rst_n || clear) !(push && entry_valid[tail] && !(pop && tail == head)));

endmodule
