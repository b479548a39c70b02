// Triangle classifier

module pac_classifier
  import pac_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_reset,
  input  logic                 scan_en,
  input  logic [PLANES-1:0]    config_plane_enable,

  // Triangle from the assembler, vertices in stream order
  input  logic                 triangle_valid,
  output logic                 triangle_ready,
  input  logic [295:0]         triangle_vertex0,
  input  logic [295:0]         triangle_vertex1,
  input  logic [295:0]         triangle_vertex2,
  input  logic [2:0]           triangle_stale,
  input  logic [1:0]           triangle_topology,
  input  logic                 triangle_first,
  input  logic                 triangle_odd,

  // Reorder queue
  output logic                 reorder_write_valid,
  input  logic                 reorder_write_ready,
  output logic [255:0]         reorder_write_data,

  // Clip queue
  output logic                 clip_write_valid,
  input  logic                 clip_write_ready,
  output logic [319:0]         clip_write_data,

  output logic                 event_accept,
  output logic                 event_reject,
  output logic                 event_nonfinite,
  output logic                 event_clip,
  output logic                 classifier_idle
);

  localparam logic [31:0] WEIGHT_ONE = 32'h3f80_0000;
  localparam int SOURCE_BITS = 256 + HANDLE_BITS;

  // Split the cache entries
  logic [PLANES-1:0] outcode [3];
  logic [2:0] nonfinite_position;
  logic [3:0] nonfinite_user [3];

  always_comb begin
    outcode[0] = triangle_vertex0[290:281];
    outcode[1] = triangle_vertex1[290:281];
    outcode[2] = triangle_vertex2[290:281];
    nonfinite_position = {triangle_vertex2[291], triangle_vertex1[291], triangle_vertex0[291]};
    nonfinite_user[0] = triangle_vertex0[295:292];
    nonfinite_user[1] = triangle_vertex1[295:292];
    nonfinite_user[2] = triangle_vertex2[295:292];
  end

  // Classify in order: non-finite, stale, outcode AND, outcode OR
  logic nonfinite;
  logic stale;
  logic [PLANES-1:0] outcode_and;
  logic [PLANES-1:0] outcode_or;
  logic is_nonfinite;
  logic is_reject;
  logic is_accept;
  logic is_clip;
  logic [PLANES-1:0] clip_mask;

  assign nonfinite = (|nonfinite_position)
                   || (|((nonfinite_user[0] | nonfinite_user[1] | nonfinite_user[2]) & config_plane_enable[PLANES-1:PLANE_USER0]));
  assign stale = |triangle_stale;
  assign outcode_and = outcode[0] & outcode[1] & outcode[2];
  assign outcode_or = outcode[0] | outcode[1] | outcode[2];
  assign is_nonfinite = nonfinite;
  assign is_reject = !nonfinite && !stale && (|outcode_and);
  assign is_accept = !nonfinite && !stale && !(|outcode_or);
  assign is_clip = !nonfinite && (stale || (!(|outcode_and) && (|outcode_or)));
  assign clip_mask = stale ? config_plane_enable : outcode_or;

  // Take a triangle only with room for its first entry in both queues
  logic busy_accept;
  logic busy_clip;
  logic take;

  assign triangle_ready = !busy_accept && !busy_clip && reorder_write_ready && clip_write_ready;
  assign take = triangle_valid && triangle_ready;

  // Continue an open chain of accepted strip or fan triangles
  logic chain_open;
  logic is_fan;
  logic is_strip;
  logic continuation;
  logic [2:0] start_code;
  logic [2:0] follow_code;

  assign is_fan = triangle_topology == TOPOLOGY_FAN;
  assign is_strip = triangle_topology == TOPOLOGY_STRIP;
  assign continuation = chain_open && !triangle_first && (triangle_topology != TOPOLOGY_LIST);

  always_comb begin
    if (is_fan) begin
      start_code = CODE_FAN_START;
      follow_code = CODE_FAN_CONTINUE;
    end else if (is_strip && triangle_odd) begin
      start_code = CODE_STRIP_START_FLIP;
      follow_code = CODE_STRIP_CONTINUE;
    end else begin
      start_code = CODE_STRIP_START;
      follow_code = CODE_STRIP_CONTINUE;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      chain_open <= 1'b0;
    end else if (take) begin
      chain_open <= is_accept && (triangle_topology != TOPOLOGY_LIST);
    end
  end

  // Hold the second and third entries of a start or a clipped triangle
  logic hold_clk;
  logic [SOURCE_BITS-1:0] held_second;
  logic [SOURCE_BITS-1:0] held_third;
  logic [2:0] held_code;
  logic [PLANES-1:0] held_mask;
  logic held_stale;
  logic held_step;
  logic api_swap;

  // Odd strip triangles wind as s(i+1), s(i), s(i+2)
  assign api_swap = is_strip && triangle_odd;

  pac_clock_gate u_gate_hold (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .force_on    (core_reset),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    held_second <= (is_clip && api_swap) ? triangle_vertex0[SOURCE_BITS-1:0] : triangle_vertex1[SOURCE_BITS-1:0];
    held_third <= triangle_vertex2[SOURCE_BITS-1:0];
    held_code <= follow_code;
    held_mask <= clip_mask;
    held_stale <= stale;
  end

  // Step through the held entries
  logic accept_advance;

  assign accept_advance = busy_accept && reorder_write_ready;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      busy_accept <= 1'b0;
      busy_clip <= 1'b0;
      held_step <= 1'b0;
    end else if (take) begin
      busy_accept <= is_accept && !continuation;
      busy_clip <= is_clip;
      held_step <= 1'b0;
    end else if (busy_clip || accept_advance) begin
      busy_accept <= busy_accept && !held_step;
      busy_clip <= busy_clip && !held_step;
      held_step <= !held_step;
    end
  end

  // Reorder queue entry
  logic [SOURCE_BITS-1:0] take_source;
  logic [SOURCE_BITS-1:0] held_source;
  logic [SOURCE_BITS-1:0] output_source;
  logic [31:0] output_b1;
  logic [31:0] output_b2;
  logic [2:0] output_code;
  logic output_token;

  assign take_source = continuation ? triangle_vertex2[SOURCE_BITS-1:0] : triangle_vertex0[SOURCE_BITS-1:0];
  assign held_source = held_step ? held_third : held_second;

  always_comb begin
    if (busy_accept) begin
      output_source = held_source;
      output_code = held_code;
      output_b1 = held_step ? 32'd0 : WEIGHT_ONE;
      output_b2 = held_step ? WEIGHT_ONE : 32'd0;
      output_token = 1'b0;
    end else begin
      output_source = take_source;
      output_code = continuation ? follow_code : start_code;
      output_b1 = 32'd0;
      output_b2 = continuation ? WEIGHT_ONE : 32'd0;
      output_token = is_clip;
    end
  end

  // A token carries no vertex
  logic [OUTPUT_BITS-1:0] output_vertex;

  always_comb begin
    output_vertex = '0;
    output_vertex[127:0] = output_source[127:0];
    output_vertex[159:128] = output_b1;
    output_vertex[191:160] = output_b2;
    output_vertex[216:192] = output_source[SOURCE_BITS-1:256];
    output_vertex[219:217] = output_code;
    output_vertex[220 + FLAG_EDGE] = 1'b1;
    if (output_token) begin
      output_vertex = '0;
    end
  end

  assign reorder_write_valid = busy_accept || (take && (is_accept || is_clip));
  assign reorder_write_data = {31'd0, output_token, output_vertex};

  // Clip queue entry in API winding order
  logic [SOURCE_BITS-1:0] clip_source;
  logic [PLANES-1:0] clip_entry_mask;
  logic clip_entry_stale;

  always_comb begin
    if (busy_clip) begin
      clip_source = held_source;
      clip_entry_mask = held_mask;
      clip_entry_stale = held_stale;
    end else begin
      clip_source = api_swap ? triangle_vertex1[SOURCE_BITS-1:0] : triangle_vertex0[SOURCE_BITS-1:0];
      clip_entry_mask = clip_mask;
      clip_entry_stale = stale;
    end
  end

  assign clip_write_valid = busy_clip || (take && is_clip);
  assign clip_write_data = {28'd0, clip_entry_stale, clip_entry_mask, clip_source};

  // Events
  always_ff @(posedge clk) begin
    if (core_reset) begin
      event_accept <= 1'b0;
      event_reject <= 1'b0;
      event_nonfinite <= 1'b0;
      event_clip <= 1'b0;
    end else begin
      event_accept <= take && is_accept;
      event_reject <= take && is_reject;
      event_nonfinite <= take && is_nonfinite;
      event_clip <= take && is_clip;
    end
  end

  assign classifier_idle = !busy_accept && !busy_clip;

endmodule
