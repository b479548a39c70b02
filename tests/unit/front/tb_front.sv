// Front-end testbench: ports, intake, vertex cache, assembler and classifier

module tb_front
  import pac_pkg::*;
;

  logic clk;
  logic core_reset;
  logic scan_en;
  logic port_open;

  // Configuration as pac_regs would drive it
  logic [PLANES-1:0] config_plane_enable;
  logic config_depth_zero_one;
  logic [31:0] config_guard_x;
  logic [31:0] config_guard_y;
  logic config_apply;

  // Links
  logic vtx_valid;
  logic vtx_ready;
  logic [VERTEX_BITS-1:0] vtx_data;
  logic slot_valid;
  logic slot_ready;
  logic [SLOT_WORD_BITS-1:0] slot_data;

  // Between the units
  logic vertex_valid;
  logic vertex_ready;
  logic [VERTEX_BITS-1:0] vertex_data;
  pac_float_t vertex_w = '0;
  logic slot_word_valid;
  logic slot_word_ready;
  logic [SLOT_WORD_BITS-1:0] slot_word_data;
  logic [SLOTS-1:0] scoreboard_valid;
  logic cache_write_enable;
  logic [SLOT_BITS-1:0] cache_write_slot;
  logic [319:0] cache_write_data;
  logic cache_read_enable;
  logic [SLOT_BITS-1:0] cache_read_slot;
  logic [319:0] cache_read_data;
  logic triangle_valid;
  logic triangle_ready;
  logic [295:0] triangle_vertex0;
  logic [295:0] triangle_vertex1;
  logic [295:0] triangle_vertex2;
  logic [2:0] triangle_stale;
  logic [1:0] triangle_topology;
  logic triangle_first;
  logic triangle_odd;
  logic reorder_write_valid;
  logic reorder_write_ready;
  logic [255:0] reorder_write_data;
  logic clip_write_valid;
  logic clip_write_ready;
  logic [319:0] clip_write_data;

  // Status
  logic vtx_port_idle;
  logic slot_port_idle;
  logic intake_idle;
  logic assembler_idle;
  logic classifier_idle;
  logic event_vertex;
  logic event_slot_word;
  logic event_triangle;
  logic event_malformed;
  logic event_accept;
  logic event_reject;
  logic event_nonfinite;
  logic event_clip;

  // Units under test
  pac_vtx_port u_vtx_port (.*);
  pac_slot_port u_slot_port (.*);
  pac_intake u_intake (.*);
  pac_assembler u_assembler (.*);
  pac_classifier u_classifier (.*);

  pac_vertex_cache u_vertex_cache (
    .clk          (clk),
    .write_enable (cache_write_enable),
    .write_slot   (cache_write_slot),
    .write_data   (cache_write_data),
    .read_enable  (cache_read_enable),
    .read_slot    (cache_read_slot),
    .read_data    (cache_read_data)
  );

  // Clock
  initial begin
    clk = 1'b0;
    forever #1 clk = !clk;
  end

  // Run settings
  string directory;
  int vertex_rate;
  int word_rate;
  int reorder_rate;
  int clip_rate;
  int commit_rate;
  int isolated;
  int max_cycles;
  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  // Program
  logic [VERTEX_BITS-1:0] vertices [$];
  int vertex_needs [$];
  logic [31:0] words [$];
  int word_needs [$];
  logic [10:0] config_controls [$];
  logic [31:0] config_guards_x [$];
  logic [31:0] config_guards_y [$];

  task automatic load_program();
    int handle;
    logic [VERTEX_BITS-1:0] bits;
    logic [31:0] word;
    logic [10:0] control;
    logic [31:0] guard_x;
    logic [31:0] guard_y;
    int need;
    handle = $fopen({directory, "/vertices.txt"}, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s/vertices.txt", directory);
    end
    while ($fscanf(handle, "%h %d\n", bits, need) == 2) begin
      vertices.push_back(bits);
      vertex_needs.push_back(need);
    end
    $fclose(handle);
    handle = $fopen({directory, "/words.txt"}, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s/words.txt", directory);
    end
    while ($fscanf(handle, "%h %d\n", word, need) == 2) begin
      words.push_back(word);
      word_needs.push_back(need);
    end
    $fclose(handle);
    handle = $fopen({directory, "/configs.txt"}, "r");
    if (handle != 0) begin
      while ($fscanf(handle, "%h %h %h\n", control, guard_x, guard_y) == 3) begin
        config_controls.push_back(control);
        config_guards_x.push_back(guard_x);
        config_guards_y.push_back(guard_y);
      end
      $fclose(handle);
    end
    $display("front: %0d vertices, %0d slot words, %0d commits", vertices.size(), words.size(), config_controls.size());
  endtask

  // Logs for the checker
  int log_handle;
  int cycle;
  int vertex_index;
  int word_index;
  int config_index;
  int vertices_before;
  int last_output_cycle;

  // Commit state
  typedef enum logic [1:0] { COMMIT_OPEN, COMMIT_DRAIN, COMMIT_APPLIED } commit_state_t;
  commit_state_t commit_state;
  logic front_idle;

  assign front_idle = vtx_port_idle && slot_port_idle && intake_idle && assembler_idle && classifier_idle;

  // Coverage of the slot hazards
  int cover_forward;
  int cover_forward_release;
  int cover_release_meets_entry;
  int cover_held_in_flight;
  int cover_held_cached;
  int cover_stale_triangle;
  int cover_commit_retained;
  int cover_retained_stale;
  int cover_reorder_stall;
  int errors;

  // Check that a stalled write holds
  logic reorder_stalled;
  logic [255:0] reorder_stalled_data;
  int clip_run;
  logic release_met_entry;

  always @(posedge clk) begin
    if (!core_reset) begin
      if (reorder_stalled) begin
        if (!reorder_write_valid || (reorder_write_data != reorder_stalled_data)) begin
          $error("cycle %0d: reorder write dropped or changed while stalled", cycle);
          errors++;
        end
      end
      reorder_stalled <= reorder_write_valid && !reorder_write_ready;
      reorder_stalled_data <= reorder_write_data;
      if (reorder_write_valid && !reorder_write_ready) begin
        cover_reorder_stall++;
      end

      // A clipped triangle is three writes in consecutive cycles, started with room
      if (clip_run > 0 && !clip_write_valid) begin
        $error("cycle %0d: clip queue write stopped after %0d entries", cycle, 3 - clip_run);
        errors++;
      end
      if (clip_run == 0 && clip_write_valid && !clip_write_ready) begin
        $error("cycle %0d: clip queue write started without room", cycle);
        errors++;
      end
      if (clip_write_valid) begin
        clip_run <= (clip_run == 0) ? 2 : clip_run - 1;
        $fdisplay(log_handle, "Q %0d %h", cycle, clip_write_data);
      end

      if (reorder_write_valid && reorder_write_ready) begin
        $fdisplay(log_handle, "R %0d %h", cycle, reorder_write_data);
        last_output_cycle <= cycle;
      end
      if (cache_write_enable) begin
        $fdisplay(log_handle, "M %0d %h %h", cycle, cache_write_slot, cache_write_data);
      end
      if (event_slot_word) begin
        $fdisplay(log_handle, "E slot_word");
      end
      if (event_vertex) begin
        $fdisplay(log_handle, "E vertex");
      end
      if (event_triangle) begin
        $fdisplay(log_handle, "E triangle");
      end
      if (event_malformed) begin
        $fdisplay(log_handle, "E malformed");
      end
      if (event_accept) begin
        $fdisplay(log_handle, "E accept");
      end
      if (event_reject) begin
        $fdisplay(log_handle, "E reject");
      end
      if (event_nonfinite) begin
        $fdisplay(log_handle, "E nonfinite");
      end
      if (event_clip) begin
        $fdisplay(log_handle, "E clip");
      end

      // Hazard coverage, read from inside the units
      if (u_assembler.issue_forward) begin
        cover_forward++;
        if (u_assembler.pending_release) begin
          cover_forward_release++;
        end
      end
      // A vertex that meets the release of its slot enters in the next cycle
      if (release_met_entry && !u_intake.enter) begin
        $error("cycle %0d: vertex held after the release of its slot", cycle);
        errors++;
      end
      release_met_entry <= 1'b0;
      if (u_assembler.issue && u_assembler.pending_release && vertex_valid
          && (u_intake.entry_slot == u_assembler.pending_slot) && u_intake.entry_slot_cached) begin
        cover_release_meets_entry++;
        release_met_entry <= 1'b1;
      end
      if (vertex_valid && u_intake.entry_slot_in_flight) begin
        cover_held_in_flight++;
      end
      if (vertex_valid && u_intake.entry_slot_cached) begin
        cover_held_cached++;
      end
      if (triangle_valid && triangle_ready && (|triangle_stale)) begin
        cover_stale_triangle++;
      end
      if (triangle_valid && triangle_ready && !triangle_stale[2] && (|triangle_stale[1:0])) begin
        cover_retained_stale++;
      end
      if (config_apply && (u_assembler.count != 2'd0)) begin
        cover_commit_retained++;
      end

      // Handshakes reach the log in cycle order, words ahead of vertices
      if (slot_valid && slot_ready) begin
        $fdisplay(log_handle, "W %0d %0d", cycle, word_index);
        word_index <= word_index + 1;
      end
      if (vtx_valid && vtx_ready) begin
        $fdisplay(log_handle, "V %0d %0d", cycle, vertex_index);
        vertex_index <= vertex_index + 1;
      end
      if (config_apply) begin
        if ((vtx_valid && vtx_ready) || (slot_valid && slot_ready)) begin
          $error("cycle %0d: handshake in the commit cycle", cycle);
          errors++;
        end
        $fdisplay(log_handle, "C %0d %0d", cycle, config_index);
      end
    end
  end

  // Drive the links and the commit between clock edges
  logic word_handshake;
  int word_presented;
  int vertex_presented;

  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (!core_reset) begin
      vertices_before = vertex_index;

      // Commit: close the links, drain, apply, reopen
      config_apply <= 1'b0;
      case (commit_state)
        COMMIT_OPEN: begin
          if ((config_index < config_controls.size()) && ((next_random() % 1000) < commit_rate)) begin
            port_open <= 1'b0;
            commit_state <= COMMIT_DRAIN;
          end
        end
        COMMIT_DRAIN: begin
          if (front_idle && !vtx_ready && !slot_ready) begin
            config_apply <= 1'b1;
            commit_state <= COMMIT_APPLIED;
          end
        end
        default: begin
          config_plane_enable <= config_controls[config_index][9:0];
          config_depth_zero_one <= config_controls[config_index][10];
          config_guard_x <= config_guards_x[config_index];
          config_guard_y <= config_guards_y[config_index];
          port_open <= 1'b1;
          commit_state <= COMMIT_OPEN;
          config_index <= config_index + 1;
        end
      endcase

      // Drop valid after a handshake
      if (slot_valid && (word_presented < word_index)) begin
        slot_valid = 1'b0;
      end
      if (vtx_valid && (vertex_presented < vertex_index)) begin
        vtx_valid = 1'b0;
      end

      // Present a slot word once its vertices are in
      if (!slot_valid) begin
        if ((word_index < words.size()) && (vertices_before >= word_needs[word_index]) && chance(word_rate)) begin
          slot_valid = 1'b1;
          slot_data = words[word_index];
          word_presented = word_index;
        end
      end
      word_handshake = slot_valid && slot_ready;

      // Present a vertex once the words before it are sent, this cycle's included
      if (!vtx_valid) begin
        if ((vertex_index < vertices.size()) && ((word_index + 32'(word_handshake)) >= vertex_needs[vertex_index])
            && chance(vertex_rate)
            && (isolated == 0 || (vertex_index % 3 != 0) || (front_idle && cycle - last_output_cycle > 12))) begin
          vtx_valid = 1'b1;
          vtx_data = vertices[vertex_index];
          vertex_presented = vertex_index;
        end
      end

      // Queue readiness, independent of the writes
      reorder_write_ready <= chance(reorder_rate);
      clip_write_ready <= chance(clip_rate);
    end
  end

  initial begin
    int unsigned seed;
    if (!$value$plusargs("dir=%s", directory)) begin
      directory = ".";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("vertex_rate=%d", vertex_rate)) begin
      vertex_rate = 100;
    end
    if (!$value$plusargs("word_rate=%d", word_rate)) begin
      word_rate = 100;
    end
    if (!$value$plusargs("reorder_rate=%d", reorder_rate)) begin
      reorder_rate = 100;
    end
    if (!$value$plusargs("clip_rate=%d", clip_rate)) begin
      clip_rate = 100;
    end
    if (!$value$plusargs("commit_rate=%d", commit_rate)) begin
      commit_rate = 0;
    end
    if (!$value$plusargs("isolated=%d", isolated)) begin
      isolated = 0;
    end
    if (!$value$plusargs("max_cycles=%d", max_cycles)) begin
      max_cycles = 200000;
    end
    random_state = seed * 2654435761 + 1;
    load_program();
    log_handle = $fopen({directory, "/log.txt"}, "w");

    // Reset values of the configuration
    config_plane_enable = 10'h03f;
    config_depth_zero_one = 1'b0;
    config_guard_x = 32'h4080_0000;
    config_guard_y = 32'h4080_0000;
    config_apply = 1'b0;
    scan_en = 1'b0;
    port_open = 1'b0;
    vtx_valid = 1'b0;
    slot_valid = 1'b0;
    vtx_data = '0;
    slot_data = '0;
    reorder_write_ready = 1'b0;
    clip_write_ready = 1'b0;
    commit_state = COMMIT_OPEN;
    cycle = 0;
    vertex_index = 0;
    word_index = 0;
    config_index = 0;
    last_output_cycle = 0;
    reorder_stalled = 1'b0;
    release_met_entry = 1'b0;
    clip_run = 0;
    errors = 0;

    // Core reset, then open the links
    core_reset = 1'b1;
    repeat (8) @(posedge clk);
    @(negedge clk);
    core_reset = 1'b0;
    port_open = 1'b1;

    // Run until every item is in and the front end is empty
    while (cycle < max_cycles) begin
      @(posedge clk);
      if (vertex_index == vertices.size() && word_index == words.size() && front_idle
          && commit_state == COMMIT_OPEN && !reorder_stalled && clip_run == 0) begin
        break;
      end
      if (cycle % 20000 == 0) begin
        $display("front: cycle %0d, %0d of %0d words sent", cycle, word_index, words.size());
      end
    end
    repeat (4) @(posedge clk);
    if (cycle >= max_cycles) begin
      $error("front: stopped at %0d cycles with %0d of %0d words sent", cycle, word_index, words.size());
      errors++;
    end
    $fdisplay(log_handle, "X cycles %0d", cycle);
    $fdisplay(log_handle, "X cover_forward %0d", cover_forward);
    $fdisplay(log_handle, "X cover_forward_release %0d", cover_forward_release);
    $fdisplay(log_handle, "X cover_release_meets_entry %0d", cover_release_meets_entry);
    $fdisplay(log_handle, "X cover_held_in_flight %0d", cover_held_in_flight);
    $fdisplay(log_handle, "X cover_held_cached %0d", cover_held_cached);
    $fdisplay(log_handle, "X cover_stale_triangle %0d", cover_stale_triangle);
    $fdisplay(log_handle, "X cover_reorder_stall %0d", cover_reorder_stall);
    $fdisplay(log_handle, "X cover_commit_retained %0d", cover_commit_retained);
    $fdisplay(log_handle, "X cover_retained_stale %0d", cover_retained_stale);
    $fdisplay(log_handle, "X errors %0d", errors);
    $fclose(log_handle);
    $display("front: simulation done after %0d cycles, %0d testbench errors", cycle, errors);
    $finish;
  end

endmodule
