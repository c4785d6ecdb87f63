module queue_slot_check (
  input  logic        rst_n,
  input  logic        alloc,
  input  logic [1:0]  rank,
  input  logic        valid,
  input  logic [33:0] word
);

  always_comb begin
    if (rst_n) begin
      // no fill taken into slot 0
      assert (!(alloc && rank == 2'd2));
      // slot 0 holds only invalid words
      assert (!valid || word[31:30] == 2'd0);
    end
  end

endmodule

module start_in_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode
);

  logic [2:0] cycle = 3'd0;

  always_ff @(posedge clk) begin
    if (cycle != 3'd7) begin
      cycle <= cycle + 3'd1;
    end
  end

  // four cycles of reset carry it through the synchronizer and the unit
  // gate enables; after that the reset is free
  always_comb begin
    assume (!scan_en);
    assume (!test_mode);
    if (cycle < 3'd4) begin
      assume (!rst_n);
    end
  end

endmodule

bind stag_tag_side queue_slot_check u_queue_slot_check (
  .rst_n(rst_n),
  .alloc(alloc[0]),
  .rank (alloc_rank[0]),
  .valid(slot_valid[0]),
  .word (slot_word[0])
);

bind gully_stag start_in_reset u_start_in_reset (
  .clk      (clk),
  .rst_n    (rst_n),
  .scan_en  (scan_en),
  .test_mode(test_mode)
);
