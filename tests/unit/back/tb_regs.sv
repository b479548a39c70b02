// Registers, commit and snapshot test

module tb_regs;

  timeunit 1ns;
  timeprecision 1ps;

  import pac_pkg::*;

  // Clocks and resets
  logic                 clk = 1'b0;
  logic                 ring_clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 ring_rst_n = 1'b0;
  logic                 core_reset;
  logic                 ring_reset;
  logic                 scan_en = 1'b0;

  // Ring
  logic                 ring_in_valid = 1'b0;
  logic [RING_BITS-1:0] ring_in_data = '0;
  logic                 ring_out_valid;
  logic [RING_BITS-1:0] ring_out_data;
  logic                 register_write;
  logic [9:0]           register_address;
  logic [31:0]          register_write_data;
  logic [31:0]          register_read_data;

  // Core side
  logic                 units_idle = 1'b1;
  logic [8:0]           events = '0;
  logic [9:0]           config_plane_enable;
  logic                 config_depth_zero_one;
  logic [31:0]          config_guard_x;
  logic [31:0]          config_guard_y;
  logic                 config_apply;
  logic                 port_open;

  // Reference state
  logic [31:0]          model_count [10];
  int                   applies = 0;
  logic                 seen_reset = 1'b0;
  int                   errors = 0;
  int                   ring_cycles_in_reset = 0;
  logic                 previous_apply = 1'b0;
  logic                 previous_reset = 1'b1;
  logic [74:0]          previous_config;
  logic [74:0]          config_now;
  logic [31:0]          read_value;
  logic [31:0]          snapshot_before [10];
  logic [74:0]          committed;

  localparam logic [74:0] CONFIG_RESET = {11'h03F, 32'h4080_0000, 32'h4080_0000};

  pac_sync u_core_reset_sync (
    .clk      (clk),
    .data_in  (~rst_n),
    .data_out (core_reset)
  );

  pac_sync u_ring_reset_sync (
    .clk      (ring_clk),
    .data_in  (~ring_rst_n),
    .data_out (ring_reset)
  );

  pac_ring_node u_ring_node (.*);

  pac_regs u_regs (
    .clk                   (clk),
    .core_reset            (core_reset),
    .ring_clk              (ring_clk),
    .ring_reset            (ring_reset),
    .scan_en               (scan_en),
    .register_write        (register_write),
    .register_address      (register_address),
    .register_write_data   (register_write_data),
    .register_read_data    (register_read_data),
    .vtx_port_idle         (units_idle),
    .slot_port_idle        (units_idle),
    .intake_idle           (units_idle),
    .assembler_idle        (units_idle),
    .classifier_idle       (units_idle),
    .clip_queue_idle       (units_idle),
    .clipper_idle          (units_idle),
    .reorder_idle          (units_idle),
    .setup_port_idle       (units_idle),
    .event_slot_word       (events[0]),
    .event_vertex          (events[1]),
    .event_triangle        (events[2]),
    .event_accept          (events[3]),
    .event_reject          (events[4]),
    .event_nonfinite       (events[5]),
    .event_clip            (events[6]),
    .event_output          (events[7]),
    .event_malformed       (events[8]),
    .config_plane_enable   (config_plane_enable),
    .config_depth_zero_one (config_depth_zero_one),
    .config_guard_x        (config_guard_x),
    .config_guard_y        (config_guard_y),
    .config_apply          (config_apply),
    .port_open             (port_open)
  );

  // Core clock 1.176 ns, ring clock 5 ns with a seed-dependent phase
  always #0.588 clk = ~clk;

  initial begin
    #($urandom_range(0, 4999) * 0.001);
    forever #2.5 ring_clk = ~ring_clk;
  end

  assign config_now = {config_depth_zero_one, config_plane_enable, config_guard_x, config_guard_y};

  // Count events and check the core outputs every cycle
  always @(posedge clk) begin
    for (int i = 0; i < 10; i++) begin
      if (core_reset) model_count[i] <= 32'd0;
      else if (i < 9) model_count[i] <= model_count[i] + 32'(events[i]);
      else model_count[i] <= model_count[i] + 32'(config_apply);
    end
    if (config_apply && seen_reset) applies++;
    if (core_reset === 1'b1) seen_reset = 1'b1;
    if (rst_n && !previous_reset) begin
      if (config_now !== previous_config && !previous_apply) begin
        $error("configuration changed without config_apply");
        errors++;
      end
      if (config_apply && previous_apply) begin
        $error("config_apply longer than one cycle");
        errors++;
      end
      if (config_apply && port_open) begin
        $error("links open while a commit is applied");
        errors++;
      end
    end
    if (core_reset && port_open && previous_reset) begin
      $error("port_open high during core reset");
      errors++;
    end
    previous_apply <= config_apply;
    previous_reset <= core_reset;
    previous_config <= config_now;
  end

  always @(posedge ring_clk) begin
    if (ring_reset) ring_cycles_in_reset++;
    if (ring_reset && ring_cycles_in_reset > 1 && ring_out_valid) begin
      $error("ring_out_valid high during ring reset");
      errors++;
    end
  end

  // One ring packet with hop count zero, returning the response data
  task automatic ring_access(input logic [1:0] command, input logic [9:0] address, input logic [31:0] data, output logic [31:0] response);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {command, 4'd0, address, data};
    @(posedge ring_clk);
    #0.1;
    ring_in_valid = 1'b0;
    if (!ring_out_valid || ring_out_data[47:46] != RING_RESPONSE || ring_out_data[41:32] != address) begin
      $error("no response to the packet for address %h", address);
      errors++;
    end
    response = ring_out_data[31:0];
  endtask

  task automatic ring_write(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] response;
    ring_access(RING_WRITE, address, data, response);
  endtask

  task automatic ring_read(input logic [9:0] address, output logic [31:0] data);
    ring_access(RING_READ, address, 32'd0, data);
  endtask

  task automatic expect_read(input logic [9:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    ring_read(address, data);
    if (data !== value) begin
      $error("%s: register %h reads %h, expected %h", what, address, data, value);
      errors++;
    end
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // Write the three shadow registers from one packed value
  task automatic write_shadow(input logic [74:0] value);
    ring_write(10'h000, {21'd0, value[74:64]});
    ring_write(10'h001, value[63:32]);
    ring_write(10'h002, value[31:0]);
  endtask

  function automatic logic [74:0] random_config();
    return {1'($urandom()), 10'($urandom()), $urandom(), $urandom()};
  endfunction

  // Wait for a register bit to clear, as a host polls
  task automatic wait_clear(input logic [9:0] address, input int bit_index, input string what);
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      ring_read(address, data);
      polls++;
    end while (data[bit_index] && polls < 200);
    if (data[bit_index]) begin
      $error("%s: register %h bit %0d never cleared", what, address, bit_index);
      errors++;
    end
  endtask

  task automatic pulse_events(input int cycles);
    repeat (cycles) begin
      @(posedge clk);
      #0.1;
      events = 9'($urandom());
    end
    @(posedge clk);
    #0.1;
    events = '0;
  endtask

  task automatic reset_core();
    rst_n = 1'b0;
    #40;
    rst_n = 1'b1;
  endtask

  task automatic reset_ring();
    ring_rst_n = 1'b0;
    #40;
    ring_rst_n = 1'b1;
  endtask

  task automatic reset_both();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #40;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  // Commit a value and wait until it is applied
  task automatic commit(input logic [74:0] value);
    int applies_start;
    applies_start = applies;
    write_shadow(value);
    ring_write(10'h003, 32'd0);
    wait_clear(10'h003, 0, "commit");
    if (applies != applies_start + 1) begin
      $error("commit applied %0d times", applies - applies_start);
      errors++;
    end
    if (config_now !== value) begin
      $error("core configuration %h after commit, expected %h", config_now, value);
      errors++;
    end
  endtask

  // Take a snapshot and compare the counters
  task automatic snapshot_and_check(input string what);
    logic [31:0] data;
    ring_write(10'h004, 32'd0);
    wait_clear(10'h004, 0, what);
    expect_read(10'h004, 32'h2, what);
    for (int i = 0; i < 10; i++) begin
      expect_read(10'h010 + 10'(i), model_count[i], what);
    end
  endtask

  task automatic read_snapshot(output logic [31:0] counts [10]);
    for (int i = 0; i < 10; i++) begin
      ring_read(10'h010 + 10'(i), counts[i]);
    end
  endtask

  // Wait in the ring or core domain until a handshake phase is reached
  task automatic wait_commit_phase(input int phase);
    case (phase)
      0: wait (u_regs.commit_request && !u_regs.commit_request_seen);
      1: wait (u_regs.commit_request_seen && !u_regs.commit_ack && !config_apply);
      2: wait (config_apply);
      3: wait (u_regs.commit_ack && !u_regs.commit_ack_seen);
      4: wait (!u_regs.commit_request && u_regs.commit_ack);
      default: wait (!u_regs.commit_request && !u_regs.commit_ack && u_regs.commit_ack_seen);
    endcase
  endtask

  task automatic wait_snapshot_phase(input int phase);
    case (phase)
      0: wait (u_regs.snapshot_request && !u_regs.snapshot_request_seen);
      1: wait (u_regs.u_snapshot_ack_sync.stage1 && !u_regs.snapshot_ack_seen);
      2: wait (!u_regs.snapshot_request && u_regs.snapshot_ack);
      default: wait (!u_regs.snapshot_request && !u_regs.snapshot_ack && u_regs.snapshot_ack_seen);
    endcase
  endtask

  // Reset one side, or both, in one phase of a commit
  task automatic commit_reset_case(input int phase, input int side);
    logic [74:0] value;
    logic [74:0] start_value;
    logic [31:0] status;
    int          applies_before;
    string       what;
    what = $sformatf("commit phase %0d, reset side %0d", phase, side);
    value = random_config();
    start_value = config_now;
    write_shadow(value);
    applies_before = applies;

    // Keep the units busy in phases 0 and 1, so that the reset lands before the apply
    units_idle = (phase > 1);
    ring_write(10'h003, 32'd0);
    wait_commit_phase(phase);
    if (phase == 1) #3;
    case (side)
      0: reset_ring();
      1: reset_core();
      default: reset_both();
    endcase
    units_idle = 1'b1;
    #200;

    // Check the outcome that the reset allows
    ring_read(10'h003, status);
    if (status[0]) begin
      wait_clear(10'h003, 0, what);
    end
    if (!port_open) begin
      $error("%s: links still closed", what);
      errors++;
    end
    if (side == 0 && phase <= 1 && (config_now !== start_value || applies != applies_before)) begin
      $error("%s: dropped commit changed the configuration", what);
      errors++;
    end
    if (side == 0 && phase >= 2 && config_now !== value) begin
      $error("%s: applied commit lost", what);
      errors++;
    end
    if (side == 1 && phase <= 1 && config_now !== value) begin
      $error("%s: commit did not complete after the core reset", what);
      errors++;
    end
    if (side == 1 && (phase == 2 || phase == 3) && config_now !== value && config_now !== CONFIG_RESET) begin
      $error("%s: configuration %h is neither the commit nor the reset value", what, config_now);
      errors++;
    end
    if ((side == 1 && phase >= 4 || side == 2) && config_now !== CONFIG_RESET) begin
      $error("%s: configuration %h, expected the reset value", what, config_now);
      errors++;
    end

    // Recover with a fresh commit, accessed in the first cycles after the reset
    commit(random_config());
  endtask

  // Reset one side, or both, in one phase of a snapshot
  task automatic snapshot_reset_case(input int phase, input int side);
    logic [31:0] counts [10];
    logic [31:0] status;
    logic        old_set;
    logic        zero_set;
    string       what;
    what = $sformatf("snapshot phase %0d, reset side %0d", phase, side);
    pulse_events(50);
    repeat (4) @(posedge clk);
    for (int i = 0; i < 10; i++) snapshot_before[i] = model_count[i];
    ring_write(10'h004, 32'd0);
    wait_snapshot_phase(phase);
    case (side)
      0: reset_ring();
      1: reset_core();
      default: reset_both();
    endcase
    #200;
    ring_read(10'h004, status);
    if (status[0]) begin
      wait_clear(10'h004, 0, what);
      ring_read(10'h004, status);
    end
    read_snapshot(counts);
    old_set = 1'b1;
    zero_set = 1'b1;
    for (int i = 0; i < 10; i++) begin
      if (counts[i] !== snapshot_before[i]) old_set = 1'b0;
      if (counts[i] !== 32'd0) zero_set = 1'b0;
    end
    if (side != 1 && (status[1] || !zero_set)) begin
      $error("%s: ring reset left a snapshot", what);
      errors++;
    end
    if (side == 1 && (!status[1] || !(old_set || zero_set))) begin
      $error("%s: snapshot torn or missing after core reset (valid %b)", what, status[1]);
      errors++;
    end

    // Once the ring has sampled the acknowledge, it must copy the counts from before the reset
    if (side == 1 && phase >= 1 && !old_set) begin
      $error("%s: snapshot lost the counts taken before the core reset", what);
      errors++;
    end

    // Recover with a fresh snapshot
    pulse_events(20);
    repeat (4) @(posedge clk);
    snapshot_and_check({what, ", recovery"});
  endtask

  initial begin
    $display("tb_regs: reset from a random start state");
    scan_en = 1'b0;
    #100;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_cycles(4);

    $display("tb_regs: reset values and unmapped addresses");
    if (config_now !== CONFIG_RESET || !port_open) begin
      $error("core configuration %h or port_open %b after reset", config_now, port_open);
      errors++;
    end
    expect_read(10'h000, 32'h0000_003F, "CONTROL reset");
    expect_read(10'h001, 32'h4080_0000, "GUARD_X reset");
    expect_read(10'h002, 32'h4080_0000, "GUARD_Y reset");
    expect_read(10'h003, 32'h0, "COMMIT reset");
    expect_read(10'h004, 32'h0, "SNAPSHOT reset");
    for (int i = 0; i < 10; i++) expect_read(10'h010 + 10'(i), 32'h0, "COUNT reset");
    expect_read(10'h005, 32'h50AC_0100, "ID");
    expect_read(10'h006, 32'h0, "unmapped");
    expect_read(10'h01A, 32'h0, "unmapped");
    expect_read(10'h3FF, 32'h0, "unmapped");

    $display("tb_regs: writes, read-only and unmapped addresses");
    ring_write(10'h000, 32'hFFFF_FFFF);
    expect_read(10'h000, 32'h0000_07FF, "CONTROL unused bits");
    ring_write(10'h001, 32'h1234_5678);
    ring_write(10'h002, 32'h9ABC_DEF0);
    ring_write(10'h010, 32'hFFFF_FFFF);
    ring_write(10'h005, 32'hFFFF_FFFF);
    ring_write(10'h006, 32'hFFFF_FFFF);
    ring_write(10'h100, 32'hFFFF_FFFF);
    expect_read(10'h001, 32'h1234_5678, "GUARD_X");
    expect_read(10'h002, 32'h9ABC_DEF0, "GUARD_Y");
    expect_read(10'h010, 32'h0, "COUNT0 read-only");
    expect_read(10'h005, 32'h50AC_0100, "ID read-only");
    expect_read(10'h006, 32'h0, "unmapped write");
    if (config_now !== CONFIG_RESET) begin
      $error("shadow write reached the core without a commit");
      errors++;
    end

    $display("tb_regs: commit drains the units, then applies once");
    units_idle = 1'b0;
    ring_write(10'h003, 32'd0);
    expect_read(10'h003, 32'h1, "COMMIT in progress");
    #100;
    if (port_open || applies != 0) begin
      $error("commit did not hold the links or applied while units were busy");
      errors++;
    end
    units_idle = 1'b1;
    wait_clear(10'h003, 0, "first commit");
    if (applies != 1 || config_now !== {11'h7FF, 32'h1234_5678, 32'h9ABC_DEF0} || !port_open) begin
      $error("first commit: %0d applies, configuration %h, port_open %b", applies, config_now, port_open);
      errors++;
    end

    $display("tb_regs: shadow write in each cycle of a commit transfer");
    for (int delay = 0; delay < 14; delay++) begin
      committed = random_config();
      write_shadow(committed);
      ring_write(10'h003, 32'd0);
      ring_cycles(delay);
      ring_write(10'h000, 32'(~committed[74:64]));
      ring_write(10'h001, ~committed[63:32]);
      wait_clear(10'h003, 0, "commit with a later shadow write");
      if (config_now !== committed) begin
        $error("shadow write %0d cycles after COMMIT reached the core", delay);
        errors++;
      end
    end

    $display("tb_regs: back-to-back commits and the pending bit");
    units_idle = 1'b0;
    committed = random_config();
    write_shadow(random_config());
    applies = 0;
    ring_write(10'h003, 32'd0);
    write_shadow(committed);
    ring_write(10'h003, 32'd0);
    expect_read(10'h003, 32'h3, "COMMIT pending");
    ring_write(10'h003, 32'd0);
    ring_write(10'h000, 32'(committed[74:64]));
    units_idle = 1'b1;
    wait_clear(10'h003, 0, "pending commit");
    if (applies != 2 || config_now !== committed) begin
      $error("back-to-back commits: %0d applies, configuration %h, expected %h", applies, config_now, committed);
      errors++;
    end

    $display("tb_regs: event counters through a snapshot");
    pulse_events(300);
    repeat (4) @(posedge clk);
    snapshot_and_check("snapshot");
    ring_write(10'h004, 32'd0);
    ring_write(10'h004, 32'd0);
    wait_clear(10'h004, 0, "second snapshot");
    expect_read(10'h004, 32'h2, "snapshot valid");

    $display("tb_regs: ring packets ignored during ring reset");
    ring_rst_n = 1'b0;
    ring_cycles(3);
    ring_cycles_in_reset = 0;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {RING_WRITE, 4'd0, 10'h001, 32'hDEAD_BEEF};
    ring_cycles(5);
    ring_in_valid = 1'b0;
    ring_rst_n = 1'b1;
    @(negedge ring_reset);
    ring_write(10'h002, 32'h3F80_0000);
    expect_read(10'h002, 32'h3F80_0000, "write in the first cycle after ring reset");
    expect_read(10'h001, 32'h4080_0000, "write during ring reset");
    expect_read(10'h004, 32'h0, "snapshot cleared by ring reset");
    if (config_now !== committed) begin
      $error("ring reset changed the core configuration");
      errors++;
    end

    $display("tb_regs: counters and configuration after a core reset");
    reset_core();
    #50;
    if (config_now !== CONFIG_RESET) begin
      $error("core reset left configuration %h", config_now);
      errors++;
    end
    snapshot_and_check("after core reset");

    for (int phase = 0; phase < 6; phase++) begin
      for (int side = 0; side < 3; side++) begin
        $display("tb_regs: commit, reset side %0d in phase %0d", side, phase);
        commit_reset_case(phase, side);
      end
    end

    for (int phase = 0; phase < 4; phase++) begin
      for (int side = 0; side < 3; side++) begin
        $display("tb_regs: snapshot, reset side %0d in phase %0d", side, phase);
        snapshot_reset_case(phase, side);
      end
    end

    if (errors == 0) $display("tb_regs: PASS (%0d commits applied)", applies);
    else $fatal(1, "tb_regs: FAIL with %0d errors", errors);
    $finish;
  end

  // Stop a hung handshake
  initial begin
    #200000;
    $fatal(1, "tb_regs: FAIL, watchdog");
  end

endmodule
