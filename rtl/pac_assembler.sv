// Primitive assembler

module pac_assembler
  import pac_pkg::*;
(
  input  logic                      clk,
  input  logic                      core_reset,
  input  logic                      scan_en,
  input  logic                      config_apply,

  // Slot port
  input  logic                      slot_word_valid,
  output logic                      slot_word_ready,
  input  logic [SLOT_WORD_BITS-1:0] slot_word_data,

  // Slot scoreboard, read by the intake
  output logic [SLOTS-1:0]          scoreboard_valid,

  // Cache write from the intake
  input  logic                      cache_write_enable,
  input  logic [SLOT_BITS-1:0]      cache_write_slot,
  input  logic [319:0]              cache_write_data,

  // Cache read
  output logic                      cache_read_enable,
  output logic [SLOT_BITS-1:0]      cache_read_slot,
  input  logic [319:0]              cache_read_data,

  // Triangle to the classifier, vertices in stream order
  output logic                      triangle_valid,
  input  logic                      triangle_ready,
  output logic [295:0]              triangle_vertex0,
  output logic [295:0]              triangle_vertex1,
  output logic [295:0]              triangle_vertex2,
  output logic [2:0]                triangle_stale,
  output logic [1:0]                triangle_topology,
  output logic                      triangle_first,
  output logic                      triangle_odd,

  output logic                      event_triangle,
  output logic                      assembler_idle
);

  // Pending word
  logic pending_valid;
  logic [SLOT_BITS-1:0] pending_slot;
  logic pending_release;
  logic pending_restart;
  logic [1:0] pending_topology;

  // Fetched vertex
  logic fetched_valid;
  logic fetched_restart;
  logic [1:0] fetched_topology;
  logic fetched_stale;
  logic fetched_from_write;
  logic [295:0] forwarded_vertex;
  logic [295:0] fetched_vertex;

  // Retained vertices and primitive state
  logic [1:0] topology;
  logic [1:0] count;
  logic odd;
  logic first;
  logic [295:0] retained_vertex0;
  logic [295:0] retained_vertex1;
  logic retained_stale0;
  logic retained_stale1;

  // Slot scoreboard
  logic [SLOTS-1:0] scoreboard_stale;

  // Resolve the fetched vertex against the primitive state
  logic [1:0] current_topology;
  logic [1:0] current_count;
  logic current_odd;
  logic current_first;
  logic completes;
  logic consume;
  logic fetched_free;

  assign current_topology = fetched_restart ? fetched_topology : topology;
  assign current_count = fetched_restart ? 2'd0 : count;
  assign current_odd = fetched_restart ? 1'b0 : odd;
  assign current_first = fetched_restart ? 1'b1 : first;
  assign completes = fetched_valid && (current_count == 2'd2);
  assign consume = fetched_valid && (!completes || triangle_ready);
  assign fetched_free = !fetched_valid || consume;

  // Issue the pending word from the cache or from the cache write
  logic pending_cached;
  logic pending_forward;
  logic issue_read;
  logic issue_forward;
  logic issue;

  assign pending_cached = scoreboard_valid[pending_slot];
  assign pending_forward = cache_write_enable && (cache_write_slot == pending_slot);
  assign issue_read = pending_valid && fetched_free && pending_cached;
  assign issue_forward = pending_valid && fetched_free && !pending_cached && pending_forward;
  assign issue = issue_read || issue_forward;

  assign cache_read_enable = issue_read;
  assign cache_read_slot = pending_slot;

  // Take the next word
  logic take_word;
  logic word_restart;
  logic [1:0] word_topology;

  assign slot_word_ready = !pending_valid || issue;
  assign take_word = slot_word_valid && slot_word_ready;
  assign word_restart = slot_word_data[8];
  assign word_topology = (slot_word_data[10:9] == 2'd3) ? TOPOLOGY_LIST : slot_word_data[10:9];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pending_valid <= 1'b0;
    end else if (take_word) begin
      pending_valid <= 1'b1;
    end else if (issue) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_word) begin
      pending_slot <= slot_word_data[SLOT_BITS-1:0];
      pending_release <= slot_word_data[7];
      pending_restart <= word_restart;
      pending_topology <= word_topology;
    end
  end

  // Fetched stage
  always_ff @(posedge clk) begin
    if (core_reset) begin
      fetched_valid <= 1'b0;
    end else if (issue) begin
      fetched_valid <= 1'b1;
    end else if (consume) begin
      fetched_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      fetched_restart <= pending_restart;
      fetched_topology <= pending_topology;
      fetched_stale <= issue_read && scoreboard_stale[pending_slot];
      fetched_from_write <= issue_forward;
    end
  end

  // Forwarded vertex, held beside the cache's read data
  logic forward_clk;

  pac_clock_gate u_gate_forward (
    .clk         (clk),
    .enable      (issue_forward),
    .test_enable (scan_en),
    .force_on    (core_reset),
    .gated_clk   (forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    forwarded_vertex <= cache_write_data[295:0];
  end

  assign fetched_vertex = fetched_from_write ? forwarded_vertex : cache_read_data[295:0];

  // Retire the fetched vertex into the primitive
  always_ff @(posedge clk) begin
    if (core_reset) begin
      topology <= TOPOLOGY_LIST;
      count <= 2'd0;
      odd <= 1'b0;
      first <= 1'b1;
    end else if (consume) begin
      topology <= current_topology;
      if (current_count == 2'd2) begin
        count <= (current_topology == TOPOLOGY_LIST) ? 2'd0 : 2'd2;
        odd <= !current_odd;
        first <= 1'b0;
      end else begin
        count <= current_count + 2'd1;
        odd <= current_odd;
        first <= current_first;
      end
    end
  end

  // Shift the retained vertices
  logic load_vertex0;
  logic load_vertex1;
  logic shift_strip;

  assign shift_strip = (current_count == 2'd2) && (current_topology == TOPOLOGY_STRIP);
  assign load_vertex0 = consume && ((current_count == 2'd0) || shift_strip);
  assign load_vertex1 = consume && ((current_count == 2'd1) || ((current_count == 2'd2) && (current_topology != TOPOLOGY_LIST)));

  always_ff @(posedge clk) begin
    if (load_vertex0) begin
      retained_vertex0 <= shift_strip ? retained_vertex1 : fetched_vertex;
    end
    if (load_vertex1) begin
      retained_vertex1 <= fetched_vertex;
    end
  end

  // Mark the retained vertices stale on a commit
  always_ff @(posedge clk) begin
    if (core_reset) begin
      retained_stale0 <= 1'b0;
      retained_stale1 <= 1'b0;
    end else begin
      if (config_apply) begin
        retained_stale0 <= 1'b1;
      end else if (load_vertex0) begin
        retained_stale0 <= shift_strip ? retained_stale1 : fetched_stale;
      end
      if (config_apply) begin
        retained_stale1 <= 1'b1;
      end else if (load_vertex1) begin
        retained_stale1 <= fetched_stale;
      end
    end
  end

  // Triangle
  assign triangle_valid = completes;
  assign triangle_vertex0 = retained_vertex0;
  assign triangle_vertex1 = retained_vertex1;
  assign triangle_vertex2 = fetched_vertex;
  assign triangle_stale = {fetched_stale, retained_stale1, retained_stale0};
  assign triangle_topology = current_topology;
  assign triangle_first = current_first;
  assign triangle_odd = current_odd;

  // Scoreboard: the release of a forwarded read wins over that cycle's write
  logic [SLOTS-1:0] slot_written;
  logic [SLOTS-1:0] slot_released;

  always_comb begin
    slot_written = '0;
    slot_released = '0;
    slot_written[cache_write_slot] = cache_write_enable;
    slot_released[pending_slot] = issue && pending_release;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      scoreboard_valid <= '0;
      scoreboard_stale <= '0;
    end else begin
      scoreboard_valid <= (scoreboard_valid | slot_written) & ~slot_released;
      scoreboard_stale <= (scoreboard_stale | (scoreboard_valid & {SLOTS{config_apply}})) & ~slot_written & ~slot_released;
    end
  end

  // Events
  always_ff @(posedge clk) begin
    if (core_reset) begin
      event_triangle <= 1'b0;
    end else begin
      event_triangle <= completes && triangle_ready;
    end
  end

  assign assembler_idle = !pending_valid && !fetched_valid;

endmodule
