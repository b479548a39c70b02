// Vertex link port with an arrival register

module pac_vtx_arrival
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
  output pac_float_t             vertex_w,

  output logic                   vtx_port_idle,

  // Transfers on the link, for the event counters
  output logic                   event_vertex
);

  logic arrival_valid;
  logic [VERTEX_BITS-1:0] arrival_data;
  logic arrival_move;
  logic arrival_load;
  logic [1:0] count;
  logic [1:0] count_next;
  logic [VERTEX_BITS-1:0] head_data;
  logic [VERTEX_BITS-1:0] tail_data;
  pac_float_t arrival_w;
  pac_float_t head_w;
  pac_float_t tail_w;
  logic push;
  logic pop;
  logic head_from_tail;
  logic head_from_arrival;
  logic tail_from_arrival;
  logic link_offered;

  // The link's valid drives the arrival flag alone, and the arrival bank loads on registered
  // state, so that the valid's load before its first register stays one gate.
  assign pop = vertex_valid && vertex_ready;
  assign push = arrival_valid && ((count != 2'd2) || pop);
  assign arrival_move = push;
  assign arrival_load = !arrival_valid || arrival_move;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= (vtx_valid && vtx_ready) || (arrival_valid && !arrival_move);
    end
  end

  always_ff @(posedge clk) begin
    if (arrival_load) begin
      arrival_data <= vtx_data;
    end
  end

  // Decode w on its way into the entries, so that the intake's guard-band multipliers start
  // from a register
  pac_fp_decode u_decode_w (
    .value  (arrival_data[127:96]),
    .result (arrival_w)
  );

  // Keep the oldest entry in the head register
  assign head_from_tail = pop && (count == 2'd2);
  assign head_from_arrival = push && ((count == 2'd0) || (pop && (count == 2'd1)));
  assign tail_from_arrival = push && !head_from_arrival;

  // Occupancy
  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 2'd1;
    end else if (pop && !push) begin
      count_next = count - 2'd1;
    end
  end

  // Offer the link a transfer only when the vertex in the arrival register, if any, can move on
  // in the next cycle without a pop, since the link's valid is not seen here before it lands.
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
      head_w <= tail_w;
    end else if (head_from_arrival) begin
      head_data <= arrival_data;
      head_w <= arrival_w;
    end
  end

  always_ff @(posedge clk) begin
    if (tail_from_arrival) begin
      tail_data <= arrival_data;
      tail_w <= arrival_w;
    end
  end

  // Count vertices from registered state, so that the link's valid takes no second load. While
  // ready is high the arrival register always moves on, so it is full after such an edge only
  // when the link transferred a vertex on that edge.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      link_offered <= 1'b0;
    end else begin
      link_offered <= vtx_ready;
    end
  end

  assign event_vertex = arrival_valid && link_offered;

  assign vertex_valid = count != 2'd0;
  assign vertex_data = head_data;
  assign vertex_w = head_w;
  assign vtx_port_idle = (count == 2'd0) && !arrival_valid;

endmodule
