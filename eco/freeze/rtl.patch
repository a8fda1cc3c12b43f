diff -ruN a/rtl/vfu.sv b/rtl/vfu.sv
--- a/rtl/vfu.sv
+++ b/rtl/vfu.sv
@@ -35,7 +35,7 @@
   output logic [16:0]         scan_out
 );
 
-  localparam int CONFIG_BITS = 3 * LANES + 16;
+  localparam int CONFIG_BITS = 3 * LANES + 17;
 
   logic                   core_reset;
   logic                   core_early_reset;
diff -ruN a/rtl/vfu_core_regs.sv b/rtl/vfu_core_regs.sv
--- a/rtl/vfu_core_regs.sv
+++ b/rtl/vfu_core_regs.sv
@@ -1,7 +1,7 @@
 // Core copy of the configuration and the event counters.
 module vfu_core_regs #(
   parameter int LANES = 4,
-  parameter int CONFIG_BITS = 3 * LANES + 16
+  parameter int CONFIG_BITS = 3 * LANES + 17
 ) (
   input  logic                   clk,
   input  logic                   reset,
@@ -29,6 +29,7 @@
   logic             counter_ack_sync;
   logic             config_take;
   logic             config_configured;
+  logic             config_freeze;
   logic [LANES-1:0] config_enable;
   logic [6:0]       config_band;
   logic [7:0]       config_cap;
@@ -36,6 +37,7 @@
   logic [LANES-1:0] config_clear_sat;
 
   logic             configured_q;
+  logic             freeze_q;
   logic [LANES-1:0] enable_q;
   logic [6:0]       band_q;
   logic [7:0]       cap_q;
@@ -79,6 +81,7 @@
   assign config_configured = config_hold[15 + LANES];
   assign config_clear_miss = config_hold[16 + LANES +: LANES];
   assign config_clear_sat = config_hold[16 + 2 * LANES +: LANES];
+  assign config_freeze = config_hold[16 + 3 * LANES];
 
   assign config_take = config_req_sync && !config_ack_q;
 
@@ -96,11 +99,13 @@
   always_ff @(posedge clk) begin
     if (reset) begin
       configured_q <= 1'b0;
+      freeze_q <= 1'b0;
       enable_q <= '1;
       band_q <= 7'd127;
       cap_q <= 8'd255;
     end else if (config_take && config_configured) begin
       configured_q <= 1'b1;
+      freeze_q <= config_freeze;
       enable_q <= config_enable;
       band_q <= config_band;
       cap_q <= config_cap;
@@ -123,14 +128,15 @@
   assign configured = configured_q;
 
   // EVENT COUNTERS
-  // The event of the clearing cycle is counted after the clear.
+  // The event of the clearing cycle is counted after the clear. While the
+  // core's copy of freeze is set, no event is counted, clears still are.
   for (genvar lane = 0; lane < LANES; lane++) begin : g_counter
     always_ff @(posedge clk) begin
       if (reset) begin
         miss_count_q[lane] <= '0;
       end else if (clear_miss_q[lane]) begin
-        miss_count_q[lane] <= {31'd0, miss_event[lane]};
-      end else if (miss_event[lane] && !(&miss_count_q[lane])) begin
+        miss_count_q[lane] <= {31'd0, miss_event[lane] && !freeze_q};
+      end else if (miss_event[lane] && !freeze_q && !(&miss_count_q[lane])) begin
         miss_count_q[lane] <= miss_count_q[lane] + 32'd1;
       end
     end
@@ -139,8 +145,8 @@
       if (reset) begin
         sat_count_q[lane] <= '0;
       end else if (clear_sat_q[lane]) begin
-        sat_count_q[lane] <= {31'd0, saturation_event[lane]};
-      end else if (saturation_event[lane] && !(&sat_count_q[lane])) begin
+        sat_count_q[lane] <= {31'd0, saturation_event[lane] && !freeze_q};
+      end else if (saturation_event[lane] && !freeze_q && !(&sat_count_q[lane])) begin
         sat_count_q[lane] <= sat_count_q[lane] + 32'd1;
       end
     end
diff -ruN a/rtl/vfu_ring_node.sv b/rtl/vfu_ring_node.sv
--- a/rtl/vfu_ring_node.sv
+++ b/rtl/vfu_ring_node.sv
@@ -1,7 +1,7 @@
 // Register ring node with the ring halves of both clock crossings.
 module vfu_ring_node #(
   parameter int LANES = 4,
-  parameter int CONFIG_BITS = 3 * LANES + 16
+  parameter int CONFIG_BITS = 3 * LANES + 17
 ) (
   input  logic                   clk,
   input  logic                   reset,
@@ -53,12 +53,14 @@
   logic [47:0]      served_frame;
 
   logic             configured_q;
+  logic             freeze_q;
   logic [LANES-1:0] enable_q;
   logic [6:0]       band_q;
   logic [7:0]       cap_q;
   logic [LANES-1:0] clear_miss_q;
   logic [LANES-1:0] clear_sat_q;
   logic             configured_next;
+  logic             freeze_next;
   logic [LANES-1:0] enable_next;
   logic [6:0]       band_next;
   logic [7:0]       cap_next;
@@ -104,11 +106,12 @@
     read_data = '0;
     read_fresh = 1'b0;
     if (hit_id) begin
-      read_data = {16'h5646, 8'h02, 4'(LANES), 2'b00, ring_node_id};
+      read_data = {16'h5646, 8'h03, 4'(LANES), 2'b00, ring_node_id};
       read_fresh = 1'b1;
     end
     if (hit_control) begin
       read_data[31] = configured_q;
+      read_data[30] = freeze_q;
       read_data[LANES-1:0] = enable_q;
       read_fresh = 1'b1;
     end
@@ -159,6 +162,7 @@
   // A write of 0 to BAND or CAP stores 1 to keep both in range.
   always_comb begin
     configured_next = configured_q;
+    freeze_next = freeze_q;
     enable_next = enable_q;
     band_next = band_q;
     cap_next = cap_q;
@@ -172,6 +176,7 @@
 
     if (serve_write && hit_control) begin
       configured_next = frame_data[31];
+      freeze_next = frame_data[30];
       enable_next = frame_data[LANES-1:0];
     end
     if (serve_write && hit_band) begin
@@ -189,6 +194,7 @@
   always_ff @(posedge clk) begin
     if (reset) begin
       configured_q <= 1'b0;
+      freeze_q <= 1'b0;
       enable_q <= '1;
       band_q <= 7'd127;
       cap_q <= 8'd255;
@@ -196,6 +202,7 @@
       clear_sat_q <= '0;
     end else begin
       configured_q <= configured_next;
+      freeze_q <= freeze_next;
       enable_q <= enable_next;
       band_q <= band_next;
       cap_q <= cap_next;
@@ -231,6 +238,7 @@
   always_ff @(posedge clk) begin
     if (config_start) begin
       config_hold_q <= {
+        freeze_next,
         clear_sat_q | (serve_write ? hit_sat : '0),
         clear_miss_q | (serve_write ? hit_miss : '0),
         configured_next,
