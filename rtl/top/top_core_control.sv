// Datapath run control, sample hand-off and root clock gate enable
//
// The partitions run while receive is enabled, and after a disable until the
// FIFO write side has stopped and the FIFOs are empty. A FIFO clear by an ADC
// reset breaks the input, and samples read while the datapath is stopped are
// discarded up to the next mark. A mark that reaches the FIFO heads while the
// partitions run is held there until all four partitions and the top's
// pipeline have restarted, and then goes out as the first sample of symbol 0.
// The root gate closes only when the partitions are idle and the top's
// pipeline, output buffer and timing loop are empty, and stays open through a
// FIFO clear, which the read sides take on its clock. A word written while it
// is closed opens it through the FIFO empty flags, whose write pointers cross
// on the free-running clock.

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
  output logic       restart,
  output logic       enable,

  input  logic [3:0] sts_idle,
  input  logic [3:0] sts_primed,
  input  logic       transfer_pending,
  input  logic       datapath_busy,

  output logic       rx_active,
  output logic       primed,
  output logic       gate_enable
);

  logic rx_en_core;
  logic rx_en_previous;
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
  logic armed;
  logic mark_ahead;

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

  // Receive enable pulse, registered so that it rises with gate_enable and
  // is still high at the first edge that the opened gate lets through
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_en_previous <= 1'b0;
      enable <= 1'b0;
    end else begin
      rx_en_previous <= rx_en_core;
      enable <= rx_en_core & ~rx_en_previous;
    end
  end

  // New acquisition. Armed from a start or restart until the marked sample
  // has gone out, so any later mark at the heads belongs to a new acquisition.
  assign mark_ahead = run & ~armed & head_sym_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      restart <= 1'b0;
    end else begin
      restart <= mark_ahead & ~must_stop;
      if (!run) begin
        armed <= may_start;
      end else if (mark_ahead & ~must_stop) begin
        armed <= 1'b1;
      end else if (smp_valid) begin
        armed <= 1'b0;
      end
    end
  end

  // Sample hand-off, all four FIFOs together. The marked sample waits at the
  // heads through the restart, until the partitions ask for it again.
  assign discard = ~run & ~input_break & ~may_start;
  assign smp_valid = all_valid & run & (&smp_ready) & ~mark_ahead & ~restart;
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
