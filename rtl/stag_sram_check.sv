module stag_sram_check (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [5:0]  write_addr,
  input  logic [63:0] wdata,
  input  logic        read_enable,
  input  logic [5:0]  read_addr,
  output logic [63:0] rdata
);

  fakeregfile_64x64 u_regfile (
    .wclk     (clk),
    .wen_in   (write_enable & ~scan_en),
    .waddr_in (write_addr),
    .wdata_in (wdata),
    .wmask_in ({64{1'b1}}),
    .rclk     (clk),
    .ren_in   (read_enable & ~scan_en),
    .raddr_in (read_addr),
    .rdata_out(rdata)
  );

endmodule
