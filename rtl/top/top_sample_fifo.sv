// Asynchronous sample FIFO of FIFO_DEPTH words, Gray-coded pointers
//
// The write side runs on the ADC clock and the read side on the gated core
// clock, except for the read side's copy of the write pointer, which is taken
// on the free-running core clock. Each side is reset by its own domain's reset
// alone, and is cleared synchronously, with its transfers blocked, while its
// clear input is high, so both sides restart from an empty FIFO. The read side
// keeps the head word in a register, so the partitions see registered data.

module top_sample_fifo
  import irx_pkg::*;
(
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_clear,
  input  logic        wr_en,
  input  logic [12:0] wr_data,
  output logic        wr_overflow,

  input  logic        rd_clk,
  input  logic        rd_clk_free,
  input  logic        rd_rst_n,
  input  logic        rd_clear,
  input  logic        rd_pop,
  output logic        rd_valid,
  output logic        rd_empty,
  output logic [12:0] rd_data
);

  localparam int ADDR_BITS = $clog2(FIFO_DEPTH);

  logic [12:0] words [FIFO_DEPTH];

  logic [ADDR_BITS:0] wr_bin;
  logic [ADDR_BITS:0] wr_gray;
  logic [ADDR_BITS:0] wr_bin_next;
  logic [ADDR_BITS:0] rd_gray_at_wr;
  logic               full;
  logic               write;

  logic [ADDR_BITS:0] rd_bin;
  logic [ADDR_BITS:0] rd_gray;
  logic [ADDR_BITS:0] rd_bin_next;
  logic [ADDR_BITS:0] wr_gray_at_rd;
  logic               store_empty;
  logic               load;

  // Write side
  // The other side's reset clears its pointer asynchronously, so several bits
  // may change at once. The same reset sets the request that raises the clear
  // here, through a two-stage synchronizer. The pointer gets one stage more,
  // so a value sampled during the change comes out no earlier than the clear
  // and is never used. The clear then empties the stages behind the first.
  irx_sync_clear #(.WIDTH(ADDR_BITS + 1), .STAGES(3)) u_rd_ptr_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .clear (wr_clear),
    .d     (rd_gray),
    .q     (rd_gray_at_wr)
  );

  // Full when the pointers differ by FIFO_DEPTH, which in Gray code inverts
  // the two top bits
  assign full = (wr_gray == {~rd_gray_at_wr[ADDR_BITS:ADDR_BITS-1], rd_gray_at_wr[ADDR_BITS-2:0]});
  assign write = wr_en & ~full & ~wr_clear;
  assign wr_overflow = wr_en & full & ~wr_clear;
  assign wr_bin_next = wr_bin + 1'b1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (wr_clear) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (write) begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (write) begin
      words[wr_bin[ADDR_BITS-1:0]] <= wr_data;
    end
  end

  // Read side, with the same three stages
  // These stages run on the free-running clock. Behind the root gate, a write
  // made just before the gate closed could stay in them, and the empty flag
  // that holds the gate open would never see it. Here a write reaches the
  // flag by the fourth edge, open or closed, and the flag then opens the gate
  // for the read. rd_clk is rd_clk_free behind the root gate, so the compare
  // below is timed within one clock.
  irx_sync_clear #(.WIDTH(ADDR_BITS + 1), .STAGES(3)) u_wr_ptr_sync (
    .clk   (rd_clk_free),
    .rst_n (rd_rst_n),
    .clear (rd_clear),
    .d     (wr_gray),
    .q     (wr_gray_at_rd)
  );

  assign store_empty = (rd_gray == wr_gray_at_rd);
  assign load = ~store_empty & (~rd_valid | rd_pop) & ~rd_clear;
  assign rd_bin_next = rd_bin + 1'b1;
  assign rd_empty = ~rd_valid & store_empty;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
      rd_valid <= 1'b0;
    end else if (rd_clear) begin
      rd_bin <= '0;
      rd_gray <= '0;
      rd_valid <= 1'b0;
    end else begin
      if (load) begin
        rd_bin <= rd_bin_next;
        rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
      end
      if (load) begin
        rd_valid <= 1'b1;
      end else if (rd_pop) begin
        rd_valid <= 1'b0;
      end
    end
  end

  // The word was written at least three core clocks before its pointer
  // arrived through the synchronizer, so it is stable here.
  always_ff @(posedge rd_clk) begin
    if (load) begin
      rd_data <= words[rd_bin[ADDR_BITS-1:0]];
    end
  end

endmodule
