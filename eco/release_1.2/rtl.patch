diff -ruN a/rtl/lane_receiver.sv b/rtl/lane_receiver.sv
--- a/rtl/lane_receiver.sv
+++ b/rtl/lane_receiver.sv
@@ -54,23 +54,17 @@
   logic [3:0]  wr_bin_next;
   logic [3:0]  rd_gray_lane;
   logic        full;
-  logic        slip_toggle;
 
   assign full = wr_gray == {~rd_gray_lane[3:2], rd_gray_lane[1:0]};
   assign wr_bin_next = wr_bin + 4'd1;
 
   always_ff @(posedge clk_lane or negedge lane_rst_n) begin
     if (!lane_rst_n) begin
-      wr_bin      <= '0;
-      wr_gray     <= '0;
-      slip_toggle <= 1'b0;
-    end else if (pin_valid) begin
-      if (full) begin
-        slip_toggle <= ~slip_toggle;
-      end else begin
-        wr_bin  <= wr_bin_next;
-        wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
-      end
+      wr_bin  <= '0;
+      wr_gray <= '0;
+    end else if (pin_valid && !full) begin
+      wr_bin  <= wr_bin_next;
+      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
     end
   end
 
@@ -129,24 +123,56 @@
   end
 
   // SLIP
-  logic slip_core;
-  logic slip_seen;
+  // A lost sample raises a request level that holds until the core's acknowledge comes back, and the next
+  // request waits until the acknowledge has fallen again. Losses while a request is out are kept in
+  // slip_pending for the next request, so a loss is never absorbed by a request that the core has already
+  // counted.
+  logic lost;
+  logic launch;
+  logic slip_pending;
+  logic slip_request;
+  logic slip_ack_lane;
+  logic slip_request_core;
+  logic slip_ack;
+
+  assign lost = pin_valid && full;
+  assign launch = !slip_request && !slip_ack_lane && (slip_pending || lost);
+
+  always_ff @(posedge clk_lane or negedge lane_rst_n) begin
+    if (!lane_rst_n) begin
+      slip_pending <= 1'b0;
+      slip_request <= 1'b0;
+    end else begin
+      slip_pending <= (slip_pending || lost) && !launch;
+      slip_request <= launch || (slip_request && !slip_ack_lane);
+    end
+  end
+
+  // The lane side comes out of reset seeing the acknowledge high, so that it starts no request before the core
+  // has dropped the acknowledge of an earlier one.
+  sync_bus #(.WIDTH(1), .RESET(1'b1)) u_slip_ack_sync (
+    .clk   (clk_lane),
+    .rst_n (lane_rst_n),
+    .d     (slip_ack),
+    .q     (slip_ack_lane)
+  );
 
-  sync_bus #(.WIDTH(1)) u_slip_sync (
+  // The core side comes out of reset taking a high request as counted, and holds the acknowledge high through a
+  // lane reset, so that neither reset alone raises the flag for a loss from before it.
+  sync_bus #(.WIDTH(1), .RESET(1'b1)) u_slip_sync (
     .clk   (clk_core),
     .rst_n (rst_core_n),
-    .d     (slip_toggle),
-    .q     (slip_core)
+    .d     (slip_request),
+    .q     (slip_request_core)
   );
 
-  // A lane reset clears the toggle, which must not count as a slip.
   always_ff @(posedge clk_core or negedge rst_core_n) begin
     if (!rst_core_n) begin
-      slip_seen <= 1'b0;
-      slip      <= 1'b0;
+      slip_ack <= 1'b1;
+      slip     <= 1'b0;
     end else begin
-      slip_seen <= slip_core;
-      slip      <= (slip_core ^ slip_seen) && !lane_reset;
+      slip_ack <= slip_request_core || lane_reset;
+      slip     <= slip_request_core && !slip_ack;
     end
   end
 
diff -ruN a/rtl/sync_bus.sv b/rtl/sync_bus.sv
--- a/rtl/sync_bus.sv
+++ b/rtl/sync_bus.sv
@@ -1,6 +1,7 @@
 // Two-flop synchronizer for each bit of a bus.
 module sync_bus #(
-  parameter int WIDTH = 1
+  parameter int             WIDTH = 1,
+  parameter logic [WIDTH-1:0] RESET = '0
 ) (
   input  logic             clk,
   input  logic             rst_n,
@@ -13,8 +14,8 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      stage1 <= '0;
-      stage2 <= '0;
+      stage1 <= RESET;
+      stage2 <= RESET;
     end else begin
       stage1 <= d;
       stage2 <= stage1;
diff -ruN a/constraints/func.sdc b/constraints/func.sdc
--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -147,10 +147,15 @@
 foreach lane {0 1 2} {
     set unit u_lane$lane$divider
 
-    # The slip flag is a toggle that the core side samples through a two-flop synchronizer.
-    set_max_delay 4.0 -ignore_clock_latency -from [get_cells ${unit}slip_toggle*] -to [get_cells ${unit}u_slip_sync${divider}stage1*]
+    # The slip request is a level that the core side samples through a two-flop synchronizer.
+    set_max_delay 4.0 -ignore_clock_latency -from [get_cells ${unit}slip_request*] -to [get_cells ${unit}u_slip_sync${divider}stage1*]
     # Asynchronous capture, no hold relation.
-    set_false_path -hold -from [get_cells ${unit}slip_toggle*] -to [get_cells ${unit}u_slip_sync${divider}stage1*]
+    set_false_path -hold -from [get_cells ${unit}slip_request*] -to [get_cells ${unit}u_slip_sync${divider}stage1*]
+
+    # Its acknowledge is a level that crosses back through a two-flop synchronizer on the lane clock.
+    set_max_delay 4.0 -ignore_clock_latency -from [get_cells ${unit}slip_ack*] -to [get_cells ${unit}u_slip_ack_sync${divider}stage1*]
+    # Asynchronous capture, no hold relation.
+    set_false_path -hold -from [get_cells ${unit}slip_ack*] -to [get_cells ${unit}u_slip_ack_sync${divider}stage1*]
 }
 
 # CROSSINGS: APB HANDSHAKE
diff -ruN a/constraints/shift.sdc b/constraints/shift.sdc
--- a/constraints/shift.sdc
+++ b/constraints/shift.sdc
@@ -122,10 +122,15 @@
 foreach lane {0 1 2} {
     set unit u_lane$lane$divider
 
-    # The slip flag is a toggle that the core side samples through a two-flop synchronizer.
-    set_max_delay 4.0 -ignore_clock_latency -from [get_cells ${unit}slip_toggle*] -to [get_cells ${unit}u_slip_sync${divider}stage1*]
+    # The slip request is a level that the core side samples through a two-flop synchronizer.
+    set_max_delay 4.0 -ignore_clock_latency -from [get_cells ${unit}slip_request*] -to [get_cells ${unit}u_slip_sync${divider}stage1*]
     # Asynchronous capture, no hold relation.
-    set_false_path -hold -from [get_cells ${unit}slip_toggle*] -to [get_cells ${unit}u_slip_sync${divider}stage1*]
+    set_false_path -hold -from [get_cells ${unit}slip_request*] -to [get_cells ${unit}u_slip_sync${divider}stage1*]
+
+    # Its acknowledge is a level that crosses back through a two-flop synchronizer on the lane clock.
+    set_max_delay 4.0 -ignore_clock_latency -from [get_cells ${unit}slip_ack*] -to [get_cells ${unit}u_slip_ack_sync${divider}stage1*]
+    # Asynchronous capture, no hold relation.
+    set_false_path -hold -from [get_cells ${unit}slip_ack*] -to [get_cells ${unit}u_slip_ack_sync${divider}stage1*]
 }
 
 # CROSSINGS: APB HANDSHAKE
