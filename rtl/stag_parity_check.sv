module stag_parity_check #(
  parameter int WIDTH_A = 8,
  parameter int WIDTH_B = 8
) (
  input  logic [WIDTH_A-1:0] half_a,
  input  logic [WIDTH_B-1:0] half_b,
  output logic [1:0]         pair
);

  // even parity checker of I. E. Schreiber Jansch, "Conception de contrôleurs
  // autotestables pour des hypothèses de pannes analytiques", thesis, INP
  // Grenoble, 1985, section II.2.1: the word is split in two groups and the
  // parity of group B is inverted, so a good word gives 01 or 10
  assign pair[1] = ^half_a;
  assign pair[0] = ~^half_b;

endmodule
