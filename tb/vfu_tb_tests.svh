  // COMMON STEPS
  task automatic install_bricks(int per_lane, bit fresh);
    for (int lane = 0; lane < times(LANES); lane++)
      for (int i = 0; i < times(per_lane); i++)
        install(lane, random_coord((i * 7 + lane * 3) % BRICKS), fresh);
  endtask

  task automatic capture(int lane);
    captured[lane].delete();
    capture_on[lane] = 1;
  endtask

  task automatic release_capture(int lane);
    capture_on[lane] = 0;
  endtask

  function automatic bit [63:0] entries_word(int sum, int weight, int label0, int count0, int label1, int count1,
                                             int label2, int count2);
    voxel_t v;
    v.sum = sum;
    v.weight = weight;
    v.label[0] = label0;
    v.count[0] = count0;
    v.label[1] = label1;
    v.count[1] = count1;
    v.label[2] = label2;
    v.count[2] = count2;
    return pack_voxel(v);
  endfunction

  task automatic expect_field(string what, longint seen, longint expected);
    if (seen != expected)
      fail($sformatf("%s is %0d, expected %0d", what, seen, expected));
  endtask

  // WORKLOAD
  // Every index of every lane holds a brick before each lane takes one update per
  // cycle for the stretch, mostly hits with some repeats and misses.
  task automatic test_workload();
    int stretch;
    real ratio;
    stretch = 3000;
    configure('1, 100, 200);
    fill_valid_percent = 100;
    drain_ready_percent = 100;
    for (int lane = 0; lane < times(LANES); lane++)
      for (int index = 0; index < times(BRICKS); index++)
        install(lane, random_coord(index), 0);
    settle();

    background_reads = 25;
    hit_percent = 88;
    repeat_percent = 10;
    gap_percent = 0;
    set_traffic(100);
    wait_cycles(4);
    stretch_start = cycle + 2;
    stretch_end = stretch_start + stretch;
    $display("FIGURE workload_start_ns %0.1f", $realtime + 2.0 * period_ns);
    while (cycle < stretch_end)
      @(negedge clk);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    set_traffic(0);
    wait_cycles(LATENCY + 4);
    ratio = real'(stretch_records) / real'(LANES * stretch);
    $display("FIGURE updates_per_lane_cycle %0.4f", ratio);
    if (stretch_records != LANES * stretch)
      fail($sformatf("%0d records over a stretch of %0d cycles on %0d lanes", stretch_records, stretch, LANES));

    // stored words after the stretch
    for (int lane = 0; lane < times(LANES); lane++)
      for (int index = 0; index < times(BRICKS); index += 5)
        evict(lane, index);
    settle();
    wait_ring_cycles(70);
    for (int counter = 0; counter < times(COUNTERS); counter++)
      ring_read((counter < LANES) ? ADDR_MISS + 8'(counter) : ADDR_SAT + 8'(counter - LANES));
    ring_flush();
  endtask

  // DIRECTED FUSION CASES
  task automatic test_directed();
    bit [32:0] coord_a;
    bit [32:0] coord_b;
    bit [32:0] coord_c;
    bit [32:0] twin_near;
    bit [32:0] twin_far;
    bit [63:0] words[8];
    int caps[4];

    configure('1, 127, 255);
    fill_valid_percent = 100;
    drain_ready_percent = 100;

    // DR-1: one update, then 30 idle cycles with an install in the gap
    coord_a = random_coord(9);
    install(0, coord_a, 0);
    settle();
    capture(0);
    send_update(0, make_update(coord_a, 3, 77, 5, 2));
    send_idle(0, 30);
    wait_cycles(2);
    coord_b = random_coord(17);
    install(1, coord_b, 0);
    wait_directed();
    settle();
    release_capture(0);
    expect_field("DR-1 records", captured[0].size(), 1);
    send_update(1, make_update(coord_b, 6, -40, 3, 1));
    wait_directed();
    expect_field("DR-1 installed brick misses", miss_records, 0);
    evict(0, 9);
    settle();

    // DR-9: fresh brick with w = 0 at cap 1
    configure('1, 127, 1);
    coord_c = random_coord(4);
    install(2, coord_c, 1);
    settle();
    capture(2);
    send_update(2, make_update(coord_c, 5, 50, 0, 3));
    send_idle(2, 3);
    send_update(2, make_update(coord_c, 5, 50, 1, 3));
    send_update(2, make_update(coord_c, 5, 50, 1, 3));
    send_update(2, make_update(coord_c, 5, -90, 0, 4));
    wait_directed();
    release_capture(2);
    if (captured[2].size() == 4) begin
      expect_field("DR-9 distance", $signed(captured[2][0].distance), 0);
      expect_field("DR-9 weight", captured[2][0].weight, 0);
      expect_field("DR-9 class", captured[2][0].top_class, 3);
      expect_field("DR-9 confidence", captured[2][0].top_confidence, 255);
      expect_field("cap 1 first distance", $signed(captured[2][1].distance), 51200);
      expect_field("cap 1 halved distance", $signed(captured[2][2].distance), 51200);
      expect_field("cap 1 halved flag", captured[2][2].halved, 1);
      expect_field("cap 1 weight", captured[2][2].weight, 1);
      expect_field("confidence of 3 in 4", captured[2][3].top_confidence, 191);
    end else begin
      fail($sformatf("DR-9 gave %0d records", captured[2].size()));
    end

    // constant samples keep their distance through halving
    caps[0] = 10;
    caps[1] = 64;
    for (int c = 0; c < times(2); c++) begin
      bit [32:0] coord;
      configure('1, 127, caps[c]);
      coord = random_coord(20 + c);
      install(3, coord, 1);
      settle();
      capture(3);
      for (int i = 0; i < times(90); i++) begin
        send_update(3, make_update(coord, 1, 100, (i < 60) ? 1 : rand_range(0, 255), 1));
        send_idle(3, rand_range(0, 3));
      end
      wait_directed();
      release_capture(3);
      // Exact while W stays at 10 or below. Above that the rounding of the reciprocal
      // moves the result by up to 50*W/1024 steps.
      for (int i = 0; i < captured[3].size(); i++) begin
        int error;
        error = $signed(captured[3][i].distance) - 102400;
        if (error < 0)
          error = -error;
        if (error > ((captured[3][i].weight <= 10) ? 0 : 1 + 50 * captured[3][i].weight / 1024))
          fail($sformatf("cap %0d record %0d distance %0d at weight %0d, expected 102400", caps[c], i,
                         $signed(captured[3][i].distance), captured[3][i].weight));
      end
      if (captured[3].size() != 90)
        fail($sformatf("cap %0d gave %0d records", caps[c], captured[3].size()));
    end

    // repeated voxels at distances 1 to 4 against the same updates far apart
    configure('1, 127, 150);
    twin_near = random_coord(12);
    twin_far = random_coord(13);
    for (int offset = 0; offset < times(8); offset++)
      words[offset] = random_word();
    install_words(1, 12, twin_near, words);
    install_words(1, 13, twin_far, words);
    settle();
    for (int distance = 1; distance <= times(4); distance++) begin
      update_t updates[12];
      record_t near_records[$];
      for (int i = 0; i < times(12); i++)
        updates[i] = make_update(twin_near, (i % 3 == 2) ? 4 : 2, rand_range(-200, 200), rand_range(0, 255),
                                 rand_range(0, 3));
      capture(1);
      for (int i = 0; i < times(12); i++) begin
        send_update(1, updates[i]);
        send_idle(1, distance - 1);
      end
      wait_directed();
      near_records = captured[1];
      capture(1);
      for (int i = 0; i < times(12); i++) begin
        update_t far;
        far = updates[i];
        {far.x, far.y, far.z} = twin_far;
        send_update(1, far);
        send_idle(1, 14);
      end
      wait_directed();
      release_capture(1);
      if (near_records.size() != 12 || captured[1].size() != 12) begin
        fail($sformatf("distance %0d twins gave %0d and %0d records", distance, near_records.size(),
                       captured[1].size()));
      end else begin
        for (int i = 0; i < times(12); i++)
          if (near_records[i][62:16] != captured[1][i][62:16])
            fail($sformatf("distance %0d update %0d: %s against far apart %s", distance, i,
                           show_record(near_records[i]), show_record(captured[1][i])));
      end
    end
    evict(1, 12);
    evict(1, 13);
    settle();

    // bursts on one voxel and on neighbours in the same bank
    install(0, random_coord(3), 0);
    install(0, random_coord(7), 0);
    settle();
    for (int i = 0; i < times(40); i++) begin
      bit [32:0] coord;
      coord = live[0][rand_range(0, live[0].size() - 1)];
      send_update(0, make_update(coord, rand_range(0, 1) * 4, rand_range(-300, 300), rand_range(0, 255),
                                 rand_range(0, 4)));
      if (chance(30))
        send_idle(0, rand_range(1, 3));
    end
    wait_directed();

    // misses: unknown coordinates, another tag at a valid index, another lane's brick,
    // and a brick written at an index that is not its fold
    begin
      bit [32:0] other;
      bit [32:0] misplaced;
      longint misses_before;
      misses_before = miss_records;
      other = random_coord(3);
      send_update(0, make_update(other, 2, 10, 1, 1));
      send_update(1, make_update(live[0][0], 2, 10, 1, 1));
      misplaced = random_coord(25);
      words[0] = random_word();
      for (int offset = 1; offset < times(8); offset++)
        words[offset] = words[0];
      install_words(2, 26, misplaced, words);
      settle();
      send_update(2, make_update(misplaced, 0, 10, 1, 1));
      for (int i = 0; i < times(20); i++)
        send_update(3, make_update(33'(rand32()), rand_range(0, 7), 10, 1, 1));
      wait_directed();
      expect_field("misses", miss_records - misses_before, 23);
      evict(2, 26);
      settle();
    end

    // halving at each cap
    caps[0] = 1;
    caps[1] = 100;
    caps[2] = 101;
    caps[3] = 255;
    for (int c = 0; c < times(4); c++) begin
      bit [32:0] coord;
      longint halved_before;
      configure('1, 127, caps[c]);
      coord = random_coord(28 + c);
      for (int offset = 0; offset < times(8); offset++)
        words[offset] = entries_word((caps[c] - offset % 2 + 1 - caps[c] / 255) * (40 - offset),
                                     caps[c] - offset % 2 + 1 - caps[c] / 255, 1, 2, 2, 1, 3, 0);
      install_words(c, 28 + c, coord, words);
      settle();
      halved_before = halved_records;
      for (int i = 0; i < times(60); i++)
        send_update(c, make_update(coord, rand_range(0, 7), rand_range(-127, 127), (i < 30) ? 1 : rand_range(0, 255),
                                   rand_range(0, 3)));
      wait_directed();
      if (halved_records == halved_before)
        fail($sformatf("cap %0d halved nothing", caps[c]));
      evict(c, 28 + c);
      settle();
    end

    // a lowered cap halves once per update
    configure('1, 127, 255);
    begin
      bit [32:0] coord;
      int weights[6];
      coord = random_coord(15);
      for (int offset = 0; offset < times(8); offset++)
        words[offset] = entries_word(250 * 30, 250, 1, 5, 0, 0, 0, 0);
      install_words(2, 15, coord, words);
      settle();
      configure('1, 127, 10);
      capture(2);
      for (int i = 0; i < times(6); i++)
        send_update(2, make_update(coord, 6, 30, 1, 1));
      wait_directed();
      release_capture(2);
      weights = '{126, 64, 33, 17, 9, 10};
      if (captured[2].size() == 6) begin
        for (int i = 0; i < times(6); i++) begin
          expect_field("lowered cap weight", captured[2][i].weight, weights[i]);
          expect_field("lowered cap distance", $signed(captured[2][i].distance), 30720);
        end
      end else begin
        fail($sformatf("lowered cap gave %0d records", captured[2].size()));
      end
    end

    // class entries: match, weakest replacement, ties, saturation and empty entries
    configure('1, 127, 255);
    begin
      bit [32:0] coord;
      int labels[8];
      int top_classes[8];
      coord = random_coord(6);
      words[0] = entries_word(100, 10, 5, 3, 7, 3, 9, 2);
      words[1] = entries_word(100, 10, 5, 2, 7, 2, 9, 2);
      words[2] = entries_word(100, 10, 5, 31, 7, 1, 9, 0);
      words[3] = entries_word(100, 10, 5, 0, 5, 4, 9, 1);
      words[4] = entries_word(100, 10, 5, 0, 7, 0, 9, 0);
      words[5] = entries_word(100, 10, 5, 4, 7, 4, 9, 4);
      words[6] = entries_word(100, 10, 5, 3, 7, 3, 9, 1);
      words[7] = entries_word(100, 10, 8, 1, 8, 1, 8, 1);
      labels = '{11, 11, 5, 5, 9, 7, 9, 8};
      top_classes = '{5, 7, 5, 5, 9, 7, 5, 8};
      install_words(3, 6, coord, words);
      settle();
      capture(3);
      for (int offset = 0; offset < times(8); offset++)
        send_update(3, make_update(coord, offset, 10, 1, labels[offset]));
      wait_directed();
      release_capture(3);
      if (captured[3].size() == 8) begin
        for (int offset = 0; offset < times(8); offset++)
          expect_field($sformatf("offset %0d top class", offset), captured[3][offset].top_class, top_classes[offset]);
      end else begin
        fail($sformatf("class cases gave %0d records", captured[3].size()));
      end
      evict(3, 6);
      settle();
    end

    // Words from the fill port that break |S| <= 127*W saturate the distance and wrap
    // the sum.
    begin
      bit [32:0] coord;
      coord = random_coord(8);
      words[0] = entries_word(32000, 1, 1, 1, 0, 0, 0, 0);
      words[1] = entries_word(-32000, 1, 1, 1, 0, 0, 0, 0);
      words[2] = entries_word(32767, 10, 1, 1, 0, 0, 0, 0);
      words[3] = entries_word(-32768, 10, 1, 1, 0, 0, 0, 0);
      for (int offset = 4; offset < times(8); offset++)
        words[offset] = entries_word(-20000 + 9000 * offset, 1 + offset, 2, 3, 1, 1, 0, 0);
      install_words(0, 8, coord, words);
      settle();
      capture(0);
      send_update(0, make_update(coord, 0, 5, 0, 1));
      send_update(0, make_update(coord, 1, 5, 0, 1));
      send_update(0, make_update(coord, 2, 127, 200, 1));
      send_update(0, make_update(coord, 3, -127, 200, 1));
      for (int offset = 4; offset < times(8); offset++)
        send_update(0, make_update(coord, offset, rand_range(-127, 127), rand_range(0, 255), 1));
      wait_directed();
      release_capture(0);
      if (captured[0].size() == 8) begin
        expect_field("saturated distance", $signed(captured[0][0].distance), 131071);
        expect_field("saturated negative distance", $signed(captured[0][1].distance), -131072);
        expect_field("wrapped sum gives a negative distance", $signed(captured[0][2].distance) < 0, 1);
        expect_field("wrapped sum gives a positive distance", $signed(captured[0][3].distance) > 0, 1);
      end else begin
        fail($sformatf("words outside the rule gave %0d records", captured[0].size()));
      end
      evict(0, 8);
      settle();
    end
  endtask

  // FUSION SWEEPS
  task automatic test_fusion();
    int caps[3];
    caps = '{100, 101, 200};
    fill_valid_percent = 100;
    drain_ready_percent = 100;

    // DR-2: equal-sign samples at the band edge never turn the distance over
    for (int c = 0; c < times(3); c++)
      for (int mode = 1; mode <= times(2); mode++) begin
        int band;
        band = (mode == 2 && c == 1) ? 50 : 127;
        configure('1, band, caps[c]);
        for (int lane = 0; lane < times(LANES); lane++)
          install(lane, random_coord(lane * 5 + c), 1);
        settle();
        for (int lane = 0; lane < times(LANES); lane++)
          capture(lane);
        for (int i = 0; i < times(150); i++)
          for (int lane = 0; lane < times(LANES); lane++) begin
            int sign;
            int sample;
            sign = (lane % 2 == 0) ? 1 : -1;
            sample = (i % 5 == 4) ? 2000 : 127;
            send_update(lane, make_update(live[lane][0], (lane < 2) ? 0 : rand_range(0, 1), sign * sample,
                                          (mode == 1) ? 1 : rand_range(0, 255), rand_range(0, 2)));
          end
        wait_directed();
        for (int lane = 0; lane < times(LANES); lane++) begin
          release_capture(lane);
          if (captured[lane].size() != 150)
            fail($sformatf("cap %0d lane %0d gave %0d records", caps[c], lane, captured[lane].size()));
          for (int i = 0; i < captured[lane].size(); i++) begin
            int distance;
            int limit;
            distance = $signed(captured[lane][i].distance);
            limit = band * 1024 + (band * captured[lane][i].weight) / 2048 + 1;
            if ((lane % 2 == 0 && distance < 0) || (lane % 2 == 1 && distance > 0) || distance > limit ||
                distance < -limit)
              fail($sformatf("cap %0d band %0d lane %0d record %0d distance %0d", caps[c], band, lane, i, distance));
          end
        end
        for (int lane = 0; lane < times(LANES); lane++)
          evict(lane, int'(brick_index(live[lane][0])));
        settle();
      end

    // random fusion with heavy reuse of voxels
    configure('1, 127, 255);
    install_bricks(6, 0);
    settle();
    background_reads = 20;
    hit_percent = 60;
    repeat_percent = 35;
    for (int round = 0; round < times(6); round++) begin
      int cap;
      cap = (round % 3 == 0) ? rand_range(1, 20) : rand_range(1, 255);
      set_traffic(0);
      wait_cycles(LATENCY + 2);
      configure('1, rand_range(1, 127), cap);
      weight_mode = round % 3;
      distance_mode = (round == 4) ? 2 : 0;
      set_traffic(90);
      wait_cycles(500);
    end
    set_traffic(0);
    for (int lane = 0; lane < times(LANES); lane++)
      for (int i = 0; i < times(6); i++)
        evict(lane, (i * 7 + lane * 3) % BRICKS);
    settle();
  endtask

  // FILL AND DRAIN
  task automatic test_fill();
    bit [32:0] coord;
    bit [63:0] words[8];
    configure('1, 127, 255);

    // an evict of an index never written since power-up drains voxel words with
    // marker 0, whatever the payload memory held at power-up
    drain_ready_percent = 100;
    evict(0, 0);
    settle();
    fill_valid_percent = 60;
    drain_ready_percent = 70;
    install_bricks(8, 0);
    settle();

    // DR-8: drain_ready low in each beat of an evict in turn
    drain_ready_percent = 100;
    for (int beat = 0; beat < times(9); beat++) begin
      int lane;
      lane = beat % LANES;
      coord = live[lane][0];
      drain_stall_beat = beat;
      drain_stall_left = 1 + beat % 3;
      evict(lane, int'(brick_index(coord)));
      settle();
      if (drain_stall_left != 0)
        fail($sformatf("the drain stall at beat %0d never happened", beat));
      install(lane, coord, 0);
      settle();
    end

    // an update arrives while the drain is stalled
    coord = live[2][1];
    drain_stall_beat = 3;
    drain_stall_left = 12;
    traffic_rate[2] = 100;
    hit_percent = 90;
    evict(2, int'(brick_index(coord)));
    for (int i = 0; i < times(30); i++)
      send_update(2, make_update(coord, rand_range(0, 7), rand_range(-50, 50), 1, 1));
    wait_directed();
    traffic_rate[2] = 0;
    settle();
    if (drain_stall_left != 0)
      fail("the drain stall with updates never happened");
    drain_stall_beat = -1;
    install(2, coord, 0);
    settle();

    // back-pressure on both ports with traffic on every lane
    fill_valid_percent = 50;
    drain_ready_percent = 40;
    hit_percent = 80;
    repeat_percent = 10;
    set_traffic(60);
    for (int round = 0; round < times(12); round++) begin
      int lane;
      int index;
      lane = rand_range(0, LANES - 1);
      index = int'(brick_index(live[lane][rand_range(0, live[lane].size() - 1)]));
      evict(lane, index);
      install(lane, random_coord(index), 0);
      wait_cycles(rand_range(5, 40));
    end
    while (fill_queue.size() > 0)
      @(negedge clk);
    wait_cycles(200);
    set_traffic(0);
    settle();

    // updates at the index of an evict and an install while their headers go in
    fill_valid_percent = 100;
    drain_ready_percent = 100;
    for (int round = 0; round < times(8); round++) begin
      bit [32:0] old_coord;
      bit [32:0] new_coord;
      int lane;
      int index;
      lane = round % LANES;
      old_coord = live[lane][round % live[lane].size()];
      index = int'(brick_index(old_coord));
      new_coord = random_coord(index);
      for (int i = 0; i < times(40); i++)
        send_update(lane, make_update((i % 2 == 0) ? old_coord : new_coord, rand_range(0, 7), rand_range(-90, 90),
                                      rand_range(0, 9), rand_range(0, 3)));
      wait_cycles(rand_range(0, 8));
      evict(lane, index);
      install(lane, new_coord, 0);
      wait_directed();
      settle();
    end

    // framing: stray words, ignored opcodes, an install cut by a header
    fill_queue.push_back(random_word());
    fill_queue.push_back(random_word());
    fill_queue.push_back(make_header(2'b00, 2'd1, 5'd3, 33'(rand32()), 12'd5, 1'b0));
    fill_queue.push_back(random_word());
    fill_queue.push_back(make_header(2'b11, 2'd0, 5'd4, 33'(rand32()), 12'd6, 1'b0));
    for (int i = 0; i < times(8); i++)
      fill_queue.push_back(random_word());
    coord = random_coord(30);
    install(0, coord, 0);
    settle();
    send_update(0, make_update(coord, 7, 12, 3, 2));
    wait_directed();

    coord = random_coord(29);
    for (int i = live[1].size() - 1; i >= 0; i--)
      if (brick_index(live[1][i]) == 5'd29)
        live[1].delete(i);
    fill_queue.push_back(make_header(OP_INSTALL, 2'd1, 5'd29, coord, 12'h0AB, 1'b0));
    for (int i = 0; i < times(3); i++)
      fill_queue.push_back(random_word());
    install(1, random_coord(21), 0);
    settle();
    send_update(1, make_update(coord, 0, 12, 3, 2));
    send_update(1, make_update(live[1][$], 0, 12, 3, 2));
    wait_directed();
    evict(1, 29);
    evict(1, 21);
    settle();

    // a brick under an index that is not its fold drains with its own tag
    coord = random_coord(11);
    for (int offset = 0; offset < times(8); offset++)
      words[offset] = random_word();
    install_words(3, 10, coord, words);
    settle();
    send_update(3, make_update(coord, 0, 12, 3, 2));
    wait_directed();
    evict(3, 10);
    settle();
  endtask

  // REGISTER RING
  // Address decoding follows Formal Checks for RF Digital Control Interfaces, section
  // SPI Decoder Properties: every address selects one register or none, and a write to
  // a reserved address is ignored rather than aliased.
  task automatic test_ring();
    fill_valid_percent = 100;
    background_reads = 0;

    // reset values at every address
    for (int address = 0; address < times(256); address++)
      ring_read(8'(address));
    ring_flush();

    // distinct values in the three RW registers, with unused bits set
    ring_write(ADDR_CONTROL, 32'h7FFF_FFF5);
    ring_write(ADDR_BAND, 32'hFFFF_FF2A);
    ring_write(ADDR_CAP, 32'hFFFF_FF9C);
    for (int address = 0; address < times(256); address++)
      ring_read(8'(address));
    ring_flush();

    // Read-only and range-limited fields, as in Formal Checks for RF Digital Control
    // Interfaces, section Field-Level Constraints: writes to ID and reserved addresses
    // change nothing, and 0 stores 1 in BAND and CAP.
    for (int address = 0; address < times(256); address++)
      if (address != ADDR_CONTROL && address != ADDR_BAND && address != ADDR_CAP && !model.is_counter(8'(address)))
        ring_write(8'(address), rand32());
    for (int address = 0; address < times(4); address++)
      ring_read(8'(address));
    ring_write(ADDR_BAND, 32'd0);
    ring_write(ADDR_CAP, 32'd0);
    ring_read(ADDR_BAND);
    ring_read(ADDR_CAP);
    ring_write(ADDR_BAND, 32'h80);
    ring_write(ADDR_CAP, 32'h100);
    ring_read(ADDR_BAND);
    ring_read(ADDR_CAP);
    ring_write(ADDR_BAND, 32'hFFFF_FFFF);
    ring_write(ADDR_CAP, 32'hFFFF_FFFF);
    ring_write(ADDR_CONTROL, 32'h0000_000A);
    for (int address = 0; address < times(4); address++)
      ring_read(8'(address));
    ring_flush();

    // frames for other nodes and frames already served pass unchanged
    for (int i = 0; i < times(60); i++) begin
      frame_t f;
      f = frame_t'({rand32(), rand32()});
      if (i % 2 == 0)
        f.node = model.node_id + 2'(rand_range(1, 3));
      else begin
        f.node = model.node_id;
        f.done = 1;
      end
      ring_send(f);
    end
    ring_flush();

    // the configuration reaches the core: lanes 1 and 3 disabled, narrow band
    configure(4'b0101, 20, 60);
    install_bricks(4, 0);
    settle();
    hit_percent = 70;
    set_traffic(80);
    wait_cycles(400);
    configure(4'b1110, 90, 30);
    wait_cycles(400);

    // counter clears with and without traffic
    background_reads = 40;
    for (int counter = 0; counter < times(COUNTERS); counter++) begin
      ring_write((counter < LANES) ? ADDR_MISS + 8'(counter) : ADDR_SAT + 8'(counter - LANES), rand32());
      wait_ring_cycles(rand_range(3, 20));
    end
    wait_ring_cycles(90);
    set_traffic(0);
    for (int counter = 0; counter < times(COUNTERS); counter++)
      ring_write((counter < LANES) ? ADDR_MISS + 8'(counter) : ADDR_SAT + 8'(counter - LANES), rand32());
    wait_ring_cycles(80);
    background_reads = 0;
    for (int counter = 0; counter < times(COUNTERS); counter++)
      ring_read((counter < LANES) ? ADDR_MISS + 8'(counter) : ADDR_SAT + 8'(counter - LANES));
    ring_flush();
    configure('1, 127, 255);
  endtask

  // CORE RESET ALONE
  // DR-5: a core reset in mid-traffic at ten ring phases, with a configuration far from
  // the reset values. Every record and fill_ready are checked throughout.
  task automatic test_core_reset();
    configure(4'b1011, 50, 100);
    fill_valid_percent = 100;
    drain_ready_percent = 80;
    install_bricks(4, 0);
    settle();
    background_reads = 30;
    hit_percent = 85;
    set_traffic(100);
    for (int phase = 0; phase < times(10); phase++) begin
      longint beats_before;
      // half of the trials cut an install after its fourth beat
      if (phase % 2 == 1) begin
        install(phase % LANES, random_coord(phase + 20), 0);
        beats_before = fill_beats_taken;
        while (fill_beats_taken < beats_before + 4)
          @(negedge clk);
        fill_valid_percent = 0;
      end else begin
        // beats are still offered while the reset falls
        for (int i = 0; i < times(3); i++)
          install((phase + i) % LANES, random_coord(phase + 24 + i), 0);
      end
      @(posedge ring_clk);
      pulse_resets(1, 0, 0.3 + phase * 1.0, RESET_MIN_NS + 0.2 * phase);
      wait_cycles(80);
      wait_landed();
      // the manager resends every command cut by the reset
      fill_valid_percent = 100;
      install_bricks(4, 0);
      wait_cycles(60);
    end
    settle();

    // a reset with the core idle and a long hold, then an update at every edge after it
    set_traffic(0);
    wait_cycles(30);
    set_traffic(100);
    pulse_resets(1, 0, 0.4, 300.0);
    wait_cycles(40);
    wait_landed();
    install_bricks(2, 0);
    settle();

    // A core reset of about 100 ring periods with CONTROL rewritten to configured 0
    // 20 periods into it and an install offered before the release: the core leaves
    // the reset unconfigured, takes every update as a miss and no fill beat.
    configure(4'b0101, 30, 200);
    wait_landed();
    set_traffic(100);
    background_reads = 0;
    wait_cycles(100);
    begin
      real start;
      real stop;
      start = clear_of_edges($realtime + 0.3);
      #(start - $realtime);
      rst_n = 0;
      wait_ring_cycles(20);
      ring_write(ADDR_CONTROL, 32'h0000_000F);
      ring_read(ADDR_CONTROL);
      wait_ring_cycles(70);
      install(1, random_coord(6), 0);
      stop = clear_of_edges(start + 100.0 * RING_PERIOD_NS);
      #(stop - $realtime);
      rst_n = 1;
    end
    for (int i = 0; i < times(6); i++) begin
      wait_ring_cycles(20);
      ring_read(ADDR_CONTROL);
    end
    ring_flush();
    configure('1, 127, 255);
    settle();
    set_traffic(0);
  endtask

  // DR-6: a minimum-length core reset at each core cycle of a counter transfer, at
  // several ring phases, while every counter is read from the ring
  task automatic test_counter_reset();
    int trials;
    trials = 96;
    configure('1, 127, 180);
    fill_valid_percent = 100;
    install_bricks(2, 0);
    settle();
    hit_percent = 60;
    repeat_percent = 20;
    for (int lane = 0; lane < times(LANES); lane++)
      traffic_rate[lane] = 20 + 25 * lane;
    background_reads = 100;
    wait_ring_cycles(70);

    // The counter handshake restarts in step with each reset release, so a delay that
    // grows by one cycle per trial meets every cycle of a transfer up to 96 cycles long.
    for (int trial = 0; trial < times(trials); trial++) begin
      real release_time;
      pulse_resets(1, 0, 0.2, RESET_MIN_NS);
      release_time = $realtime;
      wait_cycles(20);
      wait_landed();
      install_bricks(1, 0);
      #(release_time + (age_cycles + 40 + trial) * period_ns - $realtime);
    end
    wait_cycles(age_cycles + 40);
    set_traffic(0);
  endtask

  // RING RESET ALONE
  // DR-7: counters are read from the first ring edge after the reset, while the core
  // keeps its configuration and its traffic.
  task automatic test_ring_reset();
    configure(4'b1101, 60, 150);
    fill_valid_percent = 100;
    install_bricks(4, 0);
    settle();
    hit_percent = 50;
    set_traffic(85);
    wait_cycles(600);
    for (int trial = 0; trial < times(6); trial++) begin
      ring_flush();
      for (int i = 0; i < times(60); i++)
        ring_read((i % 10 == 9) ? ADDR_CONTROL : (i % 10 < LANES) ? ADDR_MISS + 8'(i % 10) :
                  ADDR_SAT + 8'(i % 10 - LANES));
      // fill beats keep arriving through the ring reset
      for (int i = 0; i < times(6); i++) begin
        int lane;
        lane = (trial + i) % LANES;
        install(lane, random_coord((trial * 5 + i * 11) % BRICKS), 0);
      end
      wait_ring_cycles(3);
      @(posedge ring_clk);
      pulse_resets(0, 1, 0.5 + trial * 1.3, RESET_MIN_NS + trial * 0.7);
      ring_flush();
      background_reads = 60;
      wait_ring_cycles(70);
      background_reads = 0;
      if (trial == 5)
        configure(4'b0111, 30, 90);
      else
        reconfigure_after_ring_reset();
      wait_cycles(100);
    end

    // Ring resets of 100 to 250 periods while every lane misses in every cycle with
    // CAP at 1, then a counter read at every ring edge: a read is fresh 0 until the
    // counter's next copy, and at most 64 ring periods old from then on.
    configure('1, 60, 1);
    hit_percent = 0;
    set_traffic(100);
    wait_cycles(300);
    for (int trial = 0; trial < times(3); trial++) begin
      ring_flush();
      @(posedge ring_clk);
      pulse_resets(0, 1, 0.5 + trial * 2.1, (trial == 0) ? 100.0 * RING_PERIOD_NS :
                   (trial == 1) ? 194.0 * RING_PERIOD_NS : 250.0 * RING_PERIOD_NS);
      for (int i = 0; i < times(90); i++)
        ring_read((i % 8 < LANES) ? ADDR_MISS + 8'(i % 8) : ADDR_SAT + 8'(i % 8 - LANES));
      ring_flush();
      reconfigure_after_ring_reset();
    end
    set_traffic(0);
  endtask

  // MINIMUM-LENGTH RESETS
  // Each reset alone and both together, one core cycle later after each release than
  // the trial before, so that every cycle of a transfer between the clocks is hit.
  task automatic test_resets();
    int trials;
    trials = 96;
    configure(4'b1111, 90, 120);
    fill_valid_percent = 100;
    install_bricks(2, 0);
    settle();
    hit_percent = 70;
    set_traffic(70);
    background_reads = 50;
    for (int trial = 0; trial < times(trials); trial++) begin
      bit core;
      bit ring;
      real release_time;
      core = (trial % 3) != 1;
      ring = (trial % 3) != 0;
      pulse_resets(core, ring, 0.15, RESET_MIN_NS);
      release_time = $realtime;
      if (ring) begin
        ring_flush();
        configure(4'b1111, 90, 120);
      end
      wait_cycles(30);
      wait_landed();
      if (core)
        install_bricks(2, 0);
      #(release_time + (320 + trial) * period_ns - $realtime);
    end
    settle();
    set_traffic(0);
  endtask

  // CONFIGURATION LANDING UNDER TRAFFIC
  // Every lane takes an update at every edge while copies land that toggle one
  // lane's enable and change BAND and CAP. The toggled lane pins the landing edge,
  // and clamped samples with large weights show which band and cap every other
  // update read.
  task automatic test_landing();
    bit [LANES-1:0] enable;
    configure('1, 100, 200);
    fill_valid_percent = 100;
    for (int lane = 0; lane < times(LANES); lane++)
      install(lane, random_coord(lane * 9 + 2), 0);
    settle();
    hit_percent = 100;
    repeat_percent = 0;
    gap_percent = 0;
    distance_mode = 2;
    weight_mode = 2;
    background_reads = 0;
    enable = '1;
    set_traffic(100);
    for (int change = 0; change < times(16); change++) begin
      enable[change % LANES] = !enable[change % LANES];
      configure(enable, (change % 2 == 0) ? 20 + change : 100 - change, (change % 2 == 0) ? 40 + change : 220 - change);
    end
    set_traffic(0);
    wait_cycles(LATENCY + 2);
  endtask

  // RANDOM MIX
  task automatic test_random();
    configure(4'(rand_range(1, 15)) | 4'b0001, rand_range(1, 127), rand_range(1, 255));
    fill_valid_percent = 80;
    drain_ready_percent = 80;
    install_bricks(10, 0);
    settle();
    background_reads = 30;
    for (int round = 0; round < times(50); round++) begin
      int action;
      hit_percent = rand_range(30, 95);
      repeat_percent = rand_range(0, 40);
      weight_mode = rand_range(0, 2);
      distance_mode = chance(10) ? 2 : 0;
      fill_valid_percent = rand_range(30, 100);
      drain_ready_percent = rand_range(20, 100);
      for (int lane = 0; lane < times(LANES); lane++)
        traffic_rate[lane] = rand_range(0, 100);
      action = rand_range(0, 9);
      case (action)
        0, 1, 2: begin
          for (int i = 0; i < times(4); i++) begin
            int lane;
            int index;
            lane = rand_range(0, LANES - 1);
            index = rand_range(0, BRICKS - 1);
            if (chance(50))
              evict(lane, index);
            install(lane, random_coord(index), chance(20));
          end
        end
        3, 4: configure(4'(rand_range(0, 15)), rand_range(1, 127), rand_range(1, 255));
        5: ring_write(chance(50) ? ADDR_MISS + 8'(rand_range(0, 3)) : ADDR_SAT + 8'(rand_range(0, 3)), rand32());
        6: begin
          @(posedge ring_clk);
          pulse_resets(1, 0, rand_range(0, 99) * 0.1, RESET_MIN_NS + rand_range(0, 40));
          wait_cycles(30);
          wait_landed();
          install_bricks(4, 0);
        end
        7: begin
          ring_flush();
          @(posedge ring_clk);
          pulse_resets(0, 1, rand_range(0, 99) * 0.1, RESET_MIN_NS + rand_range(0, 40));
          ring_flush();
          reconfigure_after_ring_reset();
        end
        default: ;
      endcase
      wait_cycles(rand_range(100, 400));
    end
    set_traffic(0);
    settle();
    for (int lane = 0; lane < times(LANES); lane++)
      for (int index = 0; index < times(BRICKS); index += 3)
        evict(lane, index);
    settle();
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "directed": test_directed();
      "fusion": test_fusion();
      "fill": test_fill();
      "ring": test_ring();
      "core_reset": test_core_reset();
      "counter_reset": test_counter_reset();
      "ring_reset": test_ring_reset();
      "resets": test_resets();
      "random": test_random();
      "landing": test_landing();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask
