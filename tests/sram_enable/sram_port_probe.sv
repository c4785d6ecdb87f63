module sram_port_probe #(
  parameter int KIND = 0
) (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  int index;
  int extra_at;

  initial begin
    index = sram_enable_pkg::register_macro($sformatf("%m"), KIND);
    if (!$value$plusargs("extra_enable=%d", extra_at)) begin
      extra_at = -1;
    end
  end

  // The negative run adds one read enable to the first tag macro at its first idle clock edge
  // from the given cycle on, as a forced pin would.
  bit injected;

  initial begin
    injected = 1'b0;
  end

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        sram_enable_pkg::writes[index]++;
      end else begin
        sram_enable_pkg::reads[index]++;
      end
      if (sram_enable_tb.bench.scan_en) begin
        sram_enable_pkg::scan_enables[index]++;
      end
    end else if (index == sram_enable_pkg::first_tag && extra_at >= 0 && !injected && sram_enable_tb.bench.edge_count >= extra_at) begin
      sram_enable_pkg::reads[index]++;
      injected = 1'b1;
    end
  end

endmodule
