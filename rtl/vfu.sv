// Tulameen-VFU top level with its lanes, fill and drain, and register ring node.
module vfu #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,

  // updates and records
  input  logic [LANES-1:0]    upd_valid,
  input  logic [68*LANES-1:0] upd_data,
  output logic [LANES-1:0]    out_valid,
  output logic [96*LANES-1:0] out_data,

  // fill and drain
  input  logic                fill_valid,
  input  logic [63:0]         fill_data,
  output logic                fill_ready,
  output logic                drain_valid,
  output logic [63:0]         drain_data,
  input  logic                drain_ready,

  // register ring
  input  logic                ring_clk,
  input  logic                ring_rst_n,
  input  logic                ring_in_valid,
  input  logic [47:0]         ring_in_data,
  output logic                ring_out_valid,
  output logic [47:0]         ring_out_data,
  input  logic [1:0]          ring_node_id,

  // test
  input  logic                scan_en,
  input  logic                scan_mode,
  input  logic [16:0]         scan_in,
  output logic [16:0]         scan_out
);

  localparam int CONFIG_BITS = 3 * LANES + 16;

  logic                   core_reset;
  logic                   core_early_reset;
  logic                   ring_reset;

  logic                   config_req;
  logic [CONFIG_BITS-1:0] config_hold;
  logic                   config_ack;
  logic                   counter_req;
  logic [34:0]            counter_hold;
  logic                   counter_ack;

  logic [LANES-1:0]       lane_enable;
  logic [6:0]             band;
  logic [7:0]             cap;
  logic                   configured;
  logic [LANES-1:0]       miss_event;
  logic [LANES-1:0]       saturation_event;

  logic [LANES-1:0]       lane_busy;
  logic [4:0]             engine_index;
  logic [2:0]             engine_offset;
  logic [LANES-1:0]       engine_table_write;
  logic [LANES-1:0]       engine_table_read;
  logic [44:0]            engine_table_data;
  logic [LANES-1:0]       engine_voxel_write;
  logic [LANES-1:0]       engine_voxel_read;
  logic [63:0]            engine_voxel_data;
  logic [LANES-1:0]       engine_valid_clear;
  logic [LANES-1:0]       engine_valid_set;
  logic [45*LANES-1:0]    table_read_data;
  logic [64*LANES-1:0]    voxel_read_data;
  logic [32*LANES-1:0]    brick_valid;

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

  // RESETS
  vfu_reset_sync u_rst_sync (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_mode   (scan_mode),
    .early_reset (core_early_reset),
    .reset       (core_reset)
  );

  vfu_reset_sync u_ring_rst_sync (
    .clk         (ring_clk),
    .rst_n       (ring_rst_n),
    .scan_mode   (scan_mode),
    .early_reset (),
    .reset       (ring_reset)
  );

  // LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    vfu_lane u_lane (
      .clk                (clk),
      .reset              (core_reset),
      .scan_en            (scan_en),
      .upd_valid          (upd_valid[lane]),
      .upd_data           (upd_data[68*lane +: 68]),
      .out_valid          (out_valid[lane]),
      .out_data           (out_data[96*lane +: 96]),
      .lane_enable        (lane_enable[lane]),
      .band               (band),
      .cap                (cap),
      .miss_event         (miss_event[lane]),
      .saturation_event   (saturation_event[lane]),
      .lane_busy          (lane_busy[lane]),
      .engine_index       (engine_index),
      .engine_offset      (engine_offset),
      .engine_table_write (engine_table_write[lane]),
      .engine_table_read  (engine_table_read[lane]),
      .engine_table_data  (engine_table_data),
      .engine_voxel_write (engine_voxel_write[lane]),
      .engine_voxel_read  (engine_voxel_read[lane]),
      .engine_voxel_data  (engine_voxel_data),
      .engine_valid_clear (engine_valid_clear[lane]),
      .engine_valid_set   (engine_valid_set[lane]),
      .table_read_data    (table_read_data[45*lane +: 45]),
      .voxel_read_data    (voxel_read_data[64*lane +: 64]),
      .brick_valid        (brick_valid[32*lane +: 32])
    );
  end

  // FILL AND DRAIN
  vfu_fill_drain #(
    .LANES (LANES)
  ) u_fill_drain (
    .clk                (clk),
    .reset              (core_reset),
    .early_reset        (core_early_reset),
    .configured         (configured),
    .fill_valid         (fill_valid),
    .fill_data          (fill_data),
    .fill_ready         (fill_ready),
    .drain_valid        (drain_valid),
    .drain_data         (drain_data),
    .drain_ready        (drain_ready),
    .lane_busy          (lane_busy),
    .engine_index       (engine_index),
    .engine_offset      (engine_offset),
    .engine_table_write (engine_table_write),
    .engine_table_read  (engine_table_read),
    .engine_table_data  (engine_table_data),
    .engine_voxel_write (engine_voxel_write),
    .engine_voxel_read  (engine_voxel_read),
    .engine_voxel_data  (engine_voxel_data),
    .engine_valid_clear (engine_valid_clear),
    .engine_valid_set   (engine_valid_set),
    .table_read_data    (table_read_data),
    .voxel_read_data    (voxel_read_data),
    .brick_valid        (brick_valid)
  );

  // CORE REGISTERS
  vfu_core_regs #(
    .LANES (LANES)
  ) u_core_regs (
    .clk              (clk),
    .reset            (core_reset),
    .config_req       (config_req),
    .config_hold      (config_hold),
    .config_ack_q     (config_ack),
    .counter_req_q    (counter_req),
    .counter_hold_q   (counter_hold),
    .counter_ack      (counter_ack),
    .miss_event       (miss_event),
    .saturation_event (saturation_event),
    .lane_enable      (lane_enable),
    .band             (band),
    .cap              (cap),
    .configured       (configured)
  );

  // RING NODE
  vfu_ring_node #(
    .LANES (LANES)
  ) u_ring_node (
    .clk            (ring_clk),
    .reset          (ring_reset),
    .ring_node_id   (ring_node_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .config_req_q   (config_req),
    .config_hold_q  (config_hold),
    .config_ack     (config_ack),
    .counter_req    (counter_req),
    .counter_hold   (counter_hold),
    .counter_ack_q  (counter_ack)
  );

endmodule
