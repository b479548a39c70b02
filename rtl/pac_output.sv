// Output merge

module pac_output
  import pac_pkg::*;
(
  // Head of the reorder queue
  input  logic                   reorder_read_valid,
  output logic                   reorder_read_ready,
  input  logic [224:0]           reorder_read_data,

  // Fans from the clipper
  input  logic                   fan_valid,
  output logic                   fan_ready,
  input  logic [OUTPUT_BITS-1:0] fan_data,
  input  logic                   fan_last,
  input  logic                   fan_empty,

  // To the setup port
  output logic                   output_valid,
  input  logic                   output_ready,
  output logic [OUTPUT_BITS-1:0] output_data
);

  logic head_token;
  logic fan_turn;
  logic fan_vertex;

  // Split the head entry into vertex and token
  assign head_token = reorder_read_data[OUTPUT_BITS];
  assign fan_turn = reorder_read_valid & head_token;

  // Take fan beats only at a token
  assign fan_vertex = fan_valid & ~fan_empty;
  assign fan_ready = fan_turn & (fan_empty | output_ready);

  // Retire a vertex entry when sent, a token with its fan's last beat
  assign reorder_read_ready = head_token ? (fan_valid & fan_last & fan_ready) : output_ready;

  // Send one vertex a cycle
  assign output_valid = fan_turn ? fan_vertex : reorder_read_valid;
  assign output_data = fan_turn ? fan_data : reorder_read_data[OUTPUT_BITS-1:0];

endmodule
