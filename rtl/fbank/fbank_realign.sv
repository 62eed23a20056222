// Read data capture and realignment of a chunk onto the lanes.
// Each chunk holds four consecutive samples that start at the window base phase, so after
// a slip they straddle memory words. For an odd phase one sample of each chunk comes from
// a word that the same term of a neighbour group read earlier. We keep those samples in
// three shift registers: a long one of 32 chunks (one row of the early half, or one class
// of late groups), a side one of 32 chunks for the upper chunks of classes 6 and 5, and a
// short one of 4 chunks (the late group just before, or prime reads). An upper chunk reads
// the words that a lower chunk of the other direction reads and takes its samples reversed.

module fbank_realign (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  input  logic        rd_valid,
  input  logic        rd_prime,
  input  logic        rd_late,
  input  logic [1:0]  rd_phase,
  input  logic        rd_forward,
  input  logic        rd_tap_reverse,
  input  logic        rd_negate,
  input  logic [1:0]  rd_term,
  input  logic        rd_chain_take,
  input  logic        rd_chain_push,
  input  logic        rd_upper,
  input  logic        rd_side_prime,
  input  logic [5:0]  rd_group,
  input  logic        rd_slot,
  input  logic        rd_deliver,

  input  logic [31:0] even_rdata,
  input  logic [31:0] odd_rdata,
  input  logic [63:0] proto_rdata,

  output logic        chunk_valid,
  output logic [11:0] chunk_sample [4],
  output logic [15:0] chunk_tap [4],
  output logic        chunk_negate,
  output logic        chunk_first,
  output logic        chunk_last,
  output logic        chunk_late,
  output logic [5:0]  chunk_group,
  output logic        chunk_slot,
  output logic        chunk_deliver,
  output logic        busy
);

  // Descriptor during the memory access
  logic       access_valid;
  logic       access_prime;
  logic       access_late;
  logic [1:0] access_phase;
  logic       access_forward;
  logic       access_tap_reverse;
  logic       access_negate;
  logic [1:0] access_term;
  logic       access_chain_take;
  logic       access_chain_push;
  logic       access_upper;
  logic       access_side_prime;
  logic [5:0] access_group;
  logic       access_slot;
  logic       access_deliver;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= rd_valid && ~clear;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      access_prime <= rd_prime;
      access_late <= rd_late;
      access_phase <= rd_phase;
      access_forward <= rd_forward;
      access_tap_reverse <= rd_tap_reverse;
      access_negate <= rd_negate;
      access_term <= rd_term;
      access_chain_take <= rd_chain_take;
      access_chain_push <= rd_chain_push;
      access_upper <= rd_upper;
      access_side_prime <= rd_side_prime;
      access_group <= rd_group;
      access_slot <= rd_slot;
      access_deliver <= rd_deliver;
    end
  end

  // Read data registers
  logic        data_valid;
  logic        data_prime;
  logic        data_late;
  logic [1:0]  data_phase;
  logic        data_forward;
  logic        data_tap_reverse;
  logic        data_negate;
  logic [1:0]  data_term;
  logic        data_chain_take;
  logic        data_chain_push;
  logic        data_upper;
  logic        data_side_prime;
  logic [5:0]  data_group;
  logic        data_slot;
  logic        data_deliver;
  logic [23:0] even_word;
  logic [23:0] odd_word;
  logic [63:0] proto_word;

  // The upper four bits of each stored sample are its sign extension
  logic [15:0] unused_sign_bits;
  assign unused_sign_bits = {even_rdata[31:28], even_rdata[15:12], odd_rdata[31:28], odd_rdata[15:12]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= access_valid && ~clear;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      data_prime <= access_prime;
      data_late <= access_late;
      data_phase <= access_phase;
      data_forward <= access_forward;
      data_tap_reverse <= access_tap_reverse;
      data_negate <= access_negate;
      data_term <= access_term;
      data_chain_take <= access_chain_take;
      data_chain_push <= access_chain_push;
      data_upper <= access_upper;
      data_side_prime <= access_side_prime;
      data_group <= access_group;
      data_slot <= access_slot;
      data_deliver <= access_deliver;
      even_word <= {even_rdata[27:16], even_rdata[11:0]};
      odd_word <= {odd_rdata[27:16], odd_rdata[11:0]};
    end
    if (access_valid && ~access_prime) begin
      proto_word <= proto_rdata;
    end
  end

  // Leftover samples of the neighbour groups
  logic [11:0] leftover_long [32];
  logic [11:0] leftover_side [32];
  logic [11:0] leftover_short [4];
  logic [11:0] leftover_in;
  logic [11:0] leftover_out;
  logic [11:0] leftover_other;
  logic [23:0] leftover_word;
  logic        align_forward;
  logic        shift_long;
  logic        shift_side;
  logic        shift_short;

  // A prime read serves a lower chunk and, on the side chain, the upper chunk below it
  assign align_forward = data_forward ^ data_upper;
  assign leftover_in = data_upper ? leftover_side[31] : (data_chain_take ? leftover_long[31] : leftover_short[3]);
  assign leftover_word = (data_phase == 2'd1) ? even_word : odd_word;
  assign leftover_out = align_forward ? leftover_word[23:12] : leftover_word[11:0];
  assign leftover_other = align_forward ? leftover_word[11:0] : leftover_word[23:12];
  assign shift_long = data_valid && data_phase[0] && (data_chain_take || data_chain_push);
  assign shift_side = data_valid && data_phase[0] && (data_upper || data_side_prime);
  assign shift_short = data_valid && data_phase[0] && !(data_chain_take && data_chain_push) && !data_upper;

  always_ff @(posedge clk) begin
    if (shift_side) begin
      leftover_side[0] <= data_side_prime ? leftover_other : leftover_out;
      for (int i = 1; i < 32; i++) begin
        leftover_side[i] <= leftover_side[i-1];
      end
    end
    if (shift_long) begin
      leftover_long[0] <= leftover_out;
      for (int i = 1; i < 32; i++) begin
        leftover_long[i] <= leftover_long[i-1];
      end
    end
    if (shift_short) begin
      leftover_short[0] <= leftover_out;
      for (int i = 1; i < 4; i++) begin
        leftover_short[i] <= leftover_short[i-1];
      end
    end
  end

  // Samples in lane order
  logic [11:0] even_lo;
  logic [11:0] even_hi;
  logic [11:0] odd_lo;
  logic [11:0] odd_hi;

  assign even_lo = even_word[11:0];
  assign even_hi = even_word[23:12];
  assign odd_lo = odd_word[11:0];
  assign odd_hi = odd_word[23:12];

  logic [11:0] aligned [4];

  always_comb begin
    case ({align_forward, data_phase})
      3'b100: aligned = '{even_lo, even_hi, odd_lo, odd_hi};
      3'b101: aligned = '{leftover_in, odd_lo, odd_hi, even_lo};
      3'b110: aligned = '{odd_lo, odd_hi, even_lo, even_hi};
      3'b111: aligned = '{leftover_in, even_lo, even_hi, odd_lo};
      3'b000: aligned = '{odd_hi, odd_lo, even_hi, even_lo};
      3'b001: aligned = '{leftover_in, odd_hi, odd_lo, even_hi};
      3'b010: aligned = '{even_hi, even_lo, odd_hi, odd_lo};
      default: aligned = '{leftover_in, even_hi, even_lo, odd_hi};
    endcase
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      chunk_sample[i] = data_upper ? aligned[3-i] : aligned[i];
    end
  end

  // Taps in lane order
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (data_tap_reverse) begin
        chunk_tap[i] = proto_word[16*(3-i) +: 16];
      end else begin
        chunk_tap[i] = proto_word[16*i +: 16];
      end
    end
  end

  assign chunk_valid = data_valid && ~data_prime;
  assign chunk_negate = data_negate;
  assign chunk_first = data_term == 2'd0;
  assign chunk_last = data_term == 2'd3;
  assign chunk_late = data_late;
  assign chunk_group = data_group;
  assign chunk_slot = data_slot;
  assign chunk_deliver = data_deliver;
  assign busy = access_valid || data_valid;

endmodule
