// Fill port register and two-entry skid buffer.
module vfu_fill_skid (
  input  logic        clk,
  input  logic        reset,
  input  logic        early_reset,
  input  logic        configured,

  // fill port
  input  logic        fill_valid,
  input  logic [63:0] fill_data,
  output logic        fill_ready,

  // oldest beat to the engine
  output logic        head_valid,
  output logic [63:0] head_data,
  input  logic        head_pop
);

  logic        port_valid_q;
  logic [63:0] port_data_q;
  logic        fill_ready_q;
  logic [63:0] entry_q [2];
  logic        read_pointer_q;
  logic        write_pointer_q;
  logic [1:0]  count_q;
  logic [1:0]  count_next;
  logic        entry_pop;
  logic        entry_push;
  logic        port_take;

  // PORT REGISTER
  assign port_take = fill_valid && fill_ready_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid_q <= 1'b0;
    end else begin
      port_valid_q <= port_take;
    end
  end

  always_ff @(posedge clk) begin
    port_data_q <= fill_data;
  end

  // HEAD SELECT
  // The engine takes the port register directly while the skid entries are
  // empty, so a steady stream runs at one beat per cycle.
  assign head_valid = (count_q != 2'd0) || port_valid_q;
  assign head_data = (count_q != 2'd0) ? entry_q[read_pointer_q] : port_data_q;

  assign entry_pop = head_pop && count_q != 2'd0;
  assign entry_push = port_valid_q && !(head_pop && count_q == 2'd0);
  assign count_next = count_q + 2'(entry_push) - 2'(entry_pop);

  // SKID ENTRIES
  always_ff @(posedge clk) begin
    if (reset) begin
      count_q <= '0;
      read_pointer_q <= 1'b0;
      write_pointer_q <= 1'b0;
    end else begin
      count_q <= count_next;
      if (entry_pop) begin
        read_pointer_q <= !read_pointer_q;
      end
      if (entry_push) begin
        write_pointer_q <= !write_pointer_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (entry_push) begin
      entry_q[write_pointer_q] <= port_data_q;
    end
  end

  // READY
  // Ready is registered, so it stays high only while a beat taken at the
  // next edge still finds a free entry without any pop.
  always_ff @(posedge clk) begin
    if (early_reset) begin
      fill_ready_q <= 1'b0;
    end else begin
      fill_ready_q <= configured && (3'(count_next) + 3'(port_take)) <= 3'd1;
    end
  end

  assign fill_ready = fill_ready_q;

endmodule
