module ulc_lane
  import ulc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    ru_valid,
  output logic                    ru_ready,
  input  logic [RE_W-1:0]         ru_data,
  input  logic [TAG_W-1:0]        ru_tag,

  input  logic                    alloc_valid,
  // reserved bits of the allocation word are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ALLOC_W-1:0]      alloc_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                    cfg_valid,
  input  logic                    cfg_enable,
  input  logic                    cfg_lte,
  input  logic [9:0]              cfg_cell_id,
  input  logic [PRB_W-1:0]        cfg_n_prb,
  input  logic [2:0]              cfg_iir_shift,

  input  logic                    stats_rd,
  input  logic [PRB_W-1:0]        stats_prb,
  input  logic                    stats_release,
  output logic [STATS_DATA_W-1:0] stats_data,
  output logic                    stats_ready,
  output logic [SLOT_W-1:0]       stats_slot,

  input  logic                    buf_rd,
  input  logic [KEY_W-1:0]        buf_key,
  input  logic                    buf_stream,
  input  logic [PRB_W-1:0]        buf_prb,
  input  logic [3:0]              buf_re,
  output logic [BUF_DATA_W-1:0]   buf_data,
  input  logic                    buf_release,
  input  logic [KEY_W-1:0]        buf_release_key,
  output logic                    buf_landed,
  output logic [KEY_W-1:0]        buf_landed_key,
  output logic [FREE_W-1:0]       buf_free,

  output logic                    mon_overwrite,
  output logic                    mon_dropped,

  input  logic                    test_mode,
  // scan chains are stitched by the flow after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                    scan_en,
  input  logic [7:0]              scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]              scan_out
);

  assign scan_out = '0;

  // lane input register
  logic                   alloc_valid_q;
  logic [44:0]            alloc_data_q;
  logic                   cfg_valid_q;
  logic                   cfg_enable_q;
  logic                   cfg_lte_q;
  logic [9:0]             cfg_cell_id_q;
  logic [PRB_W-1:0]       cfg_n_prb_q;
  logic [2:0]             cfg_iir_shift_q;
  logic                   stats_rd_q;
  logic [PRB_W-1:0]       stats_prb_q;
  logic                   stats_release_q;
  logic                   buf_rd_q;
  logic [KEY_W-1:0]       buf_key_q;
  logic                   buf_stream_q;
  logic [PRB_W-1:0]       buf_prb_q;
  logic [3:0]             buf_re_q;
  logic                   buf_release_q;
  logic [KEY_W-1:0]       buf_release_key_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_valid_q <= 1'b0;
      alloc_data_q <= '0;
      cfg_valid_q <= 1'b0;
      cfg_enable_q <= 1'b0;
      cfg_lte_q <= 1'b0;
      cfg_cell_id_q <= '0;
      cfg_n_prb_q <= '0;
      cfg_iir_shift_q <= '0;
      stats_rd_q <= 1'b0;
      stats_prb_q <= '0;
      stats_release_q <= 1'b0;
      buf_rd_q <= 1'b0;
      buf_key_q <= '0;
      buf_stream_q <= 1'b0;
      buf_prb_q <= '0;
      buf_re_q <= '0;
      buf_release_q <= 1'b0;
      buf_release_key_q <= '0;
    end else begin
      alloc_valid_q <= alloc_valid;
      alloc_data_q <= alloc_data[44:0];
      cfg_valid_q <= cfg_valid;
      cfg_enable_q <= cfg_enable;
      cfg_lte_q <= cfg_lte;
      cfg_cell_id_q <= cfg_cell_id;
      cfg_n_prb_q <= cfg_n_prb;
      cfg_iir_shift_q <= cfg_iir_shift;
      stats_rd_q <= stats_rd;
      stats_prb_q <= stats_prb;
      stats_release_q <= stats_release;
      buf_rd_q <= buf_rd;
      buf_key_q <= buf_key;
      buf_stream_q <= buf_stream;
      buf_prb_q <= buf_prb;
      buf_re_q <= buf_re;
      buf_release_q <= buf_release;
      buf_release_key_q <= buf_release_key;
    end
  end

  // ingress to buffer
  logic                   re_valid;
  logic [21:0]            re_data;
  logic [3:0]             re_index;
  logic [PRB_W-1:0]       re_prb;
  logic                   re_stream;
  logic                   re_new_symbol;
  logic                   re_dmrs;
  logic [KEY_W-1:0]       re_key;
  logic                   re_last;
  logic                   re_fresh;

  // estimator control
  logic                   sweep_done;
  logic                   start_allowed;
  logic                   est_busy;
  logic                   est_idle;
  logic                   est_launch;
  logic                   est_start;
  logic [SLOT_W-1:0]      est_slot;
  logic [SYMBOL_W-1:0]    est_dmrs_symbol;
  logic [4:0]             est_section_count;
  logic                   est_done;
  logic                   est_abort;

  // carrier that the head's DMRS symbol was sent with, and the ring bases of the lists
  logic                   est_lte;
  logic [9:0]             est_cell_id;
  logic [PRB_W-1:0]       est_n_prb;
  logic                   dmrs_entry;
  logic                   est_entry;

  // section list
  logic [3:0]             section_index;
  logic [PRB_W-1:0]       section_first_prb;
  logic [PRB_W-1:0]       section_prb_count;
  logic                   section_two_ports;
  logic [3:0]             section_shift;

  // word port
  logic                   word_req;
  logic                   word_stream;
  logic [PRB_W-1:0]       word_prb;
  logic                   word_half;
  logic                   word_grant;
  logic                   word_valid;
  logic [111:0]           word_data;
  logic                   word_stale;

  // statistics updates
  logic                   update_valid;
  logic [PRB_W-1:0]       update_prb;
  logic [LOG_W-1:0]       update_lp;
  logic [LOG_W-1:0]       update_ln;
  logic                   update_ready;

  lane_ingress u_ingress (
    .clk                (clk),
    .rst_n              (rst_n),
    .ru_valid           (ru_valid),
    .ru_ready           (ru_ready),
    .ru_data            (ru_data),
    .ru_tag             (ru_tag),
    .alloc_valid        (alloc_valid_q),
    .alloc_data         (alloc_data_q),
    .cfg_valid          (cfg_valid_q),
    .cfg_enable         (cfg_enable_q),
    .cfg_lte            (cfg_lte_q),
    .cfg_cell_id        (cfg_cell_id_q),
    .cfg_n_prb          (cfg_n_prb_q),
    .sweep_done         (sweep_done),
    .release_valid      (stats_release_q),
    .release_slot       (stats_prb_q[SLOT_W-1:0]),
    .re_valid           (re_valid),
    .re_data            (re_data),
    .re_index           (re_index),
    .re_prb             (re_prb),
    .re_stream          (re_stream),
    .re_new_symbol      (re_new_symbol),
    .re_dmrs            (re_dmrs),
    .re_key             (re_key),
    .re_last            (re_last),
    .re_fresh           (re_fresh),
    .mon_dropped        (mon_dropped),
    .landed             (buf_landed),
    .landed_key         (buf_landed_key),
    .dmrs_entry         (dmrs_entry),
    .est_entry          (est_entry),
    .start_allowed      (start_allowed),
    .est_busy           (est_busy),
    .est_idle           (est_idle),
    .est_launch         (est_launch),
    .est_start          (est_start),
    .est_slot           (est_slot),
    .est_dmrs_symbol    (est_dmrs_symbol),
    .est_section_count  (est_section_count),
    .est_lte            (est_lte),
    .est_cell_id        (est_cell_id),
    .est_n_prb          (est_n_prb),
    .section_index      (section_index),
    .section_first_prb  (section_first_prb),
    .section_prb_count  (section_prb_count),
    .section_two_ports  (section_two_ports),
    .section_shift      (section_shift)
  );

  lane_buffer u_buffer (
    .clk                (clk),
    .rst_n              (rst_n),
    .cfg_n_prb          (cfg_n_prb_q),
    .cfg_valid          (cfg_valid_q),
    .re_valid           (re_valid),
    .re_data            (re_data),
    .re_index           (re_index),
    .re_prb             (re_prb),
    .re_stream          (re_stream),
    .re_new_symbol      (re_new_symbol),
    .re_dmrs            (re_dmrs),
    .re_key             (re_key),
    .re_last            (re_last),
    .re_fresh           (re_fresh),
    .buf_rd             (buf_rd_q),
    .buf_key            (buf_key_q),
    .buf_stream         (buf_stream_q),
    .buf_prb            (buf_prb_q),
    .buf_re             (buf_re_q),
    .buf_release        (buf_release_q),
    .buf_release_key    (buf_release_key_q),
    .buf_data           (buf_data),
    .buf_landed         (buf_landed),
    .buf_landed_key     (buf_landed_key),
    .buf_free           (buf_free),
    .mon_overwrite      (mon_overwrite),
    .dmrs_entry         (dmrs_entry),
    .est_entry          (est_entry),
    .est_n_prb          (est_n_prb),
    .est_launch         (est_launch),
    .word_req           (word_req),
    .word_stream        (word_stream),
    .word_prb           (word_prb),
    .word_half          (word_half),
    .word_grant         (word_grant),
    .word_valid         (word_valid),
    .word_data          (word_data),
    .word_stale         (word_stale)
  );

  lane_stats u_stats (
    .clk                (clk),
    .rst_n              (rst_n),
    .cfg_enable         (cfg_enable_q),
    .cfg_iir_shift      (cfg_iir_shift_q),
    .stats_rd           (stats_rd_q),
    .stats_prb          (stats_prb_q),
    .stats_release      (stats_release_q),
    .stats_data         (stats_data),
    .stats_ready        (stats_ready),
    .stats_slot         (stats_slot),
    .update_valid       (update_valid),
    .update_prb         (update_prb),
    .update_lp          (update_lp),
    .update_ln          (update_ln),
    .update_ready       (update_ready),
    .est_start          (est_start),
    .est_done           (est_done),
    .est_abort          (est_abort),
    .est_slot           (est_slot),
    .sweep_done         (sweep_done),
    .start_allowed      (start_allowed),
    .est_busy           (est_busy)
  );

  lane_estimator u_estimator (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .cfg_lte            (est_lte),
    .cfg_cell_id        (est_cell_id),
    .cfg_n_prb          (est_n_prb),
    .start              (est_start),
    .slot               (est_slot),
    .dmrs_symbol        (est_dmrs_symbol),
    .section_count      (est_section_count),
    .section_index      (section_index),
    .section_first_prb  (section_first_prb),
    .section_prb_count  (section_prb_count),
    .section_two_ports  (section_two_ports),
    .section_shift      (section_shift),
    .word_req           (word_req),
    .word_stream        (word_stream),
    .word_prb           (word_prb),
    .word_half          (word_half),
    .word_grant         (word_grant),
    .word_valid         (word_valid),
    .word_data          (word_data),
    .word_stale         (word_stale),
    .update_valid       (update_valid),
    .update_prb         (update_prb),
    .update_lp          (update_lp),
    .update_ln          (update_ln),
    .update_ready       (update_ready),
    .idle               (est_idle),
    .done               (est_done),
    .abort              (est_abort)
  );

endmodule
