// Testbench constants

package pac_tb_pkg;

  // Memory sizes for the generated cases
  parameter int VERTEX_LIMIT = 32768;
  parameter int WORD_LIMIT = 32768;
  parameter int OUTPUT_LIMIT = 65536;
  parameter int EVENT_LIMIT = 2048;
  parameter int CHECK_LIMIT = 512;
  parameter int HEADER_WORDS = 12;
  parameter int EVENT_BITS = 512;

  // Header words
  parameter int HEADER_VERTICES = 0;
  parameter int HEADER_WORDS_USED = 1;
  parameter int HEADER_OUTPUTS = 2;
  parameter int HEADER_EVENTS = 3;
  parameter int HEADER_CHECKS = 4;
  parameter int HEADER_VERTEX_GAP = 5;
  parameter int HEADER_SLOT_GAP = 6;
  parameter int HEADER_SETUP_STALL = 7;
  parameter int HEADER_RING_TRAFFIC = 8;
  parameter int HEADER_INTERPOLATED = 9;
  parameter int HEADER_SETUP_BURST = 10;
  parameter int HEADER_TIMEOUT_US = 11;

  // Event kinds, as written by tests/gen_cases.py
  parameter int EVENT_COMMIT = 1;
  parameter int EVENT_CHECK = 2;
  parameter int EVENT_IDLE = 3;
  parameter int EVENT_PHASE = 4;
  parameter int EVENT_LATENCY = 5;
  parameter int EVENT_RACE = 6;
  parameter int EVENT_PAIR = 7;
  parameter int EVENT_RESET = 8;
  parameter int EVENT_JUNK = 9;
  parameter int EVENT_SAME = 10;
  parameter int EVENT_REGISTERS = 11;
  parameter int EVENT_HELD = 12;
  parameter int EVENT_FILL = 13;
  parameter int EVENT_CLIP_FILL = 14;
  parameter int EVENT_HELD_COUNTERS = 15;
  parameter int EVENT_LIVE_SNAPSHOTS = 16;
  parameter int EVENT_TRAFFIC = 17;

  // Held counter checks: every vertex and word of the segment taken, or the slot stream stopped
  parameter int HELD_ALL_TAKEN = 1;
  parameter int HELD_STREAM_STOPS = 2;

  // Figure phases
  parameter int FIGURE_STRIP = 1;
  parameter int FIGURE_LIST = 2;
  parameter int FIGURE_CLIP = 3;
  parameter int FIGURE_LATENCY = 4;
  parameter int FIGURE_RESTART = 5;
  parameter int FIGURE_LONG_CLIP = 6;
  parameter int FIGURE_CLIP_MIX = 7;

  // Lane-cycles an interpolated vertex may take at most
  parameter real CLIP_LANE_CYCLES_LIMIT = 5.0;

  // Reset selections and timings
  parameter int RESET_CORE = 1;
  parameter int RESET_RING = 2;
  parameter int RESET_BOTH = 3;
  parameter int AT_STOP = 0;
  parameter int MID_TRAFFIC = 1;
  parameter int IN_COMMIT = 2;
  parameter int IN_SNAPSHOT = 3;

  // Register addresses
  parameter logic [9:0] ADDRESS_CONTROL = 10'h000;
  parameter logic [9:0] ADDRESS_GUARD_X = 10'h001;
  parameter logic [9:0] ADDRESS_GUARD_Y = 10'h002;
  parameter logic [9:0] ADDRESS_COMMIT = 10'h003;
  parameter logic [9:0] ADDRESS_SNAPSHOT = 10'h004;
  parameter logic [9:0] ADDRESS_ID = 10'h005;
  parameter logic [9:0] ADDRESS_COUNT0 = 10'h010;
  parameter int COUNTERS = 10;

  // Register reset values
  parameter logic [31:0] CONTROL_RESET = 32'h0000_003F;
  parameter logic [31:0] GUARD_RESET = 32'h4080_0000;
  parameter logic [31:0] CONTROL_MASK = 32'h0000_07FF;

  // Expected ID register fields, with the block code of pac2 under PAC_TB_PAC2
  parameter logic [15:0] EXPECTED_BLOCK_CODE = `ifdef PAC_TB_PAC2 16'h50A2 `else 16'h50AC `endif ;
  parameter logic [7:0] EXPECTED_MAJOR_REVISION = 8'h01;

  // Metal revision of the layout under test. A metal stepping changes this line alone.
  parameter logic [3:0] EXPECTED_METAL_REVISION = 4'h0;

  parameter logic [31:0] EXPECTED_ID = {EXPECTED_BLOCK_CODE, EXPECTED_MAJOR_REVISION, 4'h0,
                                        EXPECTED_METAL_REVISION};

  // Minimum reset length
  parameter real RESET_NS = 40.0;

  // Next value of a xorshift generator
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

endpackage
