diff -ruN a/rtl/ulc.sv b/rtl/ulc.sv
--- a/rtl/ulc.sv	2026-12-26 20:35:31.032810611 +0000
+++ b/rtl/ulc.sv	2026-12-26 20:35:55.738989754 +0000
@@ -64,6 +64,7 @@
 
   // register file and its copy
   logic                    copy_valid;
+  logic                    copy_single;
   logic                    copy_run;
   logic [LANES-1:0]        copy_lane_enable;
   logic [9:0]              copy_cell_id;
@@ -95,6 +96,7 @@
     .clk                   (clk),
     .rst_n                 (hub_rst_n),
     .copy_valid            (copy_valid),
+    .copy_single           (copy_single),
     .copy_run              (copy_run),
     .copy_lane_enable      (copy_lane_enable),
     .copy_cell_id          (copy_cell_id),
@@ -140,6 +142,7 @@
 
   // timing
   logic [LANES-1:0]                    cfg_enable;
+  logic                                cfg_single;
   logic                                cfg_lte;
   logic [9:0]                          cfg_cell_id;
   logic [PRB_W-1:0]                    cfg_n_prb;
@@ -165,6 +168,7 @@
     .clk                   (clk),
     .rst_n                 (hub_rst_n),
     .copy_valid            (copy_valid),
+    .copy_single           (copy_single),
     .copy_run              (copy_run),
     .copy_lane_enable      (copy_lane_enable),
     .copy_cell_id          (copy_cell_id),
@@ -179,6 +183,7 @@
     .in_force              (in_force),
     .cfg_valid             (cfg_valid),
     .cfg_enable            (cfg_enable),
+    .cfg_single            (cfg_single),
     .cfg_lte               (cfg_lte),
     .cfg_cell_id           (cfg_cell_id),
     .cfg_n_prb             (cfg_n_prb),
@@ -267,6 +272,7 @@
   ulc_select u_select (
     .clk          (clk),
     .rst_n        (hub_rst_n),
+    .single       (cfg_single),
     .item_valid   (item_valid),
     .item_mask    (item_mask),
     .item_seq     (item_seq),
diff -ruN a/rtl/ulc_apb.sv b/rtl/ulc_apb.sv
--- a/rtl/ulc_apb.sv	2026-12-26 20:35:31.032977083 +0000
+++ b/rtl/ulc_apb.sv	2026-12-26 20:35:41.110511894 +0000
@@ -21,6 +21,7 @@
 
   // latest copy of the register file
   output logic                    copy_valid,
+  output logic                    copy_single,
   output logic                    copy_run,
   output logic [LANES-1:0]        copy_lane_enable,
   output logic [9:0]              copy_cell_id,
@@ -40,9 +41,10 @@
   input  logic [LANES-1:0][15:0]  dropped_count
 );
 
-  localparam int FILE_W = 1 + LANES + 10 + 1 + PRB_W + SYMBOL_W + SLOT_W + 3 + FREE_W + 20 + 20;
+  localparam int FILE_W = 2 + LANES + 10 + 1 + PRB_W + SYMBOL_W + SLOT_W + 3 + FREE_W + 20 + 20;
 
   // register file
+  logic                 reg_single;
   logic                 reg_run;
   logic [LANES-1:0]     reg_lane_enable;
   logic [9:0]           reg_cell_id;
@@ -56,7 +58,7 @@
   logic [19:0]          reg_slot_deadline;
   logic [FILE_W-1:0]    file;
 
-  assign file = {reg_run, reg_lane_enable, reg_cell_id, reg_lte, reg_n_prb, reg_symbols_per_slot,
+  assign file = {reg_single, reg_run, reg_lane_enable, reg_cell_id, reg_lte, reg_n_prb, reg_symbols_per_slot,
                  reg_slots_per_frame, reg_iir_shift, reg_free_threshold, reg_symbol_deadline,
                  reg_slot_deadline};
 
@@ -70,8 +72,8 @@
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
@@ -231,8 +233,10 @@
   always_ff @(posedge pclk) begin
     if (!prst_n) begin
       reg_run <= 1'b0;
+      reg_single <= 1'b0;
     end else if (write && apb_paddr == 12'h004) begin
       reg_run <= apb_pwdata[0];
+      reg_single <= apb_pwdata[1];
     end
   end
 
@@ -367,7 +371,7 @@
     end
   end
 
-  assign {copy_run, copy_lane_enable, copy_cell_id, copy_lte, copy_n_prb, copy_symbols_per_slot,
+  assign {copy_single, copy_run, copy_lane_enable, copy_cell_id, copy_lte, copy_n_prb, copy_symbols_per_slot,
           copy_slots_per_frame, copy_iir_shift, copy_free_threshold, copy_symbol_deadline,
           copy_slot_deadline} = copy;
 
diff -ruN a/rtl/ulc_select.sv b/rtl/ulc_select.sv
--- a/rtl/ulc_select.sv	2026-12-26 20:35:31.033488783 +0000
+++ b/rtl/ulc_select.sv	2026-12-26 20:35:55.740108051 +0000
@@ -3,6 +3,7 @@
 (
   input  logic                             clk,
   input  logic                             rst_n,
+  input  logic                             single,
 
   input  logic                             item_valid,
   input  logic [LANES-1:0]                 item_mask,
@@ -207,18 +208,31 @@
   end
 
   // S+7: kept set and noise above the lowest kept
+  // With single set, only the first slot and its lane are kept.
+  logic [KEEP-1:0]  kept_slot;
+  logic [LANES-1:0] kept_lanes;
   logic [KEEP-1:0]  lowest;
   logic [LOG_W-1:0] spread [KEEP];
 
   always_comb begin
+    for (int slot = 0; slot < KEEP; slot++) begin
+      kept_slot[slot] = used_s6[slot] && (slot == 0 || !single);
+    end
+    kept_lanes = kept_s6;
+    if (single) begin
+      kept_lanes = kept_s6 & (LANES'(1) << lane_s6[0]);
+    end
+  end
+
+  always_comb begin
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
@@ -254,8 +268,8 @@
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
diff -ruN a/rtl/ulc_timing.sv b/rtl/ulc_timing.sv
--- a/rtl/ulc_timing.sv	2026-12-26 20:35:31.033605482 +0000
+++ b/rtl/ulc_timing.sv	2026-12-26 20:35:41.113479298 +0000
@@ -6,6 +6,7 @@
 
   // latest copy of the register file
   input  logic                          copy_valid,
+  input  logic                          copy_single,
   input  logic                          copy_run,
   input  logic [LANES-1:0]              copy_lane_enable,
   input  logic [9:0]                    copy_cell_id,
@@ -22,6 +23,7 @@
   output logic                          in_force,
   output logic                          cfg_valid,
   output logic [LANES-1:0]              cfg_enable,
+  output logic                          cfg_single,
   output logic                          cfg_lte,
   output logic [9:0]                    cfg_cell_id,
   output logic [PRB_W-1:0]              cfg_n_prb,
@@ -69,6 +71,7 @@
 
   // configuration in force
   logic                 force_valid;
+  logic                 force_single;
   logic                 force_run;
   logic [LANES-1:0]     force_enable;
   logic [9:0]           force_cell_id;
@@ -100,6 +103,7 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       force_valid <= 1'b0;
+      force_single <= 1'b0;
       force_run <= 1'b0;
       force_enable <= '0;
       force_cell_id <= '0;
@@ -113,6 +117,7 @@
       force_slot_deadline <= '0;
     end else if (apply) begin
       force_valid <= 1'b1;
+      force_single <= copy_single;
       force_run <= copy_run;
       force_enable <= copy_lane_enable;
       force_cell_id <= copy_cell_id;
@@ -134,10 +139,10 @@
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
@@ -146,6 +151,7 @@
   end
 
   assign cfg_enable = force_enable;
+  assign cfg_single = force_single;
   assign cfg_lte = force_lte;
   assign cfg_cell_id = force_cell_id;
   assign cfg_n_prb = force_n_prb;
