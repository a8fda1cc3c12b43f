diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -59,11 +59,11 @@
       "+test=fusion +seed=1",
       "+test=fill +seed=2",
       "+test=ring +seed=3",
-      "+test=core_reset +seed=4",
+      "+test=core_reset,freeze_core_reset +seed=4",
       "+test=counter_reset +seed=5",
-      "+test=ring_reset +seed=6",
+      "+test=ring_reset,freeze_ring_reset +seed=6",
       "+test=resets +seed=7",
-      "+test=landing +seed=10",
+      "+test=landing,freeze +seed=10",
       "+test=random +seed=8",
       "+test=random +seed=9"
     ]
diff -ruN a/tb/vfu_model.sv b/tb/vfu_model.sv
--- a/tb/vfu_model.sv
+++ b/tb/vfu_model.sv
@@ -73,6 +73,7 @@
 
   typedef struct {
     bit configured;
+    bit freeze;
     bit [LANES-1:0] enable;
     int band;
     int cap;
@@ -300,7 +301,7 @@
     f.record.top_class = 8'(v.label[top_entry(v)]);
     f.record.top_confidence = 8'(top_confidence(v));
     f.record.halved = f.halved;
-    if (revision == 2)
+    if (revision >= 2)
       f.record.reserved = runner_up_field(v);
     return f;
   endfunction
@@ -412,6 +413,7 @@
     // Ring registers
     bit [LANES-1:0] ring_enable;
     bit ring_configured;
+    bit ring_freeze;              // revision 3
     int ring_band;
     int ring_cap;
     bit [1:0] node_id;
@@ -424,7 +426,8 @@
 
     // Counter history in clk cycles, with the events of one counter in sampling order.
     // A counted event was counted between its sampling edge and its record, LATENCY
-    // later. An event lost in a core reset may have been counted at any time or never.
+    // later. An event lost in a core reset may have been counted at any time or never,
+    // and so may one that met a freeze landing. An event dropped by a freeze is left out.
     longint event_sample[COUNTERS][$];
     int event_counted[COUNTERS][$];
     longint clear_start[COUNTERS][$];
@@ -458,6 +461,7 @@
     function void ring_reset();
       ring_enable = '1;
       ring_configured = 0;
+      ring_freeze = 0;
       ring_band = 127;
       ring_cap = 255;
     endfunction
@@ -474,7 +478,7 @@
     endfunction
 
     function bit [31:0] control_value();
-      return {ring_configured, 27'd0, ring_enable};
+      return {ring_configured, ring_freeze, 26'd0, ring_enable};
     endfunction
 
     // Expected output of one frame, and its effect on the registers. Counter reads
@@ -497,6 +501,7 @@
           ADDR_CONTROL: begin
             ring_enable = in.data[LANES-1:0];
             ring_configured = in.data[31];
+            ring_freeze = (REVISION >= 3) && in.data[30];
           end
           ADDR_BAND: ring_band = (in.data[6:0] == 0) ? 1 : int'(in.data[6:0]);
           ADDR_CAP: ring_cap = (in.data[7:0] == 0) ? 1 : int'(in.data[7:0]);
@@ -530,6 +535,7 @@
     function settings_t ring_settings();
       settings_t s;
       s.configured = ring_configured;
+      s.freeze = ring_freeze;
       s.band = ring_band;
       s.cap = ring_cap;
       s.enable = ring_enable;
diff -ruN a/tb/vfu_tb.sv b/tb/vfu_tb.sv
--- a/tb/vfu_tb.sv
+++ b/tb/vfu_tb.sv
@@ -1,7 +1,7 @@
 `timescale 1ns/1ps
 
 module vfu_tb #(
-  parameter int REVISION = 2
+  parameter int REVISION = 3
 );
   import vfu_model_pkg::*;
 
@@ -13,6 +13,11 @@
   localparam int ENABLE_READ = 0;
   localparam int BAND_READ = 1;
   localparam int CAP_READ = 4;
+  localparam int FREEZE_READ = 5;       // the edge at which the event reaches its counter
+
+  localparam int FREEZE_OFF = 0;
+  localparam int FREEZE_ON = 1;
+  localparam int FREEZE_EITHER = 2;
 
   localparam int JUDGE_NONE = 0;
   localparam int JUDGE_NORMAL = 1;
@@ -116,6 +121,7 @@
   settings_t landing_new;
   longint landing_low;
   longint landing_high;
+  bit freeze_setting;           // freeze bit that configure() writes
 
   // Updates in flight
   typedef struct {
@@ -210,6 +216,8 @@
   longint count_halved_records;
   longint runner_up_records;
   longint miss_records;
+  longint frozen_events;
+  longint open_events;
 
   // RANDOM NUMBERS
   // The bench keeps its own generator, so that every simulator sees the same stimulus.
@@ -246,8 +254,10 @@
     $display("cycles %0d, records %0d, misses %0d, halved %0d, fill beats %0d, drain beats %0d, outcomes set by commands %0d",
              cycle, records_seen, miss_records, halved_records, fill_beats_taken, drain_beats_seen,
              model.free_outcomes);
-    if (REVISION == 2)
+    if (REVISION >= 2)
       $display("count halvings %0d, records with a runner-up %0d", count_halved_records, runner_up_records);
+    if (REVISION >= 3)
+      $display("events dropped by a freeze %0d, events at a freeze landing %0d", frozen_events, open_events);
     if (latency_max >= 0)
       $display("FIGURE latency_cycles %0d", latency_max);
     if (latency_min != latency_max)
@@ -370,6 +380,7 @@
   function automatic settings_t unconfigured();
     settings_t s;
     s.configured = 0;
+    s.freeze = 0;
     s.enable = '1;
     s.band = 127;
     s.cap = 255;
@@ -390,8 +401,8 @@
     landing_low = low;
     landing_high = high;
     if (verbose)
-      $display("cycle %0d: landing of enable %b band %0d cap %0d between %0d and %0d", cycle, next.enable, next.band,
-               next.cap, low, high);
+      $display("cycle %0d: landing of enable %b band %0d cap %0d freeze %0d between %0d and %0d", cycle, next.enable,
+               next.band, next.cap, next.freeze, low, high);
   endfunction
 
   function automatic void settle_landing();
@@ -474,6 +485,31 @@
       fail("configuration landing window became empty");
   endfunction
 
+  // FREEZE
+  // Whether the core's copy of freeze holds at the counter edge of an update sampled
+  // at sample. Near a landing that changes it, either is allowed.
+  function automatic int freeze_state(longint sample);
+    if (!landing_pending)
+      return core_now.freeze ? FREEZE_ON : FREEZE_OFF;
+    if (landing_old.freeze == landing_new.freeze || landing_high <= sample + FREEZE_READ)
+      return landing_new.freeze ? FREEZE_ON : FREEZE_OFF;
+    if (landing_low > sample + FREEZE_READ)
+      return landing_old.freeze ? FREEZE_ON : FREEZE_OFF;
+    return FREEZE_EITHER;
+  endfunction
+
+  function automatic void note_event(int counter, longint sample, bit sure);
+    int state;
+    state = freeze_state(sample);
+    if (state == FREEZE_ON) begin
+      frozen_events++;
+      return;
+    end
+    if (state == FREEZE_EITHER)
+      open_events++;
+    model.count_event(counter, sample, sure && state == FREEZE_OFF);
+  endfunction
+
   // RECORD CHECKING
   // Records leave in order, so each one belongs to the oldest update of its lane with
   // the same coordinate and offset that has not been accounted for yet.
@@ -550,7 +586,7 @@
     if (!dut_hit) begin
       if (r !== miss_record(u))
         fail($sformatf("lane %0d miss record %s, expected %s", lane, show_record(r), show_record(miss_record(u))));
-      model.count_event(lane, entry.sample, 1);
+      note_event(lane, entry.sample, 1);
       return;
     end
 
@@ -622,7 +658,7 @@
       runner_up_records++;
     model.store_hit(lane, u, chosen);
     if (chosen.saturated)
-      model.count_event(LANES + lane, entry.sample, 1);
+      note_event(LANES + lane, entry.sample, 1);
   endfunction
 
   function automatic void process_absent(int lane, pending_t entry);
@@ -656,8 +692,8 @@
   function automatic void lose_update(int lane, pending_t entry);
     retire_history(lane, entry.sample);
     model.forget_voxel(lane, entry.u);
-    model.count_event(lane, entry.sample, 0);
-    model.count_event(LANES + lane, entry.sample, 0);
+    note_event(lane, entry.sample, 0);
+    note_event(LANES + lane, entry.sample, 0);
   endfunction
 
   // DRAIN CHECKING
@@ -1206,16 +1242,20 @@
       @(negedge ring_clk);
   endtask
 
+  task automatic write_control(bit configured, bit freeze, bit [LANES-1:0] enable);
+    ring_write(ADDR_CONTROL, {configured, freeze, 26'd0, enable});
+  endtask
+
   // Software configures with configured at 0 first, so that one copy carries every field
   task automatic configure(bit [LANES-1:0] enable, int band, int cap);
     int saved;
     saved = background_reads;
     background_reads = 0;
     ring_flush();
-    ring_write(ADDR_CONTROL, 32'(enable));
+    write_control(0, freeze_setting, enable);
     ring_write(ADDR_BAND, 32'(band));
     ring_write(ADDR_CAP, 32'(cap));
-    ring_write(ADDR_CONTROL, {1'b1, 27'd0, enable});
+    write_control(1, freeze_setting, enable);
     ring_flush();
     background_reads = saved;
     wait_ring_cycles(13);
@@ -1433,6 +1473,9 @@
     count_halved_records = 0;
     runner_up_records = 0;
     miss_records = 0;
+    frozen_events = 0;
+    open_events = 0;
+    freeze_setting = 0;
     fill_valid_driven = 0;
     fill_ready_seen = 0;
     fill_beats_taken = 0;
diff -ruN a/tb/vfu_tb_tests.svh b/tb/vfu_tb_tests.svh
--- a/tb/vfu_tb_tests.svh
+++ b/tb/vfu_tb_tests.svh
@@ -866,6 +866,8 @@
       pulse_resets(core, ring, 0.15, RESET_MIN_NS);
       release_time = $realtime;
       if (ring) begin
+        // revision 3 runs every other six trials with the freeze set
+        freeze_setting = (REVISION >= 3) && ((trial / 6) % 2 == 1);
         ring_flush();
         configure(4'b1111, 90, 120);
       end
@@ -938,7 +940,10 @@
             install(lane, random_coord(index), chance(20));
           end
         end
-        3, 4: configure(4'(rand_range(0, 15)), rand_range(1, 127), rand_range(1, 255));
+        3, 4: begin
+          freeze_setting = (REVISION >= 3) && chance(40);
+          configure(4'(rand_range(0, 15)), rand_range(1, 127), rand_range(1, 255));
+        end
         5: ring_write(chance(50) ? ADDR_MISS + 8'(rand_range(0, 3)) : ADDR_SAT + 8'(rand_range(0, 3)), rand32());
         6: begin
           @(posedge ring_clk);
@@ -1229,7 +1234,7 @@
     drain_ready_percent = 100;
 
     read_register(ADDR_ID, frame);
-    expect_field("ID", frame.data, 32'h5646_0240 | 32'(model.node_id));
+    expect_field("ID", frame.data, {16'h5646, 8'(REVISION), 8'h40} | 32'(model.node_id));
     expect_field("ID fresh", frame.fresh, 1);
     expect_field("ID error", frame.error, 0);
 
@@ -1253,11 +1258,408 @@
     set_traffic(100);
     wait_cycles(20);
     read_register(ADDR_ID, frame);
-    expect_field("ID under traffic", frame.data, 32'h5646_0240 | 32'(model.node_id));
+    expect_field("ID under traffic", frame.data, {16'h5646, 8'(REVISION), 8'h40} | 32'(model.node_id));
     set_traffic(0);
     settle();
   endtask
 
+  // REVISION 3 FREEZE
+  // Paired traffic: at even steps lanes 0 and 1 miss and lanes 2 and 3 saturate, at odd
+  // steps the other way round. Counters of one group take their events at the same
+  // edges, so a freeze or a resume that lands between two steps moves each group as one.
+  bit group_on;
+  int group_step;
+  bit [32:0] group_hit[LANES];
+  bit [32:0] group_miss[LANES];
+
+  typedef bit [31:0] counters_t[COUNTERS];
+
+  function automatic bit [7:0] counter_address(int counter);
+    return (counter < LANES) ? ADDR_MISS + 8'(counter) : ADDR_SAT + 8'(counter - LANES);
+  endfunction
+
+  function automatic bit even_group(int counter);
+    return (counter < LANES) == (counter % LANES < 2);
+  endfunction
+
+  // At cap 1 a weight of 2 halves every hit, so each hit is a saturation event
+  task automatic push_group_step();
+    for (int lane = 0; lane < times(LANES); lane++) begin
+      bit hit;
+      hit = ((group_step + int'(lane >= 2)) % 2) == 1;
+      send_update(lane, make_update(hit ? group_hit[lane] : group_miss[lane], rand_range(0, 7), rand_range(-127, 127),
+                                    2, rand_range(0, 3)));
+    end
+    group_step++;
+  endtask
+
+  task automatic start_group_traffic();
+    group_on = 1;
+    fork
+      while (group_on) begin
+        while (directed[0].size() < 4)
+          push_group_step();
+        @(negedge clk);
+      end
+    join_none
+  endtask
+
+  task automatic stop_group_traffic();
+    group_on = 0;
+    wait_directed();
+  endtask
+
+  task automatic group_burst(int steps);
+    for (int i = 0; i < times(steps); i++)
+      push_group_step();
+    wait_directed();
+  endtask
+
+  // Cap 1, one fresh brick per lane for the hits and another tag for the misses
+  task automatic prepare_groups();
+    set_traffic(0);
+    background_reads = 0;
+    wait_directed();
+    settle();
+    freeze_setting = 0;
+    configure('1, 127, 1);
+    fill_valid_percent = 100;
+    drain_ready_percent = 100;
+    for (int lane = 0; lane < times(LANES); lane++) begin
+      group_hit[lane] = random_coord(lane * 4 + 1);
+      group_miss[lane] = random_coord(lane * 4 + 2);
+      install(lane, group_hit[lane], 1);
+    end
+    settle();
+    group_step = 0;
+  endtask
+
+  // The last frame is still on its way when ring_flush() returns
+  task automatic ring_drain();
+    ring_flush();
+    wait_ring_cycles(2);
+  endtask
+
+  task automatic clear_all_counters();
+    for (int counter = 0; counter < times(COUNTERS); counter++)
+      ring_write(counter_address(counter), rand32());
+    ring_drain();
+    wait_ring_cycles(14);
+  endtask
+
+  // All eight counters read in eight consecutive frames
+  task automatic read_counters(string where, output counters_t values, input bit fresh_needed = 1);
+    ring_captured.delete();
+    ring_capture_on = 1;
+    for (int counter = 0; counter < times(COUNTERS); counter++)
+      ring_read(counter_address(counter));
+    ring_drain();
+    ring_capture_on = 0;
+    for (int counter = 0; counter < times(COUNTERS); counter++)
+      values[counter] = '0;
+    if (ring_captured.size() != COUNTERS)
+      fail($sformatf("%s: %0d frames for the counter reads", where, ring_captured.size()));
+    foreach (ring_captured[i]) begin
+      if (fresh_needed && !ring_captured[i].fresh)
+        fail($sformatf("%s: counter at %h read fresh 0", where, ring_captured[i].address));
+      values[model.counter_number(ring_captured[i].address)] = ring_captured[i].data;
+    end
+  endtask
+
+  task automatic expect_counters(string where, counters_t seen, counters_t expected);
+    for (int counter = 0; counter < times(COUNTERS); counter++)
+      expect_field($sformatf("%s, counter %0d", where, counter), seen[counter], expected[counter]);
+  endtask
+
+  // Every counter of a group moved by the same amount, and the groups by one event or less apart
+  task automatic expect_group_moves(string where, counters_t moves, bit moved);
+    for (int counter = 0; counter < times(COUNTERS); counter++) begin
+      longint expected;
+      expected = even_group(counter) ? moves[0] : moves[LANES];
+      expect_field($sformatf("%s, move of counter %0d", where, counter), moves[counter], expected);
+    end
+    if (longint'(moves[0]) - longint'(moves[LANES]) > 1 || longint'(moves[LANES]) - longint'(moves[0]) > 1)
+      fail($sformatf("%s: the groups moved by %0d and %0d", where, moves[0], moves[LANES]));
+    if (moved && moves[0] == 0)
+      fail($sformatf("%s: no counter moved", where));
+  endtask
+
+  function automatic counters_t counter_moves(counters_t after, counters_t earlier);
+    counters_t moves;
+    for (int counter = 0; counter < COUNTERS; counter++)
+      moves[counter] = after[counter] - earlier[counter];
+    return moves;
+  endfunction
+
+  // SNAPSHOT, CLEAR AND RESUME
+  task automatic test_freeze();
+    counters_t zero;
+    counters_t exact;
+    counters_t earlier;
+    counters_t after;
+    counters_t snapshot;
+    frame_t frame;
+    if (REVISION < 3)
+      fail("freeze checks revision 3 rules");
+    prepare_groups();
+    for (int counter = 0; counter < times(COUNTERS); counter++)
+      zero[counter] = 0;
+
+    read_register(ADDR_ID, frame);
+    expect_field("ID", frame.data, {16'h5646, 8'h03, 8'h40} | 32'(model.node_id));
+
+    // quiet freeze: 12 events of each counter before it, 20 during it, 7 after it
+    clear_all_counters();
+    group_burst(24);
+    wait_ring_cycles(70);
+    for (int counter = 0; counter < times(COUNTERS); counter++)
+      exact[counter] = 12;
+    read_counters("before a quiet freeze", after);
+    expect_counters("before a quiet freeze", after, exact);
+    write_control(1, 1, '1);
+    ring_drain();
+    read_register(ADDR_CONTROL, frame);
+    expect_field("CONTROL with freeze", frame.data, 32'hC000_000F);
+    wait_ring_cycles(14);
+    group_burst(40);
+    wait_ring_cycles(70);
+    read_counters("during a quiet freeze", after);
+    expect_counters("during a quiet freeze", after, exact);
+    write_control(1, 0, '1);
+    ring_drain();
+    wait_ring_cycles(14);
+    group_burst(14);
+    wait_ring_cycles(70);
+    for (int counter = 0; counter < times(COUNTERS); counter++)
+      exact[counter] = 19;
+    read_counters("after a quiet freeze", after);
+    expect_counters("after a quiet freeze", after, exact);
+
+    // Freeze in mid-traffic. A write with configured at 0 does not reach the core, so
+    // the counters still count after it.
+    clear_all_counters();
+    start_group_traffic();
+    wait_ring_cycles(20);
+    write_control(0, 1, '1);
+    ring_drain();
+    wait_ring_cycles(20);
+    read_counters("after an unconfigured freeze", earlier);
+    wait_ring_cycles(70);
+    read_counters("later after an unconfigured freeze", after);
+    for (int counter = 0; counter < times(COUNTERS); counter++)
+      if (after[counter] <= earlier[counter])
+        fail($sformatf("counter %0d stopped at %0d after a freeze written unconfigured", counter, after[counter]));
+    write_control(1, 1, '1);
+    ring_drain();
+    wait_ring_cycles(76);
+    read_counters("snapshot", snapshot);
+    expect_group_moves("snapshot", snapshot, 1);
+    wait_ring_cycles(40);
+    read_counters("second snapshot", after);
+    expect_counters("second snapshot", after, snapshot);
+
+    // setting freeze again while frozen changes nothing
+    write_control(1, 1, '1);
+    ring_drain();
+    wait_ring_cycles(76);
+    read_counters("freeze written twice", after);
+    expect_counters("freeze written twice", after, snapshot);
+
+    // a clear during the freeze gives 0 until the freeze is lifted
+    ring_write(counter_address(1), rand32());
+    ring_write(counter_address(LANES + 2), rand32());
+    ring_drain();
+    wait_ring_cycles(78);
+    earlier = snapshot;
+    earlier[1] = 0;
+    earlier[LANES + 2] = 0;
+    read_counters("clear during the freeze", after);
+    expect_counters("clear during the freeze", after, earlier);
+    wait_ring_cycles(30);
+    read_counters("later after the clear", after);
+    expect_counters("later after the clear", after, earlier);
+
+    // Clears of all eight, in pairs of both groups, so that some clear takes effect
+    // at an edge with an event, which the freeze drops too.
+    for (int lane = 0; lane < times(LANES); lane++) begin
+      ring_write(counter_address(lane), rand32());
+      ring_write(counter_address(LANES + lane), rand32());
+    end
+    ring_drain();
+    wait_ring_cycles(78);
+    read_counters("all cleared during the freeze", after);
+    expect_counters("all cleared during the freeze", after, zero);
+    earlier = zero;
+
+    // Unfreeze in mid-traffic and freeze again. Every counter resumes and stops at the
+    // same edges, cleared ones from 0.
+    write_control(1, 0, '1);
+    ring_drain();
+    wait_ring_cycles(30);
+    write_control(1, 1, '1);
+    ring_drain();
+    wait_ring_cycles(76);
+    read_counters("after the resume", after);
+    expect_group_moves("resume", counter_moves(after, earlier), 1);
+    stop_group_traffic();
+
+    // lifted in quiet, then 3 events of each counter
+    write_control(1, 0, '1);
+    ring_drain();
+    wait_ring_cycles(14);
+    group_burst(6);
+    wait_ring_cycles(70);
+    read_counters("resume in quiet", earlier);
+    for (int counter = 0; counter < times(COUNTERS); counter++)
+      exact[counter] = after[counter] + 3;
+    expect_counters("resume in quiet", earlier, exact);
+  endtask
+
+  // RING RESET ALONE WITH THE FREEZE SET
+  task automatic test_freeze_ring_reset();
+    counters_t snapshot;
+    counters_t after;
+    frame_t frame;
+    int fresh_reads;
+    int stale_reads;
+    if (REVISION < 3)
+      fail("freeze_ring_reset checks revision 3 rules");
+    prepare_groups();
+    clear_all_counters();
+    start_group_traffic();
+    wait_ring_cycles(30);
+    write_control(1, 1, '1);
+    ring_drain();
+    wait_ring_cycles(76);
+    read_counters("before the ring reset", snapshot);
+    expect_group_moves("before the ring reset", snapshot, 1);
+
+    // Reads go on through the reset, so that a frame arrives at the first edge after it.
+    // Each reads fresh 0 until its counter's next copy, and the frozen value from then.
+    for (int trial = 0; trial < times(2); trial++) begin
+      ring_captured.delete();
+      ring_capture_on = 1;
+      for (int i = 0; i < times(120); i++)
+        ring_read(counter_address(i % COUNTERS));
+      wait_ring_cycles(3);
+      @(posedge ring_clk);
+      pulse_resets(0, 1, 0.5 + trial * 3.7, RESET_MIN_NS + trial * 0.9);
+      ring_drain();
+      ring_capture_on = 0;
+      fresh_reads = 0;
+      stale_reads = 0;
+      foreach (ring_captured[i]) begin
+        if (ring_captured[i].fresh) begin
+          fresh_reads++;
+          expect_field($sformatf("read %0d after the ring reset", i), ring_captured[i].data,
+                       snapshot[model.counter_number(ring_captured[i].address)]);
+        end else begin
+          stale_reads++;
+        end
+      end
+      if (fresh_reads == 0 || stale_reads == 0)
+        fail($sformatf("ring reset %0d: %0d fresh and %0d stale reads", trial, fresh_reads, stale_reads));
+      read_register(ADDR_CONTROL, frame);
+      expect_field("CONTROL after the ring reset", frame.data, 32'h0000_000F);
+    end
+
+    // BAND alone and CONTROL with configured at 0 do not reach the core
+    write_control(0, 0, '1);
+    ring_write(ADDR_BAND, 127);
+    ring_drain();
+    wait_ring_cycles(76);
+    read_counters("unconfigured writes after the ring reset", after);
+    expect_counters("unconfigured writes after the ring reset", after, snapshot);
+
+    // counting resumes with a configured copy that clears freeze, up to the next freeze
+    configure('1, 127, 1);
+    wait_ring_cycles(20);
+    write_control(1, 1, '1);
+    ring_drain();
+    wait_ring_cycles(76);
+    read_counters("configured after the ring reset", after);
+    expect_group_moves("configured after the ring reset", counter_moves(after, snapshot), 1);
+    stop_group_traffic();
+    freeze_setting = 0;
+    configure('1, 127, 255);
+  endtask
+
+  // CORE RESET ALONE WITH THE FREEZE SET
+  // The counters restart from 0 and count until the next copy freezes them again. The
+  // core is unconfigured until then, so every update misses, on every lane at every edge.
+  task automatic test_freeze_core_reset();
+    counters_t snapshot;
+    counters_t after;
+    counters_t later;
+    if (REVISION < 3)
+      fail("freeze_core_reset checks revision 3 rules");
+    prepare_groups();
+    clear_all_counters();
+    start_group_traffic();
+    wait_ring_cycles(30);
+    write_control(1, 1, '1);
+    ring_drain();
+    wait_ring_cycles(76);
+    read_counters("before the core reset", snapshot);
+    expect_group_moves("before the core reset", snapshot, 1);
+
+    for (int trial = 0; trial < times(3); trial++) begin
+      string where;
+      where = $sformatf("core reset %0d", trial);
+      @(posedge ring_clk);
+      pulse_resets(1, 0, 0.3 + trial * 2.9, RESET_MIN_NS + trial * 1.1);
+      wait_ring_cycles(78);
+      read_counters(where, after);
+      for (int lane = 0; lane < times(LANES); lane++) begin
+        expect_field({where, ", miss counter against lane 0"}, after[lane], after[0]);
+        expect_field({where, ", saturation counter"}, after[LANES + lane], 0);
+      end
+      if (after[0] >= snapshot[0])
+        fail($sformatf("%s: miss counter at %0d, frozen at %0d before", where, after[0], snapshot[0]));
+      $display("%s: %0d misses per lane counted before the freeze landed again", where, after[0]);
+      wait_ring_cycles(30);
+      read_counters({where, ", later"}, later);
+      expect_counters({where, ", later"}, later, after);
+    end
+
+    // counting resumes with a copy that clears freeze
+    stop_group_traffic();
+    configure('1, 127, 1);
+    group_burst(10);
+    wait_ring_cycles(70);
+    read_counters("after the freeze is lifted", later);
+    for (int lane = 0; lane < times(LANES); lane++)
+      expect_field("miss counter after the freeze is lifted", later[lane], after[lane] + 10);
+
+    // With configured at 0 in the ring no copy follows the reset, so the core counts
+    // from 0 with its copy of freeze cleared. Both resets together do the same.
+    for (int trial = 0; trial < times(2); trial++) begin
+      string where;
+      where = (trial == 0) ? "core reset, ring unconfigured" : "both resets";
+      configure('1, 127, 1);
+      write_control(1, 1, '1);
+      ring_drain();
+      wait_ring_cycles(14);
+      write_control(0, 1, '1);
+      ring_drain();
+      start_group_traffic();
+      wait_ring_cycles(20);
+      @(posedge ring_clk);
+      pulse_resets(1, trial == 1, 0.7, RESET_MIN_NS);
+      wait_ring_cycles(78);
+      read_counters(where, after);
+      wait_ring_cycles(70);
+      read_counters({where, ", later"}, later);
+      for (int lane = 0; lane < times(LANES); lane++) begin
+        if (later[lane] <= after[lane])
+          fail($sformatf("%s: miss counter %0d stopped at %0d", where, lane, later[lane]));
+        expect_field({where, ", saturation counter"}, later[LANES + lane], 0);
+      end
+      stop_group_traffic();
+    end
+    configure('1, 127, 255);
+  endtask
+
   task automatic run_one(string name);
     case (name)
       "workload": test_workload();
@@ -1274,6 +1676,9 @@
       "drop_counts": test_drop_counts();
       "drop_entries": test_drop_entries();
       "drop_events": test_drop_events();
+      "freeze": test_freeze();
+      "freeze_ring_reset": test_freeze_ring_reset();
+      "freeze_core_reset": test_freeze_core_reset();
       default: fail($sformatf("unknown test %s", name));
     endcase
   endtask
diff -ruN a/tests/cases/freeze_counter_tb.sv b/tests/cases/freeze_counter_tb.sv
--- a/tests/cases/freeze_counter_tb.sv
+++ b/tests/cases/freeze_counter_tb.sv
@@ -0,0 +1,275 @@
+`timescale 1ns/1ps
+
+module freeze_counter_tb;
+  localparam int LANES = 4;
+  localparam int COUNTERS = 2 * LANES;
+  localparam int CONFIG_BITS = 3 * LANES + 17;
+  localparam bit [31:0] FULL = 32'hFFFF_FFFF;
+
+  // DUT PORTS
+  logic clk = 0;
+  logic reset = 1;
+  logic config_req = 0;
+  logic [CONFIG_BITS-1:0] config_hold = '0;
+  logic config_ack_q;
+  logic counter_req_q;
+  logic [34:0] counter_hold_q;
+  logic counter_ack = 0;
+  logic [LANES-1:0] miss_event = '0;
+  logic [LANES-1:0] saturation_event = '0;
+  logic [LANES-1:0] lane_enable;
+  logic [6:0] band;
+  logic [7:0] cap;
+  logic configured;
+
+  vfu_core_regs #(
+    .LANES(LANES)
+  ) dut (
+    .clk(clk),
+    .reset(reset),
+    .config_req(config_req),
+    .config_hold(config_hold),
+    .config_ack_q(config_ack_q),
+    .counter_req_q(counter_req_q),
+    .counter_hold_q(counter_hold_q),
+    .counter_ack(counter_ack),
+    .miss_event(miss_event),
+    .saturation_event(saturation_event),
+    .lane_enable(lane_enable),
+    .band(band),
+    .cap(cap),
+    .configured(configured)
+  );
+
+  always #0.5 clk = !clk;
+
+  // REFERENCE
+  // Counters 0 to 3 are the miss counters of lanes 0 to 3, counters 4 to 7 the
+  // saturation counters. The expected values are worked out at each falling edge for
+  // the rising edge that follows and compared at the next falling edge.
+  bit [31:0] expected[COUNTERS];
+  bit frozen;                       // the core's copy of freeze
+  bit [COUNTERS-1:0] events;        // events driven for the next edge
+  bit hold_due;
+  bit [34:0] hold_expected;
+  int errors = 0;
+  int edges = 0;
+  int frozen_edges = 0;
+  int dropped = 0;
+  int copies_seen = 0;
+
+  function automatic bit [31:0] dut_counter(int counter);
+    return (counter < LANES) ? dut.miss_count_q[counter] : dut.sat_count_q[counter - LANES];
+  endfunction
+
+  function automatic void fail(string message);
+    errors++;
+    if (errors <= 20)
+      $error("edge %0d: %s", edges, message);
+  endfunction
+
+  function automatic void predict();
+    bit [LANES-1:0] clear_miss;
+    bit [LANES-1:0] clear_sat;
+    clear_miss = dut.clear_miss_q;
+    clear_sat = dut.clear_sat_q;
+
+    // counter copy launched at this edge, from the counts before it
+    hold_due = dut.counter_start;
+    if (hold_due) begin
+      int number;
+      number = dut.counter_number_q;
+      hold_expected = {3'(number), expected[number[2] ? LANES + number[1:0] : number[1:0]]};
+    end
+
+    for (int counter = 0; counter < COUNTERS; counter++) begin
+      bit clear;
+      clear = (counter < LANES) ? clear_miss[counter] : clear_sat[counter - LANES];
+      if (events[counter] && frozen)
+        dropped++;
+      if (reset)
+        expected[counter] = 0;
+      else if (clear)
+        expected[counter] = (events[counter] && !frozen) ? 1 : 0;
+      else if (events[counter] && !frozen && expected[counter] != FULL)
+        expected[counter]++;
+    end
+
+    if (reset)
+      frozen = 0;
+    else if (dut.config_take && config_hold[15 + LANES])
+      frozen = config_hold[16 + 3 * LANES];
+    if (frozen)
+      frozen_edges++;
+  endfunction
+
+  function automatic void compare();
+    for (int counter = 0; counter < COUNTERS; counter++)
+      if (dut_counter(counter) !== expected[counter])
+        fail($sformatf("counter %0d is %h, expected %h (freeze %0d)", counter, dut_counter(counter),
+                       expected[counter], frozen));
+    if (dut.freeze_q !== frozen)
+      fail($sformatf("freeze copy is %b, expected %b", dut.freeze_q, frozen));
+    if (hold_due) begin
+      copies_seen++;
+      if (counter_hold_q !== hold_expected)
+        fail($sformatf("counter copy %h, expected %h", counter_hold_q, hold_expected));
+    end
+  endfunction
+
+  // STIMULUS
+  // Every step starts and ends at a falling edge. The ring half answers each counter
+  // request at once.
+  task automatic step(bit [COUNTERS-1:0] next_events);
+    events = next_events;
+    {saturation_event, miss_event} = next_events;
+    predict();
+    @(posedge clk);
+    edges++;
+    @(negedge clk);
+    compare();
+    counter_ack = counter_req_q;
+  endtask
+
+  task automatic run(int count, int percent);
+    repeat (count) begin
+      bit [COUNTERS-1:0] next;
+      for (int counter = 0; counter < COUNTERS; counter++)
+        next[counter] = $urandom_range(99) < percent;
+      step(next);
+    end
+  endtask
+
+  // A configuration copy through the four-phase handshake, with events at every edge
+  task automatic copy(bit with_configured, bit freeze, bit [LANES-1:0] clear_miss, bit [LANES-1:0] clear_sat,
+                      int percent);
+    config_hold = '0;
+    config_hold[7:0] = 8'd200;
+    config_hold[14:8] = 7'd90;
+    config_hold[15 +: LANES] = '1;
+    config_hold[15 + LANES] = with_configured;
+    config_hold[16 + LANES +: LANES] = clear_miss;
+    config_hold[16 + 2 * LANES +: LANES] = clear_sat;
+    config_hold[16 + 3 * LANES] = freeze;
+    config_req = 1;
+    while (config_ack_q !== 1'b1)
+      run(1, percent);
+    config_req = 0;
+    while (config_ack_q !== 1'b0)
+      run(1, percent);
+  endtask
+
+  // Sets a counter in the design and in the reference between two edges
+  task automatic deposit(int counter, bit [31:0] value);
+    if (counter < LANES)
+      dut.miss_count_q[counter] = value;
+    else
+      dut.sat_count_q[counter - LANES] = value;
+    expected[counter] = value;
+  endtask
+
+  task automatic expect_value(string what, int counter, bit [31:0] value);
+    if (dut_counter(counter) !== value)
+      fail($sformatf("%s: counter %0d is %h, expected %h", what, counter, dut_counter(counter), value));
+  endtask
+
+  // SEQUENCE
+  initial begin
+    for (int counter = 0; counter < COUNTERS; counter++)
+      expected[counter] = 0;
+    frozen = 0;
+    events = '0;
+    hold_due = 0;
+    @(negedge clk);
+    repeat (3) step('0);
+    reset = 0;
+    copy(1, 0, '0, '0, 0);
+
+    // freeze and unfreeze at every edge of events, then copies that change nothing
+    run(40, 100);
+    copy(1, 1, '0, '0, 100);
+    run(60, 100);
+    copy(1, 1, '0, '0, 100);
+    run(20, 100);
+    copy(1, 0, '0, '0, 100);
+    run(40, 70);
+    copy(1, 0, '0, '0, 60);
+    copy(0, 1, '0, '0, 100);
+    run(40, 100);
+    for (int counter = 0; counter < COUNTERS; counter++)
+      if (expected[counter] == 0)
+        fail($sformatf("counter %0d never counted", counter));
+
+    // a clear during the freeze holds the counter at 0, and an unconfigured copy does
+    // not lift the freeze
+    copy(1, 1, '0, '0, 100);
+    copy(1, 1, 4'b0101, 4'b1000, 100);
+    run(30, 100);
+    copy(0, 0, 4'b0010, '0, 100);
+    run(30, 100);
+    expect_value("cleared while frozen", 0, 0);
+    expect_value("cleared while frozen", 1, 0);
+    expect_value("cleared while frozen", 7, 0);
+    copy(1, 0, '0, '0, 100);
+    run(30, 100);
+
+    // counters one and two events below the top, and at the top, through a freeze
+    run(4, 0);
+    deposit(0, FULL - 1);
+    deposit(1, FULL);
+    deposit(4, FULL - 1);
+    deposit(5, FULL);
+    deposit(2, FULL - 2);
+    copy(1, 1, '0, '0, 0);
+    run(50, 100);
+    expect_value("frozen below the top", 0, FULL - 1);
+    expect_value("frozen at the top", 1, FULL);
+    expect_value("frozen below the top", 4, FULL - 1);
+    expect_value("frozen at the top", 5, FULL);
+    expect_value("frozen two below the top", 2, FULL - 2);
+    copy(1, 0, '0, '0, 0);
+    step(8'b0001_0001);
+    expect_value("one event after the freeze", 0, FULL);
+    expect_value("one event after the freeze", 4, FULL);
+    run(50, 100);
+    for (int counter = 0; counter < 6; counter++)
+      expect_value("held at the top", counter, (counter == 3) ? expected[3] : FULL);
+    copy(1, 1, '0, '0, 100);
+    run(30, 100);
+    copy(1, 0, '0, '0, 100);
+    run(30, 100);
+    expect_value("at the top after a second freeze", 1, FULL);
+
+    // a core reset clears the copy of freeze, and counting starts again from 0
+    copy(1, 1, '0, '0, 100);
+    run(10, 100);
+    reset = 1;
+    run(3, 100);
+    reset = 0;
+    run(20, 100);
+    for (int counter = 0; counter < COUNTERS; counter++)
+      if (expected[counter] == 0)
+        fail($sformatf("counter %0d did not count after the core reset", counter));
+    copy(1, 1, '0, '0, 100);
+    run(40, 100);
+
+    if (frozen_edges < 200 || dropped < 1000 || copies_seen < 20)
+      fail($sformatf("only %0d frozen edges, %0d dropped events and %0d counter copies", frozen_edges, dropped,
+                     copies_seen));
+    $display("freeze counters: %0d edges, %0d frozen, %0d events dropped, %0d counter copies checked", edges,
+             frozen_edges, dropped, copies_seen);
+    if (errors == 0)
+      $display("PASS freeze counters");
+    else
+      $display("FAIL freeze counters: %0d errors", errors);
+    $finish;
+  end
+
+  initial begin
+    #20000;
+    $error("watchdog");
+    $display("FAIL freeze counters: watchdog");
+    $finish;
+  end
+
+endmodule
