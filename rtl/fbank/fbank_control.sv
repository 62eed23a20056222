// Symbol sequencer of one partition.
// We count the samples of each symbol (512, or 511 and 513 after a slip), start the early
// half of a symbol at its first delay-line write and the late half at its last sample, and
// hold the last sample back until the early half has read the oldest quarter. On disable a
// partial symbol is dropped, the complete ones drain, and then the partition reports idle.
// A restart for a new acquisition clears everything as an enable does, and we then wait for
// the marked sample that the top holds back until then.

module fbank_control (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rx_enable,
  input  logic        restart,
  input  logic        smp_valid,
  input  logic        smp_sym_start,
  output logic        smp_ready,
  input  logic        slip_req,
  input  logic        slip_dir,

  output logic        clear,
  output logic        accept,
  output logic        symbol_last,
  input  logic [10:0] write_pointer,
  input  logic        wr_req,

  output logic        job_valid,
  output logic        job_late,
  output logic [10:0] job_base,
  output logic        job_slot,
  output logic        job_deliver,
  input  logic        job_take,
  input  logic        window_busy_early,
  input  logic        window_idle,

  input  logic        zv_valid,
  input  logic        zv_ready,
  input  logic        zv_early,
  input  logic        zv_last,

  input  logic        cfg_valid,
  output logic        cfg_ready,
  output logic        cfg_write,

  output logic        sym_abandon,
  output logic        sym_abandon_slot,
  output logic        drop_check,
  output logic        drop_check_slot,
  output logic        tf_clear,
  input  logic        tf_idle,
  input  logic        tf_overrun,

  output logic        sts_idle,
  output logic        sts_primed,
  output logic        sts_overrun
);

  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    WAIT  = 2'd1,
    RUN   = 2'd2,
    DRAIN = 2'd3
  } state_t;

  state_t state;
  state_t state_next;
  logic   enable_q;

  // Symbol count
  logic [9:0]  count;
  logic        length_short;
  logic        length_long;
  logic [9:0]  length;
  logic [10:0] symbol_base;
  logic        symbol_slot;
  logic [1:0]  symbols_seen;
  logic        slip_pending;
  logic        slip_up;

  // Jobs for the window
  logic        early_valid;
  logic        early_ready;
  logic        late_valid;
  logic [10:0] late_base;
  logic        late_slot;
  logic        late_deliver;
  logic        early_taken;
  logic        early_sent;
  logic        abandon_pending;

  logic        first_sample;
  logic [9:0]  count_next;
  logic        length_short_next;
  logic        length_long_next;
  logic [9:0]  length_next;
  logic        slip_now;
  logic        slip_up_now;
  logic        deliver;
  logic        take_late;
  logic        take_early;
  logic        early_valid_next;
  logic        hold_last;
  logic        drained;
  logic        early_half_sent;
  logic        drop;

  assign deliver = symbols_seen == 2'd3;
  assign first_sample = count == '0;
  assign accept = smp_valid && smp_ready && (state == RUN || (state == WAIT && smp_sym_start));
  assign symbol_last = accept && ~first_sample && (count + 10'd1 == length);

  assign slip_now = slip_req || slip_pending;
  assign slip_up_now = slip_req ? slip_dir : slip_up;

  // A symbol is 512 samples, one less or one more after a slip
  always_comb begin
    length_short_next = length_short;
    length_long_next = length_long;
    if (accept && first_sample) begin
      length_short_next = slip_now && !slip_up_now;
      length_long_next = slip_now && slip_up_now;
    end
  end

  assign length = 10'd512 + {9'd0, length_long} - {9'd0, length_short};
  assign length_next = 10'd512 + {9'd0, length_long_next} - {9'd0, length_short_next};

  always_comb begin
    count_next = count;
    if (accept) begin
      count_next = symbol_last ? 10'd0 : count + 10'd1;
    end
  end

  // Late job first: its symbol ended before the pending early job's symbol began
  assign take_late = job_take && late_valid;
  assign take_early = job_take && ~late_valid;
  assign job_valid = late_valid || (early_valid && early_ready);
  assign job_late = late_valid;
  assign job_base = late_valid ? late_base : symbol_base;
  assign job_slot = late_valid ? late_slot : symbol_slot;
  assign job_deliver = late_valid ? late_deliver : deliver;

  assign early_half_sent = zv_valid && zv_ready && zv_early && zv_last;
  assign drained = ~early_valid && ~late_valid && window_idle && ~abandon_pending && tf_idle;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: state_next = IDLE;
      WAIT: state_next = (!rx_enable) ? DRAIN : (accept ? RUN : WAIT);
      RUN: state_next = (!rx_enable) ? DRAIN : RUN;
      default: state_next = drained ? IDLE : DRAIN;
    endcase
    if (clear) begin
      state_next = rx_enable ? WAIT : DRAIN;
    end
  end

  // The oldest quarter of a symbol's window is overwritten from its last sample on
  assign early_valid_next = early_valid || (accept && first_sample);
  assign hold_last = (count_next != '0) && (count_next + 10'd1 == length_next)
                     && (early_valid_next || window_busy_early);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      enable_q <= 1'b0;
      clear <= 1'b0;
      smp_ready <= 1'b0;
      // Idle from reset on, because the top reads a partition that is not
      // idle as busy and opens the root gate for it
      sts_idle <= 1'b1;
      cfg_ready <= 1'b0;
    end else begin
      state <= state_next;
      enable_q <= rx_enable;
      clear <= rx_enable && (~enable_q || restart);
      smp_ready <= rx_enable && ~restart && (state_next == WAIT || (state_next == RUN && ~hold_last));
      sts_idle <= state_next == IDLE;
      cfg_ready <= state_next == IDLE;
    end
  end

  // Sample count and slips
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      length_short <= 1'b0;
      length_long <= 1'b0;
      symbol_base <= '0;
      symbol_slot <= 1'b0;
      symbols_seen <= '0;
      slip_pending <= 1'b0;
      slip_up <= 1'b0;
    end else if (clear) begin
      count <= '0;
      length_short <= 1'b0;
      length_long <= 1'b0;
      symbol_slot <= 1'b0;
      symbols_seen <= '0;
      slip_pending <= 1'b0;
    end else begin
      count <= count_next;
      length_short <= length_short_next;
      length_long <= length_long_next;
      if (accept && first_sample) begin
        symbol_base <= write_pointer + {1'b0, length_next};
        slip_pending <= 1'b0;
      end else if (slip_req) begin
        slip_pending <= 1'b1;
        slip_up <= slip_dir;
      end
      if (symbol_last) begin
        symbol_slot <= ~symbol_slot;
        if (!deliver) begin
          symbols_seen <= symbols_seen + 2'd1;
        end
      end
    end
  end

  // A symbol still in progress when receive stops is dropped
  assign drop = (state == RUN || state == WAIT) && state_next == DRAIN && count_next != '0 && ~clear;

  // Window jobs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_valid <= 1'b0;
      early_ready <= 1'b0;
      late_valid <= 1'b0;
      late_base <= '0;
      late_slot <= 1'b0;
      late_deliver <= 1'b0;
      early_taken <= 1'b0;
      early_sent <= 1'b0;
      abandon_pending <= 1'b0;
      sym_abandon_slot <= 1'b0;
    end else if (clear) begin
      early_valid <= 1'b0;
      early_ready <= 1'b0;
      late_valid <= 1'b0;
      early_taken <= 1'b0;
      early_sent <= 1'b0;
      abandon_pending <= 1'b0;
    end else begin
      // Early half of a new symbol, once its first delay-line write is done
      if (drop) begin
        early_valid <= 1'b0;
        early_taken <= early_taken || take_early;
        early_sent <= early_sent || (early_taken && early_half_sent);
        if (early_taken || take_early) begin
          abandon_pending <= 1'b1;
          sym_abandon_slot <= symbol_slot;
        end
      end else if (accept && first_sample) begin
        early_valid <= 1'b1;
        early_ready <= 1'b0;
        early_taken <= 1'b0;
        early_sent <= 1'b0;
      end else begin
        if (early_valid && wr_req) begin
          early_ready <= 1'b1;
        end
        if (take_early) begin
          early_valid <= 1'b0;
          early_taken <= 1'b1;
        end
        if (early_taken && early_half_sent) begin
          early_sent <= 1'b1;
        end
        // The abandon waits until the whole early half has reached the transform
        if (abandon_pending && (early_sent || early_half_sent)) begin
          abandon_pending <= 1'b0;
        end
      end

      // Late half at the last sample
      if (symbol_last) begin
        late_valid <= 1'b1;
        late_base <= symbol_base;
        late_slot <= symbol_slot;
        late_deliver <= deliver;
      end else if (take_late) begin
        late_valid <= 1'b0;
      end
    end
  end

  // Pulses toward the transform
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_abandon <= 1'b0;
      drop_check <= 1'b0;
      drop_check_slot <= 1'b0;
      sts_primed <= 1'b0;
    end else begin
      sym_abandon <= abandon_pending && (early_sent || early_half_sent) && ~clear;
      drop_check <= accept && count_next == 10'(irx_pkg::DROP_CHECK_SAMPLES) && ~clear;
      if (accept && count_next == 10'(irx_pkg::DROP_CHECK_SAMPLES)) begin
        drop_check_slot <= symbol_slot;
      end
      if (!rx_enable || clear) begin
        sts_primed <= 1'b0;
      end else if (symbol_last && deliver) begin
        sts_primed <= 1'b1;
      end
    end
  end

  assign tf_clear = clear;
  assign cfg_write = cfg_valid && cfg_ready;
  assign sts_overrun = tf_overrun;

endmodule
