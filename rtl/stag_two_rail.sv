module stag_two_rail (
  input  logic [1:0] pair_a,
  input  logic [1:0] pair_b,
  output logic [1:0] pair_out
);

  logic a1;
  logic b1;
  logic a2;
  logic b2;

  assign a1 = pair_a[1];
  assign b1 = pair_a[0];
  assign a2 = pair_b[1];
  assign b2 = pair_b[0];

  // two-rail checker cell of I. E. Schreiber Jansch, "Conception de
  // contrôleurs autotestables pour des hypothèses de pannes analytiques",
  // thesis, INP Grenoble, 1985, section II.2.2
  assign pair_out[1] = (a1 & b2) | (b1 & a2);
  assign pair_out[0] = (a1 & a2) | (b1 & b2);

endmodule
