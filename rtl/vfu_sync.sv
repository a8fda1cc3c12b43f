// Synchronizer for one handshake signal, two or three flops deep.
// The receivers on clk take three flops: at 1,067 and 1,200 MHz two leave
// too little resolution time for the MTBF bar (the Tulameen-VFU plan,
// section Synchronizer MTBF). The receivers on ring_clk take two.
module vfu_sync #(
  parameter logic RESET_VALUE = 1'b0,
  parameter int   STAGES = 2
) (
  input  logic clk,
  input  logic reset,
  input  logic d,
  output logic q
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_q <= RESET_VALUE;
      stage2_q <= RESET_VALUE;
    end else begin
      stage1_q <= d;
      stage2_q <= stage1_q;
    end
  end

  generate
    if (STAGES == 3) begin : g_third
      logic stage3_q;

      always_ff @(posedge clk) begin
        if (reset) begin
          stage3_q <= RESET_VALUE;
        end else begin
          stage3_q <= stage2_q;
        end
      end

      assign q = stage3_q;
    end else if (STAGES == 2) begin : g_second
      assign q = stage2_q;
    end else begin : g_unsupported
      $error("vfu_sync: STAGES is 2 or 3");
    end
  endgenerate

endmodule
