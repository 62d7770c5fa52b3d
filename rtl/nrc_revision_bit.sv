module nrc_revision_bit #(
  parameter logic VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  // Both tie cells stay, side by side, so that the bit is changed in M1 and M2 alone by moving
  // the output net to the other cell.
  (* keep *) TIEHIx1_ASAP7_75t_R u_high (
    .H(high)
  );

  (* keep *) TIELOx1_ASAP7_75t_R u_low (
    .L(low)
  );

  assign value = VALUE ? high : low;

endmodule
