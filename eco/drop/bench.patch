diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -55,7 +55,7 @@
     "seconds": 40,
     "plusargs": [
       "+test=workload",
-      "+test=directed",
+      "+test=directed,drop_counts,drop_entries,drop_events",
       "+test=fusion +seed=1",
       "+test=fill +seed=2",
       "+test=ring +seed=3",
diff -ruN a/tb/vfu_model.sv b/tb/vfu_model.sv
--- a/tb/vfu_model.sv
+++ b/tb/vfu_model.sv
@@ -81,6 +81,7 @@
   typedef struct {
     bit [63:0] word;
     bit halved;
+    bit counts_halved;
     bit saturated;
     record_t record;
   } fusion_t;
@@ -177,12 +178,36 @@
     return best;
   endfunction
 
-  function automatic int top_confidence(voxel_t v);
+  function automatic int entry_confidence(voxel_t v, int entry);
     int total;
     total = v.count[0] + v.count[1] + v.count[2];
     if (total == 0)
       return 0;
-    return int'((longint'(v.count[top_entry(v)]) * confidence_reciprocal(total) + 32768) >> 16);
+    return int'((longint'(v.count[entry]) * confidence_reciprocal(total) + 32768) >> 16);
+  endfunction
+
+  function automatic int top_confidence(voxel_t v);
+    return entry_confidence(v, top_entry(v));
+  endfunction
+
+  // Larger count of the two entries other than the top, ties to the lower-numbered
+  function automatic int runner_up_entry(voxel_t v);
+    int top;
+    int best;
+    top = top_entry(v);
+    best = -1;
+    for (int i = 0; i < 3; i++)
+      if (i != top && (best < 0 || v.count[i] > v.count[best]))
+        best = i;
+    return best;
+  endfunction
+
+  function automatic bit [15:0] runner_up_field(voxel_t v);
+    int runner;
+    runner = runner_up_entry(v);
+    if (v.count[runner] == 0)
+      return 16'd0;
+    return {8'(v.label[runner]), 8'(entry_confidence(v, runner))};
   endfunction
 
   function automatic record_t miss_record(update_t u);
@@ -195,7 +220,7 @@
   endfunction
 
   // FUSION
-  function automatic fusion_t fuse(bit [63:0] old_word, update_t u, int band, int cap);
+  function automatic fusion_t fuse(bit [63:0] old_word, update_t u, int band, int cap, int revision = 1);
     fusion_t f;
     voxel_t v;
     int clamped;
@@ -206,6 +231,7 @@
 
     v = unpack_voxel(old_word);
     f.halved = 0;
+    f.counts_halved = 0;
     f.saturated = 0;
 
     clamped = int'($signed(u.distance));
@@ -233,18 +259,34 @@
     for (int i = 2; i >= 0; i--)
       if (v.label[i] == int'(u.label) && v.count[i] > 0)
         match = i;
-    if (match >= 0) begin
-      if (v.count[match] == 31)
-        f.saturated = 1;
-      else
-        v.count[match]++;
-    end else begin
-      weakest = 0;
-      for (int i = 1; i < 3; i++)
-        if (v.count[i] < v.count[weakest])
-          weakest = i;
-      v.label[weakest] = int'(u.label);
-      v.count[weakest] = 1;
+    weakest = 0;
+    for (int i = 1; i < 3; i++)
+      if (v.count[i] < v.count[weakest])
+        weakest = i;
+    if (revision == 1) begin
+      if (match >= 0) begin
+        if (v.count[match] == 31)
+          f.saturated = 1;
+        else
+          v.count[match]++;
+      end else begin
+        v.label[weakest] = int'(u.label);
+        v.count[weakest] = 1;
+      end
+    end else if (u.confidence > 0) begin
+      // revision 2 counts by confidence, and a count about to pass 31 halves all three first
+      if (match >= 0) begin
+        if (v.count[match] + int'(u.confidence) > 31) begin
+          f.counts_halved = 1;
+          f.saturated = 1;
+          for (int i = 0; i < 3; i++)
+            v.count[i] = v.count[i] / 2;
+        end
+        v.count[match] += int'(u.confidence);
+      end else begin
+        v.label[weakest] = int'(u.label);
+        v.count[weakest] = int'(u.confidence);
+      end
     end
     if (f.halved)
       f.saturated = 1;
@@ -258,6 +300,8 @@
     f.record.top_class = 8'(v.label[top_entry(v)]);
     f.record.top_confidence = 8'(top_confidence(v));
     f.record.halved = f.halved;
+    if (revision == 2)
+      f.record.reserved = runner_up_field(v);
     return f;
   endfunction
 
@@ -304,6 +348,33 @@
     f = fuse(word, u, 127, 255);
     if (f.word[13:6] != 8'd11 || f.word[5:1] != 5'd1 || f.record.top_class != 8'd5) failures++;
     if (f.record.top_confidence != 8'd109) failures++;
+
+    // revision 2: the same word with confidence 6 puts (11, 6) into entry 2, which
+    // becomes the top, and entry 0 wins the tie for runner-up
+    u.confidence = 4'd6;
+    f = fuse(word, u, 127, 255, 2);
+    if (f.word[13:6] != 8'd11 || f.word[5:1] != 5'd6 || f.word[31:27] != 5'd3 || f.word[18:14] != 5'd3) failures++;
+    if (f.record.top_class != 8'd11 || f.record.top_confidence != 8'd128 || f.record.reserved != 16'h0540) failures++;
+    if (f.saturated) failures++;
+
+    // revision 2: counts 17, 4, 1 and a match on entry 0 at confidence 15 halve to
+    // 8, 2, 0 before the match adds 15, and entry 2 keeps its class
+    word = '0;
+    word[39:32] = 8'd5; word[31:27] = 5'd17;
+    word[26:19] = 8'd7; word[18:14] = 5'd4;
+    word[13:6] = 8'd9; word[5:1] = 5'd1;
+    u.label = 8'd5;
+    u.confidence = 4'd15;
+    u.weight = 8'd0;
+    f = fuse(word, u, 127, 255, 2);
+    if (f.word[39:1] != {8'd5, 5'd23, 8'd7, 5'd2, 8'd9, 5'd0}) failures++;
+    if (f.record.top_confidence != 8'd235 || f.record.reserved != 16'h0714 || !f.saturated || f.halved) failures++;
+
+    // revision 2: confidence 0 leaves every entry as it was
+    u.confidence = 4'd0;
+    u.label = 8'd12;
+    f = fuse(word, u, 127, 255, 2);
+    if (f.word[39:1] != word[39:1] || f.saturated) failures++;
     return failures;
   endfunction
 
@@ -325,7 +396,7 @@
   endclass
 
   // REFERENCE MODEL
-  class vfu_model;
+  class vfu_model #(int REVISION = 1);
 
     // Brick tables and payload, with what the testbench knows of them
     bit brick_valid[LANES][BRICKS];
@@ -439,7 +510,7 @@
       end else begin
         out.fresh = 1;
         case (address)
-          ADDR_ID: out.data = {16'h5646, 8'h01, 4'(LANES), 2'b00, node_id};
+          ADDR_ID: out.data = {16'h5646, 8'(REVISION), 4'(LANES), 2'b00, node_id};
           ADDR_CONTROL: out.data = control_value();
           ADDR_BAND: out.data = 32'(ring_band);
           ADDR_CAP: out.data = 32'(ring_cap);
@@ -644,7 +715,7 @@
       index = int'(brick_index(update_coord(u)));
       offset = int'(u.offset);
       known = payload_known[lane][index][offset];
-      f = fuse(payload[lane][index][offset], u, band, cap);
+      f = fuse(payload[lane][index][offset], u, band, cap, REVISION);
       return f;
     endfunction
 
diff -ruN a/tb/vfu_tb.sv b/tb/vfu_tb.sv
--- a/tb/vfu_tb.sv
+++ b/tb/vfu_tb.sv
@@ -1,6 +1,8 @@
 `timescale 1ns/1ps
 
-module vfu_tb;
+module vfu_tb #(
+  parameter int REVISION = 2
+);
   import vfu_model_pkg::*;
 
   localparam real RING_PERIOD_NS = 10.0;
@@ -73,7 +75,7 @@
   );
 
   // BENCH STATE
-  vfu_model model;
+  vfu_model #(REVISION) model;
   int run_time_zero;
   string test_name;
   int seed;
@@ -188,9 +190,14 @@
   longint ring_release_edge;
   bit fresh_early[COUNTERS];
 
-  // Records kept for hand-computed checks
+  // Records, drained beats and ring frames kept for hand-computed checks
   bit capture_on[LANES];
   record_t captured[LANES][$];
+  bit drain_capture_on;
+  bit [63:0] drain_captured[$];
+  bit ring_capture_on;
+  frame_t ring_captured[$];
+  int fixed_confidence;         // below 0 for a random confidence
 
   // Figures
   longint latency_min;
@@ -200,6 +207,8 @@
   longint stretch_end;
   longint stretch_records;
   longint halved_records;
+  longint count_halved_records;
+  longint runner_up_records;
   longint miss_records;
 
   // RANDOM NUMBERS
@@ -237,6 +246,8 @@
     $display("cycles %0d, records %0d, misses %0d, halved %0d, fill beats %0d, drain beats %0d, outcomes set by commands %0d",
              cycle, records_seen, miss_records, halved_records, fill_beats_taken, drain_beats_seen,
              model.free_outcomes);
+    if (REVISION == 2)
+      $display("count halvings %0d, records with a runner-up %0d", count_halved_records, runner_up_records);
     if (latency_max >= 0)
       $display("FIGURE latency_cycles %0d", latency_max);
     if (latency_min != latency_max)
@@ -576,9 +587,9 @@
       end
     end
     if (!matched) begin
-      fail($sformatf("lane %0d record %s, expected %s (band %0d cap %0d, update d %0d w %0d k %0d, sampled %0d)",
+      fail($sformatf("lane %0d record %s, expected %s (band %0d cap %0d, update d %0d w %0d k %0d q %0d, sampled %0d)",
                      lane, show_record(r), show_record(expected.record), options[first].band, options[first].cap,
-                     $signed(u.distance), u.weight, u.label, entry.sample));
+                     $signed(u.distance), u.weight, u.label, u.confidence, entry.sample));
       chosen = expected;
     end
     if (verbose && count > 1)
@@ -605,6 +616,10 @@
                        stored.weight));
     end
 
+    if (chosen.counts_halved)
+      count_halved_records++;
+    if (r.reserved != 0)
+      runner_up_records++;
     model.store_hit(lane, u, chosen);
     if (chosen.saturated)
       model.count_event(LANES + lane, entry.sample, 1);
@@ -853,6 +868,8 @@
       drain_seen.push_back(drain_data);
       drain_seen_cycle.push_back(cycle + 1);
       drain_beats_seen++;
+      if (drain_capture_on)
+        drain_captured.push_back(drain_data);
     end
   endfunction
 
@@ -1044,6 +1061,8 @@
       expected.fresh = 1'b0;
     if (out !== expected)
       fail($sformatf("ring frame %h out, expected %h (in %h)", out, expected, e.in));
+    if (ring_capture_on && e.in.node == model.node_id && !e.in.done)
+      ring_captured.push_back(out);
   endfunction
 
   function automatic void ring_reset_onset();
@@ -1251,6 +1270,8 @@
     u.weight = 8'(weight);
     u.label = 8'(label);
     u.confidence = 4'(rand32());
+    if (fixed_confidence >= 0)
+      u.confidence = 4'(fixed_confidence);
     return u;
   endfunction
 
@@ -1409,6 +1430,8 @@
     stretch_end = NEVER / 2;
     stretch_records = 0;
     halved_records = 0;
+    count_halved_records = 0;
+    runner_up_records = 0;
     miss_records = 0;
     fill_valid_driven = 0;
     fill_ready_seen = 0;
@@ -1419,6 +1442,9 @@
     drain_stall_beat = -1;
     drain_stall_left = 0;
     drain_beats_seen = 0;
+    drain_capture_on = 0;
+    ring_capture_on = 0;
+    fixed_confidence = -1;
     ring_driven_valid = 0;
     background_reads = 0;
     hit_percent = 80;
diff -ruN a/tb/vfu_tb_tests.svh b/tb/vfu_tb_tests.svh
--- a/tb/vfu_tb_tests.svh
+++ b/tb/vfu_tb_tests.svh
@@ -117,6 +117,10 @@
     coord_c = random_coord(4);
     install(2, coord_c, 1);
     settle();
+
+    // The counts checked by hand here and in the class cases rise in steps of 1,
+    // which confidence 1 gives in both revisions.
+    fixed_confidence = 1;
     capture(2);
     send_update(2, make_update(coord_c, 5, 50, 0, 3));
     send_idle(2, 3);
@@ -138,6 +142,7 @@
     end else begin
       fail($sformatf("DR-9 gave %0d records", captured[2].size()));
     end
+    fixed_confidence = -1;
 
     // constant samples keep their distance through halving
     caps[0] = 10;
@@ -207,7 +212,7 @@
                        captured[1].size()));
       end else begin
         for (int i = 0; i < times(12); i++)
-          if (near_records[i][62:16] != captured[1][i][62:16])
+          if (near_records[i][62:0] != captured[1][i][62:0])
             fail($sformatf("distance %0d update %0d: %s against far apart %s", distance, i,
                            show_record(near_records[i]), show_record(captured[1][i])));
       end
@@ -327,11 +332,13 @@
       top_classes = '{5, 7, 5, 5, 9, 7, 5, 8};
       install_words(3, 6, coord, words);
       settle();
+      fixed_confidence = 1;
       capture(3);
       for (int offset = 0; offset < times(8); offset++)
         send_update(3, make_update(coord, offset, 10, 1, labels[offset]));
       wait_directed();
       release_capture(3);
+      fixed_confidence = -1;
       if (captured[3].size() == 8) begin
         for (int offset = 0; offset < times(8); offset++)
           expect_field($sformatf("offset %0d top class", offset), captured[3][offset].top_class, top_classes[offset]);
@@ -959,8 +966,300 @@
     settle();
   endtask
 
-  task automatic run_test();
-    case (test_name)
+  // REVISION 2 CHAINS
+  // One update of a chain on one voxel, and the fields that its record must carry
+  typedef struct {
+    bit hit;
+    int weight;
+    int label;
+    int confidence;
+    int new_weight;
+    bit halved;
+    int top_class;
+    int top_confidence;
+    int runner_class;
+    int runner_confidence;
+  } step_t;
+
+  step_t chain[$];
+
+  function automatic void hit_step(int weight, int label, int confidence, int new_weight, bit halved, int top_class,
+                                   int top_confidence, int runner_class, int runner_confidence);
+    step_t s;
+    s.hit = 1;
+    s.weight = weight;
+    s.label = label;
+    s.confidence = confidence;
+    s.new_weight = new_weight;
+    s.halved = halved;
+    s.top_class = top_class;
+    s.top_confidence = top_confidence;
+    s.runner_class = runner_class;
+    s.runner_confidence = runner_confidence;
+    chain.push_back(s);
+  endfunction
+
+  // An update of another brick at the same index and offset
+  function automatic void miss_step(int label, int confidence);
+    step_t s;
+    s = '{default: 0};
+    s.label = label;
+    s.confidence = confidence;
+    chain.push_back(s);
+  endfunction
+
+  task automatic clear_counters(int lane);
+    ring_write(ADDR_SAT + 8'(lane), rand32());
+    ring_write(ADDR_MISS + 8'(lane), rand32());
+    ring_flush();
+    wait_ring_cycles(14);
+  endtask
+
+  // One read, and the frame that the node returned for it
+  task automatic read_register(bit [7:0] address, output frame_t frame);
+    ring_captured.delete();
+    ring_capture_on = 1;
+    ring_read(address);
+    ring_flush();
+    wait_ring_cycles(2);
+    ring_capture_on = 0;
+    if (ring_captured.size() != 1) begin
+      fail($sformatf("read of %h gave %0d frames", address, ring_captured.size()));
+      frame = '0;
+    end else begin
+      frame = ring_captured[0];
+    end
+  endtask
+
+  // The chain runs from the same start word on voxels 0 to 4 of one brick, with the
+  // updates of voxel N spaced by the Nth spacing, so that every spacing must give the
+  // same records and the same stored word. With events at 0 or more, SAT_L and MISS_L
+  // of the lane are cleared before each spacing and read exactly after it.
+  task automatic run_chain(string name, int lane, int index, bit [63:0] start, bit [63:0] final_word, int events);
+    int spacings[5];
+    int misses;
+    bit [32:0] coord;
+    bit [32:0] other;
+    bit [63:0] words[8];
+    frame_t frame;
+    spacings = '{1, 2, 3, 4, 14};
+    coord = random_coord(index);
+    other = random_coord(index);
+    while (other == coord)
+      other = random_coord(index);
+    for (int offset = 0; offset < times(8); offset++)
+      words[offset] = start;
+    install_words(lane, index, coord, words);
+    settle();
+    misses = 0;
+    for (int i = 0; i < chain.size(); i++)
+      misses += int'(!chain[i].hit);
+
+    for (int pass = 0; pass < times(5); pass++) begin
+      string where;
+      if (events >= 0)
+        clear_counters(lane);
+      capture(lane);
+      for (int i = 0; i < chain.size(); i++) begin
+        update_t u;
+        u = make_update(chain[i].hit ? coord : other, pass, 0, chain[i].weight, chain[i].label);
+        u.confidence = 4'(chain[i].confidence);
+        send_update(lane, u);
+        send_idle(lane, spacings[pass] - 1);
+      end
+      wait_directed();
+      release_capture(lane);
+      if (captured[lane].size() != chain.size()) begin
+        fail($sformatf("%s at spacing %0d gave %0d records", name, spacings[pass], captured[lane].size()));
+        continue;
+      end
+      for (int i = 0; i < chain.size(); i++) begin
+        record_t r;
+        r = captured[lane][i];
+        where = $sformatf("%s, spacing %0d, update %0d:", name, spacings[pass], i);
+        expect_field({where, " miss"}, r.miss, !chain[i].hit);
+        expect_field({where, " distance"}, $signed(r.distance), 0);
+        expect_field({where, " weight"}, r.weight, chain[i].new_weight);
+        expect_field({where, " halved"}, r.halved, chain[i].halved);
+        expect_field({where, " top class"}, r.top_class, chain[i].top_class);
+        expect_field({where, " top confidence"}, r.top_confidence, chain[i].top_confidence);
+        expect_field({where, " runner-up class"}, r.reserved[15:8], chain[i].runner_class);
+        expect_field({where, " runner-up confidence"}, r.reserved[7:0], chain[i].runner_confidence);
+      end
+      if (events >= 0) begin
+        wait_ring_cycles(70);
+        where = $sformatf("%s, spacing %0d:", name, spacings[pass]);
+        read_register(ADDR_SAT + 8'(lane), frame);
+        expect_field({where, " SAT_L fresh"}, frame.fresh, 1);
+        expect_field({where, " SAT_L"}, frame.data, events);
+        read_register(ADDR_MISS + 8'(lane), frame);
+        expect_field({where, " MISS_L"}, frame.data, misses);
+      end
+    end
+
+    drain_captured.delete();
+    drain_capture_on = 1;
+    evict(lane, index);
+    settle();
+    drain_capture_on = 0;
+    if (drain_captured.size() != 9) begin
+      fail($sformatf("%s drained %0d beats", name, drain_captured.size()));
+    end else begin
+      for (int offset = 0; offset < times(8); offset++)
+        if (drain_captured[1 + offset] !== ((offset < 5) ? final_word : start))
+          fail($sformatf("%s voxel %0d drained %h, expected %h", name, offset, drain_captured[1 + offset],
+                         (offset < 5) ? final_word : start));
+    end
+  endtask
+
+  // Word with no distance sum, weight weight and the three entries
+  function automatic bit [63:0] counts_word(int weight, int label0, int count0, int label1, int count1, int label2,
+                                            int count2);
+    return entries_word(0, weight, label0, count0, label1, count1, label2, count2);
+  endfunction
+
+  task automatic chain_count_halvings(int lane, int events);
+    // three halvings in a row, 31 reached exactly, q = 0 at 31, then 31 passed by one
+    chain.delete();
+    hit_step(0, 5, 15, 0, 0, 5, 235, 7, 20);
+    hit_step(0, 5, 15, 0, 0, 5, 246, 7, 9);
+    hit_step(0, 5, 15, 0, 0, 5, 255, 0, 0);
+    hit_step(0, 5, 3, 0, 0, 5, 255, 0, 0);
+    hit_step(0, 5, 0, 0, 0, 5, 255, 0, 0);
+    hit_step(0, 5, 1, 0, 0, 5, 255, 0, 0);
+    // class 7 kept its field at count 0, so it is replaced rather than matched
+    hit_step(0, 7, 15, 0, 0, 5, 132, 7, 123);
+    hit_step(0, 7, 15, 0, 0, 7, 166, 5, 89);
+    hit_step(0, 7, 2, 0, 0, 7, 173, 5, 82);
+    run_chain("count halvings", lane, 3 + lane, counts_word(0, 5, 17, 7, 4, 9, 1), counts_word(0, 5, 8, 7, 17, 9, 0),
+              events);
+  endtask
+
+  task automatic chain_joint_halvings(int lane, int events);
+    // cap 100: both halvings, counts alone, both, weight alone, neither, counts alone
+    chain.delete();
+    hit_step(1, 3, 12, 51, 1, 3, 208, 4, 47);
+    hit_step(0, 4, 15, 51, 0, 3, 134, 4, 121);
+    hit_step(50, 4, 15, 51, 1, 4, 177, 3, 78);
+    hit_step(50, 9, 1, 51, 1, 4, 172, 3, 76);
+    hit_step(0, 3, 15, 51, 0, 3, 127, 4, 123);
+    hit_step(0, 4, 7, 51, 0, 4, 151, 3, 104);
+    run_chain("count and weight halvings", lane, 9 + lane, counts_word(100, 3, 20, 4, 11, 6, 1),
+              counts_word(51, 3, 13, 4, 19, 9, 0), events);
+  endtask
+
+  // COUNT HALVING
+  task automatic test_drop_counts();
+    if (REVISION < 2)
+      fail("drop_counts checks revision 2 rules");
+    configure('1, 127, 100);
+    fill_valid_percent = 100;
+    drain_ready_percent = 100;
+    chain_count_halvings(0, -1);
+    chain_joint_halvings(1, -1);
+  endtask
+
+  // REPLACEMENT, RUNNER-UP AND MISSES
+  task automatic test_drop_entries();
+    if (REVISION < 2)
+      fail("drop_entries checks revision 2 rules");
+    configure('1, 127, 100);
+    fill_valid_percent = 100;
+    drain_ready_percent = 100;
+
+    // the weakest entry is replaced, ties to the lowest-numbered, and q = 0 changes nothing
+    chain.delete();
+    hit_step(0, 11, 4, 0, 0, 5, 118, 11, 78);
+    hit_step(0, 12, 2, 0, 0, 5, 128, 11, 85);
+    hit_step(0, 13, 15, 0, 0, 13, 153, 5, 61);
+    hit_step(0, 14, 1, 0, 0, 13, 174, 5, 70);
+    hit_step(0, 15, 0, 0, 0, 13, 174, 5, 70);
+    hit_step(0, 5, 0, 0, 0, 13, 174, 5, 70);
+    hit_step(0, 14, 5, 0, 0, 13, 142, 5, 57);
+    hit_step(0, 16, 9, 0, 0, 13, 128, 16, 77);
+    hit_step(0, 14, 9, 0, 0, 14, 98, 13, 98);
+    hit_step(0, 16, 6, 0, 0, 16, 85, 14, 85);
+    run_chain("replacement and ties", 2, 14, counts_word(0, 5, 6, 7, 3, 9, 3), counts_word(0, 16, 15, 14, 15, 13, 15),
+              -1);
+
+    // From an empty word, q = 0 without a match, then fewer than two non-empty entries
+    // and halvings that empty entries 0 and 2. Entry 0 keeps class 3 at count 0.
+    chain.delete();
+    hit_step(0, 3, 0, 0, 0, 0, 0, 0, 0);
+    hit_step(0, 3, 7, 0, 0, 3, 255, 0, 0);
+    hit_step(0, 4, 7, 0, 0, 3, 127, 4, 127);
+    hit_step(0, 0, 2, 0, 0, 3, 112, 4, 112);
+    hit_step(0, 0, 0, 0, 0, 3, 112, 4, 112);
+    hit_step(0, 4, 15, 0, 0, 4, 181, 3, 58);
+    hit_step(0, 4, 15, 0, 0, 4, 221, 3, 26);
+    hit_step(0, 4, 15, 0, 0, 4, 246, 3, 9);
+    hit_step(0, 4, 15, 0, 0, 4, 255, 0, 0);
+    run_chain("empty entries", 3, 19, counts_word(0, 0, 0, 0, 0, 0, 0), counts_word(0, 3, 0, 4, 29, 0, 0), -1);
+
+    // entry 2 alone, then entries 0 and 1 filled from count 0
+    chain.delete();
+    hit_step(0, 9, 3, 0, 0, 9, 255, 0, 0);
+    hit_step(0, 5, 4, 0, 0, 9, 191, 5, 64);
+    hit_step(0, 7, 0, 0, 0, 9, 191, 5, 64);
+    hit_step(0, 9, 15, 0, 0, 9, 222, 5, 33);
+    hit_step(0, 7, 12, 0, 0, 9, 160, 7, 71);
+    hit_step(0, 5, 15, 0, 0, 9, 119, 5, 84);
+    hit_step(0, 9, 5, 0, 0, 9, 139, 5, 70);
+    run_chain("entry 2 alone", 0, 24, counts_word(0, 5, 0, 7, 0, 9, 9), counts_word(0, 5, 9, 7, 6, 9, 18), -1);
+
+    // misses of another brick at the same index between halvings of the voxel
+    chain.delete();
+    hit_step(0, 5, 9, 0, 0, 5, 194, 7, 61);
+    miss_step(5, 15);
+    hit_step(0, 7, 15, 0, 0, 7, 134, 5, 121);
+    miss_step(7, 15);
+    hit_step(0, 7, 15, 0, 0, 7, 188, 5, 68);
+    miss_step(9, 1);
+    run_chain("misses between hits", 1, 27, counts_word(0, 5, 10, 7, 6, 9, 0), counts_word(0, 5, 9, 7, 25, 9, 0),
+              -1);
+  endtask
+
+  // SATURATION EVENTS AND ID
+  task automatic test_drop_events();
+    frame_t frame;
+    if (REVISION < 2)
+      fail("drop_events checks revision 2 rules");
+    configure('1, 127, 100);
+    fill_valid_percent = 100;
+    drain_ready_percent = 100;
+
+    read_register(ADDR_ID, frame);
+    expect_field("ID", frame.data, 32'h5646_0240 | 32'(model.node_id));
+    expect_field("ID fresh", frame.fresh, 1);
+    expect_field("ID error", frame.error, 0);
+
+    // Count halvings are events, and q = 0 on a count of 31 is none. In the joint chain
+    // both halvings at once count as one event, so four updates of six count.
+    chain_count_halvings(2, 5);
+    chain_joint_halvings(3, 4);
+
+    // misses between hits count in MISS_L alone
+    chain.delete();
+    hit_step(0, 5, 9, 0, 0, 5, 194, 7, 61);
+    miss_step(5, 15);
+    hit_step(0, 7, 15, 0, 0, 7, 134, 5, 121);
+    miss_step(7, 15);
+    hit_step(0, 7, 15, 0, 0, 7, 188, 5, 68);
+    run_chain("events with misses", 0, 30, counts_word(0, 5, 10, 7, 6, 9, 0), counts_word(0, 5, 9, 7, 25, 9, 0), 1);
+
+    // the ID again, read while every lane takes updates
+    install_bricks(2, 0);
+    settle();
+    set_traffic(100);
+    wait_cycles(20);
+    read_register(ADDR_ID, frame);
+    expect_field("ID under traffic", frame.data, 32'h5646_0240 | 32'(model.node_id));
+    set_traffic(0);
+    settle();
+  endtask
+
+  task automatic run_one(string name);
+    case (name)
       "workload": test_workload();
       "directed": test_directed();
       "fusion": test_fusion();
@@ -972,6 +1271,20 @@
       "resets": test_resets();
       "random": test_random();
       "landing": test_landing();
-      default: fail($sformatf("unknown test %s", test_name));
+      "drop_counts": test_drop_counts();
+      "drop_entries": test_drop_entries();
+      "drop_events": test_drop_events();
+      default: fail($sformatf("unknown test %s", name));
     endcase
   endtask
+
+  // A run may name several tests, separated by commas, which run in turn
+  task automatic run_test();
+    int start;
+    start = 0;
+    for (int i = 0; i <= test_name.len(); i++)
+      if (i == test_name.len() || test_name[i] == ",") begin
+        run_one(test_name.substr(start, i - 1));
+        start = i + 1;
+      end
+  endtask
