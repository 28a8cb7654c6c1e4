module ulc_apb
  import ulc_pkg::*;
(
  input  logic                    pclk,
  input  logic                    prst_n,
  input  logic                    test_mode,
  input  logic                    apb_psel,
  input  logic                    apb_penable,
  input  logic                    apb_pwrite,
  input  logic [11:0]             apb_paddr,
  // reserved bits of the written registers are dropped
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]             apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]             apb_prdata,
  output logic                    apb_pready,
  output logic                    apb_pslverr,

  input  logic                    clk,
  input  logic                    rst_n,

  // latest copy of the register file
  output logic                    copy_valid,
  output logic                    copy_single,
  output logic                    copy_run,
  output logic [LANES-1:0]        copy_lane_enable,
  output logic [9:0]              copy_cell_id,
  output logic                    copy_lte,
  output logic [PRB_W-1:0]        copy_n_prb,
  output logic [SYMBOL_W-1:0]     copy_symbols_per_slot,
  output logic [SLOT_W-1:0]       copy_slots_per_frame,
  output logic [2:0]              copy_iir_shift,
  output logic [FREE_W-1:0]       copy_free_threshold,
  output logic [19:0]             copy_symbol_deadline,
  output logic [19:0]             copy_slot_deadline,

  // counters of the clk side
  input  logic                    in_force,
  input  logic [15:0]             zero_symbols,
  input  logic [LANES-1:0][15:0]  overwrite_count,
  input  logic [LANES-1:0][15:0]  dropped_count
);

  localparam int FILE_W = 2 + LANES + 10 + 1 + PRB_W + SYMBOL_W + SLOT_W + 3 + FREE_W + 20 + 20;

  // register file
  logic                 reg_single;
  logic                 reg_run;
  logic [LANES-1:0]     reg_lane_enable;
  logic [9:0]           reg_cell_id;
  logic                 reg_lte;
  logic [PRB_W-1:0]     reg_n_prb;
  logic [SYMBOL_W-1:0]  reg_symbols_per_slot;
  logic [SLOT_W-1:0]    reg_slots_per_frame;
  logic [2:0]           reg_iir_shift;
  logic [FREE_W-1:0]    reg_free_threshold;
  logic [19:0]          reg_symbol_deadline;
  logic [19:0]          reg_slot_deadline;
  logic [FILE_W-1:0]    file;

  assign file = {reg_single, reg_run, reg_lane_enable, reg_cell_id, reg_lte, reg_n_prb, reg_symbols_per_slot,
                 reg_slots_per_frame, reg_iir_shift, reg_free_threshold, reg_symbol_deadline,
                 reg_slot_deadline};

  // address decode
  logic        addr_mapped;
  logic        addr_status;
  logic [31:0] file_word;

  always_comb begin
    addr_mapped = 1'b1;
    addr_status = 1'b0;
    file_word = '0;
    case (apb_paddr)
      12'h000: file_word = 32'h554C_4302;
      12'h004: file_word[1:0] = {reg_single, reg_run};
      12'h008: file_word[LANES-1:0] = reg_lane_enable;
      12'h00C: file_word = {15'd0, reg_lte, 6'd0, reg_cell_id};
      12'h010: file_word = {3'd0, reg_slots_per_frame, 4'd0, reg_symbols_per_slot, 7'd0, reg_n_prb};
      12'h014: file_word[2:0] = reg_iir_shift;
      12'h018: file_word[FREE_W-1:0] = reg_free_threshold;
      12'h01C: file_word[19:0] = reg_symbol_deadline;
      12'h020: file_word[19:0] = reg_slot_deadline;
      12'h024, 12'h028,
      12'h040, 12'h044, 12'h048, 12'h04C,
      12'h050, 12'h054, 12'h058, 12'h05C: addr_status = 1'b1;
      default: addr_mapped = 1'b0;
    endcase
  end

  // handshake, pclk side
  logic               req;
  logic               ack;
  logic               ack_seen;
  logic               load;
  logic               take;
  logic [FILE_W-1:0]  held;

  assign load = !req && !ack_seen;
  assign take = req && ack_seen;

  sync_cell u_ack_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (ack),
    .q     (ack_seen)
  );

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      req <= 1'b0;
    end else if (load) begin
      req <= 1'b1;
    end else if (take) begin
      req <= 1'b0;
    end
  end

  // The held copy changes only with a new request and has no reset, so it
  // stays still under a request whatever the ratio of the two clocks.
  // It has no clock gate. A gate here, which the reset may not open, made
  // synthesis build most synchronous resets of the top as logic, for about
  // 2,000 more cells.
  always_ff @(posedge pclk) begin
    if (load) begin
      held <= file;
    end
  end

  // counter snapshot of the clk side, valid while the request is taken
  logic                   snap_in_force;
  logic [15:0]            snap_zero_symbols;
  logic [LANES-1:0][15:0] snap_overwrite;
  logic [LANES-1:0][15:0] snap_dropped;
  logic [2:0]             status_lane;
  logic [31:0]            status_word;

  assign status_lane = apb_paddr[4:2];

  always_comb begin
    if (apb_paddr[6]) begin
      status_word = {snap_dropped[status_lane], snap_overwrite[status_lane]};
    end else if (apb_paddr[3]) begin
      status_word = {16'd0, snap_zero_symbols};
    end else begin
      status_word = {31'd0, snap_in_force};
    end
  end

  // apb transfers
  // A transfer is taken up in its first selected cycle seen here. That is
  // normally the setup phase, but a master may start while prst_n is still
  // held by the synchronizer, and its access phase is then answered with
  // one wait state instead of never.
  logic active;
  logic start;
  logic finish;
  logic status_wait;
  logic status_armed;
  logic status_fresh;

  assign start = apb_psel && !active;
  assign finish = apb_psel && apb_penable && apb_pready;
  assign status_fresh = status_wait && status_armed && take;

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (finish || !apb_psel) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      status_wait <= 1'b0;
      status_armed <= 1'b0;
    end else if (finish) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else if (start) begin
      status_wait <= addr_mapped && addr_status && !apb_pwrite;
      status_armed <= load;
      if (!addr_mapped) begin
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata <= '0;
      end else if (!addr_status || apb_pwrite) begin
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b0;
        apb_prdata <= apb_pwrite ? '0 : file_word;
      end
    end else if (status_fresh) begin
      apb_pready <= 1'b1;
      apb_pslverr <= 1'b0;
      apb_prdata <= status_word;
      status_wait <= 1'b0;
    end else if (status_wait && load) begin
      status_armed <= 1'b1;
    end
  end

  // register writes
  // Every register but CONTROL has a clock gate of its own, opened by a write to its address and
  // by the reset. Gate n serves byte address 4n. The gates open on file_reset, a register that
  // follows the reset one cycle later, because prst_n falls asynchronously and would change a
  // gate's enable at any time. The registers take their reset values while either is asserted,
  // so the extra open cycle after the release loads them again rather than from apb_pwdata.
  logic       write;
  logic       file_reset;
  logic [8:2] file_clk;

  assign write = finish && apb_pwrite;

  always_ff @(posedge pclk) begin
    file_reset <= !prst_n;
  end

  for (genvar word = 2; word <= 8; word++) begin : g_file_gate
    clock_gate u_gate (
      .clk       (pclk),
      .enable    ((write && apb_paddr == 12'(4 * word)) || file_reset),
      .test_mode (test_mode),
      .gated_clk (file_clk[word])
    );
  end

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      reg_run <= 1'b0;
      reg_single <= 1'b0;
    end else if (write && apb_paddr == 12'h004) begin
      reg_run <= apb_pwdata[0];
      reg_single <= apb_pwdata[1];
    end
  end

  always_ff @(posedge file_clk[2]) begin
    if (!prst_n || file_reset) begin
      reg_lane_enable <= '0;
    end else begin
      reg_lane_enable <= apb_pwdata[LANES-1:0];
    end
  end

  always_ff @(posedge file_clk[3]) begin
    if (!prst_n || file_reset) begin
      reg_cell_id <= '0;
      reg_lte <= 1'b0;
    end else begin
      reg_cell_id <= apb_pwdata[9:0];
      reg_lte <= apb_pwdata[16];
    end
  end

  always_ff @(posedge file_clk[4]) begin
    if (!prst_n || file_reset) begin
      reg_n_prb <= 9'd273;
      reg_symbols_per_slot <= 4'd14;
      reg_slots_per_frame <= 5'd20;
    end else begin
      reg_n_prb <= apb_pwdata[8:0];
      reg_symbols_per_slot <= apb_pwdata[19:16];
      reg_slots_per_frame <= apb_pwdata[28:24];
    end
  end

  always_ff @(posedge file_clk[5]) begin
    if (!prst_n || file_reset) begin
      reg_iir_shift <= 3'd2;
    end else begin
      reg_iir_shift <= apb_pwdata[2:0];
    end
  end

  always_ff @(posedge file_clk[6]) begin
    if (!prst_n || file_reset) begin
      reg_free_threshold <= 13'd64;
    end else begin
      reg_free_threshold <= apb_pwdata[FREE_W-1:0];
    end
  end

  always_ff @(posedge file_clk[7]) begin
    if (!prst_n || file_reset) begin
      reg_symbol_deadline <= 20'h10000;
    end else begin
      reg_symbol_deadline <= apb_pwdata[19:0];
    end
  end

  always_ff @(posedge file_clk[8]) begin
    if (!prst_n || file_reset) begin
      reg_slot_deadline <= 20'h40000;
    end else begin
      reg_slot_deadline <= apb_pwdata[19:0];
    end
  end

  // handshake, clk side
  logic               req_seen;
  logic               holding;
  logic [2:0]         hold_count;
  logic               capture;
  logic               sample;
  logic [FILE_W-1:0]  copy;

  // The request synchronizer runs through rst_n, so that status reads still
  // complete while the clk side is held. prst_n clears the request it follows.
  sync_cell u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (req),
    .q     (req_seen)
  );

  assign capture = req_seen && !ack && !holding;
  assign sample = rst_n ? holding && hold_count == '0 : req_seen && !ack;

  // The counters are sampled eight cycles after the copy lands, so that
  // in_force already reflects the new copy. While rst_n is held, the
  // acknowledge follows the request at once over a snapshot of the cleared
  // counters, and no copy is taken. A handshake is thus never cut short by
  // rst_n, and the first request after the release is taken at once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= req_seen;
      holding <= 1'b0;
      hold_count <= '0;
      copy_valid <= 1'b0;
    end else if (capture) begin
      holding <= 1'b1;
      hold_count <= '1;
      copy_valid <= 1'b1;
    end else if (sample) begin
      holding <= 1'b0;
      ack <= 1'b1;
    end else if (holding) begin
      hold_count <= hold_count - 3'd1;
    end else if (!req_seen) begin
      ack <= 1'b0;
    end
  end

  logic copy_clk;

  clock_gate u_copy_gate (
    .clk       (clk),
    .enable    (capture || !rst_n),
    .test_mode (test_mode),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!rst_n) begin
      copy <= '0;
    end else begin
      copy <= held;
    end
  end

  assign {copy_single, copy_run, copy_lane_enable, copy_cell_id, copy_lte, copy_n_prb, copy_symbols_per_slot,
          copy_slots_per_frame, copy_iir_shift, copy_free_threshold, copy_symbol_deadline,
          copy_slot_deadline} = copy;

  // The snapshot has no reset. It changes only where the acknowledge rises,
  // also under rst_n, so it stays still while pclk takes it.
  logic snap_clk;

  clock_gate u_snap_gate (
    .clk       (clk),
    .enable    (sample),
    .test_mode (test_mode),
    .gated_clk (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    snap_in_force <= in_force;
    snap_zero_symbols <= zero_symbols;
    snap_overwrite <= overwrite_count;
    snap_dropped <= dropped_count;
  end

endmodule
