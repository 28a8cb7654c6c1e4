module ulc_sched
  import ulc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic [PRB_W-1:0]    cfg_n_prb,

  input  logic                job_valid,
  output logic                job_ready,
  input  logic [SLOT_W-1:0]   job_slot,
  input  logic [SYMBOL_W-1:0] job_symbol,
  input  logic [LANES-1:0]    job_mask,
  input  logic                job_last,
  input  logic                job_skip,

  input  logic                credit_return,
  input  logic [LANES-1:0]    kept_mask,

  output logic                stats_rd,
  output logic [PRB_W-1:0]    stats_prb,
  output logic                stats_release,
  output logic                item_valid,
  output logic [LANES-1:0]    item_mask,
  output logic [3:0]          item_seq,

  output logic [LANES-1:0]    buf_rd,
  output logic [KEY_W-1:0]    buf_key,
  output logic                buf_stream,
  output logic [PRB_W-1:0]    buf_prb,
  output logic [3:0]          buf_re,
  output logic                buf_release,
  output logic [KEY_W-1:0]    buf_release_key,
  output logic                req_valid,
  output logic [3:0]          req_seq,
  output logic [TAG_W-1:0]    req_tag,

  output logic                sym_done
);

  localparam int CREDIT_W = $clog2(EGRESS_DEPTH + 1);
  localparam int ITEM_RES = 12;

  // symbol walk
  logic                walk_active;
  logic [SLOT_W-1:0]   walk_slot;
  logic [SYMBOL_W-1:0] walk_symbol;
  logic [LANES-1:0]    walk_mask;
  logic                walk_last;
  logic                walk_stream;
  logic [PRB_W-1:0]    walk_prb;
  logic [PRB_W-1:0]    walk_final_prb;
  logic [3:0]          spacing;
  logic [CREDIT_W-1:0] credits;
  logic                start_item;
  logic                walk_end;

  // a skipped slot is only released
  logic                skip_release;
  logic [SLOT_W-1:0]   skip_slot;
  logic                walk_release;
  logic                skip_fire;

  assign job_ready = !walk_active && !skip_release;
  assign skip_fire = skip_release && !walk_release;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip_release <= 1'b0;
      skip_slot <= '0;
    end else if (job_valid && job_ready && job_skip) begin
      skip_release <= 1'b1;
      skip_slot <= job_slot;
    end else if (skip_fire) begin
      skip_release <= 1'b0;
    end
  end
  assign start_item = walk_active && spacing == 4'd0 && credits >= CREDIT_W'(ITEM_RES);
  assign walk_end = walk_stream && walk_prb == walk_final_prb;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      walk_slot <= '0;
      walk_symbol <= '0;
      walk_mask <= '0;
      walk_last <= 1'b0;
      walk_stream <= 1'b0;
      walk_prb <= '0;
      walk_final_prb <= '0;
    end else if (job_valid && job_ready && !job_skip) begin
      walk_active <= 1'b1;
      walk_slot <= job_slot;
      walk_symbol <= job_symbol;
      walk_mask <= job_mask;
      walk_last <= job_last;
      walk_stream <= 1'b0;
      walk_prb <= '0;
      walk_final_prb <= cfg_n_prb - 1'b1;
    end else if (start_item) begin
      if (walk_end) begin
        walk_active <= 1'b0;
      end else if (walk_prb == walk_final_prb) begin
        walk_stream <= 1'b1;
        walk_prb <= '0;
      end else begin
        walk_prb <= walk_prb + 1'b1;
      end
    end
  end

  // one item every twelve cycles while credits last
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spacing <= '0;
      credits <= CREDIT_W'(EGRESS_DEPTH);
    end else begin
      if (start_item) begin
        spacing <= 4'(ITEM_RES - 1);
      end else if (spacing != 4'd0) begin
        spacing <= spacing - 4'd1;
      end
      credits <= credits - (start_item ? CREDIT_W'(ITEM_RES) : '0) + CREDIT_W'(credit_return);
    end
  end

  // S-1: statistics command and item
  // The release of a slot's statistics carries the slot number on stats_prb, which no read uses in
  // that cycle, so the buffer requests take the PRB from item_prb.
  logic                item_stream;
  logic [PRB_W-1:0]    item_prb;
  logic [KEY_W-1:0]    item_key;
  logic [TAG_W-1:0]    item_tag;
  logic                item_end;
  logic                item_last;
  logic [3:0]          next_seq;

  assign walk_release = item_valid && item_end && item_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stats_rd <= 1'b0;
      stats_prb <= '0;
      stats_release <= 1'b0;
      item_prb <= '0;
      item_valid <= 1'b0;
      item_mask <= '0;
      item_seq <= '0;
      item_stream <= 1'b0;
      item_key <= '0;
      item_tag <= '0;
      item_end <= 1'b0;
      item_last <= 1'b0;
      next_seq <= '0;
    end else begin
      item_valid <= start_item;
      stats_rd <= start_item && walk_mask != '0;
      stats_release <= walk_release || skip_fire;
      if (start_item) begin
        stats_prb <= walk_prb;
        item_prb <= walk_prb;
        item_mask <= walk_mask;
        item_seq <= next_seq;
        item_stream <= walk_stream;
        item_key <= {walk_slot[0], walk_symbol};
        item_tag <= {walk_slot[3:0], walk_symbol};
        item_end <= walk_end;
        item_last <= walk_last;
        next_seq <= next_seq + 4'd1;
      end else if (walk_release) begin
        stats_prb <= PRB_W'(walk_slot);
      end else if (skip_fire) begin
        stats_prb <= PRB_W'(skip_slot);
      end
    end
  end

  // R-1: buffer requests, eight cycles after the statistics command
  // The kept set of the item sits in the selector's register from S+7 until
  // the next item reaches that stage at S+19, so it gates all twelve requests.
  logic       launch_pending;
  logic [2:0] launch_count;
  logic       launch;
  logic       req_end;

  assign launch = launch_pending && launch_count == 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_pending <= 1'b0;
      launch_count <= '0;
    end else if (start_item) begin
      launch_pending <= 1'b1;
      launch_count <= 3'd7;
    end else if (launch) begin
      launch_pending <= 1'b0;
    end else if (launch_pending) begin
      launch_count <= launch_count - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_seq <= '0;
      req_tag <= '0;
      req_end <= 1'b0;
      buf_key <= '0;
      buf_stream <= 1'b0;
      buf_prb <= '0;
      buf_re <= '0;
      buf_release <= 1'b0;
      buf_release_key <= '0;
      sym_done <= 1'b0;
    end else begin
      if (launch) begin
        req_valid <= 1'b1;
        req_seq <= item_seq;
        req_tag <= item_tag;
        req_end <= item_end;
        buf_key <= item_key;
        buf_stream <= item_stream;
        buf_prb <= item_prb;
        buf_re <= '0;
      end else if (req_valid) begin
        req_valid <= buf_re != 4'(ITEM_RES - 1);
        buf_re <= buf_re + 4'd1;
      end
      buf_release <= req_valid && req_end && buf_re == 4'(ITEM_RES - 1);
      sym_done <= req_valid && req_end && buf_re == 4'(ITEM_RES - 1);
      if (req_valid && req_end && buf_re == 4'(ITEM_RES - 1)) begin
        buf_release_key <= buf_key;
      end
    end
  end

  assign buf_rd = {LANES{req_valid}} & kept_mask;

  // checks
  logic [7:0] cycle_count;
  logic [7:0] command_cycle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_count <= '0;
      command_cycle <= '0;
    end else begin
      cycle_count <= cycle_count + 8'd1;
      if (item_valid) begin
        command_cycle <= cycle_count;
      end
    end
  end

`ifndef SYNTHESIS
  // checks
  // The flag is set only by a reset. Its declared start of 0 holds under random and all-ones starts,
  // so no check acts before the first reset.
  // verilator lint_off PROCASSINIT
  logic reset_seen = 1'b0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      if (req_valid && buf_re == 4'd0) begin
        assert (8'(cycle_count - command_cycle) == 8'd8 && req_seq == item_seq)
          else $error("ulc_sched: request of item %0d not at S+7", req_seq);
      end
      assert (credits + CREDIT_W'(credit_return) <= CREDIT_W'(EGRESS_DEPTH))
        else $error("ulc_sched: credit returned beyond the egress depth");
    end
  end
`endif

endmodule
