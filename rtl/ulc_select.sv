module ulc_select
  import ulc_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             single,

  input  logic                             item_valid,
  input  logic [LANES-1:0]                 item_mask,
  input  logic [3:0]                       item_seq,

  input  logic [LANES*STATS_DATA_W-1:0]    stats_data,

  output logic [LANES-1:0]                 kept_mask,

  output logic                             weight_valid,
  output logic [3:0]                       weight_seq,
  output logic [KEEP-1:0]                  weight_used,
  output logic [KEEP*$clog2(LANES)-1:0]    weight_lane,
  output logic [KEEP*WEIGHT_W-1:0]         weight
);

  localparam int LANE_W = $clog2(LANES);
  localparam int PAIRS = LANES * (LANES - 1) / 2;
  localparam int STATS_DELAY = 5;
  localparam int DIGITS = 9;
  localparam int PRODUCT_W = 32;

  function automatic int pair(input int first, input int second);
    return first * (2 * LANES - first - 1) / 2 + second - first - 1;
  endfunction

  // sp_a - sn_a >= sp_b - sn_b, taken from the sign of sp_a + sn_b + ~sp_b + ~sn_a + 2
  // in carry-save form, so that no subtraction comes before the comparison.
  // The two ones enter as the low bits of the carry rows.
  function automatic logic sinr_not_below(input logic [LOG_W-1:0] sp_a, input logic [LOG_W-1:0] sn_a,
                                          input logic [LOG_W-1:0] sp_b, input logic [LOG_W-1:0] sn_b);
    logic [LOG_W+1:0] x;
    logic [LOG_W+1:0] y;
    logic [LOG_W+1:0] z;
    logic [LOG_W+1:0] u;
    logic [LOG_W+1:0] sum_first;
    logic [LOG_W+1:0] carry_first;
    logic [LOG_W+1:0] sum_second;
    logic [LOG_W+1:0] carry_second;
    logic [LOG_W+1:0] total;
    x = {2'b00, sp_a};
    y = {2'b00, sn_b};
    z = ~{2'b00, sp_b};
    u = ~{2'b00, sn_a};
    sum_first = x ^ y ^ z;
    carry_first = {((x[LOG_W:0] & y[LOG_W:0]) | (x[LOG_W:0] & z[LOG_W:0]) | (y[LOG_W:0] & z[LOG_W:0])), 1'b1};
    sum_second = sum_first ^ carry_first ^ u;
    carry_second = {((sum_first[LOG_W:0] & carry_first[LOG_W:0]) | (sum_first[LOG_W:0] & u[LOG_W:0])
                     | (carry_first[LOG_W:0] & u[LOG_W:0])), 1'b1};
    total = sum_second + carry_second;
    return ~total[LOG_W+1];
  endfunction

  function automatic logic [16:0] inverse_of(input logic [6:0] scale);
    logic [16:0] inverse;
    inverse = '0;
    for (int divisor = 32; divisor <= 96; divisor++) begin
      if (scale == 7'(divisor)) begin
        inverse = 17'((1 << 21) / divisor);
      end
    end
    return inverse;
  endfunction

  // item delay to the statistics words (S to S+4)
  logic [STATS_DELAY-1:0]  wait_valid;
  logic [LANES-1:0] wait_mask [STATS_DELAY];
  logic [3:0]       wait_seq [STATS_DELAY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_valid <= '0;
      for (int stage = 0; stage < STATS_DELAY; stage++) begin
        wait_mask[stage] <= '0;
        wait_seq[stage] <= '0;
      end
    end else begin
      wait_valid <= {wait_valid[STATS_DELAY-2:0], item_valid};
      if (item_valid) begin
        wait_mask[0] <= item_mask;
        wait_seq[0] <= item_seq;
      end
      for (int stage = 1; stage < STATS_DELAY; stage++) begin
        if (wait_valid[stage-1]) begin
          wait_mask[stage] <= wait_mask[stage-1];
          wait_seq[stage] <= wait_seq[stage-1];
        end
      end
    end
  end

  // S+5: candidates and pairwise order
  logic [LANES-1:0] stats_valid;
  logic [LOG_W-1:0] stats_sp [LANES];
  logic [LOG_W-1:0] stats_sn [LANES];
  logic [LANES-1:0] candidates;
  logic             fallback;
  logic [PAIRS-1:0] ahead;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      stats_valid[lane] = stats_data[lane*STATS_DATA_W];
      stats_sp[lane] = stats_data[lane*STATS_DATA_W+1 +: LOG_W];
      stats_sn[lane] = stats_data[lane*STATS_DATA_W+1+LOG_W +: LOG_W];
    end
    candidates = wait_mask[STATS_DELAY-1] & stats_valid;
    fallback = ~|candidates;
    for (int first = 0; first < LANES; first++) begin
      for (int second = first + 1; second < LANES; second++) begin
        ahead[pair(first, second)] = fallback
          | sinr_not_below(stats_sp[first], stats_sn[first], stats_sp[second], stats_sn[second]);
      end
    end
  end

  logic             valid_s5;
  logic [3:0]       seq_s5;
  logic [LANES-1:0] contender_s5;
  logic [PAIRS-1:0] ahead_s5;
  logic [LOG_W-1:0] noise_s5 [LANES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s5 <= 1'b0;
      seq_s5 <= '0;
      contender_s5 <= '0;
      ahead_s5 <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        noise_s5[lane] <= '0;
      end
    end else begin
      valid_s5 <= wait_valid[STATS_DELAY-1];
      if (wait_valid[STATS_DELAY-1]) begin
        seq_s5 <= wait_seq[STATS_DELAY-1];
        contender_s5 <= fallback ? wait_mask[STATS_DELAY-1] : candidates;
        ahead_s5 <= ahead;
        for (int lane = 0; lane < LANES; lane++) begin
          noise_s5[lane] <= fallback ? '0 : stats_sn[lane];
        end
      end
    end
  end

  // S+6: rank and kept slots
  logic [LANE_W-1:0] rank [LANES];
  logic [LANES-1:0]  hit [KEEP];

  always_comb begin
    logic beaten;
    for (int lane = 0; lane < LANES; lane++) begin
      rank[lane] = '0;
      for (int other = 0; other < LANES; other++) begin
        if (other != lane) begin
          beaten = other < lane ? ahead_s5[pair(other, lane)] : !ahead_s5[pair(lane, other)];
          rank[lane] = rank[lane] + LANE_W'(contender_s5[other] & beaten);
        end
      end
    end
    for (int slot = 0; slot < KEEP; slot++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        hit[slot][lane] = contender_s5[lane] && rank[lane] == LANE_W'(slot);
      end
    end
  end

  logic              valid_s6;
  logic [3:0]        seq_s6;
  logic [LANES-1:0]  kept_s6;
  logic [KEEP-1:0]   used_s6;
  logic [LANE_W-1:0] lane_s6 [KEEP];
  logic [LOG_W-1:0]  noise_s6 [KEEP];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s6 <= 1'b0;
      seq_s6 <= '0;
      kept_s6 <= '0;
      used_s6 <= '0;
      for (int slot = 0; slot < KEEP; slot++) begin
        lane_s6[slot] <= '0;
        noise_s6[slot] <= '0;
      end
    end else begin
      valid_s6 <= valid_s5;
      if (valid_s5) begin
        seq_s6 <= seq_s5;
        kept_s6 <= '0;
        for (int slot = 0; slot < KEEP; slot++) begin
          used_s6[slot] <= |hit[slot];
          lane_s6[slot] <= '0;
          noise_s6[slot] <= '0;
          for (int lane = 0; lane < LANES; lane++) begin
            if (hit[slot][lane]) begin
              kept_s6[lane] <= 1'b1;
              lane_s6[slot] <= LANE_W'(lane);
              noise_s6[slot] <= noise_s5[lane];
            end
          end
        end
      end
    end
  end

  // S+7: kept set and noise above the lowest kept
  // With single set, only the first slot and its lane are kept.
  logic [KEEP-1:0]  kept_slot;
  logic [LANES-1:0] kept_lanes;
  logic [KEEP-1:0]  lowest;
  logic [LOG_W-1:0] spread [KEEP];

  always_comb begin
    for (int slot = 0; slot < KEEP; slot++) begin
      kept_slot[slot] = used_s6[slot] && (slot == 0 || !single);
    end
    kept_lanes = kept_s6;
    if (single) begin
      kept_lanes = kept_s6 & (LANES'(1) << lane_s6[0]);
    end
  end

  always_comb begin
    logic [LOG_W-1:0] difference;
    for (int slot = 0; slot < KEEP; slot++) begin
      lowest[slot] = kept_slot[slot];
      for (int other = 0; other < KEEP; other++) begin
        if (other < slot && kept_slot[other] && noise_s6[other] <= noise_s6[slot]) begin
          lowest[slot] = 1'b0;
        end
        if (other > slot && kept_slot[other] && noise_s6[other] < noise_s6[slot]) begin
          lowest[slot] = 1'b0;
        end
      end
    end
    for (int slot = 0; slot < KEEP; slot++) begin
      spread[slot] = '0;
      for (int other = 0; other < KEEP; other++) begin
        difference = noise_s6[slot] - noise_s6[other];
        if (lowest[other]) begin
          spread[slot] = spread[slot] | difference;
        end
      end
    end
  end

  logic              valid_s7;
  logic [3:0]        seq_s7;
  logic [KEEP-1:0]   used_s7;
  logic [LANE_W-1:0] lane_s7 [KEEP];
  logic [LOG_W-1:0]  spread_s7 [KEEP];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s7 <= 1'b0;
      seq_s7 <= '0;
      kept_mask <= '0;
      used_s7 <= '0;
      for (int slot = 0; slot < KEEP; slot++) begin
        lane_s7[slot] <= '0;
        spread_s7[slot] <= '0;
      end
    end else begin
      valid_s7 <= valid_s6;
      if (valid_s6) begin
        seq_s7 <= seq_s6;
        kept_mask <= kept_lanes;
        used_s7 <= kept_slot;
        lane_s7 <= lane_s6;
        spread_s7 <= spread;
      end
    end
  end

  // S+8: reciprocal of each kept noise
  logic [WEIGHT_W-1:0] reciprocal [KEEP];

  always_comb begin
    logic [WEIGHT_W-1:0] mantissa;
    for (int slot = 0; slot < KEEP; slot++) begin
      mantissa = {8'd128 - {2'b00, spread_s7[slot][5:0]}, 8'h00};
      reciprocal[slot] = used_s7[slot] ? mantissa >> spread_s7[slot][LOG_W-1:6] : '0;
    end
  end

  logic                valid_s8;
  logic [3:0]          seq_s8;
  logic [KEEP-1:0]     used_s8;
  logic [LANE_W-1:0]   lane_s8 [KEEP];
  logic [WEIGHT_W-1:0] reciprocal_s8 [KEEP];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s8 <= 1'b0;
      seq_s8 <= '0;
      used_s8 <= '0;
      for (int slot = 0; slot < KEEP; slot++) begin
        lane_s8[slot] <= '0;
        reciprocal_s8[slot] <= '0;
      end
    end else begin
      valid_s8 <= valid_s7;
      if (valid_s7) begin
        seq_s8 <= seq_s7;
        used_s8 <= used_s7;
        lane_s8 <= lane_s7;
        reciprocal_s8 <= reciprocal;
      end
    end
  end

  // S+9: sum of reciprocals
  logic [16:0] total;

  always_comb begin
    total = '0;
    for (int slot = 0; slot < KEEP; slot++) begin
      total = total + 17'(reciprocal_s8[slot]);
    end
  end

  logic                valid_s9;
  logic [3:0]          seq_s9;
  logic [KEEP-1:0]     used_s9;
  logic [LANE_W-1:0]   lane_s9 [KEEP];
  logic [WEIGHT_W-1:0] reciprocal_s9 [KEEP];
  logic [6:0]          scale_s9;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s9 <= 1'b0;
      seq_s9 <= '0;
      used_s9 <= '0;
      scale_s9 <= '0;
      for (int slot = 0; slot < KEEP; slot++) begin
        lane_s9[slot] <= '0;
        reciprocal_s9[slot] <= '0;
      end
    end else begin
      valid_s9 <= valid_s8;
      if (valid_s8) begin
        seq_s9 <= seq_s8;
        used_s9 <= used_s8;
        lane_s9 <= lane_s8;
        reciprocal_s9 <= reciprocal_s8;
        scale_s9 <= total[16:10];
      end
    end
  end

  // S+10: inverse of the sum, recoded for the multipliers
  // The digits are registered once for each slot to keep their fan-out low.
  logic [DIGITS-1:0] digit_neg;
  logic [DIGITS-1:0] digit_one;
  logic [DIGITS-1:0] digit_two;

  ulc_booth_recode #(
    .MULTIPLIER_W      (17),
    .MULTIPLIER_SIGNED (1'b0),
    .DIGITS            (DIGITS)
  ) u_recode (
    .multiplier (inverse_of(scale_s9)),
    .digit_neg  (digit_neg),
    .digit_one  (digit_one),
    .digit_two  (digit_two)
  );

  logic                valid_s10;
  logic [3:0]          seq_s10;
  logic [KEEP-1:0]     used_s10;
  logic [LANE_W-1:0]   lane_s10 [KEEP];
  logic [WEIGHT_W-1:0] reciprocal_s10 [KEEP];
  logic [DIGITS-1:0]   neg_s10 [KEEP];
  logic [DIGITS-1:0]   one_s10 [KEEP];
  logic [DIGITS-1:0]   two_s10 [KEEP];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s10 <= 1'b0;
      seq_s10 <= '0;
      used_s10 <= '0;
      for (int slot = 0; slot < KEEP; slot++) begin
        lane_s10[slot] <= '0;
        reciprocal_s10[slot] <= '0;
        neg_s10[slot] <= '0;
        one_s10[slot] <= '0;
        two_s10[slot] <= '0;
      end
    end else begin
      valid_s10 <= valid_s9;
      if (valid_s9) begin
        seq_s10 <= seq_s9;
        used_s10 <= used_s9;
        lane_s10 <= lane_s9;
        reciprocal_s10 <= reciprocal_s9;
        for (int slot = 0; slot < KEEP; slot++) begin
          neg_s10[slot] <= digit_neg;
          one_s10[slot] <= digit_one;
          two_s10[slot] <= digit_two;
        end
      end
    end
  end

  // S+11: product rows, S+12: weights at the combiner
  logic [PRODUCT_W-1:0] row_sum [KEEP];
  logic [PRODUCT_W-1:0] row_carry [KEEP];

  for (genvar slot = 0; slot < KEEP; slot++) begin : g_slot
    ulc_booth_rows #(
      .MULTIPLICAND_W    (WEIGHT_W),
      .DIGITS            (DIGITS),
      .PRODUCT_W         (PRODUCT_W),
      .MULTIPLIER_SIGNED (1'b0)
    ) u_rows (
      .multiplicand (reciprocal_s10[slot]),
      .digit_neg    (neg_s10[slot]),
      .digit_one    (one_s10[slot]),
      .digit_two    (two_s10[slot]),
      .row_sum      (row_sum[slot]),
      .row_carry    (row_carry[slot])
    );
  end

  logic                 valid_s11;
  logic [3:0]           seq_s11;
  logic [KEEP-1:0]      used_s11;
  logic [LANE_W-1:0]    lane_s11 [KEEP];
  logic [PRODUCT_W-1:0] sum_s11 [KEEP];
  logic [PRODUCT_W-1:0] carry_s11 [KEEP];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s11 <= 1'b0;
      seq_s11 <= '0;
      used_s11 <= '0;
      for (int slot = 0; slot < KEEP; slot++) begin
        lane_s11[slot] <= '0;
        sum_s11[slot] <= '0;
        carry_s11[slot] <= '0;
      end
    end else begin
      valid_s11 <= valid_s10;
      if (valid_s10) begin
        seq_s11 <= seq_s10;
        used_s11 <= used_s10;
        lane_s11 <= lane_s10;
        sum_s11 <= row_sum;
        carry_s11 <= row_carry;
      end
    end
  end

  always_comb begin
    weight_valid = valid_s11;
    weight_seq = seq_s11;
    weight_used = used_s11;
    for (int slot = 0; slot < KEEP; slot++) begin
      weight_lane[slot*LANE_W +: LANE_W] = lane_s11[slot];
      weight[slot*WEIGHT_W +: WEIGHT_W] = WEIGHT_W'((sum_s11[slot] + carry_s11[slot]) >> 16);
    end
  end

  // latency check
  // The combiner loads the weights at the edge after weight_valid, so an item
  // started at S-1 must show here twelve cycles later to be held there at S+12.
  logic [7:0] cycle_count;
  logic [7:0] command_cycle [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_count <= '0;
      for (int entry = 0; entry < 4; entry++) begin
        command_cycle[entry] <= '0;
      end
    end else begin
      cycle_count <= cycle_count + 8'd1;
      if (item_valid) begin
        command_cycle[item_seq[1:0]] <= cycle_count;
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
    if (rst_n && reset_seen && weight_valid) begin
      assert (8'(cycle_count - command_cycle[weight_seq[1:0]]) == 8'd12)
        else $error("ulc_select: weights of item %0d missed S+12", weight_seq);
    end
  end
`endif

endmodule
