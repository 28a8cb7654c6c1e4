module ulc_timing
  import ulc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // latest copy of the register file
  input  logic                          copy_valid,
  input  logic                          copy_single,
  input  logic                          copy_run,
  input  logic [LANES-1:0]              copy_lane_enable,
  input  logic [9:0]                    copy_cell_id,
  input  logic                          copy_lte,
  input  logic [PRB_W-1:0]              copy_n_prb,
  input  logic [SYMBOL_W-1:0]           copy_symbols_per_slot,
  input  logic [SLOT_W-1:0]             copy_slots_per_frame,
  input  logic [2:0]                    copy_iir_shift,
  input  logic [FREE_W-1:0]             copy_free_threshold,
  input  logic [19:0]                   copy_symbol_deadline,
  input  logic [19:0]                   copy_slot_deadline,

  // configuration in force
  output logic                          in_force,
  output logic                          cfg_valid,
  output logic [LANES-1:0]              cfg_enable,
  output logic                          cfg_single,
  output logic                          cfg_lte,
  output logic [9:0]                    cfg_cell_id,
  output logic [PRB_W-1:0]              cfg_n_prb,
  output logic [2:0]                    cfg_iir_shift,

  // allocation port and strobes
  input  logic                          first_alloc_valid,
  input  logic [SLOT_W-1:0]             first_alloc_slot,
  input  logic                          slot_strobe,
  input  logic                          symbol_strobe,

  // lanes, from the hub input registers
  input  logic [LANES-1:0]              stats_ready,
  input  logic [LANES-1:0][SLOT_W-1:0]  stats_slot,
  input  logic [LANES-1:0]              buf_landed,
  input  logic [LANES-1:0][KEY_W-1:0]   buf_landed_key,
  input  logic [LANES-1:0][FREE_W-1:0]  buf_free,
  input  logic [LANES-1:0]              mon_overwrite,
  input  logic [LANES-1:0]              mon_dropped,

  // symbol jobs
  output logic                          job_valid,
  input  logic                          job_ready,
  output logic [SLOT_W-1:0]             job_slot,
  output logic [SYMBOL_W-1:0]           job_symbol,
  output logic [LANES-1:0]              job_mask,
  output logic                          job_last,
  output logic                          job_skip,
  input  logic                          sym_done,
  input  logic                          stats_release,
  input  logic [SLOT_W-1:0]             stats_release_slot,
  input  logic                          buf_release,
  input  logic [KEY_W-1:0]              buf_release_key,
  output logic                          read_zero,
  output logic                          release_drop,

  // counters
  output logic [15:0]                   zero_symbols,
  output logic [LANES-1:0][15:0]        overwrite_count,
  output logic [LANES-1:0][15:0]        dropped_count
);

  localparam int KEYS = 2 ** KEY_W;
  localparam int CREDIT_W = 8;

  typedef enum logic [1:0] {
    SEQ_OFF,
    SEQ_ARMED,
    SEQ_WAIT_DATA,
    SEQ_RUN
  } sequence_t;

  // configuration in force
  logic                 force_valid;
  logic                 force_single;
  logic                 force_run;
  logic [LANES-1:0]     force_enable;
  logic [9:0]           force_cell_id;
  logic                 force_lte;
  logic [PRB_W-1:0]     force_n_prb;
  logic [SYMBOL_W-1:0]  force_symbols_per_slot;
  logic [SLOT_W-1:0]    force_slots_per_frame;
  logic [2:0]           force_iir_shift;
  logic [FREE_W-1:0]    force_free_threshold;
  logic [19:0]          force_symbol_deadline;
  logic [19:0]          force_slot_deadline;

  sequence_t            state;
  logic [SLOT_W-1:0]    ptr_slot;
  logic [SYMBOL_W-1:0]  ptr_symbol;
  logic [KEY_W-1:0]     ptr_key;
  logic [SLOT_W-1:0]    next_slot;
  logic                 slot_open;
  logic [2:0]           outstanding;
  logic                 differs;
  logic                 between_slots;
  logic                 apply;

  assign ptr_key = {ptr_slot[0], ptr_symbol};
  assign between_slots = state != SEQ_RUN
                         || (!slot_open && ptr_symbol == '0 && outstanding == '0 && !job_valid);
  assign apply = copy_valid && differs && between_slots;

  // changeover
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      force_valid <= 1'b0;
      force_single <= 1'b0;
      force_run <= 1'b0;
      force_enable <= '0;
      force_cell_id <= '0;
      force_lte <= 1'b0;
      force_n_prb <= '0;
      force_symbols_per_slot <= '0;
      force_slots_per_frame <= '0;
      force_iir_shift <= '0;
      force_free_threshold <= '0;
      force_symbol_deadline <= '0;
      force_slot_deadline <= '0;
    end else if (apply) begin
      force_valid <= 1'b1;
      force_single <= copy_single;
      force_run <= copy_run;
      force_enable <= copy_lane_enable;
      force_cell_id <= copy_cell_id;
      force_lte <= copy_lte;
      force_n_prb <= copy_n_prb;
      force_symbols_per_slot <= copy_symbols_per_slot;
      force_slots_per_frame <= copy_slots_per_frame;
      force_iir_shift <= copy_iir_shift;
      force_free_threshold <= copy_free_threshold;
      force_symbol_deadline <= copy_symbol_deadline;
      force_slot_deadline <= copy_slot_deadline;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      differs <= 1'b1;
      in_force <= 1'b0;
      cfg_valid <= 1'b0;
    end else begin
      differs <= !force_valid
                 || {copy_single, copy_run, copy_lane_enable, copy_cell_id, copy_lte, copy_n_prb,
                     copy_symbols_per_slot, copy_slots_per_frame, copy_iir_shift,
                     copy_free_threshold, copy_symbol_deadline, copy_slot_deadline}
                 != {force_single, force_run, force_enable, force_cell_id, force_lte, force_n_prb,
                     force_symbols_per_slot, force_slots_per_frame, force_iir_shift,
                     force_free_threshold, force_symbol_deadline, force_slot_deadline};
      in_force <= copy_valid && !differs && !apply;
      cfg_valid <= copy_valid && !differs && !apply && force_run;
    end
  end

  // Every lane is held disabled during a stop. It drops its unstarted lists and its report and
  // withholds the report of the estimation under way, and a restart finds no report from before.
  assign cfg_enable = force_enable & {LANES{force_run}};
  assign cfg_single = force_single;
  assign cfg_lte = force_lte;
  assign cfg_cell_id = force_cell_id;
  assign cfg_n_prb = force_n_prb;
  assign cfg_iir_shift = force_iir_shift;

  // strobe credits
  // Each credit keeps its own symbol deadline. The stamps hold the cycles at which the deadlines
  // of the newest credits end, oldest at the head, and expired counts the older credits.
  // symbol_deadline is added when a credit is stamped, so a change of it holds for later credits.
  // A strobe that finds every stamp in use ends the deadline of the oldest at once.
  // A strobe that finds the count full drops the credits of two slots, all of them expired, and
  // the top skips two slots once the current one is done. This keeps the keys in step after a DU
  // stall of any length. A skipped slot is released all the same, in slot order, since the lanes
  // count the releases.
  // Outside a sequence the credits count the strobes since the last strobe_slot. The sequence
  // takes them at the first report after the first allocation, with the strobes of the slots
  // between the reported slot and that strobe_slot added, because the allocation may come any
  // time before its REs and the RUs may send nothing of the first slots.
  localparam int STAMPS = 4;
  localparam int SKIP_W = 7;

  logic                       strobe;
  logic [CREDIT_W-1:0]        credits;
  logic [CREDIT_W-1:0]        credits_next;
  logic                       credits_full;
  logic [CREDIT_W-1:0]        credits_dropped;
  logic [CREDIT_W-1:0]        expired_dropped;
  logic                       drop;
  logic                       credit_held;
  logic                       start;
  logic [CREDIT_W-1:0]        expired;
  logic [CREDIT_W-1:0]        expired_next;
  logic [19:0]                now;
  logic [19:0]                stamp [STAMPS];
  logic [STAMPS-1:0]          stamp_due;
  logic [1:0]                 stamp_head;
  logic [1:0]                 stamp_head_next;
  logic [2:0]                 stamp_count;
  logic [2:0]                 stamp_count_next;
  logic                       stamp_write;
  logic [1:0]                 stamp_write_index;
  logic                       stamp_pop;
  logic                       head_due;
  logic                       head_moved;
  logic                       due;
  logic                       symbol_late;
  logic                       restart;
  logic                       counted;
  logic                       leave;
  logic                       take;
  logic [CREDIT_W-1:0]        wait_credits;
  logic [SLOT_W-1:0]          strobe_slot_ptr;
  logic [SYMBOL_W-1:0]        strobe_symbol_ptr;
  logic [4:0]                 strobe_phase;

  assign strobe = slot_strobe || symbol_strobe;
  assign due = head_due && !head_moved;
  assign symbol_late = expired != '0;
  assign restart = state != SEQ_RUN && slot_strobe;
  assign counted = strobe && (state == SEQ_RUN || credits != '0);
  assign drop = counted && state == SEQ_RUN && credits_full && !start;

  // The credits left by a drop are expired but for the stamps, which the strobe adds to unless one
  // is due or all four are in use. Taken from the registers, this keeps the drop off the long
  // path through stamp_count_next.
  assign expired_dropped = credits_dropped - CREDIT_W'(stamp_count) - CREDIT_W'(!due && !stamp_count[2]);
  assign leave = state == SEQ_RUN && (!force_valid || !force_run);
  assign wait_credits = slot_strobe ? CREDIT_W'(1) : credits + CREDIT_W'(counted);

  // landings before the first report
  // Each enabled lane keeps, for each slot parity, the strobe_slots that have come since the slot
  // of its last landing of that parity. A symbol that lands at or past its own strobe count in the
  // current slot belongs to the slot before. A lane reports a slot only once its DMRS symbol has
  // landed, so its last landing of the report's parity dates the report's slot.
  logic [LANES-1:0][1:0]        land_seen;
  logic [LANES-1:0][1:0][1:0]   land_age;
  logic [LANES-1:0]             land_late;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      land_late[lane] = CREDIT_W'(buf_landed_key[lane][SYMBOL_W-1:0]) >= wait_credits - CREDIT_W'(strobe);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_seen <= '0;
      land_age <= '0;
    end else if (state != SEQ_WAIT_DATA) begin
      land_seen <= '0;
      land_age <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int parity = 0; parity < 2; parity++) begin
          if (force_enable[lane] && buf_landed[lane] && buf_landed_key[lane][KEY_W-1] == 1'(parity)) begin
            land_seen[lane][parity] <= 1'b1;
            land_age[lane][parity] <= {1'b0, land_late[lane]};
          end else if (slot_strobe && land_age[lane][parity] != 2'd3) begin
            land_age[lane][parity] <= land_age[lane][parity] + 2'd1;
          end
        end
      end
    end
  end

  // first report
  // The sequence is anchored on the first slot that an enabled lane reports after the first
  // allocation: the report gives the slot number, and the lane's landings give the strobe_slot
  // of that slot. The top takes the credits of the strobes from that strobe_slot on, and skips
  // the slots from the first allocated one to the one before, since no lane has reported them.
  // The first_* values hold after this cycle's strobe and are taken in the next cycle, with one
  // more slot if a strobe_slot comes in that cycle.
  logic                 found;
  logic [SLOT_W-1:0]    found_slot;
  logic [1:0]           found_age;
  logic [2:0]           found_back;
  logic [SLOT_W:0]      found_current;
  logic [SLOT_W-1:0]    found_anchor;
  logic [SLOT_W:0]      found_skips;

  always_comb begin
    found = 1'b0;
    found_slot = '0;
    found_age = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (force_enable[lane] && stats_ready[lane]) begin
        found = 1'b1;
        found_slot = stats_slot[lane];
        found_age = land_seen[lane][stats_slot[lane][0]] ? land_age[lane][stats_slot[lane][0]] : '0;
      end
    end
    found_back = 3'(found_age) + 3'(slot_strobe);
    found_current = (SLOT_W + 1)'(found_slot) + (SLOT_W + 1)'(found_back);
    if (found_current >= (SLOT_W + 1)'(force_slots_per_frame)) begin
      found_anchor = SLOT_W'(found_current - (SLOT_W + 1)'(force_slots_per_frame));
    end else begin
      found_anchor = SLOT_W'(found_current);
    end
    if (found_slot >= ptr_slot) begin
      found_skips = (SLOT_W + 1)'(found_slot) - (SLOT_W + 1)'(ptr_slot);
    end else begin
      found_skips = (SLOT_W + 1)'(found_slot) + (SLOT_W + 1)'(force_slots_per_frame) - (SLOT_W + 1)'(ptr_slot);
    end
  end

  logic                     pending;
  logic [SLOT_W-1:0]        pending_slot;
  logic [SLOT_W-1:0]        pending_next;
  logic                     pending_prior;
  logic [1:0][CREDIT_W-1:0] pending_credits;
  logic [SKIP_W-1:0]        pending_skips;
  logic [1:0]               pending_back;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_slot <= '0;
      pending_next <= '0;
      pending_prior <= 1'b0;
      pending_credits <= '0;
      pending_skips <= '0;
      pending_back <= '0;
    end else begin
      pending <= found && state == SEQ_WAIT_DATA && !take;
      pending_slot <= found_anchor;
      pending_next <= 6'(found_anchor) + 6'd1 >= 6'(force_slots_per_frame) ? '0 : found_anchor + 1'b1;
      pending_prior <= found_back != '0;
      pending_credits[0] <= CREDIT_W'(found_back) * CREDIT_W'(force_symbols_per_slot);
      pending_credits[1] <= CREDIT_W'(found_back + 3'd1) * CREDIT_W'(force_symbols_per_slot);
      pending_skips <= SKIP_W'(found_skips);
      pending_back <= found_back > 3'd3 ? 2'd3 : 2'(found_back);
    end
  end

  // With no lane enabled nothing can anchor the sequence, and it begins at the first strobe_slot
  // after the first allocation, taken as the first allocated slot's.
  logic blind;

  assign blind = slot_strobe && force_enable == '0;

  // anchor: the slot of the last strobe_slot, this cycle's included
  logic [SLOT_W-1:0]    anchor_slot;
  logic [SLOT_W-1:0]    anchor_next;
  logic                 anchor_prior;
  logic [CREDIT_W-1:0]  anchor_credits;
  logic [SKIP_W-1:0]    anchor_skips;
  logic [KEYS-1:0]      anchor_window;
  logic [2:0]           anchor_back;

  always_comb begin
    if (pending) begin
      anchor_slot = slot_strobe ? pending_next : pending_slot;
      anchor_prior = slot_strobe || pending_prior;
      anchor_credits = pending_credits[slot_strobe] + wait_credits;
      anchor_skips = pending_skips;
      anchor_back = 3'(pending_back) + 3'(slot_strobe);
    end else begin
      anchor_slot = ptr_slot;
      anchor_prior = 1'b0;
      anchor_credits = wait_credits;
      anchor_skips = '0;
      anchor_back = '0;
    end
    anchor_next = 6'(anchor_slot) + 6'd1 >= 6'(force_slots_per_frame) ? '0 : anchor_slot + 1'b1;

    // strobed symbols of the anchor slot, and of the slot before it if credited
    anchor_window = '0;
    for (int symbol = 0; symbol < 2 ** SYMBOL_W; symbol++) begin
      if (CREDIT_W'(symbol) < wait_credits) begin
        anchor_window[{anchor_slot[0], SYMBOL_W'(symbol)}] = 1'b1;
      end
      if (anchor_prior && 5'(symbol) < 5'(force_symbols_per_slot)) begin
        anchor_window[{!anchor_slot[0], SYMBOL_W'(symbol)}] = 1'b1;
      end
    end
  end

  assign take = state == SEQ_WAIT_DATA && wait_credits != '0 && (pending || blind);

  // strobes of the current slot, this cycle's included
  always_comb begin
    if (strobe) begin
      strobe_phase = 5'(strobe_symbol_ptr) + 5'd1;
    end else if (strobe_symbol_ptr == '0) begin
      strobe_phase = 5'(force_symbols_per_slot);
    end else begin
      strobe_phase = 5'(strobe_symbol_ptr);
    end
  end

  always_comb begin
    credits_next = credits;
    expired_next = expired;
    stamp_head_next = stamp_head;
    stamp_count_next = stamp_count;
    stamp_write = 1'b0;
    stamp_write_index = '0;
    stamp_pop = 1'b0;
    if (restart) begin
      credits_next = CREDIT_W'(1);
      expired_next = '0;
      stamp_head_next = '0;
      stamp_count_next = 3'd1;
      stamp_write = 1'b1;
      stamp_pop = 1'b1;
    end else begin
      // deadline of the oldest stamp
      if (due) begin
        expired_next = expired + 1'b1;
        stamp_head_next = stamp_head + 1'b1;
        stamp_count_next = stamp_count - 1'b1;
        stamp_pop = 1'b1;
      end

      // a start takes the oldest credit
      if (start) begin
        credits_next = credits - 1'b1;
        if (expired_next != '0) begin
          expired_next = expired_next - 1'b1;
        end else begin
          stamp_head_next = stamp_head_next + 1'b1;
          stamp_count_next = stamp_count_next - 1'b1;
          stamp_pop = 1'b1;
        end
      end

      if (counted) begin
        credits_next = credits_next + 1'b1;
        stamp_write = 1'b1;
        stamp_write_index = stamp_head_next + stamp_count_next[1:0];
        if (stamp_count_next == 3'(STAMPS)) begin
          expired_next = expired_next + 1'b1;
          stamp_head_next = stamp_head_next + 1'b1;
          stamp_pop = 1'b1;
        end else begin
          stamp_count_next = stamp_count_next + 1'b1;
        end
        if (drop) begin
          credits_next = credits_dropped;
          expired_next = expired_dropped;
        end
      end

      // a sequence that ends keeps only the strobes of the current slot
      if (leave) begin
        if (5'(stamp_count_next) > strobe_phase) begin
          stamp_head_next = stamp_head_next + 2'(stamp_count_next - 3'(strobe_phase));
          stamp_count_next = 3'(strobe_phase);
        end
        credits_next = CREDIT_W'(strobe_phase);
        expired_next = CREDIT_W'(strobe_phase) - CREDIT_W'(stamp_count_next);
        stamp_pop = 1'b1;
      end
    end

    if (take) begin
      credits_next = anchor_credits;
      expired_next = anchor_credits - CREDIT_W'(stamp_count_next);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= '0;
      credits <= '0;
      credits_full <= 1'b0;
      credits_dropped <= '0;
      credit_held <= 1'b0;
      expired <= '0;
      stamp_head <= '0;
      stamp_count <= '0;
      head_due <= 1'b0;
      head_moved <= 1'b0;
      stamp_due <= '0;
      for (int i = 0; i < STAMPS; i++) begin
        stamp[i] <= '0;
      end
    end else begin
      now <= now + 20'd1;
      credits <= credits_next;
      credits_full <= credits_next == '1;
      credits_dropped <= CREDIT_W'(0) - CREDIT_W'({force_symbols_per_slot, 1'b0});
      credit_held <= credits_next != '0;
      expired <= expired_next;
      stamp_head <= stamp_head_next;
      stamp_count <= stamp_count_next;
      if (stamp_write) begin
        stamp[stamp_write_index] <= now + force_symbol_deadline;
      end
      // Each stamp is compared apart for equality, and its flag holds until the stamp is written
      // again, which keeps the arithmetic and the head's select off one path.
      for (int i = 0; i < STAMPS; i++) begin
        if (stamp_write && stamp_write_index == 2'(i)) begin
          stamp_due[i] <= force_symbol_deadline == '0;
        end else if (now == stamp[i]) begin
          stamp_due[i] <= 1'b1;
        end
      end
      // taken in the next cycle, and only if the head has not moved meanwhile
      head_due <= stamp_count != '0 && stamp_due[stamp_head];
      head_moved <= stamp_pop;
    end
  end

  // cycles since each of the last three strobe_slots before the first start
  // The first slot's deadline runs from its own strobe_slot, which the first
  // report may follow by slots. Past three slots it runs from the third.
  logic [2:0][19:0] strobe_age;
  logic [19:0]      first_age;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe_age <= '0;
    end else if (state == SEQ_WAIT_DATA) begin
      for (int back = 0; back < 3; back++) begin
        if (slot_strobe) begin
          strobe_age[back] <= back == 0 ? '0 : strobe_age[back - 1];
        end else if (strobe_age[back] != '1) begin
          strobe_age[back] <= strobe_age[back] + 20'd1;
        end
      end
    end
  end

  always_comb begin
    if (slot_strobe) begin
      first_age = anchor_back == '0 ? '0 : strobe_age[anchor_back > 3'd3 ? 2'd2 : 2'(anchor_back - 1'b1)];
    end else begin
      first_age = strobe_age[anchor_back > 3'd2 ? 2'd2 : 2'(anchor_back)];
    end
  end

  // cycles with a credit held since the previous start, for the slot deadline
  logic [19:0] wait_count;
  logic        slot_late;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
      slot_late <= 1'b0;
    end else begin
      if (take) begin
        wait_count <= first_age;
      end else if (state != SEQ_RUN || start) begin
        wait_count <= '0;
      end else if (credit_held && wait_count != '1) begin
        wait_count <= wait_count + 20'd1;
      end
      slot_late <= credit_held && wait_count >= force_slot_deadline;
    end
  end

  // strobed symbols not yet started
  // A landing counts only while its symbol has been strobed and not yet
  // started. A late landing is then not taken for the same symbol of the
  // slot after next, and an early one is kept while the top lags.
  // A top two slots behind holds two symbols of one key, and the lanes give
  // the key to the newer one at its first RE. The bits then stay with the
  // newer one, whose strobe drops the older one's landings.
  logic [KEY_W-1:0]     strobe_key;
  logic [KEYS-1:0]      window;
  logic                 superseded;
  logic                 given_up;

  assign strobe_key = {strobe_slot_ptr[0], strobe_symbol_ptr};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      superseded <= 1'b0;
      given_up <= 1'b0;
    end else begin
      superseded <= credits_next > CREDIT_W'({force_symbols_per_slot, 1'b0});
      given_up <= credits_next >= CREDIT_W'({force_symbols_per_slot, 1'b0});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe_slot_ptr <= '0;
      strobe_symbol_ptr <= '0;
      window <= '0;
    end else if (take) begin
      window <= anchor_window;
      if (wait_credits >= CREDIT_W'(force_symbols_per_slot)) begin
        strobe_symbol_ptr <= '0;
        strobe_slot_ptr <= anchor_next;
      end else begin
        strobe_symbol_ptr <= wait_credits[SYMBOL_W-1:0];
        strobe_slot_ptr <= anchor_slot;
      end
    end else if (state == SEQ_RUN) begin
      if (strobe) begin
        window[strobe_key] <= 1'b1;
        if (5'(strobe_symbol_ptr) + 5'd1 >= 5'(force_symbols_per_slot)) begin
          strobe_symbol_ptr <= '0;
          strobe_slot_ptr <= 6'(strobe_slot_ptr) + 6'd1 >= 6'(force_slots_per_frame) ? '0 : strobe_slot_ptr + 1'b1;
        end else begin
          strobe_symbol_ptr <= strobe_symbol_ptr + 1'b1;
        end
      end
      if (start && !superseded && !(strobe && strobe_key == ptr_key)) begin
        window[ptr_key] <= 1'b0;
      end
    end else begin
      window <= '0;
    end
  end

  // landed symbols
  // Before the anchor the top keeps the landings since the strobe_slot before the last one, and
  // apart those since the last one that came after their own symbol's strobe. No symbol reaches an
  // RU port before its strobe, so a landing before it is of an older slot or of a section allocated
  // before a stop. At the anchor the current slot keeps its landings after their strobes, the slot
  // before keeps all of its, and only strobed symbols count.
  logic [LANES-1:0][KEYS-1:0] landed;
  logic [LANES-1:0][KEYS-1:0] recent;
  logic [SYMBOL_W-1:0]        wait_symbol;

  assign wait_symbol = SYMBOL_W'(wait_credits - 1'b1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent <= '0;
    end else if (state != SEQ_WAIT_DATA || slot_strobe) begin
      recent <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (force_enable[lane] && buf_landed[lane]) begin
          recent[lane][buf_landed_key[lane]] <= 1'b1;
        end
        if (strobe) begin
          recent[lane][{1'b0, wait_symbol}] <= 1'b0;
          recent[lane][{1'b1, wait_symbol}] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landed <= '0;
    end else if (state == SEQ_OFF) begin
      landed <= '0;
    end else begin
      if (take) begin
        for (int lane = 0; lane < LANES; lane++) begin
          for (int key = 0; key < KEYS; key++) begin
            if (key / 2 ** SYMBOL_W == int'(anchor_slot[0])) begin
              landed[lane][key] <= anchor_window[key] && recent[lane][key] && !slot_strobe
                                   && !(strobe && SYMBOL_W'(key) == wait_symbol);
            end else begin
              landed[lane][key] <= anchor_window[key] && landed[lane][key];
            end
          end
        end
      end else if (state == SEQ_WAIT_DATA && slot_strobe) begin
        landed <= recent;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (buf_landed[lane] && (state != SEQ_WAIT_DATA ? window[buf_landed_key[lane]]
                                 : take ? anchor_window[buf_landed_key[lane]]
                                 : force_enable[lane])) begin
          landed[lane][buf_landed_key[lane]] <= 1'b1;
        end
      end
      if (start && !superseded) begin
        for (int lane = 0; lane < LANES; lane++) begin
          landed[lane][ptr_key] <= 1'b0;
        end
      end
      if (state == SEQ_RUN && strobe && window[strobe_key]) begin
        for (int lane = 0; lane < LANES; lane++) begin
          landed[lane][strobe_key] <= 1'b0;
        end
      end
    end
  end

  // lane conditions for the current pointer and the slot before it
  logic [LANES-1:0] ready_now;
  logic [LANES-1:0] ready_before;
  logic [LANES-1:0] landed_now;
  logic             free_low;
  logic [SLOT_W-1:0] last_slot;

  // stale reports
  // A lane that finishes an estimation after the top has released its slot keeps the report up
  // until its next estimation starts. With two slots a frame the number is that of the slot two
  // later, so a report that rises while its number is that of the last release is not taken as
  // ready for a slot start. The release reaches the lane two cycles after the scheduler, and its
  // report comes back two cycles later, so the last release is taken four cycles late.
  logic [2:0]              release_delay;
  logic [2:0][SLOT_W-1:0]  release_delay_slot;
  logic                    released;
  logic [SLOT_W-1:0]       released_slot;
  logic [LANES-1:0]        report_before;
  logic [LANES-1:0]        report_late;
  logic [LANES-1:0]        stale;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_delay <= '0;
      release_delay_slot <= '0;
      released <= 1'b0;
      released_slot <= '0;
      report_before <= '0;
      stale <= '0;
    end else begin
      release_delay <= {release_delay[1:0], stats_release};
      release_delay_slot <= {release_delay_slot[1:0], stats_release_slot};
      if (state != SEQ_RUN) begin
        released <= 1'b0;
      end else if (release_delay[2]) begin
        released <= 1'b1;
        released_slot <= release_delay_slot[2];
      end
      report_before <= stats_ready;
      for (int lane = 0; lane < LANES; lane++) begin
        if (!stats_ready[lane]) begin
          stale[lane] <= 1'b0;
        end else if (!report_before[lane]) begin
          stale[lane] <= report_late[lane];
        end
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      report_late[lane] = released && stats_slot[lane] == released_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_now <= '0;
      ready_before <= '0;
      landed_now <= '0;
      free_low <= 1'b0;
    end else begin
      free_low <= 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        ready_now[lane] <= force_enable[lane] && stats_ready[lane] && stats_slot[lane] == ptr_slot
                           && !(stale[lane] || (!report_before[lane] && report_late[lane]));
        ready_before[lane] <= stats_ready[lane] && stats_slot[lane] == last_slot;
        landed_now[lane] <= landed[lane][ptr_key];
        if (force_enable[lane] && buf_free[lane] <= force_free_threshold) begin
          free_low <= 1'b1;
        end
      end
    end
  end

  // start conditions
  // The lane conditions lag the pointer by one cycle, so no decision is
  // taken in the cycle after a change of the pointer.
  logic              settle;
  logic [LANES-1:0]  live;
  logic [LANES-1:0]  lost;
  logic              decide;
  logic              slot_go;
  logic              skip_go;
  logic [SKIP_W-1:0] skips;
  logic [SKIP_W-1:0] skips_left;
  logic              symbol_go;
  logic              last_symbol;
  logic [LANES-1:0]  start_mask;
  logic [LANES-1:0]  landed_live;

  assign decide = state == SEQ_RUN && !settle && !job_valid;
  assign skip_go = decide && !slot_open && !differs && skips != '0;
  assign slot_go = decide && !slot_open && !differs && skips == '0
                   && ((force_enable & ~lost & ~ready_now) == '0 || free_low || slot_late);
  assign landed_live = live & landed_now & {LANES{!given_up}};
  assign symbol_go = decide && slot_open && credit_held
                     && ((live & ~landed_live) == '0 || free_low || symbol_late);
  assign start = symbol_go;
  assign start_mask = landed_live;
  assign last_symbol = 5'(ptr_symbol) + 5'd1 >= 5'(force_symbols_per_slot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SEQ_OFF;
      ptr_slot <= '0;
      next_slot <= '0;
      ptr_symbol <= '0;
      slot_open <= 1'b0;
      settle <= 1'b0;
      live <= '0;
    end else begin
      settle <= slot_go || skip_go || symbol_go || take;
      case (state)
        SEQ_OFF: begin
          slot_open <= 1'b0;
          live <= '0;
          if (force_valid && force_run) begin
            state <= SEQ_ARMED;
          end
        end
        SEQ_ARMED: begin
          if (first_alloc_valid) begin
            ptr_slot <= first_alloc_slot;
            next_slot <= 6'(first_alloc_slot) + 6'd1 >= 6'(force_slots_per_frame) ? '0 : first_alloc_slot + 1'b1;
            ptr_symbol <= '0;
            state <= SEQ_WAIT_DATA;
          end
        end
        SEQ_WAIT_DATA: begin
          if (take) begin
            state <= SEQ_RUN;
          end
        end
        default: begin
          if (slot_go) begin
            live <= ready_now;
            slot_open <= 1'b1;
          end
          if (symbol_go) begin
            if (last_symbol) begin
              ptr_symbol <= '0;
              ptr_slot <= next_slot;
              next_slot <= 6'(next_slot) + 6'd1 >= 6'(force_slots_per_frame) ? '0 : next_slot + 1'b1;
              slot_open <= 1'b0;
            end else begin
              ptr_symbol <= ptr_symbol + 1'b1;
            end
          end
          if (skip_go) begin
            ptr_slot <= next_slot;
            next_slot <= 6'(next_slot) + 6'd1 >= 6'(force_slots_per_frame) ? '0 : next_slot + 1'b1;
          end
        end
      endcase
      if (!force_valid || !force_run) begin
        state <= SEQ_OFF;
      end
    end
  end

  // lost lanes
  // A lost lane is waited for again once it reports the slot under the pointer after the pointer
  // has left the lost slot, or the slot before the pointer after two moves. Slot numbers alone
  // cannot tell a later slot, since with two slots a frame they repeat within the top's lag. A top
  // without live lanes starts each slot before any lane can report it, hence the slot before.
  logic [LANES-1:0][1:0] moved;
  logic                  advance;

  assign advance = (symbol_go && last_symbol) || skip_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost <= '0;
      moved <= '0;
      last_slot <= '0;
    end else begin
      if (advance) begin
        last_slot <= ptr_slot;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (advance && moved[lane] != 2'd2) begin
          moved[lane] <= moved[lane] + 2'd1;
        end
        if (state != SEQ_RUN || !force_enable[lane]) begin
          lost[lane] <= 1'b0;
        end else if (slot_go) begin
          if (ready_now[lane]) begin
            lost[lane] <= 1'b0;
          end else if (!lost[lane]) begin
            lost[lane] <= 1'b1;
            moved[lane] <= '0;
          end
        end else if (!settle && ((ready_now[lane] && moved[lane] != '0)
                                 || (ready_before[lane] && moved[lane] == 2'd2))) begin
          lost[lane] <= 1'b0;
        end
      end
    end
  end

  // slots to skip
  // Past 126 pending slots a frame is taken off, which leaves the slot numbers as they are and
  // still releases more slots than a lane counts.
  assign skips_left = skips - SKIP_W'(skip_go);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skips <= '0;
    end else if (take) begin
      skips <= anchor_skips;
    end else if (state != SEQ_RUN) begin
      skips <= '0;
    end else if (drop) begin
      skips <= skips_left >= SKIP_W'(126) ? skips_left + SKIP_W'(2) - SKIP_W'(force_slots_per_frame)
                                          : skips_left + SKIP_W'(2);
    end else begin
      skips <= skips_left;
    end
  end

  // symbol jobs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
      job_slot <= '0;
      job_symbol <= '0;
      job_mask <= '0;
      job_last <= 1'b0;
      job_skip <= 1'b0;
    end else if (start) begin
      job_valid <= 1'b1;
      job_slot <= ptr_slot;
      job_symbol <= ptr_symbol;
      job_mask <= start_mask;
      job_last <= last_symbol;
      job_skip <= 1'b0;
    end else if (skip_go) begin
      job_valid <= 1'b1;
      job_slot <= ptr_slot;
      job_symbol <= '0;
      job_mask <= '0;
      job_last <= 1'b1;
      job_skip <= 1'b1;
    end else if (job_ready) begin
      job_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else if (start && !sym_done) begin
      outstanding <= outstanding + 1'b1;
    end else if (sym_done && !start) begin
      outstanding <= outstanding - 1'b1;
    end
  end

  // symbols given up
  // A symbol is given up once the strobe of the symbol two slots less one
  // after it has come. The lanes give its key to the same symbol two slots
  // later at that symbol's first RE, and the one symbol between covers the
  // latency of the strobes and of the reads. A symbol given up before its
  // start is landed in no lane. Its reads after that return zeros, and its
  // release is not passed on, since the lanes' entry may now be the newer
  // symbol's. The symbol read and released is the oldest started one (in
  // the cycle of sym_done the read is the next one's), so credits plus
  // outstanding is one more than the strobes after it.
  logic [CREDIT_W:0] behind;

  assign behind = (CREDIT_W + 1)'(credits) + (CREDIT_W + 1)'(outstanding);

  assign release_drop = behind >= (CREDIT_W + 1)'({force_symbols_per_slot, 1'b0});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_zero <= 1'b0;
    end else begin
      read_zero <= behind - (CREDIT_W + 1)'(sym_done) >= (CREDIT_W + 1)'({force_symbols_per_slot, 1'b0});
    end
  end

  // status counters
  logic zero_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zero_start <= 1'b0;
      zero_symbols <= '0;
      overwrite_count <= '0;
      dropped_count <= '0;
    end else begin
      zero_start <= start && start_mask == '0;
      if (zero_start && zero_symbols != '1) begin
        zero_symbols <= zero_symbols + 16'd1;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (mon_overwrite[lane] && overwrite_count[lane] != '1) begin
          overwrite_count[lane] <= overwrite_count[lane] + 16'd1;
        end
        if (mon_dropped[lane] && dropped_count[lane] != '1) begin
          dropped_count[lane] <= dropped_count[lane] + 16'd1;
        end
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
      assert (!(sym_done && outstanding == '0 && !start))
        else $error("ulc_timing: symbol done without a started symbol");
    end
  end
`endif

endmodule
