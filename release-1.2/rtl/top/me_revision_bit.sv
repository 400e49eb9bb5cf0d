module me_revision_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  // Both ties stay in the base layers side by side, so that a metal edit can move the bit
  // from one to the other.
  (* dont_touch = "true" *)
  TIEHIx1_ASAP7_75t_R u_high (
    .H(high)
  );

  (* dont_touch = "true" *)
  TIELOx1_ASAP7_75t_R u_low (
    .L(low)
  );

  assign value = VALUE ? high : low;

endmodule
