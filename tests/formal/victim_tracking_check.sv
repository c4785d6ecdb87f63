`ifdef LOOKUP_ASSUMED
`define LOOKUP(condition) assume (condition)
`else
`define LOOKUP(condition) assert (condition)
`endif

`ifdef LOOKUP_ONLY
`define DROP(condition)
`else
`define DROP(condition) assert (condition)
`endif

module victim_tracking_check
  import stag_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        started,
  input  logic        clock_on,
  input  logic        tag_clock_on,
  input  logic        close,
  input  logic [3:0]  close_index,
  input  logic        read_valid,
  input  logic        read_victim,
  input  logic [3:0]  read_index,
  input  logic        result_valid,
  input  logic        result_victim,
  input  logic [3:0]  result_index,
  input  logic        fill_commit [2],
  input  logic [7:0]  fill_set [2],
  input  logic [1:0]  fill_way [2],
  input  logic        evict_commit [2],
  input  logic [7:0]  evict_set [2],
  input  logic [1:0]  evict_way [2],
  input  logic        head_valid,
  input  logic [3:0]  head_index,
  input  logic        ready,
  input  logic [4:0]  open_count,
  input  logic [3:0]  queue_index [VICTIMS],
  input  logic [3:0]  queue_read,
  input  logic [3:0]  queue_write,
  input  logic [4:0]  queue_count,
  input  logic [37:0] line_q [VICTIMS],
  input  logic        open_q [VICTIMS],
  input  logic        looked_q [VICTIMS],
  input  logic        tracking_q [VICTIMS],
  input  logic [3:0]  pending_q [VICTIMS][2],
  input  logic [3:0]  drop_q [VICTIMS][2]
);

  // the mutant's flags and drop masks, on the engine clock. its close
  // sets the flag where the engine clears it
  logic       tracking [VICTIMS];
  logic [3:0] drop [VICTIMS][2];

  always_ff @(posedge clk) begin
    if (clock_on) begin
      for (int v = 0; v < VICTIMS; v++) begin
        if (!rst_n) begin
          tracking[v] <= 1'b0;
        end else if ((close && close_index == 4'(v)) || (read_valid && read_victim && read_index == 4'(v))) begin
          tracking[v] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clock_on) begin
      for (int v = 0; v < VICTIMS; v++) begin
        if (read_valid && read_victim && read_index == 4'(v)) begin
          for (int s = 0; s < 2; s++) begin
            drop[v][s] <= '0;
          end
        end else if (tracking[v]) begin
          for (int s = 0; s < 2; s++) begin
            if (fill_commit[s] && fill_set[s] == line_q[v][7:0]) begin
              drop[v][s][fill_way[s]] <= 1'b1;
            end
            if (evict_commit[s] && evict_set[s] == line_q[v][7:0]) begin
              drop[v][s][evict_way[s]] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // queue slots in use
  logic [VICTIMS-1:0] occupied;
  logic [3:0]         distance;
  logic [4:0]         opened;

  always_comb begin
    for (int slot = 0; slot < VICTIMS; slot++) begin
      distance = 4'(slot) - queue_read;
      occupied[slot] = {1'b0, distance} < queue_count;
    end

    opened = '0;
    for (int v = 0; v < VICTIMS; v++) begin
      opened = opened + 5'(open_q[v]);
    end
  end

  // an entry waits for its lookup in exactly one place: a queue slot, the
  // head or the read stage
  always_comb begin
    if (started) begin
      for (int slot = 0; slot < VICTIMS; slot++) begin
        if (occupied[slot]) begin
          `LOOKUP(open_q[queue_index[slot]] && !looked_q[queue_index[slot]]);
          `LOOKUP(!head_valid || queue_index[slot] != head_index);
          `LOOKUP(!(read_valid && read_victim) || queue_index[slot] != read_index);
          for (int other = slot + 1; other < VICTIMS; other++) begin
            `LOOKUP(!occupied[other] || queue_index[slot] != queue_index[other]);
          end
        end
      end
      if (head_valid) begin
        `LOOKUP(open_q[head_index] && !looked_q[head_index]);
        `LOOKUP(!(read_valid && read_victim) || head_index != read_index);
      end
      if (read_valid && read_victim) begin
        `LOOKUP(open_q[read_index] && !looked_q[read_index]);
      end
      if (result_valid && result_victim) begin
        `LOOKUP(open_q[result_index] && !looked_q[result_index] && tracking_q[result_index]);
      end
      if (head_valid || (read_valid && read_victim) || (result_valid && result_victim)) begin
        `LOOKUP(tag_clock_on);
      end

      for (int v = 0; v < VICTIMS; v++) begin
        if (open_q[v]) begin
          `LOOKUP(clock_on);
        end else begin
          `LOOKUP(!looked_q[v] && !tracking_q[v]);
          `LOOKUP(pending_q[v][0] == 4'd0 && pending_q[v][1] == 4'd0);
        end
        if (pending_q[v][0] != 4'd0 || pending_q[v][1] != 4'd0) begin
          `LOOKUP(tracking_q[v]);
        end
      end

      `LOOKUP(open_count == opened);
      `LOOKUP(!ready || opened != 5'(VICTIMS));
      `LOOKUP(queue_count <= 5'(VICTIMS));
      `LOOKUP(4'(queue_count) == queue_write - queue_read);
    end
  end

  // a set flag of the engine agrees with the mutant's, so the two read the
  // same mask for every entry with invalidations pending
  always_comb begin
    if (started) begin
      for (int v = 0; v < VICTIMS; v++) begin
        if (tracking_q[v]) begin
          `DROP(tracking[v]);
        end
        for (int s = 0; s < 2; s++) begin
          if (tracking_q[v]) begin
            `DROP(drop[v][s] == drop_q[v][s]);
          end
          if (pending_q[v][s] != 4'd0) begin
            `DROP(drop[v][s] == drop_q[v][s]);
          end
        end
      end
    end
  end

endmodule

bind gully_stag victim_tracking_check u_victim_tracking_check (
  .clk          (clk),
  .rst_n        (u_binv_engine.rst_n),
  .started      (u_proof_reset.started),
  .clock_on     (enable_victim),
  .tag_clock_on (enable_tag),
  .close        (u_binv_engine.close),
  .close_index  (u_binv_engine.close_index),
  .read_valid   (u_binv_engine.read_valid),
  .read_victim  (u_binv_engine.read_victim),
  .read_index   (u_binv_engine.read_index),
  .result_valid (u_binv_engine.result_valid),
  .result_victim(u_binv_engine.result_victim),
  .result_index (u_binv_engine.result_index),
  .fill_commit  (u_binv_engine.fill_commit),
  .fill_set     (u_binv_engine.fill_set),
  .fill_way     (u_binv_engine.fill_way),
  .evict_commit (u_binv_engine.evict_commit),
  .evict_set    (u_binv_engine.evict_set),
  .evict_way    (u_binv_engine.evict_way),
  .head_valid   (u_binv_engine.head_valid),
  .head_index   (u_binv_engine.head_index),
  .ready        (l2_vic_ready),
  .open_count   (u_binv_engine.open_count),
  .queue_index  (u_binv_engine.queue_index),
  .queue_read   (u_binv_engine.queue_read),
  .queue_write  (u_binv_engine.queue_write),
  .queue_count  (u_binv_engine.queue_count),
  .line_q       (u_binv_engine.line_q),
  .open_q       (u_binv_engine.open_q),
  .looked_q     (u_binv_engine.looked_q),
  .tracking_q   (u_binv_engine.tracking_q),
  .pending_q    (u_binv_engine.pending_q),
  .drop_q       (u_binv_engine.drop_q)
);
