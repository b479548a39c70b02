// Integrated clock gate

module pac_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic force_on,
  output logic gated_clk
);

  logic gate_enable;

  // Open the gate during reset
  assign gate_enable = enable | force_on;

  ICGx1_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
