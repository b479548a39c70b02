// Paikauhale-PAC top-level testbench

`timescale 1ns/1ps

module pac_tb;
  import pac_pkg::*;
  import pac_tb_pkg::*;

  // Run settings
  string test_name = "workload";
  string case_folder = "tests/cases";
  logic [31:0] seed = 32'd1;
  real clk_period = 1.176;
  real ring_period = 5.0;
  real clk_origin = 0.0;
  real ring_origin = 0.0;

  // Clocks, resets and ports
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [RING_BITS-1:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [RING_BITS-1:0] ring_out_data;
  logic vtx_valid = 1'b0;
  logic vtx_ready;
  logic [VERTEX_BITS-1:0] vtx_data = '0;
  logic slot_valid = 1'b0;
  logic slot_ready;
  logic [SLOT_WORD_BITS-1:0] slot_data = '0;
  logic setup_valid;
  logic setup_ready = 1'b0;
  logic [OUTPUT_BITS-1:0] setup_data;
  logic [ATTR_BITS-1:0] attr_in_data;
  logic [ATTR_BITS-1:0] attr_out_data;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  // Design under test, or its two-lane derivative
`ifdef PAC_TB_PAC2
  pac2 dut (
`else
  pac dut (
`endif
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .vtx_valid(vtx_valid),
    .vtx_ready(vtx_ready),
    .vtx_data(vtx_data),
    .slot_valid(slot_valid),
    .slot_ready(slot_ready),
    .slot_data(slot_data),
    .setup_valid(setup_valid),
    .setup_ready(setup_ready),
    .setup_data(setup_data),
    .attr_in_data(attr_in_data),
    .attr_out_data(attr_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Pass-through checker
  int attr_errors;
  int attr_checked;

  pac_tb_attr_check attr_check (
    .clk(clk),
    .seed(seed),
    .attr_in_data(attr_in_data),
    .attr_out_data(attr_out_data),
    .errors(attr_errors),
    .checked(attr_checked)
  );

  // Reset windows
  logic core_closed;
  logic core_interior;
  logic core_busy;
  logic core_first_open;
  logic core_settled;
  logic ring_closed;
  logic ring_interior;
  logic ring_busy;
  logic ring_first_open;
  logic ring_settled;

  pac_tb_reset_window core_window (
    .clock(clk),
    .reset_n(rst_n),
    .closed(core_closed),
    .interior(core_interior),
    .busy(core_busy),
    .first_open(core_first_open),
    .settled(core_settled)
  );

  pac_tb_reset_window ring_window (
    .clock(ring_clk),
    .reset_n(ring_rst_n),
    .closed(ring_closed),
    .interior(ring_interior),
    .busy(ring_busy),
    .first_open(ring_first_open),
    .settled(ring_settled)
  );

  // Generated case
  logic [31:0] header [HEADER_WORDS];
  logic [319:0] vertex_memory [VERTEX_LIMIT];
  logic [63:0] word_memory [WORD_LIMIT];
  logic [OUTPUT_BITS-1:0] output_memory [OUTPUT_LIMIT];
  logic [EVENT_BITS-1:0] event_memory [EVENT_LIMIT];
  logic [32*COUNTERS-1:0] counter_memory [CHECK_LIMIT];
  int vertex_total;
  int word_total;
  int output_total;
  int event_total;
  int check_total;

  // Observations
  int output_cycle [OUTPUT_LIMIT];
  logic [127:0] output_position [OUTPUT_LIMIT];
  int word_cycle [WORD_LIMIT];

  // Error count and report
  int errors = 0;
  int output_mismatches = 0;
  int first_mismatch = -1;

  // Print errors in Verilator, which stops at the first $error, so that the run reaches its summary
  task automatic report(input string message);
    errors = errors + 1;
    if (errors <= 40) begin
`ifdef VERILATOR
      $display("ERROR [%0t] %s: %s", $time, test_name, message);
`else
      $error("[%0t] %s: %s", $time, test_name, message);
`endif
    end
  endtask

  // Clocks
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    clk_origin = clk_period / 2.0;
    ring_origin = 1.0 + 0.0379 * (seed % 97);
    fork
      begin
        #(clk_origin);
        forever begin
          clk = 1'b1;
          #(clk_period / 2.0);
          clk = 1'b0;
          #(clk_period / 2.0);
        end
      end
      begin
        #(ring_origin);
        forever begin
          ring_clk = 1'b1;
          #(ring_period / 2.0);
          ring_clk = 1'b0;
          #(ring_period / 2.0);
        end
      end
    join_none
  end

  // Edge counters
  int cycle = 0;
  int ring_cycle = 0;

  always @(posedge clk) begin
    cycle = cycle + 1;
  end

  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
  end

  // Distance to the nearest rising edge
  function automatic real edge_distance(input real t, input real origin, input real period);
    real phase;
    phase = (t - origin) / period;
    phase = phase - $floor(phase);
    if (phase > 0.5) begin
      phase = 1.0 - phase;
    end
    return phase * period;
  endfunction

  // Move a reset change off every rising clock edge, so that the reset window's edges are
  // unambiguous.
  function automatic real safe_time(input real t);
    real moved;
    moved = t;
    for (int i = 0; i < 200; i++) begin
      if (edge_distance(moved, clk_origin, clk_period) > 0.05
          && edge_distance(moved, ring_origin, ring_period) > 0.05) begin
        break;
      end
      moved = moved + 0.037;
    end
    return moved;
  endfunction

  // Core-side stimulus state
  logic [31:0] core_random = 32'h1;
  logic core_seeded = 1'b0;
  int vertex_index = 0;
  int word_index = 0;
  int output_index = 0;
  int vertex_limit = 0;
  int word_limit = 0;
  int output_end = 0;
  logic vertex_presented = 1'b0;
  logic word_presented = 1'b0;
  logic vertex_fire = 1'b0;
  logic word_fire = 1'b0;
  logic setup_fire = 1'b0;
  logic hold_setup = 1'b0;
  int hold_output = 32'h7FFF_FFFF;
  logic links_held = 1'b0;
  logic links_held_reported = 1'b0;
  logic setup_offered = 1'b0;
  logic [OUTPUT_BITS-1:0] setup_offered_data = '0;
  logic junk_mode = 1'b0;
  logic started = 1'b0;
  logic jump_pending = 1'b0;
  int jump_vertex = 0;
  int jump_word = 0;
  int jump_output = 0;
  int jump_vertex_limit = 0;
  int jump_word_limit = 0;
  int jump_output_end = 0;
  int ready_high_until = 0;
  int vertex_gap = 0;
  int slot_gap = 0;
  int setup_stall = 0;
  int setup_burst = 0;
  int stall_left = 0;
  int trickle_period = 0;
  int last_progress = 0;

  function automatic logic chance(input int percent);
    core_random = next_random(core_random);
    return (core_random % 100) < percent;
  endfunction

  function automatic logic [31:0] core_word();
    core_random = next_random(core_random);
    return core_random;
  endfunction

  // Output vertex field report
  function automatic string describe(input logic [OUTPUT_BITS-1:0] value);
    return $sformatf("x %h y %h z %h w %h b1 %h b2 %h handle %h code %0d clipped %0d cut %0d edge %0d stale %0d",
                     value[31:0], value[63:32], value[95:64], value[127:96], value[159:128],
                     value[191:160], value[216:192], value[219:217], value[220], value[221],
                     value[222], value[223]);
  endfunction

  // Compare with the model
  task automatic take_output(input logic [OUTPUT_BITS-1:0] value);
    logic [OUTPUT_BITS-1:0] expected;
    if (output_index >= output_end) begin
      report($sformatf("unexpected output vertex after %0d expected: %s", output_end, describe(value)));
      return;
    end
    expected = output_memory[output_index];
    if (value !== expected) begin
      output_mismatches = output_mismatches + 1;
      if (first_mismatch < 0) begin
        first_mismatch = output_index;
      end
      report($sformatf("output %0d mismatch\n  expected %s\n  actual   %s", output_index,
                       describe(expected), describe(value)));
    end
    output_cycle[output_index] = cycle + 1;
    output_position[output_index] = value[127:0];
    output_index = output_index + 1;
  endtask

  // Core-side drivers and checks
  always @(negedge clk) begin
    if (!core_seeded) begin
      core_random = seed * 32'd2654435761 + 32'd1;
      core_seeded = 1'b1;
    end
    scan_in = core_word()[SCAN_CHAINS-1:0];

    // Ports closed inside the reset window
    if (core_closed) begin
      if (vtx_ready !== 1'b0 || slot_ready !== 1'b0 || setup_valid !== 1'b0) begin
        report($sformatf("port open during core reset: vtx_ready %b slot_ready %b setup_valid %b",
                         vtx_ready, slot_ready, setup_valid));
      end
    end else if (core_settled) begin
      if ($isunknown({vtx_ready, slot_ready, setup_valid})) begin
        report("unknown value on vtx_ready, slot_ready or setup_valid");
      end
    end

    // A vertex offered on the setup link stays offered, unchanged, until it is taken
    if (setup_offered && !core_busy && !junk_mode) begin
      if (setup_valid !== 1'b1 || setup_data !== setup_offered_data) begin
        report($sformatf("setup link withdrew or changed an offered vertex: setup_valid %b\n  offered %s\n  now     %s",
                         setup_valid, describe(setup_offered_data), describe(setup_data)));
      end
    end

    // Both input links stay closed while a commit waits for the unit to drain
    if (links_held && !links_held_reported && (vtx_ready !== 1'b0 || slot_ready !== 1'b0)) begin
      links_held_reported = 1'b1;
      report($sformatf("input link open while a commit waits for a vertex in the setup port: vtx_ready %b slot_ready %b",
                       vtx_ready, slot_ready));
    end

    // Jump to the next segment
    if (jump_pending && core_closed) begin
      vertex_index = jump_vertex;
      word_index = jump_word;
      output_index = jump_output;
      vertex_limit = jump_vertex_limit;
      word_limit = jump_word_limit;
      output_end = jump_output_end;
      vertex_presented = 1'b0;
      word_presented = 1'b0;
      jump_pending = 1'b0;
      junk_mode = 1'b0;
    end

    // Judge nothing before the first reset
    if (!started) begin
      vtx_valid = 1'b0;
      slot_valid = 1'b0;
      setup_ready = 1'b0;
    end else if (junk_mode) begin
      drive_junk();
    end else begin
      drive_setup();
      drive_word();
      drive_vertex();
    end
    setup_offered = started && setup_valid === 1'b1 && setup_ready !== 1'b1;
    setup_offered_data = setup_data;
  end

  task automatic drive_junk();
    vtx_valid = chance(60);
    for (int i = 0; i < VERTEX_BITS / 32; i++) begin
      vtx_data[32 * i +: 32] = core_word();
    end
    slot_valid = chance(60);
    slot_data = core_word();
    setup_ready = chance(50);
    vertex_fire = 1'b0;
    word_fire = 1'b0;
    setup_fire = 1'b0;
  endtask

  task automatic drive_setup();
    if (hold_setup || output_index >= hold_output) begin
      setup_ready = 1'b0;
    end else if (trickle_period > 0) begin
      setup_ready = (cycle % trickle_period) == 0;
    end else if (output_index < ready_high_until) begin
      setup_ready = 1'b1;
    end else if (stall_left > 0) begin
      setup_ready = 1'b0;
      stall_left = stall_left - 1;
    end else begin
      setup_ready = !chance(setup_stall);

      // Long stalls fill the reorder and clip queues and push back on both links
      if (setup_burst > 0 && (core_word() % 1000) < setup_burst) begin
        stall_left = 50 + int'(core_word() % 400);
      end
    end
    setup_fire = setup_valid === 1'b1 && setup_ready;
    if (setup_fire) begin
      last_progress = cycle;
      take_output(setup_data);
    end
  endtask

  // A word goes out only a cycle after the vertex it names was taken
  task automatic drive_word();
    logic [63:0] entry;
    if (!word_presented && word_index < word_limit) begin
      entry = word_memory[word_index];
      if (vertex_index >= int'(entry[62:32]) && (entry[63] || core_closed || !chance(slot_gap))) begin
        word_presented = 1'b1;
      end
    end
    if (word_presented) begin
      slot_valid = 1'b1;
      slot_data = word_memory[word_index][31:0];
    end else begin
      slot_valid = 1'b0;
      slot_data = core_word();
    end
    word_fire = word_presented && slot_ready === 1'b1;
    if (word_fire) begin
      word_cycle[word_index] = cycle + 1;
      word_index = word_index + 1;
      word_presented = 1'b0;
      last_progress = cycle;
    end
  endtask

  // A vertex may rewrite a slot in the cycle of the word that releases it
  task automatic drive_vertex();
    logic [319:0] entry;
    if (!vertex_presented && vertex_index < vertex_limit) begin
      entry = vertex_memory[vertex_index];
      if (word_index >= int'(entry[318:288]) && (entry[319] || core_closed || !chance(vertex_gap))) begin
        vertex_presented = 1'b1;
      end
    end
    if (vertex_presented) begin
      vtx_valid = 1'b1;
      vtx_data = vertex_memory[vertex_index][VERTEX_BITS-1:0];
    end else begin
      vtx_valid = 1'b0;
      for (int i = 0; i < VERTEX_BITS / 32; i++) begin
        vtx_data[32 * i +: 32] = core_word();
      end
    end
    vertex_fire = vertex_presented && vtx_ready === 1'b1;
    if (vertex_fire) begin
      vertex_index = vertex_index + 1;
      vertex_presented = 1'b0;
      last_progress = cycle;
    end
  endtask

  // Ring agent state
  localparam int RING_QUEUE = 64;
  logic [31:0] ring_random = 32'h1;
  logic ring_seeded = 1'b0;
  logic ring_probe = 1'b0;
  logic [RING_BITS-1:0] queue_packet [RING_QUEUE];
  int queue_delay [RING_QUEUE];
  int queue_id [RING_QUEUE];
  int queue_head = 0;
  int queue_tail = 0;
  int next_id = 1;
  int completed_id = 0;
  logic [31:0] response_data [RING_QUEUE];
  int sent_edge [RING_QUEUE];
  int idle_count = 0;
  int ring_checked = 0;
  int ring_traffic = 0;
  logic ring_unchecked = 1'b1;
  logic sequencer_ring_busy = 1'b0;
  logic [31:0] shadow [3];
  logic [31:0] count_mirror [COUNTERS];
  logic count_known = 1'b1;
  logic snapshot_valid_known = 1'b1;
  logic snapshot_valid = 1'b0;
  logic junk_ring = 1'b0;
  int snapshot_write_id = 0;
  logic snapshot_write_sent = 1'b0;

  // Expected ring output
  logic expect_valid = 1'b0;
  logic [RING_BITS-1:0] expect_data = '0;
  logic [RING_BITS-1:0] expect_mask = '0;
  int expect_id = 0;
  logic expect_id_read = 1'b0;
  int id_ring_checked = 0;

  function automatic logic [31:0] ring_word();
    ring_random = next_random(ring_random);
    return ring_random;
  endfunction

  function automatic logic [RING_BITS-1:0] packet(input logic [1:0] command, input logic [3:0] hops,
                                                   input logic [9:0] address, input logic [31:0] data);
    return {command, hops, address, data};
  endfunction

  // Predict the node's answer
  task automatic predict(input logic [RING_BITS-1:0] value);
    logic [1:0] command;
    logic [3:0] hops;
    logic [9:0] address;
    logic [31:0] data;
    command = value[47:46];
    hops = value[45:42];
    address = value[41:32];
    data = value[31:0];
    expect_valid = 1'b1;
    expect_mask = '1;
    expect_data = value;
    if ((command == RING_WRITE || command == RING_READ) && hops != 0) begin
      expect_data[45:42] = hops - 4'd1;
    end else if (command == RING_WRITE) begin
      expect_data = packet(RING_RESPONSE, 4'd0, address, data);
      if (address == ADDRESS_CONTROL) begin
        shadow[0] = data & CONTROL_MASK;
      end else if (address == ADDRESS_GUARD_X) begin
        shadow[1] = data;
      end else if (address == ADDRESS_GUARD_Y) begin
        shadow[2] = data;
      end else if (address == ADDRESS_SNAPSHOT) begin
        count_known = 1'b0;
        snapshot_valid_known = 1'b0;
      end
    end else if (command == RING_READ) begin
      expect_data = packet(RING_RESPONSE, 4'd0, address, 32'h0);
      if (address <= ADDRESS_GUARD_Y) begin
        expect_data[31:0] = shadow[address[1:0]];
      end else if (address == ADDRESS_COMMIT) begin
        expect_mask[1:0] = 2'b00;
      end else if (address == ADDRESS_SNAPSHOT) begin
        expect_mask[0] = 1'b0;
        if (snapshot_valid_known) begin
          expect_data[1] = snapshot_valid;
        end else begin
          expect_mask[1] = 1'b0;
        end
      end else if (address == ADDRESS_ID) begin
        expect_data[31:0] = EXPECTED_ID;
        expect_id_read = 1'b1;
      end else if (address >= ADDRESS_COUNT0 && address < ADDRESS_COUNT0 + 10'(COUNTERS)) begin
        if (count_known) begin
          expect_data[31:0] = count_mirror[4'(address - ADDRESS_COUNT0)];
        end else begin
          expect_mask[31:0] = '0;
        end
      end
    end
  endtask

  // Background ring packet
  function automatic logic [RING_BITS-1:0] background_packet();
    logic [31:0] pick;
    logic [9:0] address;
    pick = ring_word() % 100;
    if (pick < 20) begin
      return packet(RING_NOP, ring_word()[3:0], ring_word()[9:0], ring_word());
    end else if (pick < 30) begin
      return packet(RING_RESPONSE, ring_word()[3:0], ring_word()[9:0], ring_word());
    end else if (pick < 60) begin
      return packet(ring_word()[0] ? RING_WRITE : RING_READ, 4'd1 + 4'(ring_word() % 15),
                    ring_word()[9:0], ring_word());
    end else if (pick < 85) begin
      case (ring_word() % 7)
        0: address = ADDRESS_CONTROL;
        1: address = ADDRESS_GUARD_X;
        2: address = ADDRESS_GUARD_Y;
        3: address = ADDRESS_COMMIT;
        4: address = ADDRESS_SNAPSHOT;
        5: address = ADDRESS_ID;
        default: address = ADDRESS_ID + 10'd1 + 10'(ring_word() % 1018);
      endcase
      if (address >= ADDRESS_COUNT0 && address < ADDRESS_COUNT0 + 10'(COUNTERS) && !count_known) begin
        address = ADDRESS_GUARD_X;
      end
      return packet(RING_READ, 4'd0, address, ring_word());
    end else begin
      address = 10'h005 + 10'(ring_word() % 1019);
      if (!sequencer_ring_busy && ring_word()[0]) begin
        address = 10'(ring_word() % 3);
      end
      return packet(RING_WRITE, 4'd0, address, ring_word());
    end
  endfunction

  // Ring agent
  always @(negedge ring_clk) begin
    logic [RING_BITS-1:0] value;
    logic send;
    if (!ring_seeded) begin
      ring_random = seed * 32'd747796405 + 32'd2891336453;
      ring_seeded = 1'b1;
    end

    // Output of the last edge
    if (ring_closed && ring_out_valid !== 1'b0) begin
      report("ring_out_valid high during ring reset");
    end else if (ring_settled && $isunknown(ring_out_valid)) begin
      report("unknown value on ring_out_valid");
    end else if (!ring_unchecked && !ring_closed) begin
      ring_checked = ring_checked + 1;
      if (expect_valid) begin
        if (expect_id_read) begin
          id_ring_checked = id_ring_checked + 1;
        end
        if (ring_out_valid !== 1'b1) begin
          report($sformatf("ring packet lost: expected %h", expect_data));
        end else if ((ring_out_data & expect_mask) !== (expect_data & expect_mask)) begin
          report($sformatf("ring response %h, expected %h (mask %h)", ring_out_data, expect_data,
                           expect_mask));
        end
      end else if (ring_out_valid !== 1'b0) begin
        report($sformatf("unexpected ring packet %h", ring_out_data));
      end
    end
    if (expect_id != 0) begin
      response_data[expect_id % RING_QUEUE] = ring_out_data[31:0];
      completed_id = expect_id;
    end
    expect_valid = 1'b0;
    expect_id = 0;
    expect_id_read = 1'b0;

    // A ring reset clears the shadows, the snapshot and the transfer state
    if (ring_busy) begin
      ring_reset_mirror();
    end

    // Next packet
    send = 1'b0;
    value = {ring_word()[15:0], ring_word()};
    if (junk_ring) begin
      send = ring_word()[0];
      if (ring_word()[1]) begin
        value[45:42] = 4'd0;
      end
      value[41:36] = ring_word()[0] ? 6'd0 : value[41:36];
    end else if (ring_busy) begin
      if (ring_interior && ring_word()[0]) begin
        send = 1'b1;
        value = background_packet();
      end
    end else if (ring_first_open && ring_probe) begin
      send = 1'b1;
      value = packet(RING_READ, 4'd0, ADDRESS_CONTROL, 32'h0);
      ring_probe = 1'b0;
    end else if (queue_head != queue_tail && idle_count >= queue_delay[queue_head % RING_QUEUE]) begin
      send = 1'b1;
      value = queue_packet[queue_head % RING_QUEUE];
      expect_id = queue_id[queue_head % RING_QUEUE];
      sent_edge[expect_id % RING_QUEUE] = ring_cycle + 1;
      if (expect_id == snapshot_write_id) begin
        snapshot_write_sent = 1'b1;
      end
      queue_head = queue_head + 1;
      idle_count = 0;
    end else begin
      idle_count = idle_count + 1;
      if (queue_head == queue_tail && (ring_word() % 100) < ring_traffic) begin
        send = 1'b1;
        value = background_packet();
      end
    end
    ring_in_valid = send;
    ring_in_data = value;
    if (send && !ring_busy && !junk_ring) begin
      predict(value);
    end
    if (ring_first_open) begin
      ring_unchecked = junk_ring;
    end
  end

  // Queue a ring packet
  task automatic ring_queue(input logic [1:0] command, input logic [9:0] address, input logic [31:0] data,
                            input int delay, output int id);
    while (queue_tail - queue_head >= RING_QUEUE - 1) begin
      @(posedge ring_clk);
    end
    id = next_id;
    next_id = next_id + 1;
    queue_packet[queue_tail % RING_QUEUE] = packet(command, 4'd0, address, data);
    queue_delay[queue_tail % RING_QUEUE] = delay;
    queue_id[queue_tail % RING_QUEUE] = id;
    sent_edge[id % RING_QUEUE] = 0;
    queue_tail = queue_tail + 1;
  endtask

  task automatic ring_wait(input int id, output logic [31:0] data);
    int waited;
    waited = 0;
    while (completed_id < id) begin
      @(posedge ring_clk);
      waited = waited + 1;
      if (waited > 2000) begin
        report($sformatf("ring access %0d never answered", id));
        finish_run();
      end
    end
    data = response_data[id % RING_QUEUE];
  endtask

  task automatic ring_write(input logic [9:0] address, input logic [31:0] data);
    int id;
    logic [31:0] unused;
    ring_queue(RING_WRITE, address, data, 0, id);
    ring_wait(id, unused);
  endtask

  task automatic ring_read(input logic [9:0] address, output logic [31:0] data);
    int id;
    ring_queue(RING_READ, address, 32'h0, 0, id);
    ring_wait(id, data);
  endtask

  // Link transfers since the last core reset, indexed by event counter
  int link_count [COUNTERS];
  int write_taken_count [COUNTERS];
  int snapshot_done_count [COUNTERS];

  function automatic logic malformed(input logic [SLOT_WORD_BITS-1:0] word);
    return (|word[31:11]) || (word[8] && word[10:9] == 2'd3);
  endfunction

  // Count transfers at the ports, where valid and ready are high on a rising edge
  always @(posedge clk) begin
    if (!rst_n) begin
      foreach (link_count[i]) begin
        link_count[i] = 0;
      end
    end else begin
      if (slot_valid === 1'b1 && slot_ready === 1'b1) begin
        link_count[0] = link_count[0] + 1;
        if (malformed(slot_data)) begin
          link_count[8] = link_count[8] + 1;
        end
      end
      if (vtx_valid === 1'b1 && vtx_ready === 1'b1) begin
        link_count[1] = link_count[1] + 1;
      end
      if (setup_valid === 1'b1 && setup_ready === 1'b1) begin
        link_count[7] = link_count[7] + 1;
      end
    end
  end

  // Keep the transfers up to the ring edge that takes a snapshot write, before which no copy can
  // have been made
  always @(posedge ring_clk) begin
    if (snapshot_write_sent) begin
      write_taken_count = link_count;
      snapshot_write_sent = 1'b0;
    end
  end

  // Poll a status register
  task automatic wait_status_clear(input logic [9:0] address, input logic [31:0] busy_bits);
    logic [31:0] value;
    int polls;
    polls = 0;
    value = busy_bits;
    while ((value & busy_bits) != 0) begin
      ring_read(address, value);
      polls = polls + 1;
      if (polls > 400) begin
        report($sformatf("register %h stays busy: %h", address, value));
        finish_run();
      end
    end
  endtask

  // ID register fields
  int id_checked = 0;

  task automatic check_id(input logic [31:0] value, input string when);
    id_checked = id_checked + 1;
    if (value[31:16] !== EXPECTED_BLOCK_CODE) begin
      report($sformatf("ID %s reads %h: block code %h, expected %h", when, value, value[31:16],
                       EXPECTED_BLOCK_CODE));
    end
    if (value[15:8] !== EXPECTED_MAJOR_REVISION) begin
      report($sformatf("ID %s reads %h: major revision %h, expected %h", when, value, value[15:8],
                       EXPECTED_MAJOR_REVISION));
    end
    if (value[7:4] !== 4'h0) begin
      report($sformatf("ID %s reads %h: bits 7:4 are %h, expected 0", when, value, value[7:4]));
    end
    if (value[3:0] !== EXPECTED_METAL_REVISION) begin
      report($sformatf("ID %s reads %h: metal revision %0d, expected %0d", when, value, value[3:0],
                       EXPECTED_METAL_REVISION));
    end
  endtask

  task automatic read_id(input string when);
    logic [31:0] value;
    ring_read(ADDRESS_ID, value);
    check_id(value, when);
  endtask

  // Sequencer state
  int event_index = 0;
  int commit_offset = 0;
  int commit_slack = 0;
  int phase_kind [16];
  int phase_start [16];
  int phase_end [16];
  int phase_interpolated [16];
  int phase_count = 0;
  int latency_word [64];
  int latency_output [64];
  int latency_count = 0;
  int same_first [256];
  int same_second [256];
  int same_count = 0;
  int same_errors = 0;
  int check_count = 0;
  int reset_count = 0;

  function automatic int field(input int index, input int number);
    return int'(event_memory[index][32 * number +: 32]);
  endfunction

  function automatic logic stopping(input int index);
    int kind;
    kind = field(index, 0);
    if (kind == EVENT_RESET) begin
      return field(index, 5) != MID_TRAFFIC;
    end
    return kind == EVENT_COMMIT || kind == EVENT_CHECK || kind == EVENT_IDLE || kind == EVENT_RACE
           || kind == EVENT_PAIR || kind == EVENT_JUNK || kind == EVENT_HELD || kind == EVENT_FILL
           || kind == EVENT_CLIP_FILL || kind == EVENT_HELD_COUNTERS;
  endfunction

  function automatic logic clears_core(input int index);
    int kind;
    kind = field(index, 0);
    return kind == EVENT_JUNK || (kind == EVENT_RESET && field(index, 4) != RESET_RING)
           || (kind == EVENT_HELD_COUNTERS && field(index, 9) != 0);
  endfunction

  // Link limits and segment end
  task automatic find_limits(input int from, output int vertices, output int words, output int outputs);
    logic found;
    vertices = vertex_total;
    words = word_total;
    outputs = output_total;
    found = 1'b0;
    for (int i = from; i < event_total; i++) begin
      if (!found && stopping(i)) begin
        vertices = field(i, 1);
        words = field(i, 2);
        found = 1'b1;
      end
      if (!found && field(i, 0) == EVENT_RESET && field(i, 5) == MID_TRAFFIC) begin
        vertices = field(i, 10);
        words = field(i, 11);
        found = 1'b1;
      end
      if (clears_core(i)) begin
        outputs = field(i, 12);
        break;
      end
    end
  endtask

  task automatic set_limits(input int from);
    find_limits(from, vertex_limit, word_limit, output_end);
  endtask

  // Wait with a hang check
  task automatic wait_links(input int vertices, input int words, input int outputs, input string what);
    last_progress = cycle;
    while (vertex_index < vertices || word_index < words || output_index < outputs) begin
      @(posedge clk);
      if (live_period > 0 && cycle >= live_next) begin
        live_snapshot();
        live_next = cycle + live_period;
      end
      if (cycle - last_progress > 20000) begin
        report($sformatf("hang before %s: vertex %0d of %0d, word %0d of %0d, output %0d of %0d",
                         what, vertex_index, vertices, word_index, words, output_index, outputs));
        finish_run();
      end
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Commit at a stopped point
  task automatic commit_config(input logic [31:0] control, input logic [31:0] guard_x, input logic [31:0] guard_y);
    int id;
    logic [31:0] value;
    sequencer_ring_busy = 1'b1;
    ring_queue(RING_WRITE, ADDRESS_CONTROL, control, 0, id);
    ring_queue(RING_WRITE, ADDRESS_GUARD_X, guard_x, 0, id);
    ring_queue(RING_WRITE, ADDRESS_GUARD_Y, guard_y, 0, id);
    ring_queue(RING_WRITE, ADDRESS_COMMIT, 32'h1, 0, id);
    ring_queue(RING_READ, ADDRESS_COMMIT, 32'h0, 0, id);
    ring_wait(id, value);
    if (value[0] !== 1'b1) begin
      report($sformatf("COMMIT reads %h right after the commit write", value));
    end
    wait_status_clear(ADDRESS_COMMIT, 32'h3);
    sequencer_ring_busy = 1'b0;
  endtask

  // Take a snapshot and read COUNT0 to COUNT9 into snapshot_count
  logic [31:0] snapshot_count [COUNTERS];

  task automatic take_snapshot(input int writes);
    logic [31:0] value;
    int id;
    int first_id;
    sequencer_ring_busy = 1'b1;
    for (int i = 0; i < writes; i++) begin
      ring_queue(RING_WRITE, ADDRESS_SNAPSHOT, 32'h1, 0, id);
      if (i == 0) begin
        snapshot_write_id = id;
      end
    end
    ring_wait(id, value);
    wait_status_clear(ADDRESS_SNAPSHOT, 32'h1);
    snapshot_done_count = link_count;
    ring_read(ADDRESS_SNAPSHOT, value);
    if (value[1] !== 1'b1) begin
      report($sformatf("SNAPSHOT reads %h after a completed snapshot", value));
    end
    snapshot_valid = 1'b1;
    snapshot_valid_known = 1'b1;
    first_id = next_id;
    for (int i = 0; i < COUNTERS; i++) begin
      ring_queue(RING_READ, ADDRESS_COUNT0 + 10'(i), 32'h0, 0, id);
    end
    ring_wait(id, value);
    sequencer_ring_busy = 1'b0;
    for (int i = 0; i < COUNTERS; i++) begin
      snapshot_count[i] = response_data[(first_id + i) % RING_QUEUE];
      count_mirror[i] = snapshot_count[i];
    end
    count_known = 1'b1;
  endtask

  function automatic logic link_counter(input int index);
    return index == 0 || index == 1 || index == 7 || index == 8;
  endfunction

  // Counter check, against the model and, for the link counters, the transfers
  task automatic check_counters(input int record);
    logic [31:0] value;
    logic [31:0] expected;
    int bad;
    for (int attempt = 0; attempt < 6; attempt++) begin
      take_snapshot(2);
      bad = 0;
      for (int i = 0; i < COUNTERS; i++) begin
        value = snapshot_count[i];
        expected = counter_memory[record][32 * i +: 32];
        if (i == COUNTERS - 1) begin
          expected = expected + commit_offset;
          if (value >= expected && value <= expected + commit_slack) begin
            commit_offset = commit_offset + int'(value - expected);
            expected = value;
          end
        end
        if (value !== expected) begin
          bad = bad + 1;
          if (attempt == 5) begin
            report($sformatf("check %0d: COUNT%0d is %0d, model %0d", record, i, value, expected));
          end
        end
        if (link_counter(i) && value !== 32'(link_count[i])) begin
          bad = bad + 1;
          if (attempt == 5) begin
            report($sformatf("check %0d: COUNT%0d is %0d, link transfers %0d", record, i, value, link_count[i]));
          end
        end
      end
      if (bad == 0) begin
        commit_slack = 0;
        break;
      end
      wait_cycles(500);
    end
    check_count = check_count + 1;
  endtask

  // Counters with setup_ready held low. Words, vertices and malformed words count when the
  // links transfer them, and setup has taken no vertex, however long they wait inside.
  int held_count = 0;

  task automatic held_counters(input int index);
    logic [31:0] expected;
    int record;
    int mode;
    wait_links(field(index, 1), field(index, 2), field(index, 3), "held counter check");
    hold_setup = 1'b1;
    if (field(index, 9) != 0) begin
      prepare_jump(index);
      pulse_resets(1'b1, 1'b0);
      commit_offset = 0;
      commit_slack = 0;
    end else begin
      set_limits(index + 1);
    end

    // Run the segment until it ends or the slot stream stays stopped
    last_progress = cycle;
    while (cycle - last_progress < 400 && (vertex_index < field(index, 4) || word_index < field(index, 5))) begin
      @(posedge clk);
    end
    mode = field(index, 8);
    if (mode == HELD_ALL_TAKEN && (vertex_index < field(index, 4) || word_index < field(index, 5))) begin
      report($sformatf("held counters: only %0d of %0d vertices and %0d of %0d words taken", vertex_index,
                       field(index, 4), word_index, field(index, 5)));
    end
    if (mode == HELD_STREAM_STOPS && word_index >= field(index, 5)) begin
      report($sformatf("held counters: the slot stream took all %0d words with setup_ready low", word_index));
    end
    wait_cycles(field(index, 6));

    // Compare with the transfers and, where the case gives it, the model
    take_snapshot(1);
    $display("[%0t] %s: event %0d of %0d, setup_ready low, %0d cycles after the links stopped: COUNT0 %0d (link %0d), COUNT1 %0d (link %0d), COUNT7 %0d (link %0d), COUNT8 %0d (link %0d)",
             $time, test_name, index + 1, event_total, field(index, 6), snapshot_count[0], link_count[0],
             snapshot_count[1], link_count[1], snapshot_count[7], link_count[7], snapshot_count[8], link_count[8]);
    if (link_count[7] != 0) begin
      report($sformatf("held counters: setup took %0d vertices with setup_ready low", link_count[7]));
    end
    record = field(index, 7) - 1;
    for (int i = 0; i < COUNTERS; i++) begin
      if (link_counter(i) && snapshot_count[i] !== 32'(link_count[i])) begin
        report($sformatf("held counters: COUNT%0d is %0d, link transfers %0d", i, snapshot_count[i], link_count[i]));
      end
      if (record >= 0) begin
        expected = counter_memory[record][32 * i +: 32];
        if (snapshot_count[i] !== expected) begin
          report($sformatf("held counters: COUNT%0d is %0d, model %0d", i, snapshot_count[i], expected));
        end
      end
    end
    held_count = held_count + 1;
    hold_setup = 1'b0;
  endtask

  // Snapshots under moving traffic. The copy falls between the ring edge that takes the write and
  // the read that shows the snapshot done, so each link counter must lie between the transfers
  // at those two points.
  int live_period = 0;
  int live_next = 0;
  int live_count = 0;
  int live_stopped = 0;
  int live_failed = 0;

  task automatic live_snapshot();
    logic stopped;
    logic outside;
    take_snapshot(1);
    live_count = live_count + 1;
    stopped = 1'b0;
    outside = 1'b0;
    for (int i = 0; i < COUNTERS; i++) begin
      if (!link_counter(i)) begin
        continue;
      end
      if (write_taken_count[i] == snapshot_done_count[i] && i != 8) begin
        stopped = 1'b1;
      end
      if (snapshot_count[i] < 32'(write_taken_count[i]) || snapshot_count[i] > 32'(snapshot_done_count[i])) begin
        outside = 1'b1;
        report($sformatf("live snapshot %0d: COUNT%0d is %0d, link transfers %0d when the write was taken and %0d when the snapshot was done",
                         live_count, i, snapshot_count[i], write_taken_count[i], snapshot_done_count[i]));
      end
    end
    if (stopped) begin
      live_stopped = live_stopped + 1;
    end
    if (outside) begin
      live_failed = live_failed + 1;
    end
  endtask

  // Register access rules
  logic [9:0] unmapped_addresses [6] = '{10'h006, 10'h00F, 10'h01A, 10'h020, 10'h200, 10'h3FF};

  task automatic check_registers();
    logic [31:0] value;
    int id;
    sequencer_ring_busy = 1'b1;
    ring_write(ADDRESS_CONTROL, 32'hFFFF_FFFF);
    ring_read(ADDRESS_CONTROL, value);
    ring_write(ADDRESS_CONTROL, 32'h1234_5ABC);
    ring_write(ADDRESS_GUARD_X, 32'hDEAD_BEEF);
    ring_write(ADDRESS_GUARD_Y, 32'h0000_0001);
    ring_read(ADDRESS_GUARD_X, value);
    ring_read(ADDRESS_GUARD_Y, value);
    ring_read(ADDRESS_CONTROL, value);
    for (int i = 0; i < COUNTERS; i++) begin
      ring_queue(RING_WRITE, ADDRESS_COUNT0 + 10'(i), ring_word(), 0, id);
    end
    for (int i = 0; i < COUNTERS; i++) begin
      ring_queue(RING_READ, ADDRESS_COUNT0 + 10'(i), 32'h0, 0, id);
    end
    ring_wait(id, value);
    foreach (unmapped_addresses[i]) begin
      ring_queue(RING_WRITE, unmapped_addresses[i], ring_word(), 0, id);
      ring_queue(RING_READ, unmapped_addresses[i], 32'h0, 0, id);
    end
    ring_wait(id, value);

    // Write the ID register, which must keep its value and leave the shadows alone
    ring_read(ADDRESS_ID, value);
    check_id(value, "before a write to it");
    ring_write(ADDRESS_ID, ~EXPECTED_ID);
    ring_read(ADDRESS_ID, value);
    check_id(value, "after a write of its complement");
    ring_write(ADDRESS_ID, ring_word());
    ring_read(ADDRESS_ID, value);
    check_id(value, "after a random write");
    ring_read(ADDRESS_CONTROL, value);
    ring_read(ADDRESS_GUARD_X, value);
    ring_read(ADDRESS_GUARD_Y, value);
    ring_read(ADDRESS_COMMIT, value);
    if (value[1:0] !== 2'b00) begin
      report($sformatf("COMMIT reads %h after writes to ID, expected idle", value));
    end
    ring_write(ADDRESS_CONTROL, CONTROL_RESET);
    ring_write(ADDRESS_GUARD_X, GUARD_RESET);
    ring_write(ADDRESS_GUARD_Y, GUARD_RESET);
    sequencer_ring_busy = 1'b0;
  endtask


  // Shadow write during a commit transfer
  task automatic commit_race(input int index);
    int id;
    int commit_id;
    logic [31:0] value;
    sequencer_ring_busy = 1'b1;
    ring_queue(RING_WRITE, ADDRESS_CONTROL, field(index, 4), 0, id);
    ring_queue(RING_WRITE, ADDRESS_GUARD_X, field(index, 5), 0, id);
    ring_queue(RING_WRITE, ADDRESS_GUARD_Y, field(index, 6), 0, id);
    ring_queue(RING_WRITE, ADDRESS_COMMIT, 32'h1, 0, commit_id);
    ring_queue(RING_WRITE, 10'(field(index, 7)), field(index, 8), field(index, 9), id);
    ring_wait(id, value);
    wait_status_clear(ADDRESS_COMMIT, 32'h3);
    ring_read(10'(field(index, 7)), value);
    sequencer_ring_busy = 1'b0;
  endtask

  // Back-to-back commits. setup_ready stays low, so the first commit cannot drain and the
  // later writes are sure to meet it in progress.
  task automatic commit_pair(input int index);
    int id;
    logic [31:0] value;
    sequencer_ring_busy = 1'b1;
    ring_queue(RING_WRITE, ADDRESS_CONTROL, field(index, 4), 0, id);
    ring_queue(RING_WRITE, ADDRESS_GUARD_X, field(index, 5), 0, id);
    ring_queue(RING_WRITE, ADDRESS_GUARD_Y, field(index, 6), 0, id);
    ring_queue(RING_WRITE, ADDRESS_COMMIT, 32'h1, 0, id);
    ring_queue(RING_WRITE, ADDRESS_COMMIT, 32'h1, 0, id);
    ring_queue(RING_READ, ADDRESS_COMMIT, 32'h0, 0, id);
    ring_wait(id, value);
    if (value[1:0] !== 2'b11) begin
      report($sformatf("COMMIT reads %h after a second commit write, expected in progress and pending", value));
    end
    ring_queue(RING_WRITE, ADDRESS_COMMIT, 32'h1, 0, id);
    ring_queue(RING_WRITE, ADDRESS_CONTROL, field(index, 7), 0, id);
    ring_queue(RING_WRITE, ADDRESS_GUARD_X, field(index, 8), 0, id);
    ring_queue(RING_WRITE, ADDRESS_GUARD_Y, field(index, 9), 0, id);
    ring_queue(RING_READ, ADDRESS_COMMIT, 32'h0, 0, id);
    ring_wait(id, value);
    if (value[1:0] !== 2'b11) begin
      report($sformatf("COMMIT reads %h while held, expected in progress and pending", value));
    end
    hold_setup = 1'b0;
    wait_status_clear(ADDRESS_COMMIT, 32'h3);
    sequencer_ring_busy = 1'b0;
  endtask

  // Commit while setup_ready holds the last vertices in the unit. The core must keep both links
  // closed and the commit in progress until those vertices have left.
  task automatic commit_held(input int index);
    int id;
    logic [31:0] value;
    hold_output = field(index, 3) - field(index, 7);
    wait_links(field(index, 1), field(index, 2), hold_output, "held commit");
    wait_cycles(64);
    if (setup_valid !== 1'b1) begin
      report("no vertex waits at the setup link before the held commit");
    end
    sequencer_ring_busy = 1'b1;
    ring_queue(RING_WRITE, ADDRESS_CONTROL, field(index, 4), 0, id);
    ring_queue(RING_WRITE, ADDRESS_GUARD_X, field(index, 5), 0, id);
    ring_queue(RING_WRITE, ADDRESS_GUARD_Y, field(index, 6), 0, id);
    ring_queue(RING_WRITE, ADDRESS_COMMIT, 32'h1, 0, id);
    ring_queue(RING_READ, ADDRESS_COMMIT, 32'h0, 0, id);
    ring_wait(id, value);
    wait_cycles(16);
    links_held_reported = 1'b0;
    links_held = 1'b1;
    for (int i = 0; i < 20 && value[0] === 1'b1; i++) begin
      ring_read(ADDRESS_COMMIT, value);
    end
    if (value[0] !== 1'b1) begin
      report($sformatf("COMMIT reads %h while %0d vertices wait at the setup link, expected in progress",
                       value, field(index, 7)));
    end
    links_held = 1'b0;
    hold_output = 32'h7FFF_FFFF;
    wait_status_clear(ADDRESS_COMMIT, 32'h3);
    sequencer_ring_busy = 1'b0;
  endtask

  // Hold setup_ready low over the next traffic until the full queues stop both links
  task automatic fill_queues(input int index);
    wait_links(field(index, 1), field(index, 2), field(index, 3), "queue fill");
    hold_setup = 1'b1;
    set_limits(index + 1);
    last_progress = cycle;
    while (cycle - last_progress < 400 && word_index < field(index, 4)) begin
      @(posedge clk);
    end
    if (word_index >= field(index, 4)) begin
      report($sformatf("queue fill: all %0d words taken while setup_ready was low", field(index, 4) - field(index, 2)));
    end
    $display("[%0t] %s: event %0d of %0d, links stopped after %0d of %0d fill words with setup_ready low",
             $time, test_name, index + 1, event_total, word_index - field(index, 2), field(index, 4) - field(index, 2));
    hold_setup = 1'b0;
  endtask

  // Fill the clip queue with setup_ready low. The slot stream must not stop before it has given
  // the words of the triangles that the clipper's contexts and a full clip queue hold.
  task automatic fill_clip_queue(input int index);
    int taken;
    wait_links(field(index, 1), field(index, 2), field(index, 3), "clip queue fill");
    hold_setup = 1'b1;
    set_limits(index + 1);
    last_progress = cycle;
    while (cycle - last_progress < 400 && word_index < field(index, 4)) begin
      @(posedge clk);
    end
    taken = word_index - field(index, 2);
    if (word_index >= field(index, 4)) begin
      report($sformatf("clip queue fill: all %0d words taken while setup_ready was low", taken));
    end else if (taken < field(index, 5)) begin
      report($sformatf("clip queue fill: slot stream stopped after %0d words, a full clip queue needs %0d",
                       taken, field(index, 5)));
    end
    $display("[%0t] %s: event %0d of %0d, slot stream stopped after %0d of %0d clip fill words (at least %0d)",
             $time, test_name, index + 1, event_total, taken, field(index, 4) - field(index, 2), field(index, 5));

    // Let one output vertex through every few cycles, so the clipper frees entries while the
    // classifier refills the queue, and the stream must last through it
    trickle_period = field(index, 6);
    hold_setup = 1'b0;
    wait_cycles(field(index, 7));
    trickle_period = 0;
    if (word_index >= field(index, 4)) begin
      report($sformatf("clip queue fill: the stream ran out within %0d cycles of trickled output", field(index, 7)));
    end
    $display("[%0t] %s: event %0d of %0d, %0d clip fill words taken after %0d cycles of one output in %0d",
             $time, test_name, index + 1, event_total, word_index - field(index, 2), field(index, 7),
             field(index, 6));
  endtask

  // Minimum-length reset pulse
  task automatic pulse_resets(input logic core, input logic ring);
    real start;
    real finish;
    start = safe_time($realtime + 0.3);
    #(start - $realtime);
    if (core) begin
      rst_n = 1'b0;
    end
    if (ring) begin
      ring_rst_n = 1'b0;
    end
    finish = safe_time(start + RESET_NS);
    #(finish - $realtime);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    reset_count = reset_count + 1;

    // Wait until both windows have passed
    @(posedge clk);
    while (!core_settled || !ring_settled) begin
      @(posedge clk);
    end
  endtask

  // Mirror what a ring reset clears
  task automatic ring_reset_mirror();
    shadow[0] = CONTROL_RESET;
    shadow[1] = GUARD_RESET;
    shadow[2] = GUARD_RESET;
    for (int i = 0; i < COUNTERS; i++) begin
      count_mirror[i] = 32'h0;
    end
    count_known = 1'b1;
    snapshot_valid = 1'b0;
    snapshot_valid_known = 1'b1;
  endtask

  task automatic prepare_jump(input int index);
    jump_vertex = field(index, 10);
    jump_word = field(index, 11);
    jump_output = field(index, 12);
    find_limits(index + 1, jump_vertex_limit, jump_word_limit, jump_output_end);
    jump_pending = 1'b1;
  endtask

  // Reset event
  task automatic reset_event(input int index);
    int which;
    int timing;
    int offset;
    int id;
    logic core;
    logic ring;
    logic [31:0] value;
    which = field(index, 4);
    timing = field(index, 5);
    offset = field(index, 6);
    core = which != RESET_RING;
    ring = which != RESET_CORE;
    if (timing == MID_TRAFFIC) begin
      wait_links(field(index, 1), field(index, 2), 0, "mid-traffic reset");
      wait_cycles(offset);
    end else begin
      wait_links(field(index, 1), field(index, 2), field(index, 3), "reset");
    end
    if (core) begin
      prepare_jump(index);
    end

    // Start the transfer
    if (timing == IN_COMMIT || timing == IN_SNAPSHOT) begin
      sequencer_ring_busy = 1'b1;
      if (timing == IN_COMMIT) begin
        ring_write(ADDRESS_CONTROL, field(index, 7));
        ring_write(ADDRESS_GUARD_X, field(index, 8));
        ring_write(ADDRESS_GUARD_Y, field(index, 9));
        ring_queue(RING_WRITE, ADDRESS_COMMIT, 32'h1, 0, id);
        commit_slack = commit_slack + 1;
      end else begin
        ring_queue(RING_WRITE, ADDRESS_SNAPSHOT, 32'h1, 0, id);
      end
      while (sent_edge[id % RING_QUEUE] == 0 || ring_cycle < sent_edge[id % RING_QUEUE]) begin
        @(posedge ring_clk);
      end
      if (which == RESET_CORE) begin
        wait_cycles(offset);
      end else begin
        repeat (offset) @(posedge ring_clk);
      end
    end
    if (ring) begin
      ring_unchecked = 1'b1;
      ring_probe = 1'b1;
    end
    pulse_resets(core, ring);
    if (core) begin
      commit_offset = 0;
      if (timing != IN_COMMIT) begin
        commit_slack = 0;
      end
      if (jump_pending) begin
        report("core reset did not close the ports");
        jump_pending = 1'b0;
      end
    end

    // Wait for an interrupted transfer
    sequencer_ring_busy = 1'b1;
    ring_read(ADDRESS_CONTROL, value);
    read_id($sformatf("after reset %0d of event %0d", which, index + 1));
    wait_status_clear(ADDRESS_COMMIT, 32'h3);
    wait_status_clear(ADDRESS_SNAPSHOT, 32'h1);
    sequencer_ring_busy = 1'b0;
  endtask

  // Scrambled state, then both resets
  task automatic junk_event(input int index);
    wait_links(field(index, 1), field(index, 2), field(index, 3), "scrambling");
    junk_mode = 1'b1;
    junk_ring = 1'b1;
    ring_unchecked = 1'b1;
    wait_cycles(field(index, 4));
    prepare_jump(index);
    junk_ring = 1'b0;
    ring_probe = 1'b1;
    pulse_resets(1'b1, 1'b1);
    commit_offset = 0;
    commit_slack = 0;
    junk_mode = 1'b0;
    sequencer_ring_busy = 1'b1;
    read_id("after a reset from a scrambled state");
    wait_status_clear(ADDRESS_COMMIT, 32'h3);
    wait_status_clear(ADDRESS_SNAPSHOT, 32'h1);
    sequencer_ring_busy = 1'b0;
  endtask

  // Core reset alone, with an ID read while it is asserted
  task automatic core_reset_with_read();
    real start;
    real finish;
    logic [31:0] value;
    start = safe_time($realtime + 0.3);
    #(start - $realtime);
    rst_n = 1'b0;
    ring_read(ADDRESS_ID, value);
    check_id(value, "during a core reset");
    finish = safe_time(start + RESET_NS > $realtime ? start + RESET_NS : $realtime + 0.3);
    #(finish - $realtime);
    rst_n = 1'b1;
    reset_count = reset_count + 1;
    @(posedge clk);
    while (!core_settled || !ring_settled) begin
      @(posedge clk);
    end
  endtask

  // Directed reads of the ID register, without a generated case
  task automatic run_revision();
    logic [31:0] value;
    logic [31:0] written [4];
    logic [31:0] shadow_value [3];
    sequencer_ring_busy = 1'b1;

    // Read after the first reset
    ring_read(ADDRESS_ID, value);
    check_id(value, "after the first reset");
    $display("[%0t] %s: ID reads %h after the first reset: block code %h, major revision %h, metal revision %0d (expected %0d)",
             $time, test_name, value, value[31:16], value[15:8], value[3:0], EXPECTED_METAL_REVISION);

    // Ring reset alone
    ring_unchecked = 1'b1;
    ring_probe = 1'b1;
    pulse_resets(1'b0, 1'b1);
    read_id("after a ring reset alone");
    $display("[%0t] %s: ID read after a ring reset alone", $time, test_name);

    // Core reset alone
    core_reset_with_read();
    read_id("after a core reset alone");
    $display("[%0t] %s: ID read during and after a core reset alone", $time, test_name);

    // Both resets
    ring_unchecked = 1'b1;
    ring_probe = 1'b1;
    pulse_resets(1'b1, 1'b1);
    read_id("after both resets");
    $display("[%0t] %s: ID read after both resets", $time, test_name);

    // Set the shadows away from their reset values
    shadow_value[0] = 32'h0000_0555;
    shadow_value[1] = 32'h3FC0_0000;
    shadow_value[2] = 32'h4110_0000;
    ring_write(ADDRESS_CONTROL, shadow_value[0]);
    ring_write(ADDRESS_GUARD_X, shadow_value[1]);
    ring_write(ADDRESS_GUARD_Y, shadow_value[2]);

    // Write the ID register
    written[0] = 32'hFFFF_FFFF;
    written[1] = 32'h0000_0000;
    written[2] = ~EXPECTED_ID;
    written[3] = ring_word();
    foreach (written[i]) begin
      ring_write(ADDRESS_ID, written[i]);
      read_id($sformatf("after a write of %h to it", written[i]));
    end
    $display("[%0t] %s: ID read after %0d writes to it", $time, test_name, $size(written));

    // Check that the writes changed no other register
    for (int i = 0; i < 3; i++) begin
      ring_read(10'(i), value);
      if (value !== shadow_value[i]) begin
        report($sformatf("register %0d reads %h after writes to ID, expected %h", i, value, shadow_value[i]));
      end
    end
    ring_read(ADDRESS_COMMIT, value);
    if (value !== 32'h0) begin
      report($sformatf("COMMIT reads %h after writes to ID, expected 0", value));
    end
    ring_read(ADDRESS_SNAPSHOT, value);
    if (value !== 32'h0) begin
      report($sformatf("SNAPSHOT reads %h after writes to ID, expected 0", value));
    end
    ring_read(ADDRESS_ID + 10'd1, value);
    if (value !== 32'h0) begin
      report($sformatf("unmapped address %h reads %h, expected 0", ADDRESS_ID + 10'd1, value));
    end

    // Read once more, then restore the shadows for any case that follows
    ring_read(ADDRESS_ID, value);
    check_id(value, "at the end of the revision checks");
    $display("[%0t] %s: ID reads %h at the end of the revision checks: metal revision %0d, expected %0d",
             $time, test_name, value, value[3:0], EXPECTED_METAL_REVISION);
    ring_write(ADDRESS_CONTROL, CONTROL_RESET);
    ring_write(ADDRESS_GUARD_X, GUARD_RESET);
    ring_write(ADDRESS_GUARD_Y, GUARD_RESET);
    sequencer_ring_busy = 1'b0;
  endtask

  // Run the generated events in order
  task automatic run_events();
    int kind;
    for (event_index = 0; event_index < event_total; event_index++) begin
      kind = field(event_index, 0);
      set_limits(event_index);
      case (kind)
        EVENT_COMMIT: begin
          wait_links(field(event_index, 1), field(event_index, 2), 0, "commit");
          commit_config(field(event_index, 4), field(event_index, 5), field(event_index, 6));
        end
        EVENT_CHECK: begin
          wait_links(field(event_index, 1), field(event_index, 2), field(event_index, 3), "counter check");
          check_counters(field(event_index, 4));
          $display("[%0t] %s: event %0d of %0d, counters checked at vertex %0d word %0d output %0d",
                   $time, test_name, event_index + 1, event_total, vertex_index, word_index, output_index);
        end
        EVENT_IDLE: begin
          wait_links(field(event_index, 1), field(event_index, 2), field(event_index, 3), "idle");
          wait_cycles(field(event_index, 4));
        end
        EVENT_PHASE: begin
          phase_kind[phase_count] = field(event_index, 4);
          phase_start[phase_count] = field(event_index, 3);
          phase_end[phase_count] = field(event_index, 5);
          phase_interpolated[phase_count] = field(event_index, 6);
          ready_high_until = field(event_index, 5);
          phase_count = phase_count + 1;
          $display("[%0t] %s: figure phase %0d from output %0d to %0d", $time, test_name,
                   field(event_index, 4), field(event_index, 3), field(event_index, 5));
        end
        EVENT_LATENCY: begin
          latency_word[latency_count] = field(event_index, 4);
          latency_output[latency_count] = field(event_index, 5);
          latency_count = latency_count + 1;
        end
        EVENT_SAME: begin
          same_first[same_count] = field(event_index, 4);
          same_second[same_count] = field(event_index, 5);
          same_count = same_count + 1;
        end
        EVENT_RACE: begin
          wait_links(field(event_index, 1), field(event_index, 2), 0, "commit race");
          commit_race(event_index);
        end
        EVENT_PAIR: begin
          hold_setup = 1'b1;
          wait_links(field(event_index, 1), field(event_index, 2), 0, "back-to-back commits");
          commit_pair(event_index);
        end
        EVENT_RESET: begin
          reset_event(event_index);
          $display("[%0t] %s: event %0d of %0d, reset %0d timing %0d offset %0d done", $time, test_name,
                   event_index + 1, event_total, field(event_index, 4), field(event_index, 5),
                   field(event_index, 6));
        end
        EVENT_JUNK: begin
          junk_event(event_index);
          $display("[%0t] %s: event %0d of %0d, reset from a scrambled state done", $time, test_name,
                   event_index + 1, event_total);
        end
        EVENT_REGISTERS: begin
          check_registers();
        end
        EVENT_HELD: begin
          commit_held(event_index);
          $display("[%0t] %s: event %0d of %0d, commit held by %0d vertices at the setup link done", $time,
                   test_name, event_index + 1, event_total, field(event_index, 7));
        end
        EVENT_FILL: begin
          fill_queues(event_index);
        end
        EVENT_CLIP_FILL: begin
          fill_clip_queue(event_index);
        end
        EVENT_HELD_COUNTERS: begin
          held_counters(event_index);
        end
        EVENT_LIVE_SNAPSHOTS: begin
          live_period = field(event_index, 4);
          live_next = cycle + live_period;
          $display("[%0t] %s: snapshots every %0d cycles under traffic", $time, test_name, live_period);
        end
        EVENT_TRAFFIC: begin
          vertex_gap = field(event_index, 4);
          slot_gap = field(event_index, 5);
          setup_stall = field(event_index, 6);
          setup_burst = field(event_index, 7);
          $display("[%0t] %s: link gaps %0d%% and %0d%%, setup stalls %0d%% and long stalls %0d in 1000 from here",
                   $time, test_name, vertex_gap, slot_gap, setup_stall, setup_burst);
        end
        default: begin
          report($sformatf("unknown event kind %0d at event %0d", kind, event_index));
        end
      endcase
    end
    set_limits(event_total);
    wait_links(vertex_total, word_total, output_total, "the end");
  endtask

  // Figures of the workload phases
  task automatic print_figures();
    int triangles;
    int cycles;
    int start;
    int worst;
    int run;
    int restarts;
    real rate;
    logic [2:0] code;
    for (int p = 0; p < phase_count; p++) begin
      triangles = 0;
      cycles = 0;
      restarts = 0;
      if (phase_end[p] > output_index) begin
        $display("note: phase %0d has missing outputs, no figure", phase_kind[p]);
        continue;
      end
      case (phase_kind[p])
        FIGURE_STRIP, FIGURE_RESTART: begin
          start = phase_start[p];
          while (start < phase_end[p]) begin
            run = 1;
            while (start + run < phase_end[p]) begin
              code = output_memory[start + run][219:217];
              if (code == CODE_STRIP_START || code == CODE_STRIP_START_FLIP || code == CODE_FAN_START) begin
                break;
              end
              run = run + 1;
            end
            restarts = restarts + 1;
            if (run >= 3) begin
              triangles = triangles + run - 3;
              cycles = cycles + output_cycle[start + run - 1] - output_cycle[start + 2];
            end
            start = start + run;
          end
          if (phase_kind[p] == FIGURE_STRIP) begin
            $display("FIGURE strip_triangles_per_cycle %0.4f", real'(triangles) / real'(cycles));
          end else begin
            triangles = phase_end[p] - phase_start[p] - 2 * restarts;
            cycles = output_cycle[phase_end[p] - 1] - output_cycle[phase_start[p] + 2];
            $display("FIGURE restart_triangles_per_cycle %0.4f", real'(triangles - 1) / real'(cycles));
          end
        end
        FIGURE_LIST: begin
          triangles = (phase_end[p] - phase_start[p]) / 3;
          cycles = output_cycle[phase_end[p] - 1] - output_cycle[phase_start[p] + 2];
          $display("FIGURE list_triangles_per_cycle %0.4f",
                   cycles > 0 ? real'(triangles - 1) / real'(cycles) : 0.0);
        end
        FIGURE_CLIP: begin
          cycles = output_cycle[phase_end[p] - 1] - output_cycle[phase_start[p]];
          rate = real'(cycles * LANES) / real'(header[HEADER_INTERPOLATED]);
          $display("FIGURE clip_lane_cycles_per_vertex %0.4f", rate);
`ifdef PAC_TB_PAC2
          // Hold pac2 to the bound on this mix too, since its two-bank buffer was sized for it
          if (rate > CLIP_LANE_CYCLES_LIMIT) begin
            report($sformatf("clipping the workload mix takes %0.4f lane-cycles an interpolated vertex, above %0.1f",
                             rate, CLIP_LANE_CYCLES_LIMIT));
          end
`endif
        end
        FIGURE_LONG_CLIP: begin
          cycles = output_cycle[phase_end[p] - 1] - output_cycle[phase_start[p]];
          rate = real'(cycles * LANES) / real'(phase_interpolated[p]);
          $display("FIGURE long_clip_lane_cycles_per_vertex %0.4f", rate);
          if (rate > CLIP_LANE_CYCLES_LIMIT) begin
            report($sformatf("clipping takes %0.4f lane-cycles an interpolated vertex, above %0.1f", rate,
                             CLIP_LANE_CYCLES_LIMIT));
          end
        end
        FIGURE_CLIP_MIX: begin
          print_clip_mix(p);
        end
        FIGURE_LATENCY: begin
          worst = 0;
          for (int i = 0; i < latency_count; i++) begin
            cycles = output_cycle[latency_output[i]] - word_cycle[latency_word[i]];
            if (cycles > worst) begin
              worst = cycles;
            end
          end
          $display("FIGURE accept_latency_cycles %0d", worst);
        end
        default: begin
        end
      endcase
    end
  endtask

  // Clip rate of a many-plane mix, from the phase's first slot word to its last output vertex
  task automatic print_clip_mix(input int p);
    int first_word;
    int mix;
    int cycles;
    real rate;
    first_word = -1;
    for (int i = 0; i < event_total; i++) begin
      if (field(i, 0) == EVENT_PHASE && field(i, 4) == FIGURE_CLIP_MIX) begin
        first_word = field(i, 2);
        mix = field(i, 7);
      end
    end
    if (first_word < 0 || phase_interpolated[p] == 0) begin
      report("clip mix phase without its first word or interpolated vertices");
      return;
    end
    cycles = output_cycle[phase_end[p] - 1] - word_cycle[first_word];
    rate = real'(cycles * LANES) / real'(phase_interpolated[p]);
    $display("%s: %0d cycles from the first slot word to the last output vertex, %0d lanes, %0d interpolated vertices",
             test_name, cycles, LANES, phase_interpolated[p]);
    $display("FIGURE clip_mix%0d_lane_cycles_per_vertex %0.4f", mix, rate);
    if (rate > CLIP_LANE_CYCLES_LIMIT) begin
      report($sformatf("clipping mix %0d takes %0.4f lane-cycles an interpolated vertex, above %0.1f", mix, rate,
                       CLIP_LANE_CYCLES_LIMIT));
    end
  endtask

  // Cut vertices shared by adjacent triangles
  task automatic check_same();
    for (int i = 0; i < same_count; i++) begin
      if (output_position[same_first[i]] !== output_position[same_second[i]]) begin
        same_errors = same_errors + 1;
        report($sformatf("shared edge cut differs: output %0d at %h, output %0d at %h", same_first[i],
                         output_position[same_first[i]], same_second[i], output_position[same_second[i]]));
      end
    end
  endtask

  task automatic finish_run();
    $display("%s: %0d vertices, %0d words, %0d outputs, %0d counter checks, %0d resets",
             test_name, vertex_index, word_index, output_index, check_count, reset_count);
    $display("%s: %0d ring cycles and %0d pass-through cycles checked, %0d shared cuts compared",
             test_name, ring_checked, attr_checked, same_count);
    $display("%s: link transfers since the last core reset: %0d words, %0d vertices, %0d outputs, %0d malformed words",
             test_name, link_count[0], link_count[1], link_count[7], link_count[8]);
    if (held_count > 0 || live_count > 0) begin
      $display("%s: %0d held counter checks, %0d snapshots under traffic (%0d with a link stopped throughout, %0d outside the transfers)",
               test_name, held_count, live_count, live_stopped, live_failed);
    end
    $display("%s: %0d ID reads checked by field, %0d ID responses checked in ring traffic",
             test_name, id_checked, id_ring_checked);
    if (same_errors > 0) begin
      $display("%s: %0d shared cuts differ", test_name, same_errors);
    end
    errors = errors + attr_errors;
    if (output_mismatches > 0) begin
      $display("%s: %0d output mismatches, the first at output %0d", test_name, output_mismatches, first_mismatch);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d errors", test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Load the case
  task automatic load_case();
    string folder;
    void'($value$plusargs("cases=%s", case_folder));
    folder = {case_folder, "/", test_name, "/"};
    $readmemh({folder, "header.hex"}, header);
    vertex_total = int'(header[HEADER_VERTICES]);
    word_total = int'(header[HEADER_WORDS_USED]);
    output_total = int'(header[HEADER_OUTPUTS]);
    event_total = int'(header[HEADER_EVENTS]);
    check_total = int'(header[HEADER_CHECKS]);
    if (vertex_total > VERTEX_LIMIT || word_total > WORD_LIMIT || output_total > OUTPUT_LIMIT
        || event_total > EVENT_LIMIT || check_total > CHECK_LIMIT || event_total == 0) begin
      report($sformatf("case %s does not fit the bench or was not generated", test_name));
      finish_run();
    end
    $readmemh({folder, "vertex.hex"}, vertex_memory, 0, vertex_total > 0 ? vertex_total - 1 : 0);
    $readmemh({folder, "word.hex"}, word_memory, 0, word_total > 0 ? word_total - 1 : 0);
    $readmemh({folder, "output.hex"}, output_memory, 0, output_total > 0 ? output_total - 1 : 0);
    $readmemh({folder, "event.hex"}, event_memory, 0, event_total - 1);
    $readmemh({folder, "counters.hex"}, counter_memory, 0, check_total > 0 ? check_total - 1 : 0);
    vertex_gap = int'(header[HEADER_VERTEX_GAP]);
    slot_gap = int'(header[HEADER_SLOT_GAP]);
    setup_stall = int'(header[HEADER_SETUP_STALL]);
    ring_traffic = int'(header[HEADER_RING_TRAFFIC]);
    setup_burst = int'(header[HEADER_SETUP_BURST]);
  endtask

  // Watchdog
  initial begin
    #1;
    #(real'(header[HEADER_TIMEOUT_US]) * 1000.0 + 1000.0);
    report($sformatf("watchdog expired: vertex %0d of %0d, word %0d of %0d, output %0d of %0d, event %0d",
                     vertex_index, vertex_total, word_index, word_total, output_index, output_total, event_index));
    finish_run();
  end

  // Main sequence
  initial begin
    header[HEADER_TIMEOUT_US] = 32'd100;
    shadow[0] = CONTROL_RESET;
    shadow[1] = GUARD_RESET;
    shadow[2] = GUARD_RESET;
    for (int i = 0; i < COUNTERS; i++) begin
      count_mirror[i] = 32'h0;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if (test_name != "revision") begin
      load_case();

      // Hold setup_ready low from the reset on when the case opens with a held counter check
      hold_setup = event_total > 0 && field(0, 0) == EVENT_HELD_COUNTERS;
    end
    $display("%s: seed %0d, clk period %0.3f ns, ring_clk period %0.3f ns, %0d lanes, %0d events",
             test_name, seed, clk_period, ring_period, LANES, event_total);

    // Both resets from time zero
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(safe_time(RESET_NS));
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    while (!core_settled || !ring_settled) begin
      @(posedge clk);
    end
    ring_unchecked = 1'b0;
    started = 1'b1;

    // The revision checks run alone, or ahead of a case with +revision
    if (test_name == "revision" || $test$plusargs("revision")) begin
      run_revision();
    end
    if (test_name != "revision") begin
      read_id("after the first reset");
      run_events();
      check_same();
      print_figures();
    end
    finish_run();
  end

endmodule
