module sram_enable_tb;

  gully_stag_tb bench ();

  bind fakeram7_256x34 sram_port_probe #(.KIND(0)) enable_probe (.clk(clk), .ce_in(ce_in), .we_in(we_in));
  bind fakeram7_64x256 sram_port_probe #(.KIND(1)) enable_probe (.clk(clk), .ce_in(ce_in), .we_in(we_in));
  bind fakeregfile_64x64 regfile_probe enable_probe (.wclk(wclk), .wen_in(wen_in), .rclk(rclk), .ren_in(ren_in));

  // scan_en is raised for a stretch of the run. With scan_only the counts are not compared.
  longint scan_from;
  bit scan_only;
  localparam int SCAN_CYCLES = 400;

  initial begin
    if (!$value$plusargs("scan_from=%d", scan_from)) begin
      scan_from = -1;
    end
    scan_only = $test$plusargs("scan_only");
  end

  always @(negedge bench.clk) begin
    if (scan_from >= 0 && bench.edge_count == scan_from) begin
      bench.scan_en = 1'b1;
    end
    if (scan_from >= 0 && bench.edge_count == scan_from + SCAN_CYCLES) begin
      bench.scan_en = 1'b0;
    end
  end

  final begin
    longint lookups;
    longint sweeps;
    longint expected_writes [$];
    longint tag_writes [$];
    int counts [3];
    int errors;

    lookups = bench.snoops_accepted + bench.victims_accepted;
    sweeps = bench.resets_done + 1;
    for (int side = 0; side < 2; side++) begin
      for (int way = 0; way < 4; way++) begin
        expected_writes.push_back(bench.entry_writes[side][way] + 256 * sweeps);
      end
    end
    errors = 0;
    counts = '{0, 0, 0};

    $display("macro enables: %0d lookups, %0d sweeps, %0d dirty lines in, %0d lines out", lookups, sweeps,
             bench.dirty_answers, bench.lines_sent);
    foreach (sram_enable_pkg::names[k]) begin
      longint expected_reads;
      longint expected;
      int kind;
      kind = sram_enable_pkg::kinds[k];
      counts[kind]++;
      expected_reads = (kind == 0) ? lookups : bench.lines_sent;
      $display("  %s: %0d reads (expected %0d), %0d writes, %0d enables in scan", sram_enable_pkg::names[k],
               sram_enable_pkg::reads[k], expected_reads, sram_enable_pkg::writes[k], sram_enable_pkg::scan_enables[k]);
      if (sram_enable_pkg::scan_enables[k] != 0) begin
        $display("SRAM ENABLE error: %s enabled %0d times while scan_en was 1", sram_enable_pkg::names[k],
                 sram_enable_pkg::scan_enables[k]);
        errors++;
      end
      if (scan_only) begin
        continue;
      end
      if (sram_enable_pkg::reads[k] != expected_reads) begin
        $display("SRAM ENABLE error: %s has %0d read enables for %0d reads", sram_enable_pkg::names[k],
                 sram_enable_pkg::reads[k], expected_reads);
        errors++;
      end
      if (kind == 0) begin
        tag_writes.push_back(sram_enable_pkg::writes[k]);
      end else begin
        expected = bench.dirty_answers;
        if (sram_enable_pkg::writes[k] != expected) begin
          $display("SRAM ENABLE error: %s has %0d write enables for %0d lines", sram_enable_pkg::names[k],
                   sram_enable_pkg::writes[k], expected);
          errors++;
        end
      end
    end

    // Tag macros are matched to sides and ways by their write counts, which the ports do not name.
    if (!scan_only) begin
      tag_writes.sort();
      expected_writes.sort();
      if (tag_writes.size() != 8 || counts[1] != 2 || counts[2] != 1) begin
        $display("SRAM ENABLE error: found %0d tag, %0d data and %0d check-bit macros", counts[0], counts[1], counts[2]);
        errors++;
      end else begin
        for (int k = 0; k < 8; k++) begin
          if (tag_writes[k] != expected_writes[k]) begin
            $display("SRAM ENABLE error: tag macro write enables %p, expected %p", tag_writes, expected_writes);
            errors++;
            break;
          end
        end
      end
    end
    if (errors == 0) begin
      $display("SRAM ENABLE PASS");
    end else begin
      $display("SRAM ENABLE FAIL");
    end
  end

endmodule
