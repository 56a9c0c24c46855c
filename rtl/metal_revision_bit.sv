// One bit of the metal revision, held by a pair of kit tie cells.
module metal_revision_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  // Both tie cells stand in the base layers, and synthesis keeps the unloaded
  // one. A metal-only change flips the bit by moving its net from one tie
  // output to the other, and its RTL patch changes VALUE to match.
  (* keep *)
  TIEHIx1_ASAP7_75t_L u_high (
    .H (high)
  );

  (* keep *)
  TIELOx1_ASAP7_75t_L u_low (
    .L (low)
  );

  assign value = VALUE ? high : low;

endmodule
