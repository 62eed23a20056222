// Event crossing by four-phase handshake
//
// Events in the source domain raise a request that is held until the
// destination acknowledges it; events that arrive meanwhile are kept and sent
// with the next request. A level handshake is used rather than a toggle so
// that a reset of either domain alone never produces a false event.

module top_event_sync (
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic src_event,

  input  logic dst_clk,
  input  logic dst_rst_n,
  output logic dst_event
);

  logic held;
  logic request;
  logic launch;
  logic ack_at_src;
  logic request_at_dst;
  logic ack;

  // Source side
  assign launch = (held | src_event) & ~request & ~ack_at_src;

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      held <= 1'b0;
      request <= 1'b0;
    end else begin
      held <= (held | src_event) & ~launch;
      if (launch) begin
        request <= 1'b1;
      end else if (ack_at_src) begin
        request <= 1'b0;
      end
    end
  end

  irx_sync u_ack_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (ack),
    .q     (ack_at_src)
  );

  // Destination side
  irx_sync u_request_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (request),
    .q     (request_at_dst)
  );

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= request_at_dst;
    end
  end

  assign dst_event = request_at_dst & ~ack;

endmodule
