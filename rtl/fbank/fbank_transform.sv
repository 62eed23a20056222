// Transform side of the filter bank: join, two radix-16 passes and readout
//
// Folded values from the window are stashed and joined in the symbol's slot
// of the two-port transform buffer, pass 1 and pass 2 run in place through one
// streaming 16-point engine, and the readout streams subbands 40 to 473 in
// natural order. One complex multiplier on the write path applies the pre-,
// inter-pass and post-twiddles. The buffer controller grants both ports every
// cycle and keeps each slot's writes behind the readout of the symbol before.

module fbank_transform (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        zv_valid,
  output logic        zv_ready,
  input  logic        zv_early,
  input  logic [5:0]  zv_group,
  input  logic [63:0] zv_data,
  input  logic        zv_slot,
  input  logic        zv_deliver,
  input  logic        zv_last,

  input  logic        sym_abandon,
  input  logic        sym_abandon_slot,
  input  logic        drop_check,
  input  logic        drop_check_slot,
  input  logic        tf_clear,

  output logic        sb_valid,
  input  logic        sb_ready,
  output logic [15:0] sb_data,
  output logic [8:0]  sb_subband,
  output logic        sb_last,

  output logic        tf_idle,
  output logic        tf_overrun
);

  // Buffer ports
  logic        wr_ce;
  logic [8:0]  wr_addr;
  logic [31:0] wr_data;
  logic        rd_ce;
  logic [8:0]  rd_addr;
  logic [31:0] rd_data;
  logic [31:0] ret_data;
  logic        ret_join;
  logic        ret_readout;
  logic        ret_pass;
  logic [1:0]  ret_tag;

  // Join
  logic        join_rd_req;
  logic [8:0]  join_rd_addr;
  logic [1:0]  join_rd_tag;
  logic        join_rd_grant;
  logic        join_job_req;
  logic        join_job_stash;
  logic        join_job_slot;
  logic [7:0]  join_job_word;
  logic [31:0] join_job_data;
  logic [11:0] join_job_angle;
  logic        join_job_grant;
  logic        group_accept;
  logic        group_slot;
  logic        join_done;
  logic        join_done_slot;
  logic        join_deliver;
  logic        join_empty;

  // Passes
  logic        pass_start;
  logic        pass_start_slot;
  logic        pass_rd_req;
  logic [8:0]  pass_rd_addr;
  logic        pass_rd_grant;
  logic        pass_job_req;
  logic [1:0]  pass_job_mode;
  logic        pass_job_slot;
  logic [7:0]  pass_job_word;
  logic        pass_job_write;
  logic [31:0] pass_job_data;
  logic [11:0] pass_job_angle;
  logic        pass_job_grant;
  logic        pass_done;
  logic        pass_done_slot;
  logic        pass_idle;

  // Write path
  logic [1:0]  stash_busy;
  logic        done_join;
  logic        done_pass1;
  logic        done_pass2;
  logic        done_slot;
  logic        writeback_empty;

  // Readout and ownership
  logic        readout_rd_req;
  logic [8:0]  readout_rd_addr;
  logic        readout_rd_grant;
  logic        readout_active;
  logic        readout_slot;
  logic [7:0]  readout_word;
  logic        readout_finish;
  logic        readout_kill;
  logic [1:0]  slot_ready;
  logic        owned;
  logic        readout_overrun;
  logic        waiting_overrun;

  fbank_join u_join (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .clear          (tf_clear),
    .zv_valid       (zv_valid),
    .zv_ready       (zv_ready),
    .zv_early       (zv_early),
    .zv_group       (zv_group),
    .zv_data        (zv_data),
    .zv_slot        (zv_slot),
    .zv_deliver     (zv_deliver),
    .zv_last        (zv_last),
    .rd_req         (join_rd_req),
    .rd_addr        (join_rd_addr),
    .rd_tag         (join_rd_tag),
    .rd_grant       (join_rd_grant),
    .ret_valid      (ret_join),
    .ret_tag        (ret_tag),
    .ret_data       (ret_data),
    .stash_busy     (stash_busy),
    .job_req        (join_job_req),
    .job_stash      (join_job_stash),
    .job_slot       (join_job_slot),
    .job_word       (join_job_word),
    .job_data       (join_job_data),
    .job_angle      (join_job_angle),
    .job_grant      (join_job_grant),
    .accept         (group_accept),
    .accept_slot    (group_slot),
    .join_done      (join_done),
    .join_done_slot (join_done_slot),
    .join_deliver   (join_deliver),
    .empty          (join_empty)
  );

  fbank_pass u_pass (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .clear          (tf_clear),
    .done_join      (done_join),
    .start          (pass_start),
    .start_slot     (pass_start_slot),
    .rd_req         (pass_rd_req),
    .rd_addr        (pass_rd_addr),
    .rd_grant       (pass_rd_grant),
    .ret_valid      (ret_pass),
    .ret_data       (ret_data),
    .job_req        (pass_job_req),
    .job_mode       (pass_job_mode),
    .job_slot       (pass_job_slot),
    .job_word       (pass_job_word),
    .job_write      (pass_job_write),
    .job_data       (pass_job_data),
    .job_angle      (pass_job_angle),
    .job_grant      (pass_job_grant),
    .done_pass1     (done_pass1),
    .done_pass2     (done_pass2),
    .done_slot      (done_slot),
    .pass_done      (pass_done),
    .pass_done_slot (pass_done_slot),
    .idle           (pass_idle)
  );

  fbank_writeback u_writeback (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .clear      (tf_clear),
    .join_grant (join_job_grant),
    .join_stash (join_job_stash),
    .join_slot  (join_job_slot),
    .join_word  (join_job_word),
    .join_data  (join_job_data),
    .join_angle (join_job_angle),
    .pass_grant (pass_job_grant),
    .pass_mode  (pass_job_mode),
    .pass_slot  (pass_job_slot),
    .pass_word  (pass_job_word),
    .pass_write (pass_job_write),
    .pass_data  (pass_job_data),
    .pass_angle (pass_job_angle),
    .wr_ce      (wr_ce),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .stash_busy (stash_busy),
    .done_join  (done_join),
    .done_pass1 (done_pass1),
    .done_pass2 (done_pass2),
    .done_slot  (done_slot),
    .empty      (writeback_empty)
  );

  fbank_readout u_readout (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .clear           (tf_clear),
    .slot_ready      (slot_ready),
    .rd_req          (readout_rd_req),
    .rd_addr         (readout_rd_addr),
    .rd_grant        (readout_rd_grant),
    .ret_valid       (ret_readout),
    .ret_data        (ret_data),
    .sb_valid        (sb_valid),
    .sb_ready        (sb_ready),
    .sb_data         (sb_data),
    .sb_subband      (sb_subband),
    .sb_last         (sb_last),
    .drop_check      (drop_check),
    .drop_check_slot (drop_check_slot),
    .active          (readout_active),
    .slot            (readout_slot),
    .next_word       (readout_word),
    .finish          (readout_finish),
    .kill            (readout_kill),
    .overrun         (readout_overrun)
  );

  fbank_bufctl u_bufctl (
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .clear            (tf_clear),
    .join_rd_req      (join_rd_req),
    .join_rd_addr     (join_rd_addr),
    .join_rd_tag      (join_rd_tag),
    .join_rd_grant    (join_rd_grant),
    .readout_rd_req   (readout_rd_req),
    .readout_rd_addr  (readout_rd_addr),
    .readout_rd_grant (readout_rd_grant),
    .pass_rd_req      (pass_rd_req),
    .pass_rd_addr     (pass_rd_addr),
    .pass_rd_grant    (pass_rd_grant),
    .readout_kill     (readout_kill),
    .rd_ce            (rd_ce),
    .rd_addr          (rd_addr),
    .rd_data          (rd_data),
    .ret_data         (ret_data),
    .ret_join         (ret_join),
    .ret_readout      (ret_readout),
    .ret_pass         (ret_pass),
    .ret_tag          (ret_tag),
    .join_job_req     (join_job_req),
    .join_job_stash   (join_job_stash),
    .join_job_slot    (join_job_slot),
    .join_job_word    (join_job_word),
    .join_job_grant   (join_job_grant),
    .pass_job_req     (pass_job_req),
    .pass_job_slot    (pass_job_slot),
    .pass_job_word    (pass_job_word),
    .pass_job_write   (pass_job_write),
    .pass_job_grant   (pass_job_grant),
    .group_accept     (group_accept),
    .group_slot       (group_slot),
    .join_done        (join_done),
    .join_done_slot   (join_done_slot),
    .join_deliver     (join_deliver),
    .drop_check       (drop_check),
    .drop_check_slot  (drop_check_slot),
    .drop_overrun     (waiting_overrun),
    .abandon          (sym_abandon),
    .abandon_slot     (sym_abandon_slot),
    .pass_start       (pass_start),
    .pass_start_slot  (pass_start_slot),
    .pass_done        (pass_done),
    .pass_done_slot   (pass_done_slot),
    .readout_active   (readout_active),
    .readout_slot     (readout_slot),
    .readout_word     (readout_word),
    .readout_end      (readout_finish),
    .readout_end_slot (readout_slot),
    .slot_ready       (slot_ready),
    .owned            (owned)
  );

  irx_sram_2p_512x32 u_tbuf (
    .clk     (clk_core),
    .wr_ce   (wr_ce),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_ce   (rd_ce),
    .rd_addr (rd_addr),
    .rd_data (rd_data)
  );

  assign tf_overrun = readout_overrun || waiting_overrun;

  assign tf_idle = !owned && join_empty && pass_idle && writeback_empty && !readout_active;

endmodule
