`timescale 1ns/1ps

module reset_x_tb;
  localparam int LANES = 4;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RESET_NS = 50.0;      // five ring periods, one above the minimum
  localparam int CYCLES = 600;          // core cycles checked after the release
  localparam bit [1:0] NODE = 2'd1;

  // Edges of each clock after the pins fall at which the outputs are cleared.
  // The ring synchronizer has three flops. The core's depth is given by
  // +core_sync_stages, since revision 4 adds a fourth flop.
  localparam int RING_LOGIC_CLEARED = 4;
  int core_stages;
  int core_handshake_cleared;
  int core_logic_cleared;

  initial begin
    if (!$value$plusargs("core_sync_stages=%d", core_stages)) core_stages = 3;
    core_handshake_cleared = core_stages;
    core_logic_cleared = core_stages + 1;
  end

  // DUT PORTS
  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;
  logic [LANES-1:0] upd_valid = '0;
  logic [68*LANES-1:0] upd_data = '0;
  logic [LANES-1:0] out_valid;
  logic fill_valid = 0;
  logic [63:0] fill_data = '0;
  logic fill_ready;
  logic drain_valid;
  logic drain_ready = 0;
  logic ring_in_valid = 0;
  logic [47:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [16:0] scan_out;

  vfu dut (
    .clk(clk),
    .rst_n(rst_n),
    .upd_valid(upd_valid),
    .upd_data(upd_data),
    .out_valid(out_valid),
    .out_data(),
    .fill_valid(fill_valid),
    .fill_data(fill_data),
    .fill_ready(fill_ready),
    .drain_valid(drain_valid),
    .drain_data(),
    .drain_ready(drain_ready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(),
    .ring_node_id(NODE),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // CLOCKS
  // The core period of 0.937 ns alternates halves of 0.468 and 0.469 ns.
  always begin
    #0.468 clk = 1;
    #0.469 clk = 0;
  end
  always #(RING_PERIOD_NS / 2) ring_clk = !ring_clk;

  // EDGE COUNTS
  int core_edges = 0;
  int ring_edges = 0;
  always @(posedge clk) core_edges++;
  always @(posedge ring_clk) ring_edges++;

  // X CHECK
  // Every output is sampled at the falling edge of its clock, once the edge
  // that clears it has passed. While its reset pin is still low it must
  // also be 0, because a flop whose reset is cut can hold a known 1 there.
  int unknown = 0;
  int high = 0;
  int checked = 0;

  task automatic check(string name, logic [LANES-1:0] value, int width, int edges, int cleared, logic pin);
    string bits = "";
    if (edges < cleared) return;
    checked++;
    for (int bit_index = width - 1; bit_index >= 0; bit_index--)
      bits = {bits, $sformatf("%b", value[bit_index])};
    if ($isunknown(value)) begin
      unknown++;
      if (unknown + high <= 10) $error("%s is %s at edge %0d", name, bits, edges);
    end else if (pin === 1'b0 && value != '0) begin
      high++;
      if (unknown + high <= 10) $error("%s is %s at edge %0d, in reset", name, bits, edges);
    end
  endtask

  always @(negedge clk) begin
    check("fill_ready", fill_ready, 1, core_edges, core_handshake_cleared, rst_n);
    check("drain_valid", drain_valid, 1, core_edges, core_handshake_cleared, rst_n);
    check("out_valid", out_valid, LANES, core_edges, core_logic_cleared, rst_n);
  end
  always @(negedge ring_clk)
    check("ring_out_valid", ring_out_valid, 1, ring_edges, RING_LOGIC_CLEARED, ring_rst_n);

  // ACTIVITY
  int records = 0;
  int fill_beats = 0;
  int drain_beats = 0;
  int frames = 0;
  always @(negedge clk) begin
    if (!$isunknown(out_valid)) records += $countones(out_valid);
    fill_beats += (fill_valid && fill_ready === 1'b1);
    drain_beats += (drain_ready && drain_valid === 1'b1);
  end
  always @(negedge ring_clk) frames += (ring_out_valid === 1'b1);

  // UPDATES
  // Updates arrive from the start, so that the outputs stay known during
  // reset only because reset clears them.
  always @(negedge clk) begin
    upd_valid <= LANES'($urandom);
    for (int lane = 0; lane < LANES; lane++)
      upd_data[68*lane +: 68] <= {$urandom, $urandom, $urandom};
    drain_ready <= $urandom_range(3) != 0;
  end

  // RING
  function automatic logic [47:0] frame(bit [1:0] node, bit write, bit [7:0] address, bit [31:0] data);
    return {node, write, 1'b0, 4'b0, address, data};
  endfunction

  task automatic ring_send(logic [47:0] value);
    @(negedge ring_clk);
    ring_in_valid = 1;
    ring_in_data = value;
    @(negedge ring_clk);
    ring_in_valid = 0;
  endtask

  // FILL
  task automatic fill_beat(logic [63:0] value);
    @(negedge clk);
    fill_valid = 1;
    fill_data = value;
    while (fill_ready !== 1'b1) @(negedge clk);
    @(negedge clk);
    fill_valid = 0;
  endtask

  function automatic logic [63:0] header(bit [1:0] opcode, bit [1:0] lane, bit [4:0] index);
    return {opcode, lane, index, 33'h0_1234_5678, 12'h0ab, 10'b0, 1'b1};
  endfunction

  // SEQUENCE
  string view;

  // Frames for another node and a fill header are offered throughout the
  // reset, and all of them must be lost.
  initial begin
    ring_in_valid = 1;
    fill_valid = 1;
    fill_data = header(2'b01, 2'd0, 5'd5);
    while ($realtime < RESET_NS) begin
      ring_in_data = frame(2'd3, 0, 8'h00, $urandom);
      @(negedge ring_clk);
    end
    ring_in_valid = 0;
    @(negedge clk);
    fill_valid = 0;
    rst_n = 1;
    @(negedge ring_clk);
    ring_rst_n = 1;

    // The first frame after the release is taken at the fourth ring edge.
    fork
      begin
        repeat (3) @(negedge ring_clk);
        ring_send(frame(NODE, 1, 8'h01, 32'h8000_000f));
        ring_send(frame(NODE, 0, 8'h01, 0));
        ring_send(frame(NODE, 0, 8'h10, 0));
        repeat (8) ring_send(frame($urandom_range(1) ? NODE : 2'd3, 0, 8'($urandom), $urandom));
      end
      begin
        fill_beat(header(2'b01, 2'd1, 5'd7));
        for (int offset = 0; offset < 8; offset++)
          fill_beat({$urandom, $urandom} & ~64'b1);
        fill_beat(header(2'b10, 2'd1, 5'd7));
        fill_beat(header(2'b10, 2'd2, 5'd3));
      end
    join_none

    repeat (CYCLES) @(posedge clk);
    @(negedge clk);
    if (!$value$plusargs("view=%s", view)) view = "design";
    $display("reset x: core synchronizer of %0d flops, %0d samples, %0d records, %0d fill beats, %0d drain beats, %0d ring frames",
             core_stages, checked, records, fill_beats, drain_beats, frames);
    if (checked < CYCLES)
      $error("only %0d samples were checked", checked);
    if (unknown || high || checked < CYCLES)
      $display("FAIL reset x, %s: %0d unknown samples of control outputs, %0d high in reset",
               view, unknown, high);
    else
      $display("PASS reset x, %s: control outputs known once cleared and low in reset, %0d core cycles", view, CYCLES);
    $finish;
  end

endmodule
