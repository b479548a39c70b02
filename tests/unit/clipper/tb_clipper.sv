// Clipper unit testbench

module tb_clipper;
  import pac_pkg::*;

  logic clk = 0;
  always #5 clk = ~clk;

  logic core_reset;
  logic clip_write_valid;
  logic clip_write_ready;
  logic [319:0] clip_write_data;
  logic [6:0] clip_read_count;
  logic [5:0] clip_read_head;
  logic clip_read_enable;
  logic [5:0] clip_read_address;
  logic [319:0] clip_read_data;
  logic clip_read_release;
  logic fan_valid;
  logic fan_ready;
  logic [223:0] fan_data;
  logic fan_last;
  logic fan_empty;
  logic clipper_idle;
  logic config_depth_zero_one;
  logic [31:0] config_guard_x;
  logic [31:0] config_guard_y;

  pac_clip_queue u_clip_queue (.*);

  // Polygon buffer banks, set by the build
`ifdef PAC_BANKS
  localparam int BANKS = `PAC_BANKS;
`else
  localparam int BANKS = 1;
`endif

  pac_clipper #(.BANKS(BANKS)) u_clipper (
    .clk                   (clk),
    .core_reset            (core_reset),
    .scan_en               (1'b0),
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

  logic [319:0] entries [$];
  int triangles;
  int stall_percent;
  int group_size;
  int group_gap;
  int output_file;
  int release_file;
  longint cycle;
  int fans_seen;

  // Load the cases
  initial begin
    int handle;
    logic [319:0] value;
    int depth;
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 0;
    end
    if (!$value$plusargs("group=%d", group_size)) begin
      group_size = 0;
    end
    if (!$value$plusargs("gap=%d", group_gap)) begin
      group_gap = 0;
    end
    handle = $fopen("config.txt", "r");
    if (handle == 0) begin
      $error("cannot open config.txt");
      $finish;
    end
    void'($fscanf(handle, "%d %h %h %d", depth, config_guard_x, config_guard_y, triangles));
    config_depth_zero_one = depth[0];
    $fclose(handle);
    handle = $fopen("entries.hex", "r");
    while ($fscanf(handle, "%h\n", value) == 1) begin
      entries.push_back(value);
    end
    $fclose(handle);
    $display("tb_clipper: %0d triangles, stall %0d%%", triangles, stall_percent);
    output_file = $fopen("fans.txt", "w");
    release_file = $fopen("releases.txt", "w");
    $display("tb_clipper: LANES %0d, %0d contexts, %0d buffer banks", LANES, u_clipper.CONTEXTS, BANKS);
  end

  // Count cycles
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Write triangles like the classifier, three entries in consecutive cycles
  initial begin
    int next;
    int gapped_at;
    cycle = 0;
    gapped_at = -1;
    next = 0;
    core_reset = 1;
    clip_write_valid = 0;
    clip_write_data = '0;
    repeat (5) @(posedge clk);
    #1 core_reset = 0;
    while (next < entries.size()) begin
      @(negedge clk);
      // Leave the clipper idle between groups of triangles, when asked
      if ((group_size != 0) && (next != 0) && (next % (3 * group_size) == 0) && (next != gapped_at)) begin
        repeat (group_gap) @(negedge clk);
        gapped_at = next;
      end
      if (clip_write_ready && ($urandom_range(0, 99) >= stall_percent)) begin
        for (int k = 0; k < 3; k++) begin
          clip_write_valid = 1;
          clip_write_data = entries[next];
          next++;
          @(negedge clk);
        end
        clip_write_valid = 0;
        clip_write_data = 'x;
      end
    end
  end

  // Take fans, with random back-pressure
  initial begin
    fans_seen = 0;
    fan_ready = 0;
    forever begin
      @(negedge clk);
      fan_ready = ($urandom_range(0, 99) >= stall_percent);
    end
  end

  // Note the cycle in which each triangle's first pass releases its queue entries
  always @(posedge clk) begin
    if (!core_reset && clip_read_release) begin
      $fwrite(release_file, "%0d\n", cycle);
    end
  end

  always @(posedge clk) begin
    if (!core_reset && fan_valid && fan_ready) begin
      $fwrite(output_file, "%0d %056h %0d %0d\n", cycle, fan_data, fan_last, fan_empty);
      if (fan_last) begin
        fans_seen <= fans_seen + 1;
        if ((fans_seen + 1) % 200 == 0) begin
          $display("tb_clipper: %0d fans at cycle %0d", fans_seen + 1, cycle);
        end
      end
    end
  end


  // Count where the lane cycles go, over the span of fan output
  longint probe_cycles;
  longint probe_accepts;
  longint probe_lane_starved;
  longint probe_lane_stalled;
  longint probe_cut_empty;
  longint probe_engine_stopped;
  longint probe_engine_idle;
  longint probe_no_ready_context;
  longint probe_pending_blocked;
  longint probe_blocked_contexts;
  longint probe_blocked_reserve;
  longint probe_no_pending;
  longint probe_fan_waiting;
  longint probe_fan_active;
  longint probe_pass_held;
  longint probe_issue_wait = 0;
  longint probe_reject = 0;
  longint probe_job_wait = 0;
  longint probe_fan_pending = 0;
  longint probe_fan_credit = 0;
  longint probe_fan_port = 0;
  longint probe_fan_held = 0;
  longint probe_used = 0;
  longint probe_reserved = 0;
  longint probe_started = 0;
  longint probe_finished = 0;
  longint probe_head_busy = 0;
  longint probe_head_lanes = 0;
  longint probe_head_unstarted = 0;
  longint probe_head_waiting = 0;
  int reserved_now;

  // Sum the entries that the buffer rule counts, where the rule counts them by context
  always_comb begin
    reserved_now = 0;
    for (int i = 0; i < u_clipper.CONTEXTS; i++) begin
      reserved_now += 32'(u_clipper.gen_age_order.context_hold[i]);
    end
  end
  logic probe_on;

  initial begin
    probe_on = 0;
    probe_cycles = 0;
    probe_accepts = 0;
    probe_lane_starved = 0;
    probe_lane_stalled = 0;
    probe_cut_empty = 0;
    probe_engine_stopped = 0;
    probe_engine_idle = 0;
    probe_no_ready_context = 0;
    probe_pending_blocked = 0;
    probe_blocked_contexts = 0;
    probe_blocked_reserve = 0;
    probe_no_pending = 0;
    probe_fan_waiting = 0;
    probe_fan_active = 0;
    probe_pass_held = 0;
  end

  always @(posedge clk) begin
    if (!core_reset && fan_valid && fan_ready && !fan_empty) begin
      probe_on <= 1;
    end
    if (probe_on && fans_seen < triangles) begin
      probe_cycles <= probe_cycles + 1;
      probe_accepts <= probe_accepts + lane_starts;
      probe_job_wait <= probe_job_wait + lane_waiting;
      probe_lane_starved <= probe_lane_starved + lane_starved;
      probe_lane_stalled <= probe_lane_stalled + $countones(u_clipper.lane_result_valid & ~u_clipper.lane_result_grant);
      probe_cut_empty <= probe_cut_empty + (u_clipper.keep_candidate && (|u_clipper.lane_result_valid));
      probe_engine_stopped <= probe_engine_stopped + !u_clipper.engine_enable;
      probe_engine_idle <= probe_engine_idle + (!u_clipper.issue_active);
      probe_no_ready_context <= probe_no_ready_context + (!u_clipper.issue_active && !u_clipper.pick_valid);
      probe_pending_blocked <= probe_pending_blocked + (u_clipper.pending_valid && !u_clipper.admit);
      probe_blocked_contexts <= probe_blocked_contexts + (u_clipper.pending_valid && (32'(u_clipper.context_count) == u_clipper.CONTEXTS));
      probe_blocked_reserve <= probe_blocked_reserve + (u_clipper.pending_valid && (32'(u_clipper.context_count) != u_clipper.CONTEXTS) && !u_clipper.admit);
      probe_no_pending <= probe_no_pending + !u_clipper.pending_valid;
      probe_fan_active <= probe_fan_active + u_clipper.fan_active;
      probe_used <= probe_used + u_clipper.ENTRIES - $countones(u_clipper.entry_free);
      probe_reserved <= probe_reserved + reserved_now;
      probe_started <= probe_started + $countones(u_clipper.context_valid & ~u_clipper.context_first);
      probe_finished <= probe_finished + $countones(u_clipper.context_valid & u_clipper.context_done);
      if (!u_clipper.fan_active && u_clipper.context_valid[u_clipper.head_context]) begin
        if (u_clipper.context_busy[u_clipper.head_context]) begin
          probe_head_busy <= probe_head_busy + 1;
        end else if (u_clipper.context_outstanding[u_clipper.head_context] != 0) begin
          probe_head_lanes <= probe_head_lanes + 1;
        end else if (u_clipper.context_first[u_clipper.head_context]) begin
          probe_head_unstarted <= probe_head_unstarted + 1;
        end else begin
          probe_head_waiting <= probe_head_waiting + 1;
        end
      end
      probe_issue_wait <= probe_issue_wait + (u_clipper.issue_active && u_clipper.issue_wait);
      probe_reject <= probe_reject + u_clipper.pass_reject;
      if (u_clipper.fan_active && !u_clipper.fan_read && !u_clipper.fan_is_empty && (u_clipper.fan_index < u_clipper.fan_length)) begin
        if (u_clipper.entry_pending[u_clipper.fan_read_entry]) begin
          probe_fan_pending <= probe_fan_pending + 1;
        end else if (!u_clipper.fan_credit) begin
          probe_fan_credit <= probe_fan_credit + 1;
        end else if (u_clipper.issue_buffer) begin
          probe_fan_port <= probe_fan_port + 1;
        end else begin
          probe_fan_held <= probe_fan_held + 1;
        end
      end
      probe_pass_held <= probe_pass_held + (u_clipper.engine_enable && u_clipper.pick_valid
                                            && (!u_clipper.issue_active || u_clipper.issue_final) && !u_clipper.pass_allowed);
      probe_fan_waiting <= probe_fan_waiting + (!u_clipper.fan_active && u_clipper.context_valid[u_clipper.head_context]);
    end
  end

  // Sum lane starts and cycles where a lane could start but has no job
  int lane_starts;
  int lane_starved;
  int lane_waiting;
  int lane_waiting_count [LANES];
  logic [LANES-1:0] lane_start_bits;
  logic [LANES-1:0] lane_starved_bits;

  for (genvar i = 0; i < LANES; i++) begin : gen_probe
    assign lane_start_bits[i] = u_clipper.gen_lane[i].u_lane.start;
    assign lane_waiting_count[i] = 32'(u_clipper.gen_lane[i].u_lane.waiting);
    assign lane_starved_bits[i] = u_clipper.gen_lane[i].u_lane.lane_enable && (u_clipper.gen_lane[i].u_lane.spacing == 0)
                                  && (u_clipper.gen_lane[i].u_lane.waiting == 0);
  end

  assign lane_starts = $countones(lane_start_bits);

  always_comb begin
    lane_waiting = 0;
    for (int i = 0; i < LANES; i++) begin
      lane_waiting += lane_waiting_count[i];
    end
  end
  assign lane_starved = $countones(lane_starved_bits);

  final begin
    $display("tb_clipper: probe over %0d cycles: lane starts %0d, lane free without a job %0d, lane stopped at write port %0d",
             probe_cycles, probe_accepts, probe_lane_starved, probe_lane_stalled);
    $display("tb_clipper: probe engine stopped for the write port %0d, engine stopped %0d, engine not issuing %0d, of which no context ready %0d",
             probe_cut_empty, probe_engine_stopped, probe_engine_idle, probe_no_ready_context);
    $display("tb_clipper: probe admission blocked %0d (contexts full %0d, reservation %0d), nothing pending %0d",
             probe_pending_blocked, probe_blocked_contexts, probe_blocked_reserve, probe_no_pending);
    $display("tb_clipper: probe fan reading %0d, oldest context not finished %0d, pass held by the buffer rule %0d",
             probe_fan_active, probe_fan_waiting, probe_pass_held);
    $display("tb_clipper: probe mean wait of a cut job in its lane %0.2f cycles", real'(probe_job_wait) / real'(probe_accepts));
    $display("tb_clipper: probe reads waiting for a lane result %0d, passes dropped at the walker %0d",
             probe_issue_wait, probe_reject);
    $display("tb_clipper: probe fan read waiting for a lane result %0d, for the fan queue %0d, for the read port %0d, for the engine %0d",
             probe_fan_pending, probe_fan_credit, probe_fan_port, probe_fan_held);
    $display("tb_clipper: probe oldest context in a pass %0d, waiting for lanes %0d, not started %0d, ready %0d",
             probe_head_busy, probe_head_lanes, probe_head_unstarted, probe_head_waiting);
    $display("tb_clipper: probe mean contexts started %0.2f, of them finished %0.2f",
             real'(probe_started) / real'(probe_cycles), real'(probe_finished) / real'(probe_cycles));
    $display("tb_clipper: probe mean buffer entries in use %0.2f, counted by the buffer rule %0.2f",
             real'(probe_used) / real'(probe_cycles), real'(probe_reserved) / real'(probe_cycles));
  end

  // Finish once every fan is out and the clipper is idle
  initial begin
    wait (triangles > 0);
    fork
      begin
        wait (fans_seen == triangles);
        repeat (20) @(posedge clk);
        if (!clipper_idle) begin
          $display("tb_clipper: ERROR clipper not idle after the last fan");
          $fwrite(output_file, "0 0 0 0\n");
        end
        if (fan_valid) begin
          $display("tb_clipper: ERROR extra fan beat");
          $fwrite(output_file, "0 0 1 1\n");
        end
      end
      begin
        repeat (200 * triangles + 2000) @(posedge clk);
        $display("tb_clipper: ERROR timeout with %0d of %0d fans", fans_seen, triangles);
      end
    join_any
    $fclose(output_file);
    $fclose(release_file);
    $display("tb_clipper: done at cycle %0d", cycle);
    $finish;
  end

endmodule
