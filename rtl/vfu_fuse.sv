// Fusion of one update into a voxel word, the logic of the R5 loop.
module vfu_fuse (
  input  logic [62:0]        old_word,         // voxel word without its marker bit
  input  logic signed [15:0] product,          // dc * w
  input  logic signed [15:0] product_plus,     // dc * (w + 1)
  input  logic [7:0]         sample_weight,
  input  logic [7:0]         sample_class,
  input  logic [7:0]         cap,
  output logic [62:0]        new_word,
  output logic               halved,
  output logic               count_saturated
);

  // WORD FIELDS
  logic signed [15:0] old_sum;
  logic [7:0]         old_weight;
  logic [2:0][7:0]    old_class;
  logic [2:0][4:0]    old_count;

  assign old_sum      = old_word[62:47];
  assign old_weight   = old_word[46:39];
  assign old_class[0] = old_word[38:31];
  assign old_count[0] = old_word[30:26];
  assign old_class[1] = old_word[25:18];
  assign old_count[1] = old_word[17:13];
  assign old_class[2] = old_word[12:5];
  assign old_count[2] = old_word[4:0];

  // WEIGHT AND CAP
  // W + w > C is the carry out of W + w + (255 - C), a three-input add with one short carry chain.
  logic [9:0] cap_test;
  logic [8:0] weight_sum;
  logic [8:0] weight_rounded;
  logic [7:0] new_weight;
  logic       weight_odd;

  assign cap_test       = {2'b00, old_weight} + {2'b00, sample_weight} + {2'b00, ~cap};
  assign halved         = |cap_test[9:8];
  assign weight_sum     = old_weight + sample_weight;
  assign weight_rounded = old_weight + sample_weight + 9'd1;
  assign weight_odd     = old_weight[0] ^ sample_weight[0];
  assign new_weight     = halved ? weight_rounded[8:1] : weight_sum[7:0];

  // SUM
  // The odd-weight halving adds the clamped sample once more, which is dc * (w + 1) in one add.
  logic signed [16:0] sum_plain;
  logic signed [16:0] sum_plus;
  logic signed [15:0] new_sum;

  assign sum_plain = old_sum + product;
  assign sum_plus  = old_sum + product_plus;

  always_comb begin
    if (!halved)
      new_sum = sum_plain[15:0];
    else if (weight_odd)
      new_sum = sum_plus[16:1];
    else
      new_sum = sum_plain[16:1];
  end

  // CLASS MATCH
  logic [2:0] class_match;
  logic [2:0] chosen;
  logic       any_class_match;

  always_comb begin
    for (int i = 0; i < 3; i++)
      class_match[i] = (old_class[i] == sample_class) && (old_count[i] != 5'd0);
  end

  assign chosen[0]       = class_match[0];
  assign chosen[1]       = class_match[1] && !class_match[0];
  assign chosen[2]       = class_match[2] && !class_match[1] && !class_match[0];
  assign any_class_match = |class_match;

  // WEAKEST ENTRY
  logic [2:0] weakest;

  assign weakest[0] = (old_count[0] <= old_count[1]) && (old_count[0] <= old_count[2]);
  assign weakest[1] = !weakest[0] && (old_count[1] <= old_count[2]);
  assign weakest[2] = !weakest[0] && !weakest[1];

  // ENTRY UPDATE
  logic [2:0][7:0] new_class;
  logic [2:0][4:0] new_count;
  logic [2:0]      count_full;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      count_full[i] = &old_count[i];
      new_class[i]  = old_class[i];
      new_count[i]  = old_count[i];
      if (chosen[i] && !count_full[i])
        new_count[i] = old_count[i] + 5'd1;
      if (!any_class_match && weakest[i]) begin
        new_class[i] = sample_class;
        new_count[i] = 5'd1;
      end
    end
  end

  assign count_saturated = |(chosen & count_full);

  assign new_word = {new_sum, new_weight, new_class[0], new_count[0], new_class[1], new_count[1], new_class[2], new_count[2]};

endmodule
