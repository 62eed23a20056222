// Fold accumulators: four signed sums of lane products, rounded and saturated into a group of
// folded values. The lanes have already rounded each product by LANE_SHIFT bits, so a sum is
// exact and takes the rest of WIN_SHIFT. Each sum starts at the rounding constant, so the
// result is its top bits after saturation.

module fbank_accumulate #(
  parameter int LANES = irx_pkg::WINDOW_LANES
) (
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          clear,

  input  logic [3:0]                                    in_valid,
  input  logic signed [irx_pkg::LANE_PRODUCT_WIDTH-1:0] in_product [4],
  input  logic [3:0]                                    in_negate,
  input  logic [3:0]                                    in_first,
  input  logic [3:0]                                    in_last,
  input  logic                                          in_late,
  input  logic [5:0]                                    in_group,
  input  logic                                          in_slot,
  input  logic                                          in_deliver,

  output logic                                          push,
  output logic [63:0]                                   push_data,
  output logic                                          push_late,
  output logic [5:0]                                    push_group,
  output logic                                          push_slot,
  output logic                                          push_deliver,
  output logic                                          busy
);

  localparam int PRODUCT_WIDTH = irx_pkg::LANE_PRODUCT_WIDTH;
  localparam int SUM_WIDTH = PRODUCT_WIDTH + 2;
  localparam int SHIFT = irx_pkg::WIN_SHIFT - irx_pkg::LANE_SHIFT;
  localparam logic signed [SUM_WIDTH-1:0] ROUNDING = SUM_WIDTH'(1) <<< (SHIFT - 1);

  logic signed [SUM_WIDTH-1:0] sum [4];
  logic [3:0]  done;
  logic [15:0] result [4];

  // Sums
  always_ff @(posedge clk) begin
    for (int v = 0; v < 4; v++) begin
      if (in_valid[v]) begin
        sum[v] <= (in_first[v] ? ROUNDING : sum[v])
                  + ({{2{in_product[v][PRODUCT_WIDTH-1]}}, in_product[v]} ^ {SUM_WIDTH{in_negate[v]}})
                  + {{(SUM_WIDTH-1){1'b0}}, in_negate[v]};
      end
    end
  end

  // Done flags. With four lanes the four values of a group finish together, so one flag serves.
  if (LANES == 4) begin : g_done_group
    logic group_done;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        group_done <= 1'b0;
      end else if (clear) begin
        group_done <= 1'b0;
      end else begin
        group_done <= in_valid[3] & in_last[3];
      end
    end

    assign done = {4{group_done}};
  end else begin : g_done_each
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        done <= '0;
      end else if (clear) begin
        done <= '0;
      end else begin
        done <= in_valid & in_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid[3] && in_last[3]) begin
      push_late <= in_late;
      push_group <= in_group;
      push_slot <= in_slot;
      push_deliver <= in_deliver;
    end
  end

  // Round and saturate
  always_comb begin
    for (int v = 0; v < 4; v++) begin
      case (sum[v][SUM_WIDTH-1 -: 2])
        2'b01: result[v] = 16'h7fff;
        2'b10: result[v] = 16'h8000;
        default: result[v] = sum[v][SHIFT +: 16];
      endcase
    end
  end

  assign push = done[3];
  assign busy = done != '0;

  if (LANES == 4) begin : g_direct
    assign push_data = {result[3], result[2], result[1], result[0]};
  end else begin : g_held
    // Values 0 to 2 of a group can finish a cycle ahead of value 3
    logic [15:0] held [3];

    always_ff @(posedge clk) begin
      for (int v = 0; v < 3; v++) begin
        if (done[v]) begin
          held[v] <= result[v];
        end
      end
    end

    assign push_data = {result[3],
                        done[2] ? result[2] : held[2],
                        done[1] ? result[1] : held[1],
                        done[0] ? result[0] : held[0]};
  end

endmodule
