module lane_estimator
  import ulc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                cfg_lte,
  input  logic [9:0]          cfg_cell_id,
  input  logic [PRB_W-1:0]    cfg_n_prb,
  input  logic                start,
  input  logic [SLOT_W-1:0]   slot,
  input  logic [SYMBOL_W-1:0] dmrs_symbol,
  input  logic [4:0]          section_count,
  output logic [3:0]          section_index,
  input  logic [PRB_W-1:0]    section_first_prb,
  input  logic [PRB_W-1:0]    section_prb_count,
  input  logic                section_two_ports,
  input  logic [3:0]          section_shift,
  output logic                word_req,
  output logic                word_stream,
  output logic [PRB_W-1:0]    word_prb,
  output logic                word_half,
  input  logic                word_grant,
  input  logic                word_valid,
  input  logic [111:0]        word_data,
  input  logic                word_stale,
  output logic                update_valid,
  output logic [PRB_W-1:0]    update_prb,
  output logic [LOG_W-1:0]    update_lp,
  output logic [LOG_W-1:0]    update_ln,
  input  logic                update_ready,
  output logic                idle,
  output logic                done,
  // the lane fixes this port name, and verilator only renames it inside its model
  // verilator lint_off SYMRSVDWORD
  output logic                abort
  // verilator lint_on SYMRSVDWORD
);

  localparam int SLOTS = 4;
  localparam int QUEUE = 4;
  // every stream sum is below 2**27, so carries dropped above bit 26 in carry-save form never matter
  localparam int SUM_W = 27;
  localparam int TOTAL_W = 58;

  typedef enum logic [2:0] {
    IDLE,
    PREPARE,
    LOAD,
    CHECK,
    LAUNCH,
    RUN,
    FINISH,
    DRAIN
  } state_t;

  state_t state;
  logic   datapath_enable;
  logic   datapath_clk;

  // section list walk
  logic [4:0]       section_total;
  logic [4:0]       section_number;
  logic [PRB_W-1:0] first_prb;
  logic [PRB_W-1:0] prb_count;
  logic             two_ports;
  logic [3:0]       shift;
  logic [PRB_W:0]   section_end;
  logic             section_usable;
  logic [PRB_W-1:0] last_prb;

  // word slots and result queue
  logic [111:0]     slot_data [SLOTS];
  logic [SLOTS-1:0] slot_filled;
  logic [1:0]       fill_pointer;
  logic [1:0]       pop_pointer;
  logic [2:0]       allocated;
  logic [2:0]       outstanding;

  logic [PRB_W-1:0] queue_prb [QUEUE];
  logic [LOG_W-1:0] queue_lp [QUEUE];
  logic [LOG_W-1:0] queue_ln [QUEUE];
  logic [QUEUE-1:0] queue_done;
  logic [1:0]       queue_head;
  logic [1:0]       queue_tail;
  logic [1:0]       queue_result;
  logic [2:0]       queue_count;

  // request and issue walkers
  logic             request_more;
  logic [PRB_W-1:0] request_prb;
  logic [1:0]       request_word;
  logic             request_load;
  logic             request_taken;

  logic [PRB_W-1:0] issue_prb;
  logic [1:0]       issue_word;
  logic [2:0]       issue_element;
  logic [2:0]       element_last;
  logic             issue_ready;
  logic             issue;
  logic             issue_word_end;
  logic             issue_stream_first;
  logic             issue_stream_last;
  logic             issue_prb_first;
  logic             issue_section_end;
  logic [2:0]       issue_position;
  logic [143:0]     head_data;
  logic [17:0]      head_element;

  logic             stale;
  logic             pop;
  logic             update_taken;
  logic             result_write;
  logic             result_noise;
  logic [LOG_W-1:0] result_log;

  logic             ref_ready;
  logic             ref_negate_i;
  logic             ref_negate_q;
  logic [7:0]       ref_magnitude_i;
  logic [7:0]       ref_magnitude_q;

  assign section_index = section_number[3:0];
  assign idle = state == IDLE;
  assign stale = word_valid && word_stale && state != IDLE && state != DRAIN;
  assign update_taken = update_valid && update_ready;

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      section_total <= '0;
      section_number <= '0;
      done <= 1'b0;
      abort <= 1'b0;
    end else begin
      done <= 1'b0;
      abort <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            section_total <= section_count;
            section_number <= '0;
            state <= section_count == 5'd0 ? FINISH : PREPARE;
          end
        end

        PREPARE: begin
          if (ref_ready) begin
            state <= LOAD;
          end
        end

        LOAD: begin
          state <= CHECK;
        end

        CHECK: begin
          state <= LAUNCH;
        end

        LAUNCH: begin
          if (section_usable) begin
            state <= RUN;
          end else if (section_number + 5'd1 == section_total) begin
            state <= FINISH;
          end else begin
            section_number <= section_number + 5'd1;
            state <= LOAD;
          end
        end

        RUN: begin
          if (issue && issue_section_end) begin
            if (section_number + 5'd1 == section_total) begin
              state <= FINISH;
            end else begin
              section_number <= section_number + 5'd1;
              state <= LOAD;
            end
          end
        end

        FINISH: begin
          if (queue_count == 3'd0) begin
            done <= 1'b1;
            state <= IDLE;
          end
        end

        DRAIN: begin
          if (!word_req && outstanding == 3'd0 && ref_ready) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      if (stale) begin
        abort <= 1'b1;
        state <= DRAIN;
      end
    end
  end

  // section parameters, clipped to the carrier
  always_ff @(posedge datapath_clk) begin
    if (state == LOAD) begin
      first_prb <= section_first_prb;
      prb_count <= section_prb_count;
      two_ports <= section_two_ports;
      shift <= section_shift;
    end
    if (state == CHECK) begin
      section_end <= {1'b0, first_prb} + {1'b0, prb_count};
      section_usable <= prb_count != '0 && first_prb < cfg_n_prb
                      && (!cfg_lte || (prb_count >= 9'd3 && prb_count <= 9'(MAX_PRB)));
    end
    if (state == LAUNCH) begin
      last_prb <= section_end > {1'b0, cfg_n_prb} ? cfg_n_prb - 1'b1 : section_end[PRB_W-1:0] - 1'b1;
    end
  end

  // word requests, at most SLOTS words between request and last use
  assign request_taken = word_req && word_grant;
  assign request_load = state == RUN && request_more && (!word_req || word_grant) && allocated < 3'(SLOTS);

  always_ff @(posedge datapath_clk) begin
    if (!rst_n) begin
      word_req <= 1'b0;
      request_more <= 1'b0;
    end else begin
      if (request_load) begin
        word_req <= 1'b1;
      end else if (request_taken) begin
        word_req <= 1'b0;
      end
      if (state == LAUNCH) begin
        request_more <= section_usable;
      end else if (stale) begin
        request_more <= 1'b0;
      end else if (request_load && request_word == 2'd3 && request_prb == last_prb) begin
        request_more <= 1'b0;
      end
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (state == LAUNCH) begin
      request_prb <= first_prb;
      request_word <= '0;
    end else if (request_load) begin
      request_word <= request_word + 1'b1;
      if (request_word == 2'd3) begin
        request_prb <= request_prb + 1'b1;
      end
    end
    if (request_load) begin
      word_stream <= request_word[1];
      word_half <= request_word[0];
      word_prb <= request_prb;
    end
  end

  // returned words
  always_ff @(posedge datapath_clk) begin
    if (!rst_n) begin
      slot_filled <= '0;
      fill_pointer <= '0;
      pop_pointer <= '0;
      allocated <= '0;
      outstanding <= '0;
    end else begin
      if (state == DRAIN || stale) begin
        slot_filled <= '0;
        fill_pointer <= '0;
        pop_pointer <= '0;
        allocated <= '0;
      end else begin
        if (word_valid) begin
          slot_filled[fill_pointer] <= 1'b1;
          fill_pointer <= fill_pointer + 1'b1;
        end
        if (pop) begin
          slot_filled[pop_pointer] <= 1'b0;
          pop_pointer <= pop_pointer + 1'b1;
        end
        allocated <= allocated + 3'(request_load) - 3'(pop);
      end
      outstanding <= outstanding + 3'(request_taken) - 3'(word_valid);
    end
  end

  // one clock gate per word slot, opened by its fill
  for (genvar index = 0; index < SLOTS; index++) begin : g_slot
    logic         slot_clk;
    logic [111:0] word;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (word_valid && fill_pointer == 2'(index)),
      .test_mode (test_mode),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word <= word_data;
    end

    assign slot_data[index] = word;
  end

  // issue one DMRS RE a cycle
  assign head_data = {32'd0, slot_data[pop_pointer]};
  assign element_last = cfg_lte ? 3'd5 : 3'd2;
  assign issue_position = cfg_lte ? issue_element : {issue_element[1:0], shift[0]};
  assign head_element = head_data[18*issue_position +: 18];
  assign issue_word_end = issue_element == element_last;
  assign issue_stream_first = !issue_word[0] && issue_element == 3'd0;
  assign issue_stream_last = issue_word[0] && issue_word_end;
  assign issue_prb_first = issue_word == 2'd0 && issue_element == 3'd0;
  assign issue_section_end = issue_word == 2'd3 && issue_word_end && issue_prb == last_prb;
  assign issue_ready = state == RUN && slot_filled[pop_pointer] && ref_ready
                    && (!issue_prb_first || queue_count < 3'(QUEUE));
  assign issue = issue_ready && !stale;
  assign pop = issue && issue_word_end;

  always_ff @(posedge datapath_clk) begin
    if (state == LAUNCH) begin
      issue_prb <= first_prb;
      issue_word <= '0;
      issue_element <= '0;
    end else if (issue) begin
      if (issue_word_end) begin
        issue_element <= '0;
        issue_word <= issue_word + 1'b1;
        if (issue_word == 2'd3) begin
          issue_prb <= issue_prb + 1'b1;
        end
      end else begin
        issue_element <= issue_element + 1'b1;
      end
    end
  end

  lane_refgen u_refgen (
    .clk             (datapath_clk),
    .rst_n           (rst_n),
    .cfg_lte         (cfg_lte),
    .cfg_cell_id     (cfg_cell_id),
    .init            (state == IDLE && start && section_count != 5'd0),
    .init_slot       (slot),
    .init_symbol     (dmrs_symbol),
    .setup           (state == LAUNCH && section_usable),
    .setup_first_prb (first_prb),
    .setup_prb_count (prb_count),
    .setup_shift     (shift),
    .ready           (ref_ready),
    .issue           (issue),
    .issue_index     (issue_word[0] ? issue_element + 3'd3 : issue_element),
    .issue_save      (issue_stream_first && !issue_word[1]),
    .issue_rewind    (issue_stream_last && !issue_word[1]),
    .issue_prb_end   (issue_stream_last && issue_word[1]),
    .ref_negate_i    (ref_negate_i),
    .ref_negate_q    (ref_negate_q),
    .ref_magnitude_i (ref_magnitude_i),
    .ref_magnitude_q (ref_magnitude_q)
  );

  // RE and its flags, delayed to meet the reference
  typedef struct packed {
    logic       first;
    logic       last;
    logic       stream;
    logic       two_ports;
    logic [3:0] exponent;
  } tag_t;

  tag_t              tag1;
  tag_t              tag2;
  tag_t              tag3;
  tag_t              tag4;
  tag_t              tag5;
  logic              valid1;
  logic              valid2;
  logic              valid3;
  logic              valid4;
  logic              valid5;
  logic signed [8:0] sample1_i;
  logic signed [8:0] sample1_q;
  logic signed [8:0] sample2_i;
  logic signed [8:0] sample2_q;
  logic signed [8:0] sample3_i;
  logic signed [8:0] sample3_q;
  logic              flush;

  assign flush = state == DRAIN || stale;

  always_ff @(posedge datapath_clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      valid5 <= 1'b0;
    end else begin
      valid1 <= issue;
      valid2 <= valid1 && !flush;
      valid3 <= valid2 && !flush;
      valid4 <= valid3 && !flush;
      valid5 <= valid4 && !flush;
    end
  end

  always_ff @(posedge datapath_clk) begin
    tag1 <= '{
      first: issue_stream_first,
      last: issue_stream_last,
      stream: issue_word[1],
      two_ports: two_ports,
      exponent: head_data[111:108]
    };
    sample1_i <= head_element[8:0];
    sample1_q <= head_element[17:9];

    tag2 <= tag1;
    sample2_i <= sample1_i;
    sample2_q <= sample1_q;

    tag3 <= tag2;
    sample3_i <= sample2_i;
    sample3_q <= sample2_q;

    tag4 <= tag3;

    tag5 <= tag4;
  end

  // y times the magnitudes of the reference
  logic signed [17:0] product_ii;
  logic signed [17:0] product_qq;
  logic signed [17:0] product_qi;
  logic signed [17:0] product_iq;
  logic               negate_i;
  logic               negate_q;
  logic signed [8:0]  magnitude_i;
  logic signed [8:0]  magnitude_q;
  logic signed [17:0] full_ii;
  logic signed [17:0] full_qq;
  logic signed [17:0] full_qi;
  logic signed [17:0] full_iq;

  assign magnitude_i = $signed({1'b0, ref_magnitude_i});
  assign magnitude_q = $signed({1'b0, ref_magnitude_q});
  assign full_ii = sample3_i * magnitude_i;
  assign full_qq = sample3_q * magnitude_q;
  assign full_qi = sample3_q * magnitude_i;
  assign full_iq = sample3_i * magnitude_q;

  always_ff @(posedge datapath_clk) begin
    product_ii <= full_ii;
    product_qq <= full_qq;
    product_qi <= full_qi;
    product_iq <= full_iq;
    negate_i <= ref_negate_i;
    negate_q <= ref_negate_q;
  end

  // least-squares estimate h = y * conj(r)
  logic [17:0]        term_ii;
  logic [17:0]        term_qq;
  logic [17:0]        term_qi;
  logic [17:0]        term_iq;
  logic signed [17:0] estimate_sum_i;
  logic signed [17:0] estimate_sum_q;
  logic signed [10:0] estimate_i;
  logic signed [10:0] estimate_q;

  assign term_ii = negate_i ? ~product_ii : product_ii;
  assign term_qq = negate_q ? ~product_qq : product_qq;
  assign term_qi = negate_i ? ~product_qi : product_qi;
  assign term_iq = negate_q ? product_iq : ~product_iq;
  assign estimate_sum_i = $signed(term_ii + term_qq + 18'(negate_i) + 18'(negate_q));
  assign estimate_sum_q = $signed(term_qi + term_iq + 18'(negate_i) + 18'(!negate_q));

  always_ff @(posedge datapath_clk) begin
    if (cfg_lte) begin
      estimate_i <= 11'($signed(estimate_sum_i[17:8]));
      estimate_q <= 11'($signed(estimate_sum_q[17:8]));
    end else begin
      estimate_i <= estimate_sum_i[10:0];
      estimate_q <= estimate_sum_q[10:0];
    end
  end

  // despreading: a = h[2k] + h[2k+1] now, b = h[2k] - h[2k+1] on the next cycle
  logic               odd;
  logic               pair_first;
  logic signed [10:0] even_i;
  logic signed [10:0] even_q;
  logic               held;
  logic signed [11:0] held_i;
  logic signed [11:0] held_q;
  logic               held_last;
  logic               held_delta;
  logic               held_stream;
  logic [3:0]         held_exponent;
  logic               odd_now;

  logic               spread_valid;
  logic               spread_kind;
  logic               spread_first;
  logic               spread_delta;
  logic               spread_last;
  logic               spread_stream;
  logic [3:0]         spread_exponent;
  logic signed [11:0] spread_i;
  logic signed [11:0] spread_q;

  assign odd_now = odd && !tag5.first;

  always_ff @(posedge datapath_clk) begin
    if (!rst_n) begin
      held <= 1'b0;
      spread_valid <= 1'b0;
      odd <= 1'b0;
    end else if (flush) begin
      held <= 1'b0;
      spread_valid <= 1'b0;
      odd <= 1'b0;
    end else begin
      spread_valid <= 1'b0;
      if (valid5 && !tag5.two_ports) begin
        spread_valid <= 1'b1;
      end else if (valid5 && odd_now) begin
        spread_valid <= 1'b1;
        held <= 1'b1;
        odd <= 1'b0;
      end else begin
        if (valid5) begin
          odd <= 1'b1;
        end
        if (held) begin
          spread_valid <= 1'b1;
          held <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (valid5 && !tag5.two_ports) begin
      spread_i <= 12'(estimate_i);
      spread_q <= 12'(estimate_q);
      spread_kind <= 1'b0;
      spread_first <= tag5.first;
      spread_delta <= !tag5.first;
      spread_last <= tag5.last;
      spread_stream <= tag5.stream;
      spread_exponent <= tag5.exponent;
    end else if (valid5 && odd_now) begin
      spread_i <= 12'(even_i) + 12'(estimate_i);
      spread_q <= 12'(even_q) + 12'(estimate_q);
      spread_kind <= 1'b0;
      spread_first <= pair_first;
      spread_delta <= !pair_first;
      spread_last <= 1'b0;
      spread_stream <= tag5.stream;
      spread_exponent <= tag5.exponent;
      held_i <= 12'(even_i) - 12'(estimate_i);
      held_q <= 12'(even_q) - 12'(estimate_q);
      held_last <= tag5.last;
      held_delta <= !pair_first;
      held_stream <= tag5.stream;
      held_exponent <= tag5.exponent;
    end else begin
      spread_i <= held_i;
      spread_q <= held_q;
      spread_kind <= 1'b1;
      spread_first <= 1'b0;
      spread_delta <= held_delta;
      spread_last <= held_last;
      spread_stream <= held_stream;
      spread_exponent <= held_exponent;
    end
    if (valid5 && !odd_now) begin
      even_i <= estimate_i;
      even_q <= estimate_q;
      pair_first <= tag5.first;
    end
  end

  // differences of neighbours of one kind
  logic signed [11:0] previous_i [2];
  logic signed [11:0] previous_q [2];
  logic               delta_valid;
  logic               delta_first;
  logic               delta_last;
  logic               delta_stream;
  logic [3:0]         delta_exponent;
  logic signed [12:0] value_i;
  logic signed [12:0] value_q;
  logic signed [12:0] delta_i;
  logic signed [12:0] delta_q;

  always_ff @(posedge datapath_clk) begin
    if (!rst_n) begin
      delta_valid <= 1'b0;
    end else begin
      delta_valid <= spread_valid && !flush;
    end
  end

  always_ff @(posedge datapath_clk) begin
    delta_first <= spread_first;
    delta_last <= spread_last;
    delta_stream <= spread_stream;
    delta_exponent <= spread_exponent;
    value_i <= 13'(spread_i);
    value_q <= 13'(spread_q);
    if (spread_delta) begin
      delta_i <= 13'(spread_i) - 13'(previous_i[spread_kind]);
      delta_q <= 13'(spread_q) - 13'(previous_q[spread_kind]);
    end else begin
      delta_i <= '0;
      delta_q <= '0;
    end
    if (spread_valid) begin
      previous_i[spread_kind] <= spread_i;
      previous_q[spread_kind] <= spread_q;
    end
  end

  // squares in carry-save form
  logic [SUM_W-1:0] square_sum [4];
  logic [SUM_W-1:0] square_carry [4];
  logic [SUM_W-1:0] squared_sum [4];
  logic [SUM_W-1:0] squared_carry [4];
  logic             squared_valid;
  logic             squared_first;
  logic             squared_last;
  logic             squared_stream;
  logic [3:0]       squared_exponent;

  lane_squarer u_square_value_i (
    .value (value_i),
    .sum   (square_sum[0]),
    .carry (square_carry[0])
  );

  lane_squarer u_square_value_q (
    .value (value_q),
    .sum   (square_sum[1]),
    .carry (square_carry[1])
  );

  lane_squarer u_square_delta_i (
    .value (delta_i),
    .sum   (square_sum[2]),
    .carry (square_carry[2])
  );

  lane_squarer u_square_delta_q (
    .value (delta_q),
    .sum   (square_sum[3]),
    .carry (square_carry[3])
  );

  always_ff @(posedge datapath_clk) begin
    if (!rst_n) begin
      squared_valid <= 1'b0;
    end else begin
      squared_valid <= delta_valid && !flush;
    end
  end

  always_ff @(posedge datapath_clk) begin
    squared_sum <= square_sum;
    squared_carry <= square_carry;
    squared_first <= delta_first;
    squared_last <= delta_last;
    squared_stream <= delta_stream;
    squared_exponent <= delta_exponent;
  end

  // power and noise sums of one stream, kept in carry-save form
  function automatic logic [SUM_W-1:0] majority(input logic [SUM_W-1:0] a, input logic [SUM_W-1:0] b,
                                                input logic [SUM_W-1:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  function automatic logic [2*SUM_W-1:0] compress(input logic [SUM_W-1:0] a, input logic [SUM_W-1:0] b,
                                                  input logic [SUM_W-1:0] c, input logic [SUM_W-1:0] d,
                                                  input logic [SUM_W-1:0] e, input logic [SUM_W-1:0] f);
    logic [SUM_W-1:0] sum1;
    logic [SUM_W-1:0] carry1;
    logic [SUM_W-1:0] sum2;
    logic [SUM_W-1:0] carry2;
    logic [SUM_W-1:0] sum3;
    logic [SUM_W-1:0] carry3;
    sum1 = a ^ b ^ c;
    carry1 = majority(a, b, c);
    sum2 = d ^ e ^ f;
    carry2 = majority(d, e, f);
    sum3 = sum1 ^ carry1 ^ sum2;
    carry3 = majority(sum1, carry1, sum2);
    return {sum3 ^ carry3 ^ carry2, majority(sum3, carry3, carry2)};
  endfunction

  logic [SUM_W-1:0] power_sum;
  logic [SUM_W-1:0] power_carry;
  logic [SUM_W-1:0] noise_sum;
  logic [SUM_W-1:0] noise_carry;
  logic [SUM_W-1:0] power_keep [2];
  logic [SUM_W-1:0] noise_keep [2];
  logic [SUM_W-1:0] power_add [4];
  logic [SUM_W-1:0] noise_add [4];
  logic             stream_done;
  logic             stream_number;
  logic [3:0]       stream_exponent;

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      power_keep[n] = '0;
      noise_keep[n] = '0;
    end
    if (!(squared_valid && squared_first)) begin
      power_keep[0] = power_sum;
      power_keep[1] = power_carry;
      noise_keep[0] = noise_sum;
      noise_keep[1] = noise_carry;
    end
    for (int n = 0; n < 4; n++) begin
      power_add[n] = '0;
      noise_add[n] = '0;
    end
    if (squared_valid) begin
      power_add[0] = squared_sum[0];
      power_add[1] = squared_carry[0];
      power_add[2] = squared_sum[1];
      power_add[3] = squared_carry[1];
      noise_add[0] = squared_sum[2];
      noise_add[1] = squared_carry[2];
      noise_add[2] = squared_sum[3];
      noise_add[3] = squared_carry[3];
    end
  end

  always_ff @(posedge datapath_clk) begin
    {power_sum, power_carry} <= compress(power_keep[0], power_keep[1], power_add[0], power_add[1],
                                         power_add[2], power_add[3]);
    {noise_sum, noise_carry} <= compress(noise_keep[0], noise_keep[1], noise_add[0], noise_add[1],
                                         noise_add[2], noise_add[3]);
    stream_number <= squared_stream;
    stream_exponent <= squared_exponent;
  end

  always_ff @(posedge datapath_clk) begin
    if (!rst_n) begin
      stream_done <= 1'b0;
    end else begin
      stream_done <= squared_valid && squared_last && !flush;
    end
  end

  // stream totals
  logic [SUM_W-1:0] power [2];
  logic [SUM_W-1:0] noise [2];
  logic [3:0]       exponent [2];
  logic             pair_power;
  logic             pair_noise;

  for (genvar t = 0; t < 2; t++) begin : g_stream
    logic             stream_clk;
    logic [SUM_W-1:0] power_total;
    logic [SUM_W-1:0] noise_total;
    logic [3:0]       exponent_total;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (stream_done && stream_number == 1'(t)),
      .test_mode (test_mode),
      .gated_clk (stream_clk)
    );

    always_ff @(posedge stream_clk) begin
      power_total <= power_sum + power_carry;
      noise_total <= noise_sum + noise_carry;
      exponent_total <= stream_exponent;
    end

    assign power[t] = power_total;
    assign noise[t] = noise_total;
    assign exponent[t] = exponent_total;
  end

  always_ff @(posedge datapath_clk) begin
    if (!rst_n) begin
      pair_power <= 1'b0;
      pair_noise <= 1'b0;
    end else begin
      pair_power <= stream_done && stream_number && !flush;
      pair_noise <= pair_power && !flush;
    end
  end

  // (x0 << 2*e0) + (x1 << 2*e1), then its log
  logic [SUM_W-1:0]   chosen [2];
  logic [TOTAL_W-2:0] aligned [2];
  logic               aligned_valid;
  logic               aligned_noise;
  logic [TOTAL_W-1:0] total;
  logic               total_valid;
  logic               total_noise;
  logic [13:0]        length_window;
  logic [5:0]         length_top;
  logic               length_nonzero;
  logic               length_valid;
  logic               length_noise;
  logic [63:0]        total_wide;
  logic [7:0]         byte_any;
  logic [2:0]         top_byte;
  logic [7:0]         lead_byte;
  logic [5:0]         next_bits;
  logic [2:0]         below_byte;
  logic [2:0]         top_bit;

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      chosen[t] = pair_noise ? noise[t] : power[t];
    end
  end

  always_ff @(posedge datapath_clk) begin
    for (int t = 0; t < 2; t++) begin
      aligned[t] <= (TOTAL_W-1)'(chosen[t]) << {exponent[t], 1'b0};
    end
    total <= {1'b0, aligned[0]} + {1'b0, aligned[1]};
    length_window <= {lead_byte, next_bits};
    length_top <= {top_byte, top_bit};
    length_nonzero <= |byte_any;
  end

  always_ff @(posedge datapath_clk) begin
    if (!rst_n) begin
      aligned_valid <= 1'b0;
      total_valid <= 1'b0;
      length_valid <= 1'b0;
    end else begin
      aligned_valid <= (pair_power || pair_noise) && !flush;
      total_valid <= aligned_valid && !flush;
      length_valid <= total_valid && !flush;
    end
    aligned_noise <= pair_noise;
    total_noise <= aligned_noise;
    length_noise <= total_noise;
  end

  // leading one, by byte and then by bit, keeping the byte below for the fraction
  assign total_wide = {6'd0, total};

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      byte_any[b] = |total_wide[8*b +: 8];
    end
    top_byte = '0;
    for (int b = 1; b < 8; b++) begin
      if (byte_any[b]) begin
        top_byte = 3'(b);
      end
    end
    lead_byte = total_wide[8*top_byte +: 8];
    below_byte = top_byte - 3'd1;
    next_bits = top_byte == 3'd0 ? 6'd0 : total_wide[8*below_byte+2 +: 6];
    top_bit = '0;
    for (int b = 1; b < 8; b++) begin
      if (lead_byte[b]) begin
        top_bit = 3'(b);
      end
    end
  end

  logic [5:0] fraction;

  assign fraction = 6'(length_window >> length_top[2:0]);
  assign result_log = length_nonzero ? {length_top, fraction} : '0;
  assign result_write = length_valid;
  assign result_noise = length_noise;

  // results in PRB order
  always_ff @(posedge datapath_clk) begin
    if (!rst_n) begin
      queue_done <= '0;
      queue_head <= '0;
      queue_tail <= '0;
      queue_result <= '0;
      queue_count <= '0;
    end else if (flush) begin
      queue_done <= '0;
      queue_head <= '0;
      queue_tail <= '0;
      queue_result <= '0;
      queue_count <= '0;
    end else begin
      if (issue && issue_prb_first) begin
        queue_tail <= queue_tail + 1'b1;
      end
      if (result_write && result_noise) begin
        queue_done[queue_result] <= 1'b1;
        queue_result <= queue_result + 1'b1;
      end
      if (update_taken) begin
        queue_done[queue_head] <= 1'b0;
        queue_head <= queue_head + 1'b1;
      end
      queue_count <= queue_count + 3'(issue && issue_prb_first) - 3'(update_taken);
    end
  end

  // three clock gates per entry, for its PRB, power and noise
  for (genvar index = 0; index < QUEUE; index++) begin : g_queue
    logic             prb_clk;
    logic             lp_clk;
    logic             ln_clk;
    logic [PRB_W-1:0] prb;
    logic [LOG_W-1:0] lp;
    logic [LOG_W-1:0] ln;

    clock_gate u_prb_gate (
      .clk       (clk),
      .enable    (issue && issue_prb_first && queue_tail == 2'(index)),
      .test_mode (test_mode),
      .gated_clk (prb_clk)
    );

    clock_gate u_lp_gate (
      .clk       (clk),
      .enable    (result_write && !result_noise && queue_result == 2'(index)),
      .test_mode (test_mode),
      .gated_clk (lp_clk)
    );

    clock_gate u_ln_gate (
      .clk       (clk),
      .enable    (result_write && result_noise && queue_result == 2'(index)),
      .test_mode (test_mode),
      .gated_clk (ln_clk)
    );

    always_ff @(posedge prb_clk) begin
      prb <= issue_prb;
    end

    always_ff @(posedge lp_clk) begin
      lp <= result_log;
    end

    always_ff @(posedge ln_clk) begin
      ln <= result_log;
    end

    assign queue_prb[index] = prb;
    assign queue_lp[index] = lp;
    assign queue_ln[index] = ln;
  end

  assign update_valid = queue_done[queue_head];
  assign update_prb = queue_prb[queue_head];
  assign update_lp = queue_lp[queue_head];
  assign update_ln = queue_ln[queue_head];

  // clock of the datapath and the reference generator
  // The gate is open from start until every gated register has come to rest: the run itself, steps
  // of the reference generator, words still in flight, results still in the pipeline or the queue,
  // and the reset. Only the control registers, which must see start, stay on the free clock.
  logic pipeline_busy;

  assign pipeline_busy = valid1 || valid2 || valid3 || valid4 || valid5 || held || spread_valid || delta_valid
                       || squared_valid || stream_done || pair_power || pair_noise || aligned_valid || total_valid
                       || length_valid;
  assign datapath_enable = !rst_n || start || state != IDLE || !ref_ready || word_req || outstanding != 3'd0
                         || queue_count != 3'd0 || pipeline_busy;

  clock_gate u_datapath_gate (
    .clk       (clk),
    .enable    (datapath_enable),
    .test_mode (test_mode),
    .gated_clk (datapath_clk)
  );

`ifndef SYNTHESIS
  // protocol checks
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
      assert (!(start && state != IDLE))
      else $error("estimator started while busy");
      assert (!(word_valid && outstanding == 3'd0))
      else $error("buffer word returned without a request");
      assert (!(valid5 && tag5.two_ports && odd_now && held))
      else $error("despread pair overlaps a pending difference");
      assert (!(valid5 && !tag5.two_ports && held))
      else $error("one-port RE while a despread value is pending");
    end
  end
`endif

endmodule
