// Shared twiddle multiplier: products, then rounded and saturated sums.
// A bypassed word travels in the first product register.

module fbank_cmul (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] w,
  input  logic        bypass,
  output logic [31:0] result
);

  logic signed [31:0] product_rr;
  logic signed [31:0] product_ii;
  logic signed [31:0] product_ri;
  logic signed [31:0] product_ir;
  logic               bypass_held;

  logic signed [32:0] sum_re;
  logic signed [32:0] sum_im;
  logic signed [17:0] round_re;
  logic signed [17:0] round_im;
  logic [15:0]        sat_re;
  logic [15:0]        sat_im;

  // Products
  always_ff @(posedge clk) begin
    if (bypass) begin
      product_rr <= a;
    end else begin
      product_rr <= $signed(a[15:0]) * $signed(w[15:0]);
    end
    product_ii <= $signed(a[31:16]) * $signed(w[31:16]);
    product_ri <= $signed(a[15:0]) * $signed(w[31:16]);
    product_ir <= $signed(a[31:16]) * $signed(w[15:0]);
    bypass_held <= bypass;
  end

  // Exact sums, round half up at bit 15, saturate
  assign sum_re = 33'(product_rr) - 33'(product_ii);
  assign sum_im = 33'(product_ri) + 33'(product_ir);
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
      result <= product_rr;
    end else begin
      result <= {sat_im, sat_re};
    end
  end

endmodule
