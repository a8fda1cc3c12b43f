# Trial of the final RTL drop's fusion loop, for timing only.
--- a/rtl/vfu_fuse.sv
+++ b/rtl/vfu_fuse.sv
@@ -5,10 +5,11 @@
   input  logic signed [15:0] product_plus,     // dc * (w + 1)
   input  logic [7:0]         sample_weight,
   input  logic [7:0]         sample_class,
+  input  logic [3:0]         sample_confidence,
   input  logic [7:0]         cap,
   output logic [62:0]        new_word,
   output logic               halved,
-  output logic               count_saturated
+  output logic               counts_halved
 );
 
   // WORD FIELDS
@@ -81,27 +82,43 @@
   assign weakest[1] = !weakest[0] && (old_count[1] <= old_count[2]);
   assign weakest[2] = !weakest[0] && !weakest[1];
 
+  // COUNT SUMS
+  // Both sums of every entry are formed beside the class compare, so the loop keeps only the choice.
+  // A halved count is at most 15, so adding q to it never passes 31.
+  logic [2:0][5:0] count_sum;
+  logic [2:0][4:0] half_count;
+  logic [2:0][4:0] half_count_sum;
+  logic [2:0]      count_over;
+
+  always_comb begin
+    for (int i = 0; i < 3; i++) begin
+      count_sum[i]      = 6'(old_count[i]) + 6'(sample_confidence);
+      half_count[i]     = {1'b0, old_count[i][4:1]};
+      half_count_sum[i] = half_count[i] + 5'(sample_confidence);
+      count_over[i]     = count_sum[i][5];
+    end
+  end
+
+  assign counts_halved = |(chosen & count_over);
+
   // ENTRY UPDATE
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
+      new_class[i] = old_class[i];
+      if (counts_halved)
+        new_count[i] = chosen[i] ? half_count_sum[i] : half_count[i];
+      else
+        new_count[i] = chosen[i] ? count_sum[i][4:0] : old_count[i];
       if (!any_class_match && weakest[i]) begin
         new_class[i] = sample_class;
-        new_count[i] = 5'd1;
+        new_count[i] = 5'(sample_confidence);
       end
     end
   end
 
-  assign count_saturated = |(chosen & count_full);
-
   assign new_word = {new_sum, new_weight, new_class[0], new_count[0], new_class[1], new_count[1], new_class[2], new_count[2]};
 
 endmodule
--- a/rtl/vfu_lane.sv
+++ b/rtl/vfu_lane.sv
@@ -88,11 +88,13 @@
   assign lane_busy = r1_valid | r2_valid | r3_valid | r4_valid | r5_valid;
 
   // R1 INPUT REGISTER
-  // The confidence field of the update is not used by this revision.
   logic [63:0] r1_update;
+  logic [3:0]  r1_confidence;
 
-  always_ff @(posedge clk)
-    r1_update <= upd_data[67:4];
+  always_ff @(posedge clk) begin
+    r1_update     <= upd_data[67:4];
+    r1_confidence <= upd_data[3:0];
+  end
 
   logic [32:0]        r1_coord;
   logic [10:0]        r1_x;
@@ -140,15 +142,17 @@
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
@@ -234,6 +238,7 @@
   logic signed [7:0]  r3_clamped;
   logic [7:0]         r3_weight;
   logic [7:0]         r3_class;
+  logic [3:0]         r3_confidence;
   logic signed [12:0] r3_product_low;
   logic signed [12:0] r3_product_high;
   logic [4:0]         r3_index;
@@ -244,6 +249,7 @@
     r3_clamped      <= r2_clamped;
     r3_weight       <= r2_weight;
     r3_class        <= r2_class;
+    r3_confidence   <= r2_confidence;
     r3_product_low  <= product_low;
     r3_product_high <= product_high;
   end
@@ -308,6 +314,7 @@
   logic signed [15:0] r4_product_plus;
   logic [7:0]         r4_weight;
   logic [7:0]         r4_class;
+  logic [3:0]         r4_confidence;
   logic [32:0]        r4_coord;
   logic               r4_use_r5;
 
@@ -317,6 +324,7 @@
     r4_product_plus <= product_plus;
     r4_weight       <= r3_weight;
     r4_class        <= r3_class;
+    r4_confidence   <= r3_confidence;
     r4_coord        <= r3_coord;
   end
 
@@ -331,20 +339,21 @@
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
+    .old_word         (fuse_input),
+    .product          (r4_product),
+    .product_plus     (r4_product_plus),
+    .sample_weight    (r4_weight),
+    .sample_class     (r4_class),
+    .sample_confidence(r4_confidence),
+    .cap              (cap),
+    .new_word         (fused_word),
+    .halved           (fuse_halved),
+    .counts_halved    (fuse_counts_halved)
   );
 
   logic        r5_halved;
@@ -361,7 +370,7 @@
     r5_index         <= r4_index;
     r5_offset        <= r4_offset;
     miss_event       <= r4_valid && !r4_hit && !reset;
-    saturation_event <= r4_valid && r4_hit && (fuse_halved || fuse_count_saturated) && !reset;
+    saturation_event <= r4_valid && r4_hit && (fuse_halved || fuse_counts_halved) && !reset;
     for (int b = 0; b < 4; b++)
       r5_write_bank[b] <= r4_valid && r4_hit && !reset && (r4_offset[1:0] == b[1:0]);
   end
@@ -372,6 +381,8 @@
   logic [2:0][4:0] fused_count;
   logic [7:0]      top_class;
   logic [4:0]      top_count;
+  logic [7:0]      runner_up_class;
+  logic [4:0]      runner_up_count;
   logic [6:0]      count_total;
   logic [23:0]     confidence_scale;
 
@@ -388,16 +399,38 @@
   assign fused_count[2] = r5_word[4:0];
 
   // The largest count wins, and ties go to the lower entry, so an empty word reports entry 0.
+  // The runner-up is the larger of the other two by the same rule, entry 1 in an empty word.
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
 
@@ -412,6 +445,8 @@
   logic [23:0] r6_confidence_scale;
   logic [4:0]  r6_top_count;
   logic [7:0]  r6_top_class;
+  logic [4:0]  r6_runner_up_count;
+  logic [7:0]  r6_runner_up_class;
   logic        r6_halved;
   logic [32:0] r6_coord;
 
@@ -421,6 +456,8 @@
     r6_confidence_scale <= confidence_scale;
     r6_top_count        <= top_count;
     r6_top_class        <= top_class;
+    r6_runner_up_count  <= runner_up_count;
+    r6_runner_up_class  <= runner_up_class;
     r6_halved           <= r5_halved;
     r6_coord            <= r5_coord;
   end
@@ -438,6 +475,8 @@
   logic [3:0][22:0]   distance_part;
   logic [26:0]        confidence_low;
   logic [25:0]        confidence_high;
+  logic [26:0]        runner_up_low;
+  logic [25:0]        runner_up_high;
 
   assign fused_sum       = r6_word[62:47];
   assign reciprocal_wide = {3'b000, r6_reciprocal};
@@ -449,12 +488,17 @@
 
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
@@ -466,6 +510,9 @@
     r7_confidence_low  <= confidence_low;
     r7_confidence_high <= confidence_high;
     r7_top_class       <= r6_top_class;
+    r7_runner_up_low   <= runner_up_low;
+    r7_runner_up_high  <= runner_up_high;
+    r7_runner_up_class <= r6_runner_up_class;
     r7_halved          <= r6_halved;
     r7_offset          <= r6_offset;
     r7_coord           <= r6_coord;
@@ -478,6 +525,7 @@
   logic [3:0][36:0]        part;
   logic signed [36:0]      distance_scaled;
   logic [28:0]             confidence_scaled;
+  logic [28:0]             runner_up_scaled;
 
   always_comb begin
     for (int i = 0; i < 4; i++)
@@ -486,24 +534,29 @@
 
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
@@ -511,7 +564,7 @@
 
   // R9 SATURATION AND PACKING
   logic [17:0] distance;
-  logic [79:0] record;
+  logic [95:0] record;
 
   always_comb begin
     if (r8_distance > 27'sd131071)
@@ -524,16 +577,16 @@
 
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
@@ -551,6 +604,6 @@
   end
 
   assign out_valid = r11_valid;
-  assign out_data  = {r11_record, 16'd0};
+  assign out_data  = r11_record;
 
 endmodule
