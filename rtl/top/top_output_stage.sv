// Soft-value output: two-entry skid buffer on sv_*
//
// The ready towards the combiner is the skid entry's empty flag, so it comes
// straight from a register. On a drop the entries after the newest last
// subband (in the buffer or still in the combiner) are removed, and sv_valid
// may then fall without a transfer.

module top_output_stage (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [15:0] in_data,
  input  logic [8:0]  in_subband,
  input  logic        in_last,
  output logic        in_ready,

  input  logic        flush,
  input  logic        pipe_has_last,

  output logic        sv_valid,
  output logic [15:0] sv_data,
  output logic [8:0]  sv_subband,
  output logic        sv_last,
  input  logic        sv_ready,

  output logic        busy
);

  logic        skid_valid;
  logic [15:0] skid_data;
  logic [8:0]  skid_subband;
  logic        skid_last;
  logic        pop;
  logic        keep_main;
  logic        keep_skid;
  logic        main_load;

  assign in_ready = ~skid_valid;
  assign busy = sv_valid | skid_valid;
  assign pop = sv_valid & sv_ready;
  assign keep_skid = skid_last | pipe_has_last;
  assign keep_main = sv_last | (skid_valid & skid_last) | pipe_has_last;
  assign main_load = ~sv_valid | pop;

  // Valid flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sv_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (flush) begin
      if (main_load) begin
        sv_valid <= skid_valid & keep_skid;
      end else begin
        sv_valid <= keep_main;
      end
      skid_valid <= 1'b0;
      if (~main_load) begin
        skid_valid <= skid_valid & keep_skid;
      end
    end else if (main_load) begin
      sv_valid <= skid_valid | in_valid;
      skid_valid <= skid_valid & in_valid;
    end else if (in_valid) begin
      skid_valid <= 1'b1;
    end
  end

  // Output register, reset so that the port is never unknown
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sv_data <= '0;
      sv_subband <= '0;
      sv_last <= 1'b0;
    end else if (main_load) begin
      if (skid_valid) begin
        sv_data <= skid_data;
        sv_subband <= skid_subband;
        sv_last <= skid_last;
      end else if (in_valid) begin
        sv_data <= in_data;
        sv_subband <= in_subband;
        sv_last <= in_last;
      end
    end
  end

  // Skid entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_last <= 1'b0;
    end else if (in_valid & (skid_valid | ~main_load)) begin
      skid_last <= in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid & (skid_valid | ~main_load)) begin
      skid_data <= in_data;
      skid_subband <= in_subband;
    end
  end

endmodule
