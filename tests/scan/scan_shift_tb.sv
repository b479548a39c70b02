// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

  // Tester cycle: inputs change at its start, the clock rises at half and the strobe comes late
  localparam real PERIOD_NS = 10.0;
  localparam real STROBE_NS = 9.0;

  logic         tester_clock;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;
  wire          vtx_ready;
  wire          slot_ready;
  wire          setup_valid;
  wire  [223:0] setup_data;
  wire  [319:0] attr_out_data;
  wire          ring_out_valid;
  wire  [47:0]  ring_out_data;

  // Functional inputs stay unknown, so the shift can rest on nothing but scan_en, the clock and scan_in
`ifdef PAC_TB_PAC2
  pac2 dut (
`else
  pac dut (
`endif
    .clk            (tester_clock),
    .ring_clk       (tester_clock),
    .rst_n          (1'bx),
    .ring_rst_n     (1'bx),
    .vtx_valid      (1'bx),
    .vtx_ready      (vtx_ready),
    .vtx_data       ({288{1'bx}}),
    .slot_valid     (1'bx),
    .slot_ready     (slot_ready),
    .slot_data      ({32{1'bx}}),
    .setup_valid    (setup_valid),
    .setup_ready    (1'bx),
    .setup_data     (setup_data),
    .attr_in_data   ({320{1'bx}}),
    .attr_out_data  (attr_out_data),
    .ring_in_valid  (1'bx),
    .ring_in_data   ({48{1'bx}}),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  `include "scan_chains.svh"

  // Two chain lengths of cycles: the first fills every chain, the second is compared at scan_out
  localparam int CYCLES = 2 * LONGEST;

  logic [CHAINS-1:0] pattern [1:CYCLES];
  logic [CHAINS-1:0] strobed [1:CYCLES];

  // Expected bit after a given number of flops, each of which inverts
  function automatic logic after_flops(input logic value, input int flops);
    return (flops % 2 == 1) ? ~value : value;
  endfunction

  initial begin
    int seed;
    int failed_chains;
    int first_known;
    int mismatches;
    int order_errors;
    int compared;
    int length;
    logic expected;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    process::self().srandom(seed);
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      pattern[cycle] = CHAINS'($urandom());
    end
    $display("scan_shift_tb: %0d chains, %0d flops, longest %0d, %0d cycles of %0.1f ns, seed %0d",
             CHAINS, FLOPS, LONGEST, CYCLES, PERIOD_NS, seed);

    // Shift with scan_en held high
    tester_clock = 1'b0;
    scan_en = 1'b1;
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      scan_in = pattern[cycle];
      #(PERIOD_NS / 2);
      tester_clock = 1'b1;
      #(STROBE_NS - PERIOD_NS / 2);
      strobed[cycle] = scan_out;
      #(PERIOD_NS - STROBE_NS);
      tester_clock = 1'b0;
      if (cycle % 512 == 0) begin
        $display("scan_shift_tb: %0d of %0d cycles shifted", cycle, CYCLES);
      end
    end

    // Compare each chain's output stream and the content of each of its flops
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = LENGTHS[chain];
      first_known = 0;
      for (int cycle = CYCLES; cycle >= 1; cycle--) begin
        if ($isunknown(strobed[cycle][chain])) begin
          break;
        end
        first_known = cycle;
      end
      mismatches = 0;
      compared = 0;
      for (int cycle = length; cycle <= CYCLES; cycle++) begin
        expected = after_flops(pattern[cycle - length + 1][chain], length);
        compared++;
        if (strobed[cycle][chain] !== expected) begin
          if (mismatches < 3) begin
            $display("scan_shift_tb: chain %0d cycle %0d: scan_out %b, expected %b",
                     chain, cycle, strobed[cycle][chain], expected);
          end
          mismatches++;
        end
      end
      order_errors = 0;
      for (int position = 0; position < length; position++) begin
        expected = after_flops(pattern[CYCLES - position][chain], position + 1);
        if (flop_state[OFFSETS[chain] + position] !== expected) begin
          if (order_errors < 3) begin
            $display("scan_shift_tb: chain %0d flop %0d (%s) holds %b, expected %b",
                     chain, position, flop_name[OFFSETS[chain] + position],
                     flop_state[OFFSETS[chain] + position], expected);
          end
          order_errors++;
        end
      end
      if (first_known != length || mismatches != 0 || order_errors != 0) begin
        failed_chains++;
      end
      $display("scan_shift_tb: chain %0d: %0d flops (%s), %0d lockup latches, first known scan_out after %0d cycles, %0d of %0d bits wrong, %0d flops out of order: %s",
               chain, length, (length % 2 == 1) ? "inverting" : "not inverting", LOCKUPS[chain],
               first_known, mismatches, compared, order_errors,
               (first_known == length && mismatches == 0 && order_errors == 0) ? "pass" : "FAIL");
    end

    if (failed_chains == 0) begin
      $display("SCAN SHIFT PASS: %0d passed, 0 failed", CHAINS);
    end
    else begin
      $display("SCAN SHIFT FAIL: %0d passed, %0d failed", CHAINS - failed_chains, failed_chains);
      $error("scan_shift_tb: %0d chains failed", failed_chains);
    end
    $finish;
  end

endmodule
