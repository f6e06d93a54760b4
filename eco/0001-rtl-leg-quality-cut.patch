Leg quality cut in the condition tiles (release 1.2).

LEG_A_PT and LEG_B_PT gain qual_min in bits 31:28, read and write, reset 0.
A leg passes an object only when the object's quality (bits 32:29 of its
word) is at least qual_min, besides the presence, pT and eta cuts. The
compare is part of the leg cut sampled once a crossing, so one-type tiles
keep the swapped assignment with each leg's own qual_min. The tile now
registers cfg_wdata[31:28] and returns bits 31:28 on reads. The new flops
are the 72 qual_min bits in the widened LEG_x_PT registers, access_data[31:28]
and read_data[31:28]. Every register of release 1.1 keeps its name and bit.
The record, the algorithm word and the latency do not change.

diff -ru a/rtl/gt_condition.sv b/rtl/gt_condition.sv
--- a/rtl/gt_condition.sv
+++ b/rtl/gt_condition.sv
@@ -9,14 +9,18 @@
   input  logic                  enable,
   input  logic [3:0][11:0]      pt_a,
   input  logic [3:0][8:0]       eta_a,
+  input  logic [3:0][3:0]       quality_a,
   input  logic [3:0][11:0]      pt_b,
   input  logic [3:0][8:0]       eta_b,
+  input  logic [3:0][3:0]       quality_b,
   input  logic [11:0]           leg_a_pt_min,
   input  logic [11:0]           leg_a_pt_max,
+  input  logic [3:0]            leg_a_qual_min,
   input  logic [8:0]            leg_a_eta_min,
   input  logic [8:0]            leg_a_eta_max,
   input  logic [11:0]           leg_b_pt_min,
   input  logic [11:0]           leg_b_pt_max,
+  input  logic [3:0]            leg_b_qual_min,
   input  logic [8:0]            leg_b_eta_min,
   input  logic [8:0]            leg_b_eta_max,
 
@@ -47,12 +51,14 @@
   function automatic logic leg_pass(
     input logic        [11:0] pt,
     input logic signed [8:0]  eta,
+    input logic        [3:0]  quality,
     input logic        [11:0] pt_min,
     input logic        [11:0] pt_max,
+    input logic        [3:0]  qual_min,
     input logic signed [8:0]  eta_min,
     input logic signed [8:0]  eta_max
   );
-    leg_pass = (pt != 12'd0) & (pt >= pt_min) & (pt <= pt_max) & (eta >= eta_min) & (eta <= eta_max);
+    leg_pass = (pt != 12'd0) & (pt >= pt_min) & (pt <= pt_max) & (eta >= eta_min) & (eta <= eta_max) & (quality >= qual_min);
   endfunction
 
   // LEG CUTS AND ENABLE, SAMPLED ONCE A CROSSING
@@ -64,8 +70,8 @@
   logic       sample_clk;
 
   for (genvar o = 0; o < 4; o++) begin : g_leg
-    assign leg_a_next[o] = leg_pass(pt_a[o], eta_a[o], leg_a_pt_min, leg_a_pt_max, leg_a_eta_min, leg_a_eta_max);
-    assign leg_b_next[o] = leg_pass(pt_b[o], eta_b[o], leg_b_pt_min, leg_b_pt_max, leg_b_eta_min, leg_b_eta_max);
+    assign leg_a_next[o] = leg_pass(pt_a[o], eta_a[o], quality_a[o], leg_a_pt_min, leg_a_pt_max, leg_a_qual_min, leg_a_eta_min, leg_a_eta_max);
+    assign leg_b_next[o] = leg_pass(pt_b[o], eta_b[o], quality_b[o], leg_b_pt_min, leg_b_pt_max, leg_b_qual_min, leg_b_eta_min, leg_b_eta_max);
   end
 
   gt_clock_gate u_sample_gate (
diff -ru a/rtl/gt_tile.sv b/rtl/gt_tile.sv
--- a/rtl/gt_tile.sv
+++ b/rtl/gt_tile.sv
@@ -47,10 +47,12 @@
   logic [CONDITIONS-1:0]            cond_enable;
   logic [CONDITIONS-1:0][11:0]      leg_a_pt_min;
   logic [CONDITIONS-1:0][11:0]      leg_a_pt_max;
+  logic [CONDITIONS-1:0][3:0]       leg_a_qual_min;
   logic [CONDITIONS-1:0][8:0]       leg_a_eta_min;
   logic [CONDITIONS-1:0][8:0]       leg_a_eta_max;
   logic [CONDITIONS-1:0][11:0]      leg_b_pt_min;
   logic [CONDITIONS-1:0][11:0]      leg_b_pt_max;
+  logic [CONDITIONS-1:0][3:0]       leg_b_qual_min;
   logic [CONDITIONS-1:0][8:0]       leg_b_eta_min;
   logic [CONDITIONS-1:0][8:0]       leg_b_eta_max;
   logic [CONDITIONS-1:0][18:0]      dr2_min;
@@ -61,30 +63,32 @@
   logic [31:0]                      read_data;
 
   gt_tile_config #(.CONDITIONS(CONDITIONS)) u_config (
-    .core_clk      (core_clk),
-    .rst_n         (reset_n),
-    .scan_en       (scan_en),
-    .cfg_valid     (cfg_valid),
-    .cfg_write     (cfg_write),
-    .cfg_addr      (cfg_addr),
-    .cfg_wdata     (cfg_wdata),
-    .type_a        (type_a),
-    .type_b        (type_b),
-    .cond_enable   (cond_enable),
-    .leg_a_pt_min  (leg_a_pt_min),
-    .leg_a_pt_max  (leg_a_pt_max),
-    .leg_a_eta_min (leg_a_eta_min),
-    .leg_a_eta_max (leg_a_eta_max),
-    .leg_b_pt_min  (leg_b_pt_min),
-    .leg_b_pt_max  (leg_b_pt_max),
-    .leg_b_eta_min (leg_b_eta_min),
-    .leg_b_eta_max (leg_b_eta_max),
-    .dr2_min       (dr2_min),
-    .dr2_max       (dr2_max),
-    .mass_min      (mass_min),
-    .mass_max      (mass_max),
-    .read_valid    (read_valid),
-    .read_data     (read_data)
+    .core_clk       (core_clk),
+    .rst_n          (reset_n),
+    .scan_en        (scan_en),
+    .cfg_valid      (cfg_valid),
+    .cfg_write      (cfg_write),
+    .cfg_addr       (cfg_addr),
+    .cfg_wdata      (cfg_wdata),
+    .type_a         (type_a),
+    .type_b         (type_b),
+    .cond_enable    (cond_enable),
+    .leg_a_pt_min   (leg_a_pt_min),
+    .leg_a_pt_max   (leg_a_pt_max),
+    .leg_a_qual_min (leg_a_qual_min),
+    .leg_a_eta_min  (leg_a_eta_min),
+    .leg_a_eta_max  (leg_a_eta_max),
+    .leg_b_pt_min   (leg_b_pt_min),
+    .leg_b_pt_max   (leg_b_pt_max),
+    .leg_b_qual_min (leg_b_qual_min),
+    .leg_b_eta_min  (leg_b_eta_min),
+    .leg_b_eta_max  (leg_b_eta_max),
+    .dr2_min        (dr2_min),
+    .dr2_max        (dr2_max),
+    .mass_min       (mass_min),
+    .mass_max       (mass_max),
+    .read_valid     (read_valid),
+    .read_data      (read_data)
   );
 
   // OBJECT CAPTURE
@@ -108,14 +112,18 @@
 
   logic [3:0][11:0] pt_a;
   logic [3:0][8:0]  eta_a;
+  logic [3:0][3:0]  quality_a;
   logic [3:0][11:0] pt_b;
   logic [3:0][8:0]  eta_b;
+  logic [3:0][3:0]  quality_b;
 
   for (genvar o = 0; o < 4; o++) begin : g_object
     assign pt_a[o] = objects_a[36 * o +: 12];
     assign eta_a[o] = objects_a[36 * o + 12 +: 9];
+    assign quality_a[o] = objects_a[36 * o + 29 +: 4];
     assign pt_b[o] = objects_b[36 * o +: 12];
     assign eta_b[o] = objects_b[36 * o + 12 +: 9];
+    assign quality_b[o] = objects_b[36 * o + 29 +: 4];
   end
 
   // PAIR SCAN
@@ -202,39 +210,43 @@
 
   for (genvar c = 0; c < CONDITIONS; c++) begin : g_condition
     gt_condition u_condition (
-      .core_clk      (core_clk),
-      .rst_n         (reset_n),
-      .scan_en       (scan_en),
-      .sample        (crossing_start),
-      .enable        (cond_enable[c]),
-      .pt_a          (pt_a),
-      .eta_a         (eta_a),
-      .pt_b          (pt_b),
-      .eta_b         (eta_b),
-      .leg_a_pt_min  (leg_a_pt_min[c]),
-      .leg_a_pt_max  (leg_a_pt_max[c]),
-      .leg_a_eta_min (leg_a_eta_min[c]),
-      .leg_a_eta_max (leg_a_eta_max[c]),
-      .leg_b_pt_min  (leg_b_pt_min[c]),
-      .leg_b_pt_max  (leg_b_pt_max[c]),
-      .leg_b_eta_min (leg_b_eta_min[c]),
-      .leg_b_eta_max (leg_b_eta_max[c]),
-      .dr2_min       (dr2_min[c]),
-      .dr2_max       (dr2_max[c]),
-      .mass_min      (mass_min[c]),
-      .mass_max      (mass_max[c]),
-      .one_type      (one_type),
-      .pair_valid    (math_valid),
-      .pair_index_i  (math_tag[17:16]),
-      .pair_index_j  (math_tag[15:14]),
-      .pair_dr2      (math_dr2),
-      .pair_mass     (math_mass),
-      .loop_first    (loop_first),
-      .loop_mass     (loop_mass[c / 4]),
-      .loop_tag      (loop_tag),
-      .hit           (hit[c]),
-      .best_mass     (best_mass[c]),
-      .best_tag      (best_tag[c])
+      .core_clk       (core_clk),
+      .rst_n          (reset_n),
+      .scan_en        (scan_en),
+      .sample         (crossing_start),
+      .enable         (cond_enable[c]),
+      .pt_a           (pt_a),
+      .eta_a          (eta_a),
+      .quality_a      (quality_a),
+      .pt_b           (pt_b),
+      .eta_b          (eta_b),
+      .quality_b      (quality_b),
+      .leg_a_pt_min   (leg_a_pt_min[c]),
+      .leg_a_pt_max   (leg_a_pt_max[c]),
+      .leg_a_qual_min (leg_a_qual_min[c]),
+      .leg_a_eta_min  (leg_a_eta_min[c]),
+      .leg_a_eta_max  (leg_a_eta_max[c]),
+      .leg_b_pt_min   (leg_b_pt_min[c]),
+      .leg_b_pt_max   (leg_b_pt_max[c]),
+      .leg_b_qual_min (leg_b_qual_min[c]),
+      .leg_b_eta_min  (leg_b_eta_min[c]),
+      .leg_b_eta_max  (leg_b_eta_max[c]),
+      .dr2_min        (dr2_min[c]),
+      .dr2_max        (dr2_max[c]),
+      .mass_min       (mass_min[c]),
+      .mass_max       (mass_max[c]),
+      .one_type       (one_type),
+      .pair_valid     (math_valid),
+      .pair_index_i   (math_tag[17:16]),
+      .pair_index_j   (math_tag[15:14]),
+      .pair_dr2       (math_dr2),
+      .pair_mass      (math_mass),
+      .loop_first     (loop_first),
+      .loop_mass      (loop_mass[c / 4]),
+      .loop_tag       (loop_tag),
+      .hit            (hit[c]),
+      .best_mass      (best_mass[c]),
+      .best_tag       (best_tag[c])
     );
   end
 
diff -ru a/rtl/gt_tile_config.sv b/rtl/gt_tile_config.sv
--- a/rtl/gt_tile_config.sv
+++ b/rtl/gt_tile_config.sv
@@ -18,10 +18,12 @@
   output logic [CONDITIONS-1:0]            cond_enable,
   output logic [CONDITIONS-1:0][11:0]      leg_a_pt_min,
   output logic [CONDITIONS-1:0][11:0]      leg_a_pt_max,
+  output logic [CONDITIONS-1:0][3:0]       leg_a_qual_min,
   output logic [CONDITIONS-1:0][8:0]       leg_a_eta_min,
   output logic [CONDITIONS-1:0][8:0]       leg_a_eta_max,
   output logic [CONDITIONS-1:0][11:0]      leg_b_pt_min,
   output logic [CONDITIONS-1:0][11:0]      leg_b_pt_max,
+  output logic [CONDITIONS-1:0][3:0]       leg_b_qual_min,
   output logic [CONDITIONS-1:0][8:0]       leg_b_eta_min,
   output logic [CONDITIONS-1:0][8:0]       leg_b_eta_max,
   output logic [CONDITIONS-1:0][18:0]      dr2_min,
@@ -57,7 +59,7 @@
   logic                   access;
   logic                   access_write;
   logic [GROUPS-1:0][7:0] access_addr;
-  logic [27:0]            access_data;
+  logic [31:0]            access_data;
   logic                   data_clk;
 
   always_ff @(posedge core_clk) begin
@@ -98,7 +100,7 @@
   );
 
   always_ff @(posedge data_clk) begin
-    access_data <= cfg_wdata[27:0];
+    access_data <= cfg_wdata;
   end
 
   // DECODE
@@ -140,13 +142,13 @@
 
   // CONDITION REGISTERS
   for (genvar c = 0; c < CONDITIONS; c++) begin : g_condition
-    gt_config_register #(.WIDTH(24)) u_leg_a_pt (
+    gt_config_register #(.WIDTH(28)) u_leg_a_pt (
       .core_clk   (core_clk),
       .rst_n      (rst_n),
       .scan_en    (scan_en),
       .write      (write_condition[c][LEG_A_PT]),
-      .write_data ({access_data[27:16], access_data[11:0]}),
-      .value      ({leg_a_pt_max[c], leg_a_pt_min[c]})
+      .write_data ({access_data[31:28], access_data[27:16], access_data[11:0]}),
+      .value      ({leg_a_qual_min[c], leg_a_pt_max[c], leg_a_pt_min[c]})
     );
 
     gt_config_register #(.WIDTH(18)) u_leg_a_eta (
@@ -158,13 +160,13 @@
       .value      ({leg_a_eta_max[c], leg_a_eta_min[c]})
     );
 
-    gt_config_register #(.WIDTH(24)) u_leg_b_pt (
+    gt_config_register #(.WIDTH(28)) u_leg_b_pt (
       .core_clk   (core_clk),
       .rst_n      (rst_n),
       .scan_en    (scan_en),
       .write      (write_condition[c][LEG_B_PT]),
-      .write_data ({access_data[27:16], access_data[11:0]}),
-      .value      ({leg_b_pt_max[c], leg_b_pt_min[c]})
+      .write_data ({access_data[31:28], access_data[27:16], access_data[11:0]}),
+      .value      ({leg_b_qual_min[c], leg_b_pt_max[c], leg_b_pt_min[c]})
     );
 
     gt_config_register #(.WIDTH(18)) u_leg_b_eta (
@@ -234,9 +236,9 @@
   assign read_collect[0] = tile_word;
 
   for (genvar c = 0; c < CONDITIONS; c++) begin : g_word
-    assign condition_word[c][LEG_A_PT] = {4'b0, leg_a_pt_max[c], 4'b0, leg_a_pt_min[c]};
+    assign condition_word[c][LEG_A_PT] = {leg_a_qual_min[c], leg_a_pt_max[c], 4'b0, leg_a_pt_min[c]};
     assign condition_word[c][LEG_A_ETA] = {7'b0, leg_a_eta_max[c], 7'b0, leg_a_eta_min[c]};
-    assign condition_word[c][LEG_B_PT] = {4'b0, leg_b_pt_max[c], 4'b0, leg_b_pt_min[c]};
+    assign condition_word[c][LEG_B_PT] = {leg_b_qual_min[c], leg_b_pt_max[c], 4'b0, leg_b_pt_min[c]};
     assign condition_word[c][LEG_B_ETA] = {7'b0, leg_b_eta_max[c], 7'b0, leg_b_eta_min[c]};
     assign condition_word[c][DR2_MIN] = {13'b0, dr2_min[c]};
     assign condition_word[c][DR2_MAX] = {13'b0, dr2_max[c]};
