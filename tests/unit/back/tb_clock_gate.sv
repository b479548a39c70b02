// Clock gate wrapper test

module tb_clock_gate;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic force_on = 1'b0;
  logic gated_clk;
  int   edges = 0;
  int   errors = 0;

  pac_clock_gate u_dut (.*);

  always #5 clk = ~clk;

  always @(posedge gated_clk) edges++;

  // Set the controls after a falling edge, count four cycles
  task automatic expect_edges(input logic set_enable, input logic set_test, input logic set_force, input int count, input string what);
    @(negedge clk);
    enable = set_enable;
    test_enable = set_test;
    force_on = set_force;
    edges = 0;
    repeat (4) @(posedge clk);
    #1;
    if (edges != count) begin
      $error("%s: %0d gated edges in four cycles, expected %0d", what, edges, count);
      errors++;
    end
  endtask

  initial begin
    $display("tb_clock_gate: enable, test enable, force on");
    expect_edges(0, 0, 0, 0, "closed");
    expect_edges(1, 0, 0, 4, "enable");
    expect_edges(0, 0, 1, 4, "force on");
    expect_edges(0, 1, 0, 4, "test enable");
    expect_edges(0, 0, 0, 0, "closed again");
    if (errors == 0) $display("tb_clock_gate: PASS");
    else $fatal(1, "tb_clock_gate: FAIL with %0d errors", errors);
    $finish;
  end

endmodule
