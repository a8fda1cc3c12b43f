// Compares the edges at each SRAM clock pin of the derivative with 64 bricks
// a lane with its port enable.
module macro_clock_check;

  localparam int LANES = 4;
  localparam int PORTS = 10;            // read and write of four banks, then the two table memories

  int mismatches[LANES][PORTS];
  int crowded[LANES];
  longint checked = 0;
  longint edges = 0;

  // Each cycle, the enable as the gate sees it at the rising edge of clk, and
  // whether the pin got an edge since, compared at the falling edge. Cycles
  // with an unknown enable (before the first reset) and shift cycles are
  // left out, since scan_en holds every gate open.
  logic [PORTS-1:0] enable_seen[LANES];
  logic [PORTS-1:0] edge_seen[LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    wire [PORTS-1:0] enable = {
      vfu_tb.dut.g_lane[lane].u_lane.g_table[1].u_brick_ram.enable,
      vfu_tb.dut.g_lane[lane].u_lane.g_table[0].u_brick_ram.enable,
      vfu_tb.dut.g_lane[lane].u_lane.g_bank[3].u_voxel_ram.write_enable,
      vfu_tb.dut.g_lane[lane].u_lane.g_bank[3].u_voxel_ram.read_enable,
      vfu_tb.dut.g_lane[lane].u_lane.g_bank[2].u_voxel_ram.write_enable,
      vfu_tb.dut.g_lane[lane].u_lane.g_bank[2].u_voxel_ram.read_enable,
      vfu_tb.dut.g_lane[lane].u_lane.g_bank[1].u_voxel_ram.write_enable,
      vfu_tb.dut.g_lane[lane].u_lane.g_bank[1].u_voxel_ram.read_enable,
      vfu_tb.dut.g_lane[lane].u_lane.g_bank[0].u_voxel_ram.write_enable,
      vfu_tb.dut.g_lane[lane].u_lane.g_bank[0].u_voxel_ram.read_enable};
    wire [PORTS-1:0] pin = {
      vfu_tb.dut.g_lane[lane].u_lane.g_table[1].u_brick_ram.gated_clk,
      vfu_tb.dut.g_lane[lane].u_lane.g_table[0].u_brick_ram.gated_clk,
      vfu_tb.dut.g_lane[lane].u_lane.g_bank[3].u_voxel_ram.write_clk,
      vfu_tb.dut.g_lane[lane].u_lane.g_bank[3].u_voxel_ram.read_clk,
      vfu_tb.dut.g_lane[lane].u_lane.g_bank[2].u_voxel_ram.write_clk,
      vfu_tb.dut.g_lane[lane].u_lane.g_bank[2].u_voxel_ram.read_clk,
      vfu_tb.dut.g_lane[lane].u_lane.g_bank[1].u_voxel_ram.write_clk,
      vfu_tb.dut.g_lane[lane].u_lane.g_bank[1].u_voxel_ram.read_clk,
      vfu_tb.dut.g_lane[lane].u_lane.g_bank[0].u_voxel_ram.write_clk,
      vfu_tb.dut.g_lane[lane].u_lane.g_bank[0].u_voxel_ram.read_clk};

    for (genvar port = 0; port < PORTS; port++) begin : g_port
      always @(posedge pin[port])
        edge_seen[lane][port] = 1'b1;
    end

    // A lane reads one bank and writes one bank in a cycle at most, and uses
    // one table memory, whether for an update or for the fill and drain
    // engine.
    always @(posedge vfu_tb.dut.clk) begin
      enable_seen[lane] = enable;
      if (!$isunknown(enable) && vfu_tb.dut.scan_en === 1'b0
          && ($countones({enable[6], enable[4], enable[2], enable[0]}) > 1
              || $countones({enable[7], enable[5], enable[3], enable[1]}) > 1
              || $countones(enable[9:8]) > 1)) begin
        if (crowded[lane] < 3)
          $display("CROWDED %0t lane %0d: bank and table enables %b", $time, lane, enable);
        crowded[lane]++;
      end
    end

    always @(negedge vfu_tb.dut.clk) begin
      if (!$isunknown(enable_seen[lane]) && vfu_tb.dut.scan_en === 1'b0) begin
        for (int port = 0; port < PORTS; port++) begin
          checked++;
          edges += edge_seen[lane][port] === 1'b1;
          if ((edge_seen[lane][port] === 1'b1) != enable_seen[lane][port]) begin
            if (mismatches[lane][port] < 3)
              $display("MISMATCH %0t lane %0d port %0d: enable %b, edge %b", $time, lane, port,
                       enable_seen[lane][port], edge_seen[lane][port]);
            mismatches[lane][port]++;
          end
        end
      end
      edge_seen[lane] = '0;
    end
  end

  final begin
    int ports = 0;
    for (int lane = 0; lane < LANES; lane++)
      for (int port = 0; port < PORTS; port++)
        ports += mismatches[lane][port] > 0;
    for (int lane = 0; lane < LANES; lane++)
      if (crowded[lane])
        $display("FAIL macro clocks: lane %0d enabled two banks of one port or both tables in %0d cycles", lane, crowded[lane]);
    if (checked == 0)
      $display("FAIL macro clocks: no cycle was checked");
    if (ports)
      $display("FAIL macro clocks: %0d of %0d ports clocked apart from their enables", ports, LANES * PORTS);
    if (checked > 0 && ports == 0 && crowded.sum() == 0)
      $display("PASS macro clocks: %0d port cycles checked, %0d edges, each in an enabled cycle and none missing",
               checked, edges);
    else
      $error("the SRAM clocks do not follow their enables");
  end

endmodule
