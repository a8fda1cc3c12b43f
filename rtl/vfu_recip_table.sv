// Reciprocal of a voxel weight for the distance normalizer.
module vfu_recip_table (
  input  logic [7:0]  weight,
  output logic [20:0] reciprocal
);

  // R[W] = floor((2^20 + floor(W/2)) / W), and 0 for a weight of 0
  function automatic logic [255:0][20:0] build_table();
    logic [255:0][20:0] entries;
    entries[0] = '0;
    for (int w = 1; w < 256; w++)
      entries[w] = 21'(((1 << 20) + w / 2) / w);
    return entries;
  endfunction

  localparam logic [255:0][20:0] RECIPROCAL = build_table();

  assign reciprocal = RECIPROCAL[weight];

endmodule
