module proof_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode
);

  logic [2:0] cycle = 3'd0;
  logic       started;

  always_ff @(posedge clk) begin
    if (!started) begin
      cycle <= cycle + 3'd1;
    end
  end

  // four cycles of reset carry it through the synchronizer and the unit
  // gate enables. after them the reset is free and the checks apply
  assign started = cycle >= 3'd4;

  always_comb begin
    assume (!scan_en);
    assume (!test_mode);
    if (!started) begin
      assume (!rst_n);
    end
  end

endmodule

bind gully_stag proof_reset u_proof_reset (
  .clk      (clk),
  .rst_n    (rst_n),
  .scan_en  (scan_en),
  .test_mode(test_mode)
);
