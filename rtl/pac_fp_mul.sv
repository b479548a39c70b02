// Floating-point multiplier

module pac_fp_mul
  import pac_pkg::*;
(
  input  logic       clk,
  input  logic       enable,
  input  pac_float_t a,
  input  pac_float_t b,
  output pac_float_t result
);

  // Form two partial products
  logic [35:0] product_low;
  logic [35:0] product_high;
  logic signed [11:0] exponent_sum;

  assign product_low = a.significand * b.significand[11:0];
  assign product_high = a.significand * b.significand[23:12];
  assign exponent_sum = {a.exponent[10], a.exponent} + {b.exponent[10], b.exponent};

  // Stage 1 registers
  logic [35:0] product_low_q;
  logic [35:0] product_high_q;
  logic signed [11:0] exponent_q;
  logic sign_q;
  logic zero_q;

  always_ff @(posedge clk) begin
    if (enable) begin
      product_low_q <= product_low;
      product_high_q <= product_high;
      exponent_q <= exponent_sum;
      sign_q <= a.sign ^ b.sign;
      zero_q <= a.zero || b.zero;
    end
  end

  // Sum the partial products
  logic [47:0] product;

  assign product = {12'd0, product_low_q} + {product_high_q, 12'd0};

  // Normalize by at most one place
  logic [23:0] truncated;
  logic guard;
  logic rest;
  logic signed [11:0] exponent_normal;

  always_comb begin
    if (product[47]) begin
      truncated = product[47:24];
      guard = product[23];
      rest = |product[22:0];
      exponent_normal = exponent_q + 12'sd1;
    end else begin
      truncated = product[46:23];
      guard = product[22];
      rest = |product[21:0];
      exponent_normal = exponent_q;
    end
  end

  // Round to nearest even
  logic round_up;
  logic [24:0] rounded;
  pac_float_t outcome;

  assign round_up = guard && (rest || truncated[0]);
  assign rounded = {1'b0, truncated} + {24'd0, round_up};

  always_comb begin
    outcome.zero = 1'b0;
    outcome.sign = sign_q;
    if (rounded[24]) begin
      outcome.exponent = exponent_normal[10:0] + 11'sd1;
      outcome.significand = 24'h80_0000;
    end else begin
      outcome.exponent = exponent_normal[10:0];
      outcome.significand = rounded[23:0];
    end
    if (zero_q) begin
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
