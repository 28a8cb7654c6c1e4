module ulc
  import ulc_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // ru ports
  input  logic [7:0]    ru_valid,
  output logic [7:0]    ru_ready,
  input  logic [255:0]  ru_data,
  input  logic [63:0]   ru_tag,

  // allocation and strobes
  input  logic          alloc_valid,
  output logic          alloc_ready,
  input  logic [63:0]   alloc_data,
  input  logic          strobe_slot,
  input  logic          strobe_symbol,

  // du port
  output logic          du_valid,
  input  logic          du_ready,
  output logic [31:0]   du_data,
  output logic [7:0]    du_tag,

  // apb
  input  logic          pclk,
  input  logic          presetn,
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,

  // scan
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  // resets
  logic              rst_sync_n;
  logic              hub_rst_n;
  logic [LANES-1:0]  lane_rst_n;
  logic              prst_n;

  reset_sync u_rst_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_sync_n)
  );

  reset_sync u_prst_sync (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (prst_n)
  );

  // register file and its copy
  logic                    copy_valid;
  logic                    copy_single;
  logic                    copy_run;
  logic [LANES-1:0]        copy_lane_enable;
  logic [9:0]              copy_cell_id;
  logic                    copy_lte;
  logic [PRB_W-1:0]        copy_n_prb;
  logic [SYMBOL_W-1:0]     copy_symbols_per_slot;
  logic [SLOT_W-1:0]       copy_slots_per_frame;
  logic [2:0]              copy_iir_shift;
  logic [FREE_W-1:0]       copy_free_threshold;
  logic [19:0]             copy_symbol_deadline;
  logic [19:0]             copy_slot_deadline;
  logic                    in_force;
  logic [15:0]             zero_symbols;
  logic [LANES-1:0][15:0]  overwrite_count;
  logic [LANES-1:0][15:0]  dropped_count;

  ulc_apb u_apb (
    .pclk                  (pclk),
    .prst_n                (prst_n),
    .test_mode             (test_mode),
    .apb_psel              (apb_psel),
    .apb_penable           (apb_penable),
    .apb_pwrite            (apb_pwrite),
    .apb_paddr             (apb_paddr),
    .apb_pwdata            (apb_pwdata),
    .apb_prdata            (apb_prdata),
    .apb_pready            (apb_pready),
    .apb_pslverr           (apb_pslverr),
    .clk                   (clk),
    .rst_n                 (hub_rst_n),
    .copy_valid            (copy_valid),
    .copy_single           (copy_single),
    .copy_run              (copy_run),
    .copy_lane_enable      (copy_lane_enable),
    .copy_cell_id          (copy_cell_id),
    .copy_lte              (copy_lte),
    .copy_n_prb            (copy_n_prb),
    .copy_symbols_per_slot (copy_symbols_per_slot),
    .copy_slots_per_frame  (copy_slots_per_frame),
    .copy_iir_shift        (copy_iir_shift),
    .copy_free_threshold   (copy_free_threshold),
    .copy_symbol_deadline  (copy_symbol_deadline),
    .copy_slot_deadline    (copy_slot_deadline),
    .in_force              (in_force),
    .zero_symbols          (zero_symbols),
    .overwrite_count       (overwrite_count),
    .dropped_count         (dropped_count)
  );

  // allocation port
  logic                     cfg_valid;
  logic                     alloc_lane_valid;
  logic [ALLOC_USED_W-1:0]  alloc_lane_data;
  logic                     first_alloc_valid;
  logic [SLOT_W-1:0]        first_alloc_slot;
  logic                     slot_strobe;
  logic                     symbol_strobe;

  ulc_alloc u_alloc (
    .clk                (clk),
    .rst_n              (hub_rst_n),
    .alloc_valid        (alloc_valid),
    .alloc_ready        (alloc_ready),
    .alloc_data         (alloc_data),
    .strobe_slot        (strobe_slot),
    .strobe_symbol      (strobe_symbol),
    .cfg_valid          (cfg_valid),
    .lane_alloc_valid   (alloc_lane_valid),
    .lane_alloc_data    (alloc_lane_data),
    .first_alloc_valid  (first_alloc_valid),
    .first_alloc_slot   (first_alloc_slot),
    .slot_strobe        (slot_strobe),
    .symbol_strobe      (symbol_strobe)
  );

  // timing
  logic [LANES-1:0]                    cfg_enable;
  logic                                cfg_single;
  logic                                cfg_lte;
  logic [9:0]                          cfg_cell_id;
  logic [PRB_W-1:0]                    cfg_n_prb;
  logic [2:0]                          cfg_iir_shift;
  logic [LANES-1:0][STATS_DATA_W-1:0]  hub_stats_data;
  logic [LANES-1:0]                    hub_stats_ready;
  logic [LANES-1:0][SLOT_W-1:0]        hub_stats_slot;
  logic [LANES-1:0][BUF_DATA_W-1:0]    hub_buf_data;
  logic [LANES-1:0]                    hub_buf_landed;
  logic [LANES-1:0][KEY_W-1:0]         hub_buf_landed_key;
  logic [LANES-1:0][FREE_W-1:0]        hub_buf_free;
  logic [LANES-1:0]                    hub_mon_overwrite;
  logic [LANES-1:0]                    hub_mon_dropped;
  logic                                job_valid;
  logic                                job_ready;
  logic [SLOT_W-1:0]                   job_slot;
  logic [SYMBOL_W-1:0]                 job_symbol;
  logic [LANES-1:0]                    job_mask;
  logic                                job_last;
  logic                                job_skip;
  logic                                sym_done;
  logic                                read_zero;
  logic                                release_drop;
  logic [PRB_W-1:0]                    stats_prb;
  logic                                stats_release;

  logic                 buf_release;
  logic [KEY_W-1:0]     buf_release_key;

  ulc_timing u_timing (
    .clk                   (clk),
    .rst_n                 (hub_rst_n),
    .copy_valid            (copy_valid),
    .copy_single           (copy_single),
    .copy_run              (copy_run),
    .copy_lane_enable      (copy_lane_enable),
    .copy_cell_id          (copy_cell_id),
    .copy_lte              (copy_lte),
    .copy_n_prb            (copy_n_prb),
    .copy_symbols_per_slot (copy_symbols_per_slot),
    .copy_slots_per_frame  (copy_slots_per_frame),
    .copy_iir_shift        (copy_iir_shift),
    .copy_free_threshold   (copy_free_threshold),
    .copy_symbol_deadline  (copy_symbol_deadline),
    .copy_slot_deadline    (copy_slot_deadline),
    .in_force              (in_force),
    .cfg_valid             (cfg_valid),
    .cfg_enable            (cfg_enable),
    .cfg_single            (cfg_single),
    .cfg_lte               (cfg_lte),
    .cfg_cell_id           (cfg_cell_id),
    .cfg_n_prb             (cfg_n_prb),
    .cfg_iir_shift         (cfg_iir_shift),
    .first_alloc_valid     (first_alloc_valid),
    .first_alloc_slot      (first_alloc_slot),
    .slot_strobe           (slot_strobe),
    .symbol_strobe         (symbol_strobe),
    .stats_ready           (hub_stats_ready),
    .stats_slot            (hub_stats_slot),
    .buf_landed            (hub_buf_landed),
    .buf_landed_key        (hub_buf_landed_key),
    .buf_free              (hub_buf_free),
    .mon_overwrite         (hub_mon_overwrite),
    .mon_dropped           (hub_mon_dropped),
    .job_valid             (job_valid),
    .job_ready             (job_ready),
    .job_slot              (job_slot),
    .job_symbol            (job_symbol),
    .job_mask              (job_mask),
    .job_last              (job_last),
    .job_skip              (job_skip),
    .sym_done              (sym_done),
    .stats_release         (stats_release),
    .stats_release_slot    (stats_prb[SLOT_W-1:0]),
    .buf_release           (buf_release),
    .buf_release_key       (buf_release_key),
    .read_zero             (read_zero),
    .release_drop          (release_drop),
    .zero_symbols          (zero_symbols),
    .overwrite_count       (overwrite_count),
    .dropped_count         (dropped_count)
  );

  // scheduler
  logic                 credit_return;
  logic [LANES-1:0]     kept_mask;
  logic                 stats_rd;
  logic                 item_valid;
  logic [LANES-1:0]     item_mask;
  logic [3:0]           item_seq;
  logic [LANES-1:0]     buf_rd;
  logic [KEY_W-1:0]     buf_key;
  logic                 buf_stream;
  logic [PRB_W-1:0]     buf_prb;
  logic [3:0]           buf_re;
  logic                 req_valid;
  logic [3:0]           req_seq;
  logic [TAG_W-1:0]     req_tag;

  ulc_sched u_sched (
    .clk             (clk),
    .rst_n           (hub_rst_n),
    .cfg_n_prb       (cfg_n_prb),
    .job_valid       (job_valid),
    .job_ready       (job_ready),
    .job_slot        (job_slot),
    .job_symbol      (job_symbol),
    .job_mask        (job_mask),
    .job_last        (job_last),
    .job_skip        (job_skip),
    .credit_return   (credit_return),
    .kept_mask       (kept_mask),
    .stats_rd        (stats_rd),
    .stats_prb       (stats_prb),
    .stats_release   (stats_release),
    .item_valid      (item_valid),
    .item_mask       (item_mask),
    .item_seq        (item_seq),
    .buf_rd          (buf_rd),
    .buf_key         (buf_key),
    .buf_stream      (buf_stream),
    .buf_prb         (buf_prb),
    .buf_re          (buf_re),
    .buf_release     (buf_release),
    .buf_release_key (buf_release_key),
    .req_valid       (req_valid),
    .req_seq         (req_seq),
    .req_tag         (req_tag),
    .sym_done        (sym_done)
  );

  // selection
  logic                           weight_valid;
  logic [3:0]                     weight_seq;
  logic [KEEP-1:0]                weight_used;
  logic [KEEP*$clog2(LANES)-1:0]  weight_lane;
  logic [KEEP*WEIGHT_W-1:0]       weight;

  ulc_select u_select (
    .clk          (clk),
    .rst_n        (hub_rst_n),
    .single       (cfg_single),
    .item_valid   (item_valid),
    .item_mask    (item_mask),
    .item_seq     (item_seq),
    .stats_data   (hub_stats_data),
    .kept_mask    (kept_mask),
    .weight_valid (weight_valid),
    .weight_seq   (weight_seq),
    .weight_used  (weight_used),
    .weight_lane  (weight_lane),
    .weight       (weight)
  );

  // combining
  logic                re_valid;
  logic [3:0]          re_index;
  logic signed [25:0]  re_i;
  logic signed [25:0]  re_q;
  logic [3:0]          re_emax;
  logic                re_stream;
  logic [TAG_W-1:0]    re_tag;

  ulc_combine u_combine (
    .clk          (clk),
    .rst_n        (hub_rst_n),
    .req_valid    (req_valid),
    .req_seq      (req_seq),
    .req_re       (buf_re),
    .req_stream   (buf_stream),
    .req_tag      (req_tag),
    .weight_valid (weight_valid),
    .weight_seq   (weight_seq),
    .weight_used  (weight_used),
    .weight_lane  (weight_lane),
    .weight       (weight),
    .buf_data     (hub_buf_data),
    .re_valid     (re_valid),
    .re_index     (re_index),
    .re_i         (re_i),
    .re_q         (re_q),
    .re_emax      (re_emax),
    .re_stream    (re_stream),
    .re_tag       (re_tag)
  );

  // compression
  logic              out_valid;
  logic [RE_W-1:0]   out_data;
  logic [TAG_W-1:0]  out_tag;

  ulc_compress u_compress (
    .clk       (clk),
    .rst_n     (hub_rst_n),
    .re_valid  (re_valid),
    .re_index  (re_index),
    .re_i      (re_i),
    .re_q      (re_q),
    .re_emax   (re_emax),
    .re_stream (re_stream),
    .re_tag    (re_tag),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_tag   (out_tag)
  );

  // du port
  ulc_egress u_egress (
    .clk           (clk),
    .rst_n         (hub_rst_n),
    .test_mode     (test_mode),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_tag       (out_tag),
    .du_valid      (du_valid),
    .du_ready      (du_ready),
    .du_data       (du_data),
    .du_tag        (du_tag),
    .credit_return (credit_return)
  );

  // boundary registers of the lanes
  logic                                lane_alloc_valid;
  logic [ALLOC_W-1:0]                  lane_alloc_data;
  logic                                lane_cfg_valid;
  logic [LANES-1:0]                    lane_cfg_enable;
  logic                                lane_cfg_lte;
  logic [9:0]                          lane_cfg_cell_id;
  logic [PRB_W-1:0]                    lane_cfg_n_prb;
  logic [2:0]                          lane_cfg_iir_shift;
  logic                                lane_stats_rd;
  logic [PRB_W-1:0]                    lane_stats_prb;
  logic                                lane_stats_release;
  logic [LANES-1:0]                    lane_buf_rd;
  logic [KEY_W-1:0]                    lane_buf_key;
  logic                                lane_buf_stream;
  logic [PRB_W-1:0]                    lane_buf_prb;
  logic [3:0]                          lane_buf_re;
  logic                                lane_buf_release;
  logic [KEY_W-1:0]                    lane_buf_release_key;
  logic [LANES-1:0][STATS_DATA_W-1:0]  lane_stats_data;
  logic [LANES-1:0]                    lane_stats_ready;
  logic [LANES-1:0][SLOT_W-1:0]        lane_stats_slot;
  logic [LANES-1:0][BUF_DATA_W-1:0]    lane_buf_data;
  logic [LANES-1:0]                    lane_buf_landed;
  logic [LANES-1:0][KEY_W-1:0]         lane_buf_landed_key;
  logic [LANES-1:0][FREE_W-1:0]        lane_buf_free;
  logic [LANES-1:0]                    lane_mon_overwrite;
  logic [LANES-1:0]                    lane_mon_dropped;

  ulc_spine u_spine (
    .clk                  (clk),
    .rst_sync_n           (rst_sync_n),
    .rst_n                (hub_rst_n),
    .lane_rst_n           (lane_rst_n),
    .hub_alloc_valid      (alloc_lane_valid),
    .hub_alloc_data       (alloc_lane_data),
    .hub_cfg_valid        (cfg_valid),
    .hub_cfg_enable       (cfg_enable),
    .hub_cfg_lte          (cfg_lte),
    .hub_cfg_cell_id      (cfg_cell_id),
    .hub_cfg_n_prb        (cfg_n_prb),
    .hub_cfg_iir_shift    (cfg_iir_shift),
    .hub_stats_rd         (stats_rd),
    .hub_stats_prb        (stats_prb),
    .hub_stats_release    (stats_release),
    .hub_buf_rd           (buf_rd),
    .hub_buf_key          (buf_key),
    .hub_buf_stream       (buf_stream),
    .hub_buf_prb          (buf_prb),
    .hub_buf_re           (buf_re),
    .hub_buf_release      (buf_release),
    .hub_buf_release_key  (buf_release_key),
    .hub_buf_drop         (release_drop),
    .hub_buf_zero         (read_zero),
    .lane_alloc_valid     (lane_alloc_valid),
    .lane_alloc_data      (lane_alloc_data),
    .lane_cfg_valid       (lane_cfg_valid),
    .lane_cfg_enable      (lane_cfg_enable),
    .lane_cfg_lte         (lane_cfg_lte),
    .lane_cfg_cell_id     (lane_cfg_cell_id),
    .lane_cfg_n_prb       (lane_cfg_n_prb),
    .lane_cfg_iir_shift   (lane_cfg_iir_shift),
    .lane_stats_rd        (lane_stats_rd),
    .lane_stats_prb       (lane_stats_prb),
    .lane_stats_release   (lane_stats_release),
    .lane_buf_rd          (lane_buf_rd),
    .lane_buf_key         (lane_buf_key),
    .lane_buf_stream      (lane_buf_stream),
    .lane_buf_prb         (lane_buf_prb),
    .lane_buf_re          (lane_buf_re),
    .lane_buf_release     (lane_buf_release),
    .lane_buf_release_key (lane_buf_release_key),
    .lane_stats_data      (lane_stats_data),
    .lane_stats_ready     (lane_stats_ready),
    .lane_stats_slot      (lane_stats_slot),
    .lane_buf_data        (lane_buf_data),
    .lane_buf_landed      (lane_buf_landed),
    .lane_buf_landed_key  (lane_buf_landed_key),
    .lane_buf_free        (lane_buf_free),
    .lane_mon_overwrite   (lane_mon_overwrite),
    .lane_mon_dropped     (lane_mon_dropped),
    .hub_stats_data       (hub_stats_data),
    .hub_stats_ready      (hub_stats_ready),
    .hub_stats_slot       (hub_stats_slot),
    .hub_buf_data         (hub_buf_data),
    .hub_buf_landed       (hub_buf_landed),
    .hub_buf_landed_key   (hub_buf_landed_key),
    .hub_buf_free         (hub_buf_free),
    .hub_mon_overwrite    (hub_mon_overwrite),
    .hub_mon_dropped      (hub_mon_dropped)
  );

  // lanes
  // Each scan chain runs through the lanes from lane 0 to lane 7. Every lane has a clock
  // tree of its own, so a chain passes from one lane to the next through a lockup latch
  // that is open while clk is low: the bit that lane k-1 shifts out on a rising edge
  // reaches lane k half a cycle later, whatever the skew between the two trees.
  logic [LANES-1:0][7:0] scan_chain;
  logic [LANES-1:0][7:0] lane_scan_out;

  assign scan_chain[0] = scan_in;
  assign scan_out = lane_scan_out[LANES-1];

  for (genvar k = 1; k < LANES; k++) begin : g_lockup
    for (genvar c = 0; c < 8; c++) begin : g_chain
      scan_lockup u_scan_lockup (
        .clk (clk),
        .d   (lane_scan_out[k-1][c]),
        .q   (scan_chain[k][c])
      );
    end
  end

  ulc_lane u_lane0 (
    .clk             (clk),
    .rst_n           (lane_rst_n[0]),
    .ru_valid        (ru_valid[0]),
    .ru_ready        (ru_ready[0]),
    .ru_data         (ru_data[31:0]),
    .ru_tag          (ru_tag[7:0]),
    .alloc_valid     (lane_alloc_valid),
    .alloc_data      (lane_alloc_data),
    .cfg_valid       (lane_cfg_valid),
    .cfg_enable      (lane_cfg_enable[0]),
    .cfg_lte         (lane_cfg_lte),
    .cfg_cell_id     (lane_cfg_cell_id),
    .cfg_n_prb       (lane_cfg_n_prb),
    .cfg_iir_shift   (lane_cfg_iir_shift),
    .stats_rd        (lane_stats_rd),
    .stats_prb       (lane_stats_prb),
    .stats_release   (lane_stats_release),
    .stats_data      (lane_stats_data[0]),
    .stats_ready     (lane_stats_ready[0]),
    .stats_slot      (lane_stats_slot[0]),
    .buf_rd          (lane_buf_rd[0]),
    .buf_key         (lane_buf_key),
    .buf_stream      (lane_buf_stream),
    .buf_prb         (lane_buf_prb),
    .buf_re          (lane_buf_re),
    .buf_data        (lane_buf_data[0]),
    .buf_release     (lane_buf_release),
    .buf_release_key (lane_buf_release_key),
    .buf_landed      (lane_buf_landed[0]),
    .buf_landed_key  (lane_buf_landed_key[0]),
    .buf_free        (lane_buf_free[0]),
    .mon_overwrite   (lane_mon_overwrite[0]),
    .mon_dropped     (lane_mon_dropped[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_chain[0]),
    .scan_out        (lane_scan_out[0])
  );

  ulc_lane u_lane1 (
    .clk             (clk),
    .rst_n           (lane_rst_n[1]),
    .ru_valid        (ru_valid[1]),
    .ru_ready        (ru_ready[1]),
    .ru_data         (ru_data[63:32]),
    .ru_tag          (ru_tag[15:8]),
    .alloc_valid     (lane_alloc_valid),
    .alloc_data      (lane_alloc_data),
    .cfg_valid       (lane_cfg_valid),
    .cfg_enable      (lane_cfg_enable[1]),
    .cfg_lte         (lane_cfg_lte),
    .cfg_cell_id     (lane_cfg_cell_id),
    .cfg_n_prb       (lane_cfg_n_prb),
    .cfg_iir_shift   (lane_cfg_iir_shift),
    .stats_rd        (lane_stats_rd),
    .stats_prb       (lane_stats_prb),
    .stats_release   (lane_stats_release),
    .stats_data      (lane_stats_data[1]),
    .stats_ready     (lane_stats_ready[1]),
    .stats_slot      (lane_stats_slot[1]),
    .buf_rd          (lane_buf_rd[1]),
    .buf_key         (lane_buf_key),
    .buf_stream      (lane_buf_stream),
    .buf_prb         (lane_buf_prb),
    .buf_re          (lane_buf_re),
    .buf_data        (lane_buf_data[1]),
    .buf_release     (lane_buf_release),
    .buf_release_key (lane_buf_release_key),
    .buf_landed      (lane_buf_landed[1]),
    .buf_landed_key  (lane_buf_landed_key[1]),
    .buf_free        (lane_buf_free[1]),
    .mon_overwrite   (lane_mon_overwrite[1]),
    .mon_dropped     (lane_mon_dropped[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_chain[1]),
    .scan_out        (lane_scan_out[1])
  );

  ulc_lane u_lane2 (
    .clk             (clk),
    .rst_n           (lane_rst_n[2]),
    .ru_valid        (ru_valid[2]),
    .ru_ready        (ru_ready[2]),
    .ru_data         (ru_data[95:64]),
    .ru_tag          (ru_tag[23:16]),
    .alloc_valid     (lane_alloc_valid),
    .alloc_data      (lane_alloc_data),
    .cfg_valid       (lane_cfg_valid),
    .cfg_enable      (lane_cfg_enable[2]),
    .cfg_lte         (lane_cfg_lte),
    .cfg_cell_id     (lane_cfg_cell_id),
    .cfg_n_prb       (lane_cfg_n_prb),
    .cfg_iir_shift   (lane_cfg_iir_shift),
    .stats_rd        (lane_stats_rd),
    .stats_prb       (lane_stats_prb),
    .stats_release   (lane_stats_release),
    .stats_data      (lane_stats_data[2]),
    .stats_ready     (lane_stats_ready[2]),
    .stats_slot      (lane_stats_slot[2]),
    .buf_rd          (lane_buf_rd[2]),
    .buf_key         (lane_buf_key),
    .buf_stream      (lane_buf_stream),
    .buf_prb         (lane_buf_prb),
    .buf_re          (lane_buf_re),
    .buf_data        (lane_buf_data[2]),
    .buf_release     (lane_buf_release),
    .buf_release_key (lane_buf_release_key),
    .buf_landed      (lane_buf_landed[2]),
    .buf_landed_key  (lane_buf_landed_key[2]),
    .buf_free        (lane_buf_free[2]),
    .mon_overwrite   (lane_mon_overwrite[2]),
    .mon_dropped     (lane_mon_dropped[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_chain[2]),
    .scan_out        (lane_scan_out[2])
  );

  ulc_lane u_lane3 (
    .clk             (clk),
    .rst_n           (lane_rst_n[3]),
    .ru_valid        (ru_valid[3]),
    .ru_ready        (ru_ready[3]),
    .ru_data         (ru_data[127:96]),
    .ru_tag          (ru_tag[31:24]),
    .alloc_valid     (lane_alloc_valid),
    .alloc_data      (lane_alloc_data),
    .cfg_valid       (lane_cfg_valid),
    .cfg_enable      (lane_cfg_enable[3]),
    .cfg_lte         (lane_cfg_lte),
    .cfg_cell_id     (lane_cfg_cell_id),
    .cfg_n_prb       (lane_cfg_n_prb),
    .cfg_iir_shift   (lane_cfg_iir_shift),
    .stats_rd        (lane_stats_rd),
    .stats_prb       (lane_stats_prb),
    .stats_release   (lane_stats_release),
    .stats_data      (lane_stats_data[3]),
    .stats_ready     (lane_stats_ready[3]),
    .stats_slot      (lane_stats_slot[3]),
    .buf_rd          (lane_buf_rd[3]),
    .buf_key         (lane_buf_key),
    .buf_stream      (lane_buf_stream),
    .buf_prb         (lane_buf_prb),
    .buf_re          (lane_buf_re),
    .buf_data        (lane_buf_data[3]),
    .buf_release     (lane_buf_release),
    .buf_release_key (lane_buf_release_key),
    .buf_landed      (lane_buf_landed[3]),
    .buf_landed_key  (lane_buf_landed_key[3]),
    .buf_free        (lane_buf_free[3]),
    .mon_overwrite   (lane_mon_overwrite[3]),
    .mon_dropped     (lane_mon_dropped[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_chain[3]),
    .scan_out        (lane_scan_out[3])
  );

  ulc_lane u_lane4 (
    .clk             (clk),
    .rst_n           (lane_rst_n[4]),
    .ru_valid        (ru_valid[4]),
    .ru_ready        (ru_ready[4]),
    .ru_data         (ru_data[159:128]),
    .ru_tag          (ru_tag[39:32]),
    .alloc_valid     (lane_alloc_valid),
    .alloc_data      (lane_alloc_data),
    .cfg_valid       (lane_cfg_valid),
    .cfg_enable      (lane_cfg_enable[4]),
    .cfg_lte         (lane_cfg_lte),
    .cfg_cell_id     (lane_cfg_cell_id),
    .cfg_n_prb       (lane_cfg_n_prb),
    .cfg_iir_shift   (lane_cfg_iir_shift),
    .stats_rd        (lane_stats_rd),
    .stats_prb       (lane_stats_prb),
    .stats_release   (lane_stats_release),
    .stats_data      (lane_stats_data[4]),
    .stats_ready     (lane_stats_ready[4]),
    .stats_slot      (lane_stats_slot[4]),
    .buf_rd          (lane_buf_rd[4]),
    .buf_key         (lane_buf_key),
    .buf_stream      (lane_buf_stream),
    .buf_prb         (lane_buf_prb),
    .buf_re          (lane_buf_re),
    .buf_data        (lane_buf_data[4]),
    .buf_release     (lane_buf_release),
    .buf_release_key (lane_buf_release_key),
    .buf_landed      (lane_buf_landed[4]),
    .buf_landed_key  (lane_buf_landed_key[4]),
    .buf_free        (lane_buf_free[4]),
    .mon_overwrite   (lane_mon_overwrite[4]),
    .mon_dropped     (lane_mon_dropped[4]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_chain[4]),
    .scan_out        (lane_scan_out[4])
  );

  ulc_lane u_lane5 (
    .clk             (clk),
    .rst_n           (lane_rst_n[5]),
    .ru_valid        (ru_valid[5]),
    .ru_ready        (ru_ready[5]),
    .ru_data         (ru_data[191:160]),
    .ru_tag          (ru_tag[47:40]),
    .alloc_valid     (lane_alloc_valid),
    .alloc_data      (lane_alloc_data),
    .cfg_valid       (lane_cfg_valid),
    .cfg_enable      (lane_cfg_enable[5]),
    .cfg_lte         (lane_cfg_lte),
    .cfg_cell_id     (lane_cfg_cell_id),
    .cfg_n_prb       (lane_cfg_n_prb),
    .cfg_iir_shift   (lane_cfg_iir_shift),
    .stats_rd        (lane_stats_rd),
    .stats_prb       (lane_stats_prb),
    .stats_release   (lane_stats_release),
    .stats_data      (lane_stats_data[5]),
    .stats_ready     (lane_stats_ready[5]),
    .stats_slot      (lane_stats_slot[5]),
    .buf_rd          (lane_buf_rd[5]),
    .buf_key         (lane_buf_key),
    .buf_stream      (lane_buf_stream),
    .buf_prb         (lane_buf_prb),
    .buf_re          (lane_buf_re),
    .buf_data        (lane_buf_data[5]),
    .buf_release     (lane_buf_release),
    .buf_release_key (lane_buf_release_key),
    .buf_landed      (lane_buf_landed[5]),
    .buf_landed_key  (lane_buf_landed_key[5]),
    .buf_free        (lane_buf_free[5]),
    .mon_overwrite   (lane_mon_overwrite[5]),
    .mon_dropped     (lane_mon_dropped[5]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_chain[5]),
    .scan_out        (lane_scan_out[5])
  );

  ulc_lane u_lane6 (
    .clk             (clk),
    .rst_n           (lane_rst_n[6]),
    .ru_valid        (ru_valid[6]),
    .ru_ready        (ru_ready[6]),
    .ru_data         (ru_data[223:192]),
    .ru_tag          (ru_tag[55:48]),
    .alloc_valid     (lane_alloc_valid),
    .alloc_data      (lane_alloc_data),
    .cfg_valid       (lane_cfg_valid),
    .cfg_enable      (lane_cfg_enable[6]),
    .cfg_lte         (lane_cfg_lte),
    .cfg_cell_id     (lane_cfg_cell_id),
    .cfg_n_prb       (lane_cfg_n_prb),
    .cfg_iir_shift   (lane_cfg_iir_shift),
    .stats_rd        (lane_stats_rd),
    .stats_prb       (lane_stats_prb),
    .stats_release   (lane_stats_release),
    .stats_data      (lane_stats_data[6]),
    .stats_ready     (lane_stats_ready[6]),
    .stats_slot      (lane_stats_slot[6]),
    .buf_rd          (lane_buf_rd[6]),
    .buf_key         (lane_buf_key),
    .buf_stream      (lane_buf_stream),
    .buf_prb         (lane_buf_prb),
    .buf_re          (lane_buf_re),
    .buf_data        (lane_buf_data[6]),
    .buf_release     (lane_buf_release),
    .buf_release_key (lane_buf_release_key),
    .buf_landed      (lane_buf_landed[6]),
    .buf_landed_key  (lane_buf_landed_key[6]),
    .buf_free        (lane_buf_free[6]),
    .mon_overwrite   (lane_mon_overwrite[6]),
    .mon_dropped     (lane_mon_dropped[6]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_chain[6]),
    .scan_out        (lane_scan_out[6])
  );

  ulc_lane u_lane7 (
    .clk             (clk),
    .rst_n           (lane_rst_n[7]),
    .ru_valid        (ru_valid[7]),
    .ru_ready        (ru_ready[7]),
    .ru_data         (ru_data[255:224]),
    .ru_tag          (ru_tag[63:56]),
    .alloc_valid     (lane_alloc_valid),
    .alloc_data      (lane_alloc_data),
    .cfg_valid       (lane_cfg_valid),
    .cfg_enable      (lane_cfg_enable[7]),
    .cfg_lte         (lane_cfg_lte),
    .cfg_cell_id     (lane_cfg_cell_id),
    .cfg_n_prb       (lane_cfg_n_prb),
    .cfg_iir_shift   (lane_cfg_iir_shift),
    .stats_rd        (lane_stats_rd),
    .stats_prb       (lane_stats_prb),
    .stats_release   (lane_stats_release),
    .stats_data      (lane_stats_data[7]),
    .stats_ready     (lane_stats_ready[7]),
    .stats_slot      (lane_stats_slot[7]),
    .buf_rd          (lane_buf_rd[7]),
    .buf_key         (lane_buf_key),
    .buf_stream      (lane_buf_stream),
    .buf_prb         (lane_buf_prb),
    .buf_re          (lane_buf_re),
    .buf_data        (lane_buf_data[7]),
    .buf_release     (lane_buf_release),
    .buf_release_key (lane_buf_release_key),
    .buf_landed      (lane_buf_landed[7]),
    .buf_landed_key  (lane_buf_landed_key[7]),
    .buf_free        (lane_buf_free[7]),
    .mon_overwrite   (lane_mon_overwrite[7]),
    .mon_dropped     (lane_mon_dropped[7]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_chain[7]),
    .scan_out        (lane_scan_out[7])
  );

endmodule
