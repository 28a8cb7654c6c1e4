module ulc_spine
  import ulc_pkg::*;
(
  input  logic                                clk,

  // reset distribution
  input  logic                                rst_sync_n,
  output logic                                rst_n,
  output logic [LANES-1:0]                    lane_rst_n,

  // hub to lanes
  input  logic                                hub_alloc_valid,
  input  logic [ALLOC_USED_W-1:0]             hub_alloc_data,
  input  logic                                hub_cfg_valid,
  input  logic [LANES-1:0]                    hub_cfg_enable,
  input  logic                                hub_cfg_lte,
  input  logic [9:0]                          hub_cfg_cell_id,
  input  logic [PRB_W-1:0]                    hub_cfg_n_prb,
  input  logic [2:0]                          hub_cfg_iir_shift,
  input  logic                                hub_stats_rd,
  input  logic [PRB_W-1:0]                    hub_stats_prb,
  input  logic                                hub_stats_release,
  input  logic [LANES-1:0]                    hub_buf_rd,
  input  logic [KEY_W-1:0]                    hub_buf_key,
  input  logic                                hub_buf_stream,
  input  logic [PRB_W-1:0]                    hub_buf_prb,
  input  logic [3:0]                          hub_buf_re,
  input  logic                                hub_buf_release,
  input  logic [KEY_W-1:0]                    hub_buf_release_key,
  input  logic                                hub_buf_drop,
  input  logic                                hub_buf_zero,

  output logic                                lane_alloc_valid,
  output logic [ALLOC_W-1:0]                  lane_alloc_data,
  output logic                                lane_cfg_valid,
  output logic [LANES-1:0]                    lane_cfg_enable,
  output logic                                lane_cfg_lte,
  output logic [9:0]                          lane_cfg_cell_id,
  output logic [PRB_W-1:0]                    lane_cfg_n_prb,
  output logic [2:0]                          lane_cfg_iir_shift,
  output logic                                lane_stats_rd,
  output logic [PRB_W-1:0]                    lane_stats_prb,
  output logic                                lane_stats_release,
  output logic [LANES-1:0]                    lane_buf_rd,
  output logic [KEY_W-1:0]                    lane_buf_key,
  output logic                                lane_buf_stream,
  output logic [PRB_W-1:0]                    lane_buf_prb,
  output logic [3:0]                          lane_buf_re,
  output logic                                lane_buf_release,
  output logic [KEY_W-1:0]                    lane_buf_release_key,

  // lanes to hub
  input  logic [LANES-1:0][STATS_DATA_W-1:0]  lane_stats_data,
  input  logic [LANES-1:0]                    lane_stats_ready,
  input  logic [LANES-1:0][SLOT_W-1:0]        lane_stats_slot,
  input  logic [LANES-1:0][BUF_DATA_W-1:0]    lane_buf_data,
  input  logic [LANES-1:0]                    lane_buf_landed,
  input  logic [LANES-1:0][KEY_W-1:0]         lane_buf_landed_key,
  input  logic [LANES-1:0][FREE_W-1:0]        lane_buf_free,
  input  logic [LANES-1:0]                    lane_mon_overwrite,
  input  logic [LANES-1:0]                    lane_mon_dropped,

  output logic [LANES-1:0][STATS_DATA_W-1:0]  hub_stats_data,
  output logic [LANES-1:0]                    hub_stats_ready,
  output logic [LANES-1:0][SLOT_W-1:0]        hub_stats_slot,
  output logic [LANES-1:0][BUF_DATA_W-1:0]    hub_buf_data,
  output logic [LANES-1:0]                    hub_buf_landed,
  output logic [LANES-1:0][KEY_W-1:0]         hub_buf_landed_key,
  output logic [LANES-1:0][FREE_W-1:0]        hub_buf_free,
  output logic [LANES-1:0]                    hub_mon_overwrite,
  output logic [LANES-1:0]                    hub_mon_dropped
);

  // reset distribution
  // These flops carry the reset itself and have none of their own. The hub
  // and every lane see it one cycle after the synchronizer, all at once.
  always_ff @(posedge clk) begin
    rst_n <= rst_sync_n;
    lane_rst_n <= {LANES{rst_sync_n}};
  end

  // output registers toward the lanes
  logic [ALLOC_USED_W-1:0] alloc_data;

  assign lane_alloc_data = {{(ALLOC_W - ALLOC_USED_W){1'b0}}, alloc_data};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_alloc_valid <= 1'b0;
      alloc_data <= '0;
      lane_cfg_valid <= 1'b0;
      lane_cfg_enable <= '0;
      lane_cfg_lte <= 1'b0;
      lane_cfg_cell_id <= '0;
      lane_cfg_n_prb <= '0;
      lane_cfg_iir_shift <= '0;
      lane_stats_rd <= 1'b0;
      lane_stats_prb <= '0;
      lane_stats_release <= 1'b0;
      lane_buf_rd <= '0;
      lane_buf_key <= '0;
      lane_buf_stream <= 1'b0;
      lane_buf_prb <= '0;
      lane_buf_re <= '0;
      lane_buf_release <= 1'b0;
      lane_buf_release_key <= '0;
    end else begin
      lane_alloc_valid <= hub_alloc_valid;
      alloc_data <= hub_alloc_data;
      lane_cfg_valid <= hub_cfg_valid;
      lane_cfg_enable <= hub_cfg_enable;
      lane_cfg_lte <= hub_cfg_lte;
      lane_cfg_cell_id <= hub_cfg_cell_id;
      lane_cfg_n_prb <= hub_cfg_n_prb;
      lane_cfg_iir_shift <= hub_cfg_iir_shift;
      lane_stats_rd <= hub_stats_rd;
      lane_stats_prb <= hub_stats_prb;
      lane_stats_release <= hub_stats_release;
      lane_buf_rd <= hub_buf_rd;
      lane_buf_key <= hub_buf_key;
      lane_buf_stream <= hub_buf_stream;
      lane_buf_prb <= hub_buf_prb;
      lane_buf_re <= hub_buf_re;
      lane_buf_release <= hub_buf_release && !hub_buf_drop;
      lane_buf_release_key <= hub_buf_release_key;
    end
  end

  // input registers from the lanes
  // The buffer data of a read that the timing unit marks is cleared in the
  // register's own reset term, four cycles after the request left the
  // scheduler, which keeps the lane-to-hub path as it was.
  logic [2:0] zero_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zero_delay <= '0;
    end else begin
      zero_delay <= {zero_delay[1:0], hub_buf_zero};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || zero_delay[2]) begin
      hub_buf_data <= '0;
    end else begin
      hub_buf_data <= lane_buf_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hub_stats_data <= '0;
      hub_stats_ready <= '0;
      hub_stats_slot <= '0;
      hub_buf_landed <= '0;
      hub_buf_landed_key <= '0;
      hub_buf_free <= '0;
      hub_mon_overwrite <= '0;
      hub_mon_dropped <= '0;
    end else begin
      hub_stats_data <= lane_stats_data;
      hub_stats_ready <= lane_stats_ready;
      hub_stats_slot <= lane_stats_slot;
      hub_buf_landed <= lane_buf_landed;
      hub_buf_landed_key <= lane_buf_landed_key;
      hub_buf_free <= lane_buf_free;
      hub_mon_overwrite <= lane_mon_overwrite;
      hub_mon_dropped <= lane_mon_dropped;
    end
  end

endmodule
