// Internal format to binary32

module pac_fp_encode
  import pac_pkg::*;
(
  input  pac_float_t  value,
  output logic [31:0] result
);

  logic underflow;
  logic overflow;
  logic [10:0] biased;

  assign underflow = value.zero || (value.exponent < -11'sd126);
  assign overflow = value.exponent > 11'sd127;
  assign biased = value.exponent + 11'sd127;

  // Flush to zero or saturate to infinity
  always_comb begin
    if (underflow) begin
      result = 32'h0000_0000;
    end else if (overflow) begin
      result = {value.sign, 8'hff, 23'd0};
    end else begin
      result = {value.sign, biased[7:0], value.significand[22:0]};
    end
  end

endmodule
