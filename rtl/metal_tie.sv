// One constant bit that a metal-only change can flip.
module metal_tie #(
  parameter bit VALUE = 1'b0
) (
  output logic level
);

  logic high;
  logic low;

  // Both cells stay, so that the bit can move to the other one in metal alone.
  (* keep, dont_touch *) TIEHIx1_ASAP7_75t_L u_high (.H(high));
  (* keep, dont_touch *) TIELOx1_ASAP7_75t_L u_low (.L(low));

  assign level = VALUE ? high : low;

endmodule
