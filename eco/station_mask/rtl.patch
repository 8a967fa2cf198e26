diff -ru a/rtl/ahb_registers.sv b/rtl/ahb_registers.sv
--- a/rtl/ahb_registers.sv
+++ b/rtl/ahb_registers.sv
@@ -21,6 +21,7 @@
   output logic [2:0]         hold,
   output logic [2:0][12:0]   beamspot,
   output logic [2:0][5:0]    sector,
+  output logic [2:0][3:0]    station_mask,
   output logic [31:0]        lever,
   output logic [2:0]         drop_clear,
   input  logic [2:0][15:0]   drop_count,
@@ -85,6 +86,7 @@
     .hold(hold),
     .beamspot(beamspot),
     .sector(sector),
+    .station_mask(station_mask),
     .lever(lever),
     .drop_clear(drop_clear),
     .drop_count(drop_count),
diff -ru a/rtl/ahb_slave.sv b/rtl/ahb_slave.sv
--- a/rtl/ahb_slave.sv
+++ b/rtl/ahb_slave.sv
@@ -68,7 +68,7 @@
   assign aligned = (hsize == 3'b010) && (haddr[1:0] == 2'b00);
   assign id_select = (haddr[15:2] == 14'h0000);
   assign status_select = (haddr[15:2] == 14'h0001);
-  assign lane_register_select = (haddr[15:7] == 9'b0000_0001_0) && (haddr[6:5] != 2'b11) && !haddr[4];
+  assign lane_register_select = (haddr[15:7] == 9'b0000_0001_0) && (haddr[6:5] != 2'b11) && (!haddr[4] || haddr[3:2] == 2'b00);
   assign lever_select = (haddr[15:4] == 12'h018);
   assign table_select = (haddr[15:14] != 2'b00) && (haddr[13:0] < 14'h1A00);
   assign local_select = id_select || status_select;
diff -ru a/rtl/core_registers.sv b/rtl/core_registers.sv
--- a/rtl/core_registers.sv
+++ b/rtl/core_registers.sv
@@ -15,6 +15,7 @@
   output logic [2:0]         hold,
   output logic [2:0][12:0]   beamspot,
   output logic [2:0][5:0]    sector,
+  output logic [2:0][3:0]    station_mask,
   output logic [31:0]        lever,
   output logic [2:0]         drop_clear,
   input  logic [2:0][15:0]   drop_count,
@@ -63,6 +64,10 @@
   logic        response_error_next;
   logic        response_clk;
   logic [2:0]  tables_invalid;
+  logic        mask_access;
+  logic        core_write;
+  logic [2:0]  mask_write;
+  logic [3:0]  mask_value;
 
   // Synchronize the request
   // The flops reset to 1, so their reset value never counts as a request seen low.
@@ -95,9 +100,14 @@
   assign lever_access = request_addr[5];
   assign register_index = request_addr[1:0];
 
+  // Decode a station mask access
+  // The other registers see it as a read, so it writes none of them and none refuses it.
+  assign mask_access = !table_access && !lever_access && register_index == 2'd0 && request_addr[2];
+  assign core_write = request_write && !mask_access;
+
   // Decode the table offset
   assign table64 = !(request_addr[10] && !request_addr[9]);
-  assign low_half_write = table64 && !request_addr[0] && request_write;
+  assign low_half_write = table64 && !request_addr[0] && core_write;
   assign request_entry = table64 ? request_addr[8:1] : request_addr[7:0];
 
   always_comb begin
@@ -118,7 +128,7 @@
 
   always_comb begin
     lane_control_write = '0;
-    if (act && request_write && !table_access && !lever_access && register_index == 2'd0 && !lane_control_refused) begin
+    if (act && core_write && !table_access && !lever_access && register_index == 2'd0 && !lane_control_refused) begin
       lane_control_write[request_lane] = 1'b1;
     end
   end
@@ -130,7 +140,13 @@
       register_value[7:0] = lever[8 * register_index +: 8];
     end else begin
       case (register_index)
-        2'd0: register_value[3:0] = {drained[request_lane], bist_busy[request_lane], tables_invalid[request_lane], hold[request_lane]};
+        2'd0: begin
+          if (mask_access) begin
+            register_value[3:0] = mask_value;
+          end else begin
+            register_value[3:0] = {drained[request_lane], bist_busy[request_lane], tables_invalid[request_lane], hold[request_lane]};
+          end
+        end
         2'd1: register_value[12:0] = beamspot[request_lane];
         2'd2: register_value[5:0] = sector[request_lane];
         default: register_value[15:0] = drop_count[request_lane];
@@ -138,10 +154,19 @@
     end
   end
 
+  // Select the addressed lane's station mask
+  always_comb begin
+    case (request_lane)
+      2'd0: mask_value = station_mask[0];
+      2'd1: mask_value = station_mask[1];
+      default: mask_value = station_mask[2];
+    endcase
+  end
+
   // Clear the drop counters
   always_comb begin
     drop_clear = '0;
-    if (act && !table_access && !lever_access && request_write && register_index == 2'd3) begin
+    if (act && !table_access && !lever_access && core_write && register_index == 2'd3) begin
       drop_clear[request_lane] = 1'b1;
     end
   end
@@ -198,7 +223,7 @@
   always_ff @(posedge table_clk) begin
     table_lane <= request_lane;
     table_half <= table64 && request_addr[0];
-    table_write <= request_write;
+    table_write <= core_write;
     table_sel <= request_table;
     table_addr <= request_entry;
     table_wdata <= request_data;
@@ -217,7 +242,7 @@
       response_error_next = (state == WAIT_DRAIN);
     end else if (table_access) begin
       response_error_next = table_refused;
-    end else if (!lever_access && register_index == 2'd0 && request_write) begin
+    end else if (!lever_access && register_index == 2'd0 && core_write) begin
       response_error_next = lane_control_refused;
     end
   end
@@ -256,7 +281,7 @@
       beamspot <= '0;
       sector <= {6'd2, 6'd1, 6'd0};
       lever <= '0;
-    end else if (act && request_write && !table_access) begin
+    end else if (act && core_write && !table_access) begin
       if (lever_access) begin
         for (int station = 0; station < 4; station++) begin
           if (register_index == 2'(station)) begin
@@ -299,6 +324,31 @@
         end
       end
     end
+  end
+
+
+  // Write the station masks
+  always_comb begin
+    mask_write = '0;
+    for (int lane = 0; lane < 3; lane++) begin
+      if (act && request_write && mask_access && request_lane == 2'(lane)) begin
+        mask_write[lane] = 1'b1;
+      end
+    end
+  end
+
+  // The masks reach the fit-table address through the station pattern, so they reset synchronously
+  // with the macro enables. An asynchronous clear would move the address during an enabled read.
+  always_ff @(posedge clk) begin
+    if (!rst_sram_n) begin
+      station_mask <= '0;
+    end else begin
+      for (int lane = 0; lane < 3; lane++) begin
+        if (mask_write[lane]) begin
+          station_mask[lane] <= request_data[3:0];
+        end
+      end
+    end
   end
 
 endmodule
diff -ru a/rtl/muon_refit.sv b/rtl/muon_refit.sv
--- a/rtl/muon_refit.sv
+++ b/rtl/muon_refit.sv
@@ -57,6 +57,7 @@
   logic [2:0]          drop_clear;
   logic [2:0]          hold;
   logic [2:0][12:0]    beamspot;
+  logic [2:0][3:0]     station_mask;
   logic [2:0][5:0]     sector;
   logic [31:0]         lever;
   logic [2:0]          table_req;
@@ -144,6 +145,7 @@
     .cand_valid(cand_valid[0]),
     .cand_data(cand_data[0]),
     .beamspot(beamspot[0]),
+    .station_mask(station_mask[0]),
     .lever(lever),
     .hold(hold[0]),
     .table_req(table_req[0]),
@@ -187,6 +189,7 @@
     .cand_valid(cand_valid[1]),
     .cand_data(cand_data[1]),
     .beamspot(beamspot[1]),
+    .station_mask(station_mask[1]),
     .lever(lever),
     .hold(hold[1]),
     .table_req(table_req[1]),
@@ -230,6 +233,7 @@
     .cand_valid(cand_valid[2]),
     .cand_data(cand_data[2]),
     .beamspot(beamspot[2]),
+    .station_mask(station_mask[2]),
     .lever(lever),
     .hold(hold[2]),
     .table_req(table_req[2]),
@@ -307,6 +311,7 @@
     .hold(hold),
     .beamspot(beamspot),
     .sector(sector),
+    .station_mask(station_mask),
     .lever(lever),
     .drop_clear(drop_clear),
     .drop_count(drop_count),
diff -ru a/rtl/refit_lane.sv b/rtl/refit_lane.sv
--- a/rtl/refit_lane.sv
+++ b/rtl/refit_lane.sv
@@ -10,6 +10,7 @@
   input  logic         cand_valid,
   input  logic [111:0] cand_data,
   input  logic [12:0]  beamspot,
+  input  logic [3:0]   station_mask,
   input  logic [31:0]  lever,
   input  logic         hold,
   input  logic         table_req,
@@ -121,7 +122,7 @@
   for (genvar s = 0; s < 4; s++) begin : g_station
     assign input_position[s] = cand_data[26*s +: 13];
     assign input_bend[s] = cand_data[26*s+13 +: 10];
-    assign input_pattern[s] = cand_data[26*s+23 +: 3] != 3'd0;
+    assign input_pattern[s] = cand_data[26*s+23 +: 3] != 3'd0 && !station_mask[s];
   end
 
   assign input_eta = cand_data[107:104];
