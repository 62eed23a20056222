// Streaming 16-point engine, radix 4 by radix 4 with rounded internal twiddles
//
// Inputs a[n] arrive in natural order, one per advance, in frames of 16. The
// first radix-4 stage is an exact single-path delay line of 12 words, which
// hands its results over in the order k1 outer, n2 inner. Each B[n2][k1] C[n2 k1]
// is formed from the constants' canonical signed digits with every shifted term
// truncated at bit 12 of the exact product, then rounded at bit 13, two guard bits
// below the output. The second stage sums four of them exactly into S[k1 + 4 k2],
// which leaves rounded by 4 bits and saturated. Every register moves only on
// advance, and results leave in the order in which their frames came in.

module fbank_fft16 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        advance,
  input  logic        in_real,
  input  logic [31:0] in_data,
  output logic [3:0]  phase,
  output logic        frame_real,
  output logic        holding,
  output logic        out_valid,
  output logic [3:0]  out_index,
  output logic [31:0] out_data
);

  typedef struct packed {
    logic signed [17:0] im;
    logic signed [17:0] re;
  } narrow_t;

  // Frames in the first stage
  logic current_valid;
  logic previous_valid;

  // First stage
  narrow_t            delay_line [12];
  narrow_t            input_word;
  narrow_t            a0;
  narrow_t            a1;
  narrow_t            a2;
  narrow_t            a3;
  logic signed [17:0] sum02_re;
  logic signed [17:0] sum02_im;
  logic signed [17:0] diff02_re;
  logic signed [17:0] diff02_im;
  logic signed [17:0] sum13_re;
  logic signed [17:0] sum13_im;
  logic signed [17:0] diff13_re;
  logic signed [17:0] diff13_im;
  narrow_t            b0;
  narrow_t            b1;
  narrow_t            b2;
  narrow_t            b3;
  logic               butterfly;
  logic [3:0]         stage_a_position;

  narrow_t                stage_a_data;
  logic                   stage_a_valid;
  logic [3:0]             stage_a_index;

  // Twiddle products, in units of bit 12 of the exact products
  logic [3:0]         twiddle_index;
  logic signed [17:0] operand_a;
  logic signed [17:0] operand_b;
  logic signed [18:0] cross_sum;
  logic signed [18:0] cross_diff;
  logic signed [21:0] product_1;
  logic signed [19:0] product_2;
  logic signed [21:0] product_3;
  logic signed [19:0] product_4;
  logic signed [21:0] product_5;
  logic signed [21:0] product_6;

  logic signed [21:0] part_re_1;
  logic signed [19:0] part_re_2;
  logic signed [21:0] part_im_1;
  logic signed [19:0] part_im_2;
  logic               part_negate_re;
  logic               part_negate_im;
  logic               twiddle_valid;
  logic [3:0]         twiddle_position;

  // Twiddled values, in units of bit 13
  logic signed [22:0] total_re;
  logic signed [22:0] total_im;
  logic signed [20:0] product_re;
  logic signed [20:0] product_im;
  logic               product_negate_re;
  logic               product_negate_im;
  logic               product_valid;
  logic [3:0]         product_position;

  // Second stage
  logic signed [22:0] accumulator_re [4];
  logic signed [22:0] accumulator_im [4];
  logic signed [22:0] next_re [4];
  logic signed [22:0] next_im [4];
  logic [31:0]        rounded [4];
  logic [31:0]        result_hold [3];
  logic               group_valid;
  logic [1:0]         group_k1;
  logic               group_end;
  logic [31:0]        held_result;

  function automatic logic [15:0] saturate_4(input logic signed [22:0] value);
    logic signed [18:0] shifted;
    shifted = 19'(value >>> 4);
    if (shifted > 19'sd32767) begin
      return 16'h7fff;
    end else if (shifted < -19'sd32768) begin
      return 16'h8000;
    end else begin
      return shifted[15:0];
    end
  endfunction

  // Constant products by canonical signed digits, each shifted term truncated on its own:
  // 30274 = 2^15 - 2^11 - 2^9 + 2^6 + 2^1, 12540 = 2^14 - 2^12 + 2^8 - 2^2 and
  // 23170 = 2^15 - 2^13 - 2^11 + 2^9 + 2^7 + 2^1
  function automatic logic signed [21:0] times_30274(input logic signed [17:0] x);
    return (22'(x) <<< 3) - 22'(x >>> 1) - 22'(x >>> 3) + 22'(x >>> 6) + 22'(x >>> 11);
  endfunction

  function automatic logic signed [19:0] times_12540(input logic signed [17:0] x);
    return (20'(x) <<< 2) - 20'(x) + 20'(x >>> 4) - 20'(x >>> 10);
  endfunction

  function automatic logic signed [21:0] times_23170(input logic signed [18:0] x);
    return (22'(x) <<< 3) - (22'(x) <<< 1) - 22'(x >>> 1)
           + 22'(x >>> 3) + 22'(x >>> 5) + 22'(x >>> 11);
  endfunction

  // Phase and frame flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      current_valid <= 1'b0;
      previous_valid <= 1'b0;
    end else if (clear) begin
      phase <= '0;
      current_valid <= 1'b0;
      previous_valid <= 1'b0;
    end else if (advance) begin
      phase <= phase + 4'd1;
      if (phase == 4'd0) begin
        current_valid <= in_real;
        previous_valid <= current_valid;
      end
    end
  end

  assign frame_real = current_valid;

  // First stage butterfly on a[n2], a[4+n2], a[8+n2] from the delay line and a[12+n2]
  assign input_word.re = 18'(signed'(in_data[15:0]));
  assign input_word.im = 18'(signed'(in_data[31:16]));
  assign a0 = delay_line[11];
  assign a1 = delay_line[7];
  assign a2 = delay_line[3];
  assign a3 = input_word;

  assign sum02_re = a0.re + a2.re;
  assign sum02_im = a0.im + a2.im;
  assign diff02_re = a0.re - a2.re;
  assign diff02_im = a0.im - a2.im;
  assign sum13_re = a1.re + a3.re;
  assign sum13_im = a1.im + a3.im;
  assign diff13_re = a1.re - a3.re;
  assign diff13_im = a1.im - a3.im;

  assign b0.re = sum02_re + sum13_re;
  assign b0.im = sum02_im + sum13_im;
  assign b2.re = sum02_re - sum13_re;
  assign b2.im = sum02_im - sum13_im;
  assign b1.re = diff02_re + diff13_im;
  assign b1.im = diff02_im - diff13_re;
  assign b3.re = diff02_re - diff13_im;
  assign b3.im = diff02_im + diff13_re;

  assign butterfly = phase[3] & phase[2];
  assign stage_a_position = phase + 4'd4;

  // B1, B2 and B3 go back into the line so that they leave 4, 8 and 12 advances later
  always_ff @(posedge clk) begin
    if (advance) begin
      for (int i = 1; i < 12; i++) begin
        delay_line[i] <= delay_line[i - 1];
      end
      if (butterfly) begin
        delay_line[0] <= b3;
        delay_line[4] <= b2;
        delay_line[8] <= b1;
        stage_a_data <= b0;
      end else begin
        delay_line[0] <= input_word;
        stage_a_data <= delay_line[11];
      end
    end
  end

  // Twiddle by C[n2 k1], with stage_a_index = {k1, n2}. Each part is kept as a sum T with a
  // flag that the second stage subtracts it, and a product of a negative constant is the
  // negated product of its magnitude.
  assign twiddle_index = 4'(stage_a_index[3:2] * stage_a_index[1:0]);
  assign operand_a = (twiddle_index == 4'd3) ? stage_a_data.im : stage_a_data.re;
  assign operand_b = (twiddle_index == 4'd3) ? stage_a_data.re : stage_a_data.im;
  assign cross_sum = 19'(stage_a_data.re) + 19'(stage_a_data.im);
  assign cross_diff = 19'(stage_a_data.re) - 19'(stage_a_data.im);
  assign product_1 = times_30274(operand_a);
  assign product_2 = times_12540(operand_b);
  assign product_3 = times_30274(operand_b);
  assign product_4 = times_12540(operand_a);
  assign product_5 = times_23170(cross_sum);
  assign product_6 = times_23170(cross_diff);

  // Rounding at bit 13: rnd(T, 1) for a value that is added, floor(T / 2) for one that is
  // subtracted, since -floor(T / 2) = rnd(-T, 1)
  assign total_re = 23'(part_re_1) + 23'(part_re_2) + (part_negate_re ? 23'sd0 : 23'sd1);
  assign total_im = 23'(part_im_1) - 23'(part_im_2) + (part_negate_im ? 23'sd0 : 23'sd1);

  always_ff @(posedge clk) begin
    if (advance) begin
      part_re_2 <= '0;
      part_im_2 <= '0;
      part_negate_re <= 1'b0;
      part_negate_im <= 1'b0;
      case (twiddle_index)
        4'd1, 4'd3, 4'd9: begin
          part_re_1 <= product_1;
          part_re_2 <= product_2;
          part_im_1 <= product_3;
          part_im_2 <= product_4;
          part_negate_re <= (twiddle_index == 4'd9);
          part_negate_im <= (twiddle_index != 4'd1);
        end
        4'd2: begin
          part_re_1 <= product_5;
          part_im_1 <= product_6;
          part_negate_im <= 1'b1;
        end
        4'd6: begin
          part_re_1 <= product_6;
          part_im_1 <= product_5;
          part_negate_re <= 1'b1;
          part_negate_im <= 1'b1;
        end
        4'd4: begin
          part_re_1 <= 22'(stage_a_data.im) <<< 3;
          part_im_1 <= 22'(stage_a_data.re) <<< 3;
          part_negate_im <= 1'b1;
        end
        default: begin
          part_re_1 <= 22'(stage_a_data.re) <<< 3;
          part_im_1 <= 22'(stage_a_data.im) <<< 3;
        end
      endcase
      product_re <= 21'(total_re >>> 1);
      product_im <= 21'(total_im >>> 1);
      product_negate_re <= part_negate_re;
      product_negate_im <= part_negate_im;
    end
  end

  // Second stage: rotate by (-j)^(n2 k2) and accumulate over n2, with the rounding bias preloaded.
  // A turn by -j swaps the parts, so each part is one add or subtract of Pr or Pi.
  always_comb begin
    for (int k2 = 0; k2 < 4; k2++) begin
      logic [1:0]         turn;
      logic               subtract_re;
      logic               subtract_im;
      logic signed [22:0] operand_re;
      logic signed [22:0] operand_im;
      logic signed [22:0] base_re;
      logic signed [22:0] base_im;
      turn = 2'(product_position[1:0] * 2'(k2));
      operand_re = turn[0] ? 23'(product_im) : 23'(product_re);
      operand_im = turn[0] ? 23'(product_re) : 23'(product_im);
      case (turn)
        2'd0: begin
          subtract_re = product_negate_re;
          subtract_im = product_negate_im;
        end
        2'd1: begin
          subtract_re = product_negate_im;
          subtract_im = !product_negate_re;
        end
        2'd2: begin
          subtract_re = !product_negate_re;
          subtract_im = !product_negate_im;
        end
        default: begin
          subtract_re = !product_negate_im;
          subtract_im = product_negate_re;
        end
      endcase
      base_re = (product_position[1:0] == 2'd0) ? 23'sd8 : accumulator_re[k2];
      base_im = (product_position[1:0] == 2'd0) ? 23'sd8 : accumulator_im[k2];
      next_re[k2] = subtract_re ? base_re - operand_re : base_re + operand_re;
      next_im[k2] = subtract_im ? base_im - operand_im : base_im + operand_im;
      rounded[k2] = {saturate_4(next_im[k2]), saturate_4(next_re[k2])};
    end
  end

  assign group_end = (product_position[1:0] == 2'd3);

  always_comb begin
    case (product_position[1:0])
      2'd0: held_result = result_hold[0];
      2'd1: held_result = result_hold[1];
      default: held_result = result_hold[2];
    endcase
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int k2 = 0; k2 < 4; k2++) begin
        accumulator_re[k2] <= next_re[k2];
        accumulator_im[k2] <= next_im[k2];
      end
      if (group_end) begin
        for (int k2 = 1; k2 < 4; k2++) begin
          result_hold[k2 - 1] <= rounded[k2];
        end
        out_data <= rounded[0];
        group_k1 <= product_position[3:2];
        out_index <= {2'd0, product_position[3:2]};
      end else begin
        out_data <= held_result;
        out_index <= {product_position[1:0] + 2'd1, group_k1};
      end
    end
  end

  // Valid bits and positions; a position is the phase plus 3, 2 and 1 at the three stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_a_valid <= 1'b0;
      twiddle_valid <= 1'b0;
      product_valid <= 1'b0;
      group_valid <= 1'b0;
      out_valid <= 1'b0;
      stage_a_index <= 4'd3;
      twiddle_position <= 4'd2;
      product_position <= 4'd1;
    end else if (clear) begin
      stage_a_valid <= 1'b0;
      twiddle_valid <= 1'b0;
      product_valid <= 1'b0;
      group_valid <= 1'b0;
      out_valid <= 1'b0;
      stage_a_index <= 4'd3;
      twiddle_position <= 4'd2;
      product_position <= 4'd1;
    end else if (advance) begin
      stage_a_valid <= (butterfly || phase == 4'd0) ? current_valid : previous_valid;
      twiddle_valid <= stage_a_valid;
      product_valid <= twiddle_valid;
      stage_a_index <= stage_a_position;
      twiddle_position <= stage_a_index;
      product_position <= twiddle_position;
      if (group_end) begin
        group_valid <= product_valid;
        out_valid <= product_valid;
      end else begin
        out_valid <= group_valid;
        if (product_position[1:0] == 2'd2) begin
          group_valid <= 1'b0;
        end
      end
    end
  end

  assign holding = current_valid | previous_valid | stage_a_valid | twiddle_valid | product_valid
                 | group_valid | out_valid;

endmodule
