module regfile_probe (
  input logic wclk,
  input logic wen_in,
  input logic rclk,
  input logic ren_in
);

  int index;

  initial begin
    index = sram_enable_pkg::register_macro($sformatf("%m"), sram_enable_pkg::KIND_CHECK);
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      sram_enable_pkg::writes[index]++;
      if (sram_enable_tb.bench.scan_en) begin
        sram_enable_pkg::scan_enables[index]++;
      end
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      sram_enable_pkg::reads[index]++;
      if (sram_enable_tb.bench.scan_en) begin
        sram_enable_pkg::scan_enables[index]++;
      end
    end
  end

endmodule
