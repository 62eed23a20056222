// Port A write pipeline: twiddle lookup, shared multiplier and pass-2 word pairing
//
// One granted job enters a cycle and reaches the buffer's write port five
// cycles later; the pipeline never stalls. Stash and flush words bypass the
// multiplier. Pass 2 holds the first transform of each pair as words
// {sat(-Im), Re} indexed by k2; the second transform writes one word per
// value and turns the held entry into the mirrored word, which the next
// pair's first transform (or the final flush) writes out.

module fbank_writeback (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  input  logic        join_grant,
  input  logic        join_stash,
  input  logic        join_slot,
  input  logic [7:0]  join_word,
  input  logic [31:0] join_data,
  input  logic [11:0] join_angle,

  input  logic        pass_grant,
  input  logic [1:0]  pass_mode,
  input  logic        pass_slot,
  input  logic [7:0]  pass_word,
  input  logic        pass_write,
  input  logic [31:0] pass_data,
  input  logic [11:0] pass_angle,

  output logic        wr_ce,
  output logic [8:0]  wr_addr,
  output logic [31:0] wr_data,

  output logic [1:0]  stash_busy,
  output logic        done_join,
  output logic        done_pass1,
  output logic        done_pass2,
  output logic        done_slot,
  output logic        empty
);

  localparam logic [2:0] KIND_STASH = 3'd0;
  localparam logic [2:0] KIND_JOIN = 3'd1;
  localparam logic [2:0] KIND_PASS1 = 3'd2;
  localparam logic [2:0] KIND_FIRST = 3'd4;
  localparam logic [2:0] KIND_SECOND = 3'd5;
  localparam logic [2:0] KIND_FLUSH = 3'd6;

  typedef struct packed {
    logic       valid;
    logic [2:0] kind;
    logic       slot;
    logic [7:0] word;
    logic       write;
  } job_tag_t;

  job_tag_t    entry_tag;
  job_tag_t    tag_s1;
  job_tag_t    tag_s2;
  job_tag_t    tag_s3;
  job_tag_t    tag_s4;
  logic [31:0] data_s1;
  logic [11:0] angle_s1;
  logic [31:0] data_s2;
  logic [31:0] twiddle_s2;
  logic        bypass_s2;
  logic [31:0] result_s4;
  logic [2:0]  write_kind;
  logic        write_slot;

  logic [15:0] cos_value;
  logic [15:0] sin_value;
  logic [15:0] cos_negated;
  logic [15:0] sin_negated;
  logic [15:0] cos_positive;
  logic [15:0] sin_positive;
  logic [31:0] twiddle;

  logic [31:0] held_word [16];
  logic [3:0]  held_index;
  logic [31:0] held_entry;
  logic [15:0] negated_im;

  // Entry
  always_comb begin
    entry_tag = '0;
    if (join_grant) begin
      entry_tag.valid = 1'b1;
      entry_tag.kind = join_stash ? KIND_STASH : KIND_JOIN;
      entry_tag.slot = join_slot;
      entry_tag.word = join_word;
      entry_tag.write = 1'b1;
    end else if (pass_grant) begin
      entry_tag.valid = 1'b1;
      case (pass_mode)
        2'd0: entry_tag.kind = KIND_PASS1;
        2'd1: entry_tag.kind = KIND_FIRST;
        2'd2: entry_tag.kind = KIND_SECOND;
        default: entry_tag.kind = KIND_FLUSH;
      endcase
      entry_tag.slot = pass_slot;
      entry_tag.word = pass_word;
      entry_tag.write = pass_write;
    end
  end

  always_ff @(posedge clk) begin
    if (join_grant) begin
      data_s1 <= join_data;
      angle_s1 <= join_angle;
    end else if (pass_grant) begin
      data_s1 <= pass_data;
      angle_s1 <= pass_angle;
    end
  end

  // Twiddle lookup, rotated by the quadrant in angle_s1[11:10]
  fbank_twiddle_rom u_rom (
    .index     ({angle_s1[9:2], angle_s1[0]}),
    .cos_value (cos_value),
    .sin_value (sin_value)
  );

  assign cos_negated = -cos_value;
  assign sin_negated = -sin_value;
  assign cos_positive = cos_value[15] ? 16'h7fff : cos_value;
  assign sin_positive = sin_value[15] ? 16'h7fff : sin_value;

  always_comb begin
    case (angle_s1[11:10])
      2'd0: twiddle = {sin_negated, cos_positive};
      2'd1: twiddle = {cos_negated, sin_negated};
      2'd2: twiddle = {sin_positive, cos_negated};
      default: twiddle = {cos_positive, sin_positive};
    endcase
  end

  always_ff @(posedge clk) begin
    data_s2 <= data_s1;
    twiddle_s2 <= twiddle;
    bypass_s2 <= (tag_s1.kind == KIND_FLUSH) || (tag_s1.kind == KIND_STASH);
  end

  fbank_cmul u_cmul (
    .clk    (clk),
    .a      (data_s2),
    .w      (twiddle_s2),
    .bypass (bypass_s2),
    .result (result_s4)
  );

  // Job tags alongside the data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_s1 <= '0;
      tag_s2 <= '0;
      tag_s3 <= '0;
      tag_s4 <= '0;
    end else if (clear) begin
      tag_s1 <= '0;
      tag_s2 <= '0;
      tag_s3 <= '0;
      tag_s4 <= '0;
    end else begin
      tag_s1 <= entry_tag;
      tag_s2 <= tag_s1;
      tag_s3 <= tag_s2;
      tag_s4 <= tag_s3;
    end
  end

  // Pass-2 pairing
  // The held entry is indexed by k2, the high nibble of the written word, which the second
  // transform of a pair writes mirrored
  assign held_index = (tag_s4.kind == KIND_SECOND) ? ~tag_s4.word[7:4] : tag_s4.word[7:4];
  assign held_entry = held_word[held_index];
  assign negated_im = (result_s4[31:16] == 16'h8000) ? 16'h7fff : -result_s4[31:16];

  always_ff @(posedge clk) begin
    if (tag_s4.valid) begin
      case (tag_s4.kind)
        KIND_FIRST: held_word[held_index] <= {negated_im, result_s4[15:0]};
        KIND_SECOND: held_word[held_index] <= {negated_im, held_entry[15:0]};
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (tag_s4.valid && tag_s4.write) begin
      case (tag_s4.kind)
        KIND_FIRST, KIND_FLUSH: wr_data <= held_entry;
        KIND_SECOND: wr_data <= {held_entry[31:16], result_s4[15:0]};
        default: wr_data <= result_s4;
      endcase
      wr_addr <= {tag_s4.slot, tag_s4.word};
    end
  end

  // Write enable and completion reports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ce <= 1'b0;
      write_kind <= KIND_STASH;
      write_slot <= 1'b0;
    end else if (clear) begin
      wr_ce <= 1'b0;
    end else begin
      wr_ce <= tag_s4.valid && tag_s4.write;
      write_kind <= tag_s4.kind;
      write_slot <= tag_s4.slot;
    end
  end

  assign done_join = wr_ce && (write_kind == KIND_JOIN);
  assign done_pass1 = wr_ce && (write_kind == KIND_PASS1);
  assign done_pass2 = wr_ce && write_kind[2];
  assign done_slot = write_slot;

  // Stash writes in flight, per slot
  always_comb begin
    stash_busy = '0;
    for (int stage = 0; stage < 4; stage++) begin
      job_tag_t tag;
      case (stage)
        0: tag = tag_s1;
        1: tag = tag_s2;
        2: tag = tag_s3;
        default: tag = tag_s4;
      endcase
      if (tag.valid && tag.kind == KIND_STASH) begin
        stash_busy[tag.slot] = 1'b1;
      end
    end
    if (wr_ce && write_kind == KIND_STASH) begin
      stash_busy[write_slot] = 1'b1;
    end
  end

  assign empty = !(tag_s1.valid || tag_s2.valid || tag_s3.valid || tag_s4.valid || wr_ce);

endmodule
