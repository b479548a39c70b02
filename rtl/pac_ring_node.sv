// Register ring node

module pac_ring_node
  import pac_pkg::*;
(
  input  logic                 ring_clk,
  input  logic                 ring_reset,

  // Ring
  input  logic                 ring_in_valid,
  input  logic [RING_BITS-1:0] ring_in_data,
  output logic                 ring_out_valid,
  output logic [RING_BITS-1:0] ring_out_data,

  // Register access
  output logic                 register_write,
  output logic [9:0]           register_address,
  output logic [31:0]          register_write_data,
  input  logic [31:0]          register_read_data
);

  logic [1:0]  command;
  logic [3:0]  hop_count;
  logic [31:0] packet_data;
  logic        request;
  logic        arrived;
  logic [1:0]  out_command;
  logic [3:0]  out_hop_count;
  logic [31:0] out_data;

  // Split the packet
  assign packet_data = ring_in_data[31:0];
  assign register_address = ring_in_data[41:32];
  assign hop_count = ring_in_data[45:42];
  assign command = ring_in_data[47:46];

  // Take a request whose hop count is zero
  assign request = (command == RING_WRITE) | (command == RING_READ);
  assign arrived = request & (hop_count == 4'd0);
  assign register_write = ring_in_valid & ~ring_reset & arrived & (command == RING_WRITE);
  assign register_write_data = packet_data;

  // Answer or forward
  always_comb begin
    out_command = command;
    out_hop_count = hop_count;
    out_data = packet_data;
    if (arrived) begin
      out_command = RING_RESPONSE;
    end else if (request) begin
      out_hop_count = hop_count - 4'd1;
    end
    if (arrived & (command == RING_READ)) begin
      out_data = register_read_data;
    end
  end

  // Output registers
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= {out_command, out_hop_count, register_address, out_data};
  end

endmodule
