// Four-state reset bench

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_PERIOD_NS = 1.176;
  localparam real RING_PERIOD_NS = 5.0;

  // The ring clock's first rise, chosen so that no edge of either clock meets a reset change
  localparam real RING_PHASE_NS = 1.9;

  real reset_ns;
  real after_ns;

  logic         clk;
  logic         ring_clk;
  logic         rst_n;
  logic         ring_rst_n;
  logic [319:0] attr_in_data;
  wire          vtx_ready;
  wire          slot_ready;
  wire          setup_valid;
  wire  [223:0] setup_data;
  wire  [319:0] attr_out_data;
  wire          ring_out_valid;
  wire  [47:0]  ring_out_data;
  wire  [15:0]  scan_out;

  // Link inputs are unknown while the logic behind them is in reset, as from a neighbor that is
  // itself in reset, and idle afterwards
  logic         core_inputs_known;
  logic         ring_inputs_known;
  wire          vtx_valid = core_inputs_known ? 1'b0 : 1'bx;
  wire  [287:0] vtx_data = core_inputs_known ? 288'd0 : {288{1'bx}};
  wire          slot_valid = core_inputs_known ? 1'b0 : 1'bx;
  wire  [31:0]  slot_data = core_inputs_known ? 32'd0 : {32{1'bx}};
  wire          setup_ready = core_inputs_known ? 1'b1 : 1'bx;
  wire          ring_in_valid = ring_inputs_known ? 1'b0 : 1'bx;
  wire  [47:0]  ring_in_data = ring_inputs_known ? 48'd0 : {48{1'bx}};

  // Functional mode
`ifdef PAC_TB_PAC2
  pac2 dut (
`else
  pac dut (
`endif
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .vtx_valid      (vtx_valid),
    .vtx_ready      (vtx_ready),
    .vtx_data       (vtx_data),
    .slot_valid     (slot_valid),
    .slot_ready     (slot_ready),
    .slot_data      (slot_data),
    .setup_valid    (setup_valid),
    .setup_ready    (setup_ready),
    .setup_data     (setup_data),
    .attr_in_data   (attr_in_data),
    .attr_out_data  (attr_out_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // Rising edges of each clock, and the counts at which the resets were released
  int clk_edges = 0;
  int ring_edges = 0;
  int core_release = -1;
  int ring_release = -1;

  int core_errors = 0;
  int ring_errors = 0;
  int scan_errors = 0;
  int attr_errors = 0;
  int first_ready = -1;

  logic [319:0] attr_sent [$];

  function automatic logic [319:0] random_attr();
    logic [319:0] value;
    for (int word = 0; word < 10; word++) begin
      value[word * 32 +: 32] = $urandom();
    end
    return value;
  endfunction

  // Start from x: the clocks begin low, the resets fall at time 0
  initial begin
    int seed;

    if ($value$plusargs("seed=%d", seed)) begin
      process::self().srandom(seed);
    end
    clk = 1'b0;
    ring_clk = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_inputs_known = 1'b0;
    ring_inputs_known = 1'b0;
    attr_in_data = random_attr();
    attr_sent.push_back(attr_in_data);
  end

  always #(CLK_PERIOD_NS / 2) clk = ~clk;

  initial begin
    #(RING_PHASE_NS);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2);
    end
  end

  always @(posedge clk) begin
    clk_edges++;
  end

  always @(posedge ring_clk) begin
    ring_edges++;
  end

  function automatic string show(input logic value);
    return $sformatf("%b", value);
  endfunction

  // Check the core outputs at each falling edge, where they hold what the next rising edge sees.
  // The clock's first step from x to 0 at time 0 is no edge and is skipped.
  always @(negedge clk) if (clk_edges > 0) begin
    int next_edge;
    logic [319:0] expected;

    next_edge = clk_edges + 1;

    // Closed from the fourth edge after the fall to the third after the rise
    if (next_edge >= 4 && (core_release < 0 || next_edge <= core_release + 3)) begin
      if (vtx_ready !== 1'b0 || slot_ready !== 1'b0 || setup_valid !== 1'b0) begin
        if (core_errors < 5) begin
          $display("reset_x_tb: %0.3f ns, clk edge %0d, in the reset: vtx_ready %s, slot_ready %s, setup_valid %s, expected 0",
                   $realtime, next_edge, show(vtx_ready), show(slot_ready), show(setup_valid));
        end
        core_errors++;
      end
    end

    // Known ever after
    if (core_release >= 0 && next_edge > core_release + 3) begin
      if ($isunknown({vtx_ready, slot_ready, setup_valid})) begin
        if (core_errors < 5) begin
          $display("reset_x_tb: %0.3f ns, clk edge %0d, after the reset: vtx_ready %s, slot_ready %s, setup_valid %s",
                   $realtime, next_edge, show(vtx_ready), show(slot_ready), show(setup_valid));
        end
        core_errors++;
      end
      if (first_ready < 0 && vtx_ready === 1'b1 && slot_ready === 1'b1) begin
        first_ready = next_edge - core_release;
      end
    end

    // Scan outputs, once both domains are out of reset
    if (core_release >= 0 && ring_release >= 0 && next_edge > core_release + 3
        && ring_edges > ring_release + 3) begin
      if ($isunknown(scan_out)) begin
        if (scan_errors < 5) begin
          $display("reset_x_tb: %0.3f ns, clk edge %0d, after the reset: scan_out %b", $realtime, next_edge, scan_out);
        end
        scan_errors++;
      end
    end

    // The pass-through runs through the reset, two edges behind its input
    if (next_edge >= 3) begin
      expected = attr_sent[0];
      if (attr_out_data !== expected) begin
        if (attr_errors < 5) begin
          $display("reset_x_tb: %0.3f ns, clk edge %0d: attr_out_data has %0d unknown and %0d wrong bits",
                   $realtime, next_edge, $countbits(attr_out_data, 1'bx, 1'bz),
                   $countones((attr_out_data ^ expected) & ~(attr_out_data ^ attr_out_data)));
        end
        attr_errors++;
      end
      void'(attr_sent.pop_front());
    end
    attr_in_data = random_attr();
    attr_sent.push_back(attr_in_data);
    if (core_release >= 0 && next_edge >= core_release + 3) begin
      core_inputs_known = 1'b1;
    end
  end

  // Check the ring output the same way on its own clock
  always @(negedge ring_clk) if (ring_edges > 0) begin
    int next_edge;

    next_edge = ring_edges + 1;
    if (next_edge >= 4 && (ring_release < 0 || next_edge <= ring_release + 3)) begin
      if (ring_out_valid !== 1'b0) begin
        if (ring_errors < 5) begin
          $display("reset_x_tb: %0.3f ns, ring_clk edge %0d, in the reset: ring_out_valid %s, expected 0",
                   $realtime, next_edge, show(ring_out_valid));
        end
        ring_errors++;
      end
    end
    if (ring_release >= 0 && next_edge > ring_release + 3) begin
      if (ring_out_valid !== 1'b0) begin
        if (ring_errors < 5) begin
          $display("reset_x_tb: %0.3f ns, ring_clk edge %0d, after the reset: ring_out_valid %s with no packet in, expected 0",
                   $realtime, next_edge, show(ring_out_valid));
        end
        ring_errors++;
      end
    end
    if (ring_release >= 0 && next_edge >= ring_release + 3) begin
      ring_inputs_known = 1'b1;
    end
  end

  function automatic string verdict(input int errors);
    return errors == 0 ? "pass" : $sformatf("FAIL (%0d samples)", errors);
  endfunction

  initial begin
    int failed;

    if (!$value$plusargs("reset_ns=%f", reset_ns)) begin
      reset_ns = 40.0;
    end
    if (!$value$plusargs("after_ns=%f", after_ns)) begin
      after_ns = 200.0;
    end
    $display("reset_x_tb: both resets low from x for %0.1f ns, then %0.1f ns of checks", reset_ns, after_ns);

    // Release both resets together
    #(reset_ns);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    core_release = clk_edges;
    ring_release = ring_edges;
    $display("reset_x_tb: released at %0.3f ns, after %0d clk and %0d ring_clk edges", $realtime, clk_edges, ring_edges);

    #(after_ns);
    $display("reset_x_tb: vtx_ready, slot_ready, setup_valid: %s", verdict(core_errors));
    $display("reset_x_tb: ring_out_valid: %s", verdict(ring_errors));
    $display("reset_x_tb: scan_out in mode func: %s", verdict(scan_errors));
    $display("reset_x_tb: attr_out_data two cycles behind attr_in_data: %s", verdict(attr_errors));
    if (first_ready >= 0) begin
      $display("reset_x_tb: vtx_ready and slot_ready high from clk edge %0d after the release", first_ready);
    end
    else begin
      $display("reset_x_tb: vtx_ready and slot_ready never both high");
    end
    $display("reset_x_tb: unknown bits at the end, not checked while valid is low: setup_data %0d, ring_out_data %0d",
             $countbits(setup_data, 1'bx, 1'bz), $countbits(ring_out_data, 1'bx, 1'bz));

    failed = (core_errors != 0) + (ring_errors != 0) + (scan_errors != 0) + (attr_errors != 0)
             + (first_ready < 0);
    if (failed == 0) begin
      $display("RESET X PASS: 5 passed, 0 failed");
    end
    else begin
      $display("RESET X FAIL: %0d passed, %0d failed", 5 - failed, failed);
      $error("reset_x_tb: %0d checks failed", failed);
    end
    $finish;
  end

endmodule
