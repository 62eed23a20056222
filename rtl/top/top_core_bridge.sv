// Register-to-core bridge for prototype words and weight commits
//
// A memory transfer is handed to clk_core by a four-phase request and
// acknowledge. The hclk side loads the holding registers and raises the
// request only while the core side reports itself idle, so the core side
// reads them directly once the request has passed its synchronizer, and they
// stay unchanged until the core side is idle again. The core side is busy
// from the request until it has finished or abandoned the transfer, and
// while the combiner still takes a subband's weights from a commit that it
// has written. If the core domain goes into reset while a transfer waits,
// the hclk side gives up at once and reports a failure. If the request falls
// without an acknowledge (an hclk reset), the core side abandons a transfer
// not yet handed over, and completes one handed over without acknowledging.

module top_core_bridge (
  input  logic         hclk,
  input  logic         hrst_n,
  input  logic         start,
  input  logic         start_weight,
  input  logic [8:0]   start_addr,
  input  logic [191:0] start_data,
  output logic         done,
  output logic         fail,
  output logic         core_ready,

  input  logic         clk_core_free,
  input  logic         clk_core,
  input  logic         rst_core_n,
  output logic         transfer_pending,

  output logic         cfg_valid,
  output logic [7:0]   cfg_addr,
  output logic [63:0]  cfg_data,
  input  logic [3:0]   cfg_ready,

  output logic         commit_req,
  output logic [8:0]   commit_addr,
  output logic [191:0] commit_data,
  input  logic         commit_done,
  input  logic         commit_busy
);

  logic         hold_weight;
  logic [8:0]   hold_addr;
  logic [191:0] hold_data;
  logic         waiting;
  logic         launch;
  logic         request;
  logic         ack_at_hclk;
  logic         busy_at_hclk;

  logic         core_alive;
  logic         request_at_core;
  logic         cfg_taken;
  logic         written;
  logic         ack;
  logic         core_busy;

  // Holding registers, loaded from the register file at the launch
  assign launch = waiting & core_ready & ~busy_at_hclk;

  always_ff @(posedge hclk) begin
    if (launch) begin
      hold_weight <= start_weight;
      hold_addr <= start_addr;
      hold_data <= start_data;
    end
  end

  // Request, raised only while the core side is idle
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      waiting <= 1'b0;
      request <= 1'b0;
    end else if (start) begin
      waiting <= 1'b1;
    end else if (request & ack_at_hclk) begin
      request <= 1'b0;
    end else if ((waiting | request) & ~core_ready) begin
      waiting <= 1'b0;
      request <= 1'b0;
    end else if (launch) begin
      waiting <= 1'b0;
      request <= 1'b1;
    end
  end

  assign done = request & ack_at_hclk;
  assign fail = (waiting | request) & ~core_ready & ~done;

  irx_sync u_ack_sync (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (ack),
    .q     (ack_at_hclk)
  );

  irx_sync #(.RESET_VALUE(1'b1)) u_busy_sync (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (core_busy),
    .q     (busy_at_hclk)
  );

  irx_sync u_core_ready_sync (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (core_alive),
    .q     (core_ready)
  );

  // Core side, on the free-running clock so that a request opens the gate
  always_ff @(posedge clk_core_free or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_alive <= 1'b0;
    end else begin
      core_alive <= 1'b1;
    end
  end

  irx_sync u_request_sync (
    .clk   (clk_core_free),
    .rst_n (rst_core_n),
    .d     (request),
    .q     (request_at_core)
  );

  // Core side transfer, on the gated clock. The partitions write a word into
  // their memory on the edge after they take it, and the weight memories on
  // the edge of commit_done. The acknowledge rises one edge after the write,
  // so a core reset that cuts the write, even one asserted at its edge,
  // clears the acknowledge before it can cross.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_valid <= 1'b0;
      cfg_taken <= 1'b0;
      commit_req <= 1'b0;
      written <= 1'b0;
      ack <= 1'b0;
    end else if (ack) begin
      ack <= request_at_core;
    end else if (written) begin
      written <= 1'b0;
      ack <= request_at_core;
    end else if (cfg_taken) begin
      cfg_taken <= 1'b0;
      written <= 1'b1;
    end else if (cfg_valid | commit_req) begin
      if (~request_at_core) begin
        cfg_valid <= 1'b0;
        commit_req <= 1'b0;
      end else if (cfg_valid & (&cfg_ready)) begin
        cfg_valid <= 1'b0;
        cfg_taken <= 1'b1;
      end else if (commit_req & commit_done) begin
        commit_req <= 1'b0;
        written <= 1'b1;
      end
    end else if (request_at_core) begin
      cfg_valid <= ~hold_weight;
      commit_req <= hold_weight;
    end
  end

  // Busy until the transfer is finished or abandoned, and while a written
  // commit's subband still takes its weights from commit_data
  assign transfer_pending = request_at_core | cfg_valid | cfg_taken | commit_req | written | ack;

  always_ff @(posedge clk_core_free or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_busy <= 1'b0;
    end else begin
      core_busy <= transfer_pending | commit_busy;
    end
  end

  assign cfg_addr = hold_addr[7:0];
  assign cfg_data = hold_data[63:0];
  assign commit_addr = hold_addr;
  assign commit_data = hold_data;

endmodule
