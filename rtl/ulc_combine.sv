module ulc_combine
  import ulc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          req_valid,
  input  logic [3:0]                    req_seq,
  input  logic [3:0]                    req_re,
  input  logic                          req_stream,
  input  logic [TAG_W-1:0]              req_tag,

  input  logic                          weight_valid,
  input  logic [3:0]                    weight_seq,
  input  logic [KEEP-1:0]               weight_used,
  input  logic [KEEP*$clog2(LANES)-1:0] weight_lane,
  input  logic [KEEP*WEIGHT_W-1:0]      weight,

  input  logic [LANES*BUF_DATA_W-1:0]   buf_data,

  output logic                          re_valid,
  output logic [3:0]                    re_index,
  output logic signed [25:0]            re_i,
  output logic signed [25:0]            re_q,
  output logic [3:0]                    re_emax,
  output logic                          re_stream,
  output logic [TAG_W-1:0]              re_tag
);

  localparam int LANE_W = $clog2(LANES);
  localparam int FLIGHT = 5;
  localparam int PRODUCT_W = WEIGHT_W + 9;
  localparam int ACC_W = 26;

  // item queue
  // An item takes entry seq[0]. Items start at least twelve cycles apart, so an
  // entry is written again only after its item has left the stages that read it.
  logic [3:0]          entry_seq [2];
  logic [KEEP-1:0]     entry_used [2];
  logic [LANE_W-1:0]   entry_lane [2][KEEP];
  logic [WEIGHT_W-1:0] entry_weight [2][KEEP];
  logic                entry_stream [2];
  logic [TAG_W-1:0]    entry_tag [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int entry = 0; entry < 2; entry++) begin
        entry_seq[entry] <= '0;
        entry_used[entry] <= '0;
        entry_stream[entry] <= 1'b0;
        entry_tag[entry] <= '0;
        for (int slot = 0; slot < KEEP; slot++) begin
          entry_lane[entry][slot] <= '0;
          entry_weight[entry][slot] <= '0;
        end
      end
    end else begin
      if (weight_valid) begin
        entry_seq[weight_seq[0]] <= weight_seq;
        entry_used[weight_seq[0]] <= weight_used;
        for (int slot = 0; slot < KEEP; slot++) begin
          entry_lane[weight_seq[0]][slot] <= weight_lane[slot*LANE_W +: LANE_W];
          entry_weight[weight_seq[0]][slot] <= weight[slot*WEIGHT_W +: WEIGHT_W];
        end
      end
      if (req_valid && req_re == 4'd0) begin
        entry_stream[req_seq[0]] <= req_stream;
        entry_tag[req_seq[0]] <= req_tag;
      end
    end
  end

  // request delay to the lane data (R to R+4)
  logic [FLIGHT-1:0] flight_valid;
  logic [3:0]        flight_seq [FLIGHT];
  logic [3:0]        flight_re [FLIGHT];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid <= '0;
      for (int stage = 0; stage < FLIGHT; stage++) begin
        flight_seq[stage] <= '0;
        flight_re[stage] <= '0;
      end
    end else begin
      flight_valid <= {flight_valid[FLIGHT-2:0], req_valid};
      if (req_valid) begin
        flight_seq[0] <= req_seq;
        flight_re[0] <= req_re;
      end
      for (int stage = 1; stage < FLIGHT; stage++) begin
        if (flight_valid[stage-1]) begin
          flight_seq[stage] <= flight_seq[stage-1];
          flight_re[stage] <= flight_re[stage-1];
        end
      end
    end
  end

  // R+5: crossbar
  logic                     head;
  logic [BUF_DATA_W-1:0]    picked [KEEP];

  assign head = flight_seq[FLIGHT-1][0];

  always_comb begin
    for (int slot = 0; slot < KEEP; slot++) begin
      picked[slot] = buf_data[entry_lane[head][slot]*BUF_DATA_W +: BUF_DATA_W];
    end
  end

  logic                valid_r5;
  logic                entry_r5;
  logic [3:0]          re_r5;
  logic [3:0]          exp_r5 [KEEP];
  logic [WEIGHT_W-1:0] weight_r5 [KEEP];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_r5 <= 1'b0;
      entry_r5 <= 1'b0;
      re_r5 <= '0;
      for (int slot = 0; slot < KEEP; slot++) begin
        exp_r5[slot] <= '0;
        weight_r5[slot] <= '0;
      end
    end else begin
      valid_r5 <= flight_valid[FLIGHT-1];
      if (flight_valid[FLIGHT-1]) begin
        entry_r5 <= head;
        re_r5 <= flight_re[FLIGHT-1];
        for (int slot = 0; slot < KEEP; slot++) begin
          exp_r5[slot] <= picked[slot][21:18];
          weight_r5[slot] <= entry_weight[head][slot];
        end
      end
    end
  end

  // R+5 to R+7: mantissa times weight, largest exponent
  logic                        valid_r6;
  logic                        valid_r7;
  logic signed [PRODUCT_W-1:0] product_i [KEEP];
  logic signed [PRODUCT_W-1:0] product_q [KEEP];

  for (genvar slot = 0; slot < KEEP; slot++) begin : g_slot
    ulc_weight_mul u_mul_i (
      .clk          (clk),
      .rst_n        (rst_n),
      .load_digits  (flight_valid[FLIGHT-1]),
      .load_rows    (valid_r5),
      .load_product (valid_r6),
      .mantissa     (picked[slot][8:0]),
      .weight       (weight_r5[slot]),
      .product      (product_i[slot])
    );

    ulc_weight_mul u_mul_q (
      .clk          (clk),
      .rst_n        (rst_n),
      .load_digits  (flight_valid[FLIGHT-1]),
      .load_rows    (valid_r5),
      .load_product (valid_r6),
      .mantissa     (picked[slot][17:9]),
      .weight       (weight_r5[slot]),
      .product      (product_q[slot])
    );
  end

  logic [3:0] emax;
  logic [3:0] align [KEEP];

  always_comb begin
    emax = '0;
    for (int slot = 0; slot < KEEP; slot++) begin
      if (entry_used[entry_r5][slot] && exp_r5[slot] > emax) begin
        emax = exp_r5[slot];
      end
    end
    for (int slot = 0; slot < KEEP; slot++) begin
      align[slot] = emax - exp_r5[slot];
    end
  end

  logic       entry_r6;
  logic [3:0] re_r6;
  logic [3:0] emax_r6;
  logic [3:0] align_r6 [KEEP];
  logic       entry_r7;
  logic [3:0] re_r7;
  logic [3:0] emax_r7;
  logic [3:0] align_r7 [KEEP];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_r6 <= 1'b0;
      valid_r7 <= 1'b0;
      entry_r6 <= 1'b0;
      re_r6 <= '0;
      emax_r6 <= '0;
      entry_r7 <= 1'b0;
      re_r7 <= '0;
      emax_r7 <= '0;
      for (int slot = 0; slot < KEEP; slot++) begin
        align_r6[slot] <= '0;
        align_r7[slot] <= '0;
      end
    end else begin
      valid_r6 <= valid_r5;
      valid_r7 <= valid_r6;
      if (valid_r5) begin
        entry_r6 <= entry_r5;
        re_r6 <= re_r5;
        emax_r6 <= emax;
        align_r6 <= align;
      end
      if (valid_r6) begin
        entry_r7 <= entry_r6;
        re_r7 <= re_r6;
        emax_r7 <= emax_r6;
        align_r7 <= align_r6;
      end
    end
  end

  // R+8: alignment
  logic                        valid_r8;
  logic                        entry_r8;
  logic [3:0]                  re_r8;
  logic [3:0]                  emax_r8;
  logic signed [PRODUCT_W-1:0] aligned_i_r8 [KEEP];
  logic signed [PRODUCT_W-1:0] aligned_q_r8 [KEEP];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_r8 <= 1'b0;
      entry_r8 <= 1'b0;
      re_r8 <= '0;
      emax_r8 <= '0;
      for (int slot = 0; slot < KEEP; slot++) begin
        aligned_i_r8[slot] <= '0;
        aligned_q_r8[slot] <= '0;
      end
    end else begin
      valid_r8 <= valid_r7;
      if (valid_r7) begin
        entry_r8 <= entry_r7;
        re_r8 <= re_r7;
        emax_r8 <= emax_r7;
        for (int slot = 0; slot < KEEP; slot++) begin
          aligned_i_r8[slot] <= product_i[slot] >>> align_r7[slot];
          aligned_q_r8[slot] <= product_q[slot] >>> align_r7[slot];
        end
      end
    end
  end

  // R+9: carry-save sum, R+10: compressor input
  logic [ACC_W-1:0] sum_i;
  logic [ACC_W-1:0] carry_i;
  logic [ACC_W-1:0] sum_q;
  logic [ACC_W-1:0] carry_q;

  always_comb begin
    logic [ACC_W-1:0] term_i [KEEP];
    logic [ACC_W-1:0] term_q [KEEP];
    for (int slot = 0; slot < KEEP; slot++) begin
      term_i[slot] = ACC_W'(aligned_i_r8[slot]);
      term_q[slot] = ACC_W'(aligned_q_r8[slot]);
    end
    sum_i = term_i[0];
    carry_i = term_i[1];
    sum_q = term_q[0];
    carry_q = term_q[1];
    if (KEEP > 2) begin
      sum_i = term_i[0] ^ term_i[1] ^ term_i[KEEP-1];
      carry_i = {((term_i[0][ACC_W-2:0] & term_i[1][ACC_W-2:0]) | (term_i[0][ACC_W-2:0] & term_i[KEEP-1][ACC_W-2:0])
                  | (term_i[1][ACC_W-2:0] & term_i[KEEP-1][ACC_W-2:0])), 1'b0};
      sum_q = term_q[0] ^ term_q[1] ^ term_q[KEEP-1];
      carry_q = {((term_q[0][ACC_W-2:0] & term_q[1][ACC_W-2:0]) | (term_q[0][ACC_W-2:0] & term_q[KEEP-1][ACC_W-2:0])
                  | (term_q[1][ACC_W-2:0] & term_q[KEEP-1][ACC_W-2:0])), 1'b0};
    end
  end

  logic             valid_r9;
  logic             entry_r9;
  logic [3:0]       re_r9;
  logic [3:0]       emax_r9;
  logic [ACC_W-1:0] sum_i_r9;
  logic [ACC_W-1:0] carry_i_r9;
  logic [ACC_W-1:0] sum_q_r9;
  logic [ACC_W-1:0] carry_q_r9;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_r9 <= 1'b0;
      entry_r9 <= 1'b0;
      re_r9 <= '0;
      emax_r9 <= '0;
      sum_i_r9 <= '0;
      carry_i_r9 <= '0;
      sum_q_r9 <= '0;
      carry_q_r9 <= '0;
      re_valid <= 1'b0;
      re_index <= '0;
      re_i <= '0;
      re_q <= '0;
      re_emax <= '0;
      re_stream <= 1'b0;
      re_tag <= '0;
    end else begin
      valid_r9 <= valid_r8;
      if (valid_r8) begin
        entry_r9 <= entry_r8;
        re_r9 <= re_r8;
        emax_r9 <= emax_r8;
        sum_i_r9 <= sum_i;
        carry_i_r9 <= carry_i;
        sum_q_r9 <= sum_q;
        carry_q_r9 <= carry_q;
      end
      re_valid <= valid_r9;
      if (valid_r9) begin
        re_index <= re_r9;
        re_i <= sum_i_r9 + carry_i_r9;
        re_q <= sum_q_r9 + carry_q_r9;
        re_emax <= emax_r9;
        re_stream <= entry_stream[entry_r9];
        re_tag <= entry_tag[entry_r9];
      end
    end
  end

  // latency checks
  // The weights of an item must have been loaded at the edge that brings its
  // first RE into the hub input register (S+12 = R+4), and each RE must reach
  // the compressor input eleven cycles after its request (R-1 to R+10).
  logic [7:0] cycle_count;
  logic [1:0] entry_fresh;
  logic [7:0] request_cycle [FLIGHT];
  logic [7:0] request_cycle_r5;
  logic [7:0] request_cycle_r6;
  logic [7:0] request_cycle_r7;
  logic [7:0] request_cycle_r8;
  logic [7:0] request_cycle_r9;
  logic [7:0] request_cycle_out;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_count <= '0;
      entry_fresh <= '0;
      for (int stage = 0; stage < FLIGHT; stage++) begin
        request_cycle[stage] <= '0;
      end
      request_cycle_r5 <= '0;
      request_cycle_r6 <= '0;
      request_cycle_r7 <= '0;
      request_cycle_r8 <= '0;
      request_cycle_r9 <= '0;
      request_cycle_out <= '0;
    end else begin
      cycle_count <= cycle_count + 8'd1;
      entry_fresh <= '0;
      if (weight_valid) begin
        entry_fresh[weight_seq[0]] <= 1'b1;
      end
      request_cycle[0] <= cycle_count;
      for (int stage = 1; stage < FLIGHT; stage++) begin
        request_cycle[stage] <= request_cycle[stage-1];
      end
      request_cycle_r5 <= request_cycle[FLIGHT-1];
      request_cycle_r6 <= request_cycle_r5;
      request_cycle_r7 <= request_cycle_r6;
      request_cycle_r8 <= request_cycle_r7;
      request_cycle_r9 <= request_cycle_r8;
      request_cycle_out <= request_cycle_r9;
    end
  end

  logic [FLIGHT+3:0] busy_valid;
  logic [FLIGHT+3:0] busy_entry;

  always_comb begin
    busy_valid = {valid_r8, valid_r7, valid_r6, valid_r5, flight_valid};
    busy_entry = {entry_r8, entry_r7, entry_r6, entry_r5, {FLIGHT{1'b0}}};
    for (int stage = 0; stage < FLIGHT; stage++) begin
      busy_entry[stage] = flight_seq[stage][0];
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
      if (flight_valid[FLIGHT-1] && flight_re[FLIGHT-1] == 4'd0) begin
        assert (entry_fresh[head] && entry_seq[head] == flight_seq[FLIGHT-1])
          else $error("ulc_combine: weights of item %0d not loaded at R+4", flight_seq[FLIGHT-1]);
      end
      if (re_valid) begin
        assert (8'(cycle_count - request_cycle_out) == 8'd11)
          else $error("ulc_combine: RE reached the compressor input %0d cycles after its request",
                      8'(cycle_count - request_cycle_out));
      end
      for (int stage = FLIGHT - 2; stage < FLIGHT; stage++) begin
        if (weight_valid && flight_valid[stage] && flight_seq[stage][0] == weight_seq[0]) begin
          assert (flight_seq[stage] == weight_seq)
            else $error("ulc_combine: weights of item %0d overwrite an entry in use", weight_seq);
        end
      end
      if (req_valid && req_re == 4'd0) begin
        assert ((busy_valid & ~(busy_entry ^ {FLIGHT+4{req_seq[0]}})) == '0)
          else $error("ulc_combine: item %0d overwrites an entry in use", req_seq);
      end
    end
  end
`endif

endmodule
