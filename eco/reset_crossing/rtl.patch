diff -ru a/rtl/ahb_registers.sv b/rtl/ahb_registers.sv
--- a/rtl/ahb_registers.sv	2026-12-23 04:55:38.969023403 +0000
+++ b/rtl/ahb_registers.sv	2026-12-23 05:16:41.136809459 +0000
@@ -44,6 +44,7 @@
   logic        acknowledge;
   logic [31:0] response_data;
   logic        response_error;
+  logic        core_reset_seen;
 
   // Serve the bus on hclk
   ahb_slave u_ahb_slave (
@@ -67,7 +68,8 @@
     .request_data(request_data),
     .acknowledge(acknowledge),
     .response_data(response_data),
-    .response_error(response_error)
+    .response_error(response_error),
+    .core_reset_seen(core_reset_seen)
   );
 
   // Serve the core registers on clk
@@ -83,6 +85,7 @@
     .acknowledge(acknowledge),
     .response_data(response_data),
     .response_error(response_error),
+    .core_reset_seen(core_reset_seen),
     .hold(hold),
     .beamspot(beamspot),
     .sector(sector),
diff -ru a/rtl/ahb_slave.sv b/rtl/ahb_slave.sv
--- a/rtl/ahb_slave.sv	2026-12-23 04:55:38.966665903 +0000
+++ b/rtl/ahb_slave.sv	2026-12-23 05:15:49.869685332 +0000
@@ -24,7 +24,8 @@
   output logic [63:0] request_data,
   input  logic        acknowledge,
   input  logic [31:0] response_data,
-  input  logic        response_error
+  input  logic        response_error,
+  output logic        core_reset_seen
 );
 
   localparam logic [31:0] ID_VALUE = 32'h4D524631;
@@ -60,6 +61,7 @@
   logic        acknowledge_sync;
   logic        core_running;
   logic        core_reset_flag;
+  logic        core_reset_stage;
 
   // Take a transfer
   assign transfer = hsel && hready && htrans[1];
@@ -125,9 +127,18 @@
     end
   end
 
+  // Synchronize the flag
+  // The flag is set asynchronously, so it is read only through these two flops, and every register below
+  // sees one value of it. They take no reset: an AHB reset neither sets nor clears the flag, and so
+  // neither does it change the value that the slave sees.
+  always_ff @(posedge hclk) begin
+    core_reset_stage <= core_reset_flag;
+    core_reset_seen <= core_reset_stage;
+  end
+
   // Launch and complete core accesses
-  assign launch = (state == WAIT_CORE) && !core_reset_flag && !request && !acknowledge_sync;
-  assign complete = (state == WAIT_CORE) && !core_reset_flag && request && acknowledge_sync;
+  assign launch = (state == WAIT_CORE) && !core_reset_seen && !request && !acknowledge_sync;
+  assign complete = (state == WAIT_CORE) && !core_reset_seen && request && acknowledge_sync;
 
   // Load the request bundle
   // These registers change only while request and acknowledge are both low, so no reset touches them.
@@ -172,7 +183,7 @@
           hreadyout <= 1'b1;
           hresp <= 1'b0;
           if (transfer) begin
-            if (decode_error || (core_select && core_reset_flag)) begin
+            if (decode_error || (core_select && core_reset_seen)) begin
               state <= ERROR_FIRST;
               hreadyout <= 1'b0;
               hresp <= 1'b1;
@@ -180,12 +191,12 @@
               state <= WAIT_CORE;
               hreadyout <= 1'b0;
             end else if (!hwrite) begin
-              hrdata <= id_select ? ID_VALUE : {31'd0, core_reset_flag};
+              hrdata <= id_select ? ID_VALUE : {31'd0, core_reset_seen};
             end
           end
         end
         WAIT_CORE: begin
-          if (core_reset_flag || (complete && response_error)) begin
+          if (core_reset_seen || (complete && response_error)) begin
             state <= ERROR_FIRST;
             request <= 1'b0;
             hresp <= 1'b1;
diff -ru a/rtl/core_registers.sv b/rtl/core_registers.sv
--- a/rtl/core_registers.sv	2026-12-23 04:55:38.966840009 +0000
+++ b/rtl/core_registers.sv	2026-12-23 05:16:41.137304167 +0000
@@ -12,6 +12,7 @@
   output logic               acknowledge,
   output logic [31:0]        response_data,
   output logic               response_error,
+  input  logic               core_reset_seen,
   output logic [2:0]         hold,
   output logic [2:0][12:0]   beamspot,
   output logic [2:0][5:0]    sector,
@@ -40,6 +41,9 @@
   state_t      state;
   logic        request_sync;
   logic        armed;
+  logic        slave_reset_seen;
+  logic        reset_shown;
+  logic        reset_passed;
   logic        act;
   logic        table_access;
   logic [1:0]  request_lane;
@@ -84,11 +88,39 @@
     .q(request_sync)
   );
 
+  // Follow the AHB side's view of the core reset
+  bit_sync #(
+    .RESET_VALUE(1'b0)
+  ) u_reset_seen_sync (
+    .clk(clk),
+    .rst_n(rst_core_n),
+    .d(core_reset_seen),
+    .q(slave_reset_seen)
+  );
+
+  // Wait until the AHB side has seen the reset
+  // The AHB side sees a core reset two hclk edges late and may raise a request meanwhile, which it then
+  // ends with ERROR. The handshake arms only once that view has been set and cleared again, by which
+  // time such a request has been dropped.
+  always_ff @(posedge clk or negedge rst_core_n) begin
+    if (!rst_core_n) begin
+      reset_shown <= 1'b0;
+      reset_passed <= 1'b0;
+    end else begin
+      if (slave_reset_seen) begin
+        reset_shown <= 1'b1;
+      end
+      if (reset_shown && !slave_reset_seen) begin
+        reset_passed <= 1'b1;
+      end
+    end
+  end
+
   // Arm on a low request
   always_ff @(posedge clk or negedge rst_core_n) begin
     if (!rst_core_n) begin
       armed <= 1'b0;
-    end else if (!request_sync) begin
+    end else if (!request_sync && reset_passed) begin
       armed <= 1'b1;
     end else if (act) begin
       armed <= 1'b0;
diff -ru a/rtl/lane_bist.sv b/rtl/lane_bist.sv
--- a/rtl/lane_bist.sv	2026-12-23 04:55:38.967669915 +0000
+++ b/rtl/lane_bist.sv	2026-12-23 04:56:15.160383008 +0000
@@ -240,26 +240,35 @@
   assign mismatch[3] = checked[3] && momentum_data != {4{expected}};
   assign mismatch[4] = checked[4] && window_data != {4{expected}};
 
-  // Record the status
+  // Record the end of a run
   always_ff @(posedge clk or negedge rst_core_n) begin
     if (!rst_core_n) begin
       complete <= 1'b0;
       done <= 1'b0;
-      macro_done <= '0;
-      macro_fail <= '0;
-      fail_address <= '0;
     end else if (start) begin
       complete <= 1'b0;
       done <= 1'b0;
-      macro_done <= '0;
-      macro_fail <= '0;
-      fail_address <= '0;
     end else begin
       if (march_end) begin
         complete <= 1'b1;
       end
       if (state == EXIT_LOW && complete) begin
         done <= 1'b1;
+      end
+    end
+  end
+
+  // Record the status
+  // These flops take no core reset. A core reset clears done at once, while the test clock side sees the
+  // synchronized done at 1 for up to two more edges, and the status it captures then must be the run's.
+  // They change only from a start to the edge that sets done.
+  always_ff @(posedge clk) begin
+    if (start) begin
+      macro_done <= '0;
+      macro_fail <= '0;
+      fail_address <= '0;
+    end else begin
+      if (state == EXIT_LOW && complete) begin
         macro_done <= mask_taken;
       end
       if (macro_fail == '0 && mismatch != '0) begin
