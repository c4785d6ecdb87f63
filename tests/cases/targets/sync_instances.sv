module case_top (
  input  logic clk,
  input  logic clk_cfg,
  input  logic rst_cfg_n,
  input  logic test_mode,
  input  logic request,
  output logic request_synced,
  output logic reset_cfg_n
);

  stag_sync #(
    .WIDTH(1)
  ) u_sync (
    .clk     (clk),
    .async_in(request),
    .sync_out(request_synced)
  );

  stag_reset_sync u_rst (
    .clk      (clk_cfg),
    .rst_in_n (rst_cfg_n),
    .test_mode(test_mode),
    .rst_out_n(reset_cfg_n)
  );

endmodule
