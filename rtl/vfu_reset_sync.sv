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
  assign early_reset = scan_mode ? !rst_n : stage2_q;
  assign reset = scan_mode ? !rst_n : stage3_q;

endmodule
