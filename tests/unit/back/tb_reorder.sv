// Reorder queue test

module tb_reorder;

  timeunit 1ns;
  timeprecision 1ps;

  logic         clk = 1'b0;
  logic         core_reset;
  logic         reorder_write_valid;
  logic         reorder_write_ready;
  logic [255:0] reorder_write_data;
  logic         reorder_read_valid;
  logic         reorder_read_ready;
  logic [224:0] reorder_read_data;
  logic         reorder_idle;
  logic [224:0] expected [$];
  int           errors = 0;
  int           written = 0;
  int           taken = 0;
  logic [31:0]  serial = 32'd1;

  pac_reorder u_dut (.*);

  always #5 clk = ~clk;

  function automatic logic [255:0] entry(input logic [31:0] number);
    logic [255:0] value;
    value = '0;
    for (int i = 0; i < 7; i++) begin
      value[i*32 +: 32] = number ^ (32'h9e37_79b9 * (i + 1));
    end
    value[224] = number[0];
    return value;
  endfunction

  // Check every read against the write order
  always @(posedge clk) begin
    if (!core_reset && reorder_read_valid && reorder_read_ready) begin
      if (expected.size() == 0) begin
        $error("read with nothing written");
        errors++;
      end else begin
        if (reorder_read_data !== expected[0]) begin
          $error("read %0d: data out of order", taken);
          errors++;
        end
        void'(expected.pop_front());
      end
      taken++;
    end
    if (!core_reset && reorder_write_valid && reorder_write_ready) begin
      expected.push_back(reorder_write_data[224:0]);
      written++;
    end
  end

  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic reset_queue();
    core_reset = 1'b1;
    reorder_write_valid = 1'b0;
    reorder_read_ready = 1'b0;
    repeat (3) step();
    core_reset = 1'b0;
    step();
  endtask

  initial begin
    reorder_write_data = '0;
    reset_queue();

    $display("tb_reorder: bypass into an empty queue");
    if (!reorder_idle) begin
      $error("queue not idle after reset");
      errors++;
    end
    reorder_write_valid = 1'b1;
    reorder_write_data = entry(serial);
    serial++;
    if (!reorder_write_ready) begin
      $error("write not ready after reset");
      errors++;
    end
    step();
    reorder_write_valid = 1'b0;
    if (!reorder_read_valid || reorder_read_data !== expected[0]) begin
      $error("entry not at the output in the cycle after its write");
      errors++;
    end
    if (u_dut.stored_count != 0) begin
      $error("bypassed entry was written to the macros");
      errors++;
    end
    reorder_read_ready = 1'b1;
    step();
    reorder_read_ready = 1'b0;
    if (reorder_read_valid || !reorder_idle) begin
      $error("queue not empty after the bypassed entry was read");
      errors++;
    end

    $display("tb_reorder: fill until full with the output stalled");
    reorder_write_valid = 1'b1;
    for (int cycle = 0; cycle < 200 && reorder_write_ready; cycle++) begin
      reorder_write_data = entry(serial);
      serial++;
      step();
    end
    repeat (3) step();
    reorder_write_valid = 1'b0;
    if (reorder_write_ready) begin
      $error("queue never became full");
      errors++;
    end
    if (expected.size() != 130) begin
      $error("full queue holds %0d entries, expected 130", expected.size());
      errors++;
    end
    if (u_dut.stored_count != 128) begin
      $error("macros hold %0d entries when full", u_dut.stored_count);
      errors++;
    end

    $display("tb_reorder: drain at full rate");
    reorder_read_ready = 1'b1;
    for (int cycle = 0; cycle < 130; cycle++) begin
      if (!reorder_read_valid) begin
        $error("gap in the output at entry %0d while draining", cycle);
        errors++;
      end
      step();
    end
    reorder_read_ready = 1'b0;
    if (expected.size() != 0 || !reorder_idle) begin
      $error("queue not empty after draining");
      errors++;
    end

    $display("tb_reorder: random writes and reads");
    for (int cycle = 0; cycle < 4000; cycle++) begin
      if (!reorder_write_valid || reorder_write_ready) begin
        reorder_write_valid = ($urandom_range(0, 99) < ((cycle / 500) % 2 ? 80 : 40));
        reorder_write_data = entry(serial);
        serial++;
      end
      reorder_read_ready = ($urandom_range(0, 99) < ((cycle / 700) % 2 ? 30 : 90));
      step();
    end
    reorder_write_valid = 1'b0;
    reorder_read_ready = 1'b1;
    repeat (200) step();
    if (expected.size() != 0) begin
      $error("%0d entries lost", expected.size());
      errors++;
    end

    $display("tb_reorder: reset with entries queued");
    reorder_read_ready = 1'b0;
    reorder_write_valid = 1'b1;
    repeat (20) begin
      reorder_write_data = entry(serial);
      serial++;
      step();
    end
    reset_queue();
    expected.delete();
    if (reorder_read_valid || !reorder_idle || !reorder_write_ready) begin
      $error("queue not empty and ready after reset");
      errors++;
    end

    if (errors == 0) $display("tb_reorder: PASS (%0d entries)", taken);
    else $fatal(1, "tb_reorder: FAIL with %0d errors", errors);
    $finish;
  end

endmodule
