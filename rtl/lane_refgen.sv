module lane_refgen
  import ulc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                cfg_lte,
  input  logic [9:0]          cfg_cell_id,
  input  logic                init,
  input  logic [SLOT_W-1:0]   init_slot,
  input  logic [SYMBOL_W-1:0] init_symbol,
  input  logic                setup,
  input  logic [PRB_W-1:0]    setup_first_prb,
  input  logic [PRB_W-1:0]    setup_prb_count,
  input  logic [3:0]          setup_shift,
  output logic                ready,
  input  logic                issue,
  input  logic [2:0]          issue_index,
  input  logic                issue_save,
  input  logic                issue_rewind,
  input  logic                issue_prb_end,
  output logic                ref_negate_i,
  output logic                ref_negate_q,
  output logic [7:0]          ref_magnitude_i,
  output logic [7:0]          ref_magnitude_q
);

  localparam int GOLD_OFFSET = 1600;
  localparam int PRIME_STEP = 25;
  localparam int PRIME_CYCLES = GOLD_OFFSET / PRIME_STEP;
  localparam int PRB_BITS = 12;
  localparam int PHASE_W = 24;
  localparam logic [PHASE_W-1:0] SHIFT_TURN = 24'd1398101;
  localparam logic [PHASE_W-1:0] HALF_INDEX = 24'd32768;

  // largest prime below 12 * prb_count, kept as the gap below 12 * prb_count
  localparam int GAP_W = 5;
  localparam int LENGTH_MAX = 12 * MAX_PRB;

  function automatic logic [GAP_W*512-1:0] prime_gaps();
    logic [LENGTH_MAX:0] composite;
    logic [GAP_W*512-1:0] gaps;
    logic found;
    composite = '0;
    for (int n = 2; n * n <= LENGTH_MAX; n++) begin
      if (!composite[n]) begin
        for (int m = n * n; m <= LENGTH_MAX; m += n) begin
          composite[m] = 1'b1;
        end
      end
    end
    gaps = '0;
    for (int count = 3; count <= MAX_PRB; count++) begin
      found = 1'b0;
      for (int gap = 1; gap < 32; gap++) begin
        if (!found && !composite[12*count-gap]) begin
          found = 1'b1;
          gaps[GAP_W*count +: GAP_W] = GAP_W'(gap);
        end
      end
    end
    return gaps;
  endfunction

  localparam logic [GAP_W*512-1:0] PRIME_GAP = prime_gaps();

  // round(255 * cos(pi * k / 128)), k = 0 .. 64
  localparam logic [7:0] QUARTER_WAVE [65] = '{
    8'd255, 8'd255, 8'd255, 8'd254, 8'd254, 8'd253, 8'd252, 8'd251,
    8'd250, 8'd249, 8'd247, 8'd246, 8'd244, 8'd242, 8'd240, 8'd238,
    8'd236, 8'd233, 8'd231, 8'd228, 8'd225, 8'd222, 8'd219, 8'd215,
    8'd212, 8'd208, 8'd205, 8'd201, 8'd197, 8'd193, 8'd189, 8'd185,
    8'd180, 8'd176, 8'd171, 8'd167, 8'd162, 8'd157, 8'd152, 8'd147,
    8'd142, 8'd136, 8'd131, 8'd126, 8'd120, 8'd115, 8'd109, 8'd103,
    8'd98,  8'd92,  8'd86,  8'd80,  8'd74,  8'd68,  8'd62,  8'd56,
    8'd50,  8'd44,  8'd37,  8'd31,  8'd25,  8'd19,  8'd13,  8'd6,
    8'd0
  };

  function automatic logic [30:0] first_sequence(input logic [30:0] current, input int steps);
    logic [61:0] chips;
    chips = {31'd0, current};
    for (int n = 0; n < steps; n++) begin
      chips[n+31] = chips[n+3] ^ chips[n];
    end
    return chips[steps +: 31];
  endfunction

  function automatic logic [30:0] second_sequence(input logic [30:0] current, input int steps);
    logic [61:0] chips;
    chips = {31'd0, current};
    for (int n = 0; n < steps; n++) begin
      chips[n+31] = chips[n+3] ^ chips[n+2] ^ chips[n+1] ^ chips[n];
    end
    return chips[steps +: 31];
  endfunction

  typedef enum logic [3:0] {
    IDLE,
    SEED,
    PRIME,
    JUMP,
    ROOT,
    LENGTH,
    ZADOFF,
    PRODUCT,
    QUOTIENT,
    DIVIDE,
    LOAD
  } state_t;

  state_t state;
  logic [5:0] count;

  assign ready = state == IDLE;

  // NR state
  logic [8:0]  seed_factor;
  logic [13:0] seed_product;
  logic [10:0] seed_cell;
  logic [30:0] seed;
  logic [30:0] first_state;
  logic [30:0] second_state;
  logic [PRB_W-1:0] position;
  logic [PRB_W-1:0] target;
  logic [8:0]  seed_symbol;

  assign seed_cell = {cfg_cell_id, 1'b1};
  assign seed = {seed_product, 6'd0, cfg_cell_id, 1'b0};
  assign seed_symbol = {init_slot, 4'd0} - {3'd0, init_slot, 1'b0} + {5'd0, init_symbol} + 9'd1;

  // LTE constants of a section
  logic [4:0]  root_plus;
  logic [7:0]  root_bits;
  logic [PRB_W-1:0] span_count;
  logic [GAP_W-1:0] gap;
  logic [11:0] zc_length;
  logic [3:0]  shift_step;
  logic [3:0]  shift_setup;
  logic [16:0] root_product;
  logic [11:0] root_step;
  logic [PHASE_W-1:0] turn_negated;

  // dividers for q, R and cell_id mod 30
  logic        quotient_start;
  logic [25:0] quotient_numerator;
  logic [12:0] quotient_divisor;
  logic        quotient_busy;
  logic [19:0] quotient_value;
  logic [12:0] quotient_remainder;
  logic        turn_start;
  logic        turn_busy;
  logic [19:0] turn_value;
  // the remainder of the R division is not needed
  // verilator lint_off UNUSEDSIGNAL
  logic [12:0] turn_remainder;
  // verilator lint_on UNUSEDSIGNAL

  assign root_bits = {3'd0, root_plus};
  assign shift_setup = setup_shift >= 4'd12 ? setup_shift - 4'd12 : setup_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
      position <= '0;
      target <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (init && !cfg_lte) begin
            count <= 6'd9;
            state <= SEED;
          end else if (init) begin
            state <= ROOT;
          end else if (setup && !cfg_lte) begin
            target <= setup_first_prb;
            if (setup_first_prb < position) begin
              count <= 6'(PRIME_CYCLES - 1);
              state <= PRIME;
            end else begin
              state <= JUMP;
            end
          end else if (setup) begin
            state <= LENGTH;
          end
        end

        SEED: begin
          count <= count - 6'd1;
          if (count == 6'd0) begin
            count <= 6'(PRIME_CYCLES - 1);
            target <= '0;
            state <= PRIME;
          end
        end

        PRIME: begin
          count <= count - 6'd1;
          if (count == 6'd0) begin
            position <= '0;
            state <= JUMP;
          end
        end

        JUMP: begin
          if (position == target) begin
            state <= IDLE;
          end else begin
            position <= position + 1'b1;
          end
        end

        ROOT: begin
          if (!quotient_busy) begin
            state <= IDLE;
          end
        end

        LENGTH: begin
          state <= ZADOFF;
        end

        ZADOFF: begin
          count <= 6'd4;
          state <= PRODUCT;
        end

        PRODUCT: begin
          count <= count - 6'd1;
          if (count == 6'd0) begin
            state <= QUOTIENT;
          end
        end

        QUOTIENT: begin
          state <= DIVIDE;
        end

        DIVIDE: begin
          if (!quotient_busy && !turn_busy) begin
            state <= LOAD;
          end
        end

        LOAD: begin
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase

      if (issue && issue_prb_end && !cfg_lte) begin
        position <= position + 1'b1;
      end
    end
  end

  // c_init product, most significant factor bit first
  always_ff @(posedge clk) begin
    if (state == IDLE && init) begin
      seed_factor <= seed_symbol;
      seed_product <= '0;
    end else if (state == SEED && count != 6'd0) begin
      seed_factor <= {seed_factor[7:0], 1'b0};
      seed_product <= {seed_product[12:0], 1'b0} + (seed_factor[8] ? {3'd0, seed_cell} : 14'd0);
    end
  end

  // gold sequences, 1600 steps ahead of the chips in use
  always_ff @(posedge clk) begin
    if ((state == SEED && count == 6'd0) || (state == IDLE && setup && !cfg_lte && setup_first_prb < position)) begin
      first_state <= 31'd1;
      second_state <= seed;
    end else if (state == PRIME) begin
      first_state <= first_sequence(first_state, PRIME_STEP);
      second_state <= second_sequence(second_state, PRIME_STEP);
    end else if ((state == JUMP && position != target) || (issue && issue_prb_end && !cfg_lte)) begin
      first_state <= first_sequence(first_state, PRB_BITS);
      second_state <= second_sequence(second_state, PRB_BITS);
    end
  end

  // zadoff-chu constants
  assign quotient_start = (state == IDLE && init && cfg_lte) || state == QUOTIENT;
  assign quotient_numerator = state == QUOTIENT ? {8'd0, root_product, 1'b1} + 26'd30 : {16'd0, cfg_cell_id};
  assign quotient_divisor = state == QUOTIENT ? 13'd62 : 13'd30;
  assign turn_start = state == PRODUCT && count == 6'd4;

  lane_divider u_quotient (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (quotient_start),
    .numerator (quotient_numerator),
    .divisor   (quotient_divisor),
    .busy      (quotient_busy),
    .quotient  (quotient_value),
    .remainder (quotient_remainder)
  );

  lane_divider u_turn (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (turn_start),
    .numerator ({1'b1, 13'd0, zc_length}),
    .divisor   ({zc_length, 1'b0}),
    .busy      (turn_busy),
    .quotient  (turn_value),
    .remainder (turn_remainder)
  );

  always_ff @(posedge clk) begin
    if (state == ROOT && !quotient_busy) begin
      root_plus <= quotient_remainder[4:0] + 5'd1;
    end
    if (state == IDLE && setup) begin
      span_count <= setup_prb_count;
      shift_step <= shift_setup;
    end
    if (state == LENGTH) begin
      gap <= PRIME_GAP[GAP_W*span_count +: GAP_W];
    end
    if (state == ZADOFF) begin
      root_product <= '0;
    end else if (state == PRODUCT) begin
      root_product <= {root_product[15:0], 1'b0} + (root_bits[count[2:0]] ? {5'd0, zc_length} : 17'd0);
    end
    if (state == LOAD) begin
      root_step <= quotient_value[11:0];
      turn_negated <= PHASE_W'(~{4'd0, turn_value}) + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == ZADOFF) begin
      zc_length <= 12'({1'b0, span_count, 3'b000} + {2'b00, span_count, 2'b00} - {8'd0, gap});
    end
  end

  // phase recursion, one step per issued RE
  logic [11:0] phase;
  logic [11:0] phase_step;
  logic [3:0]  shift_phase;
  logic [11:0] saved_phase;
  logic [11:0] saved_step;
  logic [3:0]  saved_shift;
  logic [12:0] phase_sum;
  logic [12:0] phase_wrap;
  logic [12:0] step_sum;
  logic [12:0] step_wrap;
  logic [4:0]  shift_sum;
  logic [11:0] phase_next;
  logic [11:0] step_next;
  logic [3:0]  shift_next;

  assign phase_sum = {1'b0, phase} + {1'b0, phase_step};
  assign phase_wrap = phase_sum - {1'b0, zc_length};
  assign phase_next = phase_wrap[12] ? phase_sum[11:0] : phase_wrap[11:0];
  assign step_sum = {1'b0, phase_step} + {1'b0, root_step};
  assign step_wrap = step_sum - {1'b0, zc_length};
  assign step_next = step_wrap[12] ? step_sum[11:0] : step_wrap[11:0];
  assign shift_sum = {1'b0, shift_phase} + {1'b0, shift_step};
  assign shift_next = shift_sum >= 5'd12 ? 4'(shift_sum - 5'd12) : shift_sum[3:0];

  always_ff @(posedge clk) begin
    if (state == LOAD) begin
      phase <= '0;
      phase_step <= quotient_value[11:0];
      shift_phase <= '0;
    end else if (issue && issue_rewind) begin
      phase <= saved_phase;
      phase_step <= saved_step;
      shift_phase <= saved_shift;
    end else if (issue) begin
      phase <= phase_next;
      phase_step <= step_next;
      shift_phase <= shift_next;
    end
    if (issue && issue_save) begin
      saved_phase <= phase;
      saved_step <= phase_step;
      saved_shift <= shift_phase;
    end
  end

  // phase times -R plus the shift term, modulo 2**24, as a carry-save sum
  function automatic logic [PHASE_W-1:0] majority(input logic [PHASE_W-1:0] a, input logic [PHASE_W-1:0] b,
                                                  input logic [PHASE_W-1:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic [PHASE_W-1:0] term [13];
  logic [PHASE_W-1:0] level1 [9];
  logic [PHASE_W-1:0] level2 [6];
  logic [PHASE_W-1:0] level3 [4];
  logic [PHASE_W-1:0] level4 [3];
  logic [PHASE_W-1:0] angle_sum;
  logic [PHASE_W-1:0] angle_carry;

  always_comb begin
    for (int b = 0; b < 12; b++) begin
      term[b] = phase[b] ? turn_negated << b : '0;
    end
    term[12] = HALF_INDEX;
    for (int v = 1; v < 12; v++) begin
      if (shift_phase == 4'(v)) begin
        term[12] = PHASE_W'(v) * SHIFT_TURN + HALF_INDEX;
      end
    end
  end

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      level1[2*g] = term[3*g] ^ term[3*g+1] ^ term[3*g+2];
      level1[2*g+1] = majority(term[3*g], term[3*g+1], term[3*g+2]);
    end
    level1[8] = term[12];
    for (int g = 0; g < 3; g++) begin
      level2[2*g] = level1[3*g] ^ level1[3*g+1] ^ level1[3*g+2];
      level2[2*g+1] = majority(level1[3*g], level1[3*g+1], level1[3*g+2]);
    end
    for (int g = 0; g < 2; g++) begin
      level3[2*g] = level2[3*g] ^ level2[3*g+1] ^ level2[3*g+2];
      level3[2*g+1] = majority(level2[3*g], level2[3*g+1], level2[3*g+2]);
    end
    level4[0] = level3[0] ^ level3[1] ^ level3[2];
    level4[1] = majority(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    angle_sum = level4[0] ^ level4[1] ^ level4[2];
    angle_carry = majority(level4[0], level4[1], level4[2]);
  end

  // reference pipeline, three cycles from issue to output
  logic [PHASE_W-1:0] partial_sum;
  logic [PHASE_W-1:0] partial_carry;
  logic [1:0]         chips1;
  logic [1:0]         chips2;
  logic [7:0]         angle;
  logic [15:0]        chips;
  logic [7:0]         angle_top;
  logic [7:0]         wave_near;
  logic [7:0]         wave_far;

  assign chips = {4'd0, first_state[11:0] ^ second_state[11:0]};
  assign angle_top = 8'((partial_sum + partial_carry) >> (PHASE_W - 8));
  assign wave_near = QUARTER_WAVE[{1'b0, angle[5:0]}];
  assign wave_far = QUARTER_WAVE[7'd64 - {1'b0, angle[5:0]}];

  always_ff @(posedge clk) begin
    partial_sum <= angle_sum;
    partial_carry <= angle_carry;
    chips1 <= {chips[{issue_index, 1'b1}], chips[{issue_index, 1'b0}]};

    angle <= angle_top;
    chips2 <= chips1;

    if (!cfg_lte) begin
      ref_magnitude_i <= 8'd1;
      ref_magnitude_q <= 8'd1;
      ref_negate_i <= chips2[0];
      ref_negate_q <= chips2[1];
    end else begin
      case (angle[7:6])
        2'd0: begin
          ref_magnitude_i <= wave_near;
          ref_magnitude_q <= wave_far;
          ref_negate_i <= 1'b0;
          ref_negate_q <= 1'b0;
        end
        2'd1: begin
          ref_magnitude_i <= wave_far;
          ref_magnitude_q <= wave_near;
          ref_negate_i <= 1'b1;
          ref_negate_q <= 1'b0;
        end
        2'd2: begin
          ref_magnitude_i <= wave_near;
          ref_magnitude_q <= wave_far;
          ref_negate_i <= 1'b1;
          ref_negate_q <= 1'b1;
        end
        default: begin
          ref_magnitude_i <= wave_far;
          ref_magnitude_q <= wave_near;
          ref_negate_i <= 1'b0;
          ref_negate_q <= 1'b1;
        end
      endcase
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
      assert (!((init || setup) && state != IDLE))
      else $error("reference generator set up while busy");
      assert (!(state == LOAD && quotient_value[19:12] != '0))
      else $error("root step does not fit N_ZC");
      assert (!(state == ROOT && !quotient_busy && quotient_remainder[12:5] != '0))
      else $error("cell identity remainder out of range");
    end
  end
`endif

endmodule
