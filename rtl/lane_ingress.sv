module lane_ingress
  import ulc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // ru port
  input  logic                ru_valid,
  output logic                ru_ready,
  // reserved bits of the re word are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [RE_W-1:0]     ru_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [TAG_W-1:0]    ru_tag,

  // configuration and allocations from the lane input register
  input  logic                alloc_valid,
  input  logic [44:0]         alloc_data,
  input  logic                cfg_valid,
  input  logic                cfg_enable,
  input  logic                cfg_lte,
  input  logic [9:0]          cfg_cell_id,
  input  logic [PRB_W-1:0]    cfg_n_prb,
  input  logic                sweep_done,

  // statistics release with the slot released
  input  logic                release_valid,
  input  logic [SLOT_W-1:0]   release_slot,

  // to the buffer
  output logic                re_valid,
  output logic [21:0]         re_data,
  output logic [3:0]          re_index,
  output logic [PRB_W-1:0]    re_prb,
  output logic                re_stream,
  output logic                re_new_symbol,
  output logic                re_dmrs,
  output logic [KEY_W-1:0]    re_key,
  output logic                re_last,
  output logic                re_fresh,
  output logic                mon_dropped,

  // landed symbols from the buffer
  input  logic                landed,
  input  logic [KEY_W-1:0]    landed_key,

  // entries of the buffer that hold the ring bases of the lists
  output logic                dmrs_entry,
  output logic                est_entry,

  // estimator start, carrier and section list
  input  logic                start_allowed,
  input  logic                est_busy,
  input  logic                est_idle,
  output logic                est_launch,
  output logic                est_start,
  output logic [SLOT_W-1:0]   est_slot,
  output logic [SYMBOL_W-1:0] est_dmrs_symbol,
  output logic [4:0]          est_section_count,
  output logic                est_lte,
  output logic [9:0]          est_cell_id,
  output logic [PRB_W-1:0]    est_n_prb,
  input  logic [3:0]          section_index,
  output logic [PRB_W-1:0]    section_first_prb,
  output logic [PRB_W-1:0]    section_prb_count,
  output logic                section_two_ports,
  output logic [3:0]          section_shift
);

  localparam int OWED_W = 6;

  // port register
  logic              port_valid;
  logic [22:0]       port_data;
  logic [TAG_W-1:0]  port_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ru_ready <= 1'b0;
      port_valid <= 1'b0;
      port_data <= '0;
      port_tag <= '0;
    end else begin
      ru_ready <= sweep_done && cfg_valid && cfg_enable;
      port_valid <= ru_valid && ru_ready;
      port_data <= ru_data[22:0];
      port_tag <= ru_tag;
    end
  end

  // section table
  logic [15:0]          entry_valid;
  logic [TAG_W-1:0]     entry_tag [16];
  logic [SLOT_W-1:0]    entry_slot [16];
  logic [SYMBOL_W-1:0]  entry_symbol [16];
  logic [PRB_W-1:0]     entry_first_prb [16];
  logic [PRB_W-1:0]     entry_prb_left [16];
  logic [15:0]          entry_is_dmrs;
  logic [15:0]          entry_estimated;
  logic [15:0]          entry_two_ports;
  logic [3:0]           entry_shift [16];
  logic [15:0]          entry_fresh;

  logic [3:0]           alloc_index;
  logic [PRB_W-1:0]     alloc_prb_count;
  logic                 alloc_estimated;

  assign alloc_index = alloc_data[3:0];
  assign alloc_prb_count = alloc_data[34:26];
  assign alloc_estimated = alloc_data[39] && (!cfg_lte || alloc_prb_count >= 9'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_is_dmrs <= '0;
      entry_estimated <= '0;
      entry_two_ports <= '0;
      for (int i = 0; i < 16; i++) begin
        entry_tag[i] <= '0;
        entry_slot[i] <= '0;
        entry_symbol[i] <= '0;
        entry_first_prb[i] <= '0;
        entry_prb_left[i] <= '0;
        entry_shift[i] <= '0;
      end
    end else if (alloc_valid) begin
      entry_valid[alloc_index] <= 1'b1;
      entry_tag[alloc_index] <= alloc_data[7:0];
      entry_slot[alloc_index] <= alloc_data[12:8];
      entry_symbol[alloc_index] <= alloc_data[16:13];
      entry_first_prb[alloc_index] <= alloc_data[25:17];
      entry_prb_left[alloc_index] <= alloc_prb_count - 9'd1;
      entry_is_dmrs[alloc_index] <= alloc_data[16:13] == alloc_data[38:35];
      entry_estimated[alloc_index] <= alloc_estimated;
      entry_two_ports[alloc_index] <= alloc_data[40];
      entry_shift[alloc_index] <= alloc_data[44:41];
    end
  end

  // sections allocated since the configuration came into force
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_fresh <= '0;
    end else if (!cfg_valid) begin
      entry_fresh <= '0;
    end else if (alloc_valid) begin
      entry_fresh[alloc_index] <= 1'b1;
    end
  end

  // table lookup
  logic [3:0]           lookup_index;
  logic                 look_valid;
  logic                 look_hit;
  logic [21:0]          look_data;
  logic                 look_stream;
  logic [TAG_W-1:0]     look_tag;
  logic [SLOT_W-1:0]    look_slot;
  logic [SYMBOL_W-1:0]  look_symbol;
  logic [PRB_W-1:0]     look_first_prb;
  logic [PRB_W-1:0]     look_prb_left;
  logic                 look_is_dmrs;
  logic                 look_estimated;
  logic                 look_two_ports;
  logic [3:0]           look_shift;
  logic                 look_fresh;

  assign lookup_index = port_tag[3:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_valid <= 1'b0;
      look_hit <= 1'b0;
      look_data <= '0;
      look_stream <= 1'b0;
      look_tag <= '0;
      look_slot <= '0;
      look_symbol <= '0;
      look_first_prb <= '0;
      look_prb_left <= '0;
      look_is_dmrs <= 1'b0;
      look_estimated <= 1'b0;
      look_two_ports <= 1'b0;
      look_shift <= '0;
      look_fresh <= 1'b0;
    end else begin
      look_valid <= port_valid;
      look_hit <= entry_valid[lookup_index] && entry_tag[lookup_index] == port_tag;
      look_data <= port_data[21:0];
      look_stream <= port_data[22];
      look_tag <= port_tag;
      look_slot <= entry_slot[lookup_index];
      look_symbol <= entry_symbol[lookup_index];
      look_first_prb <= entry_first_prb[lookup_index];
      look_prb_left <= entry_prb_left[lookup_index];
      look_is_dmrs <= entry_is_dmrs[lookup_index];
      look_estimated <= entry_estimated[lookup_index];
      look_two_ports <= entry_two_ports[lookup_index];
      look_shift <= entry_shift[lookup_index];
      look_fresh <= entry_fresh[lookup_index];
    end
  end

  // symbol and run counters
  logic [12:0]          symbol_length;
  logic                 symbol_open;
  logic [SLOT_W-1:0]    symbol_slot;
  logic [SYMBOL_W-1:0]  symbol_number;
  logic                 symbol_is_dmrs;
  logic [12:0]          symbol_left;
  logic                 run_open;
  logic [TAG_W-1:0]     run_tag;
  logic                 run_stream;
  logic [3:0]           previous_index;
  logic [PRB_W-1:0]     previous_prb;
  logic [PRB_W-1:0]     previous_left;

  logic                 accept;
  logic                 symbol_match;
  logic                 run_match;
  logic                 prb_step;
  logic [3:0]           continue_index;
  logic [PRB_W-1:0]     continue_prb;
  logic [PRB_W-1:0]     continue_left;
  logic [3:0]           this_index;
  logic [PRB_W-1:0]     this_prb;
  logic [PRB_W-1:0]     this_left;
  logic                 run_end;
  logic                 symbol_end;
  logic                 dmrs_now;

  assign accept = look_valid && look_hit;
  assign symbol_match = symbol_open && look_slot == symbol_slot && look_symbol == symbol_number;
  assign run_match = run_open && symbol_match && look_tag == run_tag && look_stream == run_stream;

  // the increments start from registers, in parallel with the compare
  assign prb_step = previous_index == 4'd11;
  assign continue_index = prb_step ? 4'd0 : previous_index + 4'd1;
  assign continue_prb = prb_step ? previous_prb + 9'd1 : previous_prb;
  assign continue_left = prb_step ? previous_left - 9'd1 : previous_left;
  assign this_index = run_match ? continue_index : 4'd0;
  assign this_prb = run_match ? continue_prb : look_first_prb;
  assign this_left = run_match ? continue_left : look_prb_left;
  assign run_end = this_index == 4'd11 && this_left == '0;
  assign symbol_end = symbol_match && symbol_left == 13'd1;
  assign dmrs_now = symbol_match ? symbol_is_dmrs : look_is_dmrs;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_length <= '0;
    end else begin
      symbol_length <= 13'({cfg_n_prb, 4'b0}) + 13'({cfg_n_prb, 3'b0}) - 13'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_open <= 1'b0;
      symbol_slot <= '0;
      symbol_number <= '0;
      symbol_is_dmrs <= 1'b0;
      symbol_left <= '0;
      run_open <= 1'b0;
      run_tag <= '0;
      run_stream <= 1'b0;
      previous_index <= '0;
      previous_prb <= '0;
      previous_left <= '0;
    end else if (accept) begin
      if (!symbol_match) begin
        symbol_slot <= look_slot;
        symbol_number <= look_symbol;
        symbol_is_dmrs <= look_is_dmrs;
        symbol_left <= symbol_length;
      end else begin
        symbol_left <= symbol_left - 13'd1;
      end
      symbol_open <= !symbol_end;

      run_open <= !run_end;
      run_tag <= look_tag;
      run_stream <= look_stream;
      previous_index <= this_index;
      previous_prb <= this_prb;
      previous_left <= this_left;
    end
  end

  // output register toward the buffer
  logic                 list_begin;
  logic                 list_append;
  logic [SLOT_W-1:0]    list_slot_in;
  logic [SYMBOL_W-1:0]  list_symbol_in;
  logic [PRB_W-1:0]     list_first_prb_in;
  logic [PRB_W-1:0]     list_prb_left_in;
  logic                 list_two_ports_in;
  logic [3:0]           list_shift_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      re_valid <= 1'b0;
      re_data <= '0;
      re_index <= '0;
      re_prb <= '0;
      re_stream <= 1'b0;
      re_new_symbol <= 1'b0;
      re_dmrs <= 1'b0;
      re_key <= '0;
      re_last <= 1'b0;
      re_fresh <= 1'b0;
      mon_dropped <= 1'b0;
      list_begin <= 1'b0;
      list_append <= 1'b0;
      list_slot_in <= '0;
      list_symbol_in <= '0;
      list_first_prb_in <= '0;
      list_prb_left_in <= '0;
      list_two_ports_in <= 1'b0;
      list_shift_in <= '0;
    end else begin
      re_valid <= accept;
      re_data <= look_data;
      re_index <= this_index;
      re_prb <= this_prb;
      re_stream <= look_stream;
      re_new_symbol <= accept && !symbol_match;
      re_dmrs <= look_is_dmrs;
      re_key <= {look_slot[0], look_symbol};
      re_last <= symbol_end;
      re_fresh <= look_fresh;
      mon_dropped <= look_valid && !look_hit;
      list_begin <= accept && !symbol_match && look_is_dmrs;
      list_append <= accept && !run_match && dmrs_now && !look_stream && look_estimated;
      list_slot_in <= look_slot;
      list_symbol_in <= look_symbol;
      list_first_prb_in <= look_first_prb;
      list_prb_left_in <= look_prb_left;
      list_two_ports_in <= look_two_ports;
      list_shift_in <= look_shift;
    end
  end

  // dmrs section lists
  // The lane holds the lists of two DMRS symbols, the head and the one after it, each with the slot
  // it belongs to, its carrier and the entry of its ring base in the buffer. The entry also selects
  // the list's bank of 16 sections. A list may start once the top has released the slot of the
  // DMRS symbol begun before it, or its own slot.
  // With few slots a frame a slot number comes back within the top's lag, so each list also counts
  // the releases owed up to that of the slot begun before it, and a matching number counts only
  // once none is owed. After a restart, an enable or a lost DMRS symbol the count may fall short.
  // The count stops at 63, which only a DU stall of that many slots reaches, and the top then
  // skips or gives up every slot that it falls short by.
  logic [1:0]           list_valid;
  logic [1:0]           list_complete;
  logic [1:0]           list_landed;
  logic [1:0]           list_go;
  logic [1:0]           list_entry;
  logic [KEY_W-1:0]     list_key [2];
  logic [SLOT_W-1:0]    list_slot [2];
  logic [SLOT_W-1:0]    list_pred [2];
  logic [4:0]           list_count [2];
  logic [1:0]           list_lte;
  logic [9:0]           list_cell_id [2];
  logic [PRB_W-1:0]     list_n_prb [2];
  logic [OWED_W-1:0]    list_owed [2];
  logic                 launched;
  logic [PRB_W-1:0]     list_first_prb [32];
  logic [PRB_W-1:0]     list_prb_count [32];
  logic [31:0]          list_two_ports;
  logic [3:0]           list_shift [32];

  // the DMRS symbol begun last, and the top's last release since it began
  logic                 previous_valid;
  logic [SLOT_W-1:0]    previous_slot;
  logic                 previous_released;
  logic                 recent_valid;
  logic [SLOT_W-1:0]    recent_slot;
  logic                 recent_fresh;
  logic [SLOT_W-1:0]    alloc_slot;
  logic                 alloc_enter;
  logic                 owed_valid;
  logic [OWED_W-1:0]    previous_owed;

  logic                 symbol_begin;
  logic                 symbol_last;
  logic                 start_now;
  logic                 running;
  logic                 stale;
  logic                 begin_go;
  logic                 begin_released;
  logic                 begin_past;
  logic [1:0]           list_ready;
  logic [OWED_W-1:0]    owed_now;
  logic [OWED_W-1:0]    owed_step;
  logic [OWED_W-1:0]    begin_owed;

  logic [1:0]           next_valid;
  logic [1:0]           next_complete;
  logic [1:0]           next_landed;
  logic [1:0]           next_go;
  logic [1:0]           next_entry;
  logic [KEY_W-1:0]     next_key [2];
  logic [SLOT_W-1:0]    next_slot [2];
  logic [SLOT_W-1:0]    next_pred [2];
  logic [4:0]           next_count [2];
  logic [1:0]           next_lte;
  logic [9:0]           next_cell_id [2];
  logic [PRB_W-1:0]     next_n_prb [2];
  logic [OWED_W-1:0]    next_owed [2];
  logic                 next_launched;
  logic                 newest;
  logic                 receiving;
  logic                 record_slot;
  logic                 append_now;
  logic [4:0]           append_index;
  logic                 list_write;
  logic [4:0]           list_write_index;
  logic [PRB_W-1:0]     list_write_first_prb;
  logic [PRB_W-1:0]     list_write_prb_count;
  logic                 list_write_two_ports;
  logic [3:0]           list_write_shift;

  assign symbol_begin = re_valid && re_new_symbol;
  assign symbol_last = re_valid && re_last;
  assign running = start_now || est_start || est_busy;

  // a list whose successor may start is stale: the top is done with its slot
  assign list_ready[0] = list_go[0] && list_owed[0] == '0;
  assign list_ready[1] = list_go[1] && list_owed[1] == '0;
  assign stale = list_valid[0] && !launched && list_valid[1] && list_ready[1];
  assign start_now = list_valid[0] && list_landed[0] && list_ready[0] && !launched && !stale
                     && start_allowed && est_idle && cfg_enable;
  assign est_launch = start_now;
  assign est_entry = list_entry[0];

  // A new list may start at once if nothing was begun before it since the lane was enabled, or if
  // the top has released the slot before it or its own slot. A release counts only if it came
  // after the DMRS symbol before began, because a frame later the same slot number is a new slot.
  // One of its own slot number must also have come after the allocations last moved on to a new
  // slot: with few slots a frame and a count that fell short, an earlier release may name the
  // slot. The count still takes it, so that it never runs over.
  assign alloc_enter = alloc_valid && alloc_data[12:8] != alloc_slot;
  assign begin_released = (recent_valid && recent_slot == list_slot_in)
                          || (release_valid && release_slot == list_slot_in);
  assign begin_go = !previous_valid || previous_released
                    || (recent_valid && recent_fresh && recent_slot == list_slot_in)
                    || (release_valid && (release_slot == list_slot_in || release_slot == previous_slot));

  // releases owed before the top is done with the slot of the DMRS symbol begun last. A list whose
  // slot number repeats the last one lost at least a slot between them. Once nothing is owed, a
  // release of another number than the list's own shows the top past the slot before it, and only
  // the list's own release is owed. Two would run over after a stall that lost every DMRS symbol
  // up to one of the same number.
  assign owed_now = !owed_valid ? '0 : previous_owed - OWED_W'(release_valid && previous_owed != '0);
  assign owed_step = owed_valid && list_slot_in == previous_slot ? OWED_W'(2) : OWED_W'(1);
  assign begin_past = (recent_valid && recent_slot != list_slot_in)
                      || (release_valid && release_slot != list_slot_in);
  assign begin_owed = owed_now == '0 && begin_released ? '0
                      : owed_now == '0 && begin_past ? OWED_W'(1)
                      : owed_now >= OWED_W'(62) ? '1 : owed_now + owed_step;

  always_comb begin
    next_valid = list_valid;
    next_complete = list_complete;
    next_landed = list_landed;
    next_go = list_go;
    next_entry = list_entry;
    next_key = list_key;
    next_slot = list_slot;
    next_pred = list_pred;
    next_count = list_count;
    next_lte = list_lte;
    next_cell_id = list_cell_id;
    next_n_prb = list_n_prb;
    next_owed = list_owed;
    next_launched = launched || start_now;
    record_slot = 1'b0;
    append_now = 1'b0;
    append_index = '0;

    // releases and landing
    for (int i = 0; i < 2; i++) begin
      if (release_valid && (release_slot == list_pred[i] || release_slot == list_slot[i])) begin
        next_go[i] = 1'b1;
      end
      if (release_valid && list_owed[i] != '0) begin
        next_owed[i] = list_owed[i] - OWED_W'(1);
      end
    end
    if (landed && list_valid[0] && !list_landed[0] && list_key[0] == landed_key) begin
      next_landed[0] = 1'b1;
    end else if (landed && list_valid[1] && !list_landed[1] && list_key[1] == landed_key) begin
      next_landed[1] = 1'b1;
    end

    // the newest list takes the symbol's last RE, or is left unlanded for good by the next symbol
    newest = list_valid[1];
    if (symbol_last && list_valid[newest]) begin
      next_complete[newest] = 1'b1;
    end
    if (symbol_begin && list_valid[newest] && !list_complete[newest]) begin
      next_valid[newest] = 1'b0;
    end

    // a disabled lane keeps only the list being estimated
    if (!cfg_enable) begin
      next_valid[0] = next_valid[0] && next_launched;
      next_valid[1] = 1'b0;
    end

    // The head leaves once estimated or stale. A third list takes the place of the head if that has
    // not started, else of the list after it, and the slot given up reports no statistics here.
    if ((launched && !running && est_idle) || stale
        || (list_begin && cfg_enable && next_valid[0] && next_valid[1] && !next_launched)) begin
      next_launched = 1'b0;
      next_valid[0] = next_valid[1];
      next_complete[0] = next_complete[1];
      next_landed[0] = next_landed[1];
      next_go[0] = next_go[1];
      next_entry[0] = next_entry[1];
      next_key[0] = next_key[1];
      next_slot[0] = next_slot[1];
      next_pred[0] = next_pred[1];
      next_count[0] = next_count[1];
      next_lte[0] = next_lte[1];
      next_cell_id[0] = next_cell_id[1];
      next_n_prb[0] = next_n_prb[1];
      next_owed[0] = next_owed[1];
      next_valid[1] = 1'b0;
    end

    // the buffer takes the ring base of every DMRS symbol into the entry that no list kept holds
    dmrs_entry = next_valid[0] && !next_entry[0];
    if (list_begin && cfg_enable) begin
      record_slot = next_valid[0];
      next_valid[record_slot] = 1'b1;
      next_complete[record_slot] = 1'b0;
      next_landed[record_slot] = 1'b0;
      next_go[record_slot] = begin_go;
      next_entry[record_slot] = dmrs_entry;
      next_key[record_slot] = {list_slot_in[0], list_symbol_in};
      next_slot[record_slot] = list_slot_in;
      next_pred[record_slot] = previous_slot;
      next_count[record_slot] = '0;
      next_lte[record_slot] = cfg_lte;
      next_cell_id[record_slot] = cfg_cell_id;
      next_n_prb[record_slot] = cfg_n_prb;
      next_owed[record_slot] = owed_now;
    end

    // no release is owed across a restart
    if (!cfg_valid || !cfg_enable) begin
      next_owed[0] = '0;
      next_owed[1] = '0;
    end

    // sections of the newest list, which is still receiving its symbol
    receiving = next_valid[1];
    if (list_append && next_valid[receiving] && !next_complete[receiving]) begin
      if (next_count[receiving] < 5'd16) begin
        append_now = 1'b1;
        append_index = {next_entry[receiving], next_count[receiving][3:0]};
        next_count[receiving] = next_count[receiving] + 5'd1;
      end else begin
        next_valid[receiving] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_valid <= '0;
      list_complete <= '0;
      list_landed <= '0;
      list_go <= '0;
      list_entry <= '0;
      list_lte <= '0;
      launched <= 1'b0;
      est_start <= 1'b0;
      for (int i = 0; i < 2; i++) begin
        list_key[i] <= '0;
        list_slot[i] <= '0;
        list_pred[i] <= '0;
        list_count[i] <= '0;
        list_cell_id[i] <= '0;
        list_n_prb[i] <= '0;
        list_owed[i] <= '0;
      end
    end else begin
      list_valid <= next_valid;
      list_complete <= next_complete;
      list_landed <= next_landed;
      list_go <= next_go;
      list_entry <= next_entry;
      list_key <= next_key;
      list_slot <= next_slot;
      list_pred <= next_pred;
      list_count <= next_count;
      list_lte <= next_lte;
      list_cell_id <= next_cell_id;
      list_n_prb <= next_n_prb;
      list_owed <= next_owed;
      launched <= next_launched;
      est_start <= start_now;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_valid <= 1'b0;
      previous_slot <= '0;
      previous_released <= 1'b0;
      recent_valid <= 1'b0;
      recent_slot <= '0;
      recent_fresh <= 1'b0;
      alloc_slot <= '0;
      owed_valid <= 1'b0;
      previous_owed <= '0;
    end else begin
      previous_owed <= owed_now;
      if (alloc_valid) begin
        alloc_slot <= alloc_data[12:8];
      end
      if (release_valid) begin
        recent_valid <= 1'b1;
        recent_slot <= release_slot;
        if (release_slot == previous_slot) begin
          previous_released <= 1'b1;
        end
      end
      // a release in the cycle of an entry counts as before it
      recent_fresh <= (recent_fresh || release_valid) && !alloc_enter;
      if (list_begin) begin
        previous_valid <= 1'b1;
        previous_slot <= list_slot_in;
        previous_released <= release_valid && release_slot == list_slot_in;
        owed_valid <= 1'b1;
        previous_owed <= begin_owed;
        recent_valid <= release_valid;
      end
      if (!cfg_enable) begin
        previous_valid <= 1'b0;
      end
      if (!cfg_valid || !cfg_enable) begin
        owed_valid <= 1'b0;
        previous_owed <= '0;
      end
    end
  end

  // entries are written a cycle after the count, well before any start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_write <= 1'b0;
      list_write_index <= '0;
      list_write_first_prb <= '0;
      list_write_prb_count <= '0;
      list_write_two_ports <= 1'b0;
      list_write_shift <= '0;
    end else begin
      list_write <= append_now;
      list_write_index <= append_index;
      list_write_first_prb <= list_first_prb_in;
      list_write_prb_count <= list_prb_left_in + 9'd1;
      list_write_two_ports <= list_two_ports_in;
      list_write_shift <= list_shift_in;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_two_ports <= '0;
      for (int i = 0; i < 32; i++) begin
        list_first_prb[i] <= '0;
        list_prb_count[i] <= '0;
        list_shift[i] <= '0;
      end
    end else if (list_write) begin
      list_first_prb[list_write_index] <= list_write_first_prb;
      list_prb_count[list_write_index] <= list_write_prb_count;
      list_two_ports[list_write_index] <= list_write_two_ports;
      list_shift[list_write_index] <= list_write_shift;
    end
  end

  // the head's list and carrier, for the estimator
  logic [4:0] section_entry;

  assign section_entry = {list_entry[0], section_index};
  assign est_slot = list_slot[0];
  assign est_dmrs_symbol = list_key[0][SYMBOL_W-1:0];
  assign est_section_count = list_count[0];
  assign est_lte = list_lte[0];
  assign est_cell_id = list_cell_id[0];
  assign est_n_prb = list_n_prb[0];
  assign section_first_prb = list_first_prb[section_entry];
  assign section_prb_count = list_prb_count[section_entry];
  assign section_two_ports = list_two_ports[section_entry];
  assign section_shift = list_shift[section_entry];

endmodule
