// Register ring node with the ring halves of both clock crossings.
module vfu_ring_node #(
  parameter int LANES = 4,
  parameter int CONFIG_BITS = 3 * LANES + 16
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic [1:0]             ring_node_id,

  // ring
  input  logic                   ring_in_valid,
  input  logic [47:0]            ring_in_data,
  output logic                   ring_out_valid,
  output logic [47:0]            ring_out_data,

  // configuration copy to the core
  output logic                   config_req_q,
  output logic [CONFIG_BITS-1:0] config_hold_q,
  input  logic                   config_ack,

  // counter round robin from the core
  input  logic                   counter_req,
  input  logic [34:0]            counter_hold,     // {number, value}
  output logic                   counter_ack_q
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_BAND = 8'h02;
  localparam logic [7:0] ADDRESS_CAP = 8'h03;

  logic             ring_out_valid_q;
  logic [47:0]      ring_out_data_q;

  logic [1:0]       frame_node;
  logic             frame_write;
  logic             frame_done;
  logic [7:0]       frame_address;
  logic [31:0]      frame_data;
  logic             serve;
  logic             serve_write;

  logic             hit_id;
  logic             hit_control;
  logic             hit_band;
  logic             hit_cap;
  logic [LANES-1:0] hit_miss;
  logic [LANES-1:0] hit_sat;
  logic             hit_any;
  logic             frame_error;
  logic             read_fresh;
  logic [31:0]      read_data;
  logic [47:0]      served_frame;

  logic             configured_q;
  logic [LANES-1:0] enable_q;
  logic [6:0]       band_q;
  logic [7:0]       cap_q;
  logic [LANES-1:0] clear_miss_q;
  logic [LANES-1:0] clear_sat_q;
  logic             configured_next;
  logic [LANES-1:0] enable_next;
  logic [6:0]       band_next;
  logic [7:0]       cap_next;
  logic [LANES-1:0] clear_miss_next;
  logic [LANES-1:0] clear_sat_next;

  logic             config_ack_sync;
  logic             config_start;

  logic             counter_req_sync;
  logic             counter_take;
  logic [2:0]       counter_number;
  logic [31:0]      miss_mirror_q [LANES];
  logic [31:0]      sat_mirror_q [LANES];
  logic [LANES-1:0] miss_fresh_q;
  logic [LANES-1:0] sat_fresh_q;

  // FRAME DECODE
  assign frame_node = ring_in_data[47:46];
  assign frame_write = ring_in_data[45];
  assign frame_done = ring_in_data[44];
  assign frame_address = ring_in_data[39:32];
  assign frame_data = ring_in_data[31:0];

  assign serve = ring_in_valid && frame_node == ring_node_id && !frame_done;
  assign serve_write = serve && frame_write;

  assign hit_id = frame_address == ADDRESS_ID;
  assign hit_control = frame_address == ADDRESS_CONTROL;
  assign hit_band = frame_address == ADDRESS_BAND;
  assign hit_cap = frame_address == ADDRESS_CAP;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_hit
    assign hit_miss[lane] = frame_address == 8'(8'h10 + lane);
    assign hit_sat[lane] = frame_address == 8'(8'h18 + lane);
  end

  assign hit_any = hit_id || hit_control || hit_band || hit_cap || (|hit_miss) || (|hit_sat);
  assign frame_error = !hit_any || (frame_write && hit_id);

  // READ DATA
  always_comb begin
    read_data = '0;
    read_fresh = 1'b0;
    if (hit_id) begin
      read_data = {16'h5646, 8'h01, 4'(LANES), 2'b00, ring_node_id};
      read_fresh = 1'b1;
    end
    if (hit_control) begin
      read_data[31] = configured_q;
      read_data[LANES-1:0] = enable_q;
      read_fresh = 1'b1;
    end
    if (hit_band) begin
      read_data[6:0] = band_q;
      read_fresh = 1'b1;
    end
    if (hit_cap) begin
      read_data[7:0] = cap_q;
      read_fresh = 1'b1;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (hit_miss[lane] && miss_fresh_q[lane]) begin
        read_data = miss_mirror_q[lane];
        read_fresh = 1'b1;
      end
      if (hit_sat[lane] && sat_fresh_q[lane]) begin
        read_data = sat_mirror_q[lane];
        read_fresh = 1'b1;
      end
    end
  end

  assign served_frame = {
    ring_in_data[47:45],
    1'b1,
    frame_error,
    !frame_write && read_fresh,
    ring_in_data[41:32],
    frame_write ? frame_data : read_data
  };

  // RING OUTPUT
  always_ff @(posedge clk) begin
    if (reset || !ring_in_valid) begin
      ring_out_valid_q <= 1'b0;
      ring_out_data_q <= '0;
    end else begin
      ring_out_valid_q <= 1'b1;
      ring_out_data_q <= serve ? served_frame : ring_in_data;
    end
  end

  assign ring_out_valid = ring_out_valid_q;
  assign ring_out_data = ring_out_data_q;

  // REGISTER WRITES
  // A write of 0 to BAND or CAP stores 1 to keep both in range.
  always_comb begin
    configured_next = configured_q;
    enable_next = enable_q;
    band_next = band_q;
    cap_next = cap_q;
    clear_miss_next = clear_miss_q;
    clear_sat_next = clear_sat_q;

    if (config_start) begin
      clear_miss_next = '0;
      clear_sat_next = '0;
    end

    if (serve_write && hit_control) begin
      configured_next = frame_data[31];
      enable_next = frame_data[LANES-1:0];
    end
    if (serve_write && hit_band) begin
      band_next = (frame_data[6:0] == 7'd0) ? 7'd1 : frame_data[6:0];
    end
    if (serve_write && hit_cap) begin
      cap_next = (frame_data[7:0] == 8'd0) ? 8'd1 : frame_data[7:0];
    end
    if (serve_write) begin
      clear_miss_next = clear_miss_next | hit_miss;
      clear_sat_next = clear_sat_next | hit_sat;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      configured_q <= 1'b0;
      enable_q <= '1;
      band_q <= 7'd127;
      cap_q <= 8'd255;
      clear_miss_q <= '0;
      clear_sat_q <= '0;
    end else begin
      configured_q <= configured_next;
      enable_q <= enable_next;
      band_q <= band_next;
      cap_q <= cap_next;
      clear_miss_q <= clear_miss_next;
      clear_sat_q <= clear_sat_next;
    end
  end

  // CONFIGURATION SENDER
  // Reset to 1 so that a new request waits for the core's real acknowledge.
  vfu_sync #(
    .RESET_VALUE (1'b1)
  ) u_config_ack_sync (
    .clk   (clk),
    .reset (reset),
    .d     (config_ack),
    .q     (config_ack_sync)
  );

  assign config_start = !config_req_q && !config_ack_sync && !reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      config_req_q <= 1'b0;
    end else if (config_start) begin
      config_req_q <= 1'b1;
    end else if (config_ack_sync) begin
      config_req_q <= 1'b0;
    end
  end

  // The snapshot takes this edge's write and every clear still pending.
  always_ff @(posedge clk) begin
    if (config_start) begin
      config_hold_q <= {
        clear_sat_q | (serve_write ? hit_sat : '0),
        clear_miss_q | (serve_write ? hit_miss : '0),
        configured_next,
        enable_next,
        band_next,
        cap_next
      };
    end
  end

  // COUNTER RECEIVER
  vfu_sync u_counter_req_sync (
    .clk   (clk),
    .reset (reset),
    .d     (counter_req),
    .q     (counter_req_sync)
  );

  assign counter_take = counter_req_sync && !counter_ack_q;
  assign counter_number = counter_hold[34:32];

  // Reset to 1 so that a request raised before the reset ended is never
  // taken: the core drops it and sends a fresh copy once this falls.
  always_ff @(posedge clk) begin
    if (reset) begin
      counter_ack_q <= 1'b1;
    end else begin
      counter_ack_q <= counter_req_sync;
    end
  end

  // Mirror data needs no reset because reads return 0 until the fresh bit is set.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_mirror
    always_ff @(posedge clk) begin
      if (reset) begin
        miss_fresh_q[lane] <= 1'b0;
        sat_fresh_q[lane] <= 1'b0;
      end else if (counter_take && counter_number[1:0] == 2'(lane)) begin
        miss_fresh_q[lane] <= miss_fresh_q[lane] || !counter_number[2];
        sat_fresh_q[lane] <= sat_fresh_q[lane] || counter_number[2];
      end
    end

    always_ff @(posedge clk) begin
      if (counter_take && counter_number == {1'b0, 2'(lane)}) begin
        miss_mirror_q[lane] <= counter_hold[31:0];
      end
      if (counter_take && counter_number == {1'b1, 2'(lane)}) begin
        sat_mirror_q[lane] <= counter_hold[31:0];
      end
    end
  end

endmodule
