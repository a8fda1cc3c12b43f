// Fill and drain engine for brick install and evict.
module vfu_fill_drain #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                early_reset,
  input  logic                configured,

  // fill and drain ports
  input  logic                fill_valid,
  input  logic [63:0]         fill_data,
  output logic                fill_ready,
  output logic                drain_valid,
  output logic [63:0]         drain_data,
  input  logic                drain_ready,

  // lane memory access
  input  logic [LANES-1:0]    lane_busy,
  output logic [4:0]          engine_index,
  output logic [2:0]          engine_offset,
  output logic [LANES-1:0]    engine_table_write,
  output logic [LANES-1:0]    engine_table_read,
  output logic [44:0]         engine_table_data,
  output logic [LANES-1:0]    engine_voxel_write,
  output logic [LANES-1:0]    engine_voxel_read,
  output logic [63:0]         engine_voxel_data,
  output logic [LANES-1:0]    engine_valid_clear,
  output logic [LANES-1:0]    engine_valid_set,
  input  logic [45*LANES-1:0] table_read_data,
  input  logic [64*LANES-1:0] voxel_read_data,
  input  logic [32*LANES-1:0] brick_valid
);

  typedef enum logic [1:0] {
    WAIT_HEADER,
    INSTALL,
    EVICT
  } state_t;

  localparam logic [1:0] OPCODE_INSTALL = 2'b01;
  localparam logic [1:0] OPCODE_EVICT = 2'b10;

  logic             head_valid;
  logic [63:0]      head_data;
  logic             head_pop;
  logic             head_marker;
  logic [1:0]       head_opcode;
  logic [1:0]       head_lane;
  logic             head_lane_legal;
  logic [LANES-1:0] head_onehot;

  state_t           state_q;
  logic [2:0]       word_q;
  logic [1:0]       command_lane_q;
  logic [LANES-1:0] command_onehot_q;
  logic [4:0]       command_index_q;

  logic             request_valid_q;
  logic [2:0]       request_offset_q;
  logic             request_table_write_q;
  logic             request_table_read_q;
  logic             request_voxel_write_q;
  logic             request_voxel_read_q;
  logic             request_valid_clear_q;
  logic             request_valid_set_q;
  logic [63:0]      request_data_q;
  logic [LANES-1:0] lane_go;
  logic             request_done;
  logic             request_free;

  logic             issue;
  logic             issue_table_write;
  logic             issue_table_read;
  logic             issue_voxel_write;
  logic             issue_voxel_read;
  logic             issue_last;
  logic             take_header;

  logic [2:0]       slot_count_q;
  logic             slot_free;
  logic             drain_pop;

  logic             return_pending_q;
  logic             return_header_q;
  logic             return_flag_q;
  logic [LANES-1:0] return_onehot_q;
  logic             push_q;
  logic [63:0]      push_data_q;
  logic [44:0]      lane_table_data;
  logic [63:0]      lane_voxel_data;
  logic             lane_valid_flag;

  // FILL SIDE
  vfu_fill_skid u_fill_skid (
    .clk         (clk),
    .reset       (reset),
    .early_reset (early_reset),
    .configured  (configured),
    .fill_valid  (fill_valid),
    .fill_data   (fill_data),
    .fill_ready  (fill_ready),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_pop    (head_pop)
  );

  assign head_marker = head_data[0];
  assign head_opcode = head_data[63:62];
  assign head_lane = head_data[61:60];
  assign head_lane_legal = {1'b0, head_lane} < 3'(LANES);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_onehot
    assign head_onehot[lane] = head_lane == 2'(lane);
  end

  // LANE ACCESS
  // A request is held until its lane has no update in R1 to R5, and the
  // strobes are masked in every other cycle.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_strobe
    assign lane_go[lane] = request_valid_q && command_onehot_q[lane] && !lane_busy[lane];
    assign engine_table_write[lane] = lane_go[lane] && request_table_write_q;
    assign engine_table_read[lane] = lane_go[lane] && request_table_read_q;
    assign engine_voxel_write[lane] = lane_go[lane] && request_voxel_write_q;
    assign engine_voxel_read[lane] = lane_go[lane] && request_voxel_read_q;
    assign engine_valid_clear[lane] = lane_go[lane] && request_valid_clear_q;
    assign engine_valid_set[lane] = lane_go[lane] && request_valid_set_q;
  end

  assign request_done = |lane_go;
  assign request_free = !request_valid_q || request_done;

  assign engine_index = command_index_q;
  assign engine_offset = request_offset_q;
  assign engine_table_data = request_data_q[44:0];
  assign engine_voxel_data = request_data_q;

  // COMMAND SEQUENCE
  always_comb begin
    head_pop = 1'b0;
    take_header = 1'b0;
    issue_table_write = 1'b0;
    issue_table_read = 1'b0;
    issue_voxel_write = 1'b0;
    issue_voxel_read = 1'b0;
    issue_last = 1'b0;

    case (state_q)
      WAIT_HEADER: begin
        if (head_valid && !head_marker) begin
          head_pop = 1'b1;
        end else if (head_valid && request_free) begin
          if (head_opcode == OPCODE_INSTALL && head_lane_legal) begin
            head_pop = 1'b1;
            take_header = 1'b1;
            issue_table_write = 1'b1;
          end else if (head_opcode == OPCODE_EVICT && head_lane_legal) begin
            if (slot_free) begin
              head_pop = 1'b1;
              take_header = 1'b1;
              issue_table_read = 1'b1;
            end
          end else begin
            head_pop = 1'b1;
          end
        end
      end

      INSTALL: begin
        if (head_valid && !head_marker && request_free) begin
          head_pop = 1'b1;
          issue_voxel_write = 1'b1;
          issue_last = word_q == 3'd7;
        end
      end

      EVICT: begin
        if (request_free && slot_free) begin
          issue_voxel_read = 1'b1;
          issue_last = word_q == 3'd7;
        end
      end

      default: begin
      end
    endcase
  end

  assign issue = issue_table_write || issue_table_read || issue_voxel_write || issue_voxel_read;

  // A header in place of a voxel word ends the install with the brick
  // left invalid and is decoded as the next command.
  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= WAIT_HEADER;
      word_q <= '0;
    end else if (take_header) begin
      state_q <= issue_table_write ? INSTALL : EVICT;
      word_q <= '0;
    end else if (state_q == INSTALL && head_valid && head_marker) begin
      state_q <= WAIT_HEADER;
    end else if (issue) begin
      word_q <= word_q + 3'd1;
      if (issue_last) begin
        state_q <= WAIT_HEADER;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_header) begin
      command_lane_q <= head_lane;
      command_onehot_q <= head_onehot;
      command_index_q <= head_data[59:55];
    end
  end

  // REQUEST REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid_q <= 1'b0;
    end else if (issue) begin
      request_valid_q <= 1'b1;
    end else if (request_done) begin
      request_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      request_offset_q <= word_q;
      request_table_write_q <= issue_table_write;
      request_table_read_q <= issue_table_read;
      request_voxel_write_q <= issue_voxel_write;
      request_voxel_read_q <= issue_voxel_read;
      request_valid_clear_q <= take_header;
      request_valid_set_q <= issue_voxel_write && issue_last;
    end
  end

  // Table writes take the tag and handle from the header in place.
  always_ff @(posedge clk) begin
    if (issue_table_write) begin
      request_data_q <= {19'd0, head_data[54:10]};
    end else if (issue_voxel_write) begin
      request_data_q <= head_data;
    end
  end

  // DRAIN SLOTS
  // Every read holds a drain entry from its issue until the word leaves the
  // buffer for the port register, so back-pressure never drops a word.
  assign slot_free = slot_count_q != 3'd4;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_count_q <= '0;
    end else begin
      slot_count_q <= slot_count_q + 3'(issue_table_read || issue_voxel_read) - 3'(drain_pop);
    end
  end

  // READ RETURN
  always_comb begin
    lane_table_data = '0;
    lane_voxel_data = '0;
    lane_valid_flag = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (return_onehot_q[lane]) begin
        lane_table_data = lane_table_data | table_read_data[45*lane +: 45];
        lane_voxel_data = lane_voxel_data | voxel_read_data[64*lane +: 64];
      end
      if (command_onehot_q[lane]) begin
        lane_valid_flag = lane_valid_flag | brick_valid[32 * lane + int'(command_index_q)];
      end
    end
  end

  // The valid flag is taken in the clearing cycle, before the clear lands.
  always_ff @(posedge clk) begin
    if (reset) begin
      return_pending_q <= 1'b0;
      push_q <= 1'b0;
    end else begin
      return_pending_q <= request_done && (request_table_read_q || request_voxel_read_q);
      push_q <= return_pending_q;
    end
  end

  always_ff @(posedge clk) begin
    if (request_done) begin
      return_header_q <= request_table_read_q;
      return_flag_q <= lane_valid_flag;
      return_onehot_q <= command_onehot_q;
    end
  end

  always_ff @(posedge clk) begin
    if (return_pending_q) begin
      if (return_header_q) begin
        push_data_q <= {OPCODE_EVICT, command_lane_q, command_index_q, lane_table_data, return_flag_q, 8'd0, 1'b1};
      end else begin
        // A voxel word carries marker 0 whatever the memory holds.
        push_data_q <= {lane_voxel_data[63:1], 1'b0};
      end
    end
  end

  // DRAIN SIDE
  vfu_drain_buffer u_drain_buffer (
    .clk         (clk),
    .reset       (reset),
    .early_reset (early_reset),
    .push        (push_q),
    .push_data   (push_data_q),
    .pop         (drain_pop),
    .drain_valid (drain_valid),
    .drain_data  (drain_data),
    .drain_ready (drain_ready)
  );

endmodule
