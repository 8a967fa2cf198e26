diff --git a/model/refit_model_pkg.sv b/model/refit_model_pkg.sv
index 4ba8107..69a6c25 100644
--- a/model/refit_model_pkg.sv
+++ b/model/refit_model_pkg.sv
@@ -36,6 +36,11 @@ package refit_model_pkg;
     return pattern;
   endfunction
 
+  // Stations that take part in the refit, the pattern less the lane's STATION_MASK
+  function automatic logic [3:0] masked_pattern(input logic [111:0] candidate, input logic [3:0] station_mask);
+    return station_pattern(candidate) & ~station_mask;
+  endfunction
+
   // Table addresses
 
   function automatic logic [5:0] alignment_address(input logic [111:0] candidate);
@@ -44,8 +49,8 @@ package refit_model_pkg;
     return {eta[3:2], phi_bin(candidate)};
   endfunction
 
-  function automatic logic [7:0] fit_address(input logic [111:0] candidate);
-    return {eta_bin(candidate), station_pattern(candidate)};
+  function automatic logic [7:0] fit_address(input logic [111:0] candidate, input logic [3:0] station_mask);
+    return {eta_bin(candidate), masked_pattern(candidate, station_mask)};
   endfunction
 
   function automatic logic [7:0] momentum_address(input logic [111:0] candidate);
@@ -123,32 +128,39 @@ package refit_model_pkg;
     return bend(candidate, station) + bend_offset(alignment_word, station);
   endfunction
 
-  function automatic longint relative_position(input logic [111:0] candidate, input logic [63:0] alignment_word,
-                                               input logic [12:0] beamspot, input int station);
-    if (quality(candidate, station) == 3'd0) begin
+  function automatic longint relative_position(input logic [111:0] candidate, input logic [3:0] station_mask,
+                                               input logic [63:0] alignment_word, input logic [12:0] beamspot,
+                                               input int station);
+    logic [3:0] pattern;
+    pattern = masked_pattern(candidate, station_mask);
+    if (!pattern[station]) begin
       return 0;
     end
     return position(candidate, station) + position_offset(alignment_word, station) - beamspot_value(beamspot);
   endfunction
 
-  function automatic longint weighted_sum(input logic [111:0] candidate, input logic [63:0] alignment_word,
-                                          input logic [63:0] weight_word, input logic [12:0] beamspot);
+  function automatic longint weighted_sum(input logic [111:0] candidate, input logic [3:0] station_mask,
+                                          input logic [63:0] alignment_word, input logic [63:0] weight_word,
+                                          input logic [12:0] beamspot);
     longint sum;
     sum = 0;
     for (int s = 0; s < 4; s++) begin
-      sum += relative_position(candidate, alignment_word, beamspot, s) * weight(weight_word, s);
+      sum += relative_position(candidate, station_mask, alignment_word, beamspot, s) * weight(weight_word, s);
     end
     return sum;
   endfunction
 
-  function automatic longint curvature_unclamped(input logic [111:0] candidate, input logic [63:0] alignment_word,
-                                                 input logic [63:0] curvature_word, input logic [12:0] beamspot);
-    return (weighted_sum(candidate, alignment_word, curvature_word, beamspot) + 2**13) >>> 14;
+  function automatic longint curvature_unclamped(input logic [111:0] candidate, input logic [3:0] station_mask,
+                                                 input logic [63:0] alignment_word, input logic [63:0] curvature_word,
+                                                 input logic [12:0] beamspot);
+    return (weighted_sum(candidate, station_mask, alignment_word, curvature_word, beamspot) + 2**13) >>> 14;
   endfunction
 
-  function automatic longint vertex_unclamped(input logic [111:0] candidate, input logic [63:0] alignment_word,
-                                              input logic [63:0] phi_word, input logic [12:0] beamspot);
-    return ((weighted_sum(candidate, alignment_word, phi_word, beamspot) + 2**13) >>> 14) + beamspot_value(beamspot);
+  function automatic longint vertex_unclamped(input logic [111:0] candidate, input logic [3:0] station_mask,
+                                              input logic [63:0] alignment_word, input logic [63:0] phi_word,
+                                              input logic [12:0] beamspot);
+    return ((weighted_sum(candidate, station_mask, alignment_word, phi_word, beamspot) + 2**13) >>> 14)
+           + beamspot_value(beamspot);
   endfunction
 
   function automatic longint momentum_unclamped(input longint curvature, input logic [31:0] momentum_word);
@@ -167,38 +179,39 @@ package refit_model_pkg;
 
   // Curvature after saturation
 
-  function automatic longint curvature(input logic [111:0] candidate, input logic [63:0] alignment_word,
-                                       input logic [63:0] curvature_word, input logic [12:0] beamspot);
-    return sat16(curvature_unclamped(candidate, alignment_word, curvature_word, beamspot));
+  function automatic longint curvature(input logic [111:0] candidate, input logic [3:0] station_mask,
+                                       input logic [63:0] alignment_word, input logic [63:0] curvature_word,
+                                       input logic [12:0] beamspot);
+    return sat16(curvature_unclamped(candidate, station_mask, alignment_word, curvature_word, beamspot));
   endfunction
 
   // Momentum bin, which selects the window word
 
-  function automatic logic [3:0] momentum_bin(input logic [111:0] candidate, input logic [63:0] alignment_word,
-                                              input logic [63:0] curvature_word, input logic [31:0] momentum_word,
-                                              input logic [12:0] beamspot);
+  function automatic logic [3:0] momentum_bin(input logic [111:0] candidate, input logic [3:0] station_mask,
+                                              input logic [63:0] alignment_word, input logic [63:0] curvature_word,
+                                              input logic [31:0] momentum_word, input logic [12:0] beamspot);
     longint c;
-    c = curvature(candidate, alignment_word, curvature_word, beamspot);
+    c = curvature(candidate, station_mask, alignment_word, curvature_word, beamspot);
     return bin_of(sat16(momentum_unclamped(c, momentum_word)));
   endfunction
 
   // Residual of one station
 
-  function automatic longint residual(input logic [111:0] candidate, input logic [63:0] alignment_word,
-                                      input logic [63:0] curvature_word, input logic [12:0] beamspot,
-                                      input logic [31:0] levers, input int station);
+  function automatic longint residual(input logic [111:0] candidate, input logic [3:0] station_mask,
+                                      input logic [63:0] alignment_word, input logic [63:0] curvature_word,
+                                      input logic [12:0] beamspot, input logic [31:0] levers, input int station);
     longint c;
-    c = curvature(candidate, alignment_word, curvature_word, beamspot);
+    c = curvature(candidate, station_mask, alignment_word, curvature_word, beamspot);
     return aligned_bend(candidate, alignment_word, station) - predicted_bend(c, levers, station);
   endfunction
 
   // Result word of one candidate
 
-  function automatic logic [63:0] refit(input logic [111:0] candidate, input logic [63:0] alignment_word,
-                                        input logic [63:0] curvature_word, input logic [63:0] phi_word,
-                                        input logic [31:0] momentum_word, input logic [31:0] window_word,
-                                        input logic [12:0] beamspot, input logic [31:0] levers,
-                                        input logic [5:0] sector);
+  function automatic logic [63:0] refit(input logic [111:0] candidate, input logic [3:0] station_mask,
+                                        input logic [63:0] alignment_word, input logic [63:0] curvature_word,
+                                        input logic [63:0] phi_word, input logic [31:0] momentum_word,
+                                        input logic [31:0] window_word, input logic [12:0] beamspot,
+                                        input logic [31:0] levers, input logic [5:0] sector);
     longint c_raw;
     longint c;
     longint v_raw;
@@ -211,15 +224,15 @@ package refit_model_pkg;
     logic [63:0] result;
 
     // Fit and momentum
-    c_raw = curvature_unclamped(candidate, alignment_word, curvature_word, beamspot);
+    c_raw = curvature_unclamped(candidate, station_mask, alignment_word, curvature_word, beamspot);
     c = sat16(c_raw);
-    v_raw = vertex_unclamped(candidate, alignment_word, phi_word, beamspot);
+    v_raw = vertex_unclamped(candidate, station_mask, alignment_word, phi_word, beamspot);
     v = sat16(v_raw);
     q_raw = momentum_unclamped(c, momentum_word);
     q = sat16(q_raw);
 
-    // Residual windows
-    pattern = station_pattern(candidate);
+    // Residual windows of the stations left in
+    pattern = masked_pattern(candidate, station_mask);
     count = 3'd0;
     for (int s = 0; s < 4; s++) begin
       longint r;
