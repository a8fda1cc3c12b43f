// One lane of the voxel fuser, from the update register to the output record register.
module vfu_lane (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        upd_valid,
  input  logic [67:0] upd_data,
  output logic        out_valid,
  output logic [95:0] out_data,

  input  logic        lane_enable,
  input  logic [6:0]  band,
  input  logic [7:0]  cap,

  output logic        miss_event,
  output logic        saturation_event,
  output logic        lane_busy,

  input  logic [4:0]  engine_index,
  input  logic [2:0]  engine_offset,
  input  logic        engine_table_write,
  input  logic        engine_table_read,
  input  logic [44:0] engine_table_data,
  input  logic        engine_voxel_write,
  input  logic        engine_voxel_read,
  input  logic [63:0] engine_voxel_data,
  input  logic        engine_valid_clear,
  input  logic        engine_valid_set,
  output logic [44:0] table_read_data,
  output logic [63:0] voxel_read_data,
  output logic [31:0] brick_valid
);

  // Valid, hit, enable and bypass tag flops run on clk and are the only ones reset.
  // Data flops from R2 to R10 run on a clock gated by the valid of the stage before,
  // and a stale data value is never used because every consumer is qualified by valid.

  // STAGE CLOCKS
  logic r1_valid;
  logic r2_valid;
  logic r3_valid;
  logic r4_valid;
  logic r5_valid;
  logic r6_valid;
  logic r7_valid;
  logic r8_valid;
  logic r9_valid;
  logic r10_valid;

  logic r2_clk;
  logic r3_clk;
  logic r4_clk;
  logic r5_clk;
  logic r6_clk;
  logic r7_clk;
  logic r8_clk;
  logic r9_clk;
  logic r10_clk;

  vfu_clock_gate u_gate_r2  (.clk_in(clk), .enable(r1_valid), .test_enable(scan_en), .clk_out(r2_clk));
  vfu_clock_gate u_gate_r3  (.clk_in(clk), .enable(r2_valid), .test_enable(scan_en), .clk_out(r3_clk));
  vfu_clock_gate u_gate_r4  (.clk_in(clk), .enable(r3_valid), .test_enable(scan_en), .clk_out(r4_clk));
  vfu_clock_gate u_gate_r5  (.clk_in(clk), .enable(r4_valid), .test_enable(scan_en), .clk_out(r5_clk));
  vfu_clock_gate u_gate_r6  (.clk_in(clk), .enable(r5_valid), .test_enable(scan_en), .clk_out(r6_clk));
  vfu_clock_gate u_gate_r7  (.clk_in(clk), .enable(r6_valid), .test_enable(scan_en), .clk_out(r7_clk));
  vfu_clock_gate u_gate_r8  (.clk_in(clk), .enable(r7_valid), .test_enable(scan_en), .clk_out(r8_clk));
  vfu_clock_gate u_gate_r9  (.clk_in(clk), .enable(r8_valid), .test_enable(scan_en), .clk_out(r9_clk));
  vfu_clock_gate u_gate_r10 (.clk_in(clk), .enable(r9_valid), .test_enable(scan_en), .clk_out(r10_clk));

  // VALID CHAIN
  logic r11_valid;

  always_ff @(posedge clk) begin
    r1_valid  <= upd_valid && lane_enable && !reset;
    r2_valid  <= r1_valid && !reset;
    r3_valid  <= r2_valid && !reset;
    r4_valid  <= r3_valid && !reset;
    r5_valid  <= r4_valid && !reset;
    r6_valid  <= r5_valid && !reset;
    r7_valid  <= r6_valid && !reset;
    r8_valid  <= r7_valid && !reset;
    r9_valid  <= r8_valid && !reset;
    r10_valid <= r9_valid && !reset;
    r11_valid <= r10_valid && !reset;
  end

  assign lane_busy = r1_valid | r2_valid | r3_valid | r4_valid | r5_valid;

  // R1 INPUT REGISTER
  // The confidence field of the update is not used by this revision.
  logic [63:0] r1_update;

  always_ff @(posedge clk)
    r1_update <= upd_data[67:4];

  logic [32:0]        r1_coord;
  logic [10:0]        r1_x;
  logic [10:0]        r1_y;
  logic [10:0]        r1_z;
  logic [2:0]         r1_offset;
  logic signed [11:0] r1_distance;
  logic [7:0]         r1_weight;
  logic [7:0]         r1_class;

  assign r1_coord    = r1_update[63:31];
  assign r1_x        = r1_update[63:53];
  assign r1_y        = r1_update[52:42];
  assign r1_z        = r1_update[41:31];
  assign r1_offset   = r1_update[30:28];
  assign r1_distance = r1_update[27:16];
  assign r1_weight   = r1_update[15:8];
  assign r1_class    = r1_update[7:0];

  // R2 HASH AND CLAMP
  // Both band tests are sums whose sign is read, so the negated band is off the path.
  logic [4:0]         hash_index;
  logic signed [12:0] band_wide;
  logic signed [12:0] above_band;
  logic signed [12:0] below_band;
  logic signed [7:0]  clamped;

  assign hash_index = r1_x[4:0] ^ {r1_y[2:0], r1_y[4:3]} ^ {r1_z[0], r1_z[4:1]};
  assign band_wide  = $signed({6'b000000, band});
  assign above_band = band_wide - 13'(r1_distance);
  assign below_band = band_wide + 13'(r1_distance);

  always_comb begin
    if (above_band < 0)
      clamped = band_wide[7:0];
    else if (below_band < 0)
      clamped = -band_wide[7:0];
    else
      clamped = r1_distance[7:0];
  end

  logic [32:0]       r2_coord;
  logic [4:0]        r2_index;
  logic [2:0]        r2_offset;
  logic signed [7:0] r2_clamped;
  logic [7:0]        r2_weight;
  logic [7:0]        r2_class;
  logic [3:0]        r2_read_bank;

  always_ff @(posedge r2_clk) begin
    r2_coord   <= r1_coord;
    r2_index   <= hash_index;
    r2_offset  <= r1_offset;
    r2_clamped <= clamped;
    r2_weight  <= r1_weight;
    r2_class   <= r1_class;
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++)
      r2_read_bank[b] <= r1_valid && !reset && (r1_offset[1:0] == b[1:0]);
  end

  // BRICK TABLE
  // The engine uses the ports only while the lane is idle, so R2 takes them whenever it is valid.
  logic [45:0] table_word;

  vfu_brick_ram u_brick_ram (
    .clk         (clk),
    .enable      (r2_valid | engine_table_write | engine_table_read),
    .write_enable(engine_table_write),
    .address     (r2_valid ? r2_index : engine_index),
    .write_data  ({1'b0, engine_table_data}),
    .read_data   (table_word)
  );

  assign table_read_data = table_word[44:0];

  // PAYLOAD BANKS
  logic [3:0]        r5_write_bank;
  logic [4:0]        r5_index;
  logic [2:0]        r5_offset;
  logic [62:0]       r5_word;
  logic [3:0][63:0]  bank_data;
  logic [5:0]        read_address;
  logic [5:0]        write_address;
  logic [63:0]       write_data;

  assign read_address  = r2_valid ? {r2_index, r2_offset[2]} : {engine_index, engine_offset[2]};
  assign write_address = r5_valid ? {r5_index, r5_offset[2]} : {engine_index, engine_offset[2]};
  assign write_data    = r5_valid ? {r5_word, 1'b0} : engine_voxel_data;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic engine_bank;

    assign engine_bank = engine_offset[1:0] == b;

    vfu_voxel_ram u_voxel_ram (
      .clk          (clk),
      .read_enable  (r2_read_bank[b] | (engine_voxel_read & engine_bank)),
      .read_address (read_address),
      .read_data    (bank_data[b]),
      .write_enable (r5_write_bank[b] | (engine_voxel_write & engine_bank)),
      .write_address(write_address),
      .write_data   (write_data)
    );
  end

  logic [1:0] engine_read_bank;

  always_ff @(posedge clk) begin
    if (engine_voxel_read)
      engine_read_bank <= engine_offset[1:0];
  end

  assign voxel_read_data = bank_data[engine_read_bank];

  // BRICK VALID FLOPS
  always_ff @(posedge clk) begin
    if (reset) begin
      brick_valid <= '0;
    end else begin
      if (engine_valid_clear)
        brick_valid[engine_index] <= 1'b0;
      if (engine_valid_set)
        brick_valid[engine_index] <= 1'b1;
    end
  end

  // R3 PARTIAL PRODUCTS
  // The weight is split into nibbles here and the products are summed at R4, so no cycle holds a whole multiply.
  logic signed [12:0] product_low;
  logic signed [12:0] product_high;

  assign product_low  = r2_clamped * $signed({1'b0, r2_weight[3:0]});
  assign product_high = r2_clamped * $signed({1'b0, r2_weight[7:4]});

  logic [32:0]        r3_coord;
  logic signed [7:0]  r3_clamped;
  logic [7:0]         r3_weight;
  logic [7:0]         r3_class;
  logic signed [12:0] r3_product_low;
  logic signed [12:0] r3_product_high;
  logic [4:0]         r3_index;
  logic [2:0]         r3_offset;

  always_ff @(posedge r3_clk) begin
    r3_coord        <= r2_coord;
    r3_clamped      <= r2_clamped;
    r3_weight       <= r2_weight;
    r3_class        <= r2_class;
    r3_product_low  <= product_low;
    r3_product_high <= product_high;
  end

  always_ff @(posedge clk) begin
    r3_index  <= r2_index;
    r3_offset <= r2_offset;
  end

  // R4 LOOKUP
  logic        brick_hit;
  logic [63:0] read_word;

  assign brick_hit = r3_valid && brick_valid[r3_index] && (table_word[44:12] == r3_coord);
  assign read_word = bank_data[r3_offset[1:0]];

  // R4 PRODUCTS
  logic signed [15:0] low_wide;
  logic signed [15:0] high_wide;
  logic signed [15:0] clamped_wide;
  logic signed [15:0] product;
  logic signed [15:0] product_plus;

  assign low_wide     = 16'(r3_product_low);
  assign high_wide    = 16'(r3_product_high);
  assign clamped_wide = 16'(r3_clamped);
  assign product      = (high_wide <<< 4) + low_wide;
  assign product_plus = (high_wide <<< 4) + low_wide + clamped_wide;

  // R4 BYPASS
  // An update in R4, R5 or R6 that hit the same voxel writes it too late for the read of the update in R3.
  // The R4 update is one cycle ahead and is taken from R5 inside the loop. The R5 and R6 words are
  // already final, so they replace the memory word here and the loop keeps a two-way select.
  logic        match_r4;
  logic        match_r5;
  logic        match_r6;
  logic        r4_hit;
  logic        r5_hit;
  logic        r6_hit;
  logic [4:0]  r4_index;
  logic [2:0]  r4_offset;
  logic [4:0]  r6_index;
  logic [2:0]  r6_offset;
  logic [62:0] r6_word;
  logic [62:0] stored_word;

  assign match_r4 = r4_valid && r4_hit && ({r4_index, r4_offset} == {r3_index, r3_offset});
  assign match_r5 = r5_valid && r5_hit && ({r5_index, r5_offset} == {r3_index, r3_offset});
  assign match_r6 = r6_valid && r6_hit && ({r6_index, r6_offset} == {r3_index, r3_offset});

  always_comb begin
    if (match_r5)
      stored_word = r5_word;
    else if (match_r6)
      stored_word = r6_word;
    else
      stored_word = read_word[63:1];
  end

  logic [62:0]        r4_word;
  logic signed [15:0] r4_product;
  logic signed [15:0] r4_product_plus;
  logic [7:0]         r4_weight;
  logic [7:0]         r4_class;
  logic [32:0]        r4_coord;
  logic               r4_use_r5;

  always_ff @(posedge r4_clk) begin
    r4_word         <= stored_word;
    r4_product      <= product;
    r4_product_plus <= product_plus;
    r4_weight       <= r3_weight;
    r4_class        <= r3_class;
    r4_coord        <= r3_coord;
  end

  always_ff @(posedge clk) begin
    r4_hit    <= brick_hit && !reset;
    r4_index  <= r3_index;
    r4_offset <= r3_offset;
    r4_use_r5 <= match_r4;
  end

  // R5 FUSION
  logic [62:0] fuse_input;
  logic [62:0] fused_word;
  logic        fuse_halved;
  logic        fuse_count_saturated;

  assign fuse_input = r4_use_r5 ? r5_word : r4_word;

  vfu_fuse u_fuse (
    .old_word       (fuse_input),
    .product        (r4_product),
    .product_plus   (r4_product_plus),
    .sample_weight  (r4_weight),
    .sample_class   (r4_class),
    .cap            (cap),
    .new_word       (fused_word),
    .halved         (fuse_halved),
    .count_saturated(fuse_count_saturated)
  );

  logic        r5_halved;
  logic [32:0] r5_coord;

  always_ff @(posedge r5_clk) begin
    r5_word   <= fused_word;
    r5_halved <= fuse_halved;
    r5_coord  <= r4_coord;
  end

  always_ff @(posedge clk) begin
    r5_hit           <= r4_hit && !reset;
    r5_index         <= r4_index;
    r5_offset        <= r4_offset;
    miss_event       <= r4_valid && !r4_hit && !reset;
    saturation_event <= r4_valid && r4_hit && (fuse_halved || fuse_count_saturated) && !reset;
    for (int b = 0; b < 4; b++)
      r5_write_bank[b] <= r4_valid && r4_hit && !reset && (r4_offset[1:0] == b[1:0]);
  end

  // R6 RECIPROCALS AND TOP CLASS
  logic [20:0]     reciprocal;
  logic [2:0][7:0] fused_class;
  logic [2:0][4:0] fused_count;
  logic [7:0]      top_class;
  logic [4:0]      top_count;
  logic [6:0]      count_total;
  logic [23:0]     confidence_scale;

  vfu_recip_table u_recip_table (
    .weight    (r5_word[46:39]),
    .reciprocal(reciprocal)
  );

  assign fused_class[0] = r5_word[38:31];
  assign fused_count[0] = r5_word[30:26];
  assign fused_class[1] = r5_word[25:18];
  assign fused_count[1] = r5_word[17:13];
  assign fused_class[2] = r5_word[12:5];
  assign fused_count[2] = r5_word[4:0];

  // The largest count wins, and ties go to the lower entry, so an empty word reports entry 0.
  always_comb begin
    if ((fused_count[0] >= fused_count[1]) && (fused_count[0] >= fused_count[2])) begin
      top_class = fused_class[0];
      top_count = fused_count[0];
    end else if (fused_count[1] >= fused_count[2]) begin
      top_class = fused_class[1];
      top_count = fused_count[1];
    end else begin
      top_class = fused_class[2];
      top_count = fused_count[2];
    end
  end

  assign count_total = 7'(fused_count[0]) + 7'(fused_count[1]) + 7'(fused_count[2]);

  vfu_confidence_table u_confidence_table (
    .count_total(count_total),
    .scale      (confidence_scale)
  );

  logic [20:0] r6_reciprocal;
  logic [23:0] r6_confidence_scale;
  logic [4:0]  r6_top_count;
  logic [7:0]  r6_top_class;
  logic        r6_halved;
  logic [32:0] r6_coord;

  always_ff @(posedge r6_clk) begin
    r6_word             <= r5_word;
    r6_reciprocal       <= reciprocal;
    r6_confidence_scale <= confidence_scale;
    r6_top_count        <= top_count;
    r6_top_class        <= top_class;
    r6_halved           <= r5_halved;
    r6_coord            <= r5_coord;
  end

  always_ff @(posedge clk) begin
    r6_hit    <= r5_hit && !reset;
    r6_index  <= r5_index;
    r6_offset <= r5_offset;
  end

  // R7 PARTIAL PRODUCTS
  // Both multiplies are cut into partial products here and summed at R8.
  logic signed [15:0] fused_sum;
  logic [23:0]        reciprocal_wide;
  logic [3:0][22:0]   distance_part;
  logic [26:0]        confidence_low;
  logic [25:0]        confidence_high;

  assign fused_sum       = r6_word[62:47];
  assign reciprocal_wide = {3'b000, r6_reciprocal};

  always_comb begin
    for (int i = 0; i < 4; i++)
      distance_part[i] = fused_sum * $signed({1'b0, reciprocal_wide[6 * i +: 6]});
  end

  assign confidence_low  = r6_top_count[2:0] * r6_confidence_scale;
  assign confidence_high = r6_top_count[4:3] * r6_confidence_scale;

  logic [7:0]       r7_weight;
  logic [3:0][22:0] r7_distance_part;
  logic [26:0]      r7_confidence_low;
  logic [25:0]      r7_confidence_high;
  logic [7:0]       r7_top_class;
  logic             r7_halved;
  logic [2:0]       r7_offset;
  logic [32:0]      r7_coord;
  logic             r7_hit;

  always_ff @(posedge r7_clk) begin
    r7_weight          <= r6_word[46:39];
    r7_distance_part   <= distance_part;
    r7_confidence_low  <= confidence_low;
    r7_confidence_high <= confidence_high;
    r7_top_class       <= r6_top_class;
    r7_halved          <= r6_halved;
    r7_offset          <= r6_offset;
    r7_coord           <= r6_coord;
  end

  always_ff @(posedge clk)
    r7_hit <= r6_hit && !reset;

  // R8 DISTANCE AND CONFIDENCE
  logic [3:0][36:0]        part;
  logic signed [36:0]      distance_scaled;
  logic [28:0]             confidence_scaled;

  always_comb begin
    for (int i = 0; i < 4; i++)
      part[i] = 37'($signed(r7_distance_part[i]));
  end

  assign distance_scaled   = part[0] + (part[1] <<< 6) + (part[2] <<< 12) + (part[3] <<< 18) + 37'sd512;
  assign confidence_scaled = 29'(r7_confidence_low) + (29'(r7_confidence_high) << 3) + 29'd32768;

  logic signed [26:0] r8_distance;
  logic [7:0]         r8_confidence;
  logic [7:0]         r8_weight;
  logic [7:0]         r8_top_class;
  logic               r8_halved;
  logic [2:0]         r8_offset;
  logic [32:0]        r8_coord;
  logic               r8_hit;

  always_ff @(posedge r8_clk) begin
    r8_distance   <= distance_scaled[36:10];
    r8_confidence <= confidence_scaled[23:16];
    r8_weight     <= r7_weight;
    r8_top_class  <= r7_top_class;
    r8_halved     <= r7_halved;
    r8_offset     <= r7_offset;
    r8_coord      <= r7_coord;
  end

  always_ff @(posedge clk)
    r8_hit <= r7_hit && !reset;

  // R9 SATURATION AND PACKING
  logic [17:0] distance;
  logic [79:0] record;

  always_comb begin
    if (r8_distance > 27'sd131071)
      distance = 18'h1ffff;
    else if (r8_distance < -27'sd131072)
      distance = 18'h20000;
    else
      distance = r8_distance[17:0];
  end

  // A miss keeps only the coordinate, the offset and the miss bit.
  always_comb begin
    record = {r8_coord, r8_offset, 44'd0};
    if (r8_hit)
      record[43:0] = {distance, r8_weight, r8_top_class, r8_confidence, 1'b0, r8_halved};
    else
      record[1] = 1'b1;
  end

  logic [79:0] r9_record;
  logic [79:0] r10_record;
  logic [79:0] r11_record;

  always_ff @(posedge r9_clk)
    r9_record <= record;

  // R10 SPARE
  always_ff @(posedge r10_clk)
    r10_record <= r9_record;

  // R11 OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (r10_valid && !reset)
      r11_record <= r10_record;
    else
      r11_record <= '0;
  end

  assign out_valid = r11_valid;
  assign out_data  = {r11_record, 16'd0};

endmodule
