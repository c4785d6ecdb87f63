module bank_reload_check (
  input  logic       clk,
  input  logic       started,
  input  logic       clock_on,
  input  logic       rst_n,
  input  logic       reset_seen,
  input  logic       accept,
  input  logic       head_load,
  input  logic       queue_load,
  input  logic [3:0] queue_write,
  input  logic [3:0] queue_read,
  input  logic [4:0] queue_count,
  input  logic       state_load,
  input  logic       open_next,
  input  logic       tracking_next,
  input  logic       looked_next,
  input  logic       recall_next,
  input  logic [3:0] pending_next [2],
  input  logic       open_q,
  input  logic       tracking_q,
  input  logic       looked_q,
  input  logic       recall_q,
  input  logic [3:0] pending_q [2]
);

  // banks that would change at an engine edge without their load
  logic queue_moves;
  logic state_moves;
  logic moved = 1'b0;

  always_comb begin
    queue_moves = !queue_load
                && (((queue_write + {3'd0, accept}) & {4{rst_n}}) != queue_write
                 || ((queue_read + {3'd0, head_load}) & {4{rst_n}}) != queue_read
                 || ((queue_count + {4'd0, accept} - {4'd0, head_load}) & {5{rst_n}}) != queue_count);
    state_moves = !state_load
                && ((open_next & rst_n) != open_q
                 || (tracking_next & rst_n) != tracking_q
                 || (looked_next & rst_n) != looked_q
                 || (recall_next & rst_n) != recall_q
                 || (pending_next[0] & {4{rst_n}}) != pending_q[0]
                 || (pending_next[1] & {4{rst_n}}) != pending_q[1]);
  end

  always_ff @(posedge clk) begin
    moved <= clock_on && (queue_moves || state_moves);
  end

  // only the first edge of a reset can find such a bank, and the next edge
  // loads every bank with zero
  always_comb begin
    if (started) begin
      if (clock_on && (queue_moves || state_moves)) begin
        assert (!rst_n && !reset_seen);
      end
      if (moved) begin
        assert (clock_on && !rst_n && reset_seen);
      end
    end
  end

endmodule

bind gully_stag bank_reload_check u_bank_reload_check (
  .clk          (clk),
  .started      (u_proof_reset.started),
  .clock_on     (enable_victim),
  .rst_n        (u_binv_engine.rst_n),
  .reset_seen   (u_binv_engine.reset_seen),
  .accept       (u_binv_engine.accept),
  .head_load    (u_binv_engine.head_load),
  .queue_load   (u_binv_engine.queue_load),
  .queue_write  (u_binv_engine.queue_write),
  .queue_read   (u_binv_engine.queue_read),
  .queue_count  (u_binv_engine.queue_count),
  .state_load   (u_binv_engine.state_load[13]),
  .open_next    (u_binv_engine.open_next[13]),
  .tracking_next(u_binv_engine.tracking_next[13]),
  .looked_next  (u_binv_engine.looked_next[13]),
  .recall_next  (u_binv_engine.recall_next[13]),
  .pending_next (u_binv_engine.pending_next[13]),
  .open_q       (u_binv_engine.open_q[13]),
  .tracking_q   (u_binv_engine.tracking_q[13]),
  .looked_q     (u_binv_engine.looked_q[13]),
  .recall_q     (u_binv_engine.recall_q[13]),
  .pending_q    (u_binv_engine.pending_q[13])
);
