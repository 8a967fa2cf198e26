diff --git a/tb/bench_pkg.sv b/tb/bench_pkg.sv
index 2e888a9..c2127ef 100644
--- a/tb/bench_pkg.sv
+++ b/tb/bench_pkg.sv
@@ -15,7 +15,8 @@ package bench_pkg;
   localparam int BEAMSPOT_REGISTER = 0;
   localparam int SECTOR_REGISTER = 3;
   localparam int LEVER_REGISTER = 6;
-  localparam int REGISTER_COUNT = 10;
+  localparam int STATION_MASK_REGISTER = 10;
+  localparam int REGISTER_COUNT = 13;
 
   localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;
 
@@ -176,6 +177,10 @@ package bench_pkg;
     return 16'(16'h0180 + 4 * station);
   endfunction
 
+  function automatic logic [15:0] station_mask_address(input int lane);
+    return 16'(16'h0110 + 16'h20 * lane);
+  endfunction
+
   // Register history
 
   function automatic logic [31:0] register_value(input int r);
@@ -248,11 +253,25 @@ package bench_pkg;
     return values;
   endfunction
 
+  // Start of the last write that register_choices counts, which names the write that a candidate may meet
+  function automatic longint last_change_start(input int r, input longint last);
+    longint start;
+    start = -1;
+    for (int i = 0; i < register_changes[r].size(); i++) begin
+      if (register_changes[r][i].start - 1 > last) begin
+        break;
+      end
+      start = register_changes[r][i].start;
+    end
+    return start;
+  endfunction
+
   // Core reset values of every register
   function automatic void reset_core_registers();
     for (int lane = 0; lane < 3; lane++) begin
       reset_register(BEAMSPOT_REGISTER + lane, 32'd0);
       reset_register(SECTOR_REGISTER + lane, 32'(lane));
+      reset_register(STATION_MASK_REGISTER + lane, 32'd0);
       lane_mode[lane] = HELD;
       expected_drops[lane] = 0;
     end
@@ -281,30 +300,34 @@ package bench_pkg;
     logic [31:0] window_word;
     logic [31:0] beamspot;
     logic [31:0] sector;
+    logic [31:0] station_mask;
     logic [3:0] bin;
+    station_mask = register_value(STATION_MASK_REGISTER + lane);
     alignment_word = table_word[lane][ALIGNMENT][alignment_address(candidate)];
-    curvature_word = table_word[lane][CURVATURE][fit_address(candidate)];
-    phi_word = table_word[lane][PHI][fit_address(candidate)];
+    curvature_word = table_word[lane][CURVATURE][fit_address(candidate, station_mask[3:0])];
+    phi_word = table_word[lane][PHI][fit_address(candidate, station_mask[3:0])];
     momentum_word = 32'(table_word[lane][MOMENTUM][momentum_address(candidate)]);
     beamspot = register_value(BEAMSPOT_REGISTER + lane);
     sector = register_value(SECTOR_REGISTER + lane);
-    bin = momentum_bin(candidate, alignment_word, curvature_word, momentum_word, beamspot[12:0]);
+    bin = momentum_bin(candidate, station_mask[3:0], alignment_word, curvature_word, momentum_word, beamspot[12:0]);
     window_word = 32'(table_word[lane][WINDOW][window_address(candidate, bin)]);
-    return refit(candidate, alignment_word, curvature_word, phi_word, momentum_word, window_word, beamspot[12:0],
-                 current_levers(), sector[5:0]);
+    return refit(candidate, station_mask[3:0], alignment_word, curvature_word, phi_word, momentum_word, window_word,
+                 beamspot[12:0], current_levers(), sector[5:0]);
   endfunction
 
-  // Whether every entry that a candidate reaches is known, latest beamspot
+  // Whether every entry that a candidate reaches is known, latest beamspot and mask
   function automatic bit shadow_covers(input int lane, input logic [111:0] candidate);
     logic [3:0] bin;
     logic [31:0] beamspot;
+    logic [31:0] station_mask;
     beamspot = register_value(BEAMSPOT_REGISTER + lane);
-    bin = momentum_bin(candidate, table_word[lane][ALIGNMENT][alignment_address(candidate)],
-                       table_word[lane][CURVATURE][fit_address(candidate)],
+    station_mask = register_value(STATION_MASK_REGISTER + lane);
+    bin = momentum_bin(candidate, station_mask[3:0], table_word[lane][ALIGNMENT][alignment_address(candidate)],
+                       table_word[lane][CURVATURE][fit_address(candidate, station_mask[3:0])],
                        32'(table_word[lane][MOMENTUM][momentum_address(candidate)]), beamspot[12:0]);
     return table_known[lane][ALIGNMENT][alignment_address(candidate)]
-        && table_known[lane][CURVATURE][fit_address(candidate)]
-        && table_known[lane][PHI][fit_address(candidate)]
+        && table_known[lane][CURVATURE][fit_address(candidate, station_mask[3:0])]
+        && table_known[lane][PHI][fit_address(candidate, station_mask[3:0])]
         && table_known[lane][MOMENTUM][momentum_address(candidate)]
         && table_known[lane][WINDOW][window_address(candidate, bin)];
   endfunction
diff --git a/tb/lane_scoreboard.sv b/tb/lane_scoreboard.sv
index 5a690c6..36dcf83 100644
--- a/tb/lane_scoreboard.sv
+++ b/tb/lane_scoreboard.sv
@@ -25,8 +25,9 @@ module lane_scoreboard (
     bit may_drop;
     bit covered;
     logic [63:0] alignment_word;
-    logic [63:0] curvature_word;
-    logic [63:0] phi_word;
+    logic [1023:0] curvature_row;
+    logic [1023:0] phi_row;
+    logic [15:0] fit_known;
     logic [31:0] momentum_word;
     logic [511:0] window_row;
     logic [15:0] window_known;
@@ -60,6 +61,14 @@ module lane_scoreboard (
   bit [3:0] fails_seen;
   bit [4:0] counts_seen;
 
+  // Results that STATION_MASK changed, and those whose edge 2 met a write of it
+  longint masked_results;
+  int mask_open;
+  int mask_told_old;
+  int mask_told_new;
+  longint switched_write [3];
+  longint switched_sample [3];
+
   initial begin
     link_valid = 3'd0;
     link_data = '0;
@@ -72,7 +81,13 @@ module lane_scoreboard (
     window_end = NEVER;
     window_results = 0;
     clear_coverage();
+    masked_results = 0;
+    mask_open = 0;
+    mask_told_old = 0;
+    mask_told_new = 0;
     for (int lane = 0; lane < 3; lane++) begin
+      switched_write[lane] = -1;
+      switched_sample[lane] = -1;
       checked[lane] = 0;
       stimulus[lane] = {};
       pending[lane] = {};
@@ -139,6 +154,7 @@ module lane_scoreboard (
     pending_t entry;
     logic [111:0] candidate;
     logic [7:0] window_entry;
+    logic [7:0] fit_entry;
     candidate = link_data[lane];
 
     // Ignore candidates before the fourth edge after the reset
@@ -157,13 +173,18 @@ module lane_scoreboard (
     entry.sample = cycle;
     entry.may_drop = lane_mode[lane] == UNCERTAIN;
     entry.alignment_word = table_word[lane][ALIGNMENT][alignment_address(candidate)];
-    entry.curvature_word = table_word[lane][CURVATURE][fit_address(candidate)];
-    entry.phi_word = table_word[lane][PHI][fit_address(candidate)];
     entry.momentum_word = 32'(table_word[lane][MOMENTUM][momentum_address(candidate)]);
     entry.covered = table_known[lane][ALIGNMENT][alignment_address(candidate)]
-                 && table_known[lane][CURVATURE][fit_address(candidate)]
-                 && table_known[lane][PHI][fit_address(candidate)]
                  && table_known[lane][MOMENTUM][momentum_address(candidate)];
+
+    // Take the fit entries of every pattern of the eta bin, since a write may still change the mask that
+    // edge 2 applies
+    for (int p = 0; p < 16; p++) begin
+      fit_entry = {eta_bin(candidate), 4'(p)};
+      entry.curvature_row[64*p +: 64] = table_word[lane][CURVATURE][fit_entry];
+      entry.phi_row[64*p +: 64] = table_word[lane][PHI][fit_entry];
+      entry.fit_known[p] = table_known[lane][CURVATURE][fit_entry] && table_known[lane][PHI][fit_entry];
+    end
     for (int m = 0; m < 16; m++) begin
       window_entry = window_address(candidate, 4'(m));
       entry.window_row[32*m +: 32] = 32'(table_word[lane][WINDOW][window_entry]);
@@ -215,39 +236,54 @@ module lane_scoreboard (
   // Judge the result ports
 
   function automatic void expected_words(input int lane, input pending_t entry, output logic [63:0] words[$],
-                                         output bit covered);
+                                         output logic [3:0] word_masks[$], output bit covered);
+    word_queue_t station_masks;
     word_queue_t beamspots;
     word_queue_t sectors;
     word_queue_t lever_choices [int];
+    logic [3:0] station_mask;
+    logic [3:0] pattern;
+    logic [63:0] curvature_word;
+    logic [63:0] phi_word;
     logic [3:0] bin;
     logic [31:0] window_word;
     logic [31:0] levers;
 
     // Registers that a write in flight leaves open
+    station_masks = register_choices(STATION_MASK_REGISTER + lane, entry.sample + 1, entry.sample + 1);
     beamspots = register_choices(BEAMSPOT_REGISTER + lane, entry.sample + 3, entry.sample + 3);
     sectors = register_choices(SECTOR_REGISTER + lane, entry.sample, entry.sample + LATENCY);
     for (int s = 0; s < 4; s++) begin
       lever_choices[s] = register_choices(LEVER_REGISTER + s, entry.sample, entry.sample + LATENCY);
     end
 
-    // Evaluate the model for every combination
+    // Evaluate the model for every combination, each with one mask value throughout
     words.delete();
+    word_masks.delete();
     covered = entry.covered;
-    foreach (beamspots[b]) begin
-      bin = momentum_bin(entry.candidate, entry.alignment_word, entry.curvature_word, entry.momentum_word,
-                         beamspots[b][12:0]);
-      covered &= entry.window_known[bin];
-      window_word = entry.window_row[32*bin +: 32];
-      foreach (sectors[t]) begin
-        for (int l0 = 0; l0 < lever_choices[0].size(); l0++) begin
-          for (int l1 = 0; l1 < lever_choices[1].size(); l1++) begin
-            for (int l2 = 0; l2 < lever_choices[2].size(); l2++) begin
-              for (int l3 = 0; l3 < lever_choices[3].size(); l3++) begin
-                levers = {lever_choices[3][l3][7:0], lever_choices[2][l2][7:0], lever_choices[1][l1][7:0],
-                          lever_choices[0][l0][7:0]};
-                words.push_back(refit(entry.candidate, entry.alignment_word, entry.curvature_word,
-                                      entry.phi_word, entry.momentum_word, window_word, beamspots[b][12:0],
-                                      levers, sectors[t][5:0]));
+    foreach (station_masks[m]) begin
+      station_mask = station_masks[m][3:0];
+      pattern = masked_pattern(entry.candidate, station_mask);
+      covered &= entry.fit_known[pattern];
+      curvature_word = entry.curvature_row[64*pattern +: 64];
+      phi_word = entry.phi_row[64*pattern +: 64];
+      foreach (beamspots[b]) begin
+        bin = momentum_bin(entry.candidate, station_mask, entry.alignment_word, curvature_word, entry.momentum_word,
+                           beamspots[b][12:0]);
+        covered &= entry.window_known[bin];
+        window_word = entry.window_row[32*bin +: 32];
+        foreach (sectors[t]) begin
+          for (int l0 = 0; l0 < lever_choices[0].size(); l0++) begin
+            for (int l1 = 0; l1 < lever_choices[1].size(); l1++) begin
+              for (int l2 = 0; l2 < lever_choices[2].size(); l2++) begin
+                for (int l3 = 0; l3 < lever_choices[3].size(); l3++) begin
+                  levers = {lever_choices[3][l3][7:0], lever_choices[2][l2][7:0], lever_choices[1][l1][7:0],
+                            lever_choices[0][l0][7:0]};
+                  words.push_back(refit(entry.candidate, station_mask, entry.alignment_word, curvature_word,
+                                        phi_word, entry.momentum_word, window_word, beamspots[b][12:0], levers,
+                                        sectors[t][5:0]));
+                  word_masks.push_back(station_mask);
+                end
               end
             end
           end
@@ -256,6 +292,42 @@ module lane_scoreboard (
     end
   endfunction
 
+  // Follow the results whose edge 2 met a STATION_MASK write
+  // A result that tells the two values apart must use the old one up to some candidate and the new one
+  // after it, since the register changes at one edge.
+  function automatic void judge_mask(input int lane, input pending_t entry, input logic [3:0] word_masks[$],
+                                     input bit [15:0] matched);
+    bit [15:0] offered;
+    logic [3:0] newest;
+    longint write_start;
+    offered = '0;
+    foreach (word_masks[i]) begin
+      offered[word_masks[i]] = 1'b1;
+    end
+    if ($countones(offered) < 2) begin
+      return;
+    end
+    mask_open++;
+    newest = word_masks[word_masks.size() - 1];
+    if ($countones(matched) != 1 || word_masks[0] == newest) begin
+      return;
+    end
+    write_start = last_change_start(STATION_MASK_REGISTER + lane, entry.sample + 1);
+    if (matched[newest]) begin
+      mask_told_new++;
+      if (switched_write[lane] != write_start) begin
+        switched_write[lane] = write_start;
+        switched_sample[lane] = entry.sample;
+      end
+    end else begin
+      mask_told_old++;
+      if (switched_write[lane] == write_start) begin
+        fail($sformatf("lane %0d: candidate of edge %0d took the old STATION_MASK after the one of edge %0d took the new",
+                       lane, entry.sample, switched_sample[lane]));
+      end
+    end
+  endfunction
+
   function automatic void record_coverage(input logic [63:0] word);
     logic signed [15:0] q;
     logic signed [15:0] v;
@@ -277,6 +349,8 @@ module lane_scoreboard (
 
   function automatic void match(input int lane, input pending_t entry, input logic [63:0] data);
     logic [63:0] words[$];
+    logic [3:0] word_masks[$];
+    bit [15:0] matched;
     bit covered;
     bit found;
     int latency;
@@ -291,15 +365,19 @@ module lane_scoreboard (
     latency_high = latency > latency_high ? latency : latency_high;
 
     // Compare with the model
-    expected_words(lane, entry, words, covered);
+    expected_words(lane, entry, words, word_masks, covered);
     if (!covered) begin
       fail($sformatf("lane %0d: bench fault, candidate %h reaches a table entry that was not loaded", lane,
                      entry.candidate));
       return;
     end
     found = 1'b0;
+    matched = '0;
     foreach (words[i]) begin
-      found |= words[i] == data;
+      if (words[i] == data) begin
+        found = 1'b1;
+        matched[word_masks[i]] = 1'b1;
+      end
     end
     if (!found) begin
       fail($sformatf("lane %0d: result %h, expected %h (%0d choices), candidate %h sampled at edge %0d", lane,
@@ -307,6 +385,10 @@ module lane_scoreboard (
     end else begin
       checked[lane]++;
       record_coverage(data);
+      judge_mask(lane, entry, word_masks, matched);
+      if (data[39:36] != station_pattern(entry.candidate)) begin
+        masked_results++;
+      end
     end
   endfunction
 
diff --git a/tb/muon_refit_tb.sv b/tb/muon_refit_tb.sv
index c75b8ac..54ea50a 100644
--- a/tb/muon_refit_tb.sv
+++ b/tb/muon_refit_tb.sv
@@ -262,6 +262,10 @@ module muon_refit_tb;
       end
     endtask
 
+    task automatic set_station_mask(input int lane, input logic [31:0] value);
+      write_register(STATION_MASK_REGISTER + lane, station_mask_address(lane), value, {28'd0, value[3:0]});
+    endtask
+
     // Table entries
 
     task automatic write_entry(input int lane, input int k, input int entry, input logic [63:0] word);
@@ -345,6 +349,7 @@ module muon_refit_tb;
         expect_read(beamspot_address(lane), 32'd0, {what, ", BEAMSPOT"});
         expect_read(sector_address(lane), 32'(lane), {what, ", SECTOR"});
         expect_read(drop_count_address(lane), 32'd0, {what, ", DROP_COUNT"});
+        expect_read(station_mask_address(lane), 32'd0, {what, ", STATION_MASK"});
       end
       for (int s = 0; s < 4; s++) begin
         expect_read(lever_address(s), 32'd0, {what, ", LEVER"});
@@ -498,13 +503,16 @@ module muon_refit_tb;
     function automatic void case_entries(input int lane, input logic [111:0] candidate, input logic [63:0] words [5],
                                          output int entries [5]);
       logic [31:0] beamspot;
+      logic [31:0] station_mask;
       beamspot = register_value(BEAMSPOT_REGISTER + lane);
+      station_mask = register_value(STATION_MASK_REGISTER + lane);
       entries[ALIGNMENT] = alignment_address(candidate);
-      entries[CURVATURE] = fit_address(candidate);
-      entries[PHI] = fit_address(candidate);
+      entries[CURVATURE] = fit_address(candidate, station_mask[3:0]);
+      entries[PHI] = fit_address(candidate, station_mask[3:0]);
       entries[MOMENTUM] = momentum_address(candidate);
-      entries[WINDOW] = window_address(candidate, momentum_bin(candidate, words[ALIGNMENT], words[CURVATURE],
-                                                                 words[MOMENTUM][31:0], beamspot[12:0]));
+      entries[WINDOW] = window_address(candidate, momentum_bin(candidate, station_mask[3:0], words[ALIGNMENT],
+                                                                 words[CURVATURE], words[MOMENTUM][31:0],
+                                                                 beamspot[12:0]));
     endfunction
 
     function automatic bit plan_fits(input int lane, input logic [111:0] candidate, input logic [63:0] words [5]);
@@ -613,9 +621,23 @@ module muon_refit_tb;
 
     // Workload: every link busy with the most toggling
 
-    task automatic run_workload();
+    bit masks_changing;
+    bit mask_writer_busy;
+
+    // Write a random STATION_MASK to a random lane every few cycles while masks_changing is set
+    task automatic change_masks();
+      mask_writer_busy = 1'b1;
+      while (masks_changing) begin
+        set_station_mask($urandom_range(0, 2), $urandom());
+        repeat ($urandom_range(20, 200)) @(posedge clk);
+      end
+      mask_writer_busy = 1'b0;
+    endtask
+
+    task automatic run_workload(input bit with_masks);
       logic [111:0] pattern [2];
       logic [63:0] words [2][5];
+      logic [3:0] eta;
       int cycles;
       real start_ns;
       real end_ns;
@@ -639,6 +661,21 @@ module muon_refit_tb;
         plan_add(lane, pattern[0], words[0]);
         plan_add(lane, pattern[1], words[1]);
       end
+
+      // A mask moves the fit address to another pattern, and the momentum bin with it
+      if (with_masks) begin
+        progress("workload: loading the fit and window entries of every pattern that a mask leaves");
+        for (int lane = 0; lane < 3; lane++) begin
+          for (int p = 0; p < 2; p++) begin
+            eta = eta_bin(pattern[p]);
+            for (int index = 0; index < 16; index++) begin
+              write_entry(lane, CURVATURE, {eta, 4'(index)}, random_weights());
+              write_entry(lane, PHI, {eta, 4'(index)}, random_weights());
+              write_entry(lane, WINDOW, {eta, 4'(index)}, random_window());
+            end
+          end
+        end
+      end
       plan_load();
 
       progress($sformatf("workload: %0d cycles with a candidate on every link in every cycle", cycles));
@@ -650,14 +687,40 @@ module muon_refit_tb;
       start_cycle = cycle + 30;
       scoreboard.window_start = start_cycle;
       scoreboard.window_end = start_cycle + cycles;
+      masks_changing = with_masks;
+      mask_writer_busy = with_masks;
+      if (with_masks) begin
+        fork
+          change_masks();
+        join_none
+      end
       wait (cycle >= start_cycle);
       start_ns = $realtime;
       wait (cycle >= start_cycle + cycles);
       end_ns = $realtime;
+
+      // Let the last mask write finish before the bus is used again
+      masks_changing = 1'b0;
+      wait (!mask_writer_busy);
       scoreboard.wait_idle();
       clear_plan();
       check_drops("workload");
 
+      // Masks must have changed results, and met candidates in flight
+      if (with_masks) begin
+        check_registers("workload, after the mask writes");
+        progress($sformatf("workload: %0d results masked, %0d met a STATION_MASK write, %0d took the old value, %0d the new",
+                           scoreboard.masked_results, scoreboard.mask_open, scoreboard.mask_told_old,
+                           scoreboard.mask_told_new));
+        if (scoreboard.masked_results == 0 || scoreboard.mask_told_old == 0 || scoreboard.mask_told_new == 0) begin
+          fail("workload: the STATION_MASK writes were not seen in the results");
+        end
+        if (scoreboard.window_results != 3 * cycles) begin
+          fail($sformatf("workload: %0d results in %0d cycles with the masks changing, not three a cycle",
+                         scoreboard.window_results, cycles));
+        end
+      end
+
       $display("FIGURE candidates_per_kcycle %0d", scoreboard.window_results * 1000 / cycles);
       $display("FIGURE workload_start_ns %0d", longint'(start_ns));
       $display("FIGURE workload_end_ns %0d", longint'(end_ns));
@@ -1101,6 +1164,7 @@ module muon_refit_tb;
       for (int lane = 0; lane < 3; lane++) begin
         expect_read(beamspot_address(lane), register_value(BEAMSPOT_REGISTER + lane), {what, ", BEAMSPOT"});
         expect_read(sector_address(lane), register_value(SECTOR_REGISTER + lane), {what, ", SECTOR"});
+        expect_read(station_mask_address(lane), register_value(STATION_MASK_REGISTER + lane), {what, ", STATION_MASK"});
       end
       for (int s = 0; s < 4; s++) begin
         expect_read(lever_address(s), register_value(LEVER_REGISTER + s), {what, ", LEVER"});
@@ -1145,9 +1209,9 @@ module muon_refit_tb;
       end
 
       progress("errors: addresses outside the map");
-      unmapped = '{16'h0008, 16'h00FC, 16'h0110, 16'h011C, 16'h0130, 16'h015C, 16'h0160, 16'h017C, 16'h0190,
-                   16'h01FC, 16'h0200, 16'h1000, 16'h3FFC, 16'h5A00, 16'h7FFC, 16'h9A00, 16'hBFFC, 16'hDA04,
-                   16'hFFFC};
+      unmapped = '{16'h0008, 16'h00FC, 16'h0114, 16'h011C, 16'h0138, 16'h015C, 16'h0160, 16'h0170, 16'h017C,
+                   16'h0190, 16'h01FC, 16'h0200, 16'h1000, 16'h3FFC, 16'h5A00, 16'h7FFC, 16'h9A00, 16'hBFFC,
+                   16'hDA04, 16'hFFFC};
       foreach (unmapped[i]) begin
         expect_error(1'b0, unmapped[i], 3'b010, "unmapped");
         expect_error(1'b1, unmapped[i], 3'b010, "unmapped");
@@ -2452,6 +2516,396 @@ module muon_refit_tb;
       end
     endtask
 
+    // Station mask
+
+    task automatic check_station_masks(input string what);
+      for (int lane = 0; lane < 3; lane++) begin
+        expect_read(station_mask_address(lane), register_value(STATION_MASK_REGISTER + lane),
+                    $sformatf("%s, lane %0d STATION_MASK", what, lane));
+      end
+    endtask
+
+    // Plan a candidate of the given pattern on a lane, counting it if the lane's mask takes a station out
+    task automatic mask_case(input int lane, input logic [3:0] pattern, inout int masked);
+      logic [25:0] stations [4];
+      logic [31:0] station_mask;
+      for (int s = 0; s < 4; s++) begin
+        stations[s] = pattern[s] ? present(spread(12), spread(9)) : absent();
+      end
+      extreme_case(lane, stations, random_alignment(), random_weights(), random_weights(),
+                   pack_momentum(spread(14), spread(15)), 32'(random_window()));
+      station_mask = register_value(STATION_MASK_REGISTER + lane);
+      if ((pattern & station_mask[3:0]) != 4'd0) begin
+        masked++;
+      end
+    endtask
+
+    // Candidates of every pattern on every lane, under the masks that the lanes hold now
+    task automatic mask_round(inout int masked);
+      for (int lane = 0; lane < 3; lane++) begin
+        for (int pattern = 0; pattern < 16; pattern++) begin
+          mask_case(lane, 4'(pattern), masked);
+        end
+      end
+      plan_run();
+    endtask
+
+    // Every result that the mask should change must show it, and no other
+    task automatic check_masked_count(input int masked, input string what);
+      if (scoreboard.masked_results != masked) begin
+        fail($sformatf("%s: %0d results with stations masked out, expected %0d", what, scoreboard.masked_results,
+                       masked));
+      end
+    endtask
+
+    task automatic run_mask();
+      logic [31:0] value;
+      logic [3:0] station_mask;
+      logic [3*28-1:0] registers;
+      logic [23:0] controls;
+      bit was_cut;
+      bit write [2];
+      logic [15:0] addresses [2];
+      logic [31:0] values [2];
+      logic [31:0] read_values [2];
+      response_t responses [2];
+      int masked;
+
+      progress("mask: every value of STATION_MASK read back on every lane, lanes held with TABLES_INVALID set");
+      random_registers();
+      for (int round = 0; round < 16; round++) begin
+        for (int lane = 0; lane < 3; lane++) begin
+          value = $urandom();
+          value[3:0] = 4'(round + 5 * lane);
+          set_station_mask(lane, value);
+        end
+        check_station_masks($sformatf("mask, read-back round %0d", round));
+      end
+      check_registers("mask, other registers after the mask writes");
+      for (int lane = 0; lane < 3; lane++) begin
+        expect_read(lane_control_address(lane), HOLD | TABLES_INVALID | DRAINED,
+                    "mask, LANE_CTRL after the mask writes");
+      end
+      check_drops("mask, after the mask writes");
+
+      progress("mask: pipelined STATION_MASK write and read");
+      write = '{1'b1, 1'b0};
+      addresses[0] = station_mask_address(1);
+      addresses[1] = station_mask_address(1);
+      values = '{32'hFFFF_FFF9, 32'd0};
+      begin_change(STATION_MASK_REGISTER + 1, 32'h0000_0009);
+      ahb.transfer_pair(write, addresses, values, read_values, responses);
+      end_change(STATION_MASK_REGISTER + 1, responses[0] == OKAY);
+      if (responses[0] != OKAY || responses[1] != OKAY || read_values[1] != 32'h0000_0009) begin
+        fail($sformatf("mask: pipelined STATION_MASK write and read gave %s, %h %s", responses[0].name(),
+                       read_values[1], responses[1].name()));
+      end
+
+      progress("mask: STATION_MASK transfers that end with ERROR, and the unmapped words beside it");
+      for (int lane = 0; lane < 3; lane++) begin
+        for (int size = 0; size < 8; size++) begin
+          if (size != 2) begin
+            expect_error(1'b1, station_mask_address(lane), 3'(size), "mask, bad size");
+            expect_error(1'b0, station_mask_address(lane), 3'(size), "mask, bad size");
+          end
+        end
+        for (int offset = 1; offset < 16; offset++) begin
+          expect_error(1'b1, 16'(station_mask_address(lane) + offset), 3'b010, "mask, misaligned or unmapped");
+          expect_error(1'b0, 16'(station_mask_address(lane) + offset), 3'b010, "mask, misaligned or unmapped");
+        end
+      end
+      expect_error(1'b1, station_mask_address(3), 3'b010, "mask, STATION_MASK of a fourth lane");
+      check_station_masks("mask, after the refused transfers");
+      check_registers("mask, other registers after the refused transfers");
+
+      progress("mask: each station masked alone on each lane, candidates of every pattern");
+      for (int lane = 0; lane < 3; lane++) begin
+        case_count[lane] = 0;
+      end
+      plan_gap_percent = 30;
+      masked = 0;
+      for (int round = 0; round < 4; round++) begin
+        for (int lane = 0; lane < 3; lane++) begin
+          value = $urandom();
+          value[3:0] = 4'b0001 << ((round + lane) % 4);
+          set_station_mask(lane, value);
+        end
+        mask_round(masked);
+      end
+      check_masked_count(masked, "mask, one station masked");
+
+      progress("mask: every station masked on every lane");
+      for (int lane = 0; lane < 3; lane++) begin
+        set_station_mask(lane, 32'h0000_000F);
+      end
+      mask_round(masked);
+      check_masked_count(masked, "mask, every station masked");
+
+      progress("mask: masks written to held lanes, taking effect at the release");
+      for (int lane = 0; lane < 3; lane++) begin
+        hold_lane(lane);
+        station_mask = 4'($urandom_range(1, 14));
+        set_station_mask(lane, {$urandom_range(0, 1) == 0 ? 28'd0 : 28'hFFF_FFFF, station_mask});
+        expect_read(lane_control_address(lane), HOLD | DRAINED, "mask, LANE_CTRL after a mask write to a held lane");
+      end
+      check_station_masks("mask, written to held lanes");
+      mask_round(masked);
+      check_masked_count(masked, "mask, written to held lanes");
+
+      progress("mask: BIST run on lane 0 with traffic on lanes 1 and 2");
+      for (int lane = 1; lane < 3; lane++) begin
+        hold_lane(lane);
+        load_region(lane, 1, 2);
+      end
+      release_lane(1);
+      release_lane(2);
+      start_traffic(100);
+      jtag.load_instruction(MBIST_INSTRUCTION);
+      jtag.network_scan(3'b001, 24'd0, registers, was_cut);
+      controls = {16'd0, bist_control(1'b1, 1)};
+      start_bist(3'b001, controls);
+      repeat (200) @(posedge clk);
+
+      progress("mask: STATION_MASK written on every lane during the run");
+      expect_read(lane_control_address(0), HOLD | TABLES_INVALID | BIST_BUSY | DRAINED,
+                  "mask, LANE_CTRL before the write in the run");
+      set_station_mask(0, 32'h0000_0006);
+      expect_read(station_mask_address(0), 32'h0000_0006, "mask, STATION_MASK written during a BIST run");
+      expect_read(lane_control_address(0), HOLD | TABLES_INVALID | BIST_BUSY | DRAINED,
+                  "mask, LANE_CTRL after the write in the run");
+      set_station_mask(1, 32'h0000_0003);
+      set_station_mask(2, 32'h0000_000C);
+      check_station_masks("mask, during the BIST run");
+      wait_bist_done(3'b001, controls, registers);
+      check_bist_passed(0, registers[0 +: 28], background_word(1), background_word(1));
+      controls = {16'd0, bist_control(1'b0, 1)};
+      jtag.network_scan(3'b001, controls, registers, was_cut);
+      stop_traffic();
+      check_drops("mask, after the BIST run");
+      masked = int'(scoreboard.masked_results);
+
+      progress("mask: candidates of every pattern under the masks written during the run");
+      mask_round(masked);
+      check_masked_count(masked, "mask, written during the BIST run");
+
+      progress("mask: random masks with candidates of every pattern, one lane unmasked in turn");
+      for (int round = 0; round < 3; round++) begin
+        for (int lane = 0; lane < 3; lane++) begin
+          set_station_mask(lane, lane == round ? $urandom() & 32'hFFFF_FFF0 : $urandom());
+        end
+        mask_round(masked);
+      end
+      check_masked_count(masked, "mask, random masks");
+      if (scoreboard.patterns_seen != 16'hFFFF) begin
+        fail($sformatf("mask: station patterns %h reached in the results", scoreboard.patterns_seen));
+      end
+      check_registers("mask, at the end");
+      check_drops("mask, at the end");
+    endtask
+
+    // STATION_MASK written while every link carries a candidate in every cycle
+
+    task automatic run_mask_traffic();
+      logic [31:0] value;
+      logic [31:0] old_value;
+      int lane;
+
+      progress("mask traffic: registers and tables");
+      random_registers();
+      for (int l = 0; l < 3; l++) begin
+        load_region(l, 1, 2);
+      end
+      release_all_lanes();
+
+      // Keep three writes between two of one lane, so that a candidate meets at most one write of its mask
+      progress("mask traffic: writes of STATION_MASK in mid-traffic");
+      start_traffic(100);
+      for (int i = 0; i < 48; i++) begin
+        lane = i % 3;
+        old_value = register_value(STATION_MASK_REGISTER + lane);
+        value = $urandom();
+        value[3:0] = old_value[3:0] ^ 4'($urandom_range(1, 15));
+        set_station_mask(lane, value);
+        repeat ($urandom_range(3, 14)) @(posedge clk);
+      end
+
+      progress("mask traffic: STATION_MASK and BEAMSPOT of one lane written in turn");
+      for (int i = 0; i < 12; i++) begin
+        lane = $urandom_range(0, 2);
+        set_beamspot(lane, spread(13));
+        value = $urandom();
+        set_station_mask(lane, value);
+        repeat ($urandom_range(3, 14)) @(posedge clk);
+      end
+      stop_traffic();
+      check_registers("mask traffic, after the writes");
+      check_drops("mask traffic");
+
+      progress($sformatf("mask traffic: %0d results masked, %0d met a STATION_MASK write, %0d took the old value, %0d the new",
+                         scoreboard.masked_results, scoreboard.mask_open, scoreboard.mask_told_old,
+                         scoreboard.mask_told_new));
+      if (scoreboard.mask_told_old == 0 || scoreboard.mask_told_new == 0) begin
+        fail("mask traffic: no write was seen to land between two candidates");
+      end
+      if (scoreboard.masked_results == 0) begin
+        fail("mask traffic: no result had a station masked out");
+      end
+    endtask
+
+    // Resets of each domain with the masks set
+
+    task automatic set_every_mask();
+      logic [31:0] value;
+      for (int lane = 0; lane < 3; lane++) begin
+        value = $urandom();
+        value[3:0] = 4'($urandom_range(1, 15));
+        set_station_mask(lane, value);
+      end
+      check_station_masks("mask resets, masks set");
+    endtask
+
+    // Wait for the core, then check what the core reset leaves: masks at 0, lanes held, tables kept
+    task automatic check_after_core_reset(input string what);
+      wait_core_ready();
+      for (int lane = 0; lane < 3; lane++) begin
+        expect_read(station_mask_address(lane), 32'd0, {what, ", STATION_MASK"});
+        expect_read(lane_control_address(lane), HOLD | TABLES_INVALID | DRAINED, {what, ", LANE_CTRL"});
+        check_region(lane, {what, ", tables"});
+      end
+    endtask
+
+    task automatic run_mask_resets();
+      logic [31:0] value;
+      logic [31:0] data;
+      logic [31:0] code;
+      response_t response;
+      real release_ns;
+      real before_edge_ns;
+      bit was_cut;
+      int lane;
+
+      progress("mask resets: registers, masks and traffic regions");
+      random_registers();
+      for (int l = 0; l < 3; l++) begin
+        load_region(l, 1, 2);
+      end
+      release_all_lanes();
+      set_every_mask();
+      start_traffic(100);
+      repeat (100) @(posedge clk);
+
+      // The address phase is driven at the release, so the first edge after it samples the transfer
+      for (int release_index = 0; release_index < 3; release_index++) begin
+        release_ns = release_index == 0 ? 1.0 : release_index == 1 ? 10.0 : 18.0;
+        lane = release_index;
+        progress($sformatf("mask resets: AHB reset released %0.1f ns after an edge, STATION_MASK accesses in the first cycle",
+                           release_ns));
+        ahb.reset_bus(2, release_ns);
+        ahb.transfer_now(1'b0, station_mask_address(lane), 32'd0, 3'b010, 2'b10, data, response);
+        if (response != OKAY || data != register_value(STATION_MASK_REGISTER + lane)) begin
+          fail($sformatf("mask resets: STATION_MASK read in the first cycle after hresetn gave %h %s, expected %h",
+                         data, response.name(), register_value(STATION_MASK_REGISTER + lane)));
+        end
+        value = register_value(STATION_MASK_REGISTER + lane) ^ 32'h0000_0007;
+        ahb.reset_bus(3, release_ns);
+        begin_change(STATION_MASK_REGISTER + lane, value);
+        ahb.transfer_now(1'b1, station_mask_address(lane), value, 3'b010, 2'b10, data, response);
+        end_change(STATION_MASK_REGISTER + lane, response == OKAY);
+        if (response != OKAY) begin
+          fail($sformatf("mask resets: STATION_MASK write in the first cycle after hresetn answered %s",
+                         response.name()));
+        end
+        repeat (30) @(posedge clk);
+      end
+      check_station_masks("mask resets, after the AHB resets");
+
+      progress("mask resets: TAP reset in mid-traffic, then a STATION_MASK read in the first cycle after it");
+      jtag.pulse_reset(250.0, 25.0);
+      check_station_masks("mask resets, after the TAP reset");
+      jtag.read_idcode(code, was_cut);
+      if (code != IDCODE_VALUE) begin
+        fail($sformatf("mask resets: IDCODE %h after jtag_trst_n", code));
+      end
+      repeat (50) @(posedge clk);
+
+      // A clear of the mask at the fall of rst_n would move the fit-table address of a read already enabled
+      for (int point = 0; point < 3; point++) begin
+        before_edge_ns = point == 0 ? 0.4 : point == 1 ? 2.0 : clk_period - 0.4;
+        progress($sformatf("mask resets: core reset in mid-traffic falling %0.1f ns before an edge of clk, masks set",
+                           before_edge_ns));
+        @(posedge clk);
+        #(clk_period - before_edge_ns);
+        drive_core_reset(1'b0);
+        reset_core_registers();
+        #(20.0);
+        @(negedge clk);
+        drive_core_reset(1'b1);
+        check_after_core_reset($sformatf("mask resets, core reset %0.1f ns before an edge", before_edge_ns));
+        random_registers();
+        release_all_lanes();
+        set_every_mask();
+        repeat (100) @(posedge clk);
+      end
+      stop_traffic();
+      check_drops("mask resets, after the core resets in mid-traffic");
+
+      progress("mask resets: core reset alone, then STATION_MASK accesses in the first cycle after it");
+      for (int trial = 0; trial < 2; trial++) begin
+        set_every_mask();
+        @(negedge clk);
+        #1.0;
+        drive_core_reset(1'b0);
+        reset_core_registers();
+        #(40.0);
+        @(negedge clk);
+        drive_core_reset(1'b1);
+        if (trial == 0) begin
+          begin_change(STATION_MASK_REGISTER + 1, 32'h0000_0005);
+          ahb.transfer_now(1'b1, station_mask_address(1), 32'h0000_0005, 3'b010, 2'b10, data, response);
+          end_change(STATION_MASK_REGISTER + 1, response == OKAY);
+        end else begin
+          ahb.transfer_now(1'b0, station_mask_address(1), 32'd0, 3'b010, 2'b10, data, response);
+        end
+        if (response != ERROR) begin
+          fail($sformatf("mask resets: STATION_MASK %s in the first cycle after rst_n answered %s, not ERROR",
+                         trial == 0 ? "write" : "read", response.name()));
+        end
+        check_after_core_reset("mask resets, after a core reset alone");
+      end
+
+      progress("mask resets: a STATION_MASK write once the core reset flag has cleared");
+      set_station_mask(2, 32'h0000_000B);
+      check_station_masks("mask resets, write after the flag cleared");
+
+      // No edge of clk sees rst_n low, yet the mask must clear through the synchronized reset
+      progress("mask resets: core reset of 3.0 ns between two edges of clk, masks set");
+      set_every_mask();
+      @(posedge clk);
+      #2.0;
+      drive_core_reset(1'b0);
+      reset_core_registers();
+      #3.0;
+      drive_core_reset(1'b1);
+      ahb.transfer_now(1'b0, station_mask_address(0), 32'd0, 3'b010, 2'b10, data, response);
+      if (response != ERROR) begin
+        fail($sformatf("mask resets: STATION_MASK read in the first cycle after a short core reset gave %h %s",
+                       data, response.name()));
+      end
+      check_after_core_reset("mask resets, after a short core reset");
+
+      progress("mask resets: traffic after the resets");
+      random_registers();
+      release_all_lanes();
+      set_every_mask();
+      start_traffic(100);
+      repeat (300) @(posedge clk);
+      stop_traffic();
+      check_drops("mask resets, at the end");
+      if (scoreboard.masked_results == 0) begin
+        fail("mask resets: no result had a station masked out");
+      end
+    endtask
+
     // Watchdog and verdict
 
     task automatic finish_run(input bit carries_candidates);
@@ -2502,7 +2956,7 @@ module muon_refit_tb;
     progress($sformatf("run %s, seed %0d, clk period %0.2f ns", test, seed, clk_period));
     runs.start_bench();
     case (test)
-      "workload": runs.run_workload();
+      "workload": runs.run_workload(1'b0);
       "random": runs.run_random();
       "extremes": runs.run_extremes();
       "tables": runs.run_tables();
@@ -2514,6 +2968,10 @@ module muon_refit_tb;
         runs.run_bist_starts();
         runs.run_bist_meets_access();
       end
+      "mask": runs.run_mask();
+      "mask_traffic": runs.run_mask_traffic();
+      "mask_resets": runs.run_mask_resets();
+      "mask_sustained": runs.run_workload(1'b1);
       default: fail($sformatf("no run named %s", test));
     endcase
     runs.finish_run(1'b1);
