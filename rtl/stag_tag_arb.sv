module stag_tag_arb (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        snoop_valid,
  input  logic [43:6] snoop_line,
  input  logic        victim_valid,
  input  logic [43:6] victim_line,
  input  logic [3:0]  victim_index,
  input  logic        write_pending,
  input  logic        lookup_wanted_next,
  input  logic        write_pending_next,

  output logic        lookup_cycle,
  output logic [43:6] lookup_line,
  output logic        write_cycle,
  output logic        write_slot_next,
  output logic        sweep_cycle,
  output logic [7:0]  sweep_set,
  output logic        snoop_grant,
  output logic        victim_grant,

  output logic        read_valid,
  output logic        read_victim,
  output logic [3:0]  read_index,

  output logic        result_valid,
  output logic        result_victim,
  output logic [3:0]  result_index,

  output logic        sweep_active,
  output logic        busy
);

  logic        lookup_wanted;
  logic        last_was_write;
  logic        prefer_victim;
  logic        sweep_run;

  // slot choice
  // a waiting lookup and waiting writes take turns, so neither waits more
  // than one cycle for the other
  assign lookup_wanted = snoop_valid | victim_valid;
  assign sweep_cycle = sweep_run;
  assign lookup_cycle = ~sweep_active & lookup_wanted & (~write_pending | last_was_write);
  assign write_cycle = ~sweep_active & write_pending & (~lookup_wanted | ~last_was_write);

  assign victim_grant = lookup_cycle & victim_valid & (~snoop_valid | prefer_victim);
  assign snoop_grant = lookup_cycle & snoop_valid & ~victim_grant;

  assign lookup_line = victim_grant ? victim_line : snoop_line;

  // array write enable of the next cycle
  // the same choice as above, made from the next state of every flop that
  // feeds it, so the tag sides can register their macro write enables. a
  // unit whose clock stops at an edge holds exactly its next state there
  logic sweep_active_next;
  logic last_was_write_next;

  assign sweep_active_next = ~rst_n | (sweep_active & ~(sweep_run & (sweep_set == 8'd255)));
  assign last_was_write_next = rst_n & (write_cycle | (last_was_write & ~lookup_cycle));
  assign write_slot_next = sweep_active_next
                         | (write_pending_next & (~lookup_wanted_next | ~last_was_write_next));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_was_write <= 1'b0;
      prefer_victim <= 1'b0;
    end else begin
      if (write_cycle) begin
        last_was_write <= 1'b1;
      end else if (lookup_cycle) begin
        last_was_write <= 1'b0;
      end

      if (snoop_grant) begin
        prefer_victim <= 1'b1;
      end else if (victim_grant) begin
        prefer_victim <= 1'b0;
      end
    end
  end

  // sweep after reset
  // the sweep starts one edge after the release, so the arrays see no
  // access while the reset is asserted and the reset net stays off the
  // macro enables
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_run <= 1'b0;
      sweep_set <= 8'd0;
    end else if (sweep_run) begin
      sweep_set <= sweep_set + 8'd1;
      if (sweep_set == 8'd255) begin
        sweep_active <= 1'b0;
        sweep_run <= 1'b0;
      end
    end else if (sweep_active) begin
      sweep_run <= 1'b1;
    end
  end

  // read and result stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      read_valid <= lookup_cycle;
      result_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_cycle) begin
      read_victim <= victim_grant;
      read_index <= victim_index;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      result_victim <= read_victim;
      result_index <= read_index;
    end
  end

  assign busy = sweep_active | read_valid | result_valid;

endmodule
