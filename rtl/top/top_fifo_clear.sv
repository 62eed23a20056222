// Clear handshake between the write and read sides of the sample FIFOs
//
// Each side is reset asynchronously by its own domain's reset alone. That
// reset also raises the side's request, which is held until the other side
// acknowledges it. The other side sees the request through a two-stage
// synchronizer, blocks its transfers and clears its pointers synchronously
// while the request lasts, so no pointer changes at an arbitrary time in a
// domain that is not in reset.

module top_fifo_clear (
  input  logic clk_adc,
  input  logic adc_rst_n,
  output logic wr_clear,

  input  logic clk_core,
  input  logic core_gclk,
  input  logic core_rst_n,
  output logic rd_clear,
  output logic rd_busy
);

  logic adc_request;
  logic adc_ack;
  logic core_request_at_adc;
  logic core_ack_at_adc;

  logic core_request;
  logic core_ack;
  logic adc_request_at_core;
  logic adc_ack_at_core;

  // Write side
  irx_sync u_core_request_sync (
    .clk   (clk_adc),
    .rst_n (adc_rst_n),
    .d     (core_request),
    .q     (core_request_at_adc)
  );

  irx_sync u_core_ack_sync (
    .clk   (clk_adc),
    .rst_n (adc_rst_n),
    .d     (core_ack),
    .q     (core_ack_at_adc)
  );

  always_ff @(posedge clk_adc or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      adc_request <= 1'b1;
      adc_ack <= 1'b0;
    end else begin
      if (core_ack_at_adc) begin
        adc_request <= 1'b0;
      end
      adc_ack <= core_request_at_adc;
    end
  end

  assign wr_clear = adc_request | core_request_at_adc;

  // Read side
  irx_sync u_adc_request_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (adc_request),
    .q     (adc_request_at_core)
  );

  irx_sync u_adc_ack_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (adc_ack),
    .q     (adc_ack_at_core)
  );

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_request <= 1'b1;
    end else if (adc_ack_at_core) begin
      core_request <= 1'b0;
    end
  end

  // The read sides run on the gated clock. Their acknowledge does too, so it
  // rises only on an edge that has cleared them, and the root gate is held
  // open until it has fallen again.
  always_ff @(posedge core_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_ack <= 1'b0;
    end else begin
      core_ack <= adc_request_at_core;
    end
  end

  assign rd_clear = core_request | adc_request_at_core;
  assign rd_busy = rd_clear | core_ack;

endmodule
