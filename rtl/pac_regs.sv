// Configuration, commit, snapshot and event counters

module pac_regs #(
  parameter logic [15:0] BLOCK_CODE = pac_pkg::ID_BLOCK_CODE
) (
  input  logic              clk,
  input  logic              core_reset,
  input  logic              ring_clk,
  input  logic              ring_reset,
  input  logic              scan_en,

  // Register access from the ring node
  input  logic              register_write,
  input  logic [9:0]        register_address,
  input  logic [31:0]       register_write_data,
  output logic [31:0]       register_read_data,

  // Unit state for the commit drain
  input  logic              vtx_port_idle,
  input  logic              slot_port_idle,
  input  logic              intake_idle,
  input  logic              assembler_idle,
  input  logic              classifier_idle,
  input  logic              clip_queue_idle,
  input  logic              clipper_idle,
  input  logic              reorder_idle,
  input  logic              setup_port_idle,

  // Events
  input  logic              event_slot_word,
  input  logic              event_vertex,
  input  logic              event_triangle,
  input  logic              event_accept,
  input  logic              event_reject,
  input  logic              event_nonfinite,
  input  logic              event_clip,
  input  logic              event_output,
  input  logic              event_malformed,

  // Core configuration
  output logic [9:0]        config_plane_enable,
  output logic              config_depth_zero_one,
  output logic [31:0]       config_guard_x,
  output logic [31:0]       config_guard_y,
  output logic              config_apply,
  output logic              port_open
);

  localparam logic [10:0] CONTROL_RESET = 11'h03F;
  localparam logic [31:0] GUARD_RESET = 32'h4080_0000;
  localparam int COUNTERS = 10;

  // Ring side state
  logic [10:0]                    shadow_control;
  logic [31:0]                    shadow_guard_x;
  logic [31:0]                    shadow_guard_y;
  logic                           commit_request;
  logic                           commit_pending;
  logic                           commit_ack_seen;
  logic                           commit_start;
  logic [10:0]                    hold_control;
  logic [31:0]                    hold_guard_x;
  logic [31:0]                    hold_guard_y;
  logic                           snapshot_request;
  logic                           snapshot_valid;
  logic                           snapshot_ack_seen;
  logic                           snapshot_start;
  logic                           snapshot_copy;
  logic                           snapshot_clk;
  logic [COUNTERS-1:0][31:0]      snapshot_count;
  logic                           write_control;
  logic                           write_guard_x;
  logic                           write_guard_y;
  logic                           write_commit;
  logic                           write_snapshot;

  // Core side state
  logic                           commit_request_seen;
  logic                           commit_ack;
  logic                           commit_drain;
  logic                           all_idle;
  logic [2:0]                     idle_cycles;
  logic                           snapshot_request_seen;
  logic                           snapshot_ack;
  logic                           snapshot_load;
  logic [COUNTERS-1:0]            event_pulse;
  logic [COUNTERS-1:0][31:0]      event_count;
  logic [COUNTERS-1:0][31:0]      hold_count;
  logic [3:0]                     metal_revision;

  // Decode register writes
  assign write_control = register_write & (register_address == 10'h000);
  assign write_guard_x = register_write & (register_address == 10'h001);
  assign write_guard_y = register_write & (register_address == 10'h002);
  assign write_commit = register_write & (register_address == 10'h003);
  assign write_snapshot = register_write & (register_address == 10'h004);

  // Shadow registers
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      shadow_control <= CONTROL_RESET;
      shadow_guard_x <= GUARD_RESET;
      shadow_guard_y <= GUARD_RESET;
    end else begin
      if (write_control) begin
        shadow_control <= register_write_data[10:0];
      end
      if (write_guard_x) begin
        shadow_guard_x <= register_write_data;
      end
      if (write_guard_y) begin
        shadow_guard_y <= register_write_data;
      end
    end
  end

  // Start a commit when the last one has fully ended
  assign commit_start = ~ring_reset & ~commit_request & ~commit_ack_seen & (write_commit | commit_pending);

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      commit_request <= 1'b0;
      commit_pending <= 1'b0;
    end else begin
      if (commit_start) begin
        commit_request <= 1'b1;
      end else if (commit_ack_seen) begin
        commit_request <= 1'b0;
      end
      if (commit_start) begin
        commit_pending <= 1'b0;
      end else if (write_commit) begin
        commit_pending <= 1'b1;
      end
    end
  end

  // Commit holding register, stable while the core may read it
  always_ff @(posedge ring_clk) begin
    if (commit_start) begin
      hold_control <= shadow_control;
      hold_guard_x <= shadow_guard_x;
      hold_guard_y <= shadow_guard_y;
    end
  end

  pac_sync u_commit_ack_sync (
    .clk      (ring_clk),
    .data_in  (commit_ack),
    .data_out (commit_ack_seen)
  );

  // Snapshot request, ring side
  assign snapshot_start = write_snapshot & ~snapshot_request & ~snapshot_ack_seen;
  assign snapshot_copy = ~ring_reset & snapshot_request & snapshot_ack_seen;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      snapshot_request <= 1'b0;
      snapshot_valid <= 1'b0;
    end else begin
      if (snapshot_start) begin
        snapshot_request <= 1'b1;
      end else if (snapshot_copy) begin
        snapshot_request <= 1'b0;
      end
      if (snapshot_copy) begin
        snapshot_valid <= 1'b1;
      end
    end
  end

  pac_sync u_snapshot_ack_sync (
    .clk      (ring_clk),
    .data_in  (snapshot_ack),
    .data_out (snapshot_ack_seen)
  );

  // Snapshot copy, clocked only when it loads
  pac_clock_gate u_snapshot_gate (
    .clk         (ring_clk),
    .enable      (snapshot_copy),
    .test_enable (scan_en),
    .force_on    (ring_reset),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (ring_reset) begin
      snapshot_count <= '0;
    end else begin
      snapshot_count <= hold_count;
    end
  end

  // Metal revision bits
  for (genvar b = 0; b < 4; b++) begin : gen_metal_revision
    pac_metal_bit #(
      .VALUE (pac_pkg::METAL_REVISION[b])
    ) u_bit (
      .value (metal_revision[b])
    );
  end

  // Read registers
  always_comb begin
    register_read_data = 32'd0;
    case (register_address)
      10'h000: register_read_data = {21'd0, shadow_control};
      10'h001: register_read_data = shadow_guard_x;
      10'h002: register_read_data = shadow_guard_y;
      10'h003: register_read_data = {30'd0, commit_pending, commit_request | commit_ack_seen | commit_pending};
      10'h004: register_read_data = {30'd0, snapshot_valid, snapshot_request | snapshot_ack_seen};
      10'h005: register_read_data = {BLOCK_CODE, pac_pkg::ID_MAJOR_REVISION, 4'd0, metal_revision};
      default: register_read_data = 32'd0;
    endcase
    for (int k = 0; k < COUNTERS; k++) begin
      if (register_address == 10'h010 + 10'(k)) begin
        register_read_data = snapshot_count[k];
      end
    end
  end

  pac_sync u_commit_request_sync (
    .clk      (clk),
    .data_in  (commit_request),
    .data_out (commit_request_seen)
  );

  pac_sync u_snapshot_request_sync (
    .clk      (clk),
    .data_in  (snapshot_request),
    .data_out (snapshot_request_seen)
  );

  // Drain the units while a commit holds the links
  assign commit_drain = commit_request_seen & ~commit_ack & ~config_apply;

  always_ff @(posedge clk) begin
    all_idle <= vtx_port_idle & slot_port_idle & intake_idle & assembler_idle & classifier_idle & clip_queue_idle & clipper_idle & reorder_idle & setup_port_idle;
  end

  // Apply after seven idle cycles in a row, so that a transfer accepted as the links closed is seen
  // and a unit whose idle output is registered has shown it
  always_ff @(posedge clk) begin
    if (core_reset | ~commit_drain | ~all_idle) begin
      idle_cycles <= 3'd0;
    end else if (idle_cycles != 3'd7) begin
      idle_cycles <= idle_cycles + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      config_apply <= 1'b0;
    end else begin
      config_apply <= commit_drain & (idle_cycles == 3'd7);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      commit_ack <= 1'b0;
    end else if (config_apply) begin
      commit_ack <= 1'b1;
    end else if (~commit_request_seen) begin
      commit_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      port_open <= 1'b0;
    end else begin
      port_open <= ~(commit_request_seen & ~commit_ack);
    end
  end

  // Core configuration
  always_ff @(posedge clk) begin
    if (core_reset) begin
      config_plane_enable <= CONTROL_RESET[9:0];
      config_depth_zero_one <= CONTROL_RESET[10];
      config_guard_x <= GUARD_RESET;
      config_guard_y <= GUARD_RESET;
    end else if (config_apply) begin
      config_plane_enable <= hold_control[9:0];
      config_depth_zero_one <= hold_control[10];
      config_guard_x <= hold_guard_x;
      config_guard_y <= hold_guard_y;
    end
  end

  // Event counters
  assign event_pulse = {config_apply, event_malformed, event_output, event_clip, event_nonfinite, event_reject, event_accept, event_triangle, event_vertex, event_slot_word};

  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (core_reset) begin
        event_count[i] <= 32'd0;
      end else begin
        event_count[i] <= event_count[i] + {31'd0, event_pulse[i]};
      end
    end
  end

  // Snapshot acknowledge, core side
  assign snapshot_load = ~core_reset & snapshot_request_seen & ~snapshot_ack;

  always_ff @(posedge clk) begin
    if (snapshot_load) begin
      hold_count <= event_count;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      snapshot_ack <= 1'b0;
    end else if (snapshot_load) begin
      snapshot_ack <= 1'b1;
    end else if (~snapshot_request_seen) begin
      snapshot_ack <= 1'b0;
    end
  end

endmodule
