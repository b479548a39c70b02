// Floating-point adder

module pac_fp_add
  import pac_pkg::*;
(
  input  logic       clk,
  input  logic       enable,
  input  pac_float_t a,
  input  pac_float_t b,
  output pac_float_t result
);

  // Count leading zeros of the raw sum
  function automatic logic [4:0] leading_zeros(input logic [27:0] value);
    logic [4:0] count;
    logic found;
    count = 5'd0;
    found = 1'b0;
    for (int i = 27; i >= 0; i--) begin
      if (!found && value[i]) begin
        found = 1'b1;
      end else if (!found) begin
        count = count + 5'd1;
      end
    end
    return count;
  endfunction

  // Order operands by magnitude
  logic a_larger;
  pac_float_t larger;
  pac_float_t smaller;

  assign a_larger = b.zero || (!a.zero && ((a.exponent > b.exponent) || ((a.exponent == b.exponent) && (a.significand >= b.significand))));
  assign larger = a_larger ? a : b;
  assign smaller = a_larger ? b : a;

  // Align the smaller operand with three extra bits
  logic [11:0] difference_ab;
  logic [11:0] difference_ba;
  logic [11:0] difference;
  logic far;
  logic [4:0] shift;
  logic [26:0] small_extended;
  logic [26:0] aligned;
  logic [26:0] lost_mask;
  logic sticky;

  assign difference_ab = {a.exponent[10], a.exponent} - {b.exponent[10], b.exponent};
  assign difference_ba = {b.exponent[10], b.exponent} - {a.exponent[10], a.exponent};
  assign difference = a_larger ? difference_ab : difference_ba;
  assign far = difference > 12'd26;
  assign shift = difference[4:0];
  assign small_extended = smaller.zero ? 27'd0 : {smaller.significand, 3'b000};
  assign lost_mask = far ? {27{1'b1}} : ((27'd1 << shift) - 27'd1);
  assign aligned = far ? 27'd0 : (small_extended >> shift);
  assign sticky = |(small_extended & lost_mask);

  // Add or subtract magnitudes
  logic subtract;
  logic [27:0] large_term;
  logic [27:0] small_term;
  logic [27:0] sum;

  assign subtract = a.sign ^ b.sign;
  assign large_term = {1'b0, larger.significand, 3'b000};
  assign small_term = {1'b0, aligned[26:1], aligned[0] | sticky};
  assign sum = subtract ? (large_term - small_term) : (large_term + small_term);

  // Stage 1 registers
  logic [27:0] sum_q;
  logic sign_q;
  logic signed [10:0] exponent_q;

  always_ff @(posedge clk) begin
    if (enable) begin
      sum_q <= sum;
      sign_q <= larger.sign;
      exponent_q <= larger.exponent;
    end
  end

  // Normalize
  logic [4:0] zeros;
  logic [27:0] normal;
  logic [23:0] truncated;
  logic guard;
  logic rest;
  logic round_up;
  logic [24:0] rounded;
  logic signed [10:0] exponent_normal;
  pac_float_t outcome;

  assign zeros = leading_zeros(sum_q);
  assign normal = sum_q << zeros;
  assign truncated = normal[27:4];
  assign guard = normal[3];
  assign rest = |normal[2:0];
  assign exponent_normal = exponent_q + 11'sd1 - $signed({6'd0, zeros});

  // Round to nearest even
  assign round_up = guard && (rest || truncated[0]);
  assign rounded = {1'b0, truncated} + {24'd0, round_up};

  always_comb begin
    outcome.zero = 1'b0;
    outcome.sign = sign_q;
    if (rounded[24]) begin
      outcome.exponent = exponent_normal + 11'sd1;
      outcome.significand = 24'h80_0000;
    end else begin
      outcome.exponent = exponent_normal;
      outcome.significand = rounded[23:0];
    end
    if (sum_q == 28'd0) begin
      outcome = '0;
      outcome.zero = 1'b1;
    end
  end

  // Stage 2 registers
  always_ff @(posedge clk) begin
    if (enable) begin
      result <= outcome;
    end
  end

endmodule
