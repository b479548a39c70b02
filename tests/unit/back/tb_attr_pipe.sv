// Attribute pass-through test

module tb_attr_pipe;

  timeunit 1ns;
  timeprecision 1ps;

  import pac_pkg::*;

  logic                 clk = 1'b0;
  logic [ATTR_BITS-1:0] attr_in_data;
  logic [ATTR_BITS-1:0] attr_out_data;
  logic [ATTR_BITS-1:0] sent [$];
  int                   errors = 0;
  int                   checked = 0;

  pac_attr_pipe u_dut (.*);

  always #5 clk = ~clk;

  function automatic logic [ATTR_BITS-1:0] random_word();
    logic [ATTR_BITS-1:0] word;
    for (int i = 0; i < ATTR_BITS / 32; i++) begin
      word[i*32 +: 32] = $urandom();
    end
    return word;
  endfunction

  // Drive a new word after every edge, compare two edges later
  initial begin
    $display("tb_attr_pipe: random words, two-cycle latency");
    attr_in_data = random_word();
    for (int cycle = 0; cycle < 200; cycle++) begin
      @(posedge clk);
      sent.push_back(attr_in_data);
      #1;
      attr_in_data = random_word();
      if (sent.size() == 3) begin
        if (attr_out_data !== sent[1]) begin
          $error("cycle %0d: attr_out_data does not equal the word driven two cycles before", cycle);
          errors++;
        end
        checked++;
        void'(sent.pop_front());
      end
    end
    if (errors == 0 && checked > 190) $display("tb_attr_pipe: PASS (%0d words)", checked);
    else $fatal(1, "tb_attr_pipe: FAIL with %0d errors", errors);
    $finish;
  end

endmodule
