// Top-level integration smoke test

module tb_top_smoke;

  timeunit 1ns;
  timeprecision 1ps;

  import pac_pkg::*;

  logic                      clk = 1'b0;
  logic                      rst_n = 1'b0;
  logic                      ring_clk = 1'b0;
  logic                      ring_rst_n = 1'b0;
  logic                      ring_in_valid = 1'b0;
  logic [RING_BITS-1:0]      ring_in_data = '0;
  logic                      ring_out_valid;
  logic [RING_BITS-1:0]      ring_out_data;
  logic                      vtx_valid = 1'b0;
  logic                      vtx_ready;
  logic [VERTEX_BITS-1:0]    vtx_data = '0;
  logic                      slot_valid = 1'b0;
  logic                      slot_ready;
  logic [SLOT_WORD_BITS-1:0] slot_data = '0;
  logic                      setup_valid;
  logic                      setup_ready = 1'b1;
  logic [OUTPUT_BITS-1:0]    setup_data;
  logic [ATTR_BITS-1:0]      attr_in_data = '0;
  logic [ATTR_BITS-1:0]      attr_out_data;
  logic                      scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0]    scan_in = '0;
  logic [SCAN_CHAINS-1:0]    scan_out;
  logic [OUTPUT_BITS-1:0]    received [$];
  realtime                   slot_time;
  realtime                   first_output_time;
  int                        errors = 0;

  pac u_dut (.*);

  always #0.588 clk = ~clk;
  always #2.5 ring_clk = ~ring_clk;

  // Sample the setup link away from the clock edge
  always @(negedge clk) begin
    if (setup_valid && setup_ready) begin
      if (received.size() == 0) first_output_time = $realtime + 0.588;
      received.push_back(setup_data);
    end
  end

  // Binary32 constants
  localparam logic [31:0] ZERO = 32'h0000_0000;
  localparam logic [31:0] HALF = 32'h3F00_0000;
  localparam logic [31:0] ONE = 32'h3F80_0000;
  localparam logic [31:0] MINUS_TWO = 32'hC000_0000;

  function automatic logic [VERTEX_BITS-1:0] vertex(input logic [6:0] slot, input logic [24:0] handle, input logic [31:0] x, input logic [31:0] y, input logic [31:0] z, input logic [31:0] w);
    return {slot, handle, 128'd0, w, z, y, x};
  endfunction

  task automatic send_vertex(input logic [VERTEX_BITS-1:0] value);
    @(negedge clk);
    vtx_valid = 1'b1;
    vtx_data = value;
    while (!vtx_ready) @(negedge clk);
    @(posedge clk);
    #0.1;
    vtx_valid = 1'b0;
  endtask

  task automatic send_slot(input logic [31:0] value);
    @(negedge clk);
    slot_valid = 1'b1;
    slot_data = value;
    while (!slot_ready) @(negedge clk);
    @(posedge clk);
    slot_time = $realtime;
    #0.1;
    slot_valid = 1'b0;
  endtask

  task automatic wait_vertices(input int count, input string what);
    for (int cycle = 0; cycle < 400 && received.size() < count; cycle++) @(posedge clk);
    if (received.size() < count) begin
      $error("%s: %0d of %0d output vertices arrived", what, received.size(), count);
      errors++;
    end
  endtask

  initial begin
    $display("tb_top_smoke: both resets");
    #50;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #20;

    $display("tb_top_smoke: ring read of CONTROL through the node");
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {RING_READ, 4'd0, 10'h000, 32'd0};
    @(posedge ring_clk);
    #0.1;
    ring_in_valid = 1'b0;
    if (!ring_out_valid || ring_out_data !== {RING_RESPONSE, 4'd0, 10'h000, 32'h3F}) begin
      $error("ring response %h", ring_out_data);
      errors++;
    end

    $display("tb_top_smoke: attribute pass-through");
    @(negedge clk);
    attr_in_data = {10{32'hC0FF_EE01}};
    @(posedge clk);
    #0.1;
    attr_in_data = '0;
    @(posedge clk);
    #0.1;
    if (attr_out_data !== {10{32'hC0FF_EE01}}) begin
      $error("attribute word not at the output two cycles on");
      errors++;
    end

    $display("tb_top_smoke: one accepted list triangle");
    send_vertex(vertex(7'd0, 25'h100, ZERO, ZERO, HALF, ONE));
    send_vertex(vertex(7'd1, 25'h101, HALF, ZERO, HALF, ONE));
    send_vertex(vertex(7'd2, 25'h102, ZERO, HALF, HALF, ONE));
    send_slot({21'd0, TOPOLOGY_LIST, 1'b1, 1'b1, 7'd0});
    send_slot({21'd0, TOPOLOGY_LIST, 1'b0, 1'b1, 7'd1});
    send_slot({21'd0, TOPOLOGY_LIST, 1'b0, 1'b1, 7'd2});
    wait_vertices(3, "accepted triangle");
    $display("tb_top_smoke: last slot word to first output vertex, %0.0f cycles", (first_output_time - slot_time) / 1.176);
    if (first_output_time - slot_time > 8 * 1.176 + 0.01) begin
      $error("accepted triangle latency above 8 cycles");
      errors++;
    end
    if (received.size() == 3) begin
      if (received[0][216:192] !== 25'h100 || received[1][216:192] !== 25'h101 || received[2][216:192] !== 25'h102) begin
        $error("accepted handles %h %h %h", received[0][216:192], received[1][216:192], received[2][216:192]);
        errors++;
      end
      if (received[0][219:217] !== CODE_STRIP_START || received[1][219:217] !== CODE_STRIP_CONTINUE || received[2][219:217] !== CODE_STRIP_CONTINUE) begin
        $error("accepted codes %0d %0d %0d", received[0][219:217], received[1][219:217], received[2][219:217]);
        errors++;
      end
      if (received[0][220] || received[0][222] !== 1'b1) begin
        $error("accepted vertex flags %b", received[0][223:220]);
        errors++;
      end
    end

    $display("tb_top_smoke: one triangle crossing the near plane");
    received.delete();
    send_vertex(vertex(7'd3, 25'h200, ZERO, ZERO, HALF, ONE));
    send_vertex(vertex(7'd4, 25'h201, HALF, ZERO, MINUS_TWO, ONE));
    send_vertex(vertex(7'd5, 25'h202, ZERO, HALF, HALF, ONE));
    send_slot({21'd0, TOPOLOGY_LIST, 1'b1, 1'b1, 7'd3});
    send_slot({21'd0, TOPOLOGY_LIST, 1'b0, 1'b1, 7'd4});
    send_slot({21'd0, TOPOLOGY_LIST, 1'b0, 1'b1, 7'd5});
    wait_vertices(4, "clipped triangle");
    repeat (20) @(posedge clk);
    if (received.size() != 4) begin
      $error("clipped fan has %0d vertices, expected 4", received.size());
      errors++;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (!received[i][220] || received[i][219:217] !== (i == 0 ? CODE_FAN_START : CODE_FAN_CONTINUE)) begin
          $error("fan vertex %0d: flags %b, code %0d", i, received[i][223:220], received[i][219:217]);
          errors++;
        end
      end
    end

    if (errors == 0) $display("tb_top_smoke: PASS");
    else $fatal(1, "tb_top_smoke: FAIL with %0d errors", errors);
    $finish;
  end

  initial begin
    #20000;
    $fatal(1, "tb_top_smoke: FAIL, watchdog");
  end

endmodule
