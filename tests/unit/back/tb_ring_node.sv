// Ring node packet handling test

module tb_ring_node;

  timeunit 1ns;
  timeprecision 1ps;

  import pac_pkg::*;

  logic                 ring_clk = 1'b0;
  logic                 ring_reset;
  logic                 ring_in_valid;
  logic [RING_BITS-1:0] ring_in_data;
  logic                 ring_out_valid;
  logic [RING_BITS-1:0] ring_out_data;
  logic                 register_write;
  logic [9:0]           register_address;
  logic [31:0]          register_write_data;
  logic [31:0]          register_read_data;
  int                   errors = 0;
  int                   packets = 0;
  int                   writes_seen = 0;
  int                   writes_expected = 0;

  pac_ring_node u_dut (.*);

  always #2.5 ring_clk = ~ring_clk;

  // Register file stand-in
  assign register_read_data = {register_address, 22'h2a_5a5a} ^ 32'h1357_9bdf;

  function automatic logic [RING_BITS-1:0] packet(input logic [1:0] command, input logic [3:0] hops, input logic [9:0] address, input logic [31:0] data);
    return {command, hops, address, data};
  endfunction

  // Expected output of one packet, from the packet handling table
  function automatic logic [RING_BITS-1:0] expected_out(input logic [RING_BITS-1:0] in);
    logic [1:0]  command;
    logic [3:0]  hops;
    logic [9:0]  address;
    logic [31:0] data;
    {command, hops, address, data} = in;
    if (command == RING_NOP || command == RING_RESPONSE) return in;
    if (hops != 4'd0) return packet(command, hops - 4'd1, address, data);
    if (command == RING_WRITE) return packet(RING_RESPONSE, 4'd0, address, data);
    return packet(RING_RESPONSE, 4'd0, address, {address, 22'h2a_5a5a} ^ 32'h1357_9bdf);
  endfunction

  // Send one packet and check it one cycle later
  task automatic send(input logic valid, input logic [RING_BITS-1:0] in);
    logic expect_write;
    ring_in_valid = valid;
    ring_in_data = in;
    expect_write = valid && !ring_reset && in[47:46] == RING_WRITE && in[45:42] == 4'd0;
    #1;
    if (register_write !== expect_write) begin
      $error("packet %h: register_write %b, expected %b", in, register_write, expect_write);
      errors++;
    end
    if (expect_write && (register_address !== in[41:32] || register_write_data !== in[31:0])) begin
      $error("packet %h: wrong write address or data", in);
      errors++;
    end
    if (register_write) writes_seen++;
    if (expect_write) writes_expected++;
    @(posedge ring_clk);
    #1;
    if (ring_out_valid !== (valid && !ring_reset)) begin
      $error("packet %h: ring_out_valid %b", in, ring_out_valid);
      errors++;
    end
    if (valid && !ring_reset && ring_out_data !== expected_out(in)) begin
      $error("packet %h: out %h, expected %h", in, ring_out_data, expected_out(in));
      errors++;
    end
    packets++;
  endtask

  initial begin
    ring_reset = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    repeat (2) @(posedge ring_clk);
    #1;

    $display("tb_ring_node: valid packets ignored in reset");
    send(1'b1, packet(RING_WRITE, 4'd0, 10'h001, 32'hffff_ffff));
    send(1'b1, packet(RING_READ, 4'd0, 10'h002, 32'h0));
    ring_reset = 1'b0;

    $display("tb_ring_node: every command and hop count");
    for (int command = 0; command < 4; command++) begin
      for (int hops = 0; hops < 16; hops++) begin
        send(1'b1, packet(command[1:0], hops[3:0], 10'($urandom()), $urandom()));
        send(1'b0, packet(command[1:0], hops[3:0], 10'($urandom()), $urandom()));
      end
    end

    $display("tb_ring_node: back-to-back random packets");
    for (int i = 0; i < 500; i++) begin
      logic [RING_BITS-1:0] random_packet;
      random_packet = {$urandom(), $urandom()};
      if ($urandom_range(0, 1) == 0) random_packet[45:42] = 4'd0;
      send($urandom_range(0, 3) != 0, random_packet);
    end

    if (errors == 0 && writes_seen == writes_expected && writes_expected > 20) $display("tb_ring_node: PASS (%0d packets)", packets);
    else $fatal(1, "tb_ring_node: FAIL with %0d errors, %0d of %0d writes", errors, writes_seen, writes_expected);
    $finish;
  end

endmodule
