`timescale 1ns / 1ps

// bound into every lane by the margin probe, never into the sign-off bench
module ring_gap_monitor (
  input logic        clk,
  input logic        rst_n,
  input logic        stats_release,
  input logic        est_launch,
  input logic        est_done,
  input logic        est_abort,
  input logic        read_sram,
  input logic        est_read,
  input logic        est_address_valid,
  input logic [3:0]  est_address_bank,
  input logic [7:0]  est_address_row,
  input logic [11:0] est_address,
  input logic        stage_valid,
  input logic [3:0]  stage_bank
);
  longint last_read = -1;
  longint launch_cycle = 0;
  bit     released = 1'b0;
  bit     launched_on_release = 1'b0;
  bit     waiting = 1'b0;
  bit     reading = 1'b0;
  int     top_reads = 0;
  int     top_between = 0;
  int     hold_length = 0;
  int     hold_by_top = 0;
  int     hold_by_stage = 0;
  int     hold_moved = 0;
  longint now;

  always @(posedge clk) begin
    now = longint'(ulc_tb.cycle);
    if (!rst_n) begin
      last_read = -1;
      released = 1'b0;
      waiting = 1'b0;
      reading = 1'b0;
      hold_length = 0;
    end else begin
      // an estimator read held back, and whether the mutated row would differ
      if (est_address_valid && !est_read) begin
        hold_length++;
        hold_by_top += read_sram;
        hold_by_stage += stage_valid && stage_bank == est_address_bank;
        hold_moved += est_address[11:4] != est_address_row;
      end else if (hold_length != 0) begin
        $display("GAP hold %m cycle %0d length %0d by_top %0d by_stage %0d moved %0d", now, hold_length, hold_by_top,
                 hold_by_stage, hold_moved);
        hold_length = 0;
        hold_by_top = 0;
        hold_by_stage = 0;
        hold_moved = 0;
      end

      if (est_read && waiting) begin
        if (launched_on_release && last_read >= 0)
          $display("GAP first %m cycle %0d launch %0d last_top_read %0d gap %0d", now, launch_cycle, last_read,
                   now - last_read);
        waiting = 1'b0;
        reading = 1'b1;
        top_reads = 0;
      end else if (est_read && reading) begin
        top_between += top_reads;
        top_reads = 0;
      end
      if (read_sram && reading) top_reads++;
      if ((est_done || est_abort) && reading) begin
        $display("GAP end %m cycle %0d top_reads_between %0d", now, top_between);
        reading = 1'b0;
        top_between = 0;
      end

      if (est_launch) begin
        waiting = 1'b1;
        reading = 1'b0;
        launch_cycle = now;
        launched_on_release = released;
        released = 1'b0;
      end
      if (stats_release) released = 1'b1;
      if (read_sram) last_read = now;
    end
  end
endmodule

bind ulc_lane ring_gap_monitor u_ring_gap_monitor (
  .clk               (clk),
  .rst_n             (rst_n),
  .stats_release     (stats_release_q),
  .est_launch        (est_launch),
  .est_done          (est_done),
  .est_abort         (est_abort),
  .read_sram         (u_buffer.read_sram),
  .est_read          (u_buffer.est_read),
  .est_address_valid (u_buffer.est_address_valid),
  .est_address_bank  (u_buffer.est_address_bank),
  .est_address_row   (u_buffer.est_address_row),
  .est_address       (u_buffer.est_address),
  .stage_valid       (u_buffer.stage_valid),
  .stage_bank        (u_buffer.stage_bank)
);
