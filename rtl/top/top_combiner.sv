// Equalizer-combiner over subbands k-1, k and k+1 of the four ports
//
// The four subband streams are taken together, one subband a cycle, into a
// three-deep shift register per port. When subband k+1 arrives, the weight
// memories have just been read at address k, so the next stage registers the
// 12 weights and the 12 window values side by side. The products, two adder
// stages and the rounding follow, and the whole pipeline advances only when
// the output stage has room. A weight commit never costs the intake a cycle.
// It writes in a cycle in which no subband is taken, or in the cycle that
// would read its own subband, which then takes the new weights straight from
// the commit. A drop flushes the stages that hold the dropped symbol, and a
// restart for a new acquisition flushes every stage.

module top_combiner
  import irx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   sb_valid,
  input  logic [15:0]  sb_data [4],
  input  logic [8:0]   sb_subband,
  output logic         sb_ready,

  input  logic         commit_req,
  input  logic [8:0]   commit_addr,
  input  logic [191:0] commit_data,
  output logic         commit_done,
  output logic         commit_busy,

  input  logic         drop,
  input  logic         restart,
  output logic         flushing,
  output logic         abandon,
  output logic         pipe_has_last,
  output logic         busy,

  input  logic         out_ready,
  output logic         out_valid,
  output logic [15:0]  out_data,
  output logic [8:0]   out_subband,
  output logic         out_last,

  output logic         tap_valid,
  output logic [8:0]   tap_subband,
  output logic [15:0]  tap_previous,
  output logic         tap_centre_negative,
  output logic [15:0]  tap_next
);

  localparam int PRODUCT_BITS = 32;
  localparam int GROUP_BITS = 34;
  localparam int TOTAL_BITS = 36;
  localparam int ROUND_SHIFT = 14;

  logic        advance;
  logic        take;
  logic [15:0] window [4][3];
  logic [8:0]  centre;
  logic        centre_active;
  logic        flush;

  logic        mem_ce;
  logic        mem_we;
  logic [8:0]  mem_addr;
  logic [63:0] mem_rdata [3];

  logic        commit_write;
  logic        commit_hit;
  logic        bypass0;
  logic        bypass1;
  logic [15:0] weight_operand [3][4];

  logic        valid0;
  logic [8:0]  subband0;
  logic        last0;

  logic        valid1;
  logic [8:0]  subband1;
  logic        last1;
  logic [15:0] weight1 [3][4];
  logic [15:0] value1 [3][4];

  logic                           valid2;
  logic [8:0]                     subband2;
  logic                           last2;
  logic signed [PRODUCT_BITS-1:0] product2 [3][4];

  logic                         valid3;
  logic [8:0]                   subband3;
  logic                         last3;
  logic signed [GROUP_BITS-1:0] group3 [3];
  logic signed [GROUP_BITS-1:0] group_sum [3];

  logic                         valid4;
  logic [8:0]                   subband4;
  logic                         last4;
  logic signed [TOTAL_BITS-1:0] total4;

  logic signed [TOTAL_BITS-ROUND_SHIFT-1:0] rounded;

  logic keep0;
  logic keep1;
  logic keep2;
  logic keep3;
  logic keep4;

  // A drop is applied one cycle after the partitions report it, so that the
  // memory enable and the stage enables come from registers only. A restart
  // is applied in the cycle in which the partitions clear, the last one in
  // which they may still offer a subband of the earlier acquisition.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush <= 1'b0;
      abandon <= 1'b0;
    end else begin
      flush <= drop | restart;
      abandon <= restart;
    end
  end

  assign flushing = flush;
  assign advance = out_ready & ~flush;

  // Subband intake
  assign take = (&sb_valid) & advance;
  assign sb_ready = take;

  always_ff @(posedge clk) begin
    if (take) begin
      for (int port = 0; port < 4; port++) begin
        window[port][0] <= window[port][1];
        window[port][1] <= window[port][2];
        window[port][2] <= sb_data[port];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      centre <= '0;
      centre_active <= 1'b0;
    end else if (flush) begin
      centre_active <= 1'b0;
    end else if (take) begin
      centre <= sb_subband;
      centre_active <= (sb_subband >= 9'(ACTIVE_FIRST)) & (sb_subband <= 9'(ACTIVE_LAST));
    end
  end

  // Weight memories, d = 0, 1, 2 for subbands k-1, k, k+1. The read at
  // address k happens on the edge that takes subband k+1, and the memory
  // is not read again until the stage below has registered the data.
  assign mem_ce = commit_write | commit_hit | (centre_active & ~(valid0 & ~advance));
  assign mem_we = commit_write | commit_hit;
  assign mem_addr = commit_write ? commit_addr : centre;

  for (genvar offset = 0; offset < 3; offset++) begin : g_wmem
    irx_sram_512x64 u_wmem (
      .clk   (clk),
      .ce    (mem_ce),
      .we    (mem_we),
      .addr  (mem_addr),
      .wdata (commit_data[64*offset +: 64]),
      .rdata (mem_rdata[offset])
    );
  end

  // Weight commit. The write waits for a cycle in which no subband is taken
  // (between readouts, or while the output stalls), or for the cycle that
  // reads its own subband, so that a readout never loses a cycle to it; the
  // bridge holds the request and commit_data until commit_done. A write in a
  // free cycle goes ahead even while a read waits for stage 1 in a stall: the
  // memory holds its read data through a write with A_REN low (the kit's
  // datasheet, write cycle), so the waiting subband keeps its old weights and
  // the next one reads the new. In the cycle of its own subband the memory
  // writes instead of reading, and that subband carries a bypass flag down to
  // stage 2, whose products take the weights from commit_data; commit_done
  // waits until then, and commit_busy keeps the bridge from loading another
  // word meanwhile, also once the request has fallen.
  assign commit_hit = commit_req & ~bypass0 & ~bypass1 & take & centre_active & (centre == commit_addr);
  assign commit_write = commit_req & ~bypass0 & ~bypass1 & ~take;
  assign commit_done = commit_write | (bypass1 & advance);
  assign commit_busy = bypass0 | bypass1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bypass0 <= 1'b0;
      bypass1 <= 1'b0;
    end else if (flush) begin
      bypass0 <= bypass0 & keep0;
      bypass1 <= bypass1 & keep1;
    end else if (advance) begin
      bypass0 <= commit_hit;
      bypass1 <= bypass0;
    end
  end

  // Flush of the dropped symbol: stages behind the newest last subband go.
  // An abandon keeps nothing.
  assign keep0 = valid0 & last0 & ~abandon;
  assign keep1 = keep0 | (valid1 & last1 & ~abandon);
  assign keep2 = keep1 | (valid2 & last2 & ~abandon);
  assign keep3 = keep2 | (valid3 & last3 & ~abandon);
  assign keep4 = keep3 | (valid4 & last4 & ~abandon);
  assign pipe_has_last = keep4;

  // Stage 0: window and read waiting for stage 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid0 <= 1'b0;
      subband0 <= '0;
      last0 <= 1'b0;
    end else if (flush) begin
      valid0 <= valid0 & keep0;
    end else if (advance) begin
      valid0 <= take & centre_active;
      subband0 <= centre;
      last0 <= (centre == 9'(ACTIVE_LAST));
    end
  end

  // Stage 1: weights and values
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      subband1 <= '0;
      last1 <= 1'b0;
    end else if (flush) begin
      valid1 <= valid1 & keep1;
    end else if (advance) begin
      valid1 <= valid0;
      subband1 <= subband0;
      last1 <= last0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & valid0) begin
      for (int offset = 0; offset < 3; offset++) begin
        for (int port = 0; port < 4; port++) begin
          weight1[offset][port] <= mem_rdata[offset][16*port +: 16];
          value1[offset][port] <= window[port][offset];
        end
      end
    end
  end

  // Stage 2: products
  always_comb begin
    for (int offset = 0; offset < 3; offset++) begin
      for (int port = 0; port < 4; port++) begin
        weight_operand[offset][port] = bypass1 ? commit_data[64*offset + 16*port +: 16] : weight1[offset][port];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
      subband2 <= '0;
      last2 <= 1'b0;
    end else if (flush) begin
      valid2 <= valid2 & keep2;
    end else if (advance) begin
      valid2 <= valid1;
      subband2 <= subband1;
      last2 <= last1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & valid1) begin
      for (int offset = 0; offset < 3; offset++) begin
        for (int port = 0; port < 4; port++) begin
          product2[offset][port] <= $signed(weight_operand[offset][port]) * $signed(value1[offset][port]);
        end
      end
    end
  end

  // Stage 3: one sum per offset, with the rounding constant in the first
  for (genvar offset = 0; offset < 3; offset++) begin : g_group
    logic signed [GROUP_BITS-1:0] round_term;
    assign round_term = (offset == 0) ? GROUP_BITS'(1 << (ROUND_SHIFT - 1)) : '0;
    assign group_sum[offset] = GROUP_BITS'(product2[offset][0]) + GROUP_BITS'(product2[offset][1])
                             + GROUP_BITS'(product2[offset][2]) + GROUP_BITS'(product2[offset][3])
                             + round_term;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid3 <= 1'b0;
      subband3 <= '0;
      last3 <= 1'b0;
    end else if (flush) begin
      valid3 <= valid3 & keep3;
    end else if (advance) begin
      valid3 <= valid2;
      subband3 <= subband2;
      last3 <= last2;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & valid2) begin
      group3 <= group_sum;
    end
  end

  // Stage 4: total
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid4 <= 1'b0;
      subband4 <= '0;
      last4 <= 1'b0;
    end else if (flush) begin
      valid4 <= valid4 & keep4;
    end else if (advance) begin
      valid4 <= valid3;
      subband4 <= subband3;
      last4 <= last3;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & valid3) begin
      total4 <= TOTAL_BITS'(group3[0]) + TOTAL_BITS'(group3[1]) + TOTAL_BITS'(group3[2]);
    end
  end

  // Shift and saturation into the output stage
  assign rounded = (TOTAL_BITS-ROUND_SHIFT)'(total4 >>> ROUND_SHIFT);

  always_comb begin
    if (rounded > 32767) begin
      out_data = 16'sd32767;
    end else if (rounded < -32768) begin
      out_data = -16'sd32768;
    end else begin
      out_data = rounded[15:0];
    end
  end

  assign out_valid = valid4 & advance;
  assign out_subband = subband4;
  assign out_last = last4;

  // A weight commit is left out, because it does not hold a symbol and the
  // bridge's pending transfer keeps the root gate open for it
  assign busy = valid0 | valid1 | valid2 | valid3 | valid4 | flush;

  // Pilot taps for the timing loop, port 0 only
  assign tap_valid = valid1 & advance;
  assign tap_subband = subband1;
  assign tap_previous = value1[0][0];
  assign tap_centre_negative = value1[1][0][15];
  assign tap_next = value1[2][0];

endmodule
