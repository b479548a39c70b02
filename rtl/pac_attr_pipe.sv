// Attribute pass-through

module pac_attr_pipe
  import pac_pkg::*;
(
  input  logic                 clk,
  input  logic [ATTR_BITS-1:0] attr_in_data,
  output logic [ATTR_BITS-1:0] attr_out_data
);

  logic [ATTR_BITS-1:0] stage1_data;
  logic [ATTR_BITS-1:0] stage2_data;

  // Stage 1 at the west edge, stage 2 at the east edge
  always_ff @(posedge clk) begin
    stage1_data <= attr_in_data;
    stage2_data <= stage1_data;
  end

  assign attr_out_data = stage2_data;

endmodule
