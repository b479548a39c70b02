// Clip interpolation lane

module pac_clip_lane
  import pac_pkg::*;
#(
  parameter int CONTEXT_BITS = 3,
  parameter int ENTRY_BITS = 5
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
  input  logic                    job_short,
  input  logic [ENTRY_BITS-1:0]   job_entry,
  input  logic [CONTEXT_BITS-1:0] job_context,

  // Cut vertex to the polygon buffer
  output logic                    result_valid,
  input  logic                    result_grant,
  output logic [321:0]            result_data,
  output logic [ENTRY_BITS-1:0]   result_entry,
  output logic [CONTEXT_BITS-1:0] result_context
);

  localparam int SLOTS = 3;
  localparam int TAG_BITS = 1 + ENTRY_BITS + CONTEXT_BITS;

  // Negate an internal value
  function automatic pac_float_t negate(input pac_float_t value);
    pac_float_t flipped;
    flipped = value;
    flipped.sign = value.zero ? 1'b0 : !value.sign;
    return flipped;
  endfunction

  // Advance a slot number around the ring
  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    return (slot == 2'(SLOTS - 1)) ? 2'd0 : slot + 2'd1;
  endfunction

  // Clamp a slot number to the last slot, so that no read can pass the end of the slots
  function automatic logic [1:0] slot_index(input logic [1:0] slot);
    return (slot > 2'(SLOTS - 1)) ? 2'(SLOTS - 1) : slot;
  endfunction

  // Stall while a finished vertex waits for the write port
  logic lane_enable;
  logic push;

  assign lane_enable = !(result_valid && !result_grant);
  assign push = job_valid && job_ready;

  // Track the job slots
  logic [319:0] slot_near [SLOTS];
  logic [319:0] slot_far [SLOTS];
  pac_float_t slot_near_distance [SLOTS];
  pac_float_t slot_far_distance [SLOTS];
  logic [TAG_BITS-1:0] slot_tag [SLOTS];
  logic slot_short [SLOTS];
  logic [1:0] write_slot;
  logic [1:0] start_slot;
  logic [1:0] held;
  logic [1:0] waiting;
  logic [2:0] spacing;
  logic start;
  logic start_short;
  logic release_slot;

  assign job_ready = held != 2'(SLOTS);
  assign start_short = slot_short[slot_index(start_slot)];
  assign start = lane_enable && (waiting != 2'd0) && (spacing == 3'd0);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_slot <= 2'd0;
      start_slot <= 2'd0;
      held <= 2'd0;
      waiting <= 2'd0;
      spacing <= 3'd0;
    end else begin
      if (push) begin
        write_slot <= next_slot(write_slot);
      end
      if (start) begin
        start_slot <= next_slot(start_slot);
      end
      held <= held + {1'b0, push} - {1'b0, release_slot};
      waiting <= waiting + {1'b0, push} - {1'b0, start};
      if (start) begin
        spacing <= start_short ? 3'd2 : 3'd4;
      end else if (lane_enable && (spacing != 3'd0)) begin
        spacing <= spacing - 3'd1;
      end
    end
  end

  // Gate the datapath clock while idle
  logic [6:0] start_shift;
  logic [6:0] pipe_valid;
  logic read_active;
  logic gate_enable;
  logic lane_clk;

  assign gate_enable = push || (held != 2'd0) || (|start_shift) || read_active || (|pipe_valid) || result_valid;

  pac_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .force_on    (core_reset),
    .gated_clk   (lane_clk)
  );

  // Store each job behind its own clock gate, since a slot holds for many cycles

  for (genvar s = 0; s < SLOTS; s++) begin : gen_slot
    logic slot_clk;
    logic [319:0] near;
    logic [319:0] far;
    pac_float_t near_distance;
    pac_float_t far_distance;
    logic [TAG_BITS-1:0] tag;
    logic short_job;

    pac_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (push && (write_slot == 2'(s))),
      .test_enable (scan_en),
      .force_on    (core_reset),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      near <= job_near;
      far <= job_far;
      near_distance <= job_near_distance;
      far_distance <= job_far_distance;
      tag <= {job_edge, job_entry, job_context};
      short_job <= job_short;
    end

    assign slot_near[s] = near;
    assign slot_far[s] = far;
    assign slot_near_distance[s] = near_distance;
    assign slot_far_distance[s] = far_distance;
    assign slot_tag[s] = tag;
    assign slot_short[s] = short_job;
  end

  // Follow each started job through the front end
  logic [1:0] start_slot_shift [5];
  logic start_short_shift [4];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      start_shift <= 7'd0;
    end else if (lane_enable) begin
      start_shift <= {start_shift[5:0], start};
    end
  end

  always_ff @(posedge lane_clk) begin
    if (lane_enable) begin
      start_slot_shift[0] <= start_slot;
      start_short_shift[0] <= start_short;
      for (int k = 1; k < 5; k++) begin
        start_slot_shift[k] <= start_slot_shift[k-1];
      end
      for (int k = 1; k < 4; k++) begin
        start_short_shift[k] <= start_short_shift[k-1];
      end
    end
  end

  // Subtract the distances at offset 0
  pac_float_t denominator;

  pac_fp_add u_denominator (
    .clk    (lane_clk),
    .enable (lane_enable),
    .a      (slot_near_distance[slot_index(start_slot)]),
    .b      (negate(slot_far_distance[slot_index(start_slot)])),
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

  // Form t at offset 5 and hold it from offset 8
  pac_float_t parameter_t;
  pac_float_t parameter_held;

  pac_fp_mul u_parameter (
    .clk    (lane_clk),
    .enable (lane_enable),
    .a      (slot_near_distance[slot_index(start_slot_shift[4])]),
    .b      (reciprocal),
    .result (parameter_t)
  );

  always_ff @(posedge lane_clk) begin
    if (lane_enable && start_shift[6]) begin
      parameter_held <= parameter_t;
    end
  end

  // Read component pairs from offset 5, skipping d0 to d3 on a short job
  logic [1:0] read_slot;
  logic [2:0] read_pair;
  logic read_short;
  logic read_last;

  assign read_last = read_pair == 3'd4;
  assign release_slot = lane_enable && read_active && read_last;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_active <= 1'b0;
    end else if (lane_enable) begin
      if (start_shift[3]) begin
        read_active <= 1'b1;
      end else if (read_last) begin
        read_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    if (lane_enable) begin
      if (start_shift[3]) begin
        read_slot <= start_slot_shift[3];
        read_short <= start_short_shift[3];
        read_pair <= 3'd0;
      end else if (read_short && (read_pair == 3'd1)) begin
        read_pair <= 3'd4;
      end else begin
        read_pair <= read_pair + 3'd1;
      end
    end
  end

  // Register the pair ahead of the arithmetic
  logic [63:0] pair_near;
  logic [63:0] pair_far;
  logic [2:0] pipe_pair [7];
  logic pipe_last [7];
  logic [TAG_BITS-1:0] pipe_tag [7];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pipe_valid <= 6'd0;
    end else if (lane_enable) begin
      pipe_valid <= {pipe_valid[5:0], read_active};
    end
  end

  always_ff @(posedge lane_clk) begin
    if (lane_enable) begin
      for (int p = 0; p < 5; p++) begin
        if (read_pair == 3'(p)) begin
          pair_near <= slot_near[slot_index(read_slot)][64*p +: 64];
          pair_far <= slot_far[slot_index(read_slot)][64*p +: 64];
        end
      end
      pipe_pair[0] <= read_pair;
      pipe_last[0] <= read_last;
      pipe_tag[0] <= slot_tag[slot_index(read_slot)];
      for (int k = 1; k < 7; k++) begin
        pipe_pair[k] <= pipe_pair[k-1];
        pipe_last[k] <= pipe_last[k-1];
        pipe_tag[k] <= pipe_tag[k-1];
      end
    end
  end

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
      .a      (parameter_held),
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

  // Collect the cut vertex
  logic [319:0] result_words;
  logic result_edge;

  always_ff @(posedge lane_clk) begin
    if (lane_enable && pipe_valid[6]) begin
      for (int p = 0; p < 5; p++) begin
        if (pipe_pair[6] == 3'(p)) begin
          result_words[64*p +: 32] <= gen_component[0].encoded;
          result_words[64*p + 32 +: 32] <= gen_component[1].encoded;
        end
      end
    end
    if (lane_enable && pipe_valid[6] && pipe_last[6]) begin
      {result_edge, result_entry, result_context} <= pipe_tag[6];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      result_valid <= 1'b0;
    end else if (lane_enable && pipe_valid[6] && pipe_last[6]) begin
      result_valid <= 1'b1;
    end else if (result_grant) begin
      result_valid <= 1'b0;
    end
  end

  assign result_data = {result_edge, 1'b1, result_words};

`ifndef SYNTHESIS
  // Check that every slot number that selects a job names one of the three slots, once a reset
  // has set them
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && !core_reset) begin
      assert (write_slot < 2'(SLOTS)) else $error("pac_clip_lane: write slot %0d past the end", write_slot);
      assert (start_slot < 2'(SLOTS)) else $error("pac_clip_lane: start slot %0d past the end", start_slot);
      assert (!start_shift[4] || (start_slot_shift[4] < 2'(SLOTS)))
        else $error("pac_clip_lane: parameter slot %0d past the end", start_slot_shift[4]);
      assert (!read_active || (read_slot < 2'(SLOTS))) else $error("pac_clip_lane: read slot %0d past the end", read_slot);
    end
  end
`endif

endmodule
