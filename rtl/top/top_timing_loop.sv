// Pilot timing recovery: timing error, second-order loop and window slips
//
// The timing error of a symbol is summed from the L-N port's pilot subbands
// as the combiner takes them. After the last pilot the integrator and the
// symbol's step (proportional term plus integrator, limited to 1.5 samples)
// are formed, and the step is added to the 16-bit phase, which wraps freely
// because the front end follows it through the wrap. Only a step of half a
// sample or more slips the window of all four partitions by one sample.

module top_timing_loop
  import irx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        restart,

  input  logic [9:0]  loop_gains,

  input  logic        tap_valid,
  input  logic [8:0]  tap_subband,
  input  logic [15:0] tap_previous,
  input  logic        tap_centre_negative,
  input  logic [15:0] tap_next,

  output logic [15:0] fe_corr,
  output logic        fe_corr_valid,
  output logic        slip_req,
  output logic        slip_dir,
  output logic [15:0] slip_count,
  output logic        busy
);

  localparam int ERROR_BITS = 22;
  localparam int LOOP_BITS = 24;
  localparam logic signed [LOOP_BITS-1:0] LOOP_MAX = {1'b0, {(LOOP_BITS-1){1'b1}}};
  localparam logic signed [LOOP_BITS-1:0] LOOP_MIN = {1'b1, {(LOOP_BITS-1){1'b0}}};
  localparam int STEP_BITS = 18;
  localparam logic signed [LOOP_BITS:0] STEP_MAX = (LOOP_BITS+1)'(98303);
  localparam logic signed [LOOP_BITS:0] STEP_MIN = -(LOOP_BITS+1)'(98304);
  localparam logic signed [STEP_BITS-1:0] HALF_SAMPLE = STEP_BITS'(32768);

  logic [9:0] gains_sync;
  logic [9:0] gains_previous;
  logic [4:0] kp_shift;
  logic [4:0] ki_shift;

  logic                         pilot;
  logic                         term_valid;
  logic                         term_first;
  logic                         term_final;
  logic                         term_negate;
  logic signed [16:0]           term_difference;
  logic signed [ERROR_BITS-1:0] error_sum;
  logic signed [ERROR_BITS-1:0] error_base;
  logic signed [ERROR_BITS-1:0] error_next;

  logic                        step_integrate;
  logic                        step_phase;
  logic                        step_saturate;
  logic                        step_slip;
  logic signed [LOOP_BITS-1:0] integrator;
  logic signed [LOOP_BITS-1:0] error_wide;
  logic signed [LOOP_BITS-1:0] error_ki;
  logic signed [LOOP_BITS-1:0] error_kp;
  logic signed [LOOP_BITS:0]   integrator_sum;
  logic signed [LOOP_BITS:0]   phase_step_sum;
  logic signed [STEP_BITS-1:0] phase_step;
  logic [15:0]                 phase;
  logic [15:0]                 phase_next;

  // Loop gains from the register file. A new value is used only once two
  // synchronized samples agree, so a change never mixes old and new bits.
  irx_sync #(.WIDTH(10), .RESET_VALUE(10'h144)) u_gain_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (loop_gains),
    .q     (gains_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gains_previous <= 10'h144;
      kp_shift <= 5'd4;
      ki_shift <= 5'd10;
    end else begin
      gains_previous <= gains_sync;
      if (gains_sync == gains_previous) begin
        kp_shift <= gains_sync[4:0];
        ki_shift <= gains_sync[9:5];
      end
    end
  end

  // Pilot terms
  assign pilot = (tap_subband[3:0] == 4'(PILOT_FIRST % PILOT_SPACING))
               & (tap_subband >= 9'(PILOT_FIRST))
               & (tap_subband < 9'(PILOT_LAST_NEIGHBOUR));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      term_first <= 1'b0;
      term_final <= 1'b0;
    end else begin
      term_valid <= tap_valid & pilot & ~start;
      term_first <= (tap_subband == 9'(PILOT_FIRST));
      term_final <= (tap_subband == 9'(PILOT_LAST_NEIGHBOUR - 1));
    end
  end

  always_ff @(posedge clk) begin
    if (tap_valid & pilot) begin
      term_difference <= $signed({tap_previous[15], tap_previous}) - $signed({tap_next[15], tap_next});
      term_negate <= tap_centre_negative;
    end
  end

  // Error sum, restarted at the first pilot of every symbol
  assign error_base = term_first ? '0 : error_sum;
  assign error_next = term_negate ? error_base - ERROR_BITS'(term_difference)
                                  : error_base + ERROR_BITS'(term_difference);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_sum <= '0;
    end else if (start) begin
      error_sum <= '0;
    end else if (term_valid) begin
      error_sum <= error_next;
    end
  end

  // Loop update after the last pilot
  assign error_wide = LOOP_BITS'(error_sum);
  assign error_ki = error_wide >>> ki_shift;
  assign error_kp = error_wide >>> kp_shift;
  assign integrator_sum = (LOOP_BITS+1)'(integrator) + (LOOP_BITS+1)'(error_ki);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_integrate <= 1'b0;
      step_phase <= 1'b0;
      step_saturate <= 1'b0;
      step_slip <= 1'b0;
    end else if (start | restart) begin
      step_integrate <= 1'b0;
      step_phase <= 1'b0;
      step_saturate <= 1'b0;
      step_slip <= 1'b0;
    end else begin
      step_integrate <= term_valid & term_final;
      step_phase <= step_integrate;
      step_saturate <= step_phase;
      step_slip <= step_saturate;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator <= '0;
    end else if (start | restart) begin
      integrator <= '0;
    end else if (step_integrate) begin
      if (integrator_sum > (LOOP_BITS+1)'(LOOP_MAX)) begin
        integrator <= LOOP_MAX;
      end else if (integrator_sum < (LOOP_BITS+1)'(LOOP_MIN)) begin
        integrator <= LOOP_MIN;
      end else begin
        integrator <= integrator_sum[LOOP_BITS-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step_phase) begin
      phase_step_sum <= (LOOP_BITS+1)'(error_kp) + (LOOP_BITS+1)'(integrator);
    end
  end

  // Step limit of 1.5 samples, so that the part the front end sees stays
  // within half a sample after a slip
  always_ff @(posedge clk) begin
    if (step_saturate) begin
      if (phase_step_sum > STEP_MAX) begin
        phase_step <= STEP_BITS'(STEP_MAX);
      end else if (phase_step_sum < STEP_MIN) begin
        phase_step <= STEP_BITS'(STEP_MIN);
      end else begin
        phase_step <= phase_step_sum[STEP_BITS-1:0];
      end
    end
  end

  assign busy = term_valid | step_integrate | step_phase | step_saturate | step_slip | fe_corr_valid | slip_req;

  // Phase modulo one sample. The whole sample that a slip takes from the
  // step drops out of the low 16 bits.
  assign phase_next = phase + phase_step[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      fe_corr <= '0;
      fe_corr_valid <= 1'b0;
      slip_req <= 1'b0;
      slip_dir <= 1'b0;
      slip_count <= '0;
    end else if (start | restart) begin
      phase <= '0;
      fe_corr_valid <= 1'b0;
      slip_req <= 1'b0;
      // The count runs from the enable, across new acquisitions
      if (start) begin
        slip_count <= '0;
      end
    end else begin
      fe_corr_valid <= step_slip;
      slip_req <= 1'b0;
      if (step_slip) begin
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
    end
  end

endmodule
