// Plane distance pipeline

module pac_clip_distance
  import pac_pkg::*;
(
  input  logic        clk,
  input  logic        enable,
  input  logic [255:0] vertex,
  input  logic [3:0]  plane,
  input  logic        depth_zero_one,
  input  pac_float_t  guard_x,
  input  pac_float_t  guard_y,
  output pac_float_t  distance
);

  // Negate an internal value
  function automatic pac_float_t negate(input pac_float_t value);
    pac_float_t flipped;
    flipped = value;
    flipped.sign = value.zero ? 1'b0 : !value.sign;
    return flipped;
  endfunction

  // Decode the components
  pac_float_t component [8];

  for (genvar k = 0; k < 8; k++) begin : gen_decode
    pac_fp_decode u_decode (.value(vertex[32*k +: 32]), .result(component[k]));
  end

  // Choose the operands of each plane
  pac_float_t zero_value;
  pac_float_t factor;
  pac_float_t addend;
  pac_float_t direct;
  logic use_product;

  always_comb begin
    zero_value = '0;
    zero_value.zero = 1'b1;
    factor = (plane == 4'(PLANE_LEFT) || plane == 4'(PLANE_RIGHT)) ? guard_x : guard_y;
    use_product = 1'b0;
    direct = zero_value;
    addend = zero_value;
    case (plane)
      4'(PLANE_NEAR): begin
        direct = component[2];
        addend = depth_zero_one ? zero_value : component[3];
      end
      4'(PLANE_FAR): begin
        direct = component[3];
        addend = negate(component[2]);
      end
      4'(PLANE_LEFT): begin
        use_product = 1'b1;
        addend = component[0];
      end
      4'(PLANE_RIGHT): begin
        use_product = 1'b1;
        addend = negate(component[0]);
      end
      4'(PLANE_BOTTOM): begin
        use_product = 1'b1;
        addend = component[1];
      end
      4'(PLANE_TOP): begin
        use_product = 1'b1;
        addend = negate(component[1]);
      end
      4'd6: begin
        direct = component[4];
      end
      4'd7: begin
        direct = component[5];
      end
      4'd8: begin
        direct = component[6];
      end
      4'd9: begin
        direct = component[7];
      end
      default: begin
        direct = zero_value;
      end
    endcase
  end

  // Scale w by the guard-band factor
  pac_float_t product;

  pac_fp_mul u_product (
    .clk    (clk),
    .enable (enable),
    .a      (factor),
    .b      (component[3]),
    .result (product)
  );

  // Delay the other operands alongside
  pac_float_t direct_delay [2];
  pac_float_t addend_delay [2];
  logic use_product_delay [2];

  always_ff @(posedge clk) begin
    if (enable) begin
      direct_delay[0] <= direct;
      addend_delay[0] <= addend;
      use_product_delay[0] <= use_product;
      direct_delay[1] <= direct_delay[0];
      addend_delay[1] <= addend_delay[0];
      use_product_delay[1] <= use_product_delay[0];
    end
  end

  // Sum to the distance
  pac_fp_add u_sum (
    .clk    (clk),
    .enable (enable),
    .a      (use_product_delay[1] ? product : direct_delay[1]),
    .b      (addend_delay[1]),
    .result (distance)
  );

endmodule
