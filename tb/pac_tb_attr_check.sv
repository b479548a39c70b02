// Attribute pass-through driver and checker

`timescale 1ns/1ps

module pac_tb_attr_check
  import pac_pkg::*;
  import pac_tb_pkg::*;
(
  input  logic                 clk,
  input  logic [31:0]          seed,
  output logic [ATTR_BITS-1:0] attr_in_data,
  input  logic [ATTR_BITS-1:0] attr_out_data,
  output int                   errors,
  output int                   checked
);

  logic [ATTR_BITS-1:0] sent [4];
  logic [31:0] state = 32'h0;
  int edges = 0;

  initial begin
    errors = 0;
    checked = 0;
    attr_in_data = '0;
    for (int i = 0; i < 4; i++) begin
      sent[i] = '0;
    end
  end

  always @(posedge clk) begin
    edges = edges + 1;
  end

  // Two register stages: the value after edge N is the input sampled at edge N-1
  always @(negedge clk) begin
    if (state == 0) begin
      state = seed ^ 32'h5a5a_1234;
    end
    if (edges >= 2) begin
      checked = checked + 1;
      if (attr_out_data !== sent[(edges - 1) % 4]) begin
        errors = errors + 1;
        if (errors <= 5) begin
`ifdef VERILATOR
          $display("ERROR attribute pass-through after clk edge %0d: expected %h, got %h",
                   edges, sent[(edges - 1) % 4], attr_out_data);
`else
          $error("attribute pass-through after clk edge %0d: expected %h, got %h",
                 edges, sent[(edges - 1) % 4], attr_out_data);
`endif
        end
      end
    end
    for (int i = 0; i < ATTR_BITS / 32; i++) begin
      state = next_random(state);
      attr_in_data[32 * i +: 32] = state;
    end
    sent[(edges + 1) % 4] = attr_in_data;
  end

endmodule
