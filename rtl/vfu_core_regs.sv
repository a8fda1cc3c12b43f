// Core copy of the configuration and the event counters.
module vfu_core_regs #(
  parameter int LANES = 4,
  parameter int CONFIG_BITS = 3 * LANES + 16
) (
  input  logic                   clk,
  input  logic                   reset,

  // configuration copy from the ring
  input  logic                   config_req,
  input  logic [CONFIG_BITS-1:0] config_hold,
  output logic                   config_ack_q,

  // counter round robin to the ring
  output logic                   counter_req_q,
  output logic [34:0]            counter_hold_q,   // {number, value}
  input  logic                   counter_ack,

  // lanes
  input  logic [LANES-1:0]       miss_event,
  input  logic [LANES-1:0]       saturation_event,
  output logic [LANES-1:0]       lane_enable,
  output logic [6:0]             band,
  output logic [7:0]             cap,
  output logic                   configured
);

  logic             config_req_sync;
  logic             counter_ack_sync;
  logic             config_take;
  logic             config_configured;
  logic [LANES-1:0] config_enable;
  logic [6:0]       config_band;
  logic [7:0]       config_cap;
  logic [LANES-1:0] config_clear_miss;
  logic [LANES-1:0] config_clear_sat;

  logic             configured_q;
  logic [LANES-1:0] enable_q;
  logic [6:0]       band_q;
  logic [7:0]       cap_q;
  logic [LANES-1:0] clear_miss_q;
  logic [LANES-1:0] clear_sat_q;

  logic [31:0]      miss_count_q [LANES];
  logic [31:0]      sat_count_q [LANES];

  logic [2:0]       counter_number_q;
  logic [2:0]       counter_number_next;
  logic [31:0]      counter_value;
  logic             counter_start;

  // HANDSHAKE SYNCHRONIZERS
  // Three flops on clk, for the MTBF bar at 1,067 and 1,200 MHz.
  vfu_sync #(
    .STAGES (3)
  ) u_config_req_sync (
    .clk   (clk),
    .reset (reset),
    .d     (config_req),
    .q     (config_req_sync)
  );

  // Reset to 1 so that a new request waits for the ring's real acknowledge.
  vfu_sync #(
    .RESET_VALUE (1'b1),
    .STAGES      (3)
  ) u_counter_ack_sync (
    .clk   (clk),
    .reset (reset),
    .d     (counter_ack),
    .q     (counter_ack_sync)
  );

  // CONFIGURATION RECEIVER
  assign config_cap = config_hold[7:0];
  assign config_band = config_hold[14:8];
  assign config_enable = config_hold[15 +: LANES];
  assign config_configured = config_hold[15 + LANES];
  assign config_clear_miss = config_hold[16 + LANES +: LANES];
  assign config_clear_sat = config_hold[16 + 2 * LANES +: LANES];

  assign config_take = config_req_sync && !config_ack_q;

  // Reset to 1 so that a request raised before the reset ended is never
  // taken: the ring drops it and sends a fresh copy once this falls.
  always_ff @(posedge clk) begin
    if (reset) begin
      config_ack_q <= 1'b1;
    end else begin
      config_ack_q <= config_req_sync;
    end
  end

  // The copy is ignored while the ring is unconfigured, clears are not.
  always_ff @(posedge clk) begin
    if (reset) begin
      configured_q <= 1'b0;
      enable_q <= '1;
      band_q <= 7'd127;
      cap_q <= 8'd255;
    end else if (config_take && config_configured) begin
      configured_q <= 1'b1;
      enable_q <= config_enable;
      band_q <= config_band;
      cap_q <= config_cap;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_miss_q <= '0;
      clear_sat_q <= '0;
    end else begin
      clear_miss_q <= config_take ? config_clear_miss : '0;
      clear_sat_q <= config_take ? config_clear_sat : '0;
    end
  end

  assign lane_enable = enable_q;
  assign band = band_q;
  assign cap = cap_q;
  assign configured = configured_q;

  // EVENT COUNTERS
  // The event of the clearing cycle is counted after the clear.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_counter
    always_ff @(posedge clk) begin
      if (reset) begin
        miss_count_q[lane] <= '0;
      end else if (clear_miss_q[lane]) begin
        miss_count_q[lane] <= {31'd0, miss_event[lane]};
      end else if (miss_event[lane] && !(&miss_count_q[lane])) begin
        miss_count_q[lane] <= miss_count_q[lane] + 32'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        sat_count_q[lane] <= '0;
      end else if (clear_sat_q[lane]) begin
        sat_count_q[lane] <= {31'd0, saturation_event[lane]};
      end else if (saturation_event[lane] && !(&sat_count_q[lane])) begin
        sat_count_q[lane] <= sat_count_q[lane] + 32'd1;
      end
    end
  end

  // COUNTER SENDER
  // Number bit 2 selects the saturation counter, bits 1:0 the lane.
  assign counter_value = counter_number_q[2] ? sat_count_q[counter_number_q[1:0]] : miss_count_q[counter_number_q[1:0]];

  always_comb begin
    if (counter_number_q[1:0] == 2'(LANES - 1)) begin
      counter_number_next = {!counter_number_q[2], 2'b00};
    end else begin
      counter_number_next = counter_number_q + 3'd1;
    end
  end

  assign counter_start = !counter_req_q && !counter_ack_sync;

  always_ff @(posedge clk) begin
    if (reset) begin
      counter_req_q <= 1'b0;
      counter_number_q <= '0;
    end else if (counter_start) begin
      counter_req_q <= 1'b1;
      counter_number_q <= counter_number_next;
    end else if (counter_req_q && counter_ack_sync) begin
      counter_req_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (counter_start) begin
      counter_hold_q <= {counter_number_q, counter_value};
    end
  end

endmodule
