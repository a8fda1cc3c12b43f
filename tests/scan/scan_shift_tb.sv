`timescale 1ns/1ps

module scan_shift_tb;
  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam int PATTERN = 64;          // bits checked at each scan output
  localparam bit [7:0] MARKER = 8'b1110_0010;

  function automatic int longest();
    int result = 0;
    foreach (LENGTH[chain]) result = LENGTH[chain] > result ? LENGTH[chain] : result;
    return result;
  endfunction

  // Long enough to show where a pattern went when two chains cross
  localparam int SHIFTS = 2 * longest() + PATTERN;

  // DUT PORTS
  logic clk = 0;
  logic ring_clk = 0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  vfu dut (
    .clk(clk),
    .rst_n(1'b1),
    .upd_valid('0),
    .upd_data('0),
    .out_valid(),
    .out_data(),
    .fill_valid(1'b0),
    .fill_data('0),
    .fill_ready(),
    .drain_valid(),
    .drain_data(),
    .drain_ready(1'b0),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .ring_in_valid(1'b0),
    .ring_in_data('0),
    .ring_out_valid(),
    .ring_out_data(),
    .ring_node_id(2'd0),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // A marker, the chain number and then alternating bits. The chain number
  // shows a link that crosses into another chain even where the length stays.
  function automatic logic pattern_bit(int chain, int index);
    if (index < 0 || index >= PATTERN) return 1'b0;
    if (index < 8) return MARKER[7 - index];
    if (index < 16) return chain[15 - index];
    return index[0];
  endfunction

  // Finds the pattern, the shift count and the polarity that a chain shows.
  function automatic string seen(logic samples [SHIFTS + 1]);
    for (int source = 0; source < CHAINS; source++)
      for (int delay = 1; delay + PATTERN <= SHIFTS; delay++)
        for (int invert = 0; invert < 2; invert++) begin
          automatic bit match = 1;
          for (int index = 0; index < PATTERN && match; index++)
            match = samples[delay + index] === (pattern_bit(source, index) ^ invert[0]);
          if (match)
            return $sformatf("seen chain %0d's pattern after %0d shifts%s", source, delay,
                             invert ? ", inverted" : "");
        end
    return "pattern not seen";
  endfunction

  // CLOCKS
  always #(PERIOD_NS / 2) clk = !clk;
  always #(PERIOD_NS / 2) ring_clk = !ring_clk;

  // SHIFT
  // Inputs change and outputs are sampled at the falling edge, half a period
  // away from the capturing edge of every chain.
  logic samples [CHAINS][SHIFTS + 1];
  int failures = 0;

  initial begin
    if (CHAINS != $bits(scan_in))
      $fatal(1, "the stitch record has %0d chains for %0d scan inputs", CHAINS, $bits(scan_in));

    for (int shift = 0; shift <= SHIFTS; shift++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        samples[chain][shift] = scan_out[chain];
        scan_in[chain] = pattern_bit(chain, shift);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int mismatches = 0;
      automatic string polarity = INVERTED[chain] == 1 ? ", inverted" : "";
      for (int index = 0; index < PATTERN; index++)
        if (samples[chain][LENGTH[chain] + index] !== (pattern_bit(chain, index) ^ INVERTED[chain][0]))
          mismatches++;
      if (INVERTED[chain] < 0) begin
        failures++;
        $error("chain %0d: the netlist has no scan path to its own output, %s", chain, seen(samples[chain]));
      end else if (mismatches) begin
        failures++;
        $error("chain %0d: expected after %0d shifts%s, %s (%0d of %0d bits wrong)", chain,
               LENGTH[chain], polarity, seen(samples[chain]), mismatches, PATTERN);
      end else begin
        $display("chain %0d: %0d shifts%s", chain, LENGTH[chain], polarity);
      end
    end

    if (UNCHAINED)
      $error("%0d scan flops are on no chain", UNCHAINED);

    if (failures || UNCHAINED)
      $display("FAIL scan shift: %0d of %0d chains, %0d scan flops on none", failures, CHAINS, UNCHAINED);
    else
      $display("PASS scan shift: %0d chains, %0d shifts", CHAINS, SHIFTS);
    $finish;
  end

endmodule
