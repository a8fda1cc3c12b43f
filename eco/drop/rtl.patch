diff -ruN a/rtl/vfu_fuse.sv b/rtl/vfu_fuse.sv
--- a/rtl/vfu_fuse.sv
+++ b/rtl/vfu_fuse.sv
@@ -5,10 +5,12 @@
   input  logic signed [15:0] product_plus,     // dc * (w + 1)
   input  logic [7:0]         sample_weight,
   input  logic [7:0]         sample_class,
+  input  logic [3:0]         sample_confidence,
+  input  logic               confidence_nonzero, // q != 0, prepared at R4
   input  logic [7:0]         cap,
   output logic [62:0]        new_word,
   output logic               halved,
-  output logic               count_saturated
+  output logic               counts_halved
 );
 
   // WORD FIELDS
@@ -81,27 +83,44 @@
   assign weakest[1] = !weakest[0] && (old_count[1] <= old_count[2]);
   assign weakest[2] = !weakest[0] && !weakest[1];
 
+  // COUNT SUMS
+  logic [2:0][5:0] count_sum;
+  logic [2:0][4:0] half_count;
+  logic [2:0][4:0] half_count_sum;
+  logic [2:0]      count_over;
+
+  always_comb begin
+    for (int i = 0; i < 3; i++) begin
+      count_sum[i]      = {1'b0, old_count[i]} + {2'b00, sample_confidence};
+      count_over[i]     = count_sum[i][5];
+      half_count[i]     = {1'b0, old_count[i][4:1]};
+      half_count_sum[i] = half_count[i] + {1'b0, sample_confidence};
+    end
+  end
+
+  assign counts_halved = |(chosen & count_over);
+
   // ENTRY UPDATE
+  // The chosen entry takes its halving from its own sum, so only the other two entries wait for the joint test.
+  logic [2:0]      replaced;
   logic [2:0][7:0] new_class;
   logic [2:0][4:0] new_count;
-  logic [2:0]      count_full;
 
   always_comb begin
     for (int i = 0; i < 3; i++) begin
-      count_full[i] = &old_count[i];
-      new_class[i]  = old_class[i];
-      new_count[i]  = old_count[i];
-      if (chosen[i] && !count_full[i])
-        new_count[i] = old_count[i] + 5'd1;
-      if (!any_class_match && weakest[i]) begin
-        new_class[i] = sample_class;
-        new_count[i] = 5'd1;
-      end
+      replaced[i]  = !any_class_match && weakest[i] && confidence_nonzero;
+      new_class[i] = replaced[i] ? sample_class : old_class[i];
+      if (chosen[i])
+        new_count[i] = count_over[i] ? half_count_sum[i] : count_sum[i][4:0];
+      else if (counts_halved)
+        new_count[i] = half_count[i];
+      else if (replaced[i])
+        new_count[i] = {1'b0, sample_confidence};
+      else
+        new_count[i] = old_count[i];
     end
   end
 
-  assign count_saturated = |(chosen & count_full);
-
   assign new_word = {new_sum, new_weight, new_class[0], new_count[0], new_class[1], new_count[1], new_class[2], new_count[2]};
 
 endmodule
diff -ruN a/rtl/vfu_lane.sv b/rtl/vfu_lane.sv
--- a/rtl/vfu_lane.sv
+++ b/rtl/vfu_lane.sv
@@ -88,11 +88,10 @@
   assign lane_busy = r1_valid | r2_valid | r3_valid | r4_valid | r5_valid;
 
   // R1 INPUT REGISTER
-  // The confidence field of the update is not used by this revision.
-  logic [63:0] r1_update;
+  logic [67:0] r1_update;
 
   always_ff @(posedge clk)
-    r1_update <= upd_data[67:4];
+    r1_update <= upd_data;
 
   logic [32:0]        r1_coord;
   logic [10:0]        r1_x;
@@ -102,15 +101,17 @@
   logic signed [11:0] r1_distance;
   logic [7:0]         r1_weight;
   logic [7:0]         r1_class;
+  logic [3:0]         r1_confidence;
 
-  assign r1_coord    = r1_update[63:31];
-  assign r1_x        = r1_update[63:53];
-  assign r1_y        = r1_update[52:42];
-  assign r1_z        = r1_update[41:31];
-  assign r1_offset   = r1_update[30:28];
-  assign r1_distance = r1_update[27:16];
-  assign r1_weight   = r1_update[15:8];
-  assign r1_class    = r1_update[7:0];
+  assign r1_coord      = r1_update[67:35];
+  assign r1_x          = r1_update[67:57];
+  assign r1_y          = r1_update[56:46];
+  assign r1_z          = r1_update[45:35];
+  assign r1_offset     = r1_update[34:32];
+  assign r1_distance   = r1_update[31:20];
+  assign r1_weight     = r1_update[19:12];
+  assign r1_class      = r1_update[11:4];
+  assign r1_confidence = r1_update[3:0];
 
   // R2 HASH AND CLAMP
   // Both band tests are sums whose sign is read, so the negated band is off the path.
@@ -140,15 +141,17 @@
   logic signed [7:0] r2_clamped;
   logic [7:0]        r2_weight;
   logic [7:0]        r2_class;
+  logic [3:0]        r2_confidence;
   logic [3:0]        r2_read_bank;
 
   always_ff @(posedge r2_clk) begin
-    r2_coord   <= r1_coord;
-    r2_index   <= hash_index;
-    r2_offset  <= r1_offset;
-    r2_clamped <= clamped;
-    r2_weight  <= r1_weight;
-    r2_class   <= r1_class;
+    r2_coord      <= r1_coord;
+    r2_index      <= hash_index;
+    r2_offset     <= r1_offset;
+    r2_clamped    <= clamped;
+    r2_weight     <= r1_weight;
+    r2_class      <= r1_class;
+    r2_confidence <= r1_confidence;
   end
 
   always_ff @(posedge clk) begin
@@ -234,6 +237,7 @@
   logic signed [7:0]  r3_clamped;
   logic [7:0]         r3_weight;
   logic [7:0]         r3_class;
+  logic [3:0]         r3_confidence;
   logic signed [12:0] r3_product_low;
   logic signed [12:0] r3_product_high;
   logic [4:0]         r3_index;
@@ -244,6 +248,7 @@
     r3_clamped      <= r2_clamped;
     r3_weight       <= r2_weight;
     r3_class        <= r2_class;
+    r3_confidence   <= r2_confidence;
     r3_product_low  <= product_low;
     r3_product_high <= product_high;
   end
@@ -308,16 +313,20 @@
   logic signed [15:0] r4_product_plus;
   logic [7:0]         r4_weight;
   logic [7:0]         r4_class;
+  logic [3:0]         r4_confidence;
+  logic               r4_confidence_nonzero;
   logic [32:0]        r4_coord;
   logic               r4_use_r5;
 
   always_ff @(posedge r4_clk) begin
-    r4_word         <= stored_word;
-    r4_product      <= product;
-    r4_product_plus <= product_plus;
-    r4_weight       <= r3_weight;
-    r4_class        <= r3_class;
-    r4_coord        <= r3_coord;
+    r4_word               <= stored_word;
+    r4_product            <= product;
+    r4_product_plus       <= product_plus;
+    r4_weight             <= r3_weight;
+    r4_class              <= r3_class;
+    r4_confidence         <= r3_confidence;
+    r4_confidence_nonzero <= r3_confidence != 4'd0;
+    r4_coord              <= r3_coord;
   end
 
   always_ff @(posedge clk) begin
@@ -331,20 +340,22 @@
   logic [62:0] fuse_input;
   logic [62:0] fused_word;
   logic        fuse_halved;
-  logic        fuse_count_saturated;
+  logic        fuse_counts_halved;
 
   assign fuse_input = r4_use_r5 ? r5_word : r4_word;
 
   vfu_fuse u_fuse (
-    .old_word       (fuse_input),
-    .product        (r4_product),
-    .product_plus   (r4_product_plus),
-    .sample_weight  (r4_weight),
-    .sample_class   (r4_class),
-    .cap            (cap),
-    .new_word       (fused_word),
-    .halved         (fuse_halved),
-    .count_saturated(fuse_count_saturated)
+    .old_word          (fuse_input),
+    .product           (r4_product),
+    .product_plus      (r4_product_plus),
+    .sample_weight     (r4_weight),
+    .sample_class      (r4_class),
+    .sample_confidence (r4_confidence),
+    .confidence_nonzero(r4_confidence_nonzero),
+    .cap               (cap),
+    .new_word          (fused_word),
+    .halved            (fuse_halved),
+    .counts_halved     (fuse_counts_halved)
   );
 
   logic        r5_halved;
@@ -361,17 +372,19 @@
     r5_index         <= r4_index;
     r5_offset        <= r4_offset;
     miss_event       <= r4_valid && !r4_hit && !reset;
-    saturation_event <= r4_valid && r4_hit && (fuse_halved || fuse_count_saturated) && !reset;
+    saturation_event <= r4_valid && r4_hit && (fuse_halved || fuse_counts_halved) && !reset;
     for (int b = 0; b < 4; b++)
       r5_write_bank[b] <= r4_valid && r4_hit && !reset && (r4_offset[1:0] == b[1:0]);
   end
 
-  // R6 RECIPROCALS AND TOP CLASS
+  // R6 RECIPROCALS, TOP AND RUNNER-UP
   logic [20:0]     reciprocal;
   logic [2:0][7:0] fused_class;
   logic [2:0][4:0] fused_count;
   logic [7:0]      top_class;
   logic [4:0]      top_count;
+  logic [7:0]      runner_up_class;
+  logic [4:0]      runner_up_count;
   logic [6:0]      count_total;
   logic [23:0]     confidence_scale;
 
@@ -388,16 +401,38 @@
   assign fused_count[2] = r5_word[4:0];
 
   // The largest count wins, and ties go to the lower entry, so an empty word reports entry 0.
+  // The runner-up is the larger of the other two by the same rule.
   always_comb begin
     if ((fused_count[0] >= fused_count[1]) && (fused_count[0] >= fused_count[2])) begin
       top_class = fused_class[0];
       top_count = fused_count[0];
+      if (fused_count[1] >= fused_count[2]) begin
+        runner_up_class = fused_class[1];
+        runner_up_count = fused_count[1];
+      end else begin
+        runner_up_class = fused_class[2];
+        runner_up_count = fused_count[2];
+      end
     end else if (fused_count[1] >= fused_count[2]) begin
       top_class = fused_class[1];
       top_count = fused_count[1];
+      if (fused_count[0] >= fused_count[2]) begin
+        runner_up_class = fused_class[0];
+        runner_up_count = fused_count[0];
+      end else begin
+        runner_up_class = fused_class[2];
+        runner_up_count = fused_count[2];
+      end
     end else begin
       top_class = fused_class[2];
       top_count = fused_count[2];
+      if (fused_count[0] >= fused_count[1]) begin
+        runner_up_class = fused_class[0];
+        runner_up_count = fused_count[0];
+      end else begin
+        runner_up_class = fused_class[1];
+        runner_up_count = fused_count[1];
+      end
     end
   end
 
@@ -412,6 +447,8 @@
   logic [23:0] r6_confidence_scale;
   logic [4:0]  r6_top_count;
   logic [7:0]  r6_top_class;
+  logic [4:0]  r6_runner_up_count;
+  logic [7:0]  r6_runner_up_class;
   logic        r6_halved;
   logic [32:0] r6_coord;
 
@@ -421,6 +458,8 @@
     r6_confidence_scale <= confidence_scale;
     r6_top_count        <= top_count;
     r6_top_class        <= top_class;
+    r6_runner_up_count  <= runner_up_count;
+    r6_runner_up_class  <= runner_up_class;
     r6_halved           <= r5_halved;
     r6_coord            <= r5_coord;
   end
@@ -432,12 +471,15 @@
   end
 
   // R7 PARTIAL PRODUCTS
-  // Both multiplies are cut into partial products here and summed at R8.
+  // All three multiplies are cut into partial products here and summed at R8.
+  // An empty runner-up needs only its class cleared, because a count of 0 already rounds to a confidence of 0.
   logic signed [15:0] fused_sum;
   logic [23:0]        reciprocal_wide;
   logic [3:0][22:0]   distance_part;
   logic [26:0]        confidence_low;
   logic [25:0]        confidence_high;
+  logic [26:0]        runner_up_low;
+  logic [25:0]        runner_up_high;
 
   assign fused_sum       = r6_word[62:47];
   assign reciprocal_wide = {3'b000, r6_reciprocal};
@@ -449,12 +491,17 @@
 
   assign confidence_low  = r6_top_count[2:0] * r6_confidence_scale;
   assign confidence_high = r6_top_count[4:3] * r6_confidence_scale;
+  assign runner_up_low   = r6_runner_up_count[2:0] * r6_confidence_scale;
+  assign runner_up_high  = r6_runner_up_count[4:3] * r6_confidence_scale;
 
   logic [7:0]       r7_weight;
   logic [3:0][22:0] r7_distance_part;
   logic [26:0]      r7_confidence_low;
   logic [25:0]      r7_confidence_high;
   logic [7:0]       r7_top_class;
+  logic [26:0]      r7_runner_up_low;
+  logic [25:0]      r7_runner_up_high;
+  logic [7:0]       r7_runner_up_class;
   logic             r7_halved;
   logic [2:0]       r7_offset;
   logic [32:0]      r7_coord;
@@ -466,6 +513,9 @@
     r7_confidence_low  <= confidence_low;
     r7_confidence_high <= confidence_high;
     r7_top_class       <= r6_top_class;
+    r7_runner_up_low   <= runner_up_low;
+    r7_runner_up_high  <= runner_up_high;
+    r7_runner_up_class <= (r6_runner_up_count == 5'd0) ? 8'd0 : r6_runner_up_class;
     r7_halved          <= r6_halved;
     r7_offset          <= r6_offset;
     r7_coord           <= r6_coord;
@@ -478,6 +528,7 @@
   logic [3:0][36:0]        part;
   logic signed [36:0]      distance_scaled;
   logic [28:0]             confidence_scaled;
+  logic [28:0]             runner_up_scaled;
 
   always_comb begin
     for (int i = 0; i < 4; i++)
@@ -486,24 +537,29 @@
 
   assign distance_scaled   = part[0] + (part[1] <<< 6) + (part[2] <<< 12) + (part[3] <<< 18) + 37'sd512;
   assign confidence_scaled = 29'(r7_confidence_low) + (29'(r7_confidence_high) << 3) + 29'd32768;
+  assign runner_up_scaled  = 29'(r7_runner_up_low) + (29'(r7_runner_up_high) << 3) + 29'd32768;
 
   logic signed [26:0] r8_distance;
   logic [7:0]         r8_confidence;
   logic [7:0]         r8_weight;
   logic [7:0]         r8_top_class;
+  logic [7:0]         r8_runner_up_class;
+  logic [7:0]         r8_runner_up_confidence;
   logic               r8_halved;
   logic [2:0]         r8_offset;
   logic [32:0]        r8_coord;
   logic               r8_hit;
 
   always_ff @(posedge r8_clk) begin
-    r8_distance   <= distance_scaled[36:10];
-    r8_confidence <= confidence_scaled[23:16];
-    r8_weight     <= r7_weight;
-    r8_top_class  <= r7_top_class;
-    r8_halved     <= r7_halved;
-    r8_offset     <= r7_offset;
-    r8_coord      <= r7_coord;
+    r8_distance             <= distance_scaled[36:10];
+    r8_confidence           <= confidence_scaled[23:16];
+    r8_weight               <= r7_weight;
+    r8_top_class            <= r7_top_class;
+    r8_runner_up_class      <= r7_runner_up_class;
+    r8_runner_up_confidence <= runner_up_scaled[23:16];
+    r8_halved               <= r7_halved;
+    r8_offset               <= r7_offset;
+    r8_coord                <= r7_coord;
   end
 
   always_ff @(posedge clk)
@@ -511,7 +567,7 @@
 
   // R9 SATURATION AND PACKING
   logic [17:0] distance;
-  logic [79:0] record;
+  logic [95:0] record;
 
   always_comb begin
     if (r8_distance > 27'sd131071)
@@ -524,16 +580,16 @@
 
   // A miss keeps only the coordinate, the offset and the miss bit.
   always_comb begin
-    record = {r8_coord, r8_offset, 44'd0};
+    record = {r8_coord, r8_offset, 60'd0};
     if (r8_hit)
-      record[43:0] = {distance, r8_weight, r8_top_class, r8_confidence, 1'b0, r8_halved};
+      record[59:0] = {distance, r8_weight, r8_top_class, r8_confidence, 1'b0, r8_halved, r8_runner_up_class, r8_runner_up_confidence};
     else
-      record[1] = 1'b1;
+      record[17] = 1'b1;
   end
 
-  logic [79:0] r9_record;
-  logic [79:0] r10_record;
-  logic [79:0] r11_record;
+  logic [95:0] r9_record;
+  logic [95:0] r10_record;
+  logic [95:0] r11_record;
 
   always_ff @(posedge r9_clk)
     r9_record <= record;
@@ -551,6 +607,6 @@
   end
 
   assign out_valid = r11_valid;
-  assign out_data  = {r11_record, 16'd0};
+  assign out_data  = r11_record;
 
 endmodule
diff -ruN a/rtl/vfu_ring_node.sv b/rtl/vfu_ring_node.sv
--- a/rtl/vfu_ring_node.sv
+++ b/rtl/vfu_ring_node.sv
@@ -104,7 +104,7 @@
     read_data = '0;
     read_fresh = 1'b0;
     if (hit_id) begin
-      read_data = {16'h5646, 8'h01, 4'(LANES), 2'b00, ring_node_id};
+      read_data = {16'h5646, 8'h02, 4'(LANES), 2'b00, ring_node_id};
       read_fresh = 1'b1;
     end
     if (hit_control) begin
