// Shared twiddle multiplier: products, then rounded and saturated sums.
// We take three real products, wr (ar + ai), ai (wr + wi) and ar (wi - wr), and form
// Re = ar wr - ai wi and Im = ar wi + ai wr from them exactly. The constant's sum and
// difference come from the rotated and saturated twiddle word, never from the table's entries,
// where cos = 32768 would not fit. A bypassed word travels in the first product register.

module fbank_cmul (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] w,
  input  logic        bypass,
  output logic [31:0] result
);

  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] w_re;
  logic signed [15:0] w_im;
  logic signed [16:0] a_sum;
  logic signed [16:0] w_sum;
  logic signed [16:0] w_diff;

  logic signed [32:0] shared_product;
  logic signed [32:0] re_product;
  logic signed [32:0] im_product;
  logic               bypass_held;

  logic signed [32:0] sum_re;
  logic signed [32:0] sum_im;
  logic signed [17:0] round_re;
  logic signed [17:0] round_im;
  logic [15:0]        sat_re;
  logic [15:0]        sat_im;

  // Products
  assign a_re = a[15:0];
  assign a_im = a[31:16];
  assign w_re = w[15:0];
  assign w_im = w[31:16];
  assign a_sum = 17'(a_re) + 17'(a_im);
  assign w_sum = 17'(w_re) + 17'(w_im);
  assign w_diff = 17'(w_im) - 17'(w_re);

  always_ff @(posedge clk) begin
    if (bypass) begin
      shared_product <= 33'(a);
    end else begin
      shared_product <= 33'(a_sum) * 33'(w_re);
    end
    re_product <= 33'(a_im) * 33'(w_sum);
    im_product <= 33'(a_re) * 33'(w_diff);
    bypass_held <= bypass;
  end

  // Exact sums, round half up at bit 15, saturate
  assign sum_re = shared_product - re_product;
  assign sum_im = shared_product + im_product;
  assign round_re = 18'((sum_re + 33'sd16384) >>> 15);
  assign round_im = 18'((sum_im + 33'sd16384) >>> 15);

  always_comb begin
    if (round_re > 18'sd32767) begin
      sat_re = 16'h7fff;
    end else if (round_re < -18'sd32768) begin
      sat_re = 16'h8000;
    end else begin
      sat_re = round_re[15:0];
    end
    if (round_im > 18'sd32767) begin
      sat_im = 16'h7fff;
    end else if (round_im < -18'sd32768) begin
      sat_im = 16'h8000;
    end else begin
      sat_im = round_im[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (bypass_held) begin
      result <= shared_product[31:0];
    end else begin
      result <= {sat_im, sat_re};
    end
  end

endmodule
