// Synchronizer of a chosen depth, with a synchronous clear behind its first stage

module irx_sync_clear #(
  parameter int WIDTH = 1,
  parameter int STAGES = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_stage [STAGES];

  // The first stage samples the other domain alone, and the clear acts on
  // the stages behind it. One clear edge therefore empties the chain of
  // everything but the value being sampled at that edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < STAGES; stage++) begin
        sync_stage[stage] <= '0;
      end
    end else begin
      sync_stage[0] <= d;
      for (int stage = 1; stage < STAGES; stage++) begin
        sync_stage[stage] <= clear ? '0 : sync_stage[stage-1];
      end
    end
  end

  assign q = sync_stage[STAGES-1];

endmodule
