// Clipper

module pac_clipper
  import pac_pkg::*;
#(
  parameter int BANKS = 1
) (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,

  // Configuration
  input  logic         config_depth_zero_one,
  input  logic [31:0]  config_guard_x,
  input  logic [31:0]  config_guard_y,

  // Clip queue read side
  input  logic [6:0]   clip_read_count,
  input  logic [5:0]   clip_read_head,
  output logic         clip_read_enable,
  output logic [5:0]   clip_read_address,
  input  logic [319:0] clip_read_data,
  output logic         clip_read_release,

  // Fans to the output
  output logic         fan_valid,
  input  logic         fan_ready,
  output logic [223:0] fan_data,
  output logic         fan_last,
  output logic         fan_empty,

  output logic         clipper_idle
);

  // Triangles take polygon buffer entries by a rule in age order at every lane count. Two lanes
  // or more need more triangles in flight to keep them busy, and passes, fan readout and lanes
  // that overlap further.
  localparam bit OVERLAP = LANES > 1;
  localparam int CONTEXTS = OVERLAP ? 16 : 8;
  localparam int CONTEXT_BITS = $clog2(CONTEXTS);
  localparam int ENTRIES = 32 * BANKS;
  localparam int ENTRY_BITS = $clog2(ENTRIES);
  localparam int ROOM_BITS = ENTRY_BITS + 1;
  localparam int LIST_LENGTH = 13;
  localparam int FAN_DEPTH = 3;
  localparam logic [3:0] PLANE_NONE = 4'd10;
  localparam logic [31:0] ONE = 32'h3F80_0000;

  // Clamp a polygon position to the last of the list, so that no read can pass its end
  function automatic logic [3:0] list_index(input logic [3:0] index);
    return (index > 4'(LIST_LENGTH - 1)) ? 4'(LIST_LENGTH - 1) : index;
  endfunction

  // Buffer entries a triangle may hold at once, by plane count
  function automatic logic [5:0] buffer_need(input logic [9:0] mask);
    logic [3:0] planes;
    planes = 4'd0;
    for (int p = 0; p < 10; p++) begin
      planes = planes + {3'd0, mask[p]};
    end
    case (planes)
      4'd0: return 6'd3;
      4'd1: return 6'd4;
      4'd2: return 6'd6;
      4'd3: return 6'd8;
      4'd4: return 6'd9;
      4'd5: return 6'd10;
      4'd6: return 6'd12;
      4'd7: return 6'd13;
      4'd8: return 6'd14;
      4'd9: return 6'd16;
      default: return 6'd17;
    endcase
  endfunction

  // Lowest plane left in a mask
  function automatic logic [3:0] first_plane(input logic [9:0] mask);
    logic [3:0] plane;
    plane = PLANE_NONE;
    for (int p = 9; p >= 0; p--) begin
      if (mask[p]) begin
        plane = 4'(p);
      end
    end
    return plane;
  endfunction

  // Compare magnitudes of two internal values
  function automatic logic magnitude_less(input pac_float_t a, input pac_float_t b);
    if (a.zero) begin
      return !b.zero;
    end
    if (b.zero) begin
      return 1'b0;
    end
    return (a.exponent < b.exponent) || ((a.exponent == b.exponent) && (a.significand < b.significand));
  endfunction

  // Decode the guard-band factors
  pac_float_t guard_x;
  pac_float_t guard_y;

  pac_fp_decode u_decode_guard_x (.value(config_guard_x), .result(guard_x));
  pac_fp_decode u_decode_guard_y (.value(config_guard_y), .result(guard_y));

  // Triangle contexts, allocated in order
  logic [CONTEXTS-1:0] context_valid;
  logic [CONTEXTS-1:0] context_first;
  logic [CONTEXTS-1:0] context_busy;
  logic [CONTEXTS-1:0] context_done;
  logic [CONTEXTS-1:0] context_empty;
  logic [CONTEXTS-1:0] context_stale;
  logic [CONTEXTS-1:0] context_select;
  logic [5:0] context_base [CONTEXTS];
  logic [9:0] context_mask [CONTEXTS];
  logic [3:0] context_outstanding [CONTEXTS];
  logic [3:0] context_length [CONTEXTS];
  logic [24:0] context_handle [CONTEXTS][3];
  logic [ENTRY_BITS-1:0] context_list [CONTEXTS][2][LIST_LENGTH];
  logic [CONTEXT_BITS-1:0] head_context;
  logic [CONTEXT_BITS-1:0] tail_context;
  logic [CONTEXT_BITS:0] context_count;

  // Pipeline control shared by the pass engine
  logic engine_enable;

  // Pass issue state
  logic issue_active;
  logic [CONTEXT_BITS-1:0] issue_context;
  logic [3:0] issue_index;
  logic [3:0] issue_length;
  logic issue_source_queue;
  logic [3:0] issue_plane;
  logic issue_select;
  logic [5:0] issue_base;
  logic issue_now;
  logic issue_final;
  logic issue_buffer;
  logic issue_queue;

  logic issue_wait;

  assign issue_now = engine_enable && issue_active && !issue_wait;
  assign issue_final = issue_index == issue_length - 4'd1;
  assign issue_buffer = issue_now && !issue_source_queue;
  assign issue_queue = issue_now && issue_source_queue;

  // Read in flight
  logic x_valid;
  logic [CONTEXT_BITS-1:0] x_context;
  logic [3:0] x_index;
  logic x_first;
  logic x_last;
  logic x_source_queue;
  logic [3:0] x_plane;
  logic [ENTRY_BITS-1:0] x_entry;

  // Peek at the next triangle's first entry
  logic [5:0] fetch_address;
  logic [5:0] ahead;
  logic available;
  logic queue_port_free;
  logic peek_issue;
  logic peek_waiting;
  logic pending_valid;
  logic [5:0] pending_base;
  logic [9:0] pending_mask;
  logic pending_stale;
  logic [5:0] pending_need;
  logic admit;

  assign ahead = fetch_address - clip_read_head;
  assign available = clip_read_count >= ({1'b0, ahead} + 7'd3);
  assign queue_port_free = !issue_queue && !(x_valid && x_source_queue && !engine_enable);
  assign peek_issue = !pending_valid && !peek_waiting && available && queue_port_free;
  assign pending_need = buffer_need(pending_mask);
  assign admit = pending_valid && (32'(context_count) < CONTEXTS);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fetch_address <= 6'd0;
      peek_waiting <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      peek_waiting <= peek_issue;
      if (peek_waiting) begin
        pending_valid <= 1'b1;
      end else if (admit) begin
        pending_valid <= 1'b0;
      end
      if (admit) begin
        fetch_address <= fetch_address + 6'd3;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (peek_waiting) begin
      pending_base <= fetch_address;
      pending_mask <= clip_read_data[290:281];
      pending_stale <= clip_read_data[291];
    end
  end

  // Clip queue port, which frees a triangle's entries when its first pass is taken
  logic first_accept;

  assign clip_read_enable = issue_queue || peek_issue;
  assign clip_read_address = issue_queue ? (issue_base + {2'd0, issue_index}) : fetch_address;
  assign clip_read_release = first_accept;

  // Pick the oldest context ready for a pass
  logic [CONTEXTS-1:0] context_ready;
  logic pick_valid;
  logic [CONTEXT_BITS-1:0] pick_context;
  logic start_pass;
  logic pass_allowed;
  logic early_start;
  logic [ENTRIES-1:0] entry_pending;
  logic walker_squash;
  logic pass_reject;

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      context_ready[i] = context_valid[i] && !context_busy[i] && !context_done[i]
                         && ((context_outstanding[i] == 4'd0) || (early_start && (context_outstanding[i] <= 4'd1)));
    end
    pick_valid = 1'b0;
    pick_context = '0;
    for (int d = CONTEXTS - 1; d >= 0; d--) begin
      if (context_ready[CONTEXT_BITS'(head_context + CONTEXT_BITS'(d))]) begin
        pick_valid = 1'b1;
        pick_context = CONTEXT_BITS'(head_context + CONTEXT_BITS'(d));
      end
    end
  end

  assign start_pass = engine_enable && pick_valid && (!issue_active || (issue_final && !issue_wait)) && pass_allowed;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      issue_active <= 1'b0;
    end else if (engine_enable) begin
      if (start_pass) begin
        issue_active <= 1'b1;
      end else if (issue_active && issue_final && !issue_wait) begin
        issue_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_pass) begin
      issue_context <= pick_context;
      issue_index <= 4'd0;
      issue_length <= context_length[pick_context];
      issue_source_queue <= context_first[pick_context];
      issue_plane <= first_plane(context_mask[pick_context]);
      issue_select <= context_select[pick_context];
      issue_base <= context_base[pick_context];
    end else if (issue_now) begin
      issue_index <= issue_index + 4'd1;
    end
  end

  // Polygon buffer ports
  logic buffer_read_enable;
  logic [4:0] buffer_read_address;
  logic [321:0] buffer_read_data;
  logic buffer_write_enable;
  logic [4:0] buffer_write_address;
  logic [321:0] buffer_write_data;
  logic fan_read;
  logic [ENTRY_BITS-1:0] fan_read_entry;

  if (BANKS == 1) begin : gen_read_one
    assign buffer_read_enable = issue_buffer || fan_read;
    assign buffer_read_address = issue_buffer ? context_list[issue_context][issue_select][list_index(issue_index)] : fan_read_entry;
  end

  pac_clip_buffer u_polygon_buffer (
    .clk           (clk),
    .read_enable   (buffer_read_enable),
    .read_address  (buffer_read_address),
    .read_data     (buffer_read_data),
    .write_enable  (buffer_write_enable),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data)
  );

  // Second bank, entries 32 to 63, with ports of its own. The pass stream reads the bank that
  // holds its vertex, and the fan readout the other one.
  logic bank1_read_enable;
  logic [4:0] bank1_read_address;
  logic [321:0] bank1_read_data;
  logic bank1_write_enable;
  logic [4:0] bank1_write_address;
  logic [321:0] bank1_write_data;
  logic bank1_lane_write;
  logic [CONTEXT_BITS-1:0] bank1_lane_write_context;
  logic [321:0] pass_read_data;

  if (BANKS == 1) begin : gen_pass_read_one
    assign pass_read_data = buffer_read_data;
    assign bank1_lane_write = 1'b0;
    assign bank1_lane_write_context = '0;
  end else begin : gen_second_bank
    logic [ENTRY_BITS-1:0] issue_entry;
    logic issue_bank;
    logic fan_bank;
    logic x_bank;

    assign issue_entry = context_list[issue_context][issue_select][list_index(issue_index)];
    assign issue_bank = issue_entry[ENTRY_BITS-1];
    assign fan_bank = fan_read_entry[ENTRY_BITS-1];
    assign x_bank = x_entry[ENTRY_BITS-1];

    assign buffer_read_enable = (issue_buffer && !issue_bank) || (fan_read && !fan_bank);
    assign buffer_read_address = (issue_buffer && !issue_bank) ? issue_entry[4:0] : fan_read_entry[4:0];
    assign bank1_read_enable = (issue_buffer && issue_bank) || (fan_read && fan_bank);
    assign bank1_read_address = (issue_buffer && issue_bank) ? issue_entry[4:0] : fan_read_entry[4:0];

    assign pass_read_data = x_bank ? bank1_read_data : buffer_read_data;

    pac_clip_buffer u_polygon_buffer (
      .clk           (clk),
      .read_enable   (bank1_read_enable),
      .read_address  (bank1_read_address),
      .read_data     (bank1_read_data),
      .write_enable  (bank1_write_enable),
      .write_address (bank1_write_address),
      .write_data    (bank1_write_data)
    );
  end

  // Gate the pass engine datapath clock
  logic r_valid;
  logic [3:0] delay_valid;
  logic engine_gate_enable;
  logic engine_clk;

  assign engine_gate_enable = engine_enable && (issue_active || x_valid || r_valid || (|delay_valid));

  pac_clock_gate u_engine_clock_gate (
    .clk         (clk),
    .enable      (engine_gate_enable),
    .test_enable (scan_en),
    .force_on    (core_reset),
    .gated_clk   (engine_clk)
  );

  // Register the read tags
  always_ff @(posedge clk) begin
    if (core_reset) begin
      x_valid <= 1'b0;
    end else if (engine_enable) begin
      x_valid <= issue_now;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (engine_enable) begin
      x_context <= issue_context;
      x_index <= issue_index;
      x_first <= issue_index == 4'd0;
      x_last <= issue_final;
      x_source_queue <= issue_source_queue;
      x_plane <= issue_plane;
      x_entry <= context_list[issue_context][issue_select][list_index(issue_index)];
    end
  end

  // Capture the vertex, with corner weights from the queue
  logic [31:0] corner_b1;
  logic [31:0] corner_b2;
  logic [CONTEXT_BITS-1:0] r_context;
  logic r_first;
  logic r_last;
  logic r_source_queue;
  logic [3:0] r_plane;
  logic [ENTRY_BITS-1:0] r_entry;
  logic [321:0] r_data;

  assign corner_b1 = (x_index == 4'd1) ? ONE : 32'd0;
  assign corner_b2 = (x_index == 4'd2) ? ONE : 32'd0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      r_valid <= 1'b0;
    end else if (engine_enable) begin
      r_valid <= x_valid;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (engine_enable) begin
      r_context <= x_context;
      r_first <= x_first;
      r_last <= x_last;
      r_source_queue <= x_source_queue;
      r_plane <= x_plane;
      r_entry <= x_entry;
      r_data <= x_source_queue ? {1'b1, 1'b0, corner_b2, corner_b1, clip_read_data[255:0]} : pass_read_data;
    end
  end

  // Compute the plane distance
  pac_float_t w_distance;

  pac_clip_distance u_distance (
    .clk            (engine_clk),
    .enable         (engine_enable),
    .vertex         (r_data[255:0]),
    .plane          (r_plane),
    .depth_zero_one (config_depth_zero_one),
    .guard_x        (guard_x),
    .guard_y        (guard_y),
    .distance       (w_distance)
  );

  // Delay the vertex to meet its distance
  logic [CONTEXT_BITS-1:0] delay_context [4];
  logic delay_first [4];
  logic delay_last [4];
  logic delay_source_queue [4];
  logic [3:0] delay_plane [4];
  logic [ENTRY_BITS-1:0] delay_entry [4];
  logic [321:0] delay_data [4];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      delay_valid <= 4'd0;
    end else if (engine_enable) begin
      delay_valid <= {delay_valid[2:0], r_valid};
    end
  end

  always_ff @(posedge engine_clk) begin
    if (engine_enable) begin
      delay_context[0] <= r_context;
      delay_first[0] <= r_first;
      delay_last[0] <= r_last;
      delay_source_queue[0] <= r_source_queue;
      delay_plane[0] <= r_plane;
      delay_entry[0] <= r_entry;
      delay_data[0] <= r_data;
      for (int k = 1; k < 4; k++) begin
        delay_context[k] <= delay_context[k-1];
        delay_first[k] <= delay_first[k-1];
        delay_last[k] <= delay_last[k-1];
        delay_source_queue[k] <= delay_source_queue[k-1];
        delay_plane[k] <= delay_plane[k-1];
        delay_entry[k] <= delay_entry[k-1];
        delay_data[k] <= delay_data[k-1];
      end
    end
  end

  // Walker input
  logic w_valid;
  logic w_inside;

  assign w_valid = delay_valid[3] && !walker_squash;
  assign w_inside = w_distance.zero || !w_distance.sign;

  // Walker state, the previous and the first vertex of the pass
  logic [321:0] previous_data;
  pac_float_t previous_distance;
  logic previous_inside;
  logic [ENTRY_BITS-1:0] previous_entry;
  logic [321:0] first_data;
  pac_float_t first_distance;
  logic first_inside;
  logic closing_pending;
  logic [CONTEXT_BITS-1:0] pass_context;
  logic pass_source_queue;
  logic pass_select;
  logic [3:0] pass_plane;
  logic [3:0] pass_count;
  logic [3:0] pass_limit;
  logic pass_bank;

  // Walk one edge a cycle
  logic [9:0] mask_after;
  logic edge_candidate;
  logic edge_valid;
  logic [321:0] end_data;
  pac_float_t end_distance;
  logic end_inside;
  logic keep;
  logic [3:0] count_kept;
  logic cut;
  logic [3:0] count_after;
  logic near_is_end;

  assign edge_candidate = closing_pending || (w_valid && !delay_first[3]);
  assign edge_valid = engine_enable && edge_candidate;
  assign end_data = closing_pending ? first_data : delay_data[3];
  assign end_distance = closing_pending ? first_distance : w_distance;
  assign end_inside = closing_pending ? first_inside : w_inside;
  assign keep = edge_valid && previous_inside && (pass_count < pass_limit);
  assign count_kept = pass_count + {3'd0, keep};
  assign cut = edge_valid && (previous_inside != end_inside) && (count_kept < pass_limit);
  assign count_after = count_kept + {3'd0, cut};
  assign near_is_end = magnitude_less(end_distance, previous_distance) || (!magnitude_less(previous_distance, end_distance) && !previous_inside);

  // Allocate buffer entries
  logic [ENTRIES-1:0] entry_free;
  logic [ENTRY_BITS-1:0] allocate_first;
  logic [ENTRY_BITS-1:0] allocate_second;
  logic keep_write;
  logic [ENTRY_BITS-1:0] keep_entry;
  logic [ENTRY_BITS-1:0] cut_entry;
  logic walker_free;
  logic fan_free;
  logic [ENTRY_BITS-1:0] fan_free_entry;

  if (BANKS == 1) begin : gen_allocate_one
    always_comb begin
      allocate_first = 5'd0;
      allocate_second = 5'd0;
      for (int e = ENTRIES - 1; e >= 0; e--) begin
        if (entry_free[e]) begin
          allocate_first = 5'(e);
        end
      end
      for (int e = ENTRIES - 1; e >= 0; e--) begin
        if (entry_free[e] && (5'(e) != allocate_first)) begin
          allocate_second = 5'(e);
        end
      end
    end
  end

  // With two banks, each pass writes the bank that its context's passes alternate to, and the
  // other bank when that one is full
  if (BANKS > 1) begin : gen_allocate_banks
    logic [4:0] bank_first [2];
    logic [4:0] bank_second [2];
    logic [1:0] bank_one_free;
    logic [1:0] bank_two_free;

    always_comb begin
      for (int b = 0; b < 2; b++) begin
        bank_first[b] = 5'd0;
        bank_second[b] = 5'd0;
        bank_one_free[b] = 1'b0;
        bank_two_free[b] = 1'b0;
        for (int e = 31; e >= 0; e--) begin
          if (entry_free[32 * b + e]) begin
            bank_first[b] = 5'(e);
            bank_one_free[b] = 1'b1;
          end
        end
        for (int e = 31; e >= 0; e--) begin
          if (entry_free[32 * b + e] && (5'(e) != bank_first[b])) begin
            bank_second[b] = 5'(e);
            bank_two_free[b] = 1'b1;
          end
        end
      end
    end

    always_comb begin
      if (bank_one_free[pass_bank]) begin
        allocate_first = {pass_bank, bank_first[pass_bank]};
      end else begin
        allocate_first = {!pass_bank, bank_first[!pass_bank]};
      end
      if (bank_two_free[pass_bank]) begin
        allocate_second = {pass_bank, bank_second[pass_bank]};
      end else if (bank_one_free[pass_bank]) begin
        allocate_second = {!pass_bank, bank_first[!pass_bank]};
      end else begin
        allocate_second = {!pass_bank, bank_second[!pass_bank]};
      end
    end
  end

  assign keep_write = keep && pass_source_queue;
  assign keep_entry = pass_source_queue ? allocate_first : previous_entry;
  assign cut_entry = keep_write ? allocate_second : allocate_first;
  assign walker_free = edge_valid && !keep && !pass_source_queue;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      entry_free <= '1;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if ((keep_write && (keep_entry == ENTRY_BITS'(e))) || (cut && (cut_entry == ENTRY_BITS'(e)))) begin
          entry_free[e] <= 1'b0;
        end
        if ((walker_free && (previous_entry == ENTRY_BITS'(e))) || (fan_free && (fan_free_entry == ENTRY_BITS'(e)))) begin
          entry_free[e] <= 1'b1;
        end
      end
    end
  end

  // Update the walker state
  always_ff @(posedge clk) begin
    if (core_reset) begin
      closing_pending <= 1'b0;
    end else if (engine_enable) begin
      closing_pending <= w_valid && delay_last[3];
    end
  end

  always_ff @(posedge clk) begin
    if (engine_enable && w_valid) begin
      previous_data <= delay_data[3];
      previous_distance <= w_distance;
      previous_inside <= w_inside;
      previous_entry <= delay_entry[3];
    end
    if (engine_enable && w_valid && delay_first[3]) begin
      first_data <= delay_data[3];
      first_distance <= w_distance;
      first_inside <= w_inside;
      pass_context <= delay_context[3];
      pass_source_queue <= delay_source_queue[3];
      pass_select <= context_select[delay_context[3]];
      pass_plane <= delay_plane[3];
      pass_count <= 4'd0;
      pass_limit <= context_length[delay_context[3]] + 4'd1;
    end else if (edge_valid) begin
      pass_count <= count_after;
    end
  end

  // Hand cut jobs to the first lane with a free slot
  pac_float_t job_near_distance;
  pac_float_t job_far_distance;
  logic [319:0] job_near;
  logic [319:0] job_far;
  logic job_edge;
  logic job_short;
  logic [LANES-1:0] lane_job_valid;
  logic [LANES-1:0] lane_job_ready;
  logic [LANES-1:0] lane_result_valid;
  logic [LANES-1:0] lane_result_grant;
  logic [321:0] lane_result_data [LANES];
  logic [ENTRY_BITS-1:0] lane_result_entry [LANES];
  logic [CONTEXT_BITS-1:0] lane_result_context [LANES];

  assign job_near_distance = near_is_end ? end_distance : previous_distance;
  assign job_far_distance = near_is_end ? previous_distance : end_distance;
  assign job_near = near_is_end ? end_data[319:0] : previous_data[319:0];
  assign job_far = near_is_end ? previous_data[319:0] : end_data[319:0];
  assign job_edge = previous_data[321] && !previous_inside;
  assign job_short = !(|mask_after[9:6]);

  if (LANES > 1) begin : gen_lane_turn
    logic [1:0] lane_turn;
    logic [1:0] lane_turn_next;
    logic lane_found;

    // Offer each cut to the lanes in turn, starting after the lane that took the last one
    always_comb begin
      lane_job_valid = '0;
      lane_turn_next = lane_turn;
      lane_found = 1'b0;
      for (int offset = 0; offset < LANES; offset++) begin
        for (int i = 0; i < LANES; i++) begin
          if (!lane_found && (32'(lane_turn) == (i + LANES - offset) % LANES) && lane_job_ready[i]) begin
            lane_job_valid[i] = cut;
            lane_turn_next = 2'((i + 1) % LANES);
            lane_found = 1'b1;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (core_reset) begin
        lane_turn <= 2'd0;
      end else if (cut && lane_found) begin
        lane_turn <= lane_turn_next;
      end
    end
  end else begin : gen_lane_first
    always_comb begin
      for (int i = 0; i < LANES; i++) begin
        lane_job_valid[i] = cut && lane_job_ready[i];
        for (int j = 0; j < i; j++) begin
          if (lane_job_ready[j]) begin
            lane_job_valid[i] = 1'b0;
          end
        end
      end
    end
  end

  // Interpolation lanes
  for (genvar i = 0; i < LANES; i++) begin : gen_lane
    pac_clip_lane #(.CONTEXT_BITS(CONTEXT_BITS), .ENTRY_BITS(ENTRY_BITS)) u_lane (
      .clk               (clk),
      .core_reset        (core_reset),
      .scan_en           (scan_en),
      .job_valid         (lane_job_valid[i]),
      .job_ready         (lane_job_ready[i]),
      .job_near          (job_near),
      .job_far           (job_far),
      .job_near_distance (job_near_distance),
      .job_far_distance  (job_far_distance),
      .job_edge          (job_edge),
      .job_short         (job_short),
      .job_entry         (cut_entry),
      .job_context       (pass_context),
      .result_valid      (lane_result_valid[i]),
      .result_grant      (lane_result_grant[i]),
      .result_data       (lane_result_data[i]),
      .result_entry      (lane_result_entry[i]),
      .result_context    (lane_result_context[i])
    );
  end

  logic keep_candidate;
  logic lane_write;
  logic [CONTEXT_BITS-1:0] lane_write_context;
  logic keep_hold_set;
  logic keep_hold_write;

  assign keep_candidate = edge_candidate && previous_inside && pass_source_queue;

  // With two lanes or more, the engine stops only for a cut that finds no lane slot, and a kept
  // queue vertex that meets a lane result at the write port waits in a holding register, which
  // takes the port in the next cycle, instead of stopping the engine. Its entry stays marked
  // until then, so that no read passes the write.
  if (OVERLAP && (BANKS == 1)) begin : gen_keep_hold
    logic keep_hold_valid;
    logic [4:0] keep_hold_entry;
    logic [321:0] keep_hold_data;

    assign engine_enable = (|lane_job_ready) || !(edge_candidate && (previous_inside != end_inside));
    assign keep_hold_set = keep_write && (keep_hold_valid || (|lane_result_valid));
    assign keep_hold_write = keep_hold_valid;

    // Write the held vertex, else one lane result, else a kept queue vertex
    always_comb begin
      lane_result_grant = '0;
      lane_write = 1'b0;
      lane_write_context = '0;
      buffer_write_enable = keep_write;
      buffer_write_address = keep_entry;
      buffer_write_data = previous_data;
      if (keep_hold_valid) begin
        buffer_write_enable = 1'b1;
        buffer_write_address = keep_hold_entry;
        buffer_write_data = keep_hold_data;
      end else begin
        for (int i = LANES - 1; i >= 0; i--) begin
          if (lane_result_valid[i]) begin
            lane_result_grant = '0;
            lane_result_grant[i] = 1'b1;
            lane_write = 1'b1;
            lane_write_context = lane_result_context[i];
            buffer_write_enable = 1'b1;
            buffer_write_address = lane_result_entry[i];
            buffer_write_data = lane_result_data[i];
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (core_reset) begin
        keep_hold_valid <= 1'b0;
      end else begin
        keep_hold_valid <= keep_hold_set;
      end
    end

    always_ff @(posedge clk) begin
      if (keep_hold_set) begin
        keep_hold_entry <= keep_entry;
        keep_hold_data <= previous_data;
      end
    end
  end else if (OVERLAP) begin : gen_keep_hold_banks
    logic keep_hold_valid;
    logic [ENTRY_BITS-1:0] keep_hold_entry;
    logic [321:0] keep_hold_data;
    logic keep_bank;
    logic [1:0] lane_bank_valid;
    localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

    assign engine_enable = (|lane_job_ready) || !(edge_candidate && (previous_inside != end_inside));
    assign keep_bank = keep_entry[ENTRY_BITS-1];

    always_comb begin
      lane_bank_valid = 2'd0;
      for (int i = 0; i < LANES; i++) begin
        if (lane_result_valid[i]) begin
          lane_bank_valid[lane_result_entry[i][ENTRY_BITS-1]] = 1'b1;
        end
      end
    end

    // A kept queue vertex waits in the holding register when its bank's port is taken
    assign keep_hold_set = keep_write && (keep_hold_valid || lane_bank_valid[keep_bank]);
    assign keep_hold_write = keep_hold_valid;

    // Write each bank with the held vertex, else one lane result for that bank, else a kept
    // queue vertex
    always_comb begin
      logic [1:0] port_enable;
      logic [1:0] port_lane;
      logic [4:0] port_address [2];
      logic [321:0] port_data [2];
      logic [CONTEXT_BITS-1:0] port_context [2];
      logic [LANE_BITS-1:0] port_pick [2];
      lane_result_grant = '0;
      for (int b = 0; b < 2; b++) begin
        port_enable[b] = keep_write && !keep_hold_set && (keep_bank == 1'(b));
        port_lane[b] = 1'b0;
        port_address[b] = keep_entry[4:0];
        port_data[b] = previous_data;
        port_context[b] = '0;
        port_pick[b] = '0;
        if (keep_hold_valid && (keep_hold_entry[ENTRY_BITS-1] == 1'(b))) begin
          port_enable[b] = 1'b1;
          port_address[b] = keep_hold_entry[4:0];
          port_data[b] = keep_hold_data;
        end else begin
          for (int i = LANES - 1; i >= 0; i--) begin
            if (lane_result_valid[i] && (lane_result_entry[i][ENTRY_BITS-1] == 1'(b))) begin
              port_lane[b] = 1'b1;
              port_pick[b] = LANE_BITS'(i);
            end
          end
          if (port_lane[b]) begin
            lane_result_grant[port_pick[b]] = 1'b1;
            port_enable[b] = 1'b1;
            port_address[b] = lane_result_entry[port_pick[b]][4:0];
            port_data[b] = lane_result_data[port_pick[b]];
            port_context[b] = lane_result_context[port_pick[b]];
          end
        end
      end
      buffer_write_enable = port_enable[0];
      buffer_write_address = port_address[0];
      buffer_write_data = port_data[0];
      lane_write = port_lane[0];
      lane_write_context = port_context[0];
      bank1_write_enable = port_enable[1];
      bank1_write_address = port_address[1];
      bank1_write_data = port_data[1];
      bank1_lane_write = port_lane[1];
      bank1_lane_write_context = port_context[1];
    end

    always_ff @(posedge clk) begin
      if (core_reset) begin
        keep_hold_valid <= 1'b0;
      end else begin
        keep_hold_valid <= keep_hold_set;
      end
    end

    always_ff @(posedge clk) begin
      if (keep_hold_set) begin
        keep_hold_entry <= keep_entry;
        keep_hold_data <= previous_data;
      end
    end
  end else begin : gen_keep_stop
    // Stop the engine when a kept queue vertex meets a lane result at the write port
    assign engine_enable = (|lane_job_ready) && !(keep_candidate && (|lane_result_valid));
    assign keep_hold_set = 1'b0;
    assign keep_hold_write = 1'b0;

    // Write one lane result, else a kept queue vertex
    always_comb begin
      lane_result_grant = '0;
      lane_write = 1'b0;
      lane_write_context = '0;
      buffer_write_enable = keep_write;
      buffer_write_address = keep_entry;
      buffer_write_data = previous_data;
      for (int i = LANES - 1; i >= 0; i--) begin
        if (lane_result_valid[i]) begin
          lane_result_grant = '0;
          lane_result_grant[i] = 1'b1;
          lane_write = 1'b1;
          lane_write_context = lane_result_context[i];
          buffer_write_enable = 1'b1;
          buffer_write_address = lane_result_entry[i];
          buffer_write_data = lane_result_data[i];
        end
      end
    end
  end

  // Output fans in triangle order
  logic fan_active;
  logic [3:0] fan_index;
  logic fan_start;
  logic fan_credit;
  logic fan_finish;
  logic fan_empty_push;
  logic fan_read_allowed;
  logic fx_valid;
  logic fx_last;
  logic fx_first;
  logic [24:0] fx_handle;
  logic fx_stale;
  logic [1:0] fan_count;
  logic fan_push;
  logic [225:0] fan_push_data;
  logic [225:0] fan_head;
  logic [CONTEXT_BITS-1:0] fan_context;
  logic fan_is_empty;
  logic [3:0] fan_length;
  logic fan_forward;
  logic [321:0] fan_vertex;

  assign fan_context = head_context;
  assign fan_is_empty = context_empty[fan_context];
  assign fan_length = context_length[fan_context];
  assign fan_credit = ({1'b0, fan_count} + {1'b0, fx_valid}) < 3'(FAN_DEPTH);
  if (BANKS == 1) begin : gen_fan_port_one
    assign fan_read_allowed = !issue_buffer && !(x_valid && !x_source_queue && !engine_enable);
  end else begin : gen_fan_port_banks
    logic issue_bank;
    logic fan_bank;

    // The fan readout yields its bank to the pass stream, also while a stalled pass read holds
    // that bank's output
    assign issue_bank = context_list[issue_context][issue_select][list_index(issue_index)][ENTRY_BITS-1];
    assign fan_bank = fan_read_entry[ENTRY_BITS-1];
    assign fan_read_allowed = !(issue_buffer && (issue_bank == fan_bank))
                              && !(x_valid && !x_source_queue && !engine_enable && (x_entry[ENTRY_BITS-1] == fan_bank));
  end
  assign fan_read = fan_active && !fan_is_empty && (fan_index < fan_length) && fan_credit && fan_read_allowed
                    && !entry_pending[fan_read_entry];
  assign fan_read_entry = context_list[fan_context][context_select[fan_context]][list_index(fan_index)];
  assign fan_free = fan_read || fan_forward || (fan_active && fan_is_empty && (fan_index < fan_length));
  assign fan_free_entry = fan_read_entry;

  // With two lanes or more, the next fan's first read follows the last read of the one before
  if (OVERLAP && (BANKS == 1)) begin : gen_fan_overlap
    assign fan_active = context_valid[fan_context] && context_done[fan_context]
                        && (!fan_is_empty || (context_outstanding[fan_context] == 4'd0));
    assign fan_start = 1'b0;
    assign fan_empty_push = fan_active && fan_is_empty && (fan_index == fan_length) && fan_credit && !fx_valid;
    assign fan_finish = ((fan_read || fan_forward) && (fan_index == fan_length - 4'd1)) || fan_empty_push;

    // Take a cut vertex from the lane as it is written, when the fan waits for it, which saves
    // the read port a read
    logic fx_forward;
    logic [321:0] forward_data;

    assign fan_forward = fan_active && !fan_is_empty && (fan_index < fan_length) && fan_credit
                         && entry_pending[fan_read_entry] && lane_write && (buffer_write_address == fan_read_entry);
    assign fan_vertex = fx_forward ? forward_data : buffer_read_data;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        fx_valid <= 1'b0;
      end else begin
        fx_valid <= fan_read || fan_forward;
      end
    end

    always_ff @(posedge clk) begin
      if (fan_read || fan_forward) begin
        fx_forward <= fan_forward;
      end
      if (fan_forward) begin
        forward_data <= buffer_write_data;
      end
    end

    always_ff @(posedge clk) begin
      if (core_reset || fan_finish) begin
        fan_index <= 4'd0;
      end else if (fan_free) begin
        fan_index <= fan_index + 4'd1;
      end
    end
  end else if (OVERLAP) begin : gen_fan_overlap_banks
    assign fan_active = context_valid[fan_context] && context_done[fan_context]
                        && (!fan_is_empty || (context_outstanding[fan_context] == 4'd0));
    assign fan_start = 1'b0;
    assign fan_empty_push = fan_active && fan_is_empty && (fan_index == fan_length) && fan_credit && !fx_valid;
    assign fan_finish = ((fan_read || fan_forward) && (fan_index == fan_length - 4'd1)) || fan_empty_push;

    // Take a cut vertex from the lane as it is written to its bank, when the fan waits for it
    logic fx_forward;
    logic fx_bank;
    logic [321:0] forward_data;
    logic forward_bank0;
    logic forward_bank1;

    assign forward_bank0 = !fan_read_entry[ENTRY_BITS-1] && lane_write && (buffer_write_address == fan_read_entry[4:0]);
    assign forward_bank1 = fan_read_entry[ENTRY_BITS-1] && bank1_lane_write && (bank1_write_address == fan_read_entry[4:0]);
    assign fan_forward = fan_active && !fan_is_empty && (fan_index < fan_length) && fan_credit
                         && entry_pending[fan_read_entry] && (forward_bank0 || forward_bank1);
    assign fan_vertex = fx_forward ? forward_data : (fx_bank ? bank1_read_data : buffer_read_data);

    always_ff @(posedge clk) begin
      if (core_reset) begin
        fx_valid <= 1'b0;
      end else begin
        fx_valid <= fan_read || fan_forward;
      end
    end

    always_ff @(posedge clk) begin
      if (fan_read || fan_forward) begin
        fx_forward <= fan_forward;
        fx_bank <= fan_read_entry[ENTRY_BITS-1];
      end
      if (fan_forward) begin
        forward_data <= fan_read_entry[ENTRY_BITS-1] ? bank1_write_data : buffer_write_data;
      end
    end

    always_ff @(posedge clk) begin
      if (core_reset || fan_finish) begin
        fan_index <= 4'd0;
      end else if (fan_free) begin
        fan_index <= fan_index + 4'd1;
      end
    end
  end else begin : gen_fan_gap
    assign fan_start = !fan_active && context_valid[fan_context] && context_done[fan_context]
                       && (context_outstanding[fan_context] == 4'd0);
    assign fan_empty_push = fan_active && fan_is_empty && (fan_index == fan_length) && fan_credit && !fx_valid;
    assign fan_finish = fan_active && (fan_index == fan_length) && (!fan_is_empty || fan_empty_push);
    assign fan_forward = 1'b0;
    assign fan_vertex = buffer_read_data;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        fan_active <= 1'b0;
        fx_valid <= 1'b0;
      end else begin
        if (fan_start) begin
          fan_active <= 1'b1;
        end else if (fan_finish) begin
          fan_active <= 1'b0;
        end
        fx_valid <= fan_read;
      end
    end

    always_ff @(posedge clk) begin
      if (fan_start) begin
        fan_index <= 4'd0;
      end else if (fan_free) begin
        fan_index <= fan_index + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fan_read || fan_forward) begin
      fx_first <= fan_index == 4'd0;
      fx_last <= fan_index == fan_length - 4'd1;
      fx_handle <= context_handle[fan_context][(fan_index > 4'd2) ? 2 : fan_index[1:0]];
      fx_stale <= context_stale[fan_context];
    end
  end

  // Assemble the output vertex
  assign fan_push = fx_valid || fan_empty_push;
  assign fan_push_data = fx_valid ? {1'b0, fx_last, fx_stale, fan_vertex[321], fan_vertex[320], 1'b1,
                                     fx_first ? CODE_FAN_START : CODE_FAN_CONTINUE, fx_handle,
                                     fan_vertex[319:256], fan_vertex[127:0]}
                                  : {1'b1, 1'b1, 224'd0};

  pac_clip_fifo #(.WIDTH(226), .DEPTH(FAN_DEPTH)) u_fan_queue (
    .clk        (clk),
    .core_reset (core_reset),
    .push       (fan_push),
    .push_data  (fan_push_data),
    .pop        (fan_valid && fan_ready),
    .head_data  (fan_head),
    .count      (fan_count)
  );

  assign fan_valid = fan_count != 2'd0;
  assign fan_data = fan_head[223:0];
  assign fan_last = fan_head[224];
  assign fan_empty = fan_head[225];

  // Context bookkeeping
  logic pass_end;
  logic pass_final;

  assign pass_end = edge_valid && closing_pending;
  assign pass_final = (count_after < 4'd3) || (mask_after == 10'd0);
  assign mask_after = (pass_plane == PLANE_NONE) ? 10'd0 : (context_mask[pass_context] & ~(10'd1 << pass_plane));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      context_valid <= '0;
      context_busy <= '0;
      head_context <= '0;
      tail_context <= '0;
      context_count <= '0;
      for (int i = 0; i < CONTEXTS; i++) begin
        context_outstanding[i] <= 4'd0;
      end
    end else begin
      if (admit) begin
        context_valid[tail_context] <= 1'b1;
        tail_context <= tail_context + 1'b1;
      end
      if (fan_finish) begin
        context_valid[head_context] <= 1'b0;
        head_context <= head_context + 1'b1;
      end
      context_count <= context_count + {{CONTEXT_BITS{1'b0}}, admit} - {{CONTEXT_BITS{1'b0}}, fan_finish};
      if (start_pass) begin
        context_busy[pick_context] <= 1'b1;
      end
      if (pass_end) begin
        context_busy[pass_context] <= 1'b0;
      end
      if (pass_reject) begin
        context_busy[delay_context[3]] <= 1'b0;
      end
      for (int i = 0; i < CONTEXTS; i++) begin
        context_outstanding[i] <= context_outstanding[i] + {3'd0, cut && (pass_context == CONTEXT_BITS'(i))}
                                  - {3'd0, lane_write && (lane_write_context == CONTEXT_BITS'(i))}
                                  - {3'd0, bank1_lane_write && (bank1_lane_write_context == CONTEXT_BITS'(i))};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (admit) begin
      context_first[tail_context] <= 1'b1;
      context_done[tail_context] <= 1'b0;
      context_empty[tail_context] <= 1'b0;
      context_stale[tail_context] <= pending_stale;
      context_select[tail_context] <= 1'b0;
      context_base[tail_context] <= pending_base;
      context_mask[tail_context] <= pending_mask;
      context_length[tail_context] <= 4'd3;
    end
    if (engine_enable && x_valid && x_source_queue) begin
      context_handle[x_context][x_index[1:0]] <= clip_read_data[280:256];
    end
    if (keep) begin
      context_list[pass_context][!pass_select][pass_count] <= keep_entry;
    end
    if (cut) begin
      context_list[pass_context][!pass_select][count_kept] <= cut_entry;
    end
    if (pass_end) begin
      context_first[pass_context] <= 1'b0;
      context_select[pass_context] <= !pass_select;
      context_length[pass_context] <= count_after;
      context_mask[pass_context] <= mask_after;
      context_done[pass_context] <= pass_final;
      context_empty[pass_context] <= count_after < 4'd3;
    end
  end

  // Alternate the start bank over admissions and the bank over each triangle's passes
  if (BANKS > 1) begin : gen_bank_order
    logic [CONTEXTS-1:0] context_bank;
    logic admit_bank;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        admit_bank <= 1'b0;
      end else if (admit) begin
        admit_bank <= !admit_bank;
      end
    end

    always_ff @(posedge clk) begin
      if (admit) begin
        context_bank[tail_context] <= admit_bank;
      end
      if (pass_end) begin
        context_bank[pass_context] <= !pass_bank;
      end
      if (engine_enable && w_valid && delay_first[3]) begin
        pass_bank <= context_bank[delay_context[3]];
      end
    end
  end

  // Buffer rule in age order. Its state stands in a block of its own, so that it keeps one name
  // in the netlist and the timing reports group its paths.
  if (1) begin : gen_age_order
    logic [4:0] context_hold [CONTEXTS];
    logic [4:0] context_worst [CONTEXTS];
    logic [ROOM_BITS-1:0] margin [CONTEXTS];
    logic [ROOM_BITS-1:0] allowance [CONTEXTS];
    logic [CONTEXT_BITS-1:0] margin_head;
    logic [CONTEXT_BITS-1:0] allowance_head;
    logic [3:0] planes_after;
    logic [3:0] worst_length;
    logic [4:0] pick_peak;
    logic [4:0] pick_length;
    logic [CONTEXT_BITS-1:0] pick_position;
    logic [6:0] first_in_flight;
    logic [CONTEXT_BITS-1:0] accept_context;
    logic [CONTEXT_BITS-1:0] accept_position;
    logic [CONTEXT_BITS-1:0] first_context;
    logic [4:0] accept_peak;
    logic [4:0] accept_length;
    logic accept_first;
    logic accept_fits;
    logic pass_arrives;
    logic pass_accept;
    logic squash_active;

    // Most entries that a pass over a polygon of this length can hold at once
    function automatic logic [4:0] pass_peak(input logic [3:0] length);
      case (length)
        4'd0, 4'd1, 4'd2, 4'd3: return 5'd5;
        4'd4: return 5'd6;
        4'd5: return 5'd8;
        4'd6: return 5'd9;
        4'd7: return 5'd10;
        4'd8: return 5'd12;
        4'd9: return 5'd13;
        4'd10: return 5'd14;
        4'd11: return 5'd16;
        default: return 5'd17;
      endcase
    endfunction

    // Count the planes left after the running pass
    always_comb begin
      planes_after = 4'd0;
      for (int p = 0; p < 10; p++) begin
        planes_after = planes_after + {3'd0, mask_after[p]};
      end
    end

    // A polygon gains at most one vertex a pass, so its length and the planes left add to 13 at
    // most, and the longest pass to come starts from at most 12 vertices
    assign worst_length = count_after + planes_after - 4'd1;

    // Keep what each context may hold before its next update, and the most it can hold from now on
    always_ff @(posedge clk) begin
      if (core_reset) begin
        for (int i = 0; i < CONTEXTS; i++) begin
          context_hold[i] <= 5'd0;
          context_worst[i] <= 5'd0;
        end
      end else begin
        if (admit) begin
          context_hold[tail_context] <= 5'd0;
          context_worst[tail_context] <= pending_need[4:0];
        end
        if (pass_accept) begin
          context_hold[accept_context] <= accept_peak;
        end
        if (pass_end) begin
          context_hold[pass_context] <= {1'b0, count_after};
          context_worst[pass_context] <= pass_final ? {1'b0, count_after} : pass_peak(worst_length);
        end
        if (fan_free) begin
          context_hold[head_context] <= context_hold[head_context] - 5'd1;
          context_worst[head_context] <= context_worst[head_context] - 5'd1;
        end
        if (fan_finish) begin
          context_hold[head_context] <= 5'd0;
          context_worst[head_context] <= 5'd0;
        end
      end
    end

    // Find the room left for each context: the entries less its worst and what the younger ones hold. The
    // sums over the younger contexts double their spans, in one step for each bit of a context number.
    always_ff @(posedge clk) begin
      logic [8:0] younger [CONTEXTS];
      logic [8:0] wider [CONTEXTS];
      logic [8:0] total;
      logic [CONTEXT_BITS-1:0] index;
      for (int d = 0; d < CONTEXTS; d++) begin
        younger[d] = 9'd0;
      end
      for (int d = 0; d < CONTEXTS - 1; d++) begin
        index = CONTEXT_BITS'(head_context + CONTEXT_BITS'(d + 1));
        younger[d] = context_valid[index] ? {4'd0, context_hold[index]} : 9'd0;
      end
      for (int span = 1; span < CONTEXTS; span = span * 2) begin
        for (int d = 0; d < CONTEXTS; d++) begin
          wider[d] = younger[d] + ((d + span < CONTEXTS) ? younger[d + span] : 9'd0);
        end
        younger = wider;
      end
      for (int d = 0; d < CONTEXTS; d++) begin
        index = CONTEXT_BITS'(head_context + CONTEXT_BITS'(d));
        total = younger[d] + {4'd0, context_worst[index]};
        margin[d] <= context_valid[index] ? ROOM_BITS'(9'(ENTRIES) - total) : ROOM_BITS'(ENTRIES);
      end
      margin_head <= head_context;
    end

    // Take the least room over the older contexts, by doubling spans so that the depth is one
    // comparison for each bit of a context number and not one for each context
    always_ff @(posedge clk) begin
      logic [ROOM_BITS-1:0] least [CONTEXTS];
      logic [ROOM_BITS-1:0] wider [CONTEXTS];
      least[0] = ROOM_BITS'(ENTRIES);
      for (int d = 1; d < CONTEXTS; d++) begin
        least[d] = margin[d - 1];
      end
      for (int span = 1; span < CONTEXTS; span = span * 2) begin
        for (int d = 0; d < CONTEXTS; d++) begin
          wider[d] = least[d];
          if ((d >= span) && (least[d - span] < least[d])) begin
            wider[d] = least[d - span];
          end
        end
        least = wider;
      end
      for (int d = 0; d < CONTEXTS; d++) begin
        allowance[d] <= least[d];
      end
      allowance_head <= margin_head;
    end

    // Start a pass when its growth fits the room as it stands. First passes reach the walker in
    // queue order, so a first pass also leaves room for those already started.
    always_ff @(posedge clk) begin
      if (core_reset) begin
        first_in_flight <= 7'd0;
      end else begin
        first_in_flight <= first_in_flight + ((start_pass && context_first[pick_context]) ? 7'd4 : 7'd0)
                           - ((pass_arrives && accept_first) ? 7'd4 : 7'd0);
      end
    end

    assign pick_length = {1'b0, context_length[pick_context]} & {5{!context_first[pick_context]}};
    assign pick_peak = context_first[pick_context] ? 5'd4 : pass_peak(context_length[pick_context]);
    assign pick_position = pick_context - allowance_head;
    assign pass_allowed = {2'b0, pick_peak} + (context_first[pick_context] ? first_in_flight : 7'd0)
                          <= ({2'b0, allowance[pick_position]} + {2'b0, pick_length});

    // Take the entries when the pass's first vertex reaches the walker, and check the room
    // again there, since passes started since may have taken it. A pass that no longer fits is
    // dropped before it changes anything and starts again later. The room lags two cycles, and
    // first vertices reach the walker at least three cycles apart. First passes are taken in
    // queue order, so that the queue releases its entries in order.
    assign accept_context = delay_context[3];
    assign accept_first = delay_source_queue[3];
    assign accept_length = accept_first ? 5'd0 : {1'b0, context_length[accept_context]};
    assign accept_peak = accept_first ? 5'd4 : pass_peak(context_length[accept_context]);
    assign accept_position = accept_context - allowance_head;
    assign accept_fits = ({1'b0, accept_peak} <= ({1'b0, allowance[accept_position]} + {1'b0, accept_length}))
                         && (!accept_first || (accept_context == first_context));
    assign pass_arrives = engine_enable && delay_valid[3] && delay_first[3];
    assign pass_accept = pass_arrives && accept_fits;
    assign pass_reject = pass_arrives && !accept_fits;
    assign first_accept = pass_accept && accept_first;
    assign walker_squash = delay_valid[3] && (delay_first[3] ? !accept_fits : squash_active);

    always_ff @(posedge clk) begin
      if (core_reset) begin
        squash_active <= 1'b0;
        first_context <= '0;
      end else begin
        if (pass_arrives) begin
          squash_active <= !accept_fits;
        end
        if (first_accept) begin
          first_context <= first_context + 1'b1;
        end
      end
    end

    if (!OVERLAP) begin : gen_pending_none
      assign entry_pending = '0;
    end else if (BANKS == 1) begin : gen_pending_one
      // Mark cut entries until their lane result is written. A context may start its next pass
      // with one cut outstanding, and a fan readout may begin before its last cuts are written.
      // A read of a marked entry waits, and the fan readout takes the vertex as it is written.
      always_ff @(posedge clk) begin
        if (core_reset) begin
          entry_pending <= '0;
        end else begin
          if (cut) begin
            entry_pending[cut_entry] <= 1'b1;
          end
          if (keep_hold_set) begin
            entry_pending[keep_entry] <= 1'b1;
          end
          if (lane_write || keep_hold_write) begin
            entry_pending[buffer_write_address] <= 1'b0;
          end
        end
      end
    end else begin : gen_pending_banks
      // A write to either bank clears the mark, since an entry that is written without one, a
      // kept queue vertex, is never marked
      always_ff @(posedge clk) begin
        if (core_reset) begin
          entry_pending <= '0;
        end else begin
          if (cut) begin
            entry_pending[cut_entry] <= 1'b1;
          end
          if (keep_hold_set) begin
            entry_pending[keep_entry] <= 1'b1;
          end
          if (buffer_write_enable) begin
            entry_pending[{1'b0, buffer_write_address}] <= 1'b0;
          end
          if (bank1_write_enable) begin
            entry_pending[{1'b1, bank1_write_address}] <= 1'b0;
          end
        end
      end
    end

    assign early_start = OVERLAP;
    assign issue_wait = issue_active && !issue_source_queue
                        && entry_pending[context_list[issue_context][issue_select][list_index(issue_index)]];
  end

  assign clipper_idle = (clip_read_count == 7'd0) && (context_count == '0) && !pending_valid && !peek_waiting
                        && (fan_count == 2'd0) && !fx_valid;

`ifndef SYNTHESIS
  // Check the buffer rule's invariant: each context's worst need and the entries that the
  // younger ones may hold fit within the buffer
  logic rule_holds;

  always_comb begin
    logic [8:0] younger;
    logic [CONTEXT_BITS-1:0] index;
    rule_holds = 1'b1;
    younger = 9'd0;
    for (int d = CONTEXTS - 1; d >= 0; d--) begin
      index = CONTEXT_BITS'(head_context + CONTEXT_BITS'(d));
      rule_holds = rule_holds && !(context_valid[index] && (younger + {4'd0, gen_age_order.context_worst[index]} > 9'(ENTRIES)));
      younger = younger + (context_valid[index] ? {4'd0, gen_age_order.context_hold[index]} : 9'd0);
    end
  end

  // Check that every polygon position that is read lies inside the list, once a reset has set
  // the state that guards the reads
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && !core_reset) begin
      assert (!issue_now || (issue_index < 4'(LIST_LENGTH)))
        else $error("pac_clipper: issue position %0d past the end", issue_index);
      assert (!fan_free || (fan_index < 4'(LIST_LENGTH)))
        else $error("pac_clipper: fan position %0d past the end", fan_index);
      assert ($countones(entry_free) >= 32'(cut) + 32'(keep_write))
        else $error("pac_clipper: buffer entry allocated with none free");
      assert (!fan_finish || (context_outstanding[head_context] == {3'd0, lane_write && (lane_write_context == head_context)}
                                                                  + {3'd0, bank1_lane_write && (bank1_lane_write_context == head_context)}))
        else $error("pac_clipper: fan finished with a cut outstanding");
      assert (!lane_write || !entry_free[buffer_write_address])
        else $error("pac_clipper: lane result written to a free entry");
      assert (!bank1_lane_write || !entry_free[ENTRIES - 32 + 32'(bank1_write_address)])
        else $error("pac_clipper: lane result written to a free entry of the second bank");
      assert (rule_holds)
        else $error("pac_clipper: a context's worst need no longer fits beside the younger ones");
    end
  end
`endif

endmodule
