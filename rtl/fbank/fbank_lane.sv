// Window lane: operand registers and one 12 x 16 signed product

module fbank_lane (
  input  logic               clk,
  input  logic               load,
  input  logic signed [11:0] sample,
  input  logic signed [15:0] tap,
  input  logic               compute,
  output logic signed [27:0] product
);

  logic signed [11:0] sample_q;
  logic signed [15:0] tap_q;

  always_ff @(posedge clk) begin
    if (load) begin
      sample_q <= sample;
      tap_q <= tap;
    end
  end

  always_ff @(posedge clk) begin
    if (compute) begin
      product <= sample_q * tap_q;
    end
  end

endmodule
