// Timing recovery: low-band timing error, acquisition, second-order loop and window slips
//
// The timing error and level of a symbol are summed from the combined values
// of subbands 41 to 106 as they leave the combiner. The loop updates once the
// symbol's subband 457 has passed the combiner's first stage. The first eight
// updates after a start, or after a restart for a new acquisition, only sum
// error and level, and the eighth steps one whole sample when the summed
// error passes 3/64 of the summed level. Later
// updates track with a limited proportional term and integrator, so only an
// acquisition step reaches half a sample and slips the window of all four
// partitions.

module top_timing_loop
  import irx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        restart,
  input  logic        enable,

  input  logic [9:0]  loop_gains,

  input  logic        tap_valid,
  input  logic [8:0]  tap_subband,

  input  logic        out_valid,
  input  logic [15:0] out_data,
  input  logic [8:0]  out_subband,

  output logic [15:0] fe_corr,
  output logic        fe_corr_valid,
  output logic        slip_req,
  output logic        slip_dir,
  output logic [15:0] slip_count,
  output logic        busy
);

  localparam int TIMING_FIRST = 42;
  localparam int TIMING_LAST = 105;
  localparam int ERROR_BITS = 23;
  localparam int LEVEL_BITS = 22;
  localparam int BLOCK_ERROR_BITS = 26;
  localparam int BLOCK_LEVEL_BITS = 25;
  localparam int ROUND_BITS = 33;
  localparam int INTEGRATOR_BITS = 14;
  localparam int PROPORTIONAL_BITS = 15;
  localparam int STEP_BITS = 18;
  localparam int ACQUIRE_UPDATES = 8;
  localparam int ACQUIRE_WAIT = 2;
  localparam logic [3:0] TRACKING = 4'(ACQUIRE_UPDATES + ACQUIRE_WAIT);
  localparam logic signed [ERROR_BITS-1:0] PROPORTIONAL_MAX = ERROR_BITS'(16383);
  localparam logic signed [ERROR_BITS-1:0] PROPORTIONAL_MIN = -ERROR_BITS'(16384);
  localparam logic signed [ROUND_BITS-1:0] INTEGRATOR_MAX = ROUND_BITS'(8191);
  localparam logic signed [ROUND_BITS-1:0] INTEGRATOR_MIN = -ROUND_BITS'(8192);
  localparam logic signed [STEP_BITS-1:0] HALF_SAMPLE = STEP_BITS'(32768);
  localparam logic signed [STEP_BITS-1:0] WHOLE_SAMPLE = STEP_BITS'(65536);

  logic [9:0] gains_sync;
  logic [9:0] gains_previous;
  logic [4:0] kp_shift;
  logic [4:0] ki_shift;

  logic signed [15:0] out_value;
  logic signed [15:0] value_previous;
  logic signed [15:0] value_before;
  logic               term_valid;
  logic               term_keep;
  logic               term_negate;
  logic signed [16:0] term_difference;
  logic               level_valid;
  logic               level_first;
  logic        [16:0] level_magnitude;
  logic signed [ERROR_BITS-1:0] error_sum;
  logic        [LEVEL_BITS-1:0] level_base;
  logic        [LEVEL_BITS-1:0] level_sum;

  logic                              update_go;
  logic                              update_decide;
  logic                              update_step;
  logic [2:0]                        sums_recent;
  logic [3:0]                        update_count;
  logic                              held;
  logic                              deciding;
  logic                              step_held;
  logic                              block_up;
  logic                              block_down;
  logic signed [BLOCK_ERROR_BITS-1:0] block_error;
  logic        [BLOCK_LEVEL_BITS-1:0] block_level;
  logic signed [BLOCK_ERROR_BITS-1:0] block_error_total;
  logic        [BLOCK_LEVEL_BITS-1:0] block_level_total;
  logic        [BLOCK_LEVEL_BITS+1:0] level_times_three;
  logic signed [BLOCK_ERROR_BITS-1:0] block_threshold;
  logic signed [ROUND_BITS-1:0]       error_round;
  logic signed [ROUND_BITS-1:0]       integral_shifted;
  logic signed [ROUND_BITS-1:0]       integral_term;
  logic signed [ROUND_BITS-1:0]       integrator_sum;
  logic signed [ERROR_BITS-1:0]       proportional_full;
  logic signed [PROPORTIONAL_BITS-1:0] proportional;
  logic signed [INTEGRATOR_BITS-1:0]  integrator;
  logic signed [INTEGRATOR_BITS-1:0]  integrator_next;
  logic                               whole_up;
  logic                               whole_down;
  logic signed [STEP_BITS-1:0]        phase_step;
  logic [15:0]                        phase;
  logic [15:0]                        phase_next;

  // Loop gains from the register file. A new value is used only once two
  // synchronized samples agree, so a change never mixes old and new bits.
  irx_sync #(.WIDTH(10), .RESET_VALUE(10'h0C2)) u_gain_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (loop_gains),
    .q     (gains_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gains_previous <= 10'h0C2;
      kp_shift <= 5'd2;
      ki_shift <= 5'd6;
    end else begin
      gains_previous <= gains_sync;
      if (gains_sync == gains_previous) begin
        kp_shift <= gains_sync[4:0];
        ki_shift <= gains_sync[9:5];
      end
    end
  end

  // Last two combined values
  assign out_value = out_data;

  always_ff @(posedge clk) begin
    if (out_valid) begin
      value_before <= value_previous;
      value_previous <= out_value;
    end
  end

  // Error term of subband out_subband - 1 and level term of out_subband
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      level_valid <= 1'b0;
      level_first <= 1'b0;
    end else begin
      term_valid <= out_valid & ~(start | restart) & (out_subband >= 9'(TIMING_FIRST + 1)) & (out_subband <= 9'(TIMING_LAST + 1));
      level_valid <= out_valid & ~(start | restart) & (out_subband >= 9'(TIMING_FIRST - 1)) & (out_subband <= 9'(TIMING_LAST - 1));
      level_first <= (out_subband == 9'(TIMING_FIRST - 1));
    end
  end

  always_ff @(posedge clk) begin
    if (out_valid) begin
      term_difference <= 17'(value_before) - 17'(out_value);
      term_keep <= (value_before[15] == out_value[15]);
      term_negate <= value_previous[15];
      level_magnitude <= out_value[15] ? 17'(-17'(out_value)) : 17'(out_value);
    end
  end

  // Symbol sums, restarted at subband 41
  assign level_base = level_first ? '0 : level_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_sum <= '0;
      level_sum <= '0;
    end else if (start | restart) begin
      error_sum <= '0;
      level_sum <= '0;
    end else begin
      if (level_valid & level_first) begin
        error_sum <= '0;
      end else if (term_valid & term_keep) begin
        error_sum <= term_negate ? error_sum - ERROR_BITS'(term_difference)
                                 : error_sum + ERROR_BITS'(term_difference);
      end
      if (level_valid) begin
        level_sum <= level_base + LEVEL_BITS'(level_magnitude);
      end
    end
  end

  // Update after subband 457 has passed the combiner's first stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_go <= 1'b0;
      update_decide <= 1'b0;
      update_step <= 1'b0;
    end else if (start | restart) begin
      update_go <= 1'b0;
      update_decide <= 1'b0;
      update_step <= 1'b0;
    end else begin
      update_go <= tap_valid & (tap_subband == 9'(PILOT_LAST_NEIGHBOUR - 1));
      update_decide <= update_go;
      update_step <= update_decide;
    end
  end

  // The symbol's sums are complete from subband 107 on, hundreds of cycles
  // before its update, so the terms that the update needs are registered
  // from them in every cycle and are settled when the update comes.
  assign level_times_three = {2'b00, block_level_total} + {1'b0, block_level_total, 1'b0};
  assign block_threshold = $signed({5'b00000, level_times_three[BLOCK_LEVEL_BITS+1:6]});
  assign error_round = ROUND_BITS'(error_sum) + ((ROUND_BITS'(1) <<< ki_shift) >>> 1);
  assign integral_shifted = error_round >>> ki_shift;
  assign proportional_full = error_sum >>> kp_shift;

  always_ff @(posedge clk) begin
    block_error_total <= block_error + BLOCK_ERROR_BITS'(error_sum);
    block_level_total <= block_level + BLOCK_LEVEL_BITS'(level_sum);
    block_up <= (block_error_total > block_threshold);
    block_down <= (block_error_total < -block_threshold);
    integral_term <= integral_shifted;
    if (proportional_full > PROPORTIONAL_MAX) begin
      proportional <= PROPORTIONAL_BITS'(PROPORTIONAL_MAX);
    end else if (proportional_full < PROPORTIONAL_MIN) begin
      proportional <= PROPORTIONAL_BITS'(PROPORTIONAL_MIN);
    end else begin
      proportional <= proportional_full[PROPORTIONAL_BITS-1:0];
    end
  end

  // The update must find the sums unchanged for the three cycles that the
  // registered terms take to follow them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_recent <= '0;
    end else begin
      sums_recent <= {sums_recent[1:0], term_valid | level_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (update_go) begin
      assert (sums_recent == 3'b000);
    end
  end

  // Acquisition count: eight summing updates, then two held ones after a slip
  assign held = (update_count != TRACKING);
  assign deciding = (update_count == 4'(ACQUIRE_UPDATES - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_count <= '0;
      block_error <= '0;
      block_level <= '0;
    end else if (start | restart) begin
      update_count <= '0;
      block_error <= '0;
      block_level <= '0;
    end else if (update_go & held) begin
      if (deciding & ~block_up & ~block_down) begin
        update_count <= TRACKING;
      end else begin
        update_count <= update_count + 4'd1;
      end
      if (update_count < 4'(ACQUIRE_UPDATES - 1)) begin
        block_error <= block_error_total;
        block_level <= block_level_total;
      end
    end
  end

  // Stage 1: acquisition step and integrator. The new integrator waits in
  // integrator_next and is written with the phase in stage 3, because an
  // update that a start or restart cuts must leave the loop unchanged.
  assign integrator_sum = ROUND_BITS'(integrator) + integral_term;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      whole_up <= 1'b0;
      whole_down <= 1'b0;
      step_held <= 1'b0;
      integrator_next <= '0;
    end else if (update_go) begin
      whole_up <= held & deciding & block_up;
      whole_down <= held & deciding & block_down;
      step_held <= held;
      if (held) begin
        integrator_next <= integrator;
      end else if (integrator_sum > INTEGRATOR_MAX) begin
        integrator_next <= INTEGRATOR_BITS'(INTEGRATOR_MAX);
      end else if (integrator_sum < INTEGRATOR_MIN) begin
        integrator_next <= INTEGRATOR_BITS'(INTEGRATOR_MIN);
      end else begin
        integrator_next <= integrator_sum[INTEGRATOR_BITS-1:0];
      end
    end
  end

  // Stage 2: the step, from the integrator alone while acquisition holds
  always_ff @(posedge clk) begin
    if (update_decide) begin
      if (step_held & whole_up) begin
        phase_step <= STEP_BITS'(integrator_next) + WHOLE_SAMPLE;
      end else if (step_held & whole_down) begin
        phase_step <= STEP_BITS'(integrator_next) - WHOLE_SAMPLE;
      end else if (step_held) begin
        phase_step <= STEP_BITS'(integrator_next);
      end else begin
        phase_step <= STEP_BITS'(proportional) + STEP_BITS'(integrator_next);
      end
    end
  end

  assign busy = term_valid | level_valid | update_go | update_decide | update_step | fe_corr_valid | slip_req;

  // Stage 3: integrator, and phase modulo one sample. The whole sample that
  // a slip takes from the step drops out of the low 16 bits.
  assign phase_next = phase + phase_step[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator <= '0;
      phase <= '0;
      fe_corr <= '0;
      fe_corr_valid <= 1'b0;
      slip_req <= 1'b0;
      slip_dir <= 1'b0;
      slip_count <= '0;
    end else if (start | restart) begin
      fe_corr_valid <= 1'b0;
      slip_req <= 1'b0;
      if (start | enable) begin
        slip_count <= '0;
      end
    end else begin
      fe_corr_valid <= update_step;
      slip_req <= 1'b0;
      if (update_step) begin
        integrator <= integrator_next;
        phase <= phase_next;
        fe_corr <= phase_next;
        if (phase_step >= HALF_SAMPLE) begin
          slip_req <= 1'b1;
          slip_dir <= 1'b1;
          slip_count <= slip_count + 16'd1;
        end else if (phase_step < -HALF_SAMPLE) begin
          slip_req <= 1'b1;
          slip_dir <= 1'b0;
          slip_count <= slip_count + 16'd1;
        end
      end
      if (enable) begin
        slip_count <= '0;
      end
    end
  end

endmodule
