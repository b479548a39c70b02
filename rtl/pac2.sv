// Primitive assembly and clip unit, two-lane derivative with a two-bank polygon buffer

module pac2
  import pac_pkg::*;
(
  // Core clock and reset
  input  logic                      clk,
  input  logic                      rst_n,

  // Register ring
  input  logic                      ring_clk,
  input  logic                      ring_rst_n,
  input  logic                      ring_in_valid,
  input  logic [RING_BITS-1:0]      ring_in_data,
  output logic                      ring_out_valid,
  output logic [RING_BITS-1:0]      ring_out_data,

  // Vertex link
  input  logic                      vtx_valid,
  output logic                      vtx_ready,
  input  logic [VERTEX_BITS-1:0]    vtx_data,

  // Slot stream
  input  logic                      slot_valid,
  output logic                      slot_ready,
  input  logic [SLOT_WORD_BITS-1:0] slot_data,

  // Setup link
  output logic                      setup_valid,
  input  logic                      setup_ready,
  output logic [OUTPUT_BITS-1:0]    setup_data,

  // Attribute pass-through
  input  logic [ATTR_BITS-1:0]      attr_in_data,
  output logic [ATTR_BITS-1:0]      attr_out_data,

  // Scan
  input  logic                      scan_en,
  input  logic [SCAN_CHAINS-1:0]    scan_in,
  output logic [SCAN_CHAINS-1:0]    scan_out
);

  // Identification of the derivative
  localparam logic [15:0] BLOCK_CODE = 16'h50A2;

  // The design file sets the lane count, so stop an elaboration at any other
  if (LANES != 2) begin : gen_lane_check
    $error("pac2: built with LANES %0d, the derivative has two lanes", LANES);
  end

  // Resets
  logic                      core_reset_request;
  logic                      ring_reset_request;
  logic                      core_reset;
  logic                      ring_reset;

  // Configuration and commit
  logic [PLANES-1:0]         config_plane_enable;
  logic                      config_depth_zero_one;
  logic [31:0]               config_guard_x;
  logic [31:0]               config_guard_y;
  logic                      config_apply;
  logic                      port_open;

  // Port registers to the intake and assembler
  logic                      vertex_valid;
  logic                      vertex_ready;
  logic [VERTEX_BITS-1:0]    vertex_data;
  pac_float_t                vertex_w;
  logic                      slot_word_valid;
  logic                      slot_word_ready;
  logic [SLOT_WORD_BITS-1:0] slot_word_data;

  // Vertex cache
  logic [SLOTS-1:0]          scoreboard_valid;
  logic                      cache_write_enable;
  logic [SLOT_BITS-1:0]      cache_write_slot;
  logic [319:0]              cache_write_data;
  logic                      cache_read_enable;
  logic [SLOT_BITS-1:0]      cache_read_slot;
  logic [319:0]              cache_read_data;

  // Assembler to classifier
  logic                      triangle_valid;
  logic                      triangle_ready;
  logic [295:0]              triangle_vertex0;
  logic [295:0]              triangle_vertex1;
  logic [295:0]              triangle_vertex2;
  logic [2:0]                triangle_stale;
  logic [1:0]                triangle_topology;
  logic                      triangle_first;
  logic                      triangle_odd;

  // Classifier to the queues
  logic                      reorder_write_valid;
  logic                      reorder_write_ready;
  logic [255:0]              reorder_write_data;
  logic                      clip_write_valid;
  logic                      clip_write_ready;
  logic [319:0]              clip_write_data;

  // Clip queue to clipper
  logic [6:0]                clip_read_count;
  logic [5:0]                clip_read_head;
  logic                      clip_read_enable;
  logic [5:0]                clip_read_address;
  logic [319:0]              clip_read_data;
  logic                      clip_read_release;

  // Clipper and reorder queue to the output
  logic                      fan_valid;
  logic                      fan_ready;
  logic [OUTPUT_BITS-1:0]    fan_data;
  logic                      fan_last;
  logic                      fan_empty;
  logic                      reorder_read_valid;
  logic                      reorder_read_ready;
  logic [224:0]              reorder_read_data;
  logic                      output_valid;
  logic                      output_ready;
  logic [OUTPUT_BITS-1:0]    output_data;

  // Ring node to registers
  logic                      register_write;
  logic [9:0]                register_address;
  logic [31:0]               register_write_data;
  logic [31:0]               register_read_data;

  // Unit state and events
  logic                      vtx_port_idle;
  logic                      slot_port_idle;
  logic                      intake_idle;
  logic                      assembler_idle;
  logic                      classifier_idle;
  logic                      clip_queue_idle;
  logic                      clipper_idle;
  logic                      reorder_idle;
  logic                      setup_port_idle;
  logic                      event_slot_word;
  logic                      event_vertex;
  logic                      event_triangle;
  logic                      event_accept;
  logic                      event_reject;
  logic                      event_nonfinite;
  logic                      event_clip;
  logic                      event_output;
  logic                      event_malformed;

  // Synchronize the resets
  assign core_reset_request = ~rst_n;
  assign ring_reset_request = ~ring_rst_n;

  pac_sync u_core_reset_sync (
    .clk      (clk),
    .data_in  (core_reset_request),
    .data_out (core_reset)
  );

  pac_sync u_ring_reset_sync (
    .clk      (ring_clk),
    .data_in  (ring_reset_request),
    .data_out (ring_reset)
  );

  // Input ports
  pac_vtx_arrival u_vtx_port (
    .clk           (clk),
    .core_reset    (core_reset),
    .port_open     (port_open),
    .vtx_valid     (vtx_valid),
    .vtx_ready     (vtx_ready),
    .vtx_data      (vtx_data),
    .vertex_valid  (vertex_valid),
    .vertex_ready  (vertex_ready),
    .vertex_data   (vertex_data),
    .vertex_w      (vertex_w),
    .vtx_port_idle (vtx_port_idle),
    .event_vertex  (event_vertex)
  );

  pac_slot_port u_slot_port (
    .clk             (clk),
    .core_reset      (core_reset),
    .port_open       (port_open),
    .slot_valid      (slot_valid),
    .slot_ready      (slot_ready),
    .slot_data       (slot_data),
    .slot_word_valid (slot_word_valid),
    .slot_word_ready (slot_word_ready),
    .slot_word_data  (slot_word_data),
    .slot_port_idle  (slot_port_idle),
    .event_slot_word (event_slot_word),
    .event_malformed (event_malformed)
  );

  // Intake and vertex cache
  pac_intake #(.W_DECODED(1'b1)) u_intake (
    .clk                   (clk),
    .core_reset            (core_reset),
    .scan_en               (scan_en),
    .config_plane_enable   (config_plane_enable),
    .config_depth_zero_one (config_depth_zero_one),
    .config_guard_x        (config_guard_x),
    .config_guard_y        (config_guard_y),
    .config_apply          (config_apply),
    .vertex_valid          (vertex_valid),
    .vertex_ready          (vertex_ready),
    .vertex_data           (vertex_data),
    .vertex_w              (vertex_w),
    .scoreboard_valid      (scoreboard_valid),
    .cache_write_enable    (cache_write_enable),
    .cache_write_slot      (cache_write_slot),
    .cache_write_data      (cache_write_data),
    .intake_idle           (intake_idle)
  );

  pac_vertex_cache u_vertex_cache (
    .clk          (clk),
    .write_enable (cache_write_enable),
    .write_slot   (cache_write_slot),
    .write_data   (cache_write_data),
    .read_enable  (cache_read_enable),
    .read_slot    (cache_read_slot),
    .read_data    (cache_read_data)
  );

  // Assembler and classifier
  pac_assembler u_assembler (
    .clk                (clk),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .config_apply       (config_apply),
    .slot_word_valid    (slot_word_valid),
    .slot_word_ready    (slot_word_ready),
    .slot_word_data     (slot_word_data),
    .scoreboard_valid   (scoreboard_valid),
    .cache_write_enable (cache_write_enable),
    .cache_write_slot   (cache_write_slot),
    .cache_write_data   (cache_write_data),
    .cache_read_enable  (cache_read_enable),
    .cache_read_slot    (cache_read_slot),
    .cache_read_data    (cache_read_data),
    .triangle_valid     (triangle_valid),
    .triangle_ready     (triangle_ready),
    .triangle_vertex0   (triangle_vertex0),
    .triangle_vertex1   (triangle_vertex1),
    .triangle_vertex2   (triangle_vertex2),
    .triangle_stale     (triangle_stale),
    .triangle_topology  (triangle_topology),
    .triangle_first     (triangle_first),
    .triangle_odd       (triangle_odd),
    .event_triangle     (event_triangle),
    .assembler_idle     (assembler_idle)
  );

  pac_classifier u_classifier (
    .clk                 (clk),
    .core_reset          (core_reset),
    .scan_en             (scan_en),
    .config_plane_enable (config_plane_enable),
    .triangle_valid      (triangle_valid),
    .triangle_ready      (triangle_ready),
    .triangle_vertex0    (triangle_vertex0),
    .triangle_vertex1    (triangle_vertex1),
    .triangle_vertex2    (triangle_vertex2),
    .triangle_stale      (triangle_stale),
    .triangle_topology   (triangle_topology),
    .triangle_first      (triangle_first),
    .triangle_odd        (triangle_odd),
    .reorder_write_valid (reorder_write_valid),
    .reorder_write_ready (reorder_write_ready),
    .reorder_write_data  (reorder_write_data),
    .clip_write_valid    (clip_write_valid),
    .clip_write_ready    (clip_write_ready),
    .clip_write_data     (clip_write_data),
    .event_accept        (event_accept),
    .event_reject        (event_reject),
    .event_nonfinite     (event_nonfinite),
    .event_clip          (event_clip),
    .classifier_idle     (classifier_idle)
  );

  // Clip queue and clipper
  pac_clip_queue u_clip_queue (
    .clk               (clk),
    .core_reset        (core_reset),
    .clip_write_valid  (clip_write_valid),
    .clip_write_ready  (clip_write_ready),
    .clip_write_data   (clip_write_data),
    .clip_read_count   (clip_read_count),
    .clip_read_head    (clip_read_head),
    .clip_read_enable  (clip_read_enable),
    .clip_read_address (clip_read_address),
    .clip_read_data    (clip_read_data),
    .clip_read_release (clip_read_release)
  );

  assign clip_queue_idle = (clip_read_count == 7'd0);

  pac_clipper #(.BANKS(2)) u_clipper (
    .clk                   (clk),
    .core_reset            (core_reset),
    .scan_en               (scan_en),
    .config_depth_zero_one (config_depth_zero_one),
    .config_guard_x        (config_guard_x),
    .config_guard_y        (config_guard_y),
    .clip_read_count       (clip_read_count),
    .clip_read_head        (clip_read_head),
    .clip_read_enable      (clip_read_enable),
    .clip_read_address     (clip_read_address),
    .clip_read_data        (clip_read_data),
    .clip_read_release     (clip_read_release),
    .fan_valid             (fan_valid),
    .fan_ready             (fan_ready),
    .fan_data              (fan_data),
    .fan_last              (fan_last),
    .fan_empty             (fan_empty),
    .clipper_idle          (clipper_idle)
  );

  // Reorder queue, output and setup port
  pac_reorder u_reorder (
    .clk                 (clk),
    .core_reset          (core_reset),
    .reorder_write_valid (reorder_write_valid),
    .reorder_write_ready (reorder_write_ready),
    .reorder_write_data  (reorder_write_data),
    .reorder_read_valid  (reorder_read_valid),
    .reorder_read_ready  (reorder_read_ready),
    .reorder_read_data   (reorder_read_data),
    .reorder_idle        (reorder_idle)
  );

  pac_output u_output (
    .reorder_read_valid (reorder_read_valid),
    .reorder_read_ready (reorder_read_ready),
    .reorder_read_data  (reorder_read_data),
    .fan_valid          (fan_valid),
    .fan_ready          (fan_ready),
    .fan_data           (fan_data),
    .fan_last           (fan_last),
    .fan_empty          (fan_empty),
    .output_valid       (output_valid),
    .output_ready       (output_ready),
    .output_data        (output_data)
  );

  pac_setup_port u_setup_port (
    .clk             (clk),
    .core_reset      (core_reset),
    .in_valid        (output_valid),
    .in_ready        (output_ready),
    .in_data         (output_data),
    .setup_valid     (setup_valid),
    .setup_ready     (setup_ready),
    .setup_data      (setup_data),
    .setup_port_idle (setup_port_idle),
    .event_output    (event_output)
  );

  // Attribute pass-through
  pac_attr_pipe u_attr_pipe (
    .clk           (clk),
    .attr_in_data  (attr_in_data),
    .attr_out_data (attr_out_data)
  );

  // Register ring
  pac_ring_node u_ring_node (
    .ring_clk            (ring_clk),
    .ring_reset          (ring_reset),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .register_write      (register_write),
    .register_address    (register_address),
    .register_write_data (register_write_data),
    .register_read_data  (register_read_data)
  );

  pac_regs #(.BLOCK_CODE(BLOCK_CODE)) u_regs (
    .clk                   (clk),
    .core_reset            (core_reset),
    .ring_clk              (ring_clk),
    .ring_reset            (ring_reset),
    .scan_en               (scan_en),
    .register_write        (register_write),
    .register_address      (register_address),
    .register_write_data   (register_write_data),
    .register_read_data    (register_read_data),
    .vtx_port_idle         (vtx_port_idle),
    .slot_port_idle        (slot_port_idle),
    .intake_idle           (intake_idle),
    .assembler_idle        (assembler_idle),
    .classifier_idle       (classifier_idle),
    .clip_queue_idle       (clip_queue_idle),
    .clipper_idle          (clipper_idle),
    .reorder_idle          (reorder_idle),
    .setup_port_idle       (setup_port_idle),
    .event_slot_word       (event_slot_word),
    .event_vertex          (event_vertex),
    .event_triangle        (event_triangle),
    .event_accept          (event_accept),
    .event_reject          (event_reject),
    .event_nonfinite       (event_nonfinite),
    .event_clip            (event_clip),
    .event_output          (event_output),
    .event_malformed       (event_malformed),
    .config_plane_enable   (config_plane_enable),
    .config_depth_zero_one (config_depth_zero_one),
    .config_guard_x        (config_guard_x),
    .config_guard_y        (config_guard_y),
    .config_apply          (config_apply),
    .port_open             (port_open)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
