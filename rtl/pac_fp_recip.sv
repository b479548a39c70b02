// Floating-point reciprocal

module pac_fp_recip
  import pac_pkg::*;
(
  input  logic       clk,
  input  logic       enable,
  input  pac_float_t value,
  output pac_float_t result
);

  // Reciprocal table, 10 bits an entry
  logic [9:0] table_values [256];

  for (genvar i = 0; i < 256; i++) begin : gen_table
    assign table_values[i] = 10'((((1 << 20) / (513 + 2 * i)) + 1) / 2);
  end

  // Look up the seed and multiply
  logic [9:0] seed;
  logic [33:0] product;

  assign seed = table_values[value.significand[22:15]];
  assign product = value.significand * seed;

  // Stage 1 registers
  logic [33:0] product_q;
  logic [9:0] seed_q;
  logic signed [10:0] exponent_q;
  logic sign_q;
  logic zero_q;

  always_ff @(posedge clk) begin
    if (enable) begin
      product_q <= product;
      seed_q <= seed;
      exponent_q <= value.exponent;
      sign_q <= value.sign;
      zero_q <= value.zero;
    end
  end

  // Form the Newton correction
  logic [33:0] correction;

  assign correction = 34'd0 - product_q;

  // Stage 2 registers
  logic [24:0] correction_q;
  logic [9:0] seed_qq;
  logic signed [10:0] exponent_qq;
  logic sign_qq;
  logic zero_qq;

  always_ff @(posedge clk) begin
    if (enable) begin
      correction_q <= correction[33:9];
      seed_qq <= seed_q;
      exponent_qq <= exponent_q;
      sign_qq <= sign_q;
      zero_qq <= zero_q;
    end
  end

  // Apply the correction and normalize
  logic [34:0] refined;
  logic [23:0] estimate;
  pac_float_t outcome;

  assign refined = seed_qq * correction_q;
  assign estimate = refined[33:10];

  always_comb begin
    outcome.zero = 1'b0;
    outcome.sign = sign_qq;
    if (estimate[23]) begin
      outcome.exponent = -exponent_qq - 11'sd1;
      outcome.significand = estimate;
    end else begin
      outcome.exponent = -exponent_qq - 11'sd2;
      outcome.significand = {estimate[22:0], 1'b0};
    end
    if (zero_qq) begin
      outcome = '0;
      outcome.zero = 1'b1;
    end
  end

  // Stage 3 registers
  always_ff @(posedge clk) begin
    if (enable) begin
      result <= outcome;
    end
  end

endmodule
