// Vertex intake

module pac_intake
  import pac_pkg::*;
#(
  parameter bit W_DECODED = 1'b0
) (
  input  logic                   clk,
  input  logic                   core_reset,
  input  logic                   scan_en,

  // Configuration
  input  logic [PLANES-1:0]      config_plane_enable,
  input  logic                   config_depth_zero_one,
  input  logic [31:0]            config_guard_x,
  input  logic [31:0]            config_guard_y,
  input  logic                   config_apply,

  // Vertex port
  input  logic                   vertex_valid,
  output logic                   vertex_ready,
  input  logic [VERTEX_BITS-1:0] vertex_data,
  input  pac_float_t             vertex_w,

  // Slot scoreboard of the assembler
  input  logic [SLOTS-1:0]       scoreboard_valid,

  // Vertex cache write, also seen by the assembler
  output logic                   cache_write_enable,
  output logic [SLOT_BITS-1:0]   cache_write_slot,
  output logic [319:0]           cache_write_data,

  output logic                   intake_idle
);

  localparam int HANDLE_LOW = 256;
  localparam int SLOT_LOW = HANDLE_LOW + HANDLE_BITS;

  // Local copy of the guard-band factors
  logic config_apply_q;
  pac_float_t guard_x_decoded;
  pac_float_t guard_y_decoded;
  pac_float_t guard_x_value;
  pac_float_t guard_y_value;

  pac_fp_decode u_decode_guard_x (
    .value  (config_guard_x),
    .result (guard_x_decoded)
  );

  pac_fp_decode u_decode_guard_y (
    .value  (config_guard_y),
    .result (guard_y_decoded)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      config_apply_q <= 1'b0;
    end else begin
      config_apply_q <= config_apply;
    end
  end

  // The new configuration shows one cycle after config_apply, so take it one cycle later.
  // The intake is empty then, and the links open no earlier.
  always_ff @(posedge clk) begin
    if (core_reset || config_apply_q) begin
      guard_x_value <= guard_x_decoded;
      guard_y_value <= guard_y_decoded;
    end
  end

  // Stage valid flags
  logic stage_a_valid;
  logic stage_b_valid;
  logic stage_c_valid;
  logic stage_d_valid;
  logic [VERTEX_BITS-1:0] stage_a_vertex;
  logic [VERTEX_BITS-1:0] stage_b_vertex;
  logic [VERTEX_BITS-1:0] stage_c_vertex;
  logic [VERTEX_BITS-1:0] stage_d_vertex;

  // Hold a vertex whose slot is cached or still on its way to the cache
  logic [SLOT_BITS-1:0] entry_slot;
  logic entry_slot_cached;
  logic entry_slot_in_flight;
  logic enter;

  assign entry_slot = vertex_data[VERTEX_BITS-1:SLOT_LOW];
  assign entry_slot_cached = scoreboard_valid[entry_slot];
  assign entry_slot_in_flight = (stage_a_valid && (stage_a_vertex[VERTEX_BITS-1:SLOT_LOW] == entry_slot))
                              || (stage_b_valid && (stage_b_vertex[VERTEX_BITS-1:SLOT_LOW] == entry_slot))
                              || (stage_c_valid && (stage_c_vertex[VERTEX_BITS-1:SLOT_LOW] == entry_slot))
                              || (stage_d_valid && (stage_d_vertex[VERTEX_BITS-1:SLOT_LOW] == entry_slot));
  assign vertex_ready = !entry_slot_cached && !entry_slot_in_flight;
  assign enter = vertex_valid && vertex_ready;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage_a_valid <= 1'b0;
      stage_b_valid <= 1'b0;
      stage_c_valid <= 1'b0;
      stage_d_valid <= 1'b0;
    end else begin
      stage_a_valid <= enter;
      stage_b_valid <= stage_a_valid;
      stage_c_valid <= stage_b_valid;
      stage_d_valid <= stage_c_valid;
    end
  end

  // Gate the stage registers while no vertex moves through them
  logic stage_a_clk;
  logic stage_b_clk;
  logic stage_c_clk;
  logic stage_d_clk;

  pac_clock_gate u_gate_stage_a (
    .clk         (clk),
    .enable      (vertex_valid),
    .test_enable (scan_en),
    .force_on    (core_reset),
    .gated_clk   (stage_a_clk)
  );

  pac_clock_gate u_gate_stage_b (
    .clk         (clk),
    .enable      (stage_a_valid),
    .test_enable (scan_en),
    .force_on    (core_reset),
    .gated_clk   (stage_b_clk)
  );

  pac_clock_gate u_gate_stage_c (
    .clk         (clk),
    .enable      (stage_b_valid),
    .test_enable (scan_en),
    .force_on    (core_reset),
    .gated_clk   (stage_c_clk)
  );

  pac_clock_gate u_gate_stage_d (
    .clk         (clk),
    .enable      (stage_c_valid),
    .test_enable (scan_en),
    .force_on    (core_reset),
    .gated_clk   (stage_d_clk)
  );

  always_ff @(posedge stage_a_clk) begin
    stage_a_vertex <= vertex_data;
  end

  always_ff @(posedge stage_b_clk) begin
    stage_b_vertex <= stage_a_vertex;
  end

  always_ff @(posedge stage_c_clk) begin
    stage_c_vertex <= stage_b_vertex;
  end

  always_ff @(posedge stage_d_clk) begin
    stage_d_vertex <= stage_c_vertex;
  end

  // Scale w by the guard-band factors, taking w already decoded from the port where the port
  // keeps it, since the decode in front of the multipliers sets their longest path
  pac_float_t entry_w;
  pac_float_t guard_x_w;
  pac_float_t guard_y_w;
  logic multiply_enable;

  assign multiply_enable = vertex_valid || stage_a_valid;

  pac_fp_decode u_decode_entry_w (
    .value  (vertex_data[127:96]),
    .result (entry_w)
  );

  pac_fp_mul u_mul_guard_x (
    .clk    (clk),
    .enable (multiply_enable),
    .a      (guard_x_value),
    .b      (W_DECODED ? vertex_w : entry_w),
    .result (guard_x_w)
  );

  pac_fp_mul u_mul_guard_y (
    .clk    (clk),
    .enable (multiply_enable),
    .a      (guard_y_value),
    .b      (W_DECODED ? vertex_w : entry_w),
    .result (guard_y_w)
  );

  // Decode the position in stage B
  pac_float_t position_x;
  pac_float_t position_y;
  pac_float_t position_z;
  pac_float_t position_w;
  pac_float_t negative_x;
  pac_float_t negative_y;
  pac_float_t negative_z;

  pac_fp_decode u_decode_x (
    .value  (stage_b_vertex[31:0]),
    .result (position_x)
  );

  pac_fp_decode u_decode_y (
    .value  (stage_b_vertex[63:32]),
    .result (position_y)
  );

  pac_fp_decode u_decode_z (
    .value  (stage_b_vertex[95:64]),
    .result (position_z)
  );

  pac_fp_decode u_decode_w (
    .value  (stage_b_vertex[127:96]),
    .result (position_w)
  );

  always_comb begin
    negative_x = position_x;
    negative_x.sign = !position_x.sign;
    negative_y = position_y;
    negative_y.sign = !position_y.sign;
    negative_z = position_z;
    negative_z.sign = !position_z.sign;
  end

  // Add for the near, far and guard-band distances
  logic add_enable;
  pac_float_t distance_near;
  pac_float_t distance_far;
  pac_float_t distance_left;
  pac_float_t distance_right;
  pac_float_t distance_bottom;
  pac_float_t distance_top;

  assign add_enable = stage_b_valid || stage_c_valid;

  pac_fp_add u_add_near (
    .clk    (clk),
    .enable (add_enable),
    .a      (position_z),
    .b      (position_w),
    .result (distance_near)
  );

  pac_fp_add u_add_far (
    .clk    (clk),
    .enable (add_enable),
    .a      (position_w),
    .b      (negative_z),
    .result (distance_far)
  );

  pac_fp_add u_add_left (
    .clk    (clk),
    .enable (add_enable),
    .a      (guard_x_w),
    .b      (position_x),
    .result (distance_left)
  );

  pac_fp_add u_add_right (
    .clk    (clk),
    .enable (add_enable),
    .a      (guard_x_w),
    .b      (negative_x),
    .result (distance_right)
  );

  pac_fp_add u_add_bottom (
    .clk    (clk),
    .enable (add_enable),
    .a      (guard_y_w),
    .b      (position_y),
    .result (distance_bottom)
  );

  pac_fp_add u_add_top (
    .clk    (clk),
    .enable (add_enable),
    .a      (guard_y_w),
    .b      (negative_y),
    .result (distance_top)
  );

  // Decode z and the user distances in stage D
  pac_float_t depth_z;
  pac_float_t user_distance [4];

  pac_fp_decode u_decode_depth_z (
    .value  (stage_d_vertex[95:64]),
    .result (depth_z)
  );

  for (genvar k = 0; k < 4; k++) begin : gen_user
    pac_fp_decode u_decode_user (
      .value  (stage_d_vertex[128 + 32 * k +: 32]),
      .result (user_distance[k])
    );
  end

  // Outcode of the enabled planes
  logic [PLANES-1:0] outside;
  logic [PLANES-1:0] outcode;

  always_comb begin
    if (config_depth_zero_one) begin
      outside[PLANE_NEAR] = !depth_z.zero && depth_z.sign;
    end else begin
      outside[PLANE_NEAR] = !distance_near.zero && distance_near.sign;
    end
    outside[PLANE_FAR] = !distance_far.zero && distance_far.sign;
    outside[PLANE_LEFT] = !distance_left.zero && distance_left.sign;
    outside[PLANE_RIGHT] = !distance_right.zero && distance_right.sign;
    outside[PLANE_BOTTOM] = !distance_bottom.zero && distance_bottom.sign;
    outside[PLANE_TOP] = !distance_top.zero && distance_top.sign;
    for (int k = 0; k < 4; k++) begin
      outside[PLANE_USER0 + k] = !user_distance[k].zero && user_distance[k].sign;
    end
  end

  assign outcode = outside & config_plane_enable;

  // Flag exponent fields of all ones
  logic nonfinite_position;
  logic [3:0] nonfinite_user;

  assign nonfinite_position = (&stage_d_vertex[30:23])
                            || (&stage_d_vertex[62:55])
                            || (&stage_d_vertex[94:87])
                            || (&stage_d_vertex[126:119]);

  for (genvar k = 0; k < 4; k++) begin : gen_nonfinite
    assign nonfinite_user[k] = &stage_d_vertex[128 + 32 * k + 23 +: 8];
  end

  // Write the cache entry
  assign cache_write_enable = stage_d_valid;
  assign cache_write_slot = stage_d_vertex[VERTEX_BITS-1:SLOT_LOW];
  assign cache_write_data = {24'd0, nonfinite_user, nonfinite_position, outcode, stage_d_vertex[SLOT_LOW-1:0]};

  assign intake_idle = !(stage_a_valid || stage_b_valid || stage_c_valid || stage_d_valid);

endmodule
