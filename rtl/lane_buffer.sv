module lane_buffer
  import ulc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [PRB_W-1:0]      cfg_n_prb,
  input  logic                  cfg_valid,

  // from the ingress
  input  logic                  re_valid,
  input  logic [21:0]           re_data,
  input  logic [3:0]            re_index,
  input  logic [PRB_W-1:0]      re_prb,
  input  logic                  re_stream,
  input  logic                  re_new_symbol,
  input  logic                  re_dmrs,
  input  logic [KEY_W-1:0]      re_key,
  input  logic                  re_last,
  input  logic                  re_fresh,

  // top reads and releases from the lane input register
  input  logic                  buf_rd,
  input  logic [KEY_W-1:0]      buf_key,
  input  logic                  buf_stream,
  input  logic [PRB_W-1:0]      buf_prb,
  input  logic [3:0]            buf_re,
  input  logic                  buf_release,
  input  logic [KEY_W-1:0]      buf_release_key,
  output logic [BUF_DATA_W-1:0] buf_data,
  output logic                  buf_landed,
  output logic [KEY_W-1:0]      buf_landed_key,
  output logic [FREE_W-1:0]     buf_free,
  output logic                  mon_overwrite,

  // ring bases of the two DMRS lists, and the estimator's carrier
  input  logic                  dmrs_entry,
  input  logic                  est_entry,
  input  logic [PRB_W-1:0]      est_n_prb,

  // estimator word port
  input  logic                  est_launch,
  input  logic                  word_req,
  input  logic                  word_stream,
  input  logic [PRB_W-1:0]      word_prb,
  input  logic                  word_half,
  output logic                  word_grant,
  output logic                  word_valid,
  output logic [111:0]          word_data,
  output logic                  word_stale
);

  localparam int COUNT_W = 16;

  logic [RING_ADDR_W-1:0] stream_offset_top;
  logic [RING_ADDR_W-1:0] stream_offset_write;
  logic [10:0]            region_words;

  assign region_words = {cfg_n_prb, 2'b0};

  // memory banks
  logic [15:0]        bank_enable;
  logic [15:0]        bank_write;
  logic [7:0]         bank_row [16];
  // bits 127:116 of every word are written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0]       bank_read [16];
  /* verilator lint_on UNUSEDSIGNAL */
  logic [127:0]       write_word;

  for (genvar bank = 0; bank < 16; bank++) begin : u_bank
    sram_256x128 u_sram (
      .clk          (clk),
      .chip_enable  (bank_enable[bank]),
      .write_enable (bank_write[bank]),
      .address      (bank_row[bank]),
      .write_data   (write_word),
      .read_data    (bank_read[bank])
    );
  end

  // symbol base table
  logic [31:0]              table_valid;
  logic [COUNT_W-1:0]       table_base [32];
  logic [3:0]               table_sequence [32];

  // ring state
  logic [COUNT_W-1:0]       head;
  logic [COUNT_W-1:0]       tail;
  logic [COUNT_W-1:0]       used;
  logic [10:0]              open_left;
  logic [COUNT_W-1:0]       backlog;
  logic [COUNT_W:0]         written;
  logic [3:0]               sequence_count;
  logic [RING_ADDR_W-1:0]   symbol_base;
  logic [3:0]               symbol_sequence;
  logic [RING_ADDR_W-1:0]   dmrs_base [2];
  logic [3:0]               dmrs_sequence [2];
  logic [RING_ADDR_W-1:0]   est_base;
  logic [3:0]               est_sequence;
  logic                     allocate;
  logic                     allocate_late;

  assign allocate = re_valid && re_new_symbol;

  // word packer
  logic [2:0]               re_slot;
  logic                     re_half;
  logic [17:0]              pack [5];
  logic                     word_done;
  logic [RING_ADDR_W-1:0]   write_address;

  assign re_half = re_index >= 4'd6;
  assign re_slot = re_half ? 3'(re_index - 4'd6) : re_index[2:0];
  assign word_done = re_valid && re_slot == 3'd5;
  assign stream_offset_write = re_stream ? {2'b0, cfg_n_prb, 1'b0} : '0;
  assign write_address = symbol_base + stream_offset_write + {2'b0, re_prb, re_half};

  // write staging
  logic               stage_valid;
  logic [3:0]         stage_bank;
  logic [7:0]         stage_row;
  logic [115:0]       stage_data;
  logic               stage_last;
  logic [KEY_W-1:0]   stage_key;
  logic               stage_go;

  assign write_word = {12'd0, stage_data};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 5; i++) begin
        pack[i] <= '0;
      end
    end else if (re_valid && re_slot != 3'd5) begin
      pack[re_slot] <= re_data[17:0];
    end
  end

  // top read, request stage
  logic                     read_half;
  logic [2:0]               read_slot;
  logic [15:0]              read_id;
  logic [15:0]              held_id;
  logic                     held_valid;
  logic                     read_sram;
  logic [RING_ADDR_W-1:0]   read_address;
  logic [3:0]               read_bank;

  assign read_half = buf_re >= 4'd6;
  assign read_slot = read_half ? 3'(buf_re - 4'd6) : buf_re[2:0];
  assign read_id = {buf_key, buf_stream, buf_prb, read_half};
  assign read_sram = buf_rd && (buf_re == 4'd0 || buf_re == 4'd6 || !held_valid || read_id != held_id);
  assign stream_offset_top = buf_stream ? {2'b0, cfg_n_prb, 1'b0} : '0;
  assign read_address = table_base[buf_key][RING_ADDR_W-1:0] + stream_offset_top + {2'b0, buf_prb, read_half};
  assign read_bank = read_address[3:0];

  // estimator request stages
  logic               est_request_valid;
  logic               est_request_stream;
  logic [PRB_W-1:0]   est_request_prb;
  logic               est_request_half;
  logic               est_address_valid;
  logic [3:0]         est_address_bank;
  logic [7:0]         est_address_row;
  logic               est_read;
  logic               est_advance;
  logic [RING_ADDR_W-1:0] est_address;
  logic [RING_ADDR_W-1:0] stream_offset_est;

  assign word_grant = word_req && (!est_request_valid || !est_address_valid);
  assign est_read = est_address_valid && !read_sram && !(stage_valid && stage_bank == est_address_bank);
  assign est_advance = est_request_valid && (!est_address_valid || est_read);
  assign stream_offset_est = est_request_stream ? {2'b0, est_n_prb, 1'b0} : '0;
  assign est_address = est_base + stream_offset_est + {2'b0, est_request_prb, est_request_half};

  // bank arbitration: top read, then the staged write, then the estimator
  assign stage_go = stage_valid && !(read_sram && read_bank == stage_bank);

  always_comb begin
    for (int bank = 0; bank < 16; bank++) begin
      bank_enable[bank] = 1'b0;
      bank_write[bank] = 1'b0;
      bank_row[bank] = est_address_row;
      if (read_sram && read_bank == 4'(bank)) begin
        bank_enable[bank] = 1'b1;
        bank_row[bank] = read_address[11:4];
      end else if (stage_go && stage_bank == 4'(bank)) begin
        bank_enable[bank] = 1'b1;
        bank_write[bank] = 1'b1;
        bank_row[bank] = stage_row;
      end else if (est_read && est_address_bank == 4'(bank)) begin
        bank_enable[bank] = 1'b1;
      end
    end
  end

  // ring allocation, staging and landing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_count <= '0;
      symbol_base <= '0;
      symbol_sequence <= '0;
      dmrs_base <= '{default: '0};
      dmrs_sequence <= '{default: '0};
      est_base <= '0;
      est_sequence <= '0;
      allocate_late <= 1'b0;
      stage_valid <= 1'b0;
      stage_bank <= '0;
      stage_row <= '0;
      stage_data <= '0;
      stage_last <= 1'b0;
      stage_key <= '0;
      buf_landed <= 1'b0;
      buf_landed_key <= '0;
    end else begin
      allocate_late <= allocate;
      if (allocate) begin
        symbol_base <= head[RING_ADDR_W-1:0];
        symbol_sequence <= sequence_count;
        sequence_count <= sequence_count + 4'd1;
        if (re_dmrs) begin
          dmrs_base[dmrs_entry] <= head[RING_ADDR_W-1:0];
          dmrs_sequence[dmrs_entry] <= sequence_count;
        end
      end

      if (est_launch) begin
        est_base <= dmrs_base[est_entry];
        est_sequence <= dmrs_sequence[est_entry];
      end

      buf_landed <= stage_go && stage_last;
      if (stage_go) begin
        buf_landed_key <= stage_key;
      end

      if (word_done) begin
        stage_valid <= 1'b1;
        stage_bank <= write_address[3:0];
        stage_row <= write_address[11:4];
        stage_data <= {symbol_sequence, re_data[21:18], re_data[17:0],
                       pack[4], pack[3], pack[2], pack[1], pack[0]};
        stage_last <= re_last;
        stage_key <= re_key;
      end else if (stage_go) begin
        stage_valid <= 1'b0;
      end
    end
  end

  // release and dead-entry sweep share one table port
  logic [4:0]               sweep_index;
  logic [4:0]               check_index;
  logic                     check_release;
  logic                     check_valid;
  logic [COUNT_W-1:0]       check_base;
  logic [COUNT_W-1:0]       check_past;
  logic                     check_dead;
  logic                     check_live;
  logic                     check_overdue;
  logic                     behind;
  logic                     behind_now;
  logic                     alloc_seen;
  logic                     release_seen;
  logic                     slot_passed;
  logic                     fresh_allocate;
  logic [KEY_W-1:0]         last_alloc;
  logic [KEY_W-1:0]         released_key;
  logic [KEY_W-1:0]         released_ahead;
  logic [KEY_W-1:0]         alloc_lead;
  logic [KEY_W-1:0]         release_step;
  logic [KEY_W-1:0]         first_gap;
  logic [KEY_W-1:0]         passed_kept;

  assign check_past = tail - check_base - COUNT_W'(region_words);
  assign check_dead = !check_past[COUNT_W-1];
  assign check_live = check_valid && !check_dead;

  // a lane later than the top allocates a symbol after its release, which
  // then finds no live region. while the lane is behind the last release,
  // the sweep frees a live region whose key is that release's or up to one
  // slot before it.
  assign released_ahead = released_key - check_index;
  assign check_overdue = !check_release && check_live && !allocate_late && behind
                      && !released_ahead[KEY_W-1];

  // the key holds slot[0] alone, so a lane more than a slot ahead has keys in
  // that range too, and the lane's place is followed from release to release.
  // a release that finds a live region leaves the lane at or after it; one
  // that finds none leaves it behind if it was behind the release before, or
  // if its last allocation, counted from the release before, comes short of
  // this one. the lane leaves the state with its first allocation after the
  // release. the first release after a configuration comes into force has
  // nothing to count from: the lane is behind if it allocated nothing since,
  // or if its last allocation lies before the release in the same slot.
  // the top combines nothing before the slot of its first release, so until
  // a release of another slot comes, an allocation of the other slot lies
  // after the release. only symbols of sections allocated since the start
  // count, because an ru may still send words of a section allocated before
  // a stop, and those lie before every symbol that the top combines.
  assign fresh_allocate = allocate && re_fresh;
  assign alloc_lead = last_alloc - released_key;
  assign release_step = check_index - released_key;
  assign first_gap = check_index - last_alloc;
  assign passed_kept = released_key - re_key;

  always_comb begin
    if (check_live) begin
      behind_now = 1'b0;
    end else if (!alloc_seen) begin
      behind_now = 1'b1;
    end else if (!release_seen) begin
      behind_now = first_gap != '0 && !first_gap[KEY_W-1]
                && last_alloc[KEY_W-1] == check_index[KEY_W-1];
    end else if (behind) begin
      behind_now = 1'b1;
    end else begin
      behind_now = alloc_lead < release_step;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_index <= '0;
      check_index <= '0;
      check_release <= 1'b0;
      check_valid <= 1'b0;
      check_base <= '0;
    end else begin
      check_release <= buf_release;
      if (buf_release) begin
        check_index <= buf_release_key;
      end else begin
        check_index <= sweep_index;
        sweep_index <= sweep_index + 5'd1;
      end
      check_valid <= table_valid[buf_release ? buf_release_key : sweep_index];
      check_base <= table_base[buf_release ? buf_release_key : sweep_index];
    end
  end

  // last release and allocation, and whether the lane is behind the release.
  // all is dropped while no configuration is in force, so that a restart at
  // another slot cannot free the new symbols
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      behind <= 1'b0;
      alloc_seen <= 1'b0;
      release_seen <= 1'b0;
      slot_passed <= 1'b0;
      last_alloc <= '0;
      released_key <= '0;
    end else if (!cfg_valid) begin
      behind <= 1'b0;
      alloc_seen <= 1'b0;
      release_seen <= 1'b0;
      slot_passed <= 1'b0;
    end else begin
      if (check_release) begin
        behind <= behind_now;
        released_key <= check_index;
        release_seen <= 1'b1;
        slot_passed <= slot_passed || (release_seen && check_index[KEY_W-1] != released_key[KEY_W-1]);
      end else if (fresh_allocate && (passed_kept[KEY_W-1]
                                      || (!slot_passed && re_key[KEY_W-1] != released_key[KEY_W-1]))) begin
        behind <= 1'b0;
      end
      if (fresh_allocate) begin
        last_alloc <= re_key;
        alloc_seen <= 1'b1;
      end
    end
  end

  // an entry is dropped once the tail has passed its region, to keep every
  // live entry within half the counter range of the tail
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_valid <= '0;
      for (int i = 0; i < 32; i++) begin
        table_base[i] <= '0;
        table_sequence[i] <= '0;
      end
    end else begin
      if (!check_release && check_valid && check_dead && !allocate_late) begin
        table_valid[check_index] <= 1'b0;
      end
      if (allocate) begin
        table_valid[re_key] <= 1'b1;
        table_base[re_key] <= head;
        table_sequence[re_key] <= sequence_count;
      end
    end
  end

  // head, tail and free words
  // the open symbol's words count as used only once written, so the free space
  // falls word by word as the ru sends. a release of the open symbol leaves the
  // tail inside its region, and the ring then reads as empty.
  // the tail is dragged along once the ring is overrun by four times its
  // size, which keeps the modular comparisons valid
  assign backlog = head - tail;
  assign written = {1'b0, backlog} - (COUNT_W + 1)'(open_left);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      used <= '0;
      open_left <= '0;
      buf_free <= FREE_W'(RING_WORDS);
    end else begin
      if (allocate) begin
        head <= head + COUNT_W'(region_words);
        open_left <= region_words;
      end else if (word_done && open_left != '0) begin
        open_left <= open_left - 11'd1;
      end
      if ((check_release && check_live) || check_overdue) begin
        tail <= check_base + COUNT_W'(region_words);
      end else if (allocate && used[COUNT_W-1:14] != '0) begin
        tail <= tail + COUNT_W'(region_words);
      end
      used <= written[COUNT_W] ? '0 : written[COUNT_W-1:0];
      buf_free <= used >= COUNT_W'(RING_WORDS) ? '0 : FREE_W'(COUNT_W'(RING_WORDS) - used);
    end
  end

  // estimator request and address registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      est_request_valid <= 1'b0;
      est_request_stream <= 1'b0;
      est_request_prb <= '0;
      est_request_half <= 1'b0;
      est_address_valid <= 1'b0;
      est_address_bank <= '0;
      est_address_row <= '0;
    end else begin
      if (word_grant) begin
        est_request_valid <= 1'b1;
        est_request_stream <= word_stream;
        est_request_prb <= word_prb;
        est_request_half <= word_half;
      end else if (est_advance) begin
        est_request_valid <= 1'b0;
      end

      if (est_advance) begin
        est_address_valid <= 1'b1;
        est_address_bank <= est_address[3:0];
        est_address_row <= est_address[11:4];
      end else if (est_read) begin
        est_address_valid <= 1'b0;
      end
    end
  end

  // read stage
  logic               read_pending;
  logic               read_from_sram;
  logic [5:0]         read_slot_select;
  logic               read_entry_valid;
  logic [3:0]         read_sequence;
  logic               est_pending;
  logic [15:0]        bank_select;
  logic [111:0]       held_word;
  logic [115:0]       selected;
  logic [111:0]       current_word;
  logic [17:0]        current_re;

  // one-hot selects keep the decode off the path from the memories
  always_comb begin
    selected = '0;
    for (int bank = 0; bank < 16; bank++) begin
      selected = selected | (bank_read[bank][115:0] & {116{bank_select[bank]}});
    end
  end
  assign current_word = read_from_sram ? selected[111:0] : held_word;

  always_comb begin
    current_re = '0;
    for (int slot = 0; slot < 6; slot++) begin
      current_re = current_re | (current_word[18 * slot +: 18] & {18{read_slot_select[slot]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_id <= '0;
      held_valid <= 1'b0;
      read_pending <= 1'b0;
      read_from_sram <= 1'b0;
      read_slot_select <= '0;
      read_entry_valid <= 1'b0;
      read_sequence <= '0;
      est_pending <= 1'b0;
      bank_select <= '0;
    end else begin
      read_pending <= buf_rd;
      read_from_sram <= read_sram;
      read_slot_select <= 6'(1) << read_slot;
      read_entry_valid <= table_valid[buf_key];
      read_sequence <= table_sequence[buf_key];
      est_pending <= est_read;
      if (read_sram) begin
        held_id <= read_id;
        held_valid <= 1'b1;
        bank_select <= 16'(1) << read_bank;
      end else if (est_read) begin
        bank_select <= 16'(1) << est_address_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_word <= '0;
      buf_data <= '0;
      mon_overwrite <= 1'b0;
      word_valid <= 1'b0;
      word_data <= '0;
      word_stale <= 1'b0;
    end else begin
      if (read_from_sram) begin
        held_word <= selected[111:0];
      end
      if (read_pending) begin
        buf_data <= {current_word[111:108], current_re};
      end
      mon_overwrite <= (read_from_sram && (!read_entry_valid || selected[115:112] != read_sequence))
                    || (est_pending && selected[115:112] != est_sequence);
      word_valid <= est_pending;
      if (est_pending) begin
        word_data <= selected[111:0];
        word_stale <= selected[115:112] != est_sequence;
      end
    end
  end

`ifndef SYNTHESIS
  // checks
  // The flag is set only by a reset, so no check acts before the first reset.
  // verilator lint_off PROCASSINIT
  logic reset_seen = 1'b0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // a staged word waits at most one cycle, so no new word may find it waiting
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(word_done && stage_valid && !stage_go));
`endif

endmodule
