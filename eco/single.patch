diff --git a/checks/xcheck_tb.sv b/checks/xcheck_tb.sv
index b02d748..1cf4a21 100644
--- a/checks/xcheck_tb.sv
+++ b/checks/xcheck_tb.sv
@@ -147,7 +147,7 @@ module xcheck_tb;
 
     phase = "APB traffic";
     apb_read(12'h000, data, error);
-    if (data !== 32'h554C_4301 || error !== 1'b0) fail($sformatf("ID reads %h, pslverr %b", data, error));
+    if (data !== 32'h554C_4302 || error !== 1'b0) fail($sformatf("ID reads %h, pslverr %b", data, error));
     apb_read(12'h100, data, error);
     if (error !== 1'b1) fail($sformatf("unmapped read ends with pslverr %b", error));
     apb_write(12'h008, 32'h0000_00FF);
diff --git a/design.json b/design.json
index aa485cc..e9cbc7b 100644
--- a/design.json
+++ b/design.json
@@ -76,7 +76,8 @@
       "+test=skew",
       "+test=dmrs",
       "+test=late_lane",
-      "+test=lte_wide"
+      "+test=lte_wide",
+      "+test=single"
     ]
   },
   "spec": "doc/plan.rst",
diff --git a/model/test_ulc_model.py b/model/test_ulc_model.py
index e5531b9..b594067 100644
--- a/model/test_ulc_model.py
+++ b/model/test_ulc_model.py
@@ -175,6 +175,20 @@ def selection():
     check(m.select(stats, 0, 3) == ([], []), "empty mask")
 
 
+@test
+def selection_single():
+    stats = [[1, 500, 100], [1, 400, 100], [1, 500, 100], [0, 900, 0], [1, 700, 100], [1, 100, 300], [0, 0, 0],
+             [1, 600, 100]]
+    check(m.select(stats, 0xFF, 1) == ([4], [32768]), "first of the ranking")
+    check(m.select(stats, {0, 1, 2, 3}, 1) == ([0], [32768]), "tie to the lower lane")
+    check(m.select(stats, {1, 3, 6, 7}, 1) == ([7], [32768]), "an invalid word is no candidate")
+    check(m.select(stats, {5, 6}, 1) == ([5], [32768]), "negative sinr still kept")
+    check(m.select(stats, {3, 6}, 1) == ([3], [32768]), "no valid word: lowest lane of the mask")
+    invalid = [[0, 0, 0]] * 8
+    check(m.select(invalid, {6, 1, 5}, 1) == ([1], [32768]), "no valid word: lowest lane")
+    check(m.select(stats, 0, 1) == ([], []) and m.select(stats, set(), 1) == ([], []), "empty mask")
+
+
 @test
 def compression_example():
     acc_i, acc_q, emax = m.combine_re([2], [32768], {2: (100, -37, 5)})
@@ -517,6 +531,103 @@ def changes_in_traffic():
         raise AssertionError(f"accepted {bad} in traffic")
 
 
+def single_lanes(cell, slot, d, n_prb, gains, sections=None):
+    secs = sections or full_sections(slot, n_prb, 14, d)
+    lanes = []
+    for l, gain in enumerate(gains):
+        if gain is None:
+            lanes.append(None)
+            continue
+        value = nr_dmrs_value(cell, slot, d, 0, lambda t, p, i, gain=gain: (gain[p % len(gain)], 0),
+                              rnd=random.Random(40 + l))
+        lanes.append(lane_symbols(secs, n_prb, 14, value, lambda x, t, p, l=l: (l + p + t) % 3))
+    return secs, lanes
+
+
+def passed_through(out, lanes, expected_lane, n_prb, symbols):
+    # one kept lane at weight 32768 reaches the DU port unchanged, up to the exponent
+    for x in symbols:
+        for r in range(24 * n_prb):
+            i, q, E, _ = m.parse_re_word(out[x * 24 * n_prb + r][0])
+            lane = expected_lane(x, (r % (12 * n_prb)) // 12)
+            ii, qq, e, _ = m.parse_re_word(lanes[lane][x][r][0])
+            if i * 2 ** E != ii * 2 ** e or q * 2 ** E != qq * 2 ** e:
+                return False
+    return True
+
+
+@test
+def single_keeps_first_lane():
+    cell, slot, d, n_prb = 21, 3, 2, 3
+    gains = [(30, 90, 10), None, (80, 20, 40), (60, 60, 95), None, (10, 40, 70)]
+    secs, lanes = single_lanes(cell, slot, d, n_prb, gains)
+    u = m.Ulc(m.Config(cell_id=cell, n_prb=n_prb, keep=2, single=True))
+    out = u.run_slot(slot, secs, lanes)
+    first = [m.select([u.stats[l][p] for l in range(8)], u.live, 2)[0][0] for p in range(n_prb)]
+    check(u.live == [0, 2, 3, 5] and len(set(first)) == 3, f"each PRB ranks another lane first: {first}")
+    check(passed_through(out, lanes, lambda x, p: first[p], n_prb, range(14)), "the first lane passes alone")
+    both = m.Ulc(m.Config(cell_id=cell, n_prb=n_prb, keep=2)).run_slot(slot, secs, lanes)
+    check(both != out and not passed_through(both, lanes, lambda x, p: first[p], n_prb, range(14)),
+          "with single at 0 two lanes are combined")
+
+
+@test
+def single_without_valid_statistics():
+    cell, slot, d, n_prb = 5, 7, 2, 3
+    # PRB 2 has no DMRS section, so no lane of the mask has a valid word for it
+    secs = [m.Section(tag=2 * x, slot=slot, symbol=x, first_prb=0, prb_count=2, dmrs_symbol=d, dmrs=(x == d))
+            for x in range(14)]
+    secs += [m.Section(tag=2 * x + 1, slot=slot, symbol=x, first_prb=2, prb_count=1, dmrs_symbol=d)
+             for x in range(14)]
+    gains = [None, (20, 20, 20), None, (90, 90, 90), (50, 50, 50)]
+    _, lanes = single_lanes(cell, slot, d, n_prb, gains, secs)
+    u = m.Ulc(m.Config(cell_id=cell, n_prb=n_prb, keep=2, single=True))
+    out = u.run_slot(slot, secs, lanes)
+    check([u.stats[l][2][0] for l in (1, 3, 4)] == [0, 0, 0], "PRB 2 has no valid word")
+    first = [m.select([u.stats[l][p] for l in range(8)], u.live, 2)[0][0] for p in range(n_prb)]
+    check(first[:2] != [1, 1] and first[2] == 1, f"first lanes {first}")
+    check(passed_through(out, lanes, lambda x, p: first[p], n_prb, range(14)),
+          "PRB 2 takes lane 1, the lowest of the mask")
+
+
+@test
+def single_empty_mask():
+    cell, slot, d, n_prb = 5, 8, 2, 2
+    secs, lanes = single_lanes(cell, slot, d, n_prb, [(70,), (30,)])
+    del lanes[0][6]
+    del lanes[1][6]
+    del lanes[1][9]
+    u = m.Ulc(m.Config(cell_id=cell, n_prb=n_prb, keep=2, single=True))
+    out = u.run_slot(slot, secs, lanes)
+    check(u.masks[6] == [] and u.masks[9] == [0] and u.zero_symbols == 1, "symbol 6 lands in no lane")
+    check([w for w, _ in out[6 * 24 * n_prb:7 * 24 * n_prb]] == [m.re_word(0, 0, 0, n // (12 * n_prb))
+                                                                for n in range(24 * n_prb)], "zero symbol words")
+    check(passed_through(out, lanes, lambda x, p: 0, n_prb, [x for x in range(14) if x != 6]),
+          "the stronger lane alone elsewhere")
+
+
+@test
+def single_changes_between_slots():
+    cell, d, n_prb = 9, 2, 2
+    gains = [(40, 90), (90, 40), (60, 60)]
+    u = m.Ulc(m.Config(cell_id=cell, n_prb=n_prb, keep=2))
+    secs, lanes = single_lanes(cell, 0, d, n_prb, gains)
+    u.run_slot(0, secs, lanes)
+    u.change(single=True)
+    check(not u.config.single, "a change of single waits for the next slot")
+    secs, lanes = single_lanes(cell, 1, d, n_prb, gains)
+    out = u.run_slot(1, secs, lanes)
+    check(u.config.single, "single in force from the next slot")
+    first = [m.select([u.stats[l][p] for l in range(8)], u.live, 2)[0][0] for p in range(n_prb)]
+    check(first == [1, 0], f"first lanes {first}")
+    check(passed_through(out, lanes, lambda x, p: first[p], n_prb, range(14)), "one lane under single")
+    u.change(single=False, lane_enable=0x05)
+    secs, lanes = single_lanes(cell, 2, d, n_prb, gains)
+    out = u.run_slot(2, secs, lanes)
+    check(not u.config.single and u.live == [0, 2], "single cleared with a lane change")
+    check(not passed_through(out, lanes, lambda x, p: 2 if p else 0, n_prb, range(14)), "two lanes again")
+
+
 @test
 def run_slot_rejects_bad_input():
     u = m.Ulc(m.Config(n_prb=2))
diff --git a/model/ulc_model.py b/model/ulc_model.py
index 2208e07..eae14ff 100644
--- a/model/ulc_model.py
+++ b/model/ulc_model.py
@@ -5,6 +5,7 @@ from functools import lru_cache
 
 KEEP_DEFAULT = 3
 LANES = 8
+IDENTITY = 0x554C4302
 MAX_PRB = 273
 NC = 1600
 T = 1398101
@@ -86,6 +87,7 @@ class Config:
     iir_shift: int = 2
     lane_enable: int = 0xFF
     keep: int = KEEP_DEFAULT
+    single: bool = False
 
 
 # NR reference
@@ -345,7 +347,7 @@ class Ulc:
         # comes into force at the next slot start, so it applies to the next run_slot.
         # The carrier is set only while CONTROL.run is 0, and with a new model.
         for name in fields:
-            if name not in ("lane_enable", "iir_shift", "run"):
+            if name not in ("lane_enable", "iir_shift", "run", "single"):
                 raise ValueError(f"{name} is not changed in traffic")
         self.pending.update(fields)
 
@@ -447,6 +449,8 @@ class Ulc:
         lanes = list(lanes) + [None] * (LANES - len(lanes))
         enabled = [l for l in range(LANES) if (cfg.lane_enable >> l) & 1 and lanes[l] is not None]
         accepted = cfg.symbols_per_slot if held_from is None else held_from
+        # CONTROL.single keeps the first lane of the ranking alone, at weight 32768
+        keep = 1 if cfg.single else cfg.keep
 
         bufs = {}
         for x in range(accepted):
@@ -480,7 +484,7 @@ class Ulc:
                 continue
             for t in range(2):
                 for p in range(n_prb):
-                    kept, w = select([self.stats[l][p] for l in range(LANES)], mask, cfg.keep)
+                    kept, w = select([self.stats[l][p] for l in range(LANES)], mask, keep)
                     base = (t * n_prb + p) * 12
                     prb_res = {}
                     for l in kept:
diff --git a/rtl/ulc.sv b/rtl/ulc.sv
index cba58e0..643a4aa 100644
--- a/rtl/ulc.sv
+++ b/rtl/ulc.sv
@@ -64,6 +64,7 @@ module ulc
 
   // register file and its copy
   logic                    copy_valid;
+  logic                    copy_single;
   logic                    copy_run;
   logic [LANES-1:0]        copy_lane_enable;
   logic [9:0]              copy_cell_id;
@@ -95,6 +96,7 @@ module ulc
     .clk                   (clk),
     .rst_n                 (hub_rst_n),
     .copy_valid            (copy_valid),
+    .copy_single           (copy_single),
     .copy_run              (copy_run),
     .copy_lane_enable      (copy_lane_enable),
     .copy_cell_id          (copy_cell_id),
@@ -140,6 +142,7 @@ module ulc
 
   // timing
   logic [LANES-1:0]                    cfg_enable;
+  logic                                cfg_single;
   logic                                cfg_lte;
   logic [9:0]                          cfg_cell_id;
   logic [PRB_W-1:0]                    cfg_n_prb;
@@ -165,6 +168,7 @@ module ulc
     .clk                   (clk),
     .rst_n                 (hub_rst_n),
     .copy_valid            (copy_valid),
+    .copy_single           (copy_single),
     .copy_run              (copy_run),
     .copy_lane_enable      (copy_lane_enable),
     .copy_cell_id          (copy_cell_id),
@@ -179,6 +183,7 @@ module ulc
     .in_force              (in_force),
     .cfg_valid             (cfg_valid),
     .cfg_enable            (cfg_enable),
+    .cfg_single            (cfg_single),
     .cfg_lte               (cfg_lte),
     .cfg_cell_id           (cfg_cell_id),
     .cfg_n_prb             (cfg_n_prb),
@@ -267,6 +272,7 @@ module ulc
   ulc_select u_select (
     .clk          (clk),
     .rst_n        (hub_rst_n),
+    .single       (cfg_single),
     .item_valid   (item_valid),
     .item_mask    (item_mask),
     .item_seq     (item_seq),
diff --git a/rtl/ulc_apb.sv b/rtl/ulc_apb.sv
index a4956ad..5c79b45 100644
--- a/rtl/ulc_apb.sv
+++ b/rtl/ulc_apb.sv
@@ -21,6 +21,7 @@ module ulc_apb
 
   // latest copy of the register file
   output logic                    copy_valid,
+  output logic                    copy_single,
   output logic                    copy_run,
   output logic [LANES-1:0]        copy_lane_enable,
   output logic [9:0]              copy_cell_id,
@@ -40,9 +41,10 @@ module ulc_apb
   input  logic [LANES-1:0][15:0]  dropped_count
 );
 
-  localparam int FILE_W = 1 + LANES + 10 + 1 + PRB_W + SYMBOL_W + SLOT_W + 3 + FREE_W + 20 + 20;
+  localparam int FILE_W = 2 + LANES + 10 + 1 + PRB_W + SYMBOL_W + SLOT_W + 3 + FREE_W + 20 + 20;
 
   // register file
+  logic                 reg_single;
   logic                 reg_run;
   logic [LANES-1:0]     reg_lane_enable;
   logic [9:0]           reg_cell_id;
@@ -56,7 +58,7 @@ module ulc_apb
   logic [19:0]          reg_slot_deadline;
   logic [FILE_W-1:0]    file;
 
-  assign file = {reg_run, reg_lane_enable, reg_cell_id, reg_lte, reg_n_prb, reg_symbols_per_slot,
+  assign file = {reg_single, reg_run, reg_lane_enable, reg_cell_id, reg_lte, reg_n_prb, reg_symbols_per_slot,
                  reg_slots_per_frame, reg_iir_shift, reg_free_threshold, reg_symbol_deadline,
                  reg_slot_deadline};
 
@@ -70,8 +72,8 @@ module ulc_apb
     addr_status = 1'b0;
     file_word = '0;
     case (apb_paddr)
-      12'h000: file_word = 32'h554C_4301;
-      12'h004: file_word[0] = reg_run;
+      12'h000: file_word = 32'h554C_4302;
+      12'h004: file_word[1:0] = {reg_single, reg_run};
       12'h008: file_word[LANES-1:0] = reg_lane_enable;
       12'h00C: file_word = {15'd0, reg_lte, 6'd0, reg_cell_id};
       12'h010: file_word = {3'd0, reg_slots_per_frame, 4'd0, reg_symbols_per_slot, 7'd0, reg_n_prb};
@@ -231,8 +233,10 @@ module ulc_apb
   always_ff @(posedge pclk) begin
     if (!prst_n) begin
       reg_run <= 1'b0;
+      reg_single <= 1'b0;
     end else if (write && apb_paddr == 12'h004) begin
       reg_run <= apb_pwdata[0];
+      reg_single <= apb_pwdata[1];
     end
   end
 
@@ -367,7 +371,7 @@ module ulc_apb
     end
   end
 
-  assign {copy_run, copy_lane_enable, copy_cell_id, copy_lte, copy_n_prb, copy_symbols_per_slot,
+  assign {copy_single, copy_run, copy_lane_enable, copy_cell_id, copy_lte, copy_n_prb, copy_symbols_per_slot,
           copy_slots_per_frame, copy_iir_shift, copy_free_threshold, copy_symbol_deadline,
           copy_slot_deadline} = copy;
 
diff --git a/rtl/ulc_select.sv b/rtl/ulc_select.sv
index dd36490..cd87bdf 100644
--- a/rtl/ulc_select.sv
+++ b/rtl/ulc_select.sv
@@ -3,6 +3,7 @@ module ulc_select
 (
   input  logic                             clk,
   input  logic                             rst_n,
+  input  logic                             single,
 
   input  logic                             item_valid,
   input  logic [LANES-1:0]                 item_mask,
@@ -207,18 +208,31 @@ module ulc_select
   end
 
   // S+7: kept set and noise above the lowest kept
+  // With single set, only the first slot and its lane are kept.
+  logic [KEEP-1:0]  kept_slot;
+  logic [LANES-1:0] kept_lanes;
   logic [KEEP-1:0]  lowest;
   logic [LOG_W-1:0] spread [KEEP];
 
+  always_comb begin
+    for (int slot = 0; slot < KEEP; slot++) begin
+      kept_slot[slot] = used_s6[slot] && (slot == 0 || !single);
+    end
+    kept_lanes = kept_s6;
+    if (single) begin
+      kept_lanes = kept_s6 & (LANES'(1) << lane_s6[0]);
+    end
+  end
+
   always_comb begin
     logic [LOG_W-1:0] difference;
     for (int slot = 0; slot < KEEP; slot++) begin
-      lowest[slot] = used_s6[slot];
+      lowest[slot] = kept_slot[slot];
       for (int other = 0; other < KEEP; other++) begin
-        if (other < slot && used_s6[other] && noise_s6[other] <= noise_s6[slot]) begin
+        if (other < slot && kept_slot[other] && noise_s6[other] <= noise_s6[slot]) begin
           lowest[slot] = 1'b0;
         end
-        if (other > slot && used_s6[other] && noise_s6[other] < noise_s6[slot]) begin
+        if (other > slot && kept_slot[other] && noise_s6[other] < noise_s6[slot]) begin
           lowest[slot] = 1'b0;
         end
       end
@@ -254,8 +268,8 @@ module ulc_select
       valid_s7 <= valid_s6;
       if (valid_s6) begin
         seq_s7 <= seq_s6;
-        kept_mask <= kept_s6;
-        used_s7 <= used_s6;
+        kept_mask <= kept_lanes;
+        used_s7 <= kept_slot;
         lane_s7 <= lane_s6;
         spread_s7 <= spread;
       end
diff --git a/rtl/ulc_timing.sv b/rtl/ulc_timing.sv
index c0123cd..7353c1e 100644
--- a/rtl/ulc_timing.sv
+++ b/rtl/ulc_timing.sv
@@ -6,6 +6,7 @@ module ulc_timing
 
   // latest copy of the register file
   input  logic                          copy_valid,
+  input  logic                          copy_single,
   input  logic                          copy_run,
   input  logic [LANES-1:0]              copy_lane_enable,
   input  logic [9:0]                    copy_cell_id,
@@ -22,6 +23,7 @@ module ulc_timing
   output logic                          in_force,
   output logic                          cfg_valid,
   output logic [LANES-1:0]              cfg_enable,
+  output logic                          cfg_single,
   output logic                          cfg_lte,
   output logic [9:0]                    cfg_cell_id,
   output logic [PRB_W-1:0]              cfg_n_prb,
@@ -69,6 +71,7 @@ module ulc_timing
 
   // configuration in force
   logic                 force_valid;
+  logic                 force_single;
   logic                 force_run;
   logic [LANES-1:0]     force_enable;
   logic [9:0]           force_cell_id;
@@ -100,6 +103,7 @@ module ulc_timing
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       force_valid <= 1'b0;
+      force_single <= 1'b0;
       force_run <= 1'b0;
       force_enable <= '0;
       force_cell_id <= '0;
@@ -113,6 +117,7 @@ module ulc_timing
       force_slot_deadline <= '0;
     end else if (apply) begin
       force_valid <= 1'b1;
+      force_single <= copy_single;
       force_run <= copy_run;
       force_enable <= copy_lane_enable;
       force_cell_id <= copy_cell_id;
@@ -134,10 +139,10 @@ module ulc_timing
       cfg_valid <= 1'b0;
     end else begin
       differs <= !force_valid
-                 || {copy_run, copy_lane_enable, copy_cell_id, copy_lte, copy_n_prb,
+                 || {copy_single, copy_run, copy_lane_enable, copy_cell_id, copy_lte, copy_n_prb,
                      copy_symbols_per_slot, copy_slots_per_frame, copy_iir_shift,
                      copy_free_threshold, copy_symbol_deadline, copy_slot_deadline}
-                 != {force_run, force_enable, force_cell_id, force_lte, force_n_prb,
+                 != {force_single, force_run, force_enable, force_cell_id, force_lte, force_n_prb,
                      force_symbols_per_slot, force_slots_per_frame, force_iir_shift,
                      force_free_threshold, force_symbol_deadline, force_slot_deadline};
       in_force <= copy_valid && !differs && !apply;
@@ -146,6 +151,7 @@ module ulc_timing
   end
 
   assign cfg_enable = force_enable;
+  assign cfg_single = force_single;
   assign cfg_lte = force_lte;
   assign cfg_cell_id = force_cell_id;
   assign cfg_n_prb = force_n_prb;
diff --git a/tb/ulc_tb.sv b/tb/ulc_tb.sv
index f13082a..39cf3e5 100644
--- a/tb/ulc_tb.sv
+++ b/tb/ulc_tb.sv
@@ -796,7 +796,7 @@ module ulc_tb;
           apb_access(1'b0, 12'h024, 32'd0, rdata, error);
           if (error) fail("pslverr on the status read right after reset");
           apb_access(1'b0, 12'h000, 32'd0, rdata, error);
-          if (error || rdata != 32'h554c_4301) fail($sformatf("ID read %h right after reset", rdata));
+          if (error || rdata != 32'h554c_4302) fail($sformatf("ID read %h right after reset", rdata));
         end
       join
     end
diff --git a/tests/cases/make_vectors.py b/tests/cases/make_vectors.py
index 0d710a2..5539de0 100644
--- a/tests/cases/make_vectors.py
+++ b/tests/cases/make_vectors.py
@@ -42,12 +42,12 @@ ZERO_SYMBOLS = 0x028
 LANE_STATUS = 0x040
 
 RESET_VALUES = {
-    ID: 0x554C4301, CONTROL: 0, LANE_ENABLE: 0, CELL: 0, CARRIER: 0x140E0111,
+    ID: ulc_model.IDENTITY, CONTROL: 0, LANE_ENABLE: 0, CELL: 0, CARRIER: 0x140E0111,
     SMOOTHING: 2, FREE_THRESHOLD: 64, SYMBOL_DEADLINE: 0x10000, SLOT_DEADLINE: 0x40000,
     STATUS: 0, ZERO_SYMBOLS: 0,
 }
 RW_MASKS = {
-    CONTROL: 0x1, LANE_ENABLE: 0xFF, CELL: 0x103FF, CARRIER: 0x1F0F01FF,
+    CONTROL: 0x3, LANE_ENABLE: 0xFF, CELL: 0x103FF, CARRIER: 0x1F0F01FF,
     SMOOTHING: 0x7, FREE_THRESHOLD: 0x1FFF, SYMBOL_DEADLINE: 0xFFFFF, SLOT_DEADLINE: 0xFFFFF,
 }
 
@@ -236,7 +236,7 @@ class Run:
         self.write(SLOT_DEADLINE, self.slot_deadline)
         self.write(LANE_ENABLE, lane_enable)
         if run:
-            self.write(CONTROL, 1)
+            self.write(CONTROL, 1 | (int(cfg.single) << 1))
 
     def come_up(self, lane_enable):
         self.poll(STATUS, 1, 1)
@@ -711,8 +711,9 @@ def apb():
         for addr, mask in RW_MASKS.items():
             if addr != CONTROL:
                 run.read(addr, pattern & mask)
+    # single reads back, and run stays 0 with the carrier at the last pattern
     run.write(CONTROL, 0xFFFFFFFE)
-    run.read(CONTROL, 0)
+    run.read(CONTROL, 2)
 
     for addr in (0x002, 0x02C, 0x030, 0x03C, 0x060, 0x07C, 0x100, 0x800, 0xFFC):
         run.read_error(addr)
@@ -721,7 +722,7 @@ def apb():
         run.write(addr, 0x12345678)
     run.read(ID, RESET_VALUES[ID])
     for addr in RW_MASKS:
-        run.read(addr, 0)
+        run.read(addr, 2 if addr == CONTROL else 0)
 
     # traffic that moves the counters
     run.program(0x0F)
@@ -1141,6 +1142,126 @@ def lte_wide():
     return run
 
 
+def single():
+    cfg = Config(keep=KEEP, cell_id=430, lte=False, n_prb=8, symbols_per_slot=14, slots_per_frame=20, iir_shift=1,
+                 lane_enable=0x0F)
+    # a short symbol deadline, since the held slots and presetn leave symbols that no lane lands
+    run = Run("single", cfg, symbol_deadline=3 * 24 * cfg.n_prb + 300)
+    run.say("single: KEEP lanes, then CONTROL.single set between slots")
+    run.bring_up(0x0F)
+    run.read(CONTROL, 1)
+    lanes = make_lanes(run, 0x0F)
+    lanes[3].channel = Channel(run.rng, strength=(60.0, 150.0), noise=(0.5, 3.0))
+    # PRBs 6 and 7 carry no DMRS, so no lane has a valid word there and the lowest lane of the mask is kept
+    layout = split_layout(run, [3, 3, 2], 2, shifts=[0, 1, 0])
+    for row in layout:
+        row[2] = row[2][:2] + (False,) + row[2][3:]
+    run.new_segment()
+    run.slot(0, lanes, layout, ahead=2)
+    run.go()
+    run.end_segment()
+
+    run.write(CONTROL, 3)
+    run.model.change(single=True)
+    run.come_up(0x0F)
+    run.read(CONTROL, 3)
+    run.read(ID, RESET_VALUES[ID])
+    run.new_segment(fresh_model=False)
+    run.slot(1, lanes, layout, ahead=2)
+    gappy = make_lanes(run, 0x0F)
+    for lane in range(4):
+        gappy[lane].channel = lanes[lane].channel
+        gappy[lane].lost = {11}
+    gappy[0].lost = {5, 11}
+    gappy[3].lost = {8, 11}
+    run.slot(2, gappy, layout, ahead=2)
+    run.go()
+    run.end_segment()
+    check_counters(run, 0x0F, zero=run.zero_symbols)
+
+    # The DU port stalls, so the symbols that landed before the write are combined after the new copy
+    # reaches clk, and must still keep the slot's own value of single.
+    gap = run.period + 16
+    for slot, control, value in ((3, 1, False), (5, 3, True)):
+        run.say(f"single: CONTROL written to {control} while slot {slot} is combined")
+        run.new_segment(fresh_model=False)
+        run.cmd(C_DU_READY, 0xFF)
+        run.slot(slot, lanes, layout, min_gap=gap, held_from=9)
+        run.go()
+        run.wait_clk(9 * gap + 2000)
+        run.write(CONTROL, control)
+        run.model.change(single=value)
+        run.poll(STATUS, 0, 1)
+        run.hold(slot, 0x0F)
+        run.interrupt()
+        run.cmd(C_DU_READY, 0)
+        run.end_segment()
+        run.come_up(0x0F)
+        run.read(CONTROL, control)
+        run.new_segment(fresh_model=False)
+        run.slot(slot + 1, lanes, layout, ahead=2)
+        run.go()
+        run.end_segment()
+
+    # presetn falls while symbol 6 of slot 7 leaves the DU port, and the slot ends under single
+    held = 7
+    run.say(f"single: presetn alone with single set, the RUs stopped at symbol {held}")
+    run.new_segment(fresh_model=False)
+    base = run.expected_index()
+    run.slot(7, lanes, layout, ahead=2, held_from=held)
+    run.go()
+    run.cmd(C_WAIT_EXPECT, base + (held - 1) * 24 * cfg.n_prb + 1)
+    run.reset(rst=False, preset=True, preset_cycles=8, probe=True)
+    for addr in (CONTROL, LANE_ENABLE, CELL, SMOOTHING):
+        run.read(addr, RESET_VALUES[addr])
+    run.model.change(single=False)
+    run.hold(7, 0, run=False)
+    run.interrupt()
+    run.end_segment(settle=2 * run.symbol_deadline)
+    run.poll(STATUS, 1, 1)
+    run.cmd(C_NOT_READY)
+    # the probe RE that a lane may take after presetn leaves the dropped counts open
+    run.read(ZERO_SYMBOLS, run.zero_symbols, 0xFFFF, waits=True)
+
+    run.say("single: reset values in force, then KEEP lanes again")
+    run.program(0x0F)
+    run.come_up(0x0F)
+    run.read(CONTROL, 1)
+    run.new_segment(fresh_model=False)
+    run.slot(8, lanes, layout, ahead=2)
+    run.go()
+    run.end_segment()
+
+    # Without DMRS every PRB keeps lane 0, the lowest of the mask. A read of an overwritten word is
+    # counted, so with the DU port stalled until the rings wrap lane 1 must show no overwrite, being
+    # never read under single.
+    run.say("single: DU port stalled until the rings wrap, lane 1 never read")
+    run.reset(rst=True, preset=False, rst_cycles=20)
+    run.write(CONTROL, 0)
+    run.cfg = dataclasses.replace(cfg, n_prb=100, single=True)
+    run.period = 2400
+    run.symbol_deadline = 6 * run.period + 2000
+    run.slot_deadline = 12 * run.period + 4000
+    run.program(0x03)
+    run.come_up(0x03)
+    run.read(CONTROL, 3)
+    run.cmd(C_DU_READY, 0xFF)
+    run.new_segment()
+    symbols = 4096 // (4 * run.cfg.n_prb) + 2
+    run.slot(4, make_lanes(run, 0x03), run.whole(2, dmrs_symbols=set()), min_gap=run.period + 8)
+    run.go()
+    run.wait_clk(symbols * run.period)
+    run.abort()
+    run.cmd(C_DU_READY, 0)
+    run.wait_clk(3000)
+    run.read_nonzero(LANE_STATUS, 0xFFFF)
+    run.read(LANE_STATUS + 4, 0, 0xFFFF, waits=True)
+    run.reset(rst=True, preset=False, rst_cycles=20)
+    run.come_up(0x03)
+    run.finish()
+    return run
+
+
 RUNS = {
     "workload": lambda: workload(int(sys.argv[2]) if len(sys.argv) > 2 else 273),
     "lte": lte,
@@ -1153,6 +1274,7 @@ RUNS = {
     "dmrs": dmrs,
     "late_lane": late_lane,
     "lte_wide": lte_wide,
+    "single": single,
 }
 
 
diff --git a/tests/cases/test_bench_checks.py b/tests/cases/test_bench_checks.py
index 0088982..9ffc81e 100644
--- a/tests/cases/test_bench_checks.py
+++ b/tests/cases/test_bench_checks.py
@@ -100,6 +100,14 @@ def zeros_after_presetn(folder):
     write_hex(folder / "expect.hex", header, expect)
 
 
+# lane 1's overwrite count under single, which is 0 because only the kept lane is read
+def lane_read_under_single(folder):
+    header, script = read_hex(folder / "script.hex")
+    index = [i for i in find(script, C_READ) if (script[i] >> 32) & 0xFFF == 0x044][-1]
+    script[index] |= 1
+    write_hex(folder / "script.hex", header, script)
+
+
 CASES = [
     ("late_lane_clean", "late_lane", None, True, None),
     ("hold_on_next_slot", "late_lane", hold_on_next_slot, False, r"BENCH FAIL ru_ready \w+ alloc_ready 1 before"),
@@ -108,6 +116,8 @@ CASES = [
     ("words_before_reset", "reset_each", words_before_reset, False, r"mismatch at output"),
     ("first_after_reset", "reset_each", first_after_reset, False, r"mismatch at output"),
     ("zeros_after_presetn", "reset_each", zeros_after_presetn, False, r"mismatch at output"),
+    ("single_clean", "single", None, True, None),
+    ("lane_read_under_single", "single", lane_read_under_single, False, r"BENCH FAIL read of 044 gave 0000"),
 ]
 
 
@@ -119,7 +129,7 @@ def main():
         print("SIMULATE is not set")
         print("0 passed, 1 failed")
         return 1
-    for path in [Path(name) for name in files] + [VECTORS / run for run in ("late_lane", "reset_each")]:
+    for path in [Path(name) for name in files] + [VECTORS / run for run in ("late_lane", "reset_each", "single")]:
         if not path.exists():
             return missing(path)
 
