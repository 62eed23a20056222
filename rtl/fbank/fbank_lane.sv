// Window lane: operand registers and one 12 x 16 signed product, rounded by LANE_SHIFT bits

module fbank_lane (
  input  logic                                          clk,
  input  logic                                          load,
  input  logic signed [11:0]                            sample,
  input  logic signed [15:0]                            tap,
  input  logic                                          compute,
  output logic signed [irx_pkg::LANE_PRODUCT_WIDTH-1:0] product
);

  localparam logic signed [27:0] HALF = 28'sd1 <<< (irx_pkg::LANE_SHIFT - 1);

  logic signed [11:0] sample_q;
  logic signed [15:0] tap_q;
  logic signed [27:0] exact;
  logic signed [27:0] rounded;

  always_ff @(posedge clk) begin
    if (load) begin
      sample_q <= sample;
      tap_q <= tap;
    end
  end

  assign exact = sample_q * tap_q;
  assign rounded = (exact + HALF) >>> irx_pkg::LANE_SHIFT;

  always_ff @(posedge clk) begin
    if (compute) begin
      product <= rounded[irx_pkg::LANE_PRODUCT_WIDTH-1:0];
    end
  end

endmodule
