`timescale 1ns / 1ps

module ulc_tb;

  localparam int LANES = 8;
  localparam int SCRIPT_WORDS = 1 << 13;
  localparam int EVENT_WORDS = 1 << 16;
  localparam int LANE_WORDS = 1 << 19;
  localparam int EXPECT_WORDS = 1 << 19;
  localparam int EVENTS = 4096;
  localparam logic [31:0] NEVER = 32'hffff_ffff;

  // script commands
  localparam logic [7:0] C_END = 8'h00;
  localparam logic [7:0] C_WRITE = 8'h01;
  localparam logic [7:0] C_WRITE_ERR = 8'h02;
  localparam logic [7:0] C_READ = 8'h03;
  localparam logic [7:0] C_READ_ERR = 8'h04;
  localparam logic [7:0] C_POLL = 8'h05;
  localparam logic [7:0] C_WAIT_CLK = 8'h06;
  localparam logic [7:0] C_RESET = 8'h07;
  localparam logic [7:0] C_WAIT_READY = 8'h08;
  localparam logic [7:0] C_GO = 8'h09;
  localparam logic [7:0] C_WAIT_EXPECT = 8'h0a;
  localparam logic [7:0] C_ABORT = 8'h0b;
  localparam logic [7:0] C_WAIT_QUIET = 8'h0d;
  localparam logic [7:0] C_DU_READY = 8'h0e;
  localparam logic [7:0] C_FIGURE = 8'h0f;
  localparam logic [7:0] C_WAIT_DONE = 8'h10;
  localparam logic [7:0] C_WATCHDOG = 8'h11;
  localparam logic [7:0] C_READ_NZ = 8'h12;
  localparam logic [7:0] C_SAY = 8'h13;
  localparam logic [7:0] C_WAIT_PCLK = 8'h14;
  localparam logic [7:0] C_NOT_READY = 8'h15;
  localparam logic [7:0] C_CUT = 8'h16;
  localparam logic [7:0] C_INTERRUPT = 8'h17;
  localparam logic [7:0] C_HOLD = 8'h18;

  // output checking after an abort
  localparam logic [1:0] A_IGNORE = 2'd0;
  localparam logic [1:0] A_CUT = 2'd1;
  localparam logic [1:0] A_GO_ON = 2'd2;

  // lane operations
  localparam logic [3:0] OP_END = 4'h0;
  localparam logic [3:0] OP_EVENT = 4'h1;
  localparam logic [3:0] OP_RE = 4'h2;
  localparam logic [3:0] OP_RUN = 4'h3;
  localparam logic [3:0] OP_IDLE = 4'h4;
  localparam logic [3:0] OP_PAIR = 4'h5;

  // lane driver states
  localparam logic [2:0] L_FETCH = 3'd0;
  localparam logic [2:0] L_RELEASE = 3'd1;
  localparam logic [2:0] L_PAIR = 3'd2;
  localparam logic [2:0] L_RUN = 3'd3;
  localparam logic [2:0] L_IDLE = 3'd4;
  localparam logic [2:0] L_END = 3'd5;

  // timeline states
  localparam logic [2:0] T_PAUSED = 3'd0;
  localparam logic [2:0] T_HOLD = 3'd1;
  localparam logic [2:0] T_ALLOC = 3'd2;
  localparam logic [2:0] T_GATE = 3'd3;
  localparam logic [2:0] T_FINISHED = 3'd4;
  localparam logic [2:0] T_STROBES = 3'd5;

  // dut ports
  logic         clk;
  logic         rst_n;
  logic [7:0]   ru_valid;
  logic [7:0]   ru_ready;
  logic [255:0] ru_data;
  logic [63:0]  ru_tag;
  logic         alloc_valid;
  logic         alloc_ready;
  logic [63:0]  alloc_data;
  logic         strobe_slot;
  logic         strobe_symbol;
  logic         du_valid;
  logic         du_ready;
  logic [31:0]  du_data;
  logic [7:0]   du_tag;
  logic         pclk;
  logic         presetn;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  ulc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ru_valid      (ru_valid),
    .ru_ready      (ru_ready),
    .ru_data       (ru_data),
    .ru_tag        (ru_tag),
    .alloc_valid   (alloc_valid),
    .alloc_ready   (alloc_ready),
    .alloc_data    (alloc_data),
    .strobe_slot   (strobe_slot),
    .strobe_symbol (strobe_symbol),
    .du_valid      (du_valid),
    .du_ready      (du_ready),
    .du_data       (du_data),
    .du_tag        (du_tag),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run selection
  string test_name;
  string vector_dir;
  int unsigned seed;
  logic dump;
  real period_ns;
  real pclk_phase_ns;

  logic [63:0] script_mem [SCRIPT_WORDS];
  logic [63:0] event_mem [EVENT_WORDS];
  logic [63:0] lane_mem [LANE_WORDS];
  logic [63:0] expect_mem [EXPECT_WORDS];

  int errors;
  logic [31:0] cycle = 32'd0;
  logic [31:0] script_progress = 32'd0;
  logic [31:0] lane_progress = 32'd0;
  logic [31:0] timeline_progress = 32'd0;
  logic [31:0] du_progress = 32'd0;
  logic [31:0] watchdog_limit = 32'd200000;
  logic finished = 1'b0;

  task automatic fail(input string text);
    $display("BENCH FAIL %s (cycle %0d, %0t)", text, cycle, $time);
    $error("bench failure");
    $finish;
  endtask

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    if (!$value$plusargs("vectors=%s", vector_dir)) vector_dir = "build/vectors";
    dump = $test$plusargs("dump");
    pclk_phase_ns = 3.3 + 0.37 * real'(seed % 17);
    $display("run %s seed %0d clk %0.3f ns pclk phase %0.2f ns", test_name, seed, period_ns, pclk_phase_ns);
    $readmemh({vector_dir, "/", test_name, "/script.hex"}, script_mem);
    $readmemh({vector_dir, "/", test_name, "/events.hex"}, event_mem);
    $readmemh({vector_dir, "/", test_name, "/lanes.hex"}, lane_mem);
    $readmemh({vector_dir, "/", test_name, "/expect.hex"}, expect_mem);
    if (script_mem[0] === 64'bx || script_mem[0] == 64'd0) begin
      $display("BENCH FAIL no script for run %s under %s", test_name, vector_dir);
      $finish;
    end
  end

  // clocks
  initial begin
    clk = 1'b0;
    #(period_ns);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #(pclk_phase_ns);
    forever #5.0 pclk = ~pclk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // timeline and checker state
  logic [31:0] release_cycle [EVENTS];
  logic [11:0] lane_position [LANES];
  logic [2:0] lane_state [LANES];
  logic [31:0] expect_index;
  logic ignore_output;
  logic [31:0] du_count;
  logic [31:0] last_du_cycle;

  // script controls, written by the script process only
  int go_count;
  int go_used;
  logic abort_request;
  logic [1:0] abort_check;
  logic [11:0] abort_event;
  logic [31:0] abort_expect;
  logic [11:0] strobe_until;
  int hold_count;
  logic [7:0] hold_tag;
  logic [7:0] hold_ready;
  logic hold_alloc;
  int hold_words;
  logic [7:0] du_stall_rate;
  logic probe_active;

  logic [11:0] timeline_event;
  logic [2:0] timeline_state;

  // lane drivers
  logic [7:0]  lane_valid;
  logic [31:0] lane_data [LANES];
  logic [7:0]  lane_tag [LANES];
  logic [18:0] lane_ptr [LANES];
  logic [11:0] lane_wait_event [LANES];
  logic [15:0] lane_delay [LANES];
  logic [31:0] lane_until [LANES];
  logic [31:0] lane_random [LANES];
  logic [31:0] lane_timing [LANES];
  logic [63:0] lane_op [LANES];
  logic [12:0] lane_left [LANES];
  logic [3:0]  lane_re [LANES];
  logic [3:0]  lane_exp [LANES];
  logic [31:0] lane_sent [LANES];
  logic [31:0] lane_second [LANES];
  logic [7:0] drive_valid;
  logic [255:0] drive_data;
  logic [63:0] drive_tag;
  logic [31:0] ru_noise;

  function automatic logic [31:0] data_re(input int lane);
    logic [63:0] op;
    logic [3:0] bits;
    logic [3:0] exp_mask;
    logic signed [8:0] raw_i;
    logic signed [8:0] raw_q;
    logic signed [8:0] value_i;
    logic signed [8:0] value_q;
    logic [31:0] word;
    op = lane_op[lane];
    bits = op[46:43];
    exp_mask = 4'((5'd1 << op[38:36]) - 5'd1);
    if (lane_re[lane] == 4'd0) begin
      lane_random[lane] = xorshift(lane_random[lane]);
      lane_exp[lane] = op[42:39] + (lane_random[lane][3:0] & exp_mask);
    end
    lane_random[lane] = xorshift(lane_random[lane]);
    raw_i = lane_random[lane][8:0];
    raw_q = lane_random[lane][17:9];
    value_i = raw_i >>> (4'd9 - bits);
    value_q = raw_q >>> (4'd9 - bits);
    word = {9'd0, op[51], lane_exp[lane], value_q, value_i};
    if (op[50]) word[31:23] = lane_timing[lane][24:16];
    lane_re[lane] = (lane_re[lane] == 4'd11) ? 4'd0 : lane_re[lane] + 4'd1;
    return word;
  endfunction

  task automatic lane_step(input int lane);
    logic [63:0] op;
    logic presented;
    presented = 1'b0;
    lane_timing[lane] = xorshift(lane_timing[lane]);
    for (int step = 0; step < 6 && !presented; step++) begin
      case (lane_state[lane])
        L_FETCH: begin
          op = lane_mem[lane_ptr[lane]];
          lane_ptr[lane] = lane_ptr[lane] + 19'd1;
          case (op[63:60])
            OP_EVENT: begin
              lane_position[lane] = op[43:32];
              lane_wait_event[lane] = op[43:32];
              lane_delay[lane] = op[59:44];
              if (op[31:0] != 32'd0) lane_random[lane] = op[31:0];
              lane_state[lane] = L_RELEASE;
            end
            OP_RE: begin
              lane_data[lane] = op[31:0];
              lane_tag[lane] = op[47:40];
              presented = 1'b1;
            end
            OP_PAIR: begin
              lane_data[lane] = {9'd0, op[22:0]};
              lane_second[lane] = {9'd0, op[45:23]};
              lane_tag[lane] = op[59:52];
              lane_state[lane] = L_PAIR;
              presented = 1'b1;
            end
            OP_RUN: begin
              lane_op[lane] = op;
              lane_left[lane] = op[12:0];
              lane_re[lane] = 4'd0;
              lane_tag[lane] = op[59:52];
              lane_state[lane] = L_RUN;
            end
            OP_IDLE: begin
              lane_until[lane] = cycle + op[31:0];
              lane_state[lane] = L_IDLE;
            end
            default: begin
              lane_position[lane] = 12'hfff;
              lane_state[lane] = L_END;
              presented = 1'b1;
              lane_valid[lane] = 1'b0;
            end
          endcase
          if (presented && lane_state[lane] != L_END) lane_valid[lane] = 1'b1;
        end
        L_RELEASE: begin
          if (release_cycle[lane_wait_event[lane]] != NEVER
              && cycle >= release_cycle[lane_wait_event[lane]] + 32'(lane_delay[lane])) begin
            lane_state[lane] = L_FETCH;
          end else begin
            presented = 1'b1;
          end
        end
        L_PAIR: begin
          lane_data[lane] = lane_second[lane];
          lane_valid[lane] = 1'b1;
          lane_state[lane] = L_FETCH;
          presented = 1'b1;
        end
        L_RUN: begin
          if (lane_left[lane] == 13'd0) begin
            lane_state[lane] = L_FETCH;
          end else begin
            presented = 1'b1;
            if (lane_timing[lane][2:0] >= lane_op[lane][49:47]) begin
              lane_data[lane] = data_re(lane);
              lane_valid[lane] = 1'b1;
              lane_left[lane] = lane_left[lane] - 13'd1;
            end
          end
        end
        L_IDLE: begin
          if (cycle >= lane_until[lane]) lane_state[lane] = L_FETCH;
          else presented = 1'b1;
        end
        default: presented = 1'b1;
      endcase
    end
  endtask

  task automatic lane_skip(input int lane, input logic [11:0] event_index);
    logic [63:0] op;
    lane_valid[lane] = 1'b0;
    if (lane_state[lane] == L_END) return;
    if (lane_state[lane] == L_RELEASE && lane_wait_event[lane] >= event_index) return;
    forever begin
      op = lane_mem[lane_ptr[lane]];
      if (op[63:60] == OP_END) begin
        lane_state[lane] = L_FETCH;
        return;
      end
      if (op[63:60] == OP_EVENT && op[43:32] >= event_index) begin
        lane_state[lane] = L_FETCH;
        lane_position[lane] = op[43:32];
        return;
      end
      lane_ptr[lane] = lane_ptr[lane] + 19'd1;
    end
  endtask

  always @(posedge clk) begin
    if (cycle == 32'd0) begin
      ru_noise = 32'h6c8e_9cf5 ^ (seed * 32'd1664525) | 32'd1;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_ptr[lane] = 19'(lane_mem[lane][18:0]);
        lane_state[lane] = L_FETCH;
        lane_position[lane] = 12'd0;
        lane_valid[lane] = 1'b0;
        lane_sent[lane] = 32'd0;
        lane_timing[lane] = 32'h9e37_79b9 ^ (seed * 32'd2654435) ^ (32'(lane) << 20) | 32'd1;
        lane_progress = 32'd0;
        lane_random[lane] = 32'd1;
        lane_data[lane] = 32'd0;
        lane_tag[lane] = 8'd0;
      end
    end else if (abort_request) begin
      for (int lane = 0; lane < LANES; lane++) lane_skip(lane, abort_event);
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (drive_valid[lane] && ru_ready[lane] && !probe_active) begin
          lane_valid[lane] = 1'b0;
          lane_sent[lane] = lane_sent[lane] + 32'd1;
          lane_progress = cycle;
        end
        if (!lane_valid[lane]) lane_step(lane);
      end
    end
    // noise on ru_data and ru_tag while ru_valid is low
    for (int lane = 0; lane < LANES; lane++) begin
      drive_valid[lane] <= lane_valid[lane];
      if (lane_valid[lane]) begin
        drive_data[32 * lane +: 32] <= lane_data[lane];
        drive_tag[8 * lane +: 8] <= lane_tag[lane];
      end else begin
        ru_noise = xorshift(ru_noise);
        drive_data[32 * lane +: 32] <= ru_noise;
        ru_noise = xorshift(ru_noise);
        drive_tag[8 * lane +: 8] <= ru_noise[7:0];
      end
    end
  end

  // probe values override the drivers for one cycle after a reset
  assign ru_valid = probe_active ? 8'hff : drive_valid;
  assign ru_data = probe_active ? {8{32'h0001_2345}} : drive_data;
  assign ru_tag = probe_active ? {8{8'hef}} : drive_tag;

  // allocations and strobes
  logic [15:0] event_base;
  logic [3:0] alloc_sent;
  logic [31:0] last_strobe;
  logic [31:0] last_alloc;
  logic timeline_alloc_valid;
  logic [63:0] timeline_alloc_data;

  logic [31:0] idle_random;
  logic [63:0] idle_alloc_data;

  // noise on alloc_data whenever alloc_valid is low
  always @(posedge clk) begin
    if (cycle == 32'd0) begin
      idle_random = 32'h2545_f491 ^ (seed * 32'd1103515245) | 32'd1;
    end
    idle_random = xorshift(idle_random);
    idle_alloc_data[31:0] <= idle_random;
    idle_random = xorshift(idle_random);
    idle_alloc_data[63:32] <= idle_random;
  end

  assign alloc_valid = probe_active ? 1'b1 : timeline_alloc_valid;
  assign alloc_data = probe_active ? 64'h0000_0000_0400_13ff
                    : timeline_alloc_valid ? timeline_alloc_data : idle_alloc_data;

  function automatic logic lanes_past(input logic [11:0] hold);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_position[lane] <= hold && lane_state[lane] != L_END) return 1'b0;
    end
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    logic [63:0] head;
    logic [31:0] gate;
    strobe_slot <= 1'b0;
    strobe_symbol <= 1'b0;
    if (cycle == 32'd0) begin
      for (int e = 0; e < EVENTS; e++) release_cycle[e] = NEVER;
      timeline_event = 12'd0;
      timeline_state = T_PAUSED;
      go_used = 0;
      timeline_alloc_valid <= 1'b0;
      timeline_alloc_data <= 64'd0;
      last_strobe = 32'd0;
      last_alloc = 32'd0;
      timeline_progress = 32'd0;
    end else if (abort_request) begin
      timeline_alloc_valid <= 1'b0;
      go_used = go_count;
      if (strobe_until > timeline_event) begin
        timeline_state = T_STROBES;
      end else begin
        timeline_event = abort_event;
        timeline_state = T_PAUSED;
      end
    end else begin
      event_base = 16'(timeline_event) * 16'd16;
      head = event_mem[event_base];
      gate = event_mem[event_base + 16'd1][31:0];
      case (timeline_state)
        T_PAUSED: begin
          if (!head[61]) timeline_state = T_FINISHED;
          else if (go_used != go_count) begin
            go_used++;
            timeline_state = T_HOLD;
          end
        end
        T_HOLD: begin
          if (head[55:44] == 12'd0 || lanes_past(head[55:44] - 12'd1)) begin
            alloc_sent = 4'd0;
            timeline_state = T_ALLOC;
          end
        end
        T_ALLOC: begin
          if (timeline_alloc_valid && alloc_ready) begin
            alloc_sent = alloc_sent + 4'd1;
            last_alloc = cycle;
            timeline_progress = cycle;
          end
          if (alloc_sent == head[59:56]) begin
            timeline_alloc_valid <= 1'b0;
            timeline_state = T_GATE;
          end else begin
            // an event may give its strobe with its first word, so that the port takes both at one edge
            if (head[60] && alloc_sent == 4'd0 && !timeline_alloc_valid) begin
              strobe_symbol <= 1'b1;
              strobe_slot <= head[63];
              last_strobe = cycle;
              release_cycle[timeline_event] = cycle + 32'd1;
            end
            timeline_alloc_valid <= 1'b1;
            timeline_alloc_data <= event_mem[event_base + 16'd2 + 16'(alloc_sent)];
          end
        end
        T_GATE: begin
          if (head[60] || ((gate == 32'd0 || expect_index >= gate)
                           && cycle >= last_strobe + 32'(head[39:20])
                           && cycle >= last_alloc + 32'd10)) begin
            if (!head[60]) begin
              strobe_symbol <= 1'b1;
              strobe_slot <= head[63];
              last_strobe = cycle;
              release_cycle[timeline_event] = cycle + 32'd1;
            end
            timeline_event = timeline_event + 12'd1;
            timeline_progress = cycle;
            head = event_mem[16'(timeline_event) * 16'd16];
            if (!head[61]) timeline_state = T_FINISHED;
            else if (head[62]) timeline_state = T_PAUSED;
            else timeline_state = T_HOLD;
          end
        end
        T_STROBES: begin
          // strobes alone carry the top to the end of an interrupted slot
          if (timeline_event >= strobe_until || !head[61]) begin
            timeline_event = abort_event;
            timeline_state = T_PAUSED;
          end else if (cycle >= last_strobe + 32'(head[39:20]) + 32'd24) begin
            strobe_symbol <= 1'b1;
            strobe_slot <= head[63];
            last_strobe = cycle;
            timeline_event = timeline_event + 12'd1;
          end
        end
        default: ;
      endcase
    end
  end

  // du port and checker
  logic [31:0] du_random;
  int mismatches;
  logic at_marker;
  logic [31:0] burst_first;
  logic [31:0] burst_last;
  logic [31:0] burst_count;
  logic [7:0] burst_tag;
  logic burst_open;
  longint figure_res;
  longint figure_cycles;
  int extra_outputs;
  logic resume_pending;
  logic out_of_reset;
  logic [1:0] reset_edges;

  function automatic string re_text(input logic [31:0] word, input logic [7:0] tag);
    return $sformatf("slot %0d symbol %0d stream %0d exp %0d i %0d q %0d reserved %h",
                     tag[7:4], tag[3:0], word[22], word[21:18],
                     $signed(word[8:0]), $signed(word[17:9]), word[31:23]);
  endfunction

  task automatic close_burst();
    if (burst_open) begin
      figure_res += longint'(burst_count);
      figure_cycles += longint'(burst_last - burst_first) + 64'd1;
    end
    burst_open = 1'b0;
  endtask

  always @(posedge clk) begin
    logic [63:0] expected;
    if (cycle == 32'd0) begin
      du_random = 32'h1234_5678 ^ (seed * 32'd747796405) | 32'd1;
      du_ready <= 1'b1;
      expect_index = 32'd0;
      ignore_output = 1'b0;
      du_count = 32'd0;
      mismatches = 0;
      burst_open = 1'b0;
      figure_res = 0;
      figure_cycles = 0;
      extra_outputs = 0;
      last_du_cycle = 32'd0;
      du_progress = 32'd0;
      resume_pending = 1'b0;
      out_of_reset = 1'b0;
      reset_edges = 2'd0;
    end else begin
      // The egress enters reset one edge after rst_n, so the port can still move a word at the first
      // two edges. Such a word belongs to the stream and is compared. From the third edge on, du_valid
      // must be low.
      if (rst_n) reset_edges = 2'd0;
      else if (reset_edges != 2'd3) reset_edges = reset_edges + 2'd1;
      if (du_valid && du_ready && (rst_n || (out_of_reset && reset_edges <= 2'd2))) begin
        du_count = du_count + 32'd1;
        last_du_cycle = cycle;
        du_progress = cycle;
        expected = expect_mem[expect_index[18:0]];
        at_marker = expected[63];
        if (dump) $display("du %0d %0d %h %h", cycle, expect_index, du_tag, du_data);
        if (ignore_output) begin
          close_burst();
        end else if (at_marker) begin
          extra_outputs++;
          if (extra_outputs <= 4) begin
            $display("extra output %0d: got %h tag %h (%s)", du_count, du_data, du_tag, re_text(du_data, du_tag));
          end
          errors++;
        end else begin
          if (du_data !== expected[31:0] || du_tag !== expected[39:32]) begin
            mismatches++;
            errors++;
            if (mismatches <= 10) begin
              $display("mismatch at output %0d (cycle %0d)", expect_index, cycle);
              $display("  expected %h tag %h: %s", expected[31:0], expected[39:32], re_text(expected[31:0], expected[39:32]));
              $display("  got      %h tag %h: %s", du_data, du_tag, re_text(du_data, du_tag));
            end
            if (mismatches == 40) fail("too many mismatches");
          end
          if (!burst_open || burst_tag != du_tag) begin
            close_burst();
            burst_open = 1'b1;
            burst_first = cycle;
            burst_count = 32'd0;
            burst_tag = du_tag;
          end
          burst_last = cycle;
          burst_count = burst_count + 32'd1;
          expect_index = expect_index + 32'd1;
        end
      end
      if (!du_ready) close_burst();
      if (abort_request && abort_check != A_GO_ON) begin
        resume_pending = 1'b1;
        if (abort_check == A_IGNORE) ignore_output = 1'b1;
        close_burst();
      end

      // the next segment is checked from the first output after rst_n
      if (reset_edges == 2'd2 && resume_pending) begin
        expect_index = abort_expect;
        ignore_output = 1'b0;
        resume_pending = 1'b0;
        close_burst();
      end
      if (rst_n) out_of_reset = 1'b1;
      if (du_stall_rate == 8'd0) begin
        du_ready <= 1'b1;
      end else if (du_stall_rate == 8'hff) begin
        du_ready <= 1'b0;
      end else begin
        du_random = xorshift(du_random);
        du_ready <= du_random[7:0] >= du_stall_rate;
      end
    end
  end

  // reset behaviour seen at the ports
  logic [1:0] rst_seen = 2'd0;
  always @(posedge clk) begin
    if (!rst_n) begin
      if (rst_seen != 2'd2) rst_seen <= rst_seen + 2'd1;
      if (rst_seen == 2'd2 && (du_valid || ru_ready != 8'd0 || alloc_ready)) begin
        fail($sformatf("du_valid %b ru_ready %h alloc_ready %b while rst_n is asserted", du_valid, ru_ready, alloc_ready));
      end
    end else begin
      rst_seen <= 2'd0;
    end
  end

  always @(posedge pclk) begin
    if (!presetn && apb_pready && apb_psel) fail("apb_pready high while presetn is asserted");
  end

  // A register change in traffic holds every RU port and the allocation port until the slot's last
  // symbol is sent. The ports that the change leaves ready must be open by that symbol's last word.
  int hold_seen = 0;
  int hold_sent = 0;
  always @(posedge clk) begin
    if (hold_seen != hold_count) begin
      if (hold_sent == 0 && (ru_ready != 8'd0 || alloc_ready)) begin
        fail($sformatf("ru_ready %h alloc_ready %b before symbol %0d of slot %0d is sent", ru_ready, alloc_ready,
                       hold_tag[3:0], hold_tag[7:4]));
      end
      if (du_valid && du_ready && du_tag == hold_tag) begin
        hold_sent++;
        if (hold_sent == hold_words) begin
          if (ru_ready != hold_ready || alloc_ready != hold_alloc) begin
            fail($sformatf("ru_ready %h alloc_ready %b at the last word of slot %0d, expected %h and %b",
                           ru_ready, alloc_ready, hold_tag[7:4], hold_ready, hold_alloc));
          end
          hold_sent = 0;
          hold_seen = hold_count;
        end
      end
    end
  end

  // apb master
  int wait_states;

  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    int waited;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    while (!apb_pready) begin
      @(negedge pclk);
      waited++;
      if (waited > 4000) fail($sformatf("apb access to %h never completed", addr));
    end
    wait_states = waited;
    rdata = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    script_progress = cycle;
  endtask

  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  // reset sequences
  task automatic run_reset(input logic [63:0] command);
    logic [3:0] mode;
    int offset;
    int rst_cycles;
    int preset_cycles;
    logic [31:0] rdata;
    logic error;
    logic [7:0] ready_seen;
    logic alloc_seen;
    mode = command[55:52];
    offset = int'(command[51:40]);
    rst_cycles = int'(command[39:20]);
    preset_cycles = int'(command[19:0]);
    @(posedge pclk);
    repeat (offset) @(posedge clk);
    #(0.3 * period_ns);
    if (mode[0]) rst_n = 1'b0;
    if (mode[1]) presetn = 1'b0;
    // a held rst_n is released in the background while the script goes on
    if (mode[3]) begin
      fork
        begin
          repeat (rst_cycles) @(posedge clk);
          #(0.4 * period_ns);
          rst_n = 1'b1;
        end
      join_none
      script_progress = cycle;
      return;
    end
    fork
      begin
        if (mode[0]) begin
          repeat (rst_cycles) @(posedge clk);
          #(0.4 * period_ns);
          rst_n = 1'b1;
        end
      end
      begin
        if (mode[1]) begin
          repeat (preset_cycles) @(posedge pclk);
          #1.7;
          presetn = 1'b1;
        end
      end
    join
    if (mode[2]) begin
      @(negedge clk);
      probe_active = 1'b1;
      ready_seen = ru_ready;
      alloc_seen = alloc_ready;
      fork
        begin
          @(posedge clk);
          #(0.2 * period_ns);
          probe_active = 1'b0;
          if (mode[0] && (ready_seen != 8'd0 || alloc_seen)) begin
            fail($sformatf("a port is ready in the first cycle after rst_n (ru_ready %h alloc_ready %b)", ready_seen, alloc_seen));
          end
          if (!mode[0] && (ready_seen != 8'd0 || alloc_seen)) begin
            $display("note: probe accepted after presetn (ru_ready %h alloc_ready %b)", ready_seen, alloc_seen);
          end
        end
        begin
          apb_access(1'b0, 12'h024, 32'd0, rdata, error);
          if (error) fail("pslverr on the status read right after reset");
          apb_access(1'b0, 12'h000, 32'd0, rdata, error);
          if (error || rdata != 32'h554c_4302) fail($sformatf("ID read %h right after reset", rdata));
        end
      join
    end
    script_progress = cycle;
  endtask

  logic [12:0] script_ptr;

  // watchdog
  always @(posedge clk) begin
    logic [31:0] latest;
    latest = script_progress;
    if (lane_progress > latest) latest = lane_progress;
    if (timeline_progress > latest) latest = timeline_progress;
    if (du_progress > latest) latest = du_progress;
    if (!finished && cycle - latest > watchdog_limit) begin
      $display("script at word %0d, timeline event %0d state %0d, expected output %0d of stream, %0d outputs seen",
               script_ptr, timeline_event, timeline_state, expect_index, du_count);
      for (int lane = 0; lane < LANES; lane++) begin
        $display("lane %0d state %0d event %0d sent %0d valid %b ready %b",
                 lane, lane_state[lane], lane_position[lane], lane_sent[lane], drive_valid[lane], ru_ready[lane]);
      end
      fail($sformatf("watchdog: no progress for %0d cycles", watchdog_limit));
    end
  end

  // script

  function automatic logic [63:0] next_word();
    logic [63:0] word;
    word = script_mem[script_ptr];
    script_ptr = script_ptr + 13'd1;
    return word;
  endfunction

  initial begin
    logic [63:0] command;
    logic [63:0] extra;
    logic [31:0] rdata;
    logic error;
    logic [11:0] addr;
    int count;
    string text;
    errors = 0;
    finished = 1'b0;
    script_progress = 32'd0;
    go_count = 0;
    watchdog_limit = 32'd200000;
    abort_request = 1'b0;
    abort_check = A_IGNORE;
    hold_count = 0;
    hold_tag = 8'd0;
    hold_ready = 8'd0;
    hold_alloc = 1'b0;
    hold_words = 0;
    abort_event = 12'd0;
    abort_expect = 32'd0;
    strobe_until = 12'd0;
    du_stall_rate = 8'd0;
    probe_active = 1'b0;
    // both resets fall after time zero, so a random start state sees a real edge
    rst_n = 1'b1;
    presetn = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'd0;
    apb_pwdata = 32'd0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'd0;
    script_ptr = 13'd0;
    #0.2;
    rst_n = 1'b0;
    presetn = 1'b0;
    wait_clk(4);

    forever begin
      command = next_word();
      addr = command[43:32];
      case (command[63:56])
        C_END: begin
          if (errors != 0) fail($sformatf("%0d errors", errors));
          for (int lane = 0; lane < LANES; lane++) begin
            $display("lane %0d sent %0d REs", lane, lane_sent[lane]);
          end
          $display("checked %0d outputs", du_count);
          finished = 1'b1;
          $display("BENCH PASS");
          $finish;
        end
        C_WRITE, C_WRITE_ERR: begin
          apb_access(1'b1, addr, command[31:0], rdata, error);
          if (error != (command[63:56] == C_WRITE_ERR)) begin
            fail($sformatf("write of %h to %h: pslverr %b", command[31:0], addr, error));
          end
        end
        C_READ: begin
          extra = next_word();
          apb_access(1'b0, addr, 32'd0, rdata, error);
          if (dump) $display("read %h: %h after %0d wait states", addr, rdata, wait_states);
          if (extra[47:40] != 8'd0 && wait_states > int'(extra[47:40])) begin
            fail($sformatf("status read of %h took %0d wait states, more than %0d", addr, wait_states, extra[47:40]));
          end
          if (error || (rdata & extra[31:0]) != (command[31:0] & extra[31:0])) begin
            fail($sformatf("read of %h gave %h (pslverr %b), expected %h under mask %h",
                           addr, rdata, error, command[31:0], extra[31:0]));
          end
          if (extra[32] && wait_states == 0) begin
            fail($sformatf("status read of %h took no wait state", addr));
          end
        end
        C_READ_ERR: begin
          apb_access(1'b0, addr, 32'd0, rdata, error);
          if (!error) fail($sformatf("read of unmapped %h gave no pslverr", addr));
        end
        C_READ_NZ: begin
          extra = next_word();
          apb_access(1'b0, addr, 32'd0, rdata, error);
          if (error || (rdata & extra[31:0]) == 32'd0) begin
            fail($sformatf("read of %h gave %h, expected a nonzero field under %h", addr, rdata, extra[31:0]));
          end
        end
        C_POLL: begin
          extra = next_word();
          count = 0;
          forever begin
            apb_access(1'b0, addr, 32'd0, rdata, error);
            if ((rdata & extra[31:0]) == command[31:0]) break;
            count++;
            if (count > int'(extra[63:32])) fail($sformatf("register %h stuck at %h", addr, rdata));
          end
        end
        C_WAIT_CLK: wait_clk(int'(command[31:0]));
        C_WAIT_PCLK: repeat (int'(command[31:0])) @(posedge pclk);
        C_RESET: run_reset(command);
        C_WAIT_READY: begin
          count = 0;
          while ((ru_ready & command[7:0]) != command[7:0] || (command[8] && !alloc_ready)) begin
            @(posedge clk);
            count++;
            if (count > int'(command[47:16])) fail($sformatf("ports not ready (ru_ready %h alloc_ready %b)", ru_ready, alloc_ready));
          end
          script_progress = cycle;
        end
        C_NOT_READY: begin
          if (ru_ready != 8'd0 || alloc_ready) fail($sformatf("ports ready (ru_ready %h) with the register file at reset", ru_ready));
        end
        C_GO: go_count++;
        C_WAIT_EXPECT: begin
          while (expect_index < command[31:0]) @(posedge clk);
        end
        C_ABORT, C_CUT, C_INTERRUPT: begin
          @(negedge clk);
          abort_event = command[43:32];
          abort_expect = command[31:0];
          strobe_until = command[55:44];
          case (command[63:56])
            C_ABORT: abort_check = A_IGNORE;
            C_CUT: abort_check = A_CUT;
            default: abort_check = A_GO_ON;
          endcase
          abort_request = 1'b1;
          @(negedge clk);
          abort_request = 1'b0;
        end
        C_HOLD: begin
          hold_tag = command[7:0];
          hold_ready = command[15:8];
          hold_alloc = command[16];
          hold_words = int'(command[47:32]);
          hold_count++;
          // every port is offered a word that it must refuse
          @(negedge clk);
          probe_active = 1'b1;
          @(negedge clk);
          probe_active = 1'b0;
        end
        C_WAIT_QUIET: begin
          while (cycle - last_du_cycle < command[31:0] || timeline_state == T_STROBES) @(posedge clk);
          script_progress = cycle;
        end
        C_DU_READY: du_stall_rate = command[7:0];
        C_FIGURE: begin
          close_burst();
          if (figure_cycles == 0) fail("no output burst to measure");
          $display("FIGURE du_re_per_kcycle %0d", (1000 * figure_res) / figure_cycles);
          $display("throughput over %0d REs in %0d burst cycles", figure_res, figure_cycles);
        end
        C_WAIT_DONE: begin
          while (!expect_mem[expect_index[18:0]][63]) @(posedge clk);
          wait_clk(int'(command[31:0]));
          if (extra_outputs != 0) fail($sformatf("%0d outputs beyond the expected stream", extra_outputs));
          expect_index = expect_index + 32'd1;
          $display("segment done at cycle %0d, %0d outputs so far", cycle, du_count);
        end
        C_WATCHDOG: watchdog_limit = command[31:0];
        C_SAY: begin
          text = "";
          for (int k = 0; k < int'(command[7:0]); k++) begin
            extra = next_word();
            for (int b = 7; b >= 0; b--) text = $sformatf("%s%c", text, extra[8 * b +: 8]);
          end
          $display("[%0d] %s", cycle, text);
        end
        default: fail($sformatf("unknown script command %h", command));
      endcase
    end
  end

endmodule
