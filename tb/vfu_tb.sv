`timescale 1ns/1ps

module vfu_tb;
  import vfu_model_pkg::*;

  localparam real RING_PERIOD_NS = 10.0;
  localparam real RESET_MIN_NS = 40.0;
  localparam int RING_LATENCY = 0;      // a node launches a frame at the edge that takes it

  // Edges after the sampling edge at which an update reads each configuration field
  localparam int ENABLE_READ = 0;
  localparam int BAND_READ = 1;
  localparam int CAP_READ = 4;

  localparam int JUDGE_NONE = 0;
  localparam int JUDGE_NORMAL = 1;
  localparam int JUDGE_FREE = 2;
  localparam int JUDGE_RESET = 3;

  localparam int SAMPLE_DROP = 0;
  localparam int SAMPLE_FREE = 1;
  localparam int SAMPLE_TAKE = 2;

  // DUT PORTS
  logic clk;
  logic rst_n;
  logic [LANES-1:0] upd_valid;
  logic [68*LANES-1:0] upd_data;
  logic [LANES-1:0] out_valid;
  logic [96*LANES-1:0] out_data;
  logic fill_valid;
  logic [63:0] fill_data;
  logic fill_ready;
  logic drain_valid;
  logic [63:0] drain_data;
  logic drain_ready;
  logic ring_clk;
  logic ring_rst_n;
  logic ring_in_valid;
  logic [47:0] ring_in_data;
  logic ring_out_valid;
  logic [47:0] ring_out_data;
  logic [1:0] ring_node_id;
  logic scan_en;
  logic scan_mode;
  logic [16:0] scan_in;
  logic [16:0] scan_out;

  vfu dut (
    .clk(clk),
    .rst_n(rst_n),
    .upd_valid(upd_valid),
    .upd_data(upd_data),
    .out_valid(out_valid),
    .out_data(out_data),
    .fill_valid(fill_valid),
    .fill_data(fill_data),
    .fill_ready(fill_ready),
    .drain_valid(drain_valid),
    .drain_data(drain_data),
    .drain_ready(drain_ready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ring_node_id(ring_node_id),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // BENCH STATE
  vfu_model model;
  int run_time_zero;
  string test_name;
  int seed;
  real period_ns;
  real ring_offset_ns;
  real watchdog_ns;
  bit [63:0] prng_state;
  int errors;
  bit running;
  bit finished;
  bit verbose;

  longint cycle;
  longint ring_cycle;
  longint ring_edge_cycle;
  longint age_cycles;
  longint landing_cycles;

  // Reset pins as seen at the last edge of each clock
  bit core_pin;
  int core_low_edges;
  int core_high_edges;
  bit core_judging;
  bit core_in_reset;
  longint core_fall_cycle;
  longint core_release_cycle;
  bit ring_pin;
  int ring_low_edges;
  int ring_high_edges;
  bit ring_judging;
  bit ring_in_reset;
  longint ring_release_cycle;

  // Configuration copy in the core and a landing in progress
  settings_t core_now;
  bit landing_pending;
  settings_t landing_old;
  settings_t landing_new;
  longint landing_low;
  longint landing_high;

  // Updates in flight
  typedef struct {
    update_t u;
    longint sample;
    bit optional;
  } pending_t;

  typedef struct {
    bit valid;
    update_t u;
  } slot_t;

  pending_t pending[LANES][$];
  slot_t directed[LANES][$];
  update_t history[LANES][$];
  longint history_cycle[LANES][$];
  bit history_done[LANES][$];
  bit [LANES-1:0] driven_valid;
  update_t driven_update[LANES];

  // Traffic generator
  int traffic_rate[LANES];
  int gap_percent;
  int gap_left[LANES];
  int hit_percent;
  int repeat_percent;
  int weight_mode;
  int distance_mode;
  bit [32:0] live[LANES][$];
  update_t recent[LANES][$];

  // Fill and drain drivers
  bit [63:0] fill_queue[$];
  int fill_valid_percent;
  bit fill_valid_driven;
  bit fill_ready_seen;
  longint fill_beats_taken;
  longint fill_idle_cycles;
  int drain_ready_percent;
  int drain_stall_beat;
  int drain_stall_left;
  longint drain_beats_seen;
  bit [63:0] drain_seen[$];
  longint drain_seen_cycle[$];

  // Ring driver and checker
  typedef struct {
    frame_t in;
    frame_t out;
    bit optional;
    bit counter_read;
    bit fresh_free;
    longint read_cycle;
    longint due;
  } ring_expect_t;

  typedef struct {
    int counter;
    longint value;
    longint read_cycle;
  } counter_check_t;

  frame_t ring_queue[$];
  ring_expect_t ring_expect[$];
  counter_check_t counter_checks[$];
  bit ring_driven_valid;
  frame_t ring_driven;
  int background_reads;
  bit fresh_seen[COUNTERS];
  longint fresh_deadline;
  longint ring_release_edge;
  bit fresh_early[COUNTERS];

  // Records kept for hand-computed checks
  bit capture_on[LANES];
  record_t captured[LANES][$];

  // Figures
  longint latency_min;
  longint latency_max;
  longint records_seen;
  longint stretch_start;
  longint stretch_end;
  longint stretch_records;
  longint halved_records;
  longint miss_records;

  // RANDOM NUMBERS
  // The bench keeps its own generator, so that every simulator sees the same stimulus.
  function automatic bit [31:0] rand32();
    prng_state = prng_state ^ (prng_state << 13);
    prng_state = prng_state ^ (prng_state >> 7);
    prng_state = prng_state ^ (prng_state << 17);
    return prng_state[63:32];
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return rand_range(0, 99) < percent;
  endfunction

  // REPORTING
  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
  endfunction

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1;
    if (model.word_rule_failures > 0)
      fail($sformatf("%0d fused words broke |S| <= 127*W", model.word_rule_failures));
    if (records_seen == 0)
      fail("no record was seen");
    $display("cycles %0d, records %0d, misses %0d, halved %0d, fill beats %0d, drain beats %0d, outcomes set by commands %0d",
             cycle, records_seen, miss_records, halved_records, fill_beats_taken, drain_beats_seen,
             model.free_outcomes);
    if (latency_max >= 0)
      $display("FIGURE latency_cycles %0d", latency_max);
    if (latency_min != latency_max)
      fail($sformatf("latency ranged from %0d to %0d", latency_min, latency_max));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  endfunction

  function automatic string show_record(record_t r);
    return $sformatf("coord %h offset %0d distance %0d weight %0d class %0d confidence %0d miss %0d halved %0d reserved %h",
                     r.coord, r.offset, $signed(r.distance), r.weight, r.top_class, r.top_confidence, r.miss,
                     r.halved, r.reserved);
  endfunction

  // CLOCKS
  initial begin
    clk = 0;
    wait (running);
    forever begin
      #(period_ns - $floor(period_ns * 500.0 + 0.5) / 1000.0);
      clk = 1;
      #($floor(period_ns * 500.0 + 0.5) / 1000.0);
      clk = 0;
    end
  end

  initial begin
    ring_clk = 0;
    wait (running);
    #(ring_offset_ns);
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 0;
    end
  end

  initial begin
    wait (running);
    #(watchdog_ns);
    fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
    finish_run();
  end

  // RESET TRACKING
  always @(posedge clk) begin
    cycle = cycle + 1;
    core_pin = rst_n;
    if (!rst_n) begin
      core_low_edges = core_low_edges + 1;
      core_high_edges = 0;
      if (core_low_edges >= 4)
        core_judging = 1;
    end else begin
      core_high_edges = (core_high_edges > 1000000) ? core_high_edges : core_high_edges + 1;
      core_low_edges = 0;
    end
  end

  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    ring_edge_cycle = cycle;
    ring_pin = ring_rst_n;
    if (!ring_rst_n) begin
      ring_low_edges = ring_low_edges + 1;
      ring_high_edges = 0;
      if (ring_low_edges >= 4)
        ring_judging = 1;
    end else begin
      ring_high_edges = (ring_high_edges > 1000000) ? ring_high_edges : ring_high_edges + 1;
      ring_low_edges = 0;
    end
  end

  // The synchronized reset asserts at the second or third edge after the pin falls,
  // so logic is cleared at the third or fourth, and it releases at the second or third
  // edge after the pin rises. Outputs launched where either may hold are free.
  function automatic int core_judge();
    if (!core_judging)
      return JUDGE_NONE;
    if (!core_pin)
      return (core_low_edges <= 2) ? JUDGE_NORMAL : (core_low_edges == 3) ? JUDGE_FREE : JUDGE_RESET;
    return (core_high_edges <= 2) ? JUDGE_RESET : JUDGE_NORMAL;
  endfunction

  function automatic int core_sample_class();
    if (!core_judging || !core_pin || core_high_edges <= 2)
      return SAMPLE_DROP;
    return (core_high_edges == 3) ? SAMPLE_FREE : SAMPLE_TAKE;
  endfunction

  // The ring node launches a frame at the edge that takes it, so a frame taken
  // where the reset may act is free to be lost.
  function automatic int ring_judge();
    if (!ring_judging)
      return JUDGE_NONE;
    if (!ring_pin)
      return (ring_low_edges <= 2) ? JUDGE_NORMAL : (ring_low_edges == 3) ? JUDGE_FREE : JUDGE_RESET;
    return (ring_high_edges <= 2) ? JUDGE_RESET : (ring_high_edges == 3) ? JUDGE_FREE : JUDGE_NORMAL;
  endfunction

  function automatic int ring_sample_class();
    if (!ring_judging)
      return SAMPLE_DROP;
    if (!ring_pin)
      return (ring_low_edges <= 2) ? SAMPLE_TAKE : (ring_low_edges == 3) ? SAMPLE_FREE : SAMPLE_DROP;
    if (ring_high_edges <= 2)
      return SAMPLE_DROP;
    return (ring_high_edges == 3) ? SAMPLE_FREE : SAMPLE_TAKE;
  endfunction

  // CONFIGURATION LANDING
  function automatic settings_t unconfigured();
    settings_t s;
    s.configured = 0;
    s.enable = '1;
    s.band = 127;
    s.cap = 255;
    return s;
  endfunction

  function automatic void start_landing(settings_t next, longint low, longint high);
    if (landing_pending) begin
      // a second write before the first landed: either copy may land first
      landing_new = next;
      if (high > landing_high)
        landing_high = high;
      return;
    end
    landing_pending = 1;
    landing_old = core_now;
    landing_new = next;
    landing_low = low;
    landing_high = high;
    if (verbose)
      $display("cycle %0d: landing of enable %b band %0d cap %0d between %0d and %0d", cycle, next.enable, next.band,
               next.cap, low, high);
  endfunction

  function automatic void settle_landing();
    if (landing_pending && cycle - LATENCY > landing_high + 5) begin
      core_now = landing_new;
      model.configured = 1;
      landing_pending = 0;
    end
  endfunction

  // The settings that an update sampled at sample sees, for each landing edge in
  // [low, high]. A field is new when the copy landed at or before its read edge.
  typedef struct {
    bit [LANES-1:0] enable;
    bit configured;
    int band;
    int cap;
    longint low;
    longint high;
  } option_t;

  function automatic int landing_options(longint sample, output option_t options[4]);
    int count;
    longint bounds[5];
    settings_t old_settings;
    settings_t new_settings;
    count = 0;
    if (!landing_pending) begin
      options[0].enable = core_now.configured ? core_now.enable : '1;
      options[0].configured = core_now.configured;
      options[0].band = core_now.band;
      options[0].cap = core_now.cap;
      options[0].low = -NEVER;
      options[0].high = NEVER;
      return 1;
    end
    old_settings = landing_old;
    new_settings = landing_new;
    bounds[0] = -NEVER;
    bounds[1] = sample + ENABLE_READ;
    bounds[2] = sample + BAND_READ;
    bounds[3] = sample + CAP_READ;
    bounds[4] = NEVER;
    for (int i = 0; i < 4; i++) begin
      longint low;
      longint high;
      longint landing;
      low = (i == 0) ? bounds[0] : bounds[i] + 1;
      high = bounds[i + 1];
      if (low < landing_low)
        low = landing_low;
      if (high > landing_high)
        high = landing_high;
      if (low > high)
        continue;
      landing = low;
      options[count].low = low;
      options[count].high = high;
      options[count].configured = (landing <= sample + ENABLE_READ) ? new_settings.configured : old_settings.configured;
      options[count].enable = (landing <= sample + ENABLE_READ) ? new_settings.enable : old_settings.enable;
      if (!options[count].configured)
        options[count].enable = '1;
      options[count].band = (landing <= sample + BAND_READ) ? new_settings.band : old_settings.band;
      options[count].cap = (landing <= sample + CAP_READ) ? new_settings.cap : old_settings.cap;
      count++;
    end
    return count;
  endfunction

  function automatic void narrow_landing(longint low, longint high);
    if (!landing_pending)
      return;
    if (verbose && (low > landing_low || high < landing_high))
      $display("cycle %0d: landing narrowed to %0d..%0d by %0d..%0d", cycle, landing_low, landing_high, low, high);
    if (low > landing_low)
      landing_low = low;
    if (high < landing_high)
      landing_high = high;
    if (landing_low > landing_high)
      fail("configuration landing window became empty");
  endfunction

  // RECORD CHECKING
  // Records leave in order, so each one belongs to the oldest update of its lane with
  // the same coordinate and offset that has not been accounted for yet.
  function automatic void measure_latency(int lane, record_t r);
    for (int i = 0; i < history[lane].size(); i++) begin
      if (!history_done[lane][i] && update_coord(history[lane][i]) == r.coord && history[lane][i].offset == r.offset) begin
        longint latency;
        latency = cycle - history_cycle[lane][i];
        history_done[lane][i] = 1;
        if (latency_min < 0 || latency < latency_min)
          latency_min = latency;
        if (latency > latency_max)
          latency_max = latency;
        return;
      end
    end
  endfunction

  // An update that gives no record leaves the history too
  function automatic void retire_history(int lane, longint sample);
    for (int i = 0; i < history[lane].size(); i++)
      if (history_cycle[lane][i] == sample)
        history_done[lane][i] = 1;
  endfunction

  function automatic void process_record(int lane, pending_t entry, record_t r);
    option_t options[4];
    int count;
    bit dut_hit;
    bit matched;
    longint low;
    longint high;
    int first;
    fusion_t chosen;
    fusion_t expected;
    update_t u;
    u = entry.u;
    count = landing_options(entry.sample, options);
    dut_hit = !r.miss;
    records_seen++;
    if (capture_on[lane])
      captured[lane].push_back(r);
    if (r.miss)
      miss_records++;
    if (r.halved)
      halved_records++;
    if (cycle >= stretch_start + LATENCY && cycle < stretch_end + LATENCY)
      stretch_records++;

    // a record is only possible where the lane was enabled
    low = NEVER;
    high = -NEVER;
    for (int i = 0; i < count; i++)
      if (options[i].enable[lane]) begin
        if (options[i].low < low)
          low = options[i].low;
        if (options[i].high > high)
          high = options[i].high;
      end
    if (low > high) begin
      fail($sformatf("lane %0d gave a record while disabled: %s", lane, show_record(r)));
      return;
    end
    if (landing_pending)
      narrow_landing(low, high);

    if (!model.resolve_lookup(lane, update_coord(u), dut_hit, entry.sample)) begin
      fail($sformatf("lane %0d %s where the model gives %s (sampled %0d): %s", lane, dut_hit ? "hit" : "miss",
                     dut_hit ? "a miss" : "a hit", entry.sample, show_record(r)));
      if (dut_hit)
        return;
    end

    if (!dut_hit) begin
      if (r !== miss_record(u))
        fail($sformatf("lane %0d miss record %s, expected %s", lane, show_record(r), show_record(miss_record(u))));
      model.count_event(lane, entry.sample, 1);
      return;
    end

    // a hit: find the settings that give this record
    matched = 0;
    first = -1;
    low = NEVER;
    high = -NEVER;
    for (int i = 0; i < count; i++) begin
      fusion_t f;
      bit known;
      if (!options[i].enable[lane])
        continue;
      f = model.apply_hit(lane, u, options[i].band, options[i].cap, known);
      if (!known) begin
        fail($sformatf("lane %0d hit on a voxel that the bench cannot know: %s", lane, show_record(r)));
        return;
      end
      if (first < 0) begin
        first = i;
        expected = f;
      end
      if (f.record === r) begin
        if (!matched)
          chosen = f;
        matched = 1;
        if (options[i].low < low)
          low = options[i].low;
        if (options[i].high > high)
          high = options[i].high;
      end else if (verbose) begin
        $display("cycle %0d: option %0d (enable %b band %0d cap %0d, %0d..%0d) gives %s", cycle, i, options[i].enable,
                 options[i].band, options[i].cap, options[i].low, options[i].high, show_record(f.record));
      end
    end
    if (!matched) begin
      fail($sformatf("lane %0d record %s, expected %s (band %0d cap %0d, update d %0d w %0d k %0d, sampled %0d)",
                     lane, show_record(r), show_record(expected.record), options[first].band, options[first].cap,
                     $signed(u.distance), u.weight, u.label, entry.sample));
      chosen = expected;
    end
    if (verbose && count > 1)
      $display("cycle %0d: lane %0d update sampled %0d fits landing %0d..%0d of %0d options", cycle, lane,
               entry.sample, low, high, count);
    if (matched && landing_pending)
      narrow_landing(low, high);

    // The distance keeps the sign of the stored sum and, unless the fill port wrote a
    // word outside the rule, stays within the widest band give or take the rounding
    // of the reciprocal (127*W/2 over 1024).
    begin
      voxel_t stored;
      int distance;
      int limit;
      bit ruled;
      ruled = word_in_range(model.payload[lane][brick_index(update_coord(u))][u.offset]);
      stored = unpack_voxel(chosen.word);
      distance = int'($signed(r.distance));
      limit = ruled ? 127 * 1024 + (127 * stored.weight) / 2048 + 1 : 131072;
      if ((stored.sum > 0 && distance < 0) || (stored.sum < 0 && distance > 0) || distance > limit ||
          distance < -limit)
        fail($sformatf("lane %0d distance %0d against stored sum %0d weight %0d", lane, distance, stored.sum,
                       stored.weight));
    end

    model.store_hit(lane, u, chosen);
    if (chosen.saturated)
      model.count_event(LANES + lane, entry.sample, 1);
  endfunction

  function automatic void process_absent(int lane, pending_t entry);
    option_t options[4];
    int count;
    longint low;
    longint high;
    retire_history(lane, entry.sample);
    count = landing_options(entry.sample, options);
    low = NEVER;
    high = -NEVER;
    for (int i = 0; i < count; i++)
      if (!options[i].enable[lane]) begin
        if (options[i].low < low)
          low = options[i].low;
        if (options[i].high > high)
          high = options[i].high;
      end
    if (low > high) begin
      fail($sformatf("lane %0d lost the record of the update sampled at %0d (coord %h offset %0d)", lane,
                     entry.sample, update_coord(entry.u), entry.u.offset));
      return;
    end
    if (verbose && count > 1)
      $display("cycle %0d: lane %0d update sampled %0d dropped, landing %0d..%0d", cycle, lane, entry.sample, low,
               high);
    narrow_landing(low, high);
  endfunction

  // An update lost in a core reset may have written its voxel and been counted
  function automatic void lose_update(int lane, pending_t entry);
    retire_history(lane, entry.sample);
    model.forget_voxel(lane, entry.u);
    model.count_event(lane, entry.sample, 0);
    model.count_event(LANES + lane, entry.sample, 0);
  endfunction

  // DRAIN CHECKING
  function automatic void check_drain_beats(bit all);
    while (drain_seen.size() > 0 && (all || drain_seen_cycle[0] + LATENCY + 2 <= cycle)) begin
      bit [63:0] beat;
      bit [63:0] expected;
      int known;
      beat = drain_seen.pop_front();
      void'(drain_seen_cycle.pop_front());
      if (model.expected_drain.size() == 0) begin
        int position;
        position = -1;
        for (int i = 0; i < model.commands.size(); i++)
          if (model.commands[i].opcode == OP_EVICT && !model.commands[i].taken) begin
            position = i;
            break;
          end
        if (position < 0) begin
          fail($sformatf("drain beat %h with no evict outstanding", beat));
          continue;
        end
        model.take_through(position);
        model.retire();
      end
      expected = model.expected_drain.pop_front();
      known = model.expected_drain_known.pop_front();
      if (known == 2 && beat !== expected)
        fail($sformatf("drain beat %h, expected %h", beat, expected));
      if (known == 0 && beat[0] !== 1'b0)
        fail($sformatf("drain voxel word %h with marker 1", beat));
      if (known == 1 && ((beat ^ expected) & ~(64'h007F_FFFF_FFFF_FC00)) != 0)
        fail($sformatf("drain header %h, expected %h outside the tag and handle", beat, expected));
    end
  endfunction

  // COUNTER CHECKING
  function automatic void check_counter_reads(bit all);
    while (counter_checks.size() > 0 && (all || counter_checks[0].read_cycle + LATENCY + 2 <= cycle)) begin
      counter_check_t check;
      longint low;
      longint high;
      check = counter_checks.pop_front();
      if (!model.counter_value_ok(check.counter, check.value, check.read_cycle, age_cycles, low, high))
        fail($sformatf("counter %0d read %0d at cycle %0d, expected %0d to %0d", check.counter, check.value,
                       check.read_cycle, low, high));
    end
  endfunction

  // CORE SIDE, AT EACH FALLING EDGE OF CLK
  function automatic void core_reset_onset();
    core_in_reset = 1;
    core_fall_cycle = cycle - 3;
    for (int lane = 0; lane < LANES; lane++) begin
      while (pending[lane].size() > 0)
        lose_update(lane, pending[lane].pop_front());
      live[lane].delete();
      recent[lane].delete();
    end
    check_drain_beats(1);
    model.core_reset(core_fall_cycle);
    model.note_core_reset(core_fall_cycle);
    core_now = unconfigured();
    landing_pending = 0;
  endfunction

  function automatic void core_reset_end();
    core_in_reset = 0;
    core_release_cycle = cycle - 2;
    model.note_core_release(core_release_cycle);
    if (model.ring_configured) begin
      settings_t next;
      next = model.ring_settings();
      next.configured = 1;
      start_landing(next, cycle, core_release_cycle + landing_cycles + 3);
    end
  endfunction

  function automatic void record_samples();
    int sample_class;
    pending_t entry;
    sample_class = core_sample_class();
    for (int lane = 0; lane < LANES; lane++) begin
      if (!driven_valid[lane])
        continue;
      if (sample_class != SAMPLE_DROP) begin
        history[lane].push_back(driven_update[lane]);
        history_cycle[lane].push_back(cycle);
        history_done[lane].push_back(0);
        while (history[lane].size() > 0 && (history_done[lane][0] || history_cycle[lane][0] + 64 < cycle)) begin
          void'(history[lane].pop_front());
          void'(history_cycle[lane].pop_front());
          void'(history_done[lane].pop_front());
        end
        entry.u = driven_update[lane];
        entry.sample = cycle;
        entry.optional = (sample_class == SAMPLE_FREE);
        pending[lane].push_back(entry);
      end
    end

    if (fill_queue.size() > 0 && !(fill_valid_driven && fill_ready_seen))
      fill_idle_cycles++;
    if (fill_idle_cycles == 3000) begin
      fail("the fill port took no beat for 3000 cycles");
      finish_run();
    end
    if (fill_valid_driven && fill_ready_seen) begin
      bit [63:0] beat;
      beat = fill_queue.pop_front();
      fill_beats_taken++;
      fill_idle_cycles = 0;
      if (!core_now.configured && !(landing_pending && landing_new.configured))
        fail($sformatf("fill beat %h taken while the core is unconfigured", beat));
      if (landing_pending && !landing_old.configured)
        narrow_landing(-NEVER, cycle - 1);
      model.fill_beat(beat, cycle);
    end
  endfunction

  function automatic void check_outputs(int level);
    // output records
    for (int lane = 0; lane < LANES; lane++) begin
      logic valid;
      record_t r;
      bit due;
      pending_t entry;
      valid = out_valid[lane];
      r = out_data[96*lane +: 96];
      if (level == JUDGE_NONE) begin
        while (pending[lane].size() > 0 && pending[lane][0].sample + LATENCY <= cycle)
          void'(pending[lane].pop_front());
        continue;
      end
      if (valid !== 1'b0 && valid !== 1'b1)
        fail($sformatf("out_valid[%0d] is unknown", lane));
      if (valid !== 1'b1 && r !== '0)
        fail($sformatf("lane %0d out_data %h while out_valid is low", lane, r));
      if (valid === 1'b1)
        measure_latency(lane, r);
      while (pending[lane].size() > 0 && pending[lane][0].sample + LATENCY < cycle)
        fail($sformatf("lane %0d skipped an update", lane));
      due = pending[lane].size() > 0 && pending[lane][0].sample + LATENCY == cycle;
      if (due)
        entry = pending[lane].pop_front();
      if (level == JUDGE_RESET) begin
        if (valid === 1'b1)
          fail($sformatf("lane %0d record during core reset: %s", lane, show_record(r)));
        if (due)
          lose_update(lane, entry);
        continue;
      end
      if (valid === 1'b1) begin
        if (due)
          process_record(lane, entry, r);
        else
          fail($sformatf("lane %0d record with no update %0d cycles before: %s", lane, LATENCY, show_record(r)));
      end else if (due) begin
        if (level == JUDGE_FREE)
          lose_update(lane, entry);
        else if (!entry.optional)
          process_absent(lane, entry);
        else
          retire_history(lane, entry.sample);
      end
    end

    // fill_ready
    if (level != JUDGE_NONE) begin
      if (fill_ready !== 1'b0 && fill_ready !== 1'b1)
        fail("fill_ready is unknown");
      if (fill_ready === 1'b1) begin
        if (!core_pin && core_low_edges >= 3)
          fail("fill_ready high while the core reset acts");
        else if (core_pin && core_high_edges <= 2)
          fail("fill_ready high while the core reset acts");
        else if (!core_now.configured && !(landing_pending && landing_new.configured))
          fail("fill_ready high while the core is unconfigured");
        else if (landing_pending && !landing_old.configured)
          narrow_landing(-NEVER, cycle);
      end
    end
    fill_ready_seen = (fill_ready === 1'b1);
  endfunction

  function automatic bit drain_ready_policy(logic valid);
    if (valid === 1'b1 && drain_stall_beat >= 0 && (drain_beats_seen % 9) == drain_stall_beat &&
        drain_stall_left > 0) begin
      drain_stall_left--;
      return 0;
    end
    return chance(drain_ready_percent);
  endfunction

  function automatic void drain_step(int level);
    bit ready;
    if (level != JUDGE_NONE) begin
      if (drain_valid !== 1'b0 && drain_valid !== 1'b1)
        fail("drain_valid is unknown");
      if (drain_valid !== 1'b1 && drain_data !== '0)
        fail($sformatf("drain_data %h while drain_valid is low", drain_data));
      if (level == JUDGE_RESET && drain_valid === 1'b1)
        fail("drain_valid during core reset");
    end
    ready = drain_ready_policy(drain_valid);
    drain_ready = ready;
    if (level != JUDGE_NONE && level != JUDGE_RESET && drain_valid === 1'b1 && ready) begin
      drain_seen.push_back(drain_data);
      drain_seen_cycle.push_back(cycle + 1);
      drain_beats_seen++;
    end
  endfunction

  function automatic update_t random_update(int lane);
    update_t u;
    int pick;
    pick = rand_range(0, 99);
    u = update_t'({rand32(), rand32(), rand32()});
    if (recent[lane].size() > 0 && pick < repeat_percent) begin
      update_t previous;
      previous = recent[lane][rand_range(0, recent[lane].size() - 1)];
      {u.x, u.y, u.z} = update_coord(previous);
      u.offset = previous.offset;
    end else if (live[lane].size() > 0 && pick < repeat_percent + hit_percent) begin
      {u.x, u.y, u.z} = live[lane][rand_range(0, live[lane].size() - 1)];
    end

    case (distance_mode)
      1: u.distance = chance(50) ? 12'sd127 : -12'sd127;
      2: u.distance = chance(50) ? 12'sd2047 : -12'sd2048;
      default: begin
        pick = rand_range(0, 99);
        if (pick < 70)
          u.distance = 12'(rand_range(-160, 160));
        else if (pick < 90)
          u.distance = 12'(rand32());
        else
          u.distance = chance(50) ? 12'sd127 : -12'sd127;
      end
    endcase

    case (weight_mode)
      1: u.weight = 8'd1;
      2: u.weight = 8'(rand_range(0, 255));
      default: begin
        pick = rand_range(0, 99);
        if (pick < 40)
          u.weight = 8'(rand_range(0, 3));
        else if (pick < 80)
          u.weight = 8'(rand_range(0, 255));
        else
          u.weight = 8'd1;
      end
    endcase
    u.label = 8'(rand_range(0, 4));

    recent[lane].push_back(u);
    if (recent[lane].size() > 4)
      void'(recent[lane].pop_front());
    return u;
  endfunction

  function automatic void drive_inputs();
    for (int lane = 0; lane < LANES; lane++) begin
      bit valid;
      update_t u;
      if (directed[lane].size() > 0) begin
        slot_t slot;
        slot = directed[lane].pop_front();
        valid = slot.valid;
        u = slot.u;
        if (!valid)
          u = update_t'({rand32(), rand32(), rand32()});
      end else if (traffic_rate[lane] > 0 && gap_left[lane] == 0 && chance(traffic_rate[lane])) begin
        valid = 1;
        u = random_update(lane);
        // the fill engine needs five idle cycles on a lane to move a word
        if (chance(gap_percent))
          gap_left[lane] = rand_range(6, 14);
      end else begin
        if (gap_left[lane] > 0)
          gap_left[lane]--;
        valid = 0;
        u = update_t'({rand32(), rand32(), rand32()});
      end
      upd_valid[lane] = valid;
      upd_data[68*lane +: 68] = u;
      driven_valid[lane] = valid;
      driven_update[lane] = u;
    end

    if (fill_queue.size() > 0 && chance(fill_valid_percent)) begin
      fill_valid = 1;
      fill_data = fill_queue[0];
    end else begin
      fill_valid = 0;
      fill_data = {rand32(), rand32()};
    end
    fill_valid_driven = fill_valid;
  endfunction

  always @(negedge clk) begin
    if (running && !finished && errors >= 200)
      finish_run();
    if (running && !finished) begin
      int level;
      level = core_judge();
      if (level == JUDGE_RESET && !core_in_reset)
        core_reset_onset();
      if (core_in_reset && core_pin && core_high_edges >= 3)
        core_reset_end();
      record_samples();
      check_outputs(level);
      drain_step(level);
      check_drain_beats(0);
      check_counter_reads(0);
      settle_landing();
      model.retire();
      drive_inputs();
    end
  end

  // RING SIDE, AT EACH FALLING EDGE OF RING_CLK
  function automatic frame_t make_frame(bit write, bit [7:0] address, bit [31:0] data);
    frame_t f;
    f = '0;
    f.node = model.node_id;
    f.write = write;
    f.address = address;
    f.data = data;
    return f;
  endfunction

  // Serve a frame in the model and start what a served write starts in the core
  function automatic ring_expect_t serve_frame(frame_t in, longint served_cycle);
    ring_expect_t e;
    bit counter_read;
    bit counter_clear;
    e.in = in;
    e.read_cycle = served_cycle;
    e.optional = 0;
    e.out = model.serve(in, counter_read, counter_clear);
    if (verbose && in.write && in.node == model.node_id && !in.done)
      $display("cycle %0d: ring write %h data %h", served_cycle, in.address, in.data);
    e.counter_read = counter_read;
    e.fresh_free = e.out.done && !in.done && !in.write && e.out.error;
    if (in.node == model.node_id && !in.done && in.write) begin
      if (counter_clear)
        model.counter_clear(model.counter_number(in.address), served_cycle, served_cycle + landing_cycles + 2);
      if ((in.address == ADDR_CONTROL || in.address == ADDR_BAND || in.address == ADDR_CAP) &&
          model.ring_configured) begin
        settings_t next;
        next = model.ring_settings();
        next.configured = 1;
        start_landing(next, served_cycle + 1, served_cycle + landing_cycles + 2);
      end
    end
    return e;
  endfunction

  function automatic void check_frame(ring_expect_t e, frame_t out);
    frame_t expected;
    expected = e.out;
    if (e.counter_read) begin
      int counter;
      counter = model.counter_number(e.in.address);
      expected.data = out.data;
      expected.fresh = out.fresh;
      if (!out.fresh)
        expected.data = 32'd0;
      if (out.fresh) begin
        counter_check_t check;
        int early;
        fresh_seen[counter] = 1;

        // One copy crosses per handshake, and a handshake through two synchronizers
        // takes at least three ring edges, so at most three counters can turn fresh
        // in the first eight edges after a ring reset.
        if (ring_cycle <= ring_release_edge + 8) begin
          fresh_early[counter] = 1;
          early = 0;
          for (int n = 0; n < COUNTERS; n++)
            early += int'(fresh_early[n]);
          if (early > 3)
            fail($sformatf("%0d counters read fresh within 8 ring edges of the ring reset", early));
        end
        check.counter = counter;
        check.value = out.data;
        check.read_cycle = e.read_cycle;
        counter_checks.push_back(check);
      end else begin
        if (fresh_seen[counter])
          fail($sformatf("counter %0d read fresh 0 after a fresh read", counter));
        if (e.read_cycle > fresh_deadline && e.read_cycle > core_release_cycle + age_cycles)
          fail($sformatf("counter %0d still not copied at cycle %0d", counter, e.read_cycle));
      end
    end
    if (e.fresh_free)
      expected.fresh = 1'b0;
    if (out !== expected)
      fail($sformatf("ring frame %h out, expected %h (in %h)", out, expected, e.in));
  endfunction

  function automatic void ring_reset_onset();
    ring_in_reset = 1;
    model.ring_reset();
    for (int n = 0; n < COUNTERS; n++) begin
      fresh_seen[n] = 0;
      fresh_early[n] = 0;
    end
  endfunction

  function automatic frame_t background_frame();
    frame_t f;
    int pick;
    pick = rand_range(0, 99);
    if (pick < 70) begin
      int counter;
      counter = rand_range(0, COUNTERS - 1);
      f = make_frame(0, (counter < LANES) ? ADDR_MISS + 8'(counter) : ADDR_SAT + 8'(counter - LANES), 32'(rand32()));
    end else if (pick < 85) begin
      f = make_frame(0, 8'(rand_range(0, 3)), 32'(rand32()));
    end else begin
      f = frame_t'({rand32(), rand32()});
      f.zero = 0;
      if (f.node == model.node_id)
        f.done = 1;
    end
    return f;
  endfunction

  always @(negedge ring_clk) begin
    if (running && !finished) begin
      int level;
      int sample_class;
      frame_t out;
      level = ring_judge();
      if (level == JUDGE_RESET && !ring_in_reset)
        ring_reset_onset();
      if (ring_in_reset && ring_pin && ring_high_edges >= 3) begin
        ring_in_reset = 0;
        ring_release_cycle = ring_edge_cycle;
        ring_release_edge = ring_cycle;
        fresh_deadline = ring_release_cycle + age_cycles;
      end

      // frame taken at this edge
      sample_class = ring_sample_class();
      if (ring_driven_valid && sample_class != SAMPLE_DROP) begin
        ring_expect_t e;
        if (sample_class == SAMPLE_TAKE) begin
          e = serve_frame(ring_driven, ring_edge_cycle);
        end else begin
          e.in = ring_driven;
          e.optional = 1;
          e.read_cycle = ring_edge_cycle;
        end
        e.due = ring_cycle + RING_LATENCY;
        ring_expect.push_back(e);
      end

      // frame launched at this edge
      out = ring_out_data;
      if (level != JUDGE_NONE) begin
        bit due;
        ring_expect_t e;
        if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1)
          fail("ring_out_valid is unknown");
        if (ring_out_valid !== 1'b1 && ring_out_data !== '0)
          fail($sformatf("ring_out_data %h while ring_out_valid is low", ring_out_data));
        while (ring_expect.size() > 0 && ring_expect[0].due < ring_cycle)
          void'(ring_expect.pop_front());
        due = ring_expect.size() > 0 && ring_expect[0].due == ring_cycle;
        if (due)
          e = ring_expect.pop_front();
        if (level == JUDGE_RESET) begin
          if (ring_out_valid === 1'b1)
            fail($sformatf("ring frame %h during ring reset", out));
        end else if (ring_out_valid === 1'b1) begin
          if (!due) begin
            fail($sformatf("ring frame %h with no frame in", out));
          end else begin
            if (e.optional) begin
              longint served;
              served = e.read_cycle;
              e = serve_frame(e.in, served);
            end
            check_frame(e, out);
          end
        end else if (due && !e.optional && level != JUDGE_FREE) begin
          fail($sformatf("ring frame %h was lost", e.in));
        end
      end else begin
        ring_expect.delete();
      end

      // next frame
      if (ring_queue.size() == 0 && background_reads > 0 && chance(background_reads))
        ring_queue.push_back(background_frame());
      if (ring_queue.size() > 0) begin
        ring_driven = ring_queue.pop_front();
        ring_driven_valid = 1;
        ring_in_valid = 1;
        ring_in_data = ring_driven;
      end else begin
        ring_driven_valid = 0;
        ring_in_valid = 0;
        ring_in_data = {rand32(), rand32()};
      end
    end
  end

  // STIMULUS
  // Loop bounds in the stimulus go through times(), which the compiler cannot fold,
  // so that these loops are not unrolled into one very large block of code.
  function automatic int times(int count);
    return count + run_time_zero;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic ring_send(frame_t f);
    ring_queue.push_back(f);
  endtask

  task automatic ring_write(bit [7:0] address, bit [31:0] data);
    ring_send(make_frame(1, address, data));
  endtask

  task automatic ring_read(bit [7:0] address);
    ring_send(make_frame(0, address, 32'(rand32())));
  endtask

  task automatic ring_flush();
    while (ring_queue.size() > 0 || ring_expect.size() > 0)
      @(negedge ring_clk);
  endtask

  // Software configures with configured at 0 first, so that one copy carries every field
  task automatic configure(bit [LANES-1:0] enable, int band, int cap);
    int saved;
    saved = background_reads;
    background_reads = 0;
    ring_flush();
    ring_write(ADDR_CONTROL, 32'(enable));
    ring_write(ADDR_BAND, 32'(band));
    ring_write(ADDR_CAP, 32'(cap));
    ring_write(ADDR_CONTROL, {1'b1, 27'd0, enable});
    ring_flush();
    background_reads = saved;
    wait_ring_cycles(13);
    wait_cycles(LATENCY + 8);
  endtask

  // Wait until no landing is in progress
  task automatic wait_landed();
    while (landing_pending)
      @(negedge clk);
  endtask

  task automatic set_traffic(int rate);
    for (int lane = 0; lane < times(LANES); lane++)
      traffic_rate[lane] = rate;
  endtask

  task automatic send_update(int lane, update_t u);
    slot_t slot;
    slot.valid = 1;
    slot.u = u;
    directed[lane].push_back(slot);
  endtask

  task automatic send_idle(int lane, int count);
    slot_t slot;
    slot.valid = 0;
    slot.u = '0;
    repeat (count) directed[lane].push_back(slot);
  endtask

  task automatic wait_directed();
    bit busy;
    busy = 1;
    while (busy) begin
      busy = 0;
      for (int lane = 0; lane < times(LANES); lane++)
        if (directed[lane].size() > 0)
          busy = 1;
      if (busy)
        @(negedge clk);
    end
    wait_cycles(LATENCY + 2);
  endtask

  function automatic update_t make_update(bit [32:0] coord, int offset, int distance, int weight, int label);
    update_t u;
    u = '0;
    {u.x, u.y, u.z} = coord;
    u.offset = 3'(offset);
    u.distance = 12'(distance);
    u.weight = 8'(weight);
    u.label = 8'(label);
    u.confidence = 4'(rand32());
    return u;
  endfunction

  function automatic bit [32:0] random_coord(int index);
    return coord_at_index(5'(index), 11'(rand32()), 11'(rand32()), 11'(rand32()));
  endfunction

  function automatic bit [63:0] random_word();
    voxel_t v;
    v.weight = rand_range(0, 255);
    v.sum = rand_range(-127 * v.weight, 127 * v.weight);
    for (int i = 0; i < times(3); i++) begin
      v.label[i] = rand_range(0, 4);
      v.count[i] = chance(30) ? 0 : rand_range(0, 31);
    end
    return pack_voxel(v);
  endfunction

  task automatic install_words(int lane, int index, bit [32:0] coord, bit [63:0] words[8]);
    fill_queue.push_back(make_header(OP_INSTALL, 2'(lane), 5'(index), coord, 12'(rand32()), 1'b0));
    for (int offset = 0; offset < times(8); offset++)
      fill_queue.push_back(words[offset]);
    if (index == int'(brick_index(coord)))
      live[lane].push_back(coord);
  endtask

  task automatic install(int lane, bit [32:0] coord, bit fresh);
    bit [63:0] words[8];
    for (int offset = 0; offset < times(8); offset++)
      words[offset] = fresh ? 64'd0 : random_word();
    for (int i = live[lane].size() - 1; i >= 0; i--)
      if (brick_index(live[lane][i]) == brick_index(coord))
        live[lane].delete(i);
    install_words(lane, int'(brick_index(coord)), coord, words);
  endtask

  task automatic evict(int lane, int index);
    fill_queue.push_back(make_header(OP_EVICT, 2'(lane), 5'(index), 33'(rand32()), 12'(rand32()), 1'b0));
    for (int i = live[lane].size() - 1; i >= 0; i--)
      if (int'(brick_index(live[lane][i])) == index)
        live[lane].delete(i);
  endtask

  // Wait until the fill port has taken every beat, then give the engine an idle
  // spell after which every command must have finished and drained.
  task automatic settle();
    int saved[LANES];
    int wait_count;
    while (fill_queue.size() > 0)
      @(negedge clk);
    for (int lane = 0; lane < times(LANES); lane++) begin
      saved[lane] = traffic_rate[lane];
      traffic_rate[lane] = 0;
    end
    wait_cycles(40);
    if (!model.finish_all())
      fail("a fill command is still missing beats");
    wait_count = 0;
    while ((model.expected_drain.size() > 0 || drain_seen.size() > 0) && wait_count < 400) begin
      @(negedge clk);
      wait_count++;
    end
    if (model.expected_drain.size() > 0)
      fail($sformatf("%0d drain beats never came", model.expected_drain.size()));
    for (int lane = 0; lane < times(LANES); lane++)
      traffic_rate[lane] = saved[lane];
  endtask

  // A reset pin edge placed away from either clock's rising edge
  function automatic real clear_of_edges(real when);
    real clk_phase;
    real ring_phase;
    for (int i = 0; i < times(8); i++) begin
      clk_phase = when - $floor(when / period_ns) * period_ns;
      ring_phase = when - ring_offset_ns - $floor((when - ring_offset_ns) / RING_PERIOD_NS) * RING_PERIOD_NS;
      if ((clk_phase > period_ns - $floor(period_ns * 500.0 + 0.5) / 1000.0 - 0.02 &&
           clk_phase < period_ns - $floor(period_ns * 500.0 + 0.5) / 1000.0 + 0.02) ||
          ring_phase > RING_PERIOD_NS / 2.0 - 0.02 && ring_phase < RING_PERIOD_NS / 2.0 + 0.02)
        when = when + 0.05;
    end
    return when;
  endfunction

  // Pulse one or both resets low for length_ns, starting delay_ns from now
  task automatic pulse_resets(bit core, bit ring, real delay_ns, real length_ns);
    real start;
    real stop;
    start = clear_of_edges($realtime + delay_ns);
    #(start - $realtime);
    if (core)
      rst_n = 0;
    if (ring)
      ring_rst_n = 0;
    stop = clear_of_edges($realtime + length_ns);
    #(stop - $realtime);
    if (core)
      rst_n = 1;
    if (ring)
      ring_rst_n = 1;
  endtask

  // After a ring reset alone the core keeps its configuration, and software writes
  // the same settings again.
  task automatic reconfigure_after_ring_reset();
    settings_t s;
    s = core_now;
    wait_ring_cycles(4);
    configure(s.enable, s.band, s.cap);
  endtask

  task automatic power_up(real length_ns);
    rst_n = 0;
    ring_rst_n = 0;
    #(length_ns);
    rst_n = 1;
    #(1.3);
    ring_rst_n = 1;
    wait_ring_cycles(5);
    background_reads = 0;
  endtask

  // TESTS
`include "vfu_tb_tests.svh"

  // START
  initial begin
    int lane;
    model = new();
    run_time_zero = 0;
    errors = 0;
    running = 0;
    finished = 0;
    cycle = 0;
    ring_cycle = 0;
    ring_edge_cycle = 0;
    core_pin = 0;
    core_low_edges = 0;
    core_high_edges = 0;
    core_judging = 0;
    core_in_reset = 0;
    core_fall_cycle = 0;
    core_release_cycle = 0;
    ring_pin = 0;
    ring_low_edges = 0;
    ring_high_edges = 0;
    ring_judging = 0;
    ring_in_reset = 0;
    ring_release_cycle = 0;
    fresh_deadline = 0;
    ring_release_edge = 0;
    landing_pending = 0;
    latency_min = -1;
    latency_max = -1;
    records_seen = 0;
    stretch_start = NEVER / 2;
    stretch_end = NEVER / 2;
    stretch_records = 0;
    halved_records = 0;
    miss_records = 0;
    fill_valid_driven = 0;
    fill_ready_seen = 0;
    fill_beats_taken = 0;
    fill_idle_cycles = 0;
    fill_valid_percent = 100;
    drain_ready_percent = 100;
    drain_stall_beat = -1;
    drain_stall_left = 0;
    drain_beats_seen = 0;
    ring_driven_valid = 0;
    background_reads = 0;
    hit_percent = 80;
    repeat_percent = 10;
    gap_percent = 3;
    weight_mode = 0;
    distance_mode = 0;
    for (lane = 0; lane < LANES; lane++) begin
      traffic_rate[lane] = 0;
      gap_left[lane] = 0;
      capture_on[lane] = 0;
      driven_valid[lane] = 0;
      driven_update[lane] = '0;
    end
    for (int n = 0; n < COUNTERS; n++) begin
      fresh_seen[n] = 0;
      fresh_early[n] = 0;
    end

    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.937;
    prng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
    void'(rand32());
    ring_offset_ns = 0.1 + 0.01 * rand_range(0, 400);
    model.node_id = 2'(seed + 2);
    core_now = unconfigured();
    age_cycles = longint'($ceil(64.0 * RING_PERIOD_NS / period_ns)) + 4;
    landing_cycles = longint'($ceil(12.0 * RING_PERIOD_NS / period_ns));
    watchdog_ns = (test_name == "counter_reset") ? 150000.0 : 80000.0;

    if (self_test() != 0)
      fail("reference model self-test");

    // inputs
    rst_n = 0;
    ring_rst_n = 0;
    upd_valid = '0;
    upd_data = '0;
    fill_valid = 0;
    fill_data = '0;
    drain_ready = 0;
    ring_in_valid = 0;
    ring_in_data = '0;
    ring_node_id = model.node_id;
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;

    $display("test %s seed %0d period %0.3f ns ring offset %0.2f ns node %0d", test_name, seed, period_ns,
             ring_offset_ns, model.node_id);
    running = 1;
    power_up((test_name == "resets") ? RESET_MIN_NS : 60.0 + ring_offset_ns * 0.37);
    run_test();
    wait_cycles(LATENCY + 4);
    check_drain_beats(1);
    wait_ring_cycles(3);
    check_counter_reads(1);
    finish_run();
  end

endmodule
