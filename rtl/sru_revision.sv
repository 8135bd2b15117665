module sru_revision (
  output logic [3:0] revision
);

  // One tie cell per bit, so that a metal change can move each bit to the tie of the other
  // value that the flow places beside it.
  TIEHIx1_ASAP7_75t_R u_bit_0 (
    .H(revision[0])
  );

  TIELOx1_ASAP7_75t_R u_bit_1 (
    .L(revision[1])
  );

  TIELOx1_ASAP7_75t_R u_bit_2 (
    .L(revision[2])
  );

  TIELOx1_ASAP7_75t_R u_bit_3 (
    .L(revision[3])
  );

endmodule
