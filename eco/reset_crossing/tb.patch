diff -ru a/tb/muon_refit_tb.sv b/tb/muon_refit_tb.sv
--- a/tb/muon_refit_tb.sv	2026-12-23 05:37:32.257022795 +0000
+++ b/tb/muon_refit_tb.sv	2026-12-23 05:37:32.260595324 +0000
@@ -70,6 +70,22 @@
     -> core_reset_changed;
   endfunction
 
+  // Count rising edges of hclk after the last fall of rst_n
+  // An edge in the time step of the fall is not counted, since the slave may take the fall at the next one.
+  realtime core_reset_fall_ns = 0.0;
+  int hclk_edges_after_fall = 0;
+
+  always @(negedge rst_n) begin
+    core_reset_fall_ns = $realtime;
+    hclk_edges_after_fall = 0;
+  end
+
+  always @(posedge hclk) begin
+    if ($realtime > core_reset_fall_ns) begin
+      hclk_edges_after_fall++;
+    end
+  end
+
   // Design under test
 
   logic [2:0] link_valid;
@@ -215,9 +231,12 @@
     endtask
 
     // Wait until the hclk side has seen the core out of reset
+    // STATUS still shows the flag clear at the first two edges of hclk after rst_n falls, so the first read
+    // waits for one edge after the fall, which puts its transfer at edge 3 or later.
     task automatic wait_core_ready();
       logic [31:0] status;
       int polls;
+      wait (hclk_edges_after_fall > 0);
       polls = 0;
       status = 32'd1;
       while (status[0] && polls < 100) begin
@@ -1342,10 +1361,21 @@
 
     // Resets of each domain alone
 
+    // Find whether a data phase cut by a core reset that falls now ends before the slave sees the flag
+    // The slave sees the flag from the third rising edge of hclk after the fall, so only a data phase that
+    // ended at the first or second may end with OKAY.
+    task automatic watch_answer_before_flag(output bit answered);
+      repeat (2) @(posedge hclk);
+      @(negedge hclk);
+      answered = hreadyout;
+    endtask
+
     // Write the upper half of an entry while a reset of one domain cuts the transfer
     task automatic cut_table_write(input int lane, input int entry, input logic [63:0] word, input bit core,
-                                   input int delay_cycles, input real offset_ns, output response_t response);
+                                   input int delay_cycles, input real offset_ns, output response_t response,
+                                   output bit answered);
       logic [31:0] ignored;
+      answered = 1'b0;
       ahb.write(table_address(lane, ALIGNMENT, entry, 0), word[31:0], response);
       if (response != OKAY) begin
         fail("resets: low half write before the cut refused");
@@ -1360,6 +1390,7 @@
             if (core) begin
               drive_core_reset(1'b0);
               reset_core_registers();
+              watch_answer_before_flag(answered);
             end else begin
               ahb.reset_bus(2, 1.0);
             end
@@ -1384,11 +1415,13 @@
       table_known[lane][k][entry] = ok;
     endtask
 
-    // Pulse rst_n delay_ns into the data phase of a BEAMSPOT read: ERROR, or OKAY with the value written
+    // Pulse rst_n delay_ns into the data phase of a BEAMSPOT read: ERROR, or OKAY with the value written, if
+    // the core answered before the reset and the answer ended the data phase before the slave saw the flag
     task automatic cut_register_read(input int lane, input logic [31:0] value, input real delay_ns, input real low_ns);
       logic [31:0] data;
       response_t response;
       bit in_data_phase;
+      bit answered;
       set_beamspot(lane, value);
       fork
         ahb.read(beamspot_address(lane), data, response);
@@ -1401,13 +1434,18 @@
           #(low_ns);
           drive_core_reset(1'b1);
         end
+        begin
+          wait (ahb.data_phases > 0);
+          #(delay_ns);
+          watch_answer_before_flag(answered);
+        end
       join
       if (response == CUT || (response == OKAY && data != value)) begin
         fail($sformatf("resets: BEAMSPOT read cut %0.1f ns into its data phase gave %h %s", delay_ns, data,
                        response.name()));
       end
-      if (in_data_phase && response != ERROR) begin
-        fail($sformatf("resets: BEAMSPOT read in its wait states at a core reset answered %s", response.name()));
+      if (in_data_phase && response == OKAY && !answered) begin
+        fail("resets: BEAMSPOT read in its wait states at a core reset answered OKAY after the slave saw the flag");
       end
       if (in_data_phase) begin
         progress($sformatf("resets: core reset of %0.1f ns, %0.1f ns into the read, in its wait states, answered %s",
@@ -1419,6 +1457,75 @@
       wait_core_ready();
     endtask
 
+    // Pulse rst_n for 2 ns, 3 ns after a rising edge of hclk, and write a core register in a transfer taken at
+    // edge 1 or 2 after the fall. The core is out of reset long before the request rises, but it serves no
+    // request until the flag has reached it through the slave, so the write ends with ERROR and changes nothing.
+    task automatic write_after_short_reset(input int edge_index, input bit mask, input int lane);
+      logic [15:0] address;
+      logic [31:0] value;
+      logic [31:0] data;
+      int shadow_index;
+      string name;
+      response_t write_response;
+      response_t read_response;
+      if (mask) begin
+        address = station_mask_address(lane);
+        value = 32'(4'b0101 + lane);
+        shadow_index = STATION_MASK_REGISTER + lane;
+        name = "STATION_MASK";
+      end else begin
+        address = beamspot_address(lane);
+        value = 32'h0000_0ABC + 32'(lane);
+        shadow_index = BEAMSPOT_REGISTER + lane;
+        name = "BEAMSPOT";
+      end
+      @(posedge hclk);
+      #3.0;
+      drive_core_reset(1'b0);
+      reset_core_registers();
+      #2.0;
+      drive_core_reset(1'b1);
+
+      // Start the address phase in the cycle that ends at the chosen edge
+      repeat (edge_index - 1) begin
+        @(posedge hclk);
+        #1.0;
+      end
+      if (hclk_edges_after_fall != edge_index - 1) begin
+        fail($sformatf("resets: %s write after a short core reset started after edge %0d, not in the cycle before edge %0d",
+                       name, hclk_edges_after_fall, edge_index));
+      end
+      begin_change(shadow_index, value);
+      ahb.transfer_now(1'b1, address, value, 3'b010, 2'b10, data, write_response);
+      end_change(shadow_index, write_response == OKAY);
+      if (write_response != ERROR) begin
+        fail($sformatf("resets: %s write of lane %0d taken at edge %0d after a short core reset answered %s, expected ERROR",
+                       name, lane, edge_index, write_response.name()));
+      end
+
+      // Read the register once the slave sees the flag clear
+      wait_core_ready();
+      ahb.read(address, data, read_response);
+      if (read_response != OKAY) begin
+        fail($sformatf("resets: %s read of lane %0d after the flag cleared answered %s", name, lane,
+                       read_response.name()));
+      end else if (data != 32'd0) begin
+        fail($sformatf("resets: %s write of lane %0d taken at edge %0d after a short core reset took effect: read %h after the flag cleared, expected 0",
+                       name, lane, edge_index, data));
+      end
+      progress($sformatf("resets: %s write of lane %0d taken at edge %0d after a core reset of 2 ns answered %s, then read %h %s",
+                         name, lane, edge_index, write_response.name(), data, read_response.name()));
+
+      // Restore the reset value for the checks that follow
+      if (read_response == OKAY && data != 32'd0) begin
+        if (mask) begin
+          set_station_mask(lane, 32'd0);
+        end else begin
+          set_beamspot(lane, 0);
+        end
+      end
+    endtask
+
     task automatic check_table(input int lane, input int k, input string what);
       for (int entry = 0; entry < table_depth(k); entry++) begin
         check_entry(lane, k, entry, what);
@@ -1435,7 +1542,14 @@
       logic [63:0] new_word;
       logic [3*28-1:0] registers;
       bit was_cut;
+      bit answered;
       int entry;
+      bit write [2];
+      logic [15:0] addresses [2];
+      logic [31:0] values [2];
+      logic [31:0] read_values [2];
+      logic [31:0] expected [2];
+      response_t responses [2];
 
       progress("resets: registers, traffic regions and the whole alignment table of lane 2");
       random_registers();
@@ -1494,7 +1608,7 @@
         entry = 5 + 17 * delay;
         old_word = table_word[2][ALIGNMENT][entry];
         new_word = random_alignment();
-        cut_table_write(2, entry, new_word, 1'b0, delay + 1, 0.0, response);
+        cut_table_write(2, entry, new_word, 1'b0, delay + 1, 0.0, response, answered);
         if (response != CUT) begin
           fail($sformatf("resets: write cut by hresetn answered %s", response.name()));
         end
@@ -1527,7 +1641,7 @@
       old_word = table_word[2][ALIGNMENT][entry];
       new_word = random_alignment();
       traffic_on = 1'b0;
-      cut_table_write(2, entry, new_word, 1'b1, 1, 0.0, response);
+      cut_table_write(2, entry, new_word, 1'b1, 1, 0.0, response, answered);
       if (response != ERROR) begin
         fail($sformatf("resets: write cut by rst_n answered %s", response.name()));
       end
@@ -1569,9 +1683,10 @@
         entry = 21 + 7 * point;
         old_word = table_word[2][ALIGNMENT][entry];
         new_word = random_alignment();
-        cut_table_write(2, entry, new_word, 1'b1, 1 + point / 2, 7.0 * (point % 2), response);
-        if (response != ERROR) begin
-          fail($sformatf("resets: table write cut by rst_n at point %0d answered %s", point, response.name()));
+        cut_table_write(2, entry, new_word, 1'b1, 1 + point / 2, 7.0 * (point % 2), response, answered);
+        if (response != ERROR && !(response == OKAY && answered)) begin
+          fail($sformatf("resets: table write cut by rst_n at point %0d answered %s, ending %s edge 2 of hclk after the fall",
+                         point, response.name(), answered ? "by" : "after"));
         end
         #(3.0 + 11.0 * point);
         @(negedge clk);
@@ -1662,9 +1777,45 @@
       expect_read(drop_count_address(1), 32'd1, "resets, candidate at edge 4");
       expect_read(drop_count_address(2), 32'd5, "resets, candidates at edges 1 to 8");
 
+      // Change rst_n in mid-cycle, then read STATUS at the edges on each side of the change that the slave sees
+      progress("resets: STATUS read at edges 2 and 3 after rst_n falls and at edges 5 and 6 after it rises");
+      write = '{1'b0, 1'b0};
+      addresses = '{STATUS_ADDRESS, STATUS_ADDRESS};
+      values = '{32'd0, 32'd0};
+      for (int rise = 0; rise < 2; rise++) begin
+        @(posedge hclk);
+        #10.0;
+        drive_core_reset(1'(rise));
+        if (rise == 0) begin
+          reset_core_registers();
+          expected = '{32'd0, 32'd1};
+        end else begin
+          repeat (3) @(posedge hclk);
+          expected = '{32'd1, 32'd0};
+        end
+        ahb.transfer_pair(write, addresses, values, read_values, responses);
+        for (int index = 0; index < 2; index++) begin
+          if (responses[index] != OKAY || read_values[index] != expected[index]) begin
+            fail($sformatf("resets: STATUS read at edge %0d after rst_n %s gave %h %s, expected %h",
+                           rise == 0 ? 2 + index : 5 + index, rise == 0 ? "falls" : "rises", read_values[index],
+                           responses[index].name(), expected[index]));
+          end
+        end
+        progress($sformatf("resets: STATUS at edges %0d and %0d after rst_n %s read %h and %h", rise == 0 ? 2 : 5,
+                           rise == 0 ? 3 : 6, rise == 0 ? "falls" : "rises", read_values[0], read_values[1]));
+      end
+      wait_core_ready();
+
+      // Write core registers in transfers taken at edges 1 and 2 after core resets of 2 ns
+      progress("resets: STATION_MASK and BEAMSPOT writes taken at edges 1 and 2 after a core reset of 2 ns");
+      for (int edge_index = 1; edge_index <= 2; edge_index++) begin
+        write_after_short_reset(edge_index, 1'b1, edge_index);
+        write_after_short_reset(edge_index, 1'b0, edge_index - 1);
+      end
+
       // The flag would clear at the third rising edge of hclk after rst_n rises, and hresetn falls just after
-      // the second. The flag must then stay set for transfers taken at the first three edges after hresetn
-      // rises, so the first and the third see it.
+      // the second. The slave must then see the flag set at the first five edges after hresetn rises, so the
+      // reads at the first, third and fifth show it.
       progress("resets: AHB reset in the last hclk cycle before the core reset flag clears");
       for (int trial = 0; trial < 2; trial++) begin
         @(posedge hclk);
@@ -1677,7 +1828,7 @@
         @(posedge hclk);
         ahb.reset_bus(1, 1.0);
         if (trial == 0) begin
-          for (int edge_index = 1; edge_index <= 3; edge_index += 2) begin
+          for (int edge_index = 1; edge_index <= 5; edge_index += 2) begin
             ahb.transfer_now(1'b0, STATUS_ADDRESS, 32'd0, 3'b010, 2'b10, data, response);
             if (response != OKAY || data != 32'd1) begin
               fail($sformatf("resets: STATUS read at edge %0d after hresetn, with the flag set when it fell, gave %h %s",
@@ -2516,6 +2667,97 @@
       end
     endtask
 
+    // Core resets across the capture of a finished run's status
+
+    // Scan the open network from Run-Test/Idle with rst_n falling fall_ns after the falling edge of jtag_tck
+    // that begins the scan. The scan's rising edges come 50 ns after that edge (Select-DR), 150 ns after it
+    // (Capture-DR) and 250 ns after it, the capture. Every lane must capture either the run's status or the
+    // reset state.
+    task automatic capture_across_core_reset(input real fall_ns, input logic [23:0] stopped);
+      logic [3*28-1:0] registers;
+      logic [27:0] segment;
+      bit was_cut;
+      bit idle_at_start;
+      bit capturing;
+      bit status_kept;
+      bit reset_shown;
+      string outcome;
+      idle_at_start = 1'b0;
+      capturing = 1'b0;
+      fork
+        jtag.network_scan(3'b111, stopped, registers, was_cut);
+        begin
+          @(negedge jtag_tck);
+          idle_at_start = jtag.state == RUN_TEST_IDLE;
+          fork
+            begin
+              #(fall_ns);
+              drive_core_reset(1'b0);
+              reset_core_registers();
+            end
+            begin
+              #200.0;
+              capturing = jtag.state == CAPTURE_DR;
+            end
+          join
+        end
+      join
+
+      // Release the core reset after the scan
+      @(negedge clk);
+      drive_core_reset(1'b1);
+      if (!idle_at_start || !capturing || was_cut) begin
+        fail($sformatf("bist: the scan with rst_n falling %0.1f ns into it did not start in Run-Test/Idle and reach Capture-DR on time",
+                       fall_ns));
+      end
+      for (int lane = 0; lane < 3; lane++) begin
+        segment = registers[28*lane +: 28];
+        status_kept = segment[9:8] == 2'b10 && segment[14:10] == 5'b11111 && segment[19:15] == 5'd0
+                      && segment[27:20] == 8'd0;
+        reset_shown = segment[9:8] == 2'b00 && segment[27:10] == 18'd0;
+        outcome = status_kept ? "the run's status" : reset_shown ? "the reset state" : "neither the run's status nor the reset state";
+        progress($sformatf("bist: rst_n fell %0.1f ns into the scan, lane %0d captured BUSY %b DONE %b MACRO_DONE %b MACRO_FAIL %b FAIL_ADDR %0d, %s",
+                           fall_ns, lane, segment[8], segment[9], segment[14:10], segment[19:15], segment[27:20], outcome));
+        if (!status_kept && !reset_shown) begin
+          fail($sformatf("bist: lane %0d captured DONE %b MACRO_DONE %b MACRO_FAIL %b FAIL_ADDR %0d with rst_n falling %0.1f ns into the scan, neither the run's status nor the reset state",
+                         lane, segment[9], segment[14:10], segment[19:15], segment[27:20], fall_ns));
+        end
+      end
+      wait_core_ready();
+    endtask
+
+    // Each trial runs every lane with MASK 11111 to its end, sees it pass, and then scans with rst_n falling at
+    // one of the times below, from before Select-DR to the capture edge itself
+    task automatic run_bist_capture_reset();
+      real falls [6];
+      logic [3*28-1:0] registers;
+      logic [23:0] controls;
+      logic [23:0] stopped;
+      bit was_cut;
+      falls = '{25.0, 72.0, 150.0, 200.0, 249.9, 250.0};
+
+      progress("bist: core resets across the capture of the status of runs that passed");
+      jtag.load_instruction(MBIST_INSTRUCTION);
+      jtag.network_scan(3'b111, 24'd0, registers, was_cut);
+      for (int lane = 0; lane < 3; lane++) begin
+        controls[8*lane +: 8] = bist_control(1'b1, lane + 1);
+        stopped[8*lane +: 8] = bist_control(1'b0, lane + 1);
+        forget_tables(lane);
+      end
+      foreach (falls[trial]) begin
+        start_bist(3'b111, controls);
+        wait_bist_done(3'b111, controls, registers);
+        for (int lane = 0; lane < 3; lane++) begin
+          if (registers[28*lane +: 28] != {8'd0, 5'd0, 5'b11111, 2'b10, controls[8*lane +: 8]}) begin
+            fail($sformatf("bist: lane %0d register %h after the run before a capture across a core reset", lane,
+                           registers[28*lane +: 28]));
+          end
+        end
+        capture_across_core_reset(falls[trial], stopped);
+      end
+    endtask
+
+
     // Station mask
 
     task automatic check_station_masks(input string what);
@@ -2967,6 +3209,7 @@
         runs.run_bist();
         runs.run_bist_starts();
         runs.run_bist_meets_access();
+        runs.run_bist_capture_reset();
       end
       "mask": runs.run_mask();
       "mask_traffic": runs.run_mask_traffic();
