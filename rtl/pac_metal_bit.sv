// Metal-programmable constant bit

module pac_metal_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  // Keep both tie cells, the unused one beside the used one, so that a metal change can move the
  // output net from one to the other. Synthesis cannot see through a tie cell, so the constant is
  // not folded into the logic that reads it.
  (* keep *) TIEHIx1_ASAP7_75t_L u_high (
    .H (high)
  );

  (* keep *) TIELOx1_ASAP7_75t_L u_low (
    .L (low)
  );

  assign value = VALUE ? high : low;

endmodule
