// Soft-value output: two-entry skid buffer on sv_*
//
// The ready towards the combiner is the skid entry's empty flag, so it comes
// straight from a register. On a drop the values of the dropped symbol that
// have not reached sv_* are removed, here and in the combiner, while a value
// already on sv_* stays until it is taken. If the decoder has seen any value
// of the dropped symbol, an end entry (subband 0, sv_last, data 0) follows it,
// so the symbol still closes before the next one begins. A restart for a new
// acquisition is flushed the same way, except that a last subband in the skid
// entry is abandoned too.

module top_output_stage (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [15:0] in_data,
  input  logic [8:0]  in_subband,
  input  logic        in_last,
  output logic        in_ready,

  input  logic        flush,
  input  logic        abandon,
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
  logic        main_load;
  logic        skid_load;
  logic        keep_skid;
  logic        symbol_open;
  logic        presented_open;
  logic        end_entry;

  assign in_ready = ~skid_valid;
  assign busy = sv_valid | skid_valid;
  assign pop = sv_valid & sv_ready;
  assign main_load = ~sv_valid | pop;
  assign skid_load = in_valid & (skid_valid | ~main_load);

  // Drop of the symbol in flight. A skid entry is kept when it, or an entry
  // still in the combiner, is the last subband of its symbol. The end entry
  // is needed when sv_* shows, or last transferred, a value that is not a
  // last one, and nothing behind it closes that symbol.
  assign keep_skid = ~abandon & (skid_last | pipe_has_last);
  assign presented_open = sv_valid ? ~sv_last : symbol_open;
  assign end_entry = flush & presented_open & ~(skid_valid & skid_last & ~abandon) & ~pipe_has_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_open <= 1'b0;
    end else if (pop) begin
      symbol_open <= ~sv_last;
    end
  end

  // Valid flags. sv_valid never falls without a transfer, and the combiner
  // sends nothing while it flushes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sv_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (flush) begin
      if (main_load) begin
        sv_valid <= (skid_valid & keep_skid) | end_entry;
        skid_valid <= 1'b0;
      end else begin
        skid_valid <= (skid_valid & keep_skid) | end_entry;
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
      if (end_entry) begin
        sv_data <= '0;
        sv_subband <= '0;
        sv_last <= 1'b1;
      end else if (skid_valid) begin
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
    end else if (end_entry & ~main_load) begin
      skid_last <= 1'b1;
    end else if (skid_load) begin
      skid_last <= in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (end_entry & ~main_load) begin
      skid_data <= '0;
      skid_subband <= '0;
    end else if (skid_load) begin
      skid_data <= in_data;
      skid_subband <= in_subband;
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      assert (!in_valid);
    end
  end

endmodule
