// Binary32 to internal format

module pac_fp_decode
  import pac_pkg::*;
(
  input  logic [31:0] value,
  output pac_float_t  result
);

  logic [7:0] biased;

  assign biased = value[30:23];

  // Flush subnormals and zeros
  always_comb begin
    if (biased == 8'd0) begin
      result = '0;
      result.zero = 1'b1;
    end else begin
      result.zero = 1'b0;
      result.sign = value[31];
      result.exponent = $signed({3'b000, biased}) - 11'sd127;
      result.significand = {1'b1, value[22:0]};
    end
  end

endmodule
