module stag_binv_engine
  import stag_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        l2_vic_valid,
  input  logic        l2_vic_ready,
  input  logic [43:6] l2_vic_addr,
  input  logic [5:0]  l2_vic_id,
  output logic        room,
  output logic [4:0]  open_count,

  output logic        new_valid,
  output logic [3:0]  new_index,
  output logic [43:6] new_line,

  output logic [VICTIMS-1:0] victim_open,
  output logic [VICTIMS-1:0] victim_recall,
  output logic [VICTIMS-1:0][43:6] victim_line,

  output logic        head_valid,
  output logic        head_valid_next,
  output logic [43:6] head_line,
  output logic [3:0]  head_index,
  input  logic        grant,
  input  logic        read_valid,
  input  logic        read_victim,
  input  logic [3:0]  read_index,
  input  logic        result_valid,
  input  logic        result_victim,
  input  logic [3:0]  result_index,
  input  logic [3:0]  hit_i,
  input  logic [3:0]  error_i,
  input  logic [3:0]  hit_d,
  input  logic [3:0]  dirty_d,
  input  logic [3:0]  error_d,

  input  logic        fill_commit_i,
  input  logic [7:0]  fill_commit_set_i,
  input  logic [1:0]  fill_commit_way_i,
  input  logic        evict_commit_i,
  input  logic [7:0]  evict_commit_set_i,
  input  logic [1:0]  evict_commit_way_i,
  input  logic        fill_commit_d,
  input  logic [7:0]  fill_commit_set_d,
  input  logic [1:0]  fill_commit_way_d,
  input  logic        evict_commit_d,
  input  logic [7:0]  evict_commit_set_d,
  input  logic [1:0]  evict_commit_way_d,

  output logic        l1_i_inv_valid,
  input  logic        l1_i_inv_ready,
  output logic [43:6] l1_i_inv_addr,
  output logic [1:0]  l1_i_inv_way,
  output logic [3:0]  l1_i_inv_tag,
  output logic        l1_d_inv_valid,
  input  logic        l1_d_inv_ready,
  output logic [43:6] l1_d_inv_addr,
  output logic [1:0]  l1_d_inv_way,
  output logic [3:0]  l1_d_inv_tag,
  output logic        l1_d_inv_recall,

  output logic        victim_write_i,
  output logic [7:0]  victim_set_i,
  output logic [1:0]  victim_way_i,
  output logic        victim_write_d,
  output logic [7:0]  victim_set_d,
  output logic [1:0]  victim_way_d,
  input  logic [1:0]  credit_return_i,
  input  logic [1:0]  credit_return_d,

  input  logic        answer_valid,
  input  logic [3:0]  answer_tag,
  input  logic        answer_dirty,
  input  logic        sent_valid,
  input  logic [3:0]  sent_tag,
  input  logic [3:0]  rcl_head_tag,
  output logic [5:0]  rcl_head_id,

  output logic        l2_vic_done_valid,
  output logic [5:0]  l2_vic_done_id,
  output logic        l2_vic_done_dirty,
  output logic [3:0]  done_index,
  output logic        busy
);

  localparam int SIDES = 2;

  // victim table
  // line registers in arrays count from bit 0 (address bit 6), so the set is
  // [7:0]. the sign-off's RTL reader numbers array words from 0 and would
  // otherwise pair them with the wrong netlist bits
  logic        open_q [VICTIMS];
  logic [37:0] line_q [VICTIMS];
  logic [5:0]  id_q [VICTIMS];
  logic        looked_q [VICTIMS];
  logic        tracking_q [VICTIMS];
  logic [3:0]  pending_q [VICTIMS][SIDES];
  logic [3:0]  writes_q [VICTIMS][SIDES];
  logic [3:0]  drop_q [VICTIMS][SIDES];
  logic [3:0]  recall_way_q [VICTIMS];
  logic        recall_q [VICTIMS];
  logic [2:0]  recall_count_q [VICTIMS];
  logic [2:0]  data_count_q [VICTIMS];
  logic        dirty_q [VICTIMS];

  for (genvar v = 0; v < VICTIMS; v++) begin : g_view
    assign victim_open[v] = open_q[v];
    assign victim_recall[v] = recall_q[v];
    assign victim_line[v] = line_q[v];
  end

  // side views of the commit ports
  logic       fill_commit [SIDES];
  logic [7:0] fill_set [SIDES];
  logic [1:0] fill_way [SIDES];
  logic       evict_commit [SIDES];
  logic [7:0] evict_set [SIDES];
  logic [1:0] evict_way [SIDES];
  logic [3:0] hit [SIDES];
  logic [3:0] error [SIDES];
  logic       inv_ready [SIDES];
  logic [1:0] credit_return [SIDES];

  assign fill_commit[0] = fill_commit_i;
  assign fill_set[0] = fill_commit_set_i;
  assign fill_way[0] = fill_commit_way_i;
  assign evict_commit[0] = evict_commit_i;
  assign evict_set[0] = evict_commit_set_i;
  assign evict_way[0] = evict_commit_way_i;
  assign fill_commit[1] = fill_commit_d;
  assign fill_set[1] = fill_commit_set_d;
  assign fill_way[1] = fill_commit_way_d;
  assign evict_commit[1] = evict_commit_d;
  assign evict_set[1] = evict_commit_set_d;
  assign evict_way[1] = evict_commit_way_d;
  assign hit[0] = hit_i;
  assign hit[1] = hit_d;
  assign error[0] = error_i;
  assign error[1] = error_d;
  assign inv_ready[0] = l1_i_inv_ready;
  assign inv_ready[1] = l1_d_inv_ready;
  assign credit_return[0] = credit_return_i;
  assign credit_return[1] = credit_return_d;

  function automatic logic commit_hits(logic fill_valid, logic [7:0] fill_set_in, logic [1:0] fill_way_in,
                                       logic evict_valid, logic [7:0] evict_set_in, logic [1:0] evict_way_in,
                                       logic [7:0] set, logic [1:0] way);
    return (fill_valid & (fill_set_in == set) & (fill_way_in == way))
         | (evict_valid & (evict_set_in == set) & (evict_way_in == way));
  endfunction

  // acceptance
  logic       accept;
  logic [3:0] free_index;
  logic       free_found;

  assign accept = l2_vic_valid & l2_vic_ready;

  always_comb begin
    free_index = '0;
    free_found = 1'b0;
    for (int v = 0; v < VICTIMS; v++) begin
      if (!open_q[v] && !free_found) begin
        free_index = 4'(v);
        free_found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      new_valid <= 1'b0;
    end else begin
      new_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      new_index <= free_index;
      new_line <= l2_vic_addr;
    end
  end

  // lookup queue
  logic [3:0] queue_index [VICTIMS];
  logic [3:0] queue_write;
  logic [3:0] queue_read;
  logic [4:0] queue_count;
  logic       head_load;

  assign head_load = (queue_count != 5'd0) & (~head_valid | grant);
  assign head_valid_next = head_load | (head_valid & ~grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      head_valid <= 1'b0;
    end else begin
      queue_write <= queue_write + {3'd0, accept};
      queue_read <= queue_read + {3'd0, head_load};
      queue_count <= queue_count + {4'd0, accept} - {4'd0, head_load};
      head_valid <= head_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      queue_index[queue_write] <= free_index;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_index <= queue_index[queue_read];
      head_line <= line_q[queue_index[queue_read]];
    end
  end

  // invalidation choice, one register a side
  logic        inv_valid_q [SIDES];
  logic [3:0]  inv_index_q [SIDES];
  logic [1:0]  inv_way_q [SIDES];
  logic [37:0] inv_addr_q [SIDES];
  logic        inv_recall_q;
  logic        inv_write_q [SIDES];
  logic        inv_drop_q [SIDES];
  logic [VICTIMS-1:0] rotate_q [SIDES];
  logic [1:0]  credit_q [SIDES];

  logic               fire [SIDES];
  logic               drop_now [SIDES];
  logic               write_now [SIDES];
  logic [VICTIMS-1:0] candidate [SIDES];
  logic [VICTIMS-1:0] pick [SIDES];
  logic [1:0]         first_way [VICTIMS][SIDES];
  logic               pick_found [SIDES];
  logic [3:0]         pick_index [SIDES];
  logic [1:0]         pick_way [SIDES];
  logic               pick_write [SIDES];
  logic               pick_recall;
  logic [43:6]        pick_line [SIDES];
  logic               pick_drop [SIDES];
  logic               load [SIDES];

  function automatic logic [VICTIMS-1:0] lowest_one(logic [VICTIMS-1:0] bits);
    return bits & (~bits + VICTIMS'(1));
  endfunction

  always_comb begin
    for (int s = 0; s < SIDES; s++) begin
      fire[s] = inv_valid_q[s] & inv_ready[s];
      drop_now[s] = inv_drop_q[s]
                  | commit_hits(fill_commit[s], fill_set[s], fill_way[s], evict_commit[s], evict_set[s], evict_way[s],
                                inv_addr_q[s][7:0], inv_way_q[s]);
      write_now[s] = fire[s] & inv_write_q[s] & ~drop_now[s];

      // rotating priority: entries above the last one chosen come first
      for (int v = 0; v < VICTIMS; v++) begin
        candidate[s][v] = open_q[v] & (pending_q[v][s] != 4'd0);
        first_way[v][s] = pending_q[v][s][0] ? 2'd0 : pending_q[v][s][1] ? 2'd1 : pending_q[v][s][2] ? 2'd2 : 2'd3;
      end
      if ((candidate[s] & rotate_q[s]) != '0) begin
        pick[s] = lowest_one(candidate[s] & rotate_q[s]);
      end else begin
        pick[s] = lowest_one(candidate[s]);
      end
      pick_found[s] = candidate[s] != '0;

      pick_index[s] = '0;
      pick_way[s] = '0;
      pick_write[s] = 1'b0;
      pick_line[s] = '0;
      pick_drop[s] = 1'b0;
      for (int v = 0; v < VICTIMS; v++) begin
        if (pick[s][v]) begin
          pick_index[s] = pick_index[s] | 4'(v);
          pick_way[s] = pick_way[s] | first_way[v][s];
          pick_write[s] = pick_write[s] | writes_q[v][s][first_way[v][s]];
          pick_line[s] = pick_line[s] | line_q[v];
          pick_drop[s] = pick_drop[s] | drop_q[v][s][first_way[v][s]];
        end
      end

      // a write to the shadow needs one of the side's two pool slots
      load[s] = pick_found[s] & (~inv_valid_q[s] | fire[s]) & (~pick_write[s] | (credit_q[s] != 2'd0));
    end

    pick_recall = 1'b0;
    for (int v = 0; v < VICTIMS; v++) begin
      pick_recall = pick_recall | (pick[1][v] & recall_way_q[v][first_way[v][1]]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SIDES; s++) begin
        inv_valid_q[s] <= 1'b0;
      end
    end else begin
      for (int s = 0; s < SIDES; s++) begin
        inv_valid_q[s] <= load[s] | (inv_valid_q[s] & ~fire[s]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SIDES; s++) begin
        rotate_q[s] <= '1;
        credit_q[s] <= 2'(VICTIM_SLOTS);
      end
    end else begin
      for (int s = 0; s < SIDES; s++) begin
        credit_q[s] <= credit_q[s]
                     - {1'b0, load[s] & pick_write[s]}
                     + credit_return[s]
                     + {1'b0, fire[s] & inv_write_q[s] & drop_now[s]};
        if (load[s]) begin
          rotate_q[s] <= ~((pick[s] << 1) - VICTIMS'(1));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SIDES; s++) begin
      if (load[s]) begin
        inv_index_q[s] <= pick_index[s];
        inv_way_q[s] <= pick_way[s];
        inv_addr_q[s] <= pick_line[s];
        inv_write_q[s] <= pick_write[s];
        inv_drop_q[s] <= pick_drop[s]
                       | commit_hits(fill_commit[s], fill_set[s], fill_way[s], evict_commit[s], evict_set[s], evict_way[s],
                                     pick_line[s][13:6], pick_way[s]);
      end else if (inv_valid_q[s]) begin
        inv_drop_q[s] <= drop_now[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load[1]) begin
      inv_recall_q <= pick_recall;
    end
  end

  assign l1_i_inv_valid = inv_valid_q[0];
  assign l1_i_inv_addr = inv_addr_q[0];
  assign l1_i_inv_way = inv_way_q[0];
  assign l1_i_inv_tag = inv_index_q[0];
  assign l1_d_inv_valid = inv_valid_q[1];
  assign l1_d_inv_addr = inv_addr_q[1];
  assign l1_d_inv_way = inv_way_q[1];
  assign l1_d_inv_tag = inv_index_q[1];
  assign l1_d_inv_recall = inv_recall_q;

  assign victim_write_i = write_now[0];
  assign victim_set_i = inv_addr_q[0][7:0];
  assign victim_way_i = inv_way_q[0];
  assign victim_write_d = write_now[1];
  assign victim_set_d = inv_addr_q[1][7:0];
  assign victim_way_d = inv_way_q[1];

  // completion
  logic [VICTIMS-1:0] closable;
  logic               close;
  logic [3:0]         close_index;

  always_comb begin
    for (int v = 0; v < VICTIMS; v++) begin
      closable[v] = open_q[v]
                  & looked_q[v]
                  & (pending_q[v][0] == 4'd0)
                  & (pending_q[v][1] == 4'd0)
                  & ~(inv_valid_q[0] & (inv_index_q[0] == 4'(v)))
                  & ~(inv_valid_q[1] & (inv_index_q[1] == 4'(v)))
                  & (recall_count_q[v] == 3'd0)
                  & (data_count_q[v] == 3'd0);
    end

    close = 1'b0;
    close_index = '0;
    for (int v = VICTIMS - 1; v >= 0; v--) begin
      if (closable[v]) begin
        close = 1'b1;
        close_index = 4'(v);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_vic_done_valid <= 1'b0;
    end else begin
      l2_vic_done_valid <= close;
    end
  end

  always_ff @(posedge clk) begin
    if (close) begin
      l2_vic_done_id <= id_q[close_index];
      l2_vic_done_dirty <= dirty_q[close_index];
      done_index <= close_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_count <= '0;
    end else begin
      open_count <= open_count + {4'd0, accept} - {4'd0, close};
    end
  end

  assign room = (open_count + {4'd0, accept} - {4'd0, close}) != 5'(VICTIMS);

  // table update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int v = 0; v < VICTIMS; v++) begin
        open_q[v] <= 1'b0;
      end
    end else begin
      for (int v = 0; v < VICTIMS; v++) begin
        if (accept && free_index == 4'(v)) begin
          open_q[v] <= 1'b1;
        end else if (close && close_index == 4'(v)) begin
          open_q[v] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < VICTIMS; v++) begin
      if (accept && free_index == 4'(v)) begin
        line_q[v] <= l2_vic_addr;
        id_q[v] <= l2_vic_id;
      end
    end
  end

  // drop masks follow the commits from the edge after the read on
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int v = 0; v < VICTIMS; v++) begin
        tracking_q[v] <= 1'b0;
      end
    end else begin
      for (int v = 0; v < VICTIMS; v++) begin
        if (close && close_index == 4'(v)) begin
          tracking_q[v] <= 1'b0;
        end else if (read_valid && read_victim && read_index == 4'(v)) begin
          tracking_q[v] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < VICTIMS; v++) begin
      if (read_valid && read_victim && read_index == 4'(v)) begin
        for (int s = 0; s < SIDES; s++) begin
          drop_q[v][s] <= '0;
        end
      end else if (tracking_q[v]) begin
        for (int s = 0; s < SIDES; s++) begin
          if (fill_commit[s] && fill_set[s] == line_q[v][7:0]) begin
            drop_q[v][s][fill_way[s]] <= 1'b1;
          end
          if (evict_commit[s] && evict_set[s] == line_q[v][7:0]) begin
            drop_q[v][s][evict_way[s]] <= 1'b1;
          end
        end
      end
    end
  end

  // lookup result and invalidations sent
  // an entry is cleared when it completes, so an acceptance only writes the
  // line and ID and the port valid stays off the wide table enables
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int v = 0; v < VICTIMS; v++) begin
        looked_q[v] <= 1'b0;
        recall_q[v] <= 1'b0;
        for (int s = 0; s < SIDES; s++) begin
          pending_q[v][s] <= '0;
        end
      end
    end else begin
      for (int v = 0; v < VICTIMS; v++) begin
        if (close && close_index == 4'(v)) begin
          looked_q[v] <= 1'b0;
          recall_q[v] <= 1'b0;
        end else if (result_valid && result_victim && result_index == 4'(v)) begin
          looked_q[v] <= 1'b1;
          recall_q[v] <= |(hit_d & dirty_d) | |error_d;
          for (int s = 0; s < SIDES; s++) begin
            pending_q[v][s] <= hit[s] | error[s];
          end
        end else begin
          for (int s = 0; s < SIDES; s++) begin
            if (load[s] && pick[s][v]) begin
              pending_q[v][s][pick_way[s]] <= 1'b0;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < VICTIMS; v++) begin
      if (result_valid && result_victim && result_index == 4'(v)) begin
        for (int s = 0; s < SIDES; s++) begin
          writes_q[v][s] <= hit[s] & ~error[s];
        end
        recall_way_q[v] <= (hit_d & dirty_d) | error_d;
      end
    end
  end

  // recall answers and lines sent to L2
  // a recall is counted when its invalidation is taken, which is before any
  // answer can arrive
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int v = 0; v < VICTIMS; v++) begin
        recall_count_q[v] <= '0;
        data_count_q[v] <= '0;
        dirty_q[v] <= 1'b0;
      end
    end else begin
      for (int v = 0; v < VICTIMS; v++) begin
        recall_count_q[v] <= recall_count_q[v]
                           + {2'd0, fire[1] & inv_recall_q & (inv_index_q[1] == 4'(v))}
                           - {2'd0, answer_valid & (answer_tag == 4'(v))};
        data_count_q[v] <= data_count_q[v]
                         + {2'd0, answer_valid & answer_dirty & (answer_tag == 4'(v))}
                         - {2'd0, sent_valid & (sent_tag == 4'(v))};
        if (close && close_index == 4'(v)) begin
          dirty_q[v] <= 1'b0;
        end else if (answer_valid && answer_dirty && answer_tag == 4'(v)) begin
          dirty_q[v] <= 1'b1;
        end
      end
    end
  end

  assign rcl_head_id = id_q[rcl_head_tag];

  always_comb begin
    busy = l2_vic_done_valid | new_valid;
    for (int v = 0; v < VICTIMS; v++) begin
      busy = busy | open_q[v];
    end
    for (int s = 0; s < SIDES; s++) begin
      busy = busy | (credit_q[s] != 2'(VICTIM_SLOTS));
    end
  end

endmodule
