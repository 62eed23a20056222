// Inner receiver top level

module irx_top (
  input  logic [11:0] adc_ln,
  input  logic [11:0] adc_lpe,
  input  logic [11:0] adc_npe,
  input  logic [11:0] adc_cm,
  input  logic        adc_sym_start,

  output logic [15:0] fe_corr,
  output logic        fe_corr_valid,

  output logic        sv_valid,
  output logic [15:0] sv_data,
  output logic [8:0]  sv_subband,
  output logic        sv_last,
  input  logic        sv_ready,

  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_adc,
  input  logic        rst_adc_n,
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [25:0] scan_in,
  output logic [25:0] scan_out
);

  logic         core_rst_n;
  logic         adc_rst_n;
  logic         fifo_wr_clear;
  logic         fifo_rd_clear;
  logic         fifo_clear_busy;
  logic         core_gate_enable;
  logic         core_gclk;

  logic         wr_en;
  logic [12:0]  wr_data [4];
  logic         write_active;
  logic [3:0]   wr_overflow;
  logic         overflow_any;

  logic [3:0]   fifo_valid;
  logic [3:0]   fifo_empty;
  logic [12:0]  fifo_data [4];
  logic         fifo_pop;

  logic         run;
  logic         start;
  logic         restart;
  logic         enable;
  logic         smp_valid;
  logic         rx_active_core;
  logic         primed_core;

  logic [3:0]   smp_ready;
  logic [3:0]   sb_valid;
  logic [15:0]  sb_data [4];
  logic [8:0]   sb_subband [4];
  logic [3:0]   sb_last;
  logic         sb_ready;
  logic [3:0]   cfg_ready;
  logic [3:0]   sts_idle;
  logic [3:0]   sts_primed;
  logic [3:0]   sts_overrun;
  logic         overrun_any;
  logic         slip_req;
  logic         slip_dir;

  logic         cfg_valid;
  logic [7:0]   cfg_addr;
  logic [63:0]  cfg_data;
  logic         commit_req;
  logic [8:0]   commit_addr;
  logic [191:0] commit_data;
  logic         commit_done;
  logic         commit_busy;
  logic         transfer_pending;

  logic         comb_valid;
  logic [15:0]  comb_data;
  logic [8:0]   comb_subband;
  logic         comb_last;
  logic         out_ready;
  logic         flushing;
  logic         abandon;
  logic         pipe_has_last;
  logic         comb_busy;
  logic         out_busy;
  logic         tloop_busy;
  logic         datapath_busy;

  logic         tap_valid;
  logic [8:0]   tap_subband;
  logic [15:0]  tap_previous;
  logic         tap_centre_negative;
  logic [15:0]  tap_next;
  logic [15:0]  slip_count;
  logic         fe_update;

  logic         rx_en;
  logic [9:0]   loop_gains;
  logic         overrun_event;
  logic         overflow_event;
  logic         fe_update_event;
  logic         bridge_start;
  logic         bridge_weight;
  logic [8:0]   bridge_addr;
  logic [191:0] bridge_data;
  logic         bridge_done;
  logic         bridge_fail;
  logic         core_ready;

  // Resets of clk_core and clk_adc, one synchronizer each
  irx_reset_sync u_rst_core_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  irx_reset_sync u_rst_adc_sync (
    .clk       (clk_adc),
    .rst_in_n  (rst_adc_n),
    .test_mode (test_mode),
    .rst_out_n (adc_rst_n)
  );

  // Root clock gate of the core datapath
  irx_clock_gate u_core_gate (
    .clk         (clk_core),
    .enable      (core_gate_enable),
    .test_enable (test_mode),
    .gclk        (core_gclk)
  );

  // FIFO clears, each side in its own clock
  top_fifo_clear u_fifo_clear (
    .clk_adc    (clk_adc),
    .adc_rst_n  (adc_rst_n),
    .wr_clear   (fifo_wr_clear),
    .clk_core   (clk_core),
    .core_gclk  (core_gclk),
    .core_rst_n (core_rst_n),
    .rd_clear   (fifo_rd_clear),
    .rd_busy    (fifo_clear_busy)
  );

  // Sample input
  top_sample_capture u_capture (
    .clk_adc       (clk_adc),
    .rst_adc_n     (adc_rst_n),
    .fifo_clear    (fifo_wr_clear),
    .adc_ln        (adc_ln),
    .adc_lpe       (adc_lpe),
    .adc_npe       (adc_npe),
    .adc_cm        (adc_cm),
    .adc_sym_start (adc_sym_start),
    .rx_en         (rx_en),
    .wr_en         (wr_en),
    .wr_data       (wr_data),
    .write_active  (write_active)
  );

  top_sample_fifo u_fifo0 (
    .wr_clk      (clk_adc),
    .wr_rst_n    (adc_rst_n),
    .wr_clear    (fifo_wr_clear),
    .wr_en       (wr_en),
    .wr_data     (wr_data[0]),
    .wr_overflow (wr_overflow[0]),
    .rd_clk      (core_gclk),
    .rd_clk_free (clk_core),
    .rd_rst_n    (core_rst_n),
    .rd_clear    (fifo_rd_clear),
    .rd_pop      (fifo_pop),
    .rd_valid    (fifo_valid[0]),
    .rd_empty    (fifo_empty[0]),
    .rd_data     (fifo_data[0])
  );

  top_sample_fifo u_fifo1 (
    .wr_clk      (clk_adc),
    .wr_rst_n    (adc_rst_n),
    .wr_clear    (fifo_wr_clear),
    .wr_en       (wr_en),
    .wr_data     (wr_data[1]),
    .wr_overflow (wr_overflow[1]),
    .rd_clk      (core_gclk),
    .rd_clk_free (clk_core),
    .rd_rst_n    (core_rst_n),
    .rd_clear    (fifo_rd_clear),
    .rd_pop      (fifo_pop),
    .rd_valid    (fifo_valid[1]),
    .rd_empty    (fifo_empty[1]),
    .rd_data     (fifo_data[1])
  );

  top_sample_fifo u_fifo2 (
    .wr_clk      (clk_adc),
    .wr_rst_n    (adc_rst_n),
    .wr_clear    (fifo_wr_clear),
    .wr_en       (wr_en),
    .wr_data     (wr_data[2]),
    .wr_overflow (wr_overflow[2]),
    .rd_clk      (core_gclk),
    .rd_clk_free (clk_core),
    .rd_rst_n    (core_rst_n),
    .rd_clear    (fifo_rd_clear),
    .rd_pop      (fifo_pop),
    .rd_valid    (fifo_valid[2]),
    .rd_empty    (fifo_empty[2]),
    .rd_data     (fifo_data[2])
  );

  top_sample_fifo u_fifo3 (
    .wr_clk      (clk_adc),
    .wr_rst_n    (adc_rst_n),
    .wr_clear    (fifo_wr_clear),
    .wr_en       (wr_en),
    .wr_data     (wr_data[3]),
    .wr_overflow (wr_overflow[3]),
    .rd_clk      (core_gclk),
    .rd_clk_free (clk_core),
    .rd_rst_n    (core_rst_n),
    .rd_clear    (fifo_rd_clear),
    .rd_pop      (fifo_pop),
    .rd_valid    (fifo_valid[3]),
    .rd_empty    (fifo_empty[3]),
    .rd_data     (fifo_data[3])
  );

  assign overflow_any = |wr_overflow;

  // Run control
  top_core_control u_ctrl (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .fifo_clear       (fifo_rd_clear),
    .fifo_clear_busy  (fifo_clear_busy),
    .rx_en            (rx_en),
    .write_active     (write_active),
    .fifo_valid       (fifo_valid),
    .fifo_sym_start   ({fifo_data[3][12], fifo_data[2][12], fifo_data[1][12], fifo_data[0][12]}),
    .fifo_empty       (fifo_empty),
    .fifo_pop         (fifo_pop),
    .smp_ready        (smp_ready),
    .smp_valid        (smp_valid),
    .run              (run),
    .start            (start),
    .restart          (restart),
    .enable           (enable),
    .sts_idle         (sts_idle),
    .sts_primed       (sts_primed),
    .transfer_pending (transfer_pending),
    .datapath_busy    (datapath_busy),
    .rx_active        (rx_active_core),
    .primed           (primed_core),
    .gate_enable      (core_gate_enable)
  );

  // Filter-bank partitions, one per port
  irx_fbank u_fbank0 (
    .clk_core      (core_gclk),
    .rst_core_n    (core_rst_n),
    .smp_valid     (smp_valid),
    .smp_ready     (smp_ready[0]),
    .smp_data      (fifo_data[0][11:0]),
    .smp_sym_start (fifo_data[0][12]),
    .slip_req      (slip_req),
    .slip_dir      (slip_dir),
    .sb_valid      (sb_valid[0]),
    .sb_ready      (sb_ready),
    .sb_data       (sb_data[0]),
    .sb_subband    (sb_subband[0]),
    .sb_last       (sb_last[0]),
    .cfg_valid     (cfg_valid),
    .cfg_ready     (cfg_ready[0]),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .rx_enable     (run),
    .restart       (restart),
    .sts_idle      (sts_idle[0]),
    .sts_primed    (sts_primed[0]),
    .sts_overrun   (sts_overrun[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[4:0]),
    .scan_out      (scan_out[4:0])
  );

  irx_fbank u_fbank1 (
    .clk_core      (core_gclk),
    .rst_core_n    (core_rst_n),
    .smp_valid     (smp_valid),
    .smp_ready     (smp_ready[1]),
    .smp_data      (fifo_data[1][11:0]),
    .smp_sym_start (fifo_data[1][12]),
    .slip_req      (slip_req),
    .slip_dir      (slip_dir),
    .sb_valid      (sb_valid[1]),
    .sb_ready      (sb_ready),
    .sb_data       (sb_data[1]),
    .sb_subband    (sb_subband[1]),
    .sb_last       (sb_last[1]),
    .cfg_valid     (cfg_valid),
    .cfg_ready     (cfg_ready[1]),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .rx_enable     (run),
    .restart       (restart),
    .sts_idle      (sts_idle[1]),
    .sts_primed    (sts_primed[1]),
    .sts_overrun   (sts_overrun[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[9:5]),
    .scan_out      (scan_out[9:5])
  );

  irx_fbank u_fbank2 (
    .clk_core      (core_gclk),
    .rst_core_n    (core_rst_n),
    .smp_valid     (smp_valid),
    .smp_ready     (smp_ready[2]),
    .smp_data      (fifo_data[2][11:0]),
    .smp_sym_start (fifo_data[2][12]),
    .slip_req      (slip_req),
    .slip_dir      (slip_dir),
    .sb_valid      (sb_valid[2]),
    .sb_ready      (sb_ready),
    .sb_data       (sb_data[2]),
    .sb_subband    (sb_subband[2]),
    .sb_last       (sb_last[2]),
    .cfg_valid     (cfg_valid),
    .cfg_ready     (cfg_ready[2]),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .rx_enable     (run),
    .restart       (restart),
    .sts_idle      (sts_idle[2]),
    .sts_primed    (sts_primed[2]),
    .sts_overrun   (sts_overrun[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[14:10]),
    .scan_out      (scan_out[14:10])
  );

  irx_fbank u_fbank3 (
    .clk_core      (core_gclk),
    .rst_core_n    (core_rst_n),
    .smp_valid     (smp_valid),
    .smp_ready     (smp_ready[3]),
    .smp_data      (fifo_data[3][11:0]),
    .smp_sym_start (fifo_data[3][12]),
    .slip_req      (slip_req),
    .slip_dir      (slip_dir),
    .sb_valid      (sb_valid[3]),
    .sb_ready      (sb_ready),
    .sb_data       (sb_data[3]),
    .sb_subband    (sb_subband[3]),
    .sb_last       (sb_last[3]),
    .cfg_valid     (cfg_valid),
    .cfg_ready     (cfg_ready[3]),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .rx_enable     (run),
    .restart       (restart),
    .sts_idle      (sts_idle[3]),
    .sts_primed    (sts_primed[3]),
    .sts_overrun   (sts_overrun[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[19:15]),
    .scan_out      (scan_out[19:15])
  );

  // The top's own chains are stitched by the scan step
  assign scan_out[25:20] = '0;

  // Combiner, timing loop and output
  assign overrun_any = |sts_overrun;

  // The partitions run in lockstep, so port 0 stands for all four
  always_ff @(posedge core_gclk) begin
    if (&sb_valid) begin
      assert ((sb_subband[1] == sb_subband[0]) && (sb_subband[2] == sb_subband[0])
              && (sb_subband[3] == sb_subband[0]) && ((&sb_last) || !(|sb_last)));
    end
  end

  top_combiner u_comb (
    .clk           (core_gclk),
    .rst_n         (core_rst_n),
    .sb_valid      (sb_valid),
    .sb_data       (sb_data),
    .sb_subband    (sb_subband[0]),
    .sb_ready      (sb_ready),
    .commit_req    (commit_req),
    .commit_addr   (commit_addr),
    .commit_data   (commit_data),
    .commit_done   (commit_done),
    .commit_busy   (commit_busy),
    .drop          (overrun_any),
    .restart       (restart),
    .flushing      (flushing),
    .abandon       (abandon),
    .pipe_has_last (pipe_has_last),
    .busy          (comb_busy),
    .out_ready     (out_ready),
    .out_valid     (comb_valid),
    .out_data      (comb_data),
    .out_subband   (comb_subband),
    .out_last      (comb_last),
    .tap_valid     (tap_valid),
    .tap_subband   (tap_subband),
    .tap_previous  (tap_previous),
    .tap_centre_negative (tap_centre_negative),
    .tap_next      (tap_next)
  );

  // The loop clears over both restart cycles, since a pilot taken just
  // before the combiner flushes would otherwise still reach its update.
  top_timing_loop u_tloop (
    .clk           (core_gclk),
    .rst_n         (core_rst_n),
    .start         (start),
    .restart       (restart | abandon),
    .enable        (enable),
    .loop_gains    (loop_gains),
    .tap_valid     (tap_valid),
    .tap_subband   (tap_subband),
    .out_valid     (comb_valid),
    .out_data      (comb_data),
    .out_subband   (comb_subband),
    .fe_corr       (fe_corr),
    .fe_corr_valid (fe_corr_valid),
    .slip_req      (slip_req),
    .slip_dir      (slip_dir),
    .slip_count    (slip_count),
    .busy          (tloop_busy)
  );

  top_output_stage u_out (
    .clk           (core_gclk),
    .rst_n         (core_rst_n),
    .in_valid      (comb_valid),
    .in_data       (comb_data),
    .in_subband    (comb_subband),
    .in_last       (comb_last),
    .in_ready      (out_ready),
    .flush         (flushing),
    .abandon       (abandon),
    .pipe_has_last (pipe_has_last),
    .sv_valid      (sv_valid),
    .sv_data       (sv_data),
    .sv_subband    (sv_subband),
    .sv_last       (sv_last),
    .sv_ready      (sv_ready),
    .busy          (out_busy)
  );

  assign datapath_busy = comb_busy | out_busy | tloop_busy;

  // Registers and the crossings into hclk
  // The AHB system releases hresetn in step with hclk, so the hclk logic
  // takes it straight from the pin. A synchronizer would hold the slave in
  // reset for two edges in which the master may already start a transfer.
  top_ahb_regs u_regs (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hrdata          (hrdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .rx_en           (rx_en),
    .loop_gains      (loop_gains),
    .rx_active_core  (rx_active_core),
    .primed_core     (primed_core),
    .overrun_event   (overrun_event),
    .overflow_event  (overflow_event),
    .fe_update_event (fe_update_event),
    .fe_corr         (fe_corr),
    .slip_count      (slip_count),
    .bridge_start    (bridge_start),
    .bridge_weight   (bridge_weight),
    .bridge_addr     (bridge_addr),
    .bridge_data     (bridge_data),
    .bridge_done     (bridge_done),
    .bridge_fail     (bridge_fail),
    .core_ready      (core_ready)
  );

  top_core_bridge u_bridge (
    .hclk             (hclk),
    .hrst_n           (hresetn),
    .start            (bridge_start),
    .start_weight     (bridge_weight),
    .start_addr       (bridge_addr),
    .start_data       (bridge_data),
    .done             (bridge_done),
    .fail             (bridge_fail),
    .core_ready       (core_ready),
    .clk_core_free    (clk_core),
    .clk_core         (core_gclk),
    .rst_core_n       (core_rst_n),
    .transfer_pending (transfer_pending),
    .cfg_valid        (cfg_valid),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .cfg_ready        (cfg_ready),
    .commit_req       (commit_req),
    .commit_addr      (commit_addr),
    .commit_data      (commit_data),
    .commit_done      (commit_done),
    .commit_busy      (commit_busy)
  );

  assign fe_update = fe_corr_valid | start | enable;

  top_event_sync u_overrun_event (
    .src_clk   (clk_core),
    .src_rst_n (core_rst_n),
    .src_event (overrun_any),
    .dst_clk   (hclk),
    .dst_rst_n (hresetn),
    .dst_event (overrun_event)
  );

  top_event_sync u_overflow_event (
    .src_clk   (clk_adc),
    .src_rst_n (adc_rst_n),
    .src_event (overflow_any),
    .dst_clk   (hclk),
    .dst_rst_n (hresetn),
    .dst_event (overflow_event)
  );

  top_event_sync u_fe_event (
    .src_clk   (clk_core),
    .src_rst_n (core_rst_n),
    .src_event (fe_update),
    .dst_clk   (hclk),
    .dst_rst_n (hresetn),
    .dst_event (fe_update_event)
  );

endmodule
