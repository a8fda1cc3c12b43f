// Reset synchronizer with an early output one edge ahead of the main one.
module vfu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic early_reset,
  output logic reset
);

  logic stage1_q;
  logic stage2_q;
  logic stage3_q;

  // Assertion and release both pass through the chain, so no flop sees an
  // untimed reset edge.
  always_ff @(posedge clk) begin
    stage1_q <= !rst_n;
    stage2_q <= stage1_q;
    stage3_q <= stage2_q;
  end

  // TEST BYPASS
  // Each bypass is a kit AO22 cell. Synthesis built the mux with a consensus
  // term, which left the pin timed into every reset with scan_mode at 0.
  logic pin_reset;
  logic functional;

  assign pin_reset = !rst_n;
  assign functional = !scan_mode;

  AO22x1_ASAP7_75t_R u_early_bypass (
    .A1 (stage2_q),
    .A2 (functional),
    .B1 (pin_reset),
    .B2 (scan_mode),
    .Y  (early_reset)
  );

  AO22x1_ASAP7_75t_R u_reset_bypass (
    .A1 (stage3_q),
    .A2 (functional),
    .B1 (pin_reset),
    .B2 (scan_mode),
    .Y  (reset)
  );

endmodule
