// Primitive assembly and clip package

package pac_pkg;

  // Sizing, with PAC_LANES defined only to build another lane count
`ifdef PAC_LANES
  parameter int LANES = `PAC_LANES;
`else
  parameter int LANES = 1;
`endif

  // Identification: block code, major revision, and the metal revision that the tie cells of
  // the ID register's low bits give
  parameter logic [15:0] ID_BLOCK_CODE = 16'h50AC;
  parameter logic [7:0] ID_MAJOR_REVISION = 8'h01;
  parameter logic [3:0] METAL_REVISION = 4'h0;

  // Port widths
  parameter int VERTEX_BITS = 288;
  parameter int SLOT_WORD_BITS = 32;
  parameter int OUTPUT_BITS = 224;
  parameter int ATTR_BITS = 320;
  parameter int RING_BITS = 48;
  parameter int SCAN_CHAINS = 16;

  // Vertex cache
  parameter int SLOTS = 128;
  parameter int SLOT_BITS = 7;
  parameter int HANDLE_BITS = 25;
  parameter int PLANES = 10;

  // Plane order and outcode bits
  parameter int PLANE_NEAR = 0;
  parameter int PLANE_FAR = 1;
  parameter int PLANE_LEFT = 2;
  parameter int PLANE_RIGHT = 3;
  parameter int PLANE_BOTTOM = 4;
  parameter int PLANE_TOP = 5;
  parameter int PLANE_USER0 = 6;

  // Slot word topology
  parameter logic [1:0] TOPOLOGY_LIST = 2'd0;
  parameter logic [1:0] TOPOLOGY_STRIP = 2'd1;
  parameter logic [1:0] TOPOLOGY_FAN = 2'd2;

  // Output continuation codes
  parameter logic [2:0] CODE_STRIP_START = 3'd0;
  parameter logic [2:0] CODE_STRIP_START_FLIP = 3'd1;
  parameter logic [2:0] CODE_STRIP_CONTINUE = 3'd2;
  parameter logic [2:0] CODE_FAN_START = 3'd3;
  parameter logic [2:0] CODE_FAN_CONTINUE = 3'd4;

  // Output flag bits
  parameter int FLAG_CLIPPED = 0;
  parameter int FLAG_CUT = 1;
  parameter int FLAG_EDGE = 2;
  parameter int FLAG_STALE = 3;

  // Ring commands
  parameter logic [1:0] RING_NOP = 2'd0;
  parameter logic [1:0] RING_WRITE = 2'd1;
  parameter logic [1:0] RING_READ = 2'd2;
  parameter logic [1:0] RING_RESPONSE = 2'd3;

  // Internal floating-point value
  typedef struct packed {
    logic zero;
    logic sign;
    logic signed [10:0] exponent;
    logic [23:0] significand;
  } pac_float_t;

endpackage
