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
@@ -63,6 +64,14 @@
   logic        response_error_next;
   logic        response_clk;
   logic [2:0]  tables_invalid;
+  logic        mask_access;
+  logic        core_write;
+  logic [2:0]  mask_write;
+  logic [3:0]  mask_value;
+  logic [3:0]  lane_status;
+  logic [12:0] lane_beamspot;
+  logic [5:0]  lane_sector;
+  logic [15:0] lane_drop_count;
 
   // Synchronize the request
   // The flops reset to 1, so their reset value never counts as a request seen low.
@@ -95,9 +104,14 @@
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
@@ -118,7 +132,7 @@
 
   always_comb begin
     lane_control_write = '0;
-    if (act && request_write && !table_access && !lever_access && register_index == 2'd0 && !lane_control_refused) begin
+    if (act && core_write && !table_access && !lever_access && register_index == 2'd0 && !lane_control_refused) begin
       lane_control_write[request_lane] = 1'b1;
     end
   end
@@ -130,18 +144,65 @@
       register_value[7:0] = lever[8 * register_index +: 8];
     end else begin
       case (register_index)
-        2'd0: register_value[3:0] = {drained[request_lane], bist_busy[request_lane], tables_invalid[request_lane], hold[request_lane]};
-        2'd1: register_value[12:0] = beamspot[request_lane];
-        2'd2: register_value[5:0] = sector[request_lane];
-        default: register_value[15:0] = drop_count[request_lane];
+        2'd0: begin
+          if (mask_access) begin
+            register_value[3:0] = mask_value;
+          end else begin
+            register_value[3:0] = lane_status;
+          end
+        end
+        2'd1: register_value[12:0] = lane_beamspot;
+        2'd2: register_value[5:0] = lane_sector;
+        default: register_value[15:0] = lane_drop_count;
       endcase
     end
   end
 
+  // Select the addressed lane's registers
+  // No access reaches lane index 3, since the AHB side refuses its addresses. It reads what release
+  // 1.1's gates give there, so that the read value is defined for every synthesis of this text.
+  always_comb begin
+    case (request_lane)
+      2'd0: begin
+        lane_status = {drained[0], bist_busy[0], tables_invalid[0], hold[0]};
+        lane_beamspot = beamspot[0];
+        lane_sector = sector[0];
+        lane_drop_count = drop_count[0];
+      end
+      2'd1: begin
+        lane_status = {drained[1], bist_busy[1], tables_invalid[1], hold[1]};
+        lane_beamspot = beamspot[1];
+        lane_sector = sector[1];
+        lane_drop_count = drop_count[1];
+      end
+      2'd2: begin
+        lane_status = {drained[2], bist_busy[2], tables_invalid[2], hold[2]};
+        lane_beamspot = beamspot[2];
+        lane_sector = sector[2];
+        lane_drop_count = drop_count[2];
+      end
+      default: begin
+        lane_status = {drained[1] | drained[2], bist_busy[1], tables_invalid[1], hold[1]};
+        lane_beamspot = beamspot[1] | beamspot[2];
+        lane_sector = sector[1] | sector[2];
+        lane_drop_count = drop_count[1] | drop_count[2];
+      end
+    endcase
+  end
+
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
@@ -198,7 +259,7 @@
   always_ff @(posedge table_clk) begin
     table_lane <= request_lane;
     table_half <= table64 && request_addr[0];
-    table_write <= request_write;
+    table_write <= core_write;
     table_sel <= request_table;
     table_addr <= request_entry;
     table_wdata <= request_data;
@@ -206,7 +267,17 @@
 
   // Finish a table access
   assign finish = ((state == WAIT_DRAIN) && bist_busy[table_lane]) || ((state == ACCESS) && table_done[table_lane]);
-  assign table_word = table_rdata[table_lane];
+
+  // Select the table read word
+  // Lane index 3 reads as in release 1.1's gates, as above.
+  always_comb begin
+    case (table_lane)
+      2'd0: table_word = table_rdata[0];
+      2'd1: table_word = table_rdata[1];
+      2'd2: table_word = table_rdata[2];
+      default: table_word = table_rdata[1] | table_rdata[2];
+    endcase
+  end
 
   // Form the response
   always_comb begin
@@ -217,7 +288,7 @@
       response_error_next = (state == WAIT_DRAIN);
     end else if (table_access) begin
       response_error_next = table_refused;
-    end else if (!lever_access && register_index == 2'd0 && request_write) begin
+    end else if (!lever_access && register_index == 2'd0 && core_write) begin
       response_error_next = lane_control_refused;
     end
   end
@@ -256,7 +327,7 @@
       beamspot <= '0;
       sector <= {6'd2, 6'd1, 6'd0};
       lever <= '0;
-    end else if (act && request_write && !table_access) begin
+    end else if (act && core_write && !table_access) begin
       if (lever_access) begin
         for (int station = 0; station < 4; station++) begin
           if (register_index == 2'(station)) begin
@@ -299,6 +370,31 @@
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
@@ -53,10 +53,12 @@
   logic [2:0][111:0]   port_data;
   logic [2:0]          cand_valid;
   logic [2:0][111:0]   cand_data;
+  logic [2:0][111:0]   lane_data;
   logic [2:0][15:0]    drop_count;
   logic [2:0]          drop_clear;
   logic [2:0]          hold;
   logic [2:0][12:0]    beamspot;
+  logic [2:0][3:0]     station_mask;
   logic [2:0][5:0]     sector;
   logic [31:0]         lever;
   logic [2:0]          table_req;
@@ -133,6 +135,16 @@
     .drop_count(drop_count)
   );
 
+  // Leave the masked stations out of each lane's refit
+  // A masked station enters its lane with quality 0, which is how the lane tells an absent station.
+  for (genvar lane = 0; lane < 3; lane++) begin : g_lane_mask
+    for (genvar station = 0; station < 4; station++) begin : g_station
+      assign lane_data[lane][26*station +: 23] = cand_data[lane][26*station +: 23];
+      assign lane_data[lane][26*station+23 +: 3] = station_mask[lane][station] ? 3'd0 : cand_data[lane][26*station+23 +: 3];
+    end
+    assign lane_data[lane][111:104] = cand_data[lane][111:104];
+  end
+
   // Refit the sector 0 candidates
   refit_lane #(
     .LANE(0)
@@ -142,7 +154,7 @@
     .rst_sram_n(rst_sram_n),
     .scan_en(scan_en),
     .cand_valid(cand_valid[0]),
-    .cand_data(cand_data[0]),
+    .cand_data(lane_data[0]),
     .beamspot(beamspot[0]),
     .lever(lever),
     .hold(hold[0]),
@@ -185,7 +197,7 @@
     .rst_sram_n(rst_sram_n),
     .scan_en(scan_en),
     .cand_valid(cand_valid[1]),
-    .cand_data(cand_data[1]),
+    .cand_data(lane_data[1]),
     .beamspot(beamspot[1]),
     .lever(lever),
     .hold(hold[1]),
@@ -228,7 +240,7 @@
     .rst_sram_n(rst_sram_n),
     .scan_en(scan_en),
     .cand_valid(cand_valid[2]),
-    .cand_data(cand_data[2]),
+    .cand_data(lane_data[2]),
     .beamspot(beamspot[2]),
     .lever(lever),
     .hold(hold[2]),
@@ -307,6 +319,7 @@
     .hold(hold),
     .beamspot(beamspot),
     .sector(sector),
+    .station_mask(station_mask),
     .lever(lever),
     .drop_clear(drop_clear),
     .drop_count(drop_count),
