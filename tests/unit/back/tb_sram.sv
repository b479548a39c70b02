// Register file wrapper test

module tb_sram;

  timeunit 1ns;
  timeprecision 1ps;

  logic        clk = 1'b0;
  logic        read_enable;
  logic [6:0]  read_address;
  logic [63:0] read_data;
  logic        write_enable;
  logic [6:0]  write_address;
  logic [63:0] write_data;
  int          errors = 0;

  pac_sram_128x64 u_dut (.*);

  always #5 clk = ~clk;

  task automatic cycle(input logic re, input logic [6:0] ra, input logic we, input logic [6:0] wa, input logic [63:0] wd);
    read_enable = re;
    read_address = ra;
    write_enable = we;
    write_address = wa;
    write_data = wd;
    @(posedge clk);
    #1;
  endtask

  task automatic expect_data(input logic [63:0] value, input string what);
    if (read_data !== value) begin
      $error("%s: read %h, expected %h", what, read_data, value);
      errors++;
    end
  endtask

  initial begin
    $display("tb_sram: write, read, read-during-write, hold");
    cycle(0, 0, 1, 7'd5, 64'h1111_2222_3333_4444);
    cycle(0, 0, 1, 7'd6, 64'h5555_6666_7777_8888);
    cycle(1, 7'd5, 0, 0, 0);
    expect_data(64'h1111_2222_3333_4444, "read after write");

    // Read and write one address in one cycle
    cycle(1, 7'd6, 1, 7'd6, 64'hdead_beef_0000_0001);
    expect_data(64'h5555_6666_7777_8888, "read during write returns old data");
    cycle(0, 7'd5, 0, 0, 0);
    expect_data(64'h5555_6666_7777_8888, "output held without read");
    cycle(1, 7'd6, 0, 0, 0);
    expect_data(64'hdead_beef_0000_0001, "new data after write");
    if (errors == 0) $display("tb_sram: PASS");
    else $fatal(1, "tb_sram: FAIL with %0d errors", errors);
    $finish;
  end

endmodule
