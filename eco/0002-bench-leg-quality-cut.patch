Testbench for the leg quality cut (release 1.2).

Both benches apply qual_min, bits 31:28 of LEG_A_PT and LEG_B_PT, to the
quality of each leg's object. Release 1.1's vectors still run, with those
bits cleared in their writes, and release 1.2's vectors in eco/cases join
the runs nearest in kind. The top bench's workload is release 1.2's, with
quality cuts. New checks cover every qual_min value read back, writes at
the sample edge and within a scan, release 1.1 words with ones in bits
31:28, and a reset with cuts set.

diff -ruN a/tb/escallonia_gt_tb.sv b/tb/escallonia_gt_tb.sv
--- a/tb/escallonia_gt_tb.sv	2026-12-26 03:50:12.968554072 +0000
+++ b/tb/escallonia_gt_tb.sv	2026-12-26 04:22:39.571895172 +0000
@@ -143,9 +143,11 @@
   function automatic logic [31:0] random_pt_window();
     int low;
     int high;
+    int level;
     low = ($urandom % 4 == 0) ? 0 : $urandom % 120;
     high = ($urandom % 3 == 0) ? 4095 : low + 100 + $urandom % 900;
-    return {4'd0, 12'(high), 4'd0, 12'(low)};
+    level = ($urandom % 3 == 0) ? $urandom % 16 : 0;
+    return {4'(level), 12'(high), 4'd0, 12'(low)};
   endfunction
 
   function automatic logic [31:0] random_eta_window();
@@ -245,10 +247,14 @@
     end
   endtask
 
-  task automatic load_case(input string name, output int writes, output int crossings);
+  // Release 1.1's vectors (tests/cases) carry noise in bits that release 1.1
+  // ignores, bits 31:28 of LEG_A_PT and LEG_B_PT among them. Release 1.2 reads
+  // those bits as qual_min, so they are cleared here, which keeps release 1.1's
+  // selection. Release 1.2's vectors (eco/cases) are written as they stand.
+  task automatic load_case(input string folder, output int writes, output int crossings);
     int    fd;
     string dir;
-    dir = {"tests/cases/", name, "/"};
+    dir = {folder, "/"};
     foreach (meta[i])
       meta[i] = 32'hffff_ffff;
     fd = $fopen({dir, "meta.hex"}, "r");
@@ -270,17 +276,30 @@
     end
     if (writes > 0)
       $readmemh({dir, "config.hex"}, cfg_mem, 0, writes - 1);
+    if (folder.substr(0, 10) == "tests/cases")
+      for (int w = 0; w < writes; w++)
+        if (is_tile_addr(cfg_mem[w][47:32]) && is_leg_pt_word(addr_word(cfg_mem[w][47:32])))
+          cfg_mem[w][31:28] = 4'd0;
     $readmemh({dir, "objects.hex"}, obj_mem, 0, crossings * 12 - 1);
     $readmemh({dir, "alg.hex"}, vec_alg, 0, crossings - 1);
     $readmemh({dir, "readout.hex"}, vec_ro, 0, crossings * 17 - 1);
   endtask
 
-  task automatic run_case(input string name, input bit workload);
+  // A case after the first of a run starts from a core reset at the minimum length.
+  task automatic run_case(input string folder, input bit workload, input bit after_reset = 0);
     int writes;
     int crossings;
     int end_cycle;
-    load_case(name, writes, crossings);
-    startup();
+    int checked;
+    if (after_reset) begin
+      stop_stream();
+      core_reset(2);
+      wait_core_access();
+    end
+    load_case(folder, writes, crossings);
+    if (!after_reset)
+      startup();
+    checked = sb_crossings_checked;
     ahb_write_list(writes);
     vec_n = crossings;
     drv_random = 0;
@@ -301,8 +320,8 @@
     end
     while (core_cyc < end_cycle)
       @(posedge core_clk);
-    if (sb_crossings_checked < crossings)
-      fail($sformatf("only %0d of %0d crossings were checked", sb_crossings_checked, crossings));
+    if (sb_crossings_checked - checked < crossings)
+      fail($sformatf("only %0d of %0d crossings were checked", sb_crossings_checked - checked, crossings));
 
     if (workload) begin
       $display("FIGURE cycles_per_crossing %0d", max_alg_gap);
@@ -1062,13 +1081,14 @@
   // Each field of a register kind takes a distinct value in every condition
   // of every tile (index CONDITIONS * t + c), because the multipliers are
   // prime to the moduli. Above 9 conditions a tile the eta fields repeat,
-  // since their modulus is 150. Bits outside the fields are written with
-  // noise.
+  // since their modulus is 150. qual_min takes each of its 16 values on both
+  // legs, nine times over. Bits outside the fields are written with noise.
   function automatic logic [31:0] write_all_value(int t, int word);
     int          index;
     logic [31:0] noise;
     int          low;
     int          high;
+    int          level;
     logic [31:0] value;
     noise = scramble(t, word);
     if (word == 0)
@@ -1080,7 +1100,8 @@
       0, 2: begin
         low = ((word - 'h40) % 8 == 0) ? (index * 37) % 300 : (index * 53 + 17) % 300;
         high = low + 280 + int'(noise % 400);
-        value = {4'd0, 12'(high), 4'd0, 12'(low)};
+        level = ((word - 'h40) % 8 == 0) ? (index * 5 + 3) % 16 : (index * 11 + 6) % 16;
+        value = {4'(level), 12'(high), 4'd0, 12'(low)};
       end
       1, 3: begin
         low = ((word - 'h40) % 8 == 1) ? (index * 29) % 150 - 160 : (index * 71 + 5) % 150 - 160;
@@ -1114,6 +1135,10 @@
       o[20:12] = 9'h0ff;
     else
       o[20:12] = 9'($signed(32'(roll[27:12] % 261)) - 130);
+
+    // half of quality 15, so that conditions with high qual_min on both legs fire too
+    if (upper[9] == 1'b0)
+      o[32:29] = 4'hf;
     return {roll[15:12] < 11, o};
   endfunction
 
@@ -1248,17 +1273,26 @@
       "reset_read":   watchdog_ns = 1500000.0;
       default:        watchdog_ns = 600000.0;
     endcase
+    // The workload is release 1.2's, with quality cuts. Release 1.1's workload
+    // follows its absent objects, and release 1.2's quality case its uneven legs.
     case (test_name)
-      "workload":     run_case("workload", 1);
-      "absent",
-      "uneven",
-      "random":       run_case(test_name, 0);
+      "workload":     run_case("eco/cases/workload", 1);
+      "absent": begin
+        run_case("tests/cases/absent", 0);
+        run_case("tests/cases/workload", 0, 1);
+      end
+      "random":       run_case("tests/cases/random", 0);
+      "uneven": begin
+        run_case("tests/cases/uneven", 0);
+        run_case("eco/cases/quality", 0, 1);
+      end
       "extremes": begin
-        run_case(test_name, 0);
+        run_case("tests/cases/extremes", 0);
         test_edges_variant(0);
         test_edges_variant(1);
         test_window_timing();
         test_sample_timing();
+        test_quality_timing();
         test_reset_values();
       end
       "core_reset":   test_core_reset();
diff -ruN a/tb/gt_tb_edges.svh b/tb/gt_tb_edges.svh
--- a/tb/gt_tb_edges.svh	2026-12-26 03:50:12.968788826 +0000
+++ b/tb/gt_tb_edges.svh	2026-12-26 03:52:54.864087433 +0000
@@ -6,23 +6,25 @@
 // objects of both types fail their legs by eta, and the live objects take
 // each of the four sorted places in turn, since every place has compares of
 // its own. The two programmings have complementary bits where the windows
-// allow it, so a bit stuck at either value changes some limit.
-localparam int EDGE_FIELDS = 12;
-localparam int EDGE_PROBES = 72;
+// allow it, so a bit stuck at either value changes some limit. qual_min of
+// each leg is probed the same way, with the live object's quality equal to
+// it (the pair passes) or one below (the pair fails).
+localparam int EDGE_FIELDS = 14;
+localparam int EDGE_PROBES = 88;
 localparam int EDGE_SHAPES = 512 * 129;          // delta-eta by delta-phi
 
-// pt_a min and max, eta_a min and max, pt_b, eta_b, dr2 and mass limits
+// pt_a min and max, eta_a min and max, pt_b, eta_b, dr2 and mass limits, qual_min of a and b
 int edge_limit [2][EDGE_FIELDS] = '{
-  '{677, 3418, -171, 170, 819, 3276, -205, 204, 5537, 21969, 1418661, 6969946},
-  '{1370, 2725, -86, 85, 1228, 2867, -52, 51, 2645, 10852, 2775642, 9807269}
+  '{677, 3418, -171, 170, 819, 3276, -205, 204, 5537, 21969, 1418661, 6969946, 10, 6},
+  '{1370, 2725, -86, 85, 1228, 2867, -52, 51, 2645, 10852, 2775642, 9807269, 5, 9}
 };
 int edge_types [2][2] = '{'{1, 2}, '{3, 0}};
 
 function automatic logic [31:0] edge_register(int v, int r);
   case (r)
-    0: return {4'd0, 12'(edge_limit[v][1]), 4'd0, 12'(edge_limit[v][0])};
+    0: return {4'(edge_limit[v][12]), 12'(edge_limit[v][1]), 4'd0, 12'(edge_limit[v][0])};
     1: return {7'd0, 9'(edge_limit[v][3]), 7'd0, 9'(edge_limit[v][2])};
-    2: return {4'd0, 12'(edge_limit[v][5]), 4'd0, 12'(edge_limit[v][4])};
+    2: return {4'(edge_limit[v][13]), 12'(edge_limit[v][5]), 4'd0, 12'(edge_limit[v][4])};
     3: return {7'd0, 9'(edge_limit[v][7]), 7'd0, 9'(edge_limit[v][6])};
     default: return 32'(edge_limit[v][4 + r]);
   endcase
@@ -39,7 +41,9 @@
 endfunction
 
 // Live pair of probe field f, on the edge or one step outside it. The
-// returned flag is low only if no such pair exists. Every delta-eta and
+// returned flag is low only if no such pair exists. The qualities of the
+// pair are set last, at or above qual_min (at most 14, which a cut of 15
+// fails) unless qual_min is the probed field. Every delta-eta and
 // delta-phi is tried from a random start, and the pT pair is solved for
 // each, because random draws of the whole pair seldom hit an exact mass
 // limit and missed it on some seeds.
@@ -76,8 +80,10 @@
     low[w] = lim[2 * w];
     high[w] = lim[2 * w + 1];
   end
-  low[f / 2] = f % 2 ? lim[f] + outside : lim[f] - outside;
-  high[f / 2] = low[f / 2];
+  if (f < 12) begin
+    low[f / 2] = f % 2 ? lim[f] + outside : lim[f] - outside;
+    high[f / 2] = low[f / 2];
+  end
 
   start = int'($urandom % EDGE_SHAPES);
   for (int step = 0; step < EDGE_SHAPES; step++) begin
@@ -130,8 +136,11 @@
       ok = mass != 24'hff_ffff;
       for (int w = 0; w < 6; w++)
         ok &= found[w] >= low[w] && found[w] <= high[w];
-      if (ok)
+      if (ok) begin
+        a[32:29] = 4'(f == 12 ? lim[12] - outside : random_in(lim[12], 14));
+        b[32:29] = 4'(f == 13 ? lim[13] - outside : random_in(lim[13], 14));
         return 1;
+      end
     end
   end
   return 0;
@@ -234,7 +243,7 @@
   edge_program(v);
 
   // Leg probes: 8 limits, 4 places, on and outside the edge. Then the two
-  // dr2 and the two mass limits.
+  // dr2 and the two mass limits, and qual_min of each leg at 4 places.
   passing = 0;
   k = 0;
   for (int probe = 0; probe < EDGE_PROBES; probe++) begin
@@ -242,10 +251,14 @@
       f = probe / 8;
       place_a = f < 4 ? (probe / 2) % 4 : (probe / 2 + 1) % 4;
       place_b = f < 4 ? (probe / 2 + 3) % 4 : (probe / 2) % 4;
-    end else begin
+    end else if (probe < 72) begin
       f = 8 + (probe - 64) / 2;
       place_a = probe % 4;
       place_b = (probe + 2) % 4;
+    end else begin
+      f = 12 + (probe - 72) / 8;
+      place_a = f == 12 ? (probe / 2) % 4 : (probe / 2 + 1) % 4;
+      place_b = f == 12 ? (probe / 2 + 3) % 4 : (probe / 2) % 4;
     end
     outside = probe % 2;
     if (!edge_pair(v, f, outside, a, b)) begin
@@ -278,26 +291,32 @@
 endtask
 
 // REGISTER RESET
-// Every tile register holds a value other than zero, then a core reset
-// must clear each one, clock gated or not.
+// Every tile register holds a value other than zero, and every qual_min too,
+// then a core reset must clear each one, clock gated or not.
 task automatic test_reset_values();
   logic [15:0] addr [$];
   int          first;
   int          last;
   int          zero;
 
+  // qual_min where the earlier tests left it at zero
+  stop_stream();
+  for (int t = 0; t < TILES; t++)
+    for (int word = 'h40; word < 'h40 + 8 * CONDITIONS; word++)
+      if (is_leg_pt_word(word) && shadow[t][word][31:28] == 4'd0)
+        ahb_write(tile_addr(t, word), {4'(1 + (t + word) % 15), shadow[t][word][27:0]});
+
   zero = 0;
   for (int t = 0; t < TILES; t++)
     for (int word = 0; word < 'h40 + 8 * CONDITIONS; word++)
       if (tile_reg_mask(word) != 0) begin
         addr.push_back(tile_addr(t, word));
-        if (shadow[t][word] == 0)
+        if (shadow[t][word] == 0 || (is_leg_pt_word(word) && shadow[t][word][31:28] == 4'd0))
           zero++;
       end
   if (zero > 0)
-    fail($sformatf("bench: %0d tile registers hold zero before the core reset", zero));
+    fail($sformatf("bench: %0d tile registers or qual_min fields hold zero before the core reset", zero));
 
-  stop_stream();
   core_reset(2);
   wait_core_access();
   for (int i = 0; i < addr.size(); i += OPS / 2) begin
diff -ruN a/tb/gt_tb_model.svh b/tb/gt_tb_model.svh
--- a/tb/gt_tb_model.svh	2026-12-26 03:50:12.968883252 +0000
+++ b/tb/gt_tb_model.svh	2026-12-26 03:52:24.612400169 +0000
@@ -25,7 +25,7 @@
     return 32'd0;
   r = (a - 'h40) % 8;
   case (r)
-    0, 2:    return 32'h0fff_0fff;
+    0, 2:    return 32'hffff_0fff;
     1, 3:    return 32'h01ff_01ff;
     4, 5:    return 32'h0007_ffff;
     default: return 32'h00ff_ffff;
@@ -80,9 +80,15 @@
     return 0;
   if (pt < pt_reg[11:0] || pt > pt_reg[27:16])
     return 0;
+  if (o[32:29] < pt_reg[31:28])                 // qual_min
+    return 0;
   return eta >= eta_min && eta <= eta_max;
 endfunction
 
+function automatic bit is_leg_pt_word(int a);
+  return a >= 'h40 && a < 'h40 + 8 * CONDITIONS && (a - 'h40) % 8 inside {0, 2};
+endfunction
+
 function automatic void pair_math(input logic [35:0] a, input logic [35:0] b,
                                   output logic [18:0] dr2, output logic [23:0] mass);
   int          eta_a;
diff -ruN a/tb/gt_tb_timing.svh b/tb/gt_tb_timing.svh
--- a/tb/gt_tb_timing.svh	2026-12-26 03:50:12.968903040 +0000
+++ b/tb/gt_tb_timing.svh	2026-12-26 03:53:03.386657346 +0000
@@ -311,3 +311,53 @@
   stop_stream();
   wait_core(100);
 endtask
+
+// QUAL_MIN SAMPLE TIMING
+// The live pair of the enable test stays last in the scan. In each tile,
+// qual_min of one leg of one condition is raised to 15, which the live
+// object's quality fails, and later written back, each write landing in the
+// middle of a scan. That crossing must keep the old cut for every pair, and
+// the next one take the new cut.
+task automatic test_quality_timing();
+  int          crossing;
+  int          id;
+  int          c;
+  int          word;
+  logic [31:0] value [2];
+  logic [CONDITIONS-1:0] all_bits;
+  logic [CONDITIONS-1:0] expected [2];
+  logic [CONDITIONS-1:0] bits;
+
+  if (land_delay < 0) begin
+    fail("bench: qual_min timing needs the measured write delay");
+    return;
+  end
+  all_bits = (1 << CONDITIONS) - 1;
+  drv_random = 0;
+  drv_garbage = 1;
+  drv_len = 1;
+  drv_count = 1 << 20;
+  drv_start = next_phase0(core_cyc + 2);
+  wait_core(60);
+
+  for (int t = 0; t < TILES; t++) begin
+    c = (t + 4) % CONDITIONS;
+    word = 'h40 + 8 * c + (t % 2 == 0 ? 0 : 2);
+    value[0] = {4'hf, shadow[t][word][27:0]};
+    value[1] = shadow[t][word];
+    for (int step = 0; step < 2; step++) begin
+      expected[0] = step == 0 ? all_bits : all_bits & ~(1 << c);
+      expected[1] = step == 0 ? all_bits & ~(1 << c) : all_bits;
+      push_landing(34 + (t + 3 * step) % 8, tile_addr(t, word), value[step], crossing, id);
+      for (int n = 0; n < 2; n++) begin
+        wait_done(crossing + n);
+        bits = got_alg[(crossing + n) % RING][t * CONDITIONS +: CONDITIONS];
+        if (bits != expected[n])
+          fail($sformatf("tile %0d: qual_min %0d of word %02h landing in the scan of crossing %0d gave crossing %0d bits %b, expected %b",
+                         t, value[step][31:28], word, crossing, crossing + n, bits, expected[n]));
+      end
+    end
+  end
+  stop_stream();
+  wait_core(100);
+endtask
diff -ruN a/tb/gt_tile_tb.sv b/tb/gt_tile_tb.sv
--- a/tb/gt_tile_tb.sv	2026-12-26 03:50:12.968963344 +0000
+++ b/tb/gt_tile_tb.sv	2026-12-26 03:50:56.699975280 +0000
@@ -50,8 +50,12 @@
   logic [144:0] beat_mem   [4*MAX_CROSSINGS];
   logic [16:0]  alg_mem    [MAX_CROSSINGS];
   logic [48:0]  record_mem [MAX_CROSSINGS];
+  logic [40:0]  switch_mem [MAX_CROSSINGS];
+  logic         switched   [256];
   int           writes_total;
   int           crossings_total;
+  logic         switch_case;
+  int           switch_writes;
 
   // SCOREBOARD
   logic                  lane_due   [RING];
@@ -78,6 +82,7 @@
   logic [7:0]            timing_addr;
   logic [31:0]           timing_value;
   logic                  timing_clears;
+  int                    timed_clears;
 
   // HELPERS
   function automatic logic [31:0] field_mask(input logic [7:0] addr);
@@ -91,7 +96,7 @@
     if (int'(addr) >= 'h40 && int'(addr) < 'h40 + 8 * CONDITIONS) begin
       offset = (int'(addr) - 'h40) % 8;
       case (offset)
-        0, 2:    return 32'h0FFF_0FFF;
+        0, 2:    return 32'hFFFF_0FFF;
         1, 3:    return 32'h01FF_01FF;
         4, 5:    return 32'h0007_FFFF;
         default: return 32'h00FF_FFFF;
@@ -100,6 +105,10 @@
     return 32'h0;
   endfunction
 
+  function automatic bit leg_pt_address(input logic [7:0] addr);
+    return int'(addr) >= 'h40 && int'(addr) < 'h40 + 8 * CONDITIONS && (int'(addr) - 'h40) % 8 inside {0, 2};
+  endfunction
+
   function automatic logic [7:0] unmapped_address(input int n);
     case (n % 4)
       0:       return 8'h02;
@@ -282,7 +291,11 @@
   // one edge after the edge that samples it: the leg cuts and enables at
   // B + 2, the windows at the compare of the pair, B + 9 + k. The value
   // written fails the pair, so only a change before the edge clears the
-  // condition's bit. The register is written back in phase 24.
+  // condition's bit. The register is written back in phase 24. The last two
+  // targets are qual_min of LEG_A_PT and LEG_B_PT, written one above the
+  // quality of the leg's object with the pT window open, so that only the
+  // quality cut fails the pair. An object of quality 15 cannot fail it, and
+  // such a write must change nothing.
   task automatic plan_timing(input int k);
     int          type_a;
     int          type_b;
@@ -309,13 +322,20 @@
       return;
     end
 
-    // 56 condition registers and the enable, each one edge before, at and after
-    target  = (timing_count / 3) % 57;
+    // 56 condition registers, the enable and two qual_min fields, each one edge before, at and after
+    target  = (timing_count / 3) % 59;
     variant = timing_count % 3;
+    timing_clears = variant == 0;
     if (target == 56) begin
-      timing_cond  = 1 + (timing_count / 171) % 7;
+      timing_cond  = 1 + (timing_count / 177) % 7;
       timing_addr  = 8'h01;
       timing_value = field_mask(8'h01) & ~(32'd1 << timing_cond);
+    end else if (target > 56) begin
+      timing_cond  = 1 + (timing_count / 177) % 7;
+      timing_addr  = 8'('h40 + 8 * timing_cond + (target == 57 ? 0 : 2));
+      word         = beat_mem[4 * k + (target == 57 ? type_a : type_b)][36 * (target == 57 ? index_a : index_b) +: 36];
+      timing_value = {word[32:29] == 4'hF ? 4'hF : word[32:29] + 4'd1, 12'hFFF, 4'hF, 12'h000};
+      timing_clears = variant == 0 && word[32:29] != 4'hF;
     end else begin
       timing_cond = 1 + target / 8;
       timing_addr = 8'('h40 + 8 * timing_cond + target % 8);
@@ -327,15 +347,44 @@
         default: timing_value = 32'h0;
       endcase
     end
-    if (target == 56 || target % 8 < 4) begin
+    if (target >= 56 || target % 8 < 4) begin
       timing_phase = 2 + variant;
     end else begin
       timing_phase = 9 + 4 * index_a + index_b + variant;
     end
-    timing_clears = variant == 0;
+    if (timing_clears) begin
+      timed_clears++;
+    end
     timing_count++;
   endtask
 
+  // SWITCHED CUTS
+  // In a case with switch.hex, crossing j takes line j - 1, a new LEG_x_PT word.
+  // The writes step through every cycle from the sample of crossing j - 1 to
+  // the one before the sample of crossing j: phases 3 to 24 of crossing j - 1,
+  // then phases 0 to 2 of crossing j. Every pair of crossing j - 1 must see the
+  // old cut, since the file gives each crossing its own programming.
+  function automatic bit switch_due(input int k, input int phase, output int line);
+    int slot;
+    line = -1;
+    if (!switch_case || k < 0) begin
+      return 1'b0;
+    end
+    if (k + 1 < crossings_total) begin
+      slot = k % 25;
+      if (slot < 22 && phase == 3 + slot) begin
+        line = k;
+      end
+    end
+    if (k >= 1) begin
+      slot = (k - 1) % 25;
+      if (slot >= 22 && phase == slot - 22) begin
+        line = k - 1;
+      end
+    end
+    return line >= 0;
+  endfunction
+
   // CROSSINGS
   // A crossing takes 25 cycles: beats of types 0 to 3 in phases 0 to 3, reads between
   // the record beats, a rewrite of a programmed register with its own value in phase 5
@@ -346,6 +395,7 @@
     logic [CONDITIONS-1:0] alg;
     logic [31:0]           restore;
     int                    written;
+    int                    line;
     written = -1;
     plan_timing(k);
     for (int phase = 0; phase < stop_phase && phase < PERIOD; phase++) begin
@@ -365,7 +415,11 @@
         expect_lane(cycle + 31, record[31:16], 1);
         expect_lane(cycle + 32, record[47:32], 1);
       end
-      if (phase == timing_phase) begin
+      if (switch_due(k, phase, line)) begin
+        issue_write(switch_mem[line][39:32], switch_mem[line][31:0]);
+        written = int'(switch_mem[line][39:32]);
+        switch_writes++;
+      end else if (phase == timing_phase) begin
         restore = shadow[timing_addr];
         issue_write(timing_addr, timing_value);
         written = int'(timing_addr);
@@ -378,8 +432,10 @@
         read_pointer = (read_pointer + 1) % 256;
         written = -1;
       end else if (phase == 5 && programmed && writes_total > 0) begin
-        issue_write(config_mem[rewrite_pointer][39:32], config_mem[rewrite_pointer][31:0]);
-        written = int'(config_mem[rewrite_pointer][39:32]);
+        // a switched register is written with the value it holds now
+        addr = config_mem[rewrite_pointer][39:32];
+        issue_write(addr, switched[addr] ? shadow[addr] : config_mem[rewrite_pointer][31:0]);
+        written = int'(addr);
         rewrite_pointer = (rewrite_pointer + 1) % writes_total;
       end else if (phase == 24) begin
         addr = unmapped_address(k + 4);
@@ -404,9 +460,12 @@
   endtask
 
   // RUNS
-  task automatic load_case(input string name);
-    string folder;
-    folder = {"tests/cases/tile_", name};
+  // Release 1.1's vectors (tests/cases) carry noise in bits that release 1.1
+  // ignores, bits 31:28 of LEG_A_PT and LEG_B_PT among them. Release 1.2 reads
+  // those bits as qual_min, so they are cleared here, which keeps release 1.1's
+  // selection. Release 1.2's vectors (eco/cases) are written as they stand.
+  task automatic load_case(input string folder);
+    int fd;
     foreach (meta[i]) meta[i] = 32'h0;
     $readmemh({folder, "/meta.hex"}, meta);
     writes_total    = int'(meta[1]);
@@ -431,6 +490,32 @@
     $readmemh({folder, "/beats.hex"}, beat_mem, 0, 4 * crossings_total - 1);
     $readmemh({folder, "/alg.hex"}, alg_mem, 0, crossings_total - 1);
     $readmemh({folder, "/record.hex"}, record_mem, 0, crossings_total - 1);
+    if (folder.substr(0, 10) == "tests/cases") begin
+      for (int w = 0; w < writes_total; w++) begin
+        if (leg_pt_address(config_mem[w][39:32])) begin
+          config_mem[w][31:28] = 4'h0;
+        end
+      end
+    end
+
+    // LEG_x_PT words that change before each crossing
+    foreach (switched[a]) switched[a] = 1'b0;
+    switch_case = 1'b0;
+    fd = $fopen({folder, "/switch.hex"}, "r");
+    if (fd != 0) begin
+      $fclose(fd);
+      switch_case = 1'b1;
+      foreach (switch_mem[i]) switch_mem[i] = {1'b1, 40'h0};
+      $readmemh({folder, "/switch.hex"}, switch_mem, 0, crossings_total - 2);
+      for (int j = 0; j < crossings_total - 1; j++) begin
+        if (switch_mem[j][40] || !leg_pt_address(switch_mem[j][39:32])) begin
+          fail($sformatf("%s/switch.hex: line %0d missing or not a LEG_x_PT write", folder, j + 1));
+          crossings_total = 0;
+          return;
+        end
+        switched[switch_mem[j][39:32]] = 1'b1;
+      end
+    end
 
     // a missing or short file leaves marked entries
     for (int w = 0; w < writes_total; w++) begin
@@ -456,6 +541,31 @@
     drain();
   endtask
 
+  // Every qual_min value on both legs of every condition, each leg with its
+  // own value, and ones in bits 15:12, which read as zero.
+  task automatic quality_read_back();
+    logic [3:0] level_a;
+    logic [3:0] level_b;
+    for (int q = 0; q < 16; q++) begin
+      for (int c = 0; c < CONDITIONS; c++) begin
+        level_a = 4'(q + c);
+        level_b = 4'(q + 3 * c + 7);
+        issue_write(8'('h40 + 8 * c), {level_a, 12'($urandom), 4'hF, 12'($urandom)});
+        next_cycle();
+        issue_write(8'('h42 + 8 * c), {level_b, 12'($urandom), 4'hF, 12'($urandom)});
+        next_cycle();
+      end
+      idle_cycles(1);
+      for (int c = 0; c < CONDITIONS; c++) begin
+        issue_read(8'('h40 + 8 * c));
+        idle_cycles(2);
+        issue_read(8'('h42 + 8 * c));
+        idle_cycles(2);
+      end
+    end
+    idle_cycles(3);
+  endtask
+
   task automatic registers_run();
     read_all();
     write_all(32'hFFFF_FFFF, 1'b0);
@@ -464,6 +574,7 @@
     read_all();
     write_all(32'h0000_0000, 1'b0);
     read_all();
+    quality_read_back();
     write_config();
     read_back_config();
     run_crossings(0, 5);
@@ -472,9 +583,20 @@
 
   task automatic reset_run();
     int first;
+    int cuts;
     write_config();
     read_back_config();
 
+    // the reset must clear qual_min, so some must be set before it
+    cuts = 0;
+    for (int c = 0; c < CONDITIONS; c++) begin
+      cuts += shadow['h40 + 8 * c][31:28] != 4'h0;
+      cuts += shadow['h42 + 8 * c][31:28] != 4'h0;
+    end
+    if (cuts == 0) begin
+      fail("bench: the reset run's case sets no qual_min");
+    end
+
     // reset in the middle of a scan, while a read is in flight
     first = 4;
     while (first < crossings_total - 10 && alg_mem[first - 1] == 16'h0) first++;
@@ -542,13 +664,16 @@
     read_pointer    = 0;
     rewrite_pointer = 0;
     timing_count    = 0;
+    timed_clears    = 0;
     timing_phase    = -1;
+    switch_writes   = 0;
+    switch_case     = 1'b0;
     programmed      = 1'b0;
     writes_total    = 0;
     crossings_total = 0;
     void'($value$plusargs("period_ns=%f", period_ns));
     void'($value$plusargs("test=%s", test));
-    timing_on = test == "tables";
+    timing_on = 1'b0;
     clear_scoreboard();
     foreach (shadow[a]) shadow[a] = 32'h0;
     drive_idle();
@@ -560,12 +685,18 @@
       end
     join_none
 
-    // a run may hold several cases, each from its own reset
+    // A run may hold several cases, each from its own reset. Release 1.2's
+    // cases join the runs of release 1.1's that are nearest in kind.
     case (test)
-      "regs", "reset": cases = '{"workload"};
-      "extremes":      cases = '{"extremes", "extremes2"};
-      "ties":          cases = '{"ties", "ties2"};
-      default:         cases = '{test};
+      "workload": cases = '{"tests/cases/tile_workload", "eco/cases/tile_quality"};
+      "onetype":  cases = '{"tests/cases/tile_onetype", "eco/cases/tile_quality_onetype"};
+      "random":   cases = '{"tests/cases/tile_random", "eco/cases/tile_legacy"};
+      "tables":   cases = '{"tests/cases/tile_tables", "eco/cases/tile_switch"};
+      "regs":     cases = '{"tests/cases/tile_workload"};
+      "reset":    cases = '{"eco/cases/tile_quality"};
+      "extremes": cases = '{"tests/cases/tile_extremes", "tests/cases/tile_extremes2"};
+      "ties":     cases = '{"tests/cases/tile_ties", "tests/cases/tile_ties2"};
+      default:    cases = '{{"tests/cases/tile_", test}};
     endcase
 
     foreach (cases[n]) begin
@@ -575,6 +706,8 @@
           start_reset();
         end
         rewrite_pointer = 0;
+        switch_writes   = 0;
+        timing_on       = cases[n] == "tests/cases/tile_tables";
         idle_cycles(RESET_CYCLES);
         rst_n = 1'b1;
         idle_cycles(2);
@@ -583,12 +716,16 @@
           "reset": reset_run();
           default: case_run();
         endcase
+        if (switch_case && switch_writes != crossings_total - 1) begin
+          fail($sformatf("%s: %0d of %0d switched cuts written", cases[n], switch_writes, crossings_total - 1));
+        end
+        timing_on = 1'b0;
       end
     end
 
-    $display("test %s: %0d cycles, %0d lane cycles judged, %0d record beats, %0d read beats, %0d tile_alg updates, %0d timed writes",
-             test, cycle, lane_checks, record_beats, read_beats, alg_updates, timing_count);
-    if (timing_on && timing_count < 3 * 57) begin
+    $display("test %s: %0d cycles, %0d lane cycles judged, %0d record beats, %0d read beats, %0d tile_alg updates, %0d timed writes (%0d that clear a bit)",
+             test, cycle, lane_checks, record_beats, read_beats, alg_updates, timing_count, timed_clears);
+    if (test == "tables" && timing_count < 3 * 59) begin
       fail($sformatf("only %0d timed writes", timing_count));
     end
     if (record_beats == 0 || read_beats == 0 || alg_updates == 0) begin
