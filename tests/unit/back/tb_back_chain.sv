// Reorder, output and setup port test

module tb_back_chain;

  timeunit 1ns;
  timeprecision 1ps;

  import pac_pkg::*;

  logic                   clk = 1'b0;
  logic                   core_reset;
  logic                   reorder_write_valid;
  logic                   reorder_write_ready;
  logic [255:0]           reorder_write_data;
  logic                   reorder_read_valid;
  logic                   reorder_read_ready;
  logic [224:0]           reorder_read_data;
  logic                   reorder_idle;
  logic                   fan_valid;
  logic                   fan_ready;
  logic [OUTPUT_BITS-1:0] fan_data;
  logic                   fan_last;
  logic                   fan_empty;
  logic                   output_valid;
  logic                   output_ready;
  logic [OUTPUT_BITS-1:0] output_data;
  logic                   event_output;
  logic                   setup_valid;
  logic                   setup_ready;
  logic [OUTPUT_BITS-1:0] setup_data;
  logic                   setup_port_idle;

  // Expected setup stream and pending fans, each fan ends with a marker
  logic [OUTPUT_BITS-1:0] expected [$];
  logic [OUTPUT_BITS-1:0] fan_beats [$];
  logic                   fan_beat_last [$];
  logic                   fan_beat_empty [$];
  int                     errors = 0;
  int                     received = 0;
  int                     events = 0;
  int                     fan_valid_percent = 100;
  int                     setup_ready_percent = 100;
  logic                   ready_after_valid = 1'b0;
  logic [31:0]            serial = 32'd1;
  logic                   held_valid = 1'b0;
  logic [OUTPUT_BITS-1:0] held_data;
  longint                 cycle_count = 0;
  longint                 first_cycle = -1;
  longint                 last_cycle = -1;

  pac_reorder u_reorder (.*);

  pac_output u_output (
    .reorder_read_valid (reorder_read_valid),
    .reorder_read_ready (reorder_read_ready),
    .reorder_read_data  (reorder_read_data),
    .fan_valid          (fan_valid),
    .fan_ready          (fan_ready),
    .fan_data           (fan_data),
    .fan_last           (fan_last),
    .fan_empty          (fan_empty),
    .output_valid       (output_valid),
    .output_ready       (output_ready),
    .output_data        (output_data)
  );

  pac_setup_port u_setup_port (
    .clk             (clk),
    .core_reset      (core_reset),
    .in_valid        (output_valid),
    .in_ready        (output_ready),
    .in_data         (output_data),
    .setup_valid     (setup_valid),
    .setup_ready     (setup_ready),
    .setup_data      (setup_data),
    .setup_port_idle (setup_port_idle),
    .event_output    (event_output)
  );

  always #5 clk = ~clk;

  function automatic logic [OUTPUT_BITS-1:0] vertex(input logic [31:0] number);
    logic [OUTPUT_BITS-1:0] value;
    for (int i = 0; i < 7; i++) begin
      value[i*32 +: 32] = number * (i + 3) ^ (32'h85eb_ca6b >> i);
    end
    return value;
  endfunction

  // Fan source, holding each beat until it is taken
  always @(posedge clk) begin
    if (core_reset) begin
      fan_valid <= 1'b0;
    end else begin
      if (fan_valid && fan_ready) begin
        void'(fan_beats.pop_front());
        void'(fan_beat_last.pop_front());
        void'(fan_beat_empty.pop_front());
      end
      if ((fan_valid && !fan_ready) || (fan_beats.size() > 0 && $urandom_range(0, 99) < fan_valid_percent)) begin
        fan_valid <= 1'b1;
      end else begin
        fan_valid <= 1'b0;
      end
    end
  end

  assign fan_data = fan_beats.size() > 0 ? fan_beats[0] : '0;
  assign fan_last = fan_beats.size() > 0 ? fan_beat_last[0] : 1'b0;
  assign fan_empty = fan_beats.size() > 0 ? fan_beat_empty[0] : 1'b0;

  // Setup sink with protocol checks
  always @(posedge clk) begin
    if (core_reset) begin
      setup_ready <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      if (held_valid && (!setup_valid || setup_data !== held_data)) begin
        $error("setup_valid or setup_data changed before the transfer");
        errors++;
      end
      held_valid <= setup_valid && !setup_ready;
      held_data <= setup_data;
      cycle_count++;
      if (setup_valid && setup_ready) begin
        if (first_cycle < 0) first_cycle = cycle_count;
        last_cycle = cycle_count;
        if (expected.size() == 0) begin
          $error("unexpected vertex at setup");
          errors++;
        end else begin
          if (setup_data !== expected[0]) begin
            $error("vertex %0d out of order", received);
            errors++;
          end
          void'(expected.pop_front());
        end
        received++;
      end
      if (event_output) events++;
      if (ready_after_valid) setup_ready <= setup_valid && !setup_ready;
      else setup_ready <= ($urandom_range(0, 99) < setup_ready_percent);
    end
  end

  task automatic step();
    @(posedge clk);
    #1;
  endtask

  // Queue one accepted vertex
  task automatic send_vertex();
    logic [OUTPUT_BITS-1:0] value;
    value = vertex(serial);
    serial++;
    reorder_write_valid = 1'b1;
    reorder_write_data = {32'd0, value};
    expected.push_back(value);
    step();
    while (!reorder_write_ready) step();
    reorder_write_valid = 1'b0;
  endtask

  // Queue one clip token and its fan of count vertices
  task automatic send_token(input int count);
    logic [OUTPUT_BITS-1:0] value;
    if (count == 0) begin
      fan_beats.push_back('0);
      fan_beat_last.push_back(1'b1);
      fan_beat_empty.push_back(1'b1);
    end
    for (int i = 0; i < count; i++) begin
      value = vertex(serial);
      serial++;
      fan_beats.push_back(value);
      fan_beat_last.push_back(i == count - 1);
      fan_beat_empty.push_back(1'b0);
      expected.push_back(value);
    end
    reorder_write_valid = 1'b1;
    reorder_write_data = '0;
    reorder_write_data[OUTPUT_BITS] = 1'b1;
    step();
    while (!reorder_write_ready) step();
    reorder_write_valid = 1'b0;
  endtask

  task automatic wait_drained();
    for (int cycle = 0; cycle < 2000 && (expected.size() > 0 || fan_beats.size() > 0); cycle++) begin
      step();
    end
    repeat (4) step();
    if (expected.size() != 0 || fan_beats.size() != 0) begin
      $error("stream did not drain: %0d vertices and %0d fan beats left", expected.size(), fan_beats.size());
      errors++;
    end
    if (!reorder_idle || !setup_port_idle) begin
      $error("units not idle after draining");
      errors++;
    end
  endtask

  initial begin
    core_reset = 1'b1;
    reorder_write_valid = 1'b0;
    reorder_write_data = '0;
    repeat (3) step();
    core_reset = 1'b0;
    step();

    $display("tb_back_chain: vertices at full rate");
    for (int i = 0; i < 40; i++) send_vertex();
    wait_drained();
    if (last_cycle - first_cycle != 39) begin
      $error("40 vertices took %0d cycles at setup", last_cycle - first_cycle + 1);
      errors++;
    end
    if (events != received) begin
      $error("event_output counted %0d, setup took %0d", events, received);
      errors++;
    end

    $display("tb_back_chain: one fan vertex a cycle");
    first_cycle = -1;
    send_token(13);
    wait_drained();
    if (last_cycle - first_cycle != 12) begin
      $error("13 fan vertices took %0d cycles at setup", last_cycle - first_cycle + 1);
      errors++;
    end

    $display("tb_back_chain: tokens with fans of 3 and 13 vertices and empty fans");
    send_vertex();
    send_token(3);
    send_token(0);
    send_vertex();
    send_token(13);
    send_token(0);
    send_token(0);
    send_vertex();
    wait_drained();

    $display("tb_back_chain: fan ahead of its token, token ahead of its fan");
    fan_valid_percent = 100;
    send_token(5);
    repeat (5) step();
    fan_valid_percent = 0;
    send_token(4);
    send_vertex();
    repeat (10) step();
    if (expected.size() != 5) begin
      $error("vertex passed a token whose fan had not arrived");
      errors++;
    end
    fan_valid_percent = 100;
    wait_drained();

    $display("tb_back_chain: random mix with stalls on both sides");
    fan_valid_percent = 60;
    setup_ready_percent = 70;
    for (int i = 0; i < 600; i++) begin
      case ($urandom_range(0, 5))
        0: send_token($urandom_range(3, 13));
        1: send_token(0);
        default: send_vertex();
      endcase
    end
    wait_drained();

    $display("tb_back_chain: setup raises ready only after valid");
    ready_after_valid = 1'b1;
    for (int i = 0; i < 30; i++) begin
      if (i % 5 == 0) send_token(4);
      else send_vertex();
    end
    wait_drained();
    ready_after_valid = 1'b0;

    $display("tb_back_chain: setup_valid low during reset");
    setup_ready_percent = 0;
    for (int i = 0; i < 6; i++) send_vertex();
    core_reset = 1'b1;
    step();
    step();
    if (setup_valid) begin
      $error("setup_valid high during reset");
      errors++;
    end
    core_reset = 1'b0;
    expected.delete();
    setup_ready_percent = 100;
    step();
    if (setup_valid || !reorder_idle || !setup_port_idle) begin
      $error("back end not empty after reset");
      errors++;
    end

    $display("tb_back_chain: traffic from the first cycle after reset");
    send_vertex();
    send_token(3);
    send_vertex();
    wait_drained();

    if (errors == 0 && received > 1000) $display("tb_back_chain: PASS (%0d vertices)", received);
    else $fatal(1, "tb_back_chain: FAIL with %0d errors, %0d vertices", errors, received);
    $finish;
  end

endmodule
