// Reset window of one clock domain

`timescale 1ns/1ps

module pac_tb_reset_window (
  input  logic clock,
  input  logic reset_n,
  output logic closed,
  output logic interior,
  output logic busy,
  output logic first_open,
  output logic settled
);

  // Edges are counted from the reset's change. E1 and E2 are the first two rising edges after
  // the fall, R1 and R2 those after the rise. The flags describe the next rising edge.
  int fall_edges = 0;
  int rise_edges = 0;
  logic active = 1'b1;
  logic ever_settled = 1'b0;

  // Restart the count at each change
  always @(negedge reset_n) begin
    fall_edges = 0;
    active = 1'b1;
  end

  always @(posedge reset_n) begin
    rise_edges = 0;
  end

  // Count rising edges
  always @(posedge clock) begin
    if (!reset_n) begin
      fall_edges = fall_edges + 1;
    end else if (active) begin
      rise_edges = rise_edges + 1;
      if (rise_edges >= 3) begin
        active = 1'b0;
        ever_settled = 1'b1;
      end
    end
  end

  // Ports are checked closed from E4 to R2, the interior of the stated window
  assign closed = active && ((!reset_n && fall_edges + 1 >= 4) || (reset_n && rise_edges + 1 <= 2));
  assign interior = active && ((!reset_n && fall_edges + 1 >= 4) || (reset_n && rise_edges + 1 <= 1));
  assign busy = active && (!reset_n || rise_edges + 1 <= 2);
  assign first_open = active && reset_n && rise_edges + 1 == 3;
  assign settled = ever_settled && !active;

endmodule
