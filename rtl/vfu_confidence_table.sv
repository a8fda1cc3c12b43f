// Scaled reciprocal of a class count total for the confidence normalizer.
module vfu_confidence_table (
  input  logic [6:0]  count_total,
  output logic [23:0] scale
);

  // RC[T] = floor((255 * 2^16 + floor(T/2)) / T) for T from 1 to 93, else 0
  function automatic logic [127:0][23:0] build_table();
    logic [127:0][23:0] entries;
    entries = '0;
    for (int t = 1; t <= 93; t++)
      entries[t] = 24'((255 * (1 << 16) + t / 2) / t);
    return entries;
  endfunction

  localparam logic [127:0][23:0] CONFIDENCE_SCALE = build_table();

  assign scale = CONFIDENCE_SCALE[count_total];

endmodule
