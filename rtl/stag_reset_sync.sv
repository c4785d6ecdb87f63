module stag_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic meta;
  logic released;
  logic functional_mode;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta <= 1'b0;
      released <= 1'b0;
    end else begin
      meta <= 1'b1;
      released <= meta;
    end
  end

  // scan test drives the reset straight from the pin. the bypass is built
  // from kit cells because synthesis merged a written mux into a gate whose
  // consensus term kept the reset pin timed as data with test_mode held at 0
  INVx1_ASAP7_75t_L u_mode_inverter (
    .A(test_mode),
    .Y(functional_mode)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1(test_mode),
    .A2(rst_in_n),
    .B1(functional_mode),
    .B2(released),
    .Y (rst_out_n)
  );

endmodule
