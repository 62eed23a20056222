// Datapath run control, sample hand-off and root clock gate enable
//
// The partitions run while receive is enabled, and after a disable until the
// FIFO write side has stopped at a symbol start and the FIFOs are empty, so
// the last symbol reaches the partitions whole. A FIFO clear by an ADC reset
// is a break in the input: the run signal drops until the FIFOs deliver again
// and the partitions have drained. Samples read while the datapath is stopped
// are discarded up to the next symbol start, which keeps stale words out of
// the next start and keeps the run signal low until that start is at hand. The root
// gate closes only when the partitions are idle and the top's own pipeline,
// output buffer and timing loop are empty, so no valid is left frozen high. It
// also stays open through a FIFO clear, which the read sides take on its clock.

module top_core_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       fifo_clear,
  input  logic       fifo_clear_busy,

  input  logic       rx_en,
  input  logic       write_active,

  input  logic [3:0] fifo_valid,
  input  logic [3:0] fifo_sym_start,
  input  logic [3:0] fifo_empty,
  output logic       fifo_pop,

  input  logic [3:0] smp_ready,
  output logic       smp_valid,
  output logic       run,
  output logic       start,

  input  logic [3:0] sts_idle,
  input  logic [3:0] sts_primed,
  input  logic       transfer_pending,
  input  logic       datapath_busy,

  output logic       rx_active,
  output logic       primed,
  output logic       gate_enable
);

  logic rx_en_core;
  logic write_active_core;
  logic input_break;
  logic run_previous;
  logic all_idle;
  logic all_valid;
  logic head_sym_start;
  logic all_empty;
  logic may_start;
  logic must_stop;
  logic discard;

  irx_sync u_rx_en_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rx_en),
    .q     (rx_en_core)
  );

  irx_sync u_write_active_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_active),
    .q     (write_active_core)
  );

  assign all_idle = &sts_idle;
  assign all_valid = &fifo_valid;
  assign head_sym_start = all_valid & (&fifo_sym_start);
  assign all_empty = &fifo_empty;

  // Input break, set by every FIFO clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_break <= 1'b1;
    end else if (fifo_clear) begin
      input_break <= 1'b1;
    end else if (all_valid) begin
      input_break <= 1'b0;
    end
  end

  // Run state
  assign may_start = rx_en_core & all_idle & ~input_break & head_sym_start;
  assign must_stop = input_break | (~rx_en_core & ~write_active_core & all_empty);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      run_previous <= 1'b0;
    end else begin
      if (run) begin
        run <= ~must_stop;
      end else begin
        run <= may_start;
      end
      run_previous <= run;
    end
  end

  assign start = run & ~run_previous;

  // Sample hand-off, all four FIFOs together
  assign discard = ~run & ~input_break & ~may_start;
  assign smp_valid = all_valid & run & (&smp_ready);
  assign fifo_pop = smp_valid | (all_valid & discard);

  // Status and clock gate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_active <= 1'b0;
      primed <= 1'b0;
      gate_enable <= 1'b0;
    end else begin
      rx_active <= run | ~all_idle | datapath_busy;
      primed <= &sts_primed;
      gate_enable <= rx_en_core | write_active_core | run | ~all_idle | datapath_busy | ~all_empty
                   | transfer_pending | fifo_clear_busy;
    end
  end

endmodule
