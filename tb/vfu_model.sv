package vfu_model_pkg;

  localparam int LANES = 4;
  localparam int LATENCY = 10;
  localparam int BRICKS = 32;
  localparam int COUNTERS = 2 * LANES;
  localparam longint NEVER = 64'sd1 << 60;

  // REGISTER MAP
  localparam bit [7:0] ADDR_ID = 8'h00;
  localparam bit [7:0] ADDR_CONTROL = 8'h01;
  localparam bit [7:0] ADDR_BAND = 8'h02;
  localparam bit [7:0] ADDR_CAP = 8'h03;
  localparam bit [7:0] ADDR_MISS = 8'h10;
  localparam bit [7:0] ADDR_SAT = 8'h18;

  localparam bit [1:0] OP_INSTALL = 2'b01;
  localparam bit [1:0] OP_EVICT = 2'b10;

  // RECORDS
  typedef struct packed {
    logic [10:0] x;
    logic [10:0] y;
    logic [10:0] z;
    logic [2:0] offset;
    logic [11:0] distance;
    logic [7:0] weight;
    logic [7:0] label;
    logic [3:0] confidence;
  } update_t;

  typedef struct packed {
    logic [32:0] coord;
    logic [2:0] offset;
    logic [17:0] distance;
    logic [7:0] weight;
    logic [7:0] top_class;
    logic [7:0] top_confidence;
    logic miss;
    logic halved;
    logic [15:0] reserved;
  } record_t;

  typedef struct packed {
    logic [1:0] opcode;
    logic [1:0] lane;
    logic [4:0] index;
    logic [32:0] coord;
    logic [11:0] handle;
    logic valid;
    logic [7:0] zero;
    logic marker;
  } header_t;

  typedef struct packed {
    logic [1:0] node;
    logic write;
    logic done;
    logic error;
    logic fresh;
    logic [1:0] zero;
    logic [7:0] address;
    logic [31:0] data;
  } frame_t;

  // Unpacked view of a voxel word
  typedef struct {
    int sum;
    int weight;
    int label[3];
    int count[3];
  } voxel_t;

  typedef struct {
    bit configured;
    bit [LANES-1:0] enable;
    int band;
    int cap;
  } settings_t;

  typedef struct {
    bit [63:0] word;
    bit halved;
    bit saturated;
    record_t record;
  } fusion_t;

  // FIELDS
  function automatic bit [32:0] update_coord(update_t u);
    return {u.x, u.y, u.z};
  endfunction

  function automatic bit [4:0] brick_index(bit [32:0] coord);
    bit [10:0] x;
    bit [10:0] y;
    bit [10:0] z;
    x = coord[32:22];
    y = coord[21:11];
    z = coord[10:0];
    return x[4:0] ^ {y[2:0], y[4:3]} ^ {z[0], z[4:1]};
  endfunction

  // Coordinate whose fold lands on the given index
  function automatic bit [32:0] coord_at_index(bit [4:0] index, bit [10:0] x, bit [10:0] y, bit [10:0] z);
    x[4:0] = index ^ {y[2:0], y[4:3]} ^ {z[0], z[4:1]};
    return {x, y, z};
  endfunction

  function automatic voxel_t unpack_voxel(bit [63:0] word);
    voxel_t v;
    v.sum = int'($signed(word[63:48]));
    v.weight = int'(word[47:40]);
    v.label[0] = int'(word[39:32]);
    v.count[0] = int'(word[31:27]);
    v.label[1] = int'(word[26:19]);
    v.count[1] = int'(word[18:14]);
    v.label[2] = int'(word[13:6]);
    v.count[2] = int'(word[5:1]);
    return v;
  endfunction

  function automatic bit [63:0] pack_voxel(voxel_t v);
    bit [63:0] word;
    word[63:48] = v.sum[15:0];
    word[47:40] = v.weight[7:0];
    word[39:32] = v.label[0][7:0];
    word[31:27] = v.count[0][4:0];
    word[26:19] = v.label[1][7:0];
    word[18:14] = v.count[1][4:0];
    word[13:6] = v.label[2][7:0];
    word[5:1] = v.count[2][4:0];
    word[0] = 1'b0;
    return word;
  endfunction

  function automatic bit [63:0] make_header(bit [1:0] opcode, bit [1:0] lane, bit [4:0] index, bit [32:0] coord,
                                           bit [11:0] handle, bit valid);
    header_t h;
    h.opcode = opcode;
    h.lane = lane;
    h.index = index;
    h.coord = coord;
    h.handle = handle;
    h.valid = valid;
    h.zero = 8'd0;
    h.marker = 1'b1;
    return 64'(h);
  endfunction

  // NORMALIZER
  function automatic longint distance_reciprocal(int weight);
    return ((64'sd1 << 20) + weight / 2) / weight;
  endfunction

  function automatic longint confidence_reciprocal(int total);
    return (64'sd255 * 65536 + total / 2) / total;
  endfunction

  function automatic int normalized_distance(int sum, int weight);
    longint product;
    if (weight == 0)
      return 0;
    product = (longint'(sum) * distance_reciprocal(weight) + 512) >>> 10;
    if (product > 131071)
      product = 131071;
    if (product < -131072)
      product = -131072;
    return int'(product);
  endfunction

  function automatic int top_entry(voxel_t v);
    int best;
    best = 0;
    for (int i = 1; i < 3; i++)
      if (v.count[i] > v.count[best])
        best = i;
    return best;
  endfunction

  function automatic int top_confidence(voxel_t v);
    int total;
    total = v.count[0] + v.count[1] + v.count[2];
    if (total == 0)
      return 0;
    return int'((longint'(v.count[top_entry(v)]) * confidence_reciprocal(total) + 32768) >> 16);
  endfunction

  function automatic record_t miss_record(update_t u);
    record_t r;
    r = '0;
    r.coord = update_coord(u);
    r.offset = u.offset;
    r.miss = 1'b1;
    return r;
  endfunction

  // FUSION
  function automatic fusion_t fuse(bit [63:0] old_word, update_t u, int band, int cap);
    fusion_t f;
    voxel_t v;
    int clamped;
    int sum;
    int weight;
    int match;
    int weakest;

    v = unpack_voxel(old_word);
    f.halved = 0;
    f.saturated = 0;

    clamped = int'($signed(u.distance));
    if (clamped > band)
      clamped = band;
    if (clamped < -band)
      clamped = -band;

    sum = v.sum + clamped * int'(u.weight);
    weight = v.weight + int'(u.weight);
    if (weight > cap) begin
      f.halved = 1;
      if (weight % 2 == 0) begin
        sum = sum >>> 1;
        weight = weight / 2;
      end else begin
        sum = (sum + clamped) >>> 1;
        weight = (weight + 1) / 2;
      end
    end
    v.sum = int'($signed(sum[15:0]));
    v.weight = weight;

    match = -1;
    for (int i = 2; i >= 0; i--)
      if (v.label[i] == int'(u.label) && v.count[i] > 0)
        match = i;
    if (match >= 0) begin
      if (v.count[match] == 31)
        f.saturated = 1;
      else
        v.count[match]++;
    end else begin
      weakest = 0;
      for (int i = 1; i < 3; i++)
        if (v.count[i] < v.count[weakest])
          weakest = i;
      v.label[weakest] = int'(u.label);
      v.count[weakest] = 1;
    end
    if (f.halved)
      f.saturated = 1;

    f.word = pack_voxel(v);
    f.record = '0;
    f.record.coord = update_coord(u);
    f.record.offset = u.offset;
    f.record.distance = 18'(normalized_distance(v.sum, v.weight));
    f.record.weight = 8'(v.weight);
    f.record.top_class = 8'(v.label[top_entry(v)]);
    f.record.top_confidence = 8'(top_confidence(v));
    f.record.halved = f.halved;
    return f;
  endfunction

  // Rule of the stored word kept by every write of the block
  function automatic bit word_in_range(bit [63:0] word);
    voxel_t v;
    v = unpack_voxel(word);
    return (v.sum <= 127 * v.weight) && (-v.sum <= 127 * v.weight) && (v.weight <= 255);
  endfunction

  // Hand-computed values of the normalizer and fusion rules
  function automatic int self_test();
    int failures;
    update_t u;
    fusion_t f;
    bit [63:0] word;
    failures = 0;
    if (distance_reciprocal(1) != 1048576) failures++;
    if (distance_reciprocal(3) != 349525) failures++;
    if (distance_reciprocal(255) != 4112) failures++;
    if (confidence_reciprocal(1) != 16711680) failures++;
    if (confidence_reciprocal(93) != 179695) failures++;
    if (normalized_distance(-12827, 101) != -130049) failures++;
    if (normalized_distance(1000, 10) != 102400) failures++;
    if (brick_index({11'd3, 11'd9, 11'd6}) != 5'b00101) failures++;

    // cap 100, band 127, a weight-1 sample of -127 on W = 100, S = -12700
    u = '0;
    u.distance = -12'sd127;
    u.weight = 8'd1;
    word = '0;
    word[63:48] = -16'sd12700;
    word[47:40] = 8'd100;
    f = fuse(word, u, 127, 100);
    if (unpack_voxel(f.word).sum != -6477 || unpack_voxel(f.word).weight != 51 || !f.halved) failures++;
    if (int'($signed(f.record.distance)) != -130046) failures++;

    // counts 3, 3, 2 with no match: entry 2 is replaced
    word = '0;
    word[39:32] = 8'd5; word[31:27] = 5'd3;
    word[26:19] = 8'd7; word[18:14] = 5'd3;
    word[13:6] = 8'd9; word[5:1] = 5'd2;
    u.label = 8'd11;
    f = fuse(word, u, 127, 255);
    if (f.word[13:6] != 8'd11 || f.word[5:1] != 5'd1 || f.record.top_class != 8'd5) failures++;
    if (f.record.top_confidence != 8'd109) failures++;
    return failures;
  endfunction

  // FILL COMMAND
  class fill_command;
    bit [1:0] opcode;
    int lane;
    int index;
    bit [32:0] coord;
    bit [11:0] handle;
    bit [63:0] words[8];
    int received;
    bit cut;
    bit taken;
    bit done;
    bit lost[8];
    longint header_cycle;
    longint last_word_cycle;
  endclass

  // REFERENCE MODEL
  class vfu_model;

    // Brick tables and payload, with what the testbench knows of them
    bit brick_valid[LANES][BRICKS];
    bit [32:0] brick_tag[LANES][BRICKS];
    bit [11:0] brick_handle[LANES][BRICKS];
    bit tag_known[LANES][BRICKS];
    bit [63:0] payload[LANES][BRICKS][8];
    bit payload_known[LANES][BRICKS][8];

    // Core configuration state
    bit configured;

    // Ring registers
    bit [LANES-1:0] ring_enable;
    bit ring_configured;
    int ring_band;
    int ring_cap;
    bit [1:0] node_id;

    // Fill engine as seen from the ports
    fill_command commands[$];
    fill_command current;
    bit [63:0] expected_drain[$];
    int expected_drain_known[$];    // 2 whole beat, 1 outside the tag and handle, 0 nothing

    // Counter history in clk cycles, with the events of one counter in sampling order.
    // A counted event was counted between its sampling edge and its record, LATENCY
    // later. An event lost in a core reset may have been counted at any time or never.
    longint event_sample[COUNTERS][$];
    int event_counted[COUNTERS][$];
    longint clear_start[COUNTERS][$];
    longint clear_end[COUNTERS][$];
    longint reset_fall[$];
    longint reset_rise[$];

    int word_rule_failures;
    int free_outcomes;

    function new();
      for (int lane = 0; lane < LANES; lane++)
        for (int index = 0; index < BRICKS; index++) begin
          brick_valid[lane][index] = 0;
          brick_tag[lane][index] = '0;
          brick_handle[lane][index] = '0;
          tag_known[lane][index] = 0;
          for (int offset = 0; offset < 8; offset++) begin
            payload[lane][index][offset] = '0;
            payload_known[lane][index][offset] = 0;
          end
        end
      configured = 0;
      ring_reset();
      current = null;
      word_rule_failures = 0;
      free_outcomes = 0;
    endfunction

    // RING NODE
    function void ring_reset();
      ring_enable = '1;
      ring_configured = 0;
      ring_band = 127;
      ring_cap = 255;
    endfunction

    function bit is_counter(bit [7:0] address);
      return (address >= ADDR_MISS && address < ADDR_MISS + LANES) ||
             (address >= ADDR_SAT && address < ADDR_SAT + LANES);
    endfunction

    function int counter_number(bit [7:0] address);
      if (address >= ADDR_SAT)
        return LANES + int'(address - ADDR_SAT);
      return int'(address - ADDR_MISS);
    endfunction

    function bit [31:0] control_value();
      return {ring_configured, 27'd0, ring_enable};
    endfunction

    // Expected output of one frame, and its effect on the registers. Counter reads
    // and the fresh bit of reserved reads are judged by the caller.
    function frame_t serve(frame_t in, output bit counter_read, output bit counter_clear);
      frame_t out;
      bit [7:0] address;
      out = in;
      counter_read = 0;
      counter_clear = 0;
      if (in.node != node_id || in.done)
        return out;
      address = in.address;
      out.done = 1;
      out.error = 0;
      out.fresh = 0;
      if (in.write) begin
        case (address)
          ADDR_ID: out.error = 1;
          ADDR_CONTROL: begin
            ring_enable = in.data[LANES-1:0];
            ring_configured = in.data[31];
          end
          ADDR_BAND: ring_band = (in.data[6:0] == 0) ? 1 : int'(in.data[6:0]);
          ADDR_CAP: ring_cap = (in.data[7:0] == 0) ? 1 : int'(in.data[7:0]);
          default: begin
            if (is_counter(address))
              counter_clear = 1;
            else
              out.error = 1;
          end
        endcase
      end else begin
        out.fresh = 1;
        case (address)
          ADDR_ID: out.data = {16'h5646, 8'h01, 4'(LANES), 2'b00, node_id};
          ADDR_CONTROL: out.data = control_value();
          ADDR_BAND: out.data = 32'(ring_band);
          ADDR_CAP: out.data = 32'(ring_cap);
          default: begin
            if (is_counter(address)) begin
              counter_read = 1;
            end else begin
              out.data = '0;
              out.error = 1;
            end
          end
        endcase
      end
      return out;
    endfunction

    function settings_t ring_settings();
      settings_t s;
      s.configured = ring_configured;
      s.band = ring_band;
      s.cap = ring_cap;
      s.enable = ring_enable;
      return s;
    endfunction

    // CORE RESET
    function void core_reset(longint fall_cycle);
      for (int lane = 0; lane < LANES; lane++)
        for (int index = 0; index < BRICKS; index++)
          brick_valid[lane][index] = 0;
      configured = 0;
      foreach (commands[i]) begin
        if (!commands[i].done && commands[i].opcode == OP_INSTALL)
          forget_brick(commands[i].lane, commands[i].index);
      end
      commands.delete();
      current = null;
      expected_drain.delete();
      expected_drain_known.delete();
      for (int n = 0; n < COUNTERS; n++) begin
        clear_start[n].push_back(fall_cycle);
        clear_end[n].push_back(fall_cycle + 4);
      end
    endfunction

    function void forget_brick(int lane, int index);
      tag_known[lane][index] = 0;
      for (int offset = 0; offset < 8; offset++)
        payload_known[lane][index][offset] = 0;
    endfunction

    // FILL PARSER
    // Beats are parsed in the order in which the fill port took them.
    function void fill_beat(bit [63:0] beat, longint cycle);
      header_t h;
      if (beat[0]) begin
        h = header_t'(beat);
        if (current != null && current.opcode == OP_INSTALL && current.received < 8)
          current.cut = 1;
        current = null;
        if ((h.opcode == OP_INSTALL || h.opcode == OP_EVICT) && int'(h.lane) < LANES) begin
          current = new();
          current.opcode = h.opcode;
          current.lane = int'(h.lane);
          current.index = int'(h.index);
          current.coord = h.coord;
          current.handle = h.handle;
          current.received = 0;
          current.cut = 0;
          current.taken = 0;
          current.done = 0;
          current.header_cycle = cycle;
          current.last_word_cycle = NEVER;
          commands.push_back(current);
          if (h.opcode == OP_EVICT)
            current = null;
        end
      end else if (current != null) begin
        current.words[current.received] = beat;
        current.received++;
        if (current.received == 8) begin
          current.last_word_cycle = cycle;
          current = null;
        end
      end
    endfunction

    // Take the command at position position, finishing every command ahead of it
    function void take_through(int position);
      for (int i = 0; i <= position; i++) begin
        if (!commands[i].taken)
          take(commands[i]);
        if (i < position)
          finish(commands[i]);
      end
    endfunction

    function void take(fill_command c);
      int lane;
      int index;
      lane = c.lane;
      index = c.index;
      c.taken = 1;
      if (c.opcode == OP_EVICT) begin
        expected_drain.push_back(make_header(OP_EVICT, 2'(lane), 5'(index), brick_tag[lane][index],
                                             brick_handle[lane][index], brick_valid[lane][index]));
        expected_drain_known.push_back(tag_known[lane][index] ? 2 : 1);
        for (int offset = 0; offset < 8; offset++) begin
          expected_drain.push_back(payload[lane][index][offset]);
          expected_drain_known.push_back(payload_known[lane][index][offset] ? 2 : 0);
        end
        brick_valid[lane][index] = 0;
      end else begin
        brick_valid[lane][index] = 0;
        forget_brick(lane, index);
      end
    endfunction

    // The words of an install may still be arriving when the header is taken, so the
    // tag and payload are set when the install completes.
    function void finish(fill_command c);
      if (!c.taken)
        take(c);
      if (c.opcode == OP_INSTALL && !c.cut && c.received == 8) begin
        brick_tag[c.lane][c.index] = c.coord;
        brick_handle[c.lane][c.index] = c.handle;
        tag_known[c.lane][c.index] = 1;
        for (int offset = 0; offset < 8; offset++) begin
          payload[c.lane][c.index][offset] = c.words[offset];
          payload_known[c.lane][c.index][offset] = !c.lost[offset];
        end
        brick_valid[c.lane][c.index] = 1;
      end
      c.done = 1;
    endfunction

    // Retire finished commands from the head of the list
    function void retire();
      while (commands.size() > 0 && commands[0].done)
        void'(commands.pop_front());
    endfunction

    // Every command with all its beats is finished. Returns 0 when a command is still
    // missing beats, so that the caller can report a stalled fill.
    function bit finish_all();
      for (int i = 0; i < commands.size(); i++) begin
        if (commands[i].opcode == OP_INSTALL && !commands[i].cut && commands[i].received < 8)
          return 0;
        finish(commands[i]);
      end
      retire();
      return 1;
    endfunction

    function bit brick_hits(int lane, bit [32:0] coord);
      int index;
      index = int'(brick_index(coord));
      return brick_valid[lane][index] && tag_known[lane][index] && brick_tag[lane][index] == coord;
    endfunction

    // Resolve the lookup of an update against commands in progress. The port's
    // outcome is accepted when some order of the commands allows it, and the model
    // then moves to the earliest such state. Returns 0 when no order allows it.
    function bit resolve_lookup(int lane, bit [32:0] coord, bit dut_hit, longint sample_cycle);
      int index;
      index = int'(brick_index(coord));
      if (brick_hits(lane, coord) == dut_hit)
        return 1;
      for (int i = 0; i < commands.size(); i++) begin
        fill_command c;
        c = commands[i];
        if (c.done)
          continue;
        if (c.header_cycle > sample_cycle + 4)
          break;
        if (c.lane != lane || c.index != index)
          continue;
        if (!dut_hit) begin
          // the command took its header before the tag compare
          take_through(i);
          retire();
          free_outcomes++;
          return 1;
        end
        if (c.opcode == OP_INSTALL && c.coord == coord && !c.cut && c.received == 8 &&
            c.last_word_cycle <= sample_cycle + 4) begin
          take_through(i);
          finish(c);
          retire();
          free_outcomes++;
          return 1;
        end
      end
      return 0;
    endfunction

    // Apply a hit update to the payload
    function fusion_t apply_hit(int lane, update_t u, int band, int cap, output bit known);
      int index;
      int offset;
      fusion_t f;
      index = int'(brick_index(update_coord(u)));
      offset = int'(u.offset);
      known = payload_known[lane][index][offset];
      f = fuse(payload[lane][index][offset], u, band, cap);
      return f;
    endfunction

    // A word that kept the rule before the update must keep it after
    function void store_hit(int lane, update_t u, fusion_t f);
      int index;
      int offset;
      index = int'(brick_index(update_coord(u)));
      offset = int'(u.offset);
      if (word_in_range(payload[lane][index][offset]) && !word_in_range(f.word))
        word_rule_failures++;
      payload[lane][index][offset] = f.word;
    endfunction

    // The write of an update lost in a reset may or may not have landed, also on an
    // install that the port finished before the model took it
    function void forget_voxel(int lane, update_t u);
      int index;
      index = int'(brick_index(update_coord(u)));
      payload_known[lane][index][int'(u.offset)] = 0;
      foreach (commands[i])
        if (!commands[i].taken && commands[i].opcode == OP_INSTALL && commands[i].lane == lane &&
            commands[i].index == index)
          commands[i].lost[int'(u.offset)] = 1;
    endfunction

    // COUNTERS
    function void count_event(int counter, longint sample_cycle, bit counted);
      int previous;
      previous = (event_counted[counter].size() == 0) ? 0 : event_counted[counter][$];
      event_sample[counter].push_back(sample_cycle);
      event_counted[counter].push_back(previous + int'(counted));
    endfunction

    function void counter_clear(int counter, longint first_cycle, longint last_cycle);
      clear_start[counter].push_back(first_cycle);
      clear_end[counter].push_back(last_cycle);
    endfunction

    function void note_core_reset(longint fall_cycle);
      reset_fall.push_back(fall_cycle);
      reset_rise.push_back(NEVER / 4);
    endfunction

    function void note_core_release(longint rise_cycle);
      if (reset_rise.size() > 0)
        reset_rise[reset_rise.size() - 1] = rise_cycle;
    endfunction

    // Number of events of a counter sampled at or before cycle
    function int events_through(int counter, longint cycle);
      int low;
      int high;
      int middle;
      low = 0;
      high = event_sample[counter].size();
      while (low < high) begin
        middle = (low + high) / 2;
        if (event_sample[counter][middle] <= cycle)
          low = middle + 1;
        else
          high = middle;
      end
      return low;
    endfunction

    function int counted_through(int counter, longint cycle);
      int events;
      events = events_through(counter, cycle);
      return (events == 0) ? 0 : event_counted[counter][events - 1];
    endfunction

    // A counter value read at read_cycle must equal the count at some cycle no older
    // than age_cycles, taken in the epoch between two clears that held then.
    function bit counter_value_ok(int counter, longint value, longint read_cycle, longint age_cycles,
                                  output longint low_bound, output longint high_bound);
      longint oldest;
      longint reach[$];
      int epochs;
      oldest = read_cycle - age_cycles;

      // Until every counter has been copied after a core reset, the mirror may still
      // hold a value from before it. A reset that falls while an earlier one still
      // allows older values keeps that allowance.
      foreach (reset_fall[i]) begin
        longint earliest;
        earliest = reset_fall[i] - age_cycles;
        for (int j = 0; j < i; j++)
          if (reset_rise[j] + age_cycles >= reset_fall[i] && reach[j] < earliest)
            earliest = reach[j];
        reach.push_back(earliest);
      end
      foreach (reset_fall[i])
        if (reset_rise[i] + age_cycles >= read_cycle && reach[i] < oldest)
          oldest = reach[i];

      low_bound = -1;
      high_bound = -1;
      epochs = clear_start[counter].size();
      for (int e = 0; e <= epochs; e++) begin
        longint start_early;
        longint start_late;
        longint end_late;
        longint first;
        longint last;
        longint low;
        longint high;
        start_early = (e == 0) ? -NEVER : clear_start[counter][e-1];
        start_late = (e == 0) ? -NEVER : clear_end[counter][e-1];
        end_late = (e == epochs) ? NEVER : clear_end[counter][e];
        first = (oldest > start_early) ? oldest : start_early;
        last = (read_cycle < end_late) ? read_cycle : end_late;
        if (first > last)
          continue;

        // surely counted: sampled after the clear, record out by the oldest cycle
        low = counted_through(counter, first - LATENCY) - counted_through(counter, start_late - 1);
        if (low < 0)
          low = 0;

        // possibly counted: sampled by the last cycle and not counted before the clear
        high = events_through(counter, last) - counted_through(counter, start_early - LATENCY - 1);

        if (low > 64'hFFFF_FFFF)
          low = 64'hFFFF_FFFF;
        if (high > 64'hFFFF_FFFF)
          high = 64'hFFFF_FFFF;
        if (low_bound < 0 || low < low_bound)
          low_bound = low;
        if (high > high_bound)
          high_bound = high;
        if (value >= low && value <= high)
          return 1;
      end
      return 0;
    endfunction

  endclass

endpackage
