// Setup link port

module pac_setup_port
  import pac_pkg::*;
(
  input  logic                   clk,
  input  logic                   core_reset,

  // From the output unit
  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [OUTPUT_BITS-1:0] in_data,

  // Setup link
  output logic                   setup_valid,
  input  logic                   setup_ready,
  output logic [OUTPUT_BITS-1:0] setup_data,

  output logic                   setup_port_idle,

  // Transfers on the link, for the event counters
  output logic                   event_output
);

  logic                   skid_valid;
  logic [OUTPUT_BITS-1:0] skid_data;
  logic                   in_transfer;
  logic                   advance;

  assign in_ready = ~skid_valid;
  assign in_transfer = in_valid & in_ready;

  // Move the output register when it is empty or taken
  assign advance = ~setup_valid | setup_ready;

  // Output register
  always_ff @(posedge clk) begin
    if (core_reset) begin
      setup_valid <= 1'b0;
    end else if (advance) begin
      setup_valid <= skid_valid | in_transfer;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & skid_valid) begin
      setup_data <= skid_data;
    end else if (advance & in_transfer) begin
      setup_data <= in_data;
    end
  end

  // Skid register
  always_ff @(posedge clk) begin
    if (core_reset) begin
      skid_valid <= 1'b0;
    end else if (advance) begin
      skid_valid <= 1'b0;
    end else if (in_transfer) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (~advance & in_transfer) begin
      skid_data <= in_data;
    end
  end

  assign setup_port_idle = ~setup_valid & ~skid_valid;

  // Count vertices as setup takes them
  always_ff @(posedge clk) begin
    if (core_reset) begin
      event_output <= 1'b0;
    end else begin
      event_output <= setup_valid & setup_ready;
    end
  end

endmodule
