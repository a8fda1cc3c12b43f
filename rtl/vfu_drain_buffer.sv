// Four-entry drain buffer in front of the drain port register.
module vfu_drain_buffer (
  input  logic        clk,
  input  logic        reset,
  input  logic        early_reset,

  // words read by the engine
  input  logic        push,
  input  logic [63:0] push_data,
  output logic        pop,

  // drain port
  output logic        drain_valid,
  output logic [63:0] drain_data,
  input  logic        drain_ready
);

  logic        drain_valid_q;
  logic [63:0] drain_data_q;
  logic [63:0] entry_q [4];
  logic [1:0]  read_pointer_q;
  logic [1:0]  write_pointer_q;
  logic [2:0]  count_q;
  logic        output_load;
  logic        entry_ready;

  // ENTRIES
  // The engine reserves an entry before each read, so a push always fits.
  assign entry_ready = count_q != 3'd0;
  assign output_load = !drain_valid_q || drain_ready;
  assign pop = output_load && entry_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      count_q <= '0;
      read_pointer_q <= '0;
      write_pointer_q <= '0;
    end else begin
      count_q <= count_q + 3'(push) - 3'(pop);
      if (pop) begin
        read_pointer_q <= read_pointer_q + 2'd1;
      end
      if (push) begin
        write_pointer_q <= write_pointer_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_q[write_pointer_q] <= push_data;
    end
  end

  // PORT REGISTER
  always_ff @(posedge clk) begin
    if (early_reset) begin
      drain_valid_q <= 1'b0;
      drain_data_q <= '0;
    end else if (output_load) begin
      drain_valid_q <= entry_ready;
      drain_data_q <= entry_ready ? entry_q[read_pointer_q] : 64'd0;
    end
  end

  assign drain_valid = drain_valid_q;
  assign drain_data = drain_data_q;

endmodule
