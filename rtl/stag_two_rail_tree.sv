module stag_two_rail_tree #(
  parameter int PAIRS = 80
) (
  input  logic [2*PAIRS-1:0] pairs,
  output logic [1:0]         pair_out
);

  // heap order: node n combines nodes 2n+1 and 2n+2 and the pairs are the
  // last PAIRS nodes, which gives a depth of ceil(log2(PAIRS))
  localparam int NODES = 2 * PAIRS - 1;

  logic [1:0] node [NODES];

  for (genvar k = 0; k < PAIRS; k++) begin : g_leaf
    assign node[PAIRS - 1 + k] = pairs[2*k +: 2];
  end

  for (genvar n = 0; n < PAIRS - 1; n++) begin : g_cell
    stag_two_rail u_cell (
      .pair_a  (node[2*n + 1]),
      .pair_b  (node[2*n + 2]),
      .pair_out(node[n])
    );
  end

  assign pair_out = node[0];

endmodule
