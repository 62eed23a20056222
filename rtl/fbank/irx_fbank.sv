// Filter-bank partition: delay line, window and fold, transform and subband readout.
// Ingest writes the samples into the two delay-line memories, the window folds each symbol's
// 2,048 samples in an early and a late half, and the transform turns the folded values into
// subbands. The control unit sequences the symbols and hands out the window jobs.

module irx_fbank #(
  parameter int WINDOW_LANES = irx_pkg::WINDOW_LANES
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        smp_valid,
  input  logic [11:0] smp_data,
  input  logic        smp_sym_start,
  output logic        smp_ready,
  input  logic        slip_req,
  input  logic        slip_dir,
  output logic        sb_valid,
  output logic [15:0] sb_data,
  output logic [8:0]  sb_subband,
  output logic        sb_last,
  input  logic        sb_ready,
  input  logic        cfg_valid,
  input  logic [7:0]  cfg_addr,
  input  logic [63:0] cfg_data,
  output logic        cfg_ready,
  input  logic        rx_enable,
  input  logic        restart,
  output logic        sts_idle,
  output logic        sts_primed,
  output logic        sts_overrun,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [4:0]  scan_in,
  output logic [4:0]  scan_out
);

  // Scan chains are stitched after synthesis
  logic [6:0] unused_scan;
  assign unused_scan = {scan_en, test_mode, scan_in};
  assign scan_out = '0;

  // Sequencer
  logic        clear;
  logic        accept;
  logic        symbol_last;
  logic [10:0] write_pointer;
  logic        wr_req;
  logic [8:0]  wr_group;
  logic [23:0] wr_data_even;
  logic [23:0] wr_data_odd;
  logic        job_valid;
  logic        job_late;
  logic [10:0] job_base;
  logic        job_slot;
  logic        job_deliver;
  logic        job_take;
  logic        window_busy_early;
  logic        window_idle;
  logic        cfg_write;
  logic        zv_valid;
  logic        zv_ready;
  logic        zv_early;
  logic [5:0]  zv_group;
  logic [63:0] zv_data;
  logic        zv_slot;
  logic        zv_deliver;
  logic        zv_last;
  logic        sym_abandon;
  logic        sym_abandon_slot;
  logic        drop_check;
  logic        drop_check_slot;
  logic        tf_clear;
  logic        tf_idle;
  logic        tf_overrun;

  fbank_control u_control (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .rx_enable         (rx_enable),
    .restart           (restart),
    .smp_valid         (smp_valid),
    .smp_sym_start     (smp_sym_start),
    .smp_ready         (smp_ready),
    .slip_req          (slip_req),
    .slip_dir          (slip_dir),
    .clear             (clear),
    .accept            (accept),
    .symbol_last       (symbol_last),
    .write_pointer     (write_pointer),
    .wr_req            (wr_req),
    .job_valid         (job_valid),
    .job_late          (job_late),
    .job_base          (job_base),
    .job_slot          (job_slot),
    .job_deliver       (job_deliver),
    .job_take          (job_take),
    .window_busy_early (window_busy_early),
    .window_idle       (window_idle),
    .zv_valid          (zv_valid),
    .zv_ready          (zv_ready),
    .zv_early          (zv_early),
    .zv_last           (zv_last),
    .cfg_valid         (cfg_valid),
    .cfg_ready         (cfg_ready),
    .cfg_write         (cfg_write),
    .sym_abandon       (sym_abandon),
    .sym_abandon_slot  (sym_abandon_slot),
    .drop_check        (drop_check),
    .drop_check_slot   (drop_check_slot),
    .tf_clear          (tf_clear),
    .tf_idle           (tf_idle),
    .tf_overrun        (tf_overrun),
    .sts_idle          (sts_idle),
    .sts_primed        (sts_primed),
    .sts_overrun       (sts_overrun)
  );

  // Delay-line ingest
  fbank_ingest u_ingest (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .clear         (clear),
    .accept        (accept),
    .sample        (smp_data),
    .symbol_last   (symbol_last),
    .write_pointer (write_pointer),
    .wr_req        (wr_req),
    .wr_group      (wr_group),
    .wr_data_even  (wr_data_even),
    .wr_data_odd   (wr_data_odd)
  );

  // Window and fold
  logic        even_ce;
  logic        even_we;
  logic [8:0]  even_addr;
  logic [31:0] even_wdata;
  logic [31:0] even_rdata;
  logic        odd_ce;
  logic        odd_we;
  logic [8:0]  odd_addr;
  logic [31:0] odd_wdata;
  logic [31:0] odd_rdata;
  logic        proto_ce;
  logic        proto_we;
  logic [7:0]  proto_addr;
  logic [63:0] proto_wdata;
  logic [63:0] proto_rdata;

  fbank_window #(
    .LANES (WINDOW_LANES)
  ) u_window (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .clear        (clear),
    .job_valid    (job_valid),
    .job_late     (job_late),
    .job_base     (job_base),
    .job_slot     (job_slot),
    .job_deliver  (job_deliver),
    .job_take     (job_take),
    .busy_early   (window_busy_early),
    .idle         (window_idle),
    .wr_req       (wr_req),
    .wr_group     (wr_group),
    .wr_data_even (wr_data_even),
    .wr_data_odd  (wr_data_odd),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .even_ce      (even_ce),
    .even_we      (even_we),
    .even_addr    (even_addr),
    .even_wdata   (even_wdata),
    .even_rdata   (even_rdata),
    .odd_ce       (odd_ce),
    .odd_we       (odd_we),
    .odd_addr     (odd_addr),
    .odd_wdata    (odd_wdata),
    .odd_rdata    (odd_rdata),
    .proto_ce     (proto_ce),
    .proto_we     (proto_we),
    .proto_addr   (proto_addr),
    .proto_wdata  (proto_wdata),
    .proto_rdata  (proto_rdata),
    .zv_valid     (zv_valid),
    .zv_ready     (zv_ready),
    .zv_early     (zv_early),
    .zv_group     (zv_group),
    .zv_data      (zv_data),
    .zv_slot      (zv_slot),
    .zv_deliver   (zv_deliver),
    .zv_last      (zv_last)
  );

  // Delay line and prototype
  irx_sram_512x32 u_dline_even (
    .clk   (clk_core),
    .ce    (even_ce),
    .we    (even_we),
    .addr  (even_addr),
    .wdata (even_wdata),
    .rdata (even_rdata)
  );

  irx_sram_512x32 u_dline_odd (
    .clk   (clk_core),
    .ce    (odd_ce),
    .we    (odd_we),
    .addr  (odd_addr),
    .wdata (odd_wdata),
    .rdata (odd_rdata)
  );

  irx_sram_256x64 u_proto (
    .clk   (clk_core),
    .ce    (proto_ce),
    .we    (proto_we),
    .addr  (proto_addr),
    .wdata (proto_wdata),
    .rdata (proto_rdata)
  );

  // Transform, buffer and readout
  fbank_transform u_transform (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .zv_valid         (zv_valid),
    .zv_ready         (zv_ready),
    .zv_early         (zv_early),
    .zv_group         (zv_group),
    .zv_data          (zv_data),
    .zv_slot          (zv_slot),
    .zv_deliver       (zv_deliver),
    .zv_last          (zv_last),
    .sym_abandon      (sym_abandon),
    .sym_abandon_slot (sym_abandon_slot),
    .drop_check       (drop_check),
    .drop_check_slot  (drop_check_slot),
    .tf_clear         (tf_clear),
    .tf_idle          (tf_idle),
    .tf_overrun       (tf_overrun),
    .sb_valid         (sb_valid),
    .sb_ready         (sb_ready),
    .sb_data          (sb_data),
    .sb_subband       (sb_subband),
    .sb_last          (sb_last)
  );

endmodule
