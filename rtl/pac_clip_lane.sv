// Clip interpolation lane

module pac_clip_lane
  import pac_pkg::*;
#(
  parameter int CONTEXT_BITS = 3
)(
  input  logic                    clk,
  input  logic                    core_reset,
  input  logic                    scan_en,

  // Cut job
  input  logic                    job_valid,
  output logic                    job_ready,
  input  logic [319:0]            job_near,
  input  logic [319:0]            job_far,
  input  pac_float_t              job_near_distance,
  input  pac_float_t              job_far_distance,
  input  logic                    job_edge,
  input  logic [4:0]              job_entry,
  input  logic [CONTEXT_BITS-1:0] job_context,

  // Cut vertex to the polygon buffer
  output logic                    result_valid,
  input  logic                    result_grant,
  output logic [321:0]            result_data,
  output logic [4:0]              result_entry,
  output logic [CONTEXT_BITS-1:0] result_context
);

  // Negate an internal value
  function automatic pac_float_t negate(input pac_float_t value);
    pac_float_t flipped;
    flipped = value;
    flipped.sign = value.zero ? 1'b0 : !value.sign;
    return flipped;
  endfunction

  // Find the pair index of a one-hot window
  function automatic logic [2:0] window_index(input logic [4:0] window);
    logic [2:0] index;
    index = 3'd0;
    for (int j = 0; j < 5; j++) begin
      if (window[j]) begin
        index = 3'(j);
      end
    end
    return index;
  endfunction

  // Stall while a finished vertex waits for the write port
  logic lane_enable;
  logic accept;
  logic [15:0] start_shift;
  logic [15:0] slot_shift;
  logic slot_pointer;

  assign lane_enable = !(result_valid && !result_grant);
  assign job_ready = lane_enable && !(|start_shift[3:0]);
  assign accept = job_valid && job_ready;

  // Track each job's offset from its start
  always_ff @(posedge clk) begin
    if (core_reset) begin
      start_shift <= 16'd0;
      slot_shift <= 16'd0;
      slot_pointer <= 1'b0;
    end else if (lane_enable) begin
      start_shift <= {start_shift[14:0], accept};
      slot_shift <= {slot_shift[14:0], slot_pointer};
      if (accept) begin
        slot_pointer <= !slot_pointer;
      end
    end
  end

  // Gate the datapath clock while idle
  logic gate_enable;
  logic lane_clk;

  assign gate_enable = accept || (|start_shift);

  pac_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .force_on    (core_reset),
    .gated_clk   (lane_clk)
  );

  // Job slots, alternating between jobs
  logic [319:0] slot_near [2];
  logic [319:0] slot_far [2];
  pac_float_t slot_near_distance [2];
  pac_float_t slot_far_distance [2];
  logic slot_edge [2];
  logic [4:0] slot_entry [2];
  logic [CONTEXT_BITS-1:0] slot_context [2];

  always_ff @(posedge lane_clk) begin
    if (accept) begin
      slot_near[slot_pointer] <= job_near;
      slot_far[slot_pointer] <= job_far;
      slot_near_distance[slot_pointer] <= job_near_distance;
      slot_far_distance[slot_pointer] <= job_far_distance;
      slot_edge[slot_pointer] <= job_edge;
      slot_entry[slot_pointer] <= job_entry;
      slot_context[slot_pointer] <= job_context;
    end
  end

  // Subtract the distances at offset 0
  pac_float_t denominator;

  pac_fp_add u_denominator (
    .clk    (lane_clk),
    .enable (lane_enable),
    .a      (slot_near_distance[slot_shift[0]]),
    .b      (negate(slot_far_distance[slot_shift[0]])),
    .result (denominator)
  );

  // Take the reciprocal at offset 2
  pac_float_t reciprocal;

  pac_fp_recip u_reciprocal (
    .clk    (lane_clk),
    .enable (lane_enable),
    .value  (denominator),
    .result (reciprocal)
  );

  // Form t at offset 5
  pac_float_t parameter_t;
  pac_float_t parameter_held;

  pac_fp_mul u_parameter (
    .clk    (lane_clk),
    .enable (lane_enable),
    .a      (slot_near_distance[slot_shift[5]]),
    .b      (reciprocal),
    .result (parameter_t)
  );

  always_ff @(posedge lane_clk) begin
    if (lane_enable && start_shift[7]) begin
      parameter_held <= parameter_t;
    end
  end

  // Select the component pair of each stage
  logic [2:0] subtract_pair;
  logic subtract_slot;
  logic [63:0] pair_near;
  logic [63:0] pair_far;

  assign subtract_pair = window_index(start_shift[9:5]);
  assign subtract_slot = slot_shift[5 + 32'(subtract_pair)];
  assign pair_near = slot_near[subtract_slot][64*subtract_pair +: 64];
  assign pair_far = slot_far[subtract_slot][64*subtract_pair +: 64];

  // Delay the near components to the final add
  logic [63:0] near_delay [4];

  always_ff @(posedge lane_clk) begin
    if (lane_enable) begin
      near_delay[0] <= pair_near;
      for (int k = 1; k < 4; k++) begin
        near_delay[k] <= near_delay[k-1];
      end
    end
  end

  // Interpolate two components a cycle
  for (genvar c = 0; c < 2; c++) begin : gen_component
    pac_float_t near_value;
    pac_float_t far_value;
    pac_float_t difference;
    pac_float_t scaled;
    pac_float_t delayed_near;
    pac_float_t interpolated;
    logic [31:0] encoded;

    pac_fp_decode u_decode_near (.value(pair_near[32*c +: 32]), .result(near_value));
    pac_fp_decode u_decode_far (.value(pair_far[32*c +: 32]), .result(far_value));
    pac_fp_decode u_decode_delayed (.value(near_delay[3][32*c +: 32]), .result(delayed_near));

    pac_fp_add u_difference (
      .clk    (lane_clk),
      .enable (lane_enable),
      .a      (far_value),
      .b      (negate(near_value)),
      .result (difference)
    );

    pac_fp_mul u_scale (
      .clk    (lane_clk),
      .enable (lane_enable),
      .a      (start_shift[7] ? parameter_t : parameter_held),
      .b      (difference),
      .result (scaled)
    );

    pac_fp_add u_sum (
      .clk    (lane_clk),
      .enable (lane_enable),
      .a      (delayed_near),
      .b      (scaled),
      .result (interpolated)
    );

    pac_fp_encode u_encode (.value(interpolated), .result(encoded));
  end

  // Carry the job tags past the slot reuse
  logic tag_edge;
  logic [4:0] tag_entry;
  logic [CONTEXT_BITS-1:0] tag_context;

  always_ff @(posedge lane_clk) begin
    if (lane_enable && start_shift[9]) begin
      tag_edge <= slot_edge[slot_shift[9]];
      tag_entry <= slot_entry[slot_shift[9]];
      tag_context <= slot_context[slot_shift[9]];
    end
  end

  // Collect the cut vertex
  logic [2:0] result_pair;
  logic [319:0] result_words;
  logic result_edge;

  assign result_pair = window_index(start_shift[15:11]);

  always_ff @(posedge lane_clk) begin
    if (lane_enable && (|start_shift[15:11])) begin
      result_words[64*result_pair +: 32] <= gen_component[0].encoded;
      result_words[64*result_pair + 32 +: 32] <= gen_component[1].encoded;
    end
    if (lane_enable && start_shift[11]) begin
      result_edge <= tag_edge;
      result_entry <= tag_entry;
      result_context <= tag_context;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      result_valid <= 1'b0;
    end else if (lane_enable && start_shift[15]) begin
      result_valid <= 1'b1;
    end else if (result_grant) begin
      result_valid <= 1'b0;
    end
  end

  assign result_data = {result_edge, 1'b1, result_words};

endmodule
