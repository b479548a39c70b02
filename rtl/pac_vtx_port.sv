// Vertex link port registers

module pac_vtx_port
  import pac_pkg::*;
(
  input  logic                   clk,
  input  logic                   core_reset,
  input  logic                   port_open,

  // Vertex link
  input  logic                   vtx_valid,
  output logic                   vtx_ready,
  input  logic [VERTEX_BITS-1:0] vtx_data,

  // Intake side
  output logic                   vertex_valid,
  input  logic                   vertex_ready,
  output logic [VERTEX_BITS-1:0] vertex_data,

  output logic                   vtx_port_idle,

  // Transfers on the link, for the event counters
  output logic                   event_vertex
);

  logic [1:0] count;
  logic [1:0] count_next;
  logic [VERTEX_BITS-1:0] head_data;
  logic [VERTEX_BITS-1:0] tail_data;
  logic push;
  logic pop;
  logic head_from_tail;
  logic head_from_link;
  logic tail_from_link;

  // Transfers on both sides
  assign push = vtx_valid && vtx_ready;
  assign pop = vertex_valid && vertex_ready;

  // Keep the oldest entry in the head register
  assign head_from_tail = pop && (count == 2'd2);
  assign head_from_link = push && ((count == 2'd0) || (pop && (count == 2'd1)));
  assign tail_from_link = push && !head_from_link;

  // Occupancy
  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 2'd1;
    end else if (pop && !push) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      count <= 2'd0;
      vtx_ready <= 1'b0;
    end else begin
      count <= count_next;
      vtx_ready <= port_open && (count_next != 2'd2);
    end
  end

  // Entry registers
  always_ff @(posedge clk) begin
    if (head_from_tail) begin
      head_data <= tail_data;
    end else if (head_from_link) begin
      head_data <= vtx_data;
    end
  end

  always_ff @(posedge clk) begin
    if (tail_from_link) begin
      tail_data <= vtx_data;
    end
  end

  // Count vertices as the link transfers them
  always_ff @(posedge clk) begin
    if (core_reset) begin
      event_vertex <= 1'b0;
    end else begin
      event_vertex <= push;
    end
  end

  assign vertex_valid = count != 2'd0;
  assign vertex_data = head_data;
  assign vtx_port_idle = count == 2'd0;

endmodule
