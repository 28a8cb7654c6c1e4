module lane_stats
  import ulc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    cfg_enable,
  input  logic [2:0]              cfg_iir_shift,

  // top reads and release from the lane input register, with stats_prb the slot released
  input  logic                    stats_rd,
  input  logic [PRB_W-1:0]        stats_prb,
  input  logic                    stats_release,
  output logic [STATS_DATA_W-1:0] stats_data,
  output logic                    stats_ready,
  output logic [SLOT_W-1:0]       stats_slot,

  // estimator updates
  input  logic                    update_valid,
  input  logic [PRB_W-1:0]        update_prb,
  input  logic [LOG_W-1:0]        update_lp,
  input  logic [LOG_W-1:0]        update_ln,
  output logic                    update_ready,
  input  logic                    est_start,
  input  logic                    est_done,
  input  logic                    est_abort,
  input  logic [SLOT_W-1:0]       est_slot,

  output logic                    sweep_done,
  output logic                    start_allowed,
  output logic                    est_busy
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    CAPTURE,
    DIFFERENCE,
    STEP,
    SUM,
    WRITE
  } update_state_t;

  update_state_t      state;

  // memories, even prbs in u_even and odd prbs in u_odd
  logic [1:0]         ram_enable;
  logic [1:0]         ram_write;
  logic [7:0]         ram_row [2];
  logic [63:0]        ram_read [2];
  logic [63:0]        write_word;

  sram_256x64 u_even (
    .clk          (clk),
    .chip_enable  (ram_enable[0]),
    .write_enable (ram_write[0]),
    .address      (ram_row[0]),
    .write_data   (write_word),
    .read_data    (ram_read[0])
  );

  sram_256x64 u_odd (
    .clk          (clk),
    .chip_enable  (ram_enable[1]),
    .write_enable (ram_write[1]),
    .address      (ram_row[1]),
    .write_data   (write_word),
    .read_data    (ram_read[1])
  );

  // update registers
  logic [PRB_W-1:0]   update_prb_q;
  logic [LOG_W-1:0]   lp;
  logic [LOG_W-1:0]   ln;
  logic               old_valid;
  logic [LOG_W-1:0]   old_sp;
  logic [LOG_W-1:0]   old_sn;
  logic [LOG_W:0]     difference_sp;
  logic [LOG_W:0]     difference_sn;
  logic [LOG_W-1:0]   step_sp;
  logic [LOG_W-1:0]   step_sn;
  logic [LOG_W-1:0]   new_sp;
  logic [LOG_W-1:0]   new_sn;
  logic               update_parity;
  logic               update_blocked;
  logic [7:0]         sweep_row;

  assign update_parity = update_prb_q[0];
  assign update_blocked = stats_rd && stats_prb[0] == update_parity;
  assign update_ready = state == IDLE && sweep_done;
  assign write_word = sweep_done ? {39'd0, new_sn, new_sp, 1'b1} : '0;

  // port priority: top read, then the sweep or the update
  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      ram_enable[parity] = 1'b0;
      ram_write[parity] = 1'b0;
      ram_row[parity] = update_prb_q[PRB_W-1:1];
      if (stats_rd && stats_prb[0] == 1'(parity)) begin
        ram_enable[parity] = 1'b1;
        ram_row[parity] = stats_prb[PRB_W-1:1];
      end else if (!sweep_done) begin
        ram_enable[parity] = !stats_rd;
        ram_write[parity] = !stats_rd;
        ram_row[parity] = sweep_row;
      end else if (update_parity == 1'(parity) && (state == READ || state == WRITE)) begin
        ram_enable[parity] = 1'b1;
        ram_write[parity] = state == WRITE;
      end
    end
  end

  // reset sweep
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_row <= '0;
      sweep_done <= 1'b0;
    end else if (!sweep_done && !stats_rd) begin
      sweep_row <= sweep_row + 8'd1;
      sweep_done <= sweep_row == 8'd255;
    end
  end

  // top read return
  logic               top_read;
  logic               top_parity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top_read <= 1'b0;
      top_parity <= 1'b0;
      stats_data <= '0;
    end else begin
      top_read <= stats_rd;
      top_parity <= stats_prb[0];
      if (top_read) begin
        stats_data <= ram_read[top_parity][STATS_DATA_W-1:0];
      end
    end
  end

  // read-modify-write of one update at a time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      update_prb_q <= '0;
      lp <= '0;
      ln <= '0;
      old_valid <= 1'b0;
      old_sp <= '0;
      old_sn <= '0;
      difference_sp <= '0;
      difference_sn <= '0;
      step_sp <= '0;
      step_sn <= '0;
      new_sp <= '0;
      new_sn <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (update_valid && update_ready) begin
            update_prb_q <= update_prb;
            lp <= update_lp;
            ln <= update_ln;
            state <= READ;
          end
        end
        READ: begin
          if (!update_blocked) begin
            state <= CAPTURE;
          end
        end
        CAPTURE: begin
          old_valid <= ram_read[update_parity][0];
          old_sp <= ram_read[update_parity][12:1];
          old_sn <= ram_read[update_parity][24:13];
          state <= DIFFERENCE;
        end
        DIFFERENCE: begin
          difference_sp <= {1'b0, lp} - {1'b0, old_sp};
          difference_sn <= {1'b0, ln} - {1'b0, old_sn};
          state <= STEP;
        end
        STEP: begin
          step_sp <= LOG_W'($signed(difference_sp) >>> cfg_iir_shift);
          step_sn <= LOG_W'($signed(difference_sn) >>> cfg_iir_shift);
          state <= SUM;
        end
        SUM: begin
          new_sp <= old_valid ? old_sp + step_sp : lp;
          new_sn <= old_valid ? old_sn + step_sn : ln;
          state <= WRITE;
        end
        WRITE: begin
          if (!update_blocked) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ready report
  // A report stands until the top releases its slot or the next estimation starts. A lane that is
  // disabled drops its report and withholds that of the estimation under way.
  logic               busy;
  logic               withheld;
  logic               done_pending;
  logic               abort_pending;
  logic               finish;
  logic [SLOT_W-1:0]  released_slot;

  assign start_allowed = !busy && sweep_done;
  assign est_busy = busy;
  assign finish = (done_pending || abort_pending) && state == IDLE;
  assign released_slot = stats_prb[SLOT_W-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      withheld <= 1'b0;
      done_pending <= 1'b0;
      abort_pending <= 1'b0;
      stats_ready <= 1'b0;
      stats_slot <= '0;
    end else begin
      if (est_done) begin
        done_pending <= 1'b1;
      end
      if (est_abort) begin
        abort_pending <= 1'b1;
      end

      // the last write must be in memory before the slot is reported
      if (finish) begin
        busy <= 1'b0;
        done_pending <= 1'b0;
        abort_pending <= 1'b0;
      end
      if (finish && done_pending && !abort_pending && !withheld) begin
        stats_ready <= !(stats_release && released_slot == est_slot);
        stats_slot <= est_slot;
      end else if (stats_release && released_slot == stats_slot) begin
        stats_ready <= 1'b0;
      end
      if (!cfg_enable) begin
        withheld <= 1'b1;
        stats_ready <= 1'b0;
      end

      if (est_start) begin
        busy <= 1'b1;
        withheld <= !cfg_enable;
        stats_ready <= 1'b0;
        done_pending <= 1'b0;
        abort_pending <= 1'b0;
      end
    end
  end

endmodule
