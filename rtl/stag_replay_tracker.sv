module stag_replay_tracker
  import stag_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        l1_i_miss_valid,
  input  logic        l1_i_miss_ready,
  input  logic [43:6] l1_i_miss_addr,
  input  logic [4:0]  l1_i_miss_id,
  input  logic        l1_d_miss_valid,
  input  logic        l1_d_miss_ready,
  input  logic [43:6] l1_d_miss_addr,
  input  logic [4:0]  l1_d_miss_id,
  output logic        miss_room_i,
  output logic        miss_room_d,

  input  logic        l1_i_fill_valid,
  input  logic        l1_i_fill_ready,
  input  logic [43:6] l1_i_fill_addr,
  input  logic [1:0]  l1_i_fill_way,
  input  logic [1:0]  l1_i_fill_state,
  input  logic [4:0]  l1_i_fill_id,
  input  logic        l1_d_fill_valid,
  input  logic        l1_d_fill_ready,
  input  logic [43:6] l1_d_fill_addr,
  input  logic [1:0]  l1_d_fill_way,
  input  logic [1:0]  l1_d_fill_state,
  input  logic [4:0]  l1_d_fill_id,
  output logic        l1_i_fill_cancel,
  output logic        l1_d_fill_cancel,

  output logic        fill_valid_i,
  output logic [43:6] fill_addr_i,
  output logic [1:0]  fill_way_i,
  output logic [1:0]  fill_state_i,
  output logic        fill_valid_d,
  output logic [43:6] fill_addr_d,
  output logic [1:0]  fill_way_d,
  output logic [1:0]  fill_state_d,

  input  logic [VICTIMS-1:0] victim_open,
  input  logic [VICTIMS-1:0][43:6] victim_line,
  input  logic               new_victim_valid,
  input  logic [3:0]         new_victim_index,
  input  logic [43:6]        new_victim_line,
  input  logic               done_valid,
  input  logic [3:0]         done_index,

  output logic        l2_replay_valid,
  input  logic        l2_replay_ready,
  output logic [43:6] l2_replay_addr,
  output logic        l2_replay_side,
  output logic [4:0]  l2_replay_id,

  output logic [5:0]  tracked,
  output logic        busy
);

  function automatic int index_width(int count);
    int width;
    width = 1;
    while ((1 << width) < count) begin
      width++;
    end
    return width;
  endfunction

  localparam int SIDES = 2;
  localparam int INDEX_BITS = index_width(ENTRIES);

  // tracked misses
  // line registers in arrays count from bit 0 (address bit 6), as in the
  // victim engine, so that the sign-off's RTL reader pairs their bits
  logic               entry_valid [ENTRIES];
  logic               entry_side [ENTRIES];
  logic [4:0]         entry_id [ENTRIES];
  logic [37:0]        entry_line [ENTRIES];
  logic               entry_marked [ENTRIES];
  logic               entry_cancelled [ENTRIES];
  logic [VICTIMS-1:0] entry_wait [ENTRIES];

  // side views of the ports
  logic        miss_accept [SIDES];
  logic [43:6] miss_addr [SIDES];
  logic [4:0]  miss_id [SIDES];
  logic        fill_accept [SIDES];
  logic [43:6] fill_addr [SIDES];
  logic [1:0]  fill_way [SIDES];
  logic [1:0]  fill_state [SIDES];
  logic [4:0]  fill_id [SIDES];

  assign miss_accept[0] = l1_i_miss_valid & l1_i_miss_ready;
  assign miss_addr[0] = l1_i_miss_addr;
  assign miss_id[0] = l1_i_miss_id;
  assign miss_accept[1] = l1_d_miss_valid & l1_d_miss_ready;
  assign miss_addr[1] = l1_d_miss_addr;
  assign miss_id[1] = l1_d_miss_id;
  assign fill_accept[0] = l1_i_fill_valid & l1_i_fill_ready;
  assign fill_addr[0] = l1_i_fill_addr;
  assign fill_way[0] = l1_i_fill_way;
  assign fill_state[0] = l1_i_fill_state;
  assign fill_id[0] = l1_i_fill_id;
  assign fill_accept[1] = l1_d_fill_valid & l1_d_fill_ready;
  assign fill_addr[1] = l1_d_fill_addr;
  assign fill_way[1] = l1_d_fill_way;
  assign fill_state[1] = l1_d_fill_state;
  assign fill_id[1] = l1_d_fill_id;

  // input registers
  logic        miss_in_valid [SIDES];
  logic [37:0] miss_in_line [SIDES];
  logic [4:0]  miss_in_id [SIDES];
  logic        fill_in_valid [SIDES];
  logic [37:0] fill_in_line [SIDES];
  logic [1:0]  fill_in_way [SIDES];
  logic [1:0]  fill_in_state [SIDES];
  logic [4:0]  fill_in_id [SIDES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SIDES; s++) begin
        miss_in_valid[s] <= 1'b0;
        fill_in_valid[s] <= 1'b0;
      end
    end else begin
      for (int s = 0; s < SIDES; s++) begin
        miss_in_valid[s] <= miss_accept[s];
        fill_in_valid[s] <= fill_accept[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SIDES; s++) begin
      if (miss_accept[s]) begin
        miss_in_line[s] <= miss_addr[s];
        miss_in_id[s] <= miss_id[s];
      end
      if (fill_accept[s]) begin
        fill_in_line[s] <= fill_addr[s];
        fill_in_way[s] <= fill_way[s];
        fill_in_state[s] <= fill_state[s];
        fill_in_id[s] <= fill_id[s];
      end
    end
  end

  assign fill_valid_i = fill_in_valid[0];
  assign fill_addr_i = fill_in_line[0];
  assign fill_way_i = fill_in_way[0];
  assign fill_state_i = fill_in_state[0];
  assign fill_valid_d = fill_in_valid[1];
  assign fill_addr_d = fill_in_line[1];
  assign fill_way_d = fill_in_way[1];
  assign fill_state_d = fill_in_state[1];

  // misses against open victims
  logic [VICTIMS-1:0] miss_victims [SIDES];

  always_comb begin
    for (int s = 0; s < SIDES; s++) begin
      for (int v = 0; v < VICTIMS; v++) begin
        miss_victims[s][v] = victim_open[v] & (victim_line[v] == miss_in_line[s]);
      end
    end
  end

  // fill check
  // one cycle from the fill input register to the cancel register: the
  // entry of the fill's side and ID, and the fill line against every open
  // victim, including one accepted at the same edge as the fill
  logic [ENTRIES-1:0] fill_entry [SIDES];
  logic [VICTIMS-1:0] fill_victims [SIDES];
  logic               cancel [SIDES];

  always_comb begin
    for (int s = 0; s < SIDES; s++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        fill_entry[s][e] = entry_valid[e] & (entry_side[e] == 1'(s)) & (entry_id[e] == fill_in_id[s]);
      end
      for (int v = 0; v < VICTIMS; v++) begin
        fill_victims[s][v] = victim_open[v] & (victim_line[v] == fill_in_line[s]);
      end

      cancel[s] = 1'b0;
      for (int e = 0; e < ENTRIES; e++) begin
        cancel[s] = cancel[s] | (fill_entry[s][e] & entry_marked[e]);
      end
      cancel[s] = fill_in_valid[s] & (cancel[s] | (|fill_victims[s]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l1_i_fill_cancel <= 1'b0;
      l1_d_fill_cancel <= 1'b0;
    end else begin
      l1_i_fill_cancel <= cancel[0];
      l1_d_fill_cancel <= cancel[1];
    end
  end

  // the entry is updated one edge after the verdict, from registered copies,
  // to keep the check path short
  logic               verdict_valid [SIDES];
  logic               verdict_cancel [SIDES];
  logic [ENTRIES-1:0] verdict_entry [SIDES];
  logic [VICTIMS-1:0] verdict_victims [SIDES];

  assign verdict_cancel[0] = l1_i_fill_cancel;
  assign verdict_cancel[1] = l1_d_fill_cancel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SIDES; s++) begin
        verdict_valid[s] <= 1'b0;
      end
    end else begin
      for (int s = 0; s < SIDES; s++) begin
        verdict_valid[s] <= fill_in_valid[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SIDES; s++) begin
      if (fill_in_valid[s]) begin
        verdict_entry[s] <= fill_entry[s];
        verdict_victims[s] <= fill_victims[s];
      end
    end
  end

  // new victim against tracked misses
  logic [ENTRIES-1:0] victim_hits;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      victim_hits[e] = new_victim_valid & entry_valid[e] & (entry_line[e] == new_victim_line);
    end
  end

  // allocation
  // side i takes the lowest free entry and side d the highest. Both are
  // chosen a cycle ahead to keep the search off the entry enables, and the
  // room rule leaves two free entries whenever both sides allocate.
  logic [ENTRIES-1:0] alloc [SIDES];
  logic               found [SIDES];
  logic [ENTRIES-1:0] free_low;
  logic [ENTRIES-1:0] free_high;
  logic [ENTRIES-1:0] valid_next;
  logic [ENTRIES-1:0] free_next;
  logic [ENTRIES-1:0] free_low_next;
  logic [ENTRIES-1:0] free_high_next;
  logic [ENTRIES-1:0] freed;

  assign found[0] = miss_in_valid[0];
  assign found[1] = miss_in_valid[1];
  assign alloc[0] = miss_in_valid[0] ? free_low : '0;
  assign alloc[1] = miss_in_valid[1] ? free_high : '0;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      valid_next[e] = alloc[0][e] | alloc[1][e] | (entry_valid[e] & ~freed[e]);
    end
    free_next = ~valid_next;

    free_low_next = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (free_next[e]) begin
        free_low_next = '0;
        free_low_next[e] = 1'b1;
      end
    end

    free_high_next = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (free_next[e]) begin
        free_high_next = '0;
        free_high_next[e] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_low <= ENTRIES'(1);
      free_high <= {1'b1, {(ENTRIES - 1){1'b0}}};
    end else begin
      free_low <= free_low_next;
      free_high <= free_high_next;
    end
  end

  // replay choice
  // a victim accepted at the last edge is in the table but not yet in the
  // wait masks, so its line match holds the replay back for that cycle
  logic                  replay_fire;
  logic                  replay_load;
  logic                  replay_found;
  logic [INDEX_BITS-1:0] replay_pick;
  logic [ENTRIES-1:0]    replay_first;
  logic [INDEX_BITS-1:0] replay_entry;
  logic [ENTRIES-1:0]    replay_ready_entry;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      replay_ready_entry[e] = entry_valid[e]
                            & entry_cancelled[e]
                            & (entry_wait[e] == '0)
                            & ~victim_hits[e]
                            & ~(l2_replay_valid & (replay_entry == INDEX_BITS'(e)));
    end

    replay_found = 1'b0;
    replay_pick = '0;
    replay_first = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (replay_ready_entry[e]) begin
        replay_found = 1'b1;
        replay_pick = INDEX_BITS'(e);
        replay_first = '0;
        replay_first[e] = 1'b1;
      end
    end
  end

  assign replay_fire = l2_replay_valid & l2_replay_ready;
  assign replay_load = replay_found & (~l2_replay_valid | replay_fire);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_replay_valid <= 1'b0;
    end else begin
      l2_replay_valid <= replay_load | (l2_replay_valid & ~replay_fire);
    end
  end

  always_ff @(posedge clk) begin
    if (replay_load) begin
      replay_entry <= replay_pick;
      l2_replay_addr <= entry_line[replay_pick];
      l2_replay_side <= entry_side[replay_pick];
      l2_replay_id <= entry_id[replay_pick];
    end
  end

  // entry update

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      freed[e] = 1'b0;
      for (int s = 0; s < SIDES; s++) begin
        freed[e] = freed[e] | (verdict_valid[s] & ~verdict_cancel[s] & verdict_entry[s][e]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < ENTRIES; e++) begin
        entry_valid[e] <= 1'b0;
      end
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        entry_valid[e] <= valid_next[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (alloc[0][e]) begin
        entry_side[e] <= 1'b0;
        entry_id[e] <= miss_in_id[0];
        entry_line[e] <= miss_in_line[0];
      end else if (alloc[1][e]) begin
        entry_side[e] <= 1'b1;
        entry_id[e] <= miss_in_id[1];
        entry_line[e] <= miss_in_line[1];
      end
    end
  end

  // marks and wait masks
  // a victim that closes at this edge clears its wait bit after every set
  logic [VICTIMS-1:0] done_mask;

  always_comb begin
    done_mask = '0;
    if (done_valid) begin
      done_mask[done_index] = 1'b1;
    end
  end

  logic [VICTIMS-1:0] wait_next [ENTRIES];
  logic               marked_next [ENTRIES];
  logic               cancelled_next [ENTRIES];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      marked_next[e] = entry_marked[e];
      cancelled_next[e] = entry_cancelled[e];
      wait_next[e] = entry_wait[e];

      if (alloc[0][e]) begin
        marked_next[e] = |miss_victims[0];
        cancelled_next[e] = 1'b0;
        wait_next[e] = miss_victims[0];
      end else if (alloc[1][e]) begin
        marked_next[e] = |miss_victims[1];
        cancelled_next[e] = 1'b0;
        wait_next[e] = miss_victims[1];
      end else begin
        // the mark is cleared when the replay is raised, so at the handshake
        // it is set only by a victim of the line accepted since then
        if (replay_load && replay_first[e]) begin
          marked_next[e] = 1'b0;
        end
        if (replay_fire && replay_entry == INDEX_BITS'(e)) begin
          cancelled_next[e] = 1'b0;
        end

        for (int s = 0; s < SIDES; s++) begin
          if (verdict_valid[s] && verdict_cancel[s] && verdict_entry[s][e]) begin
            cancelled_next[e] = 1'b1;
            wait_next[e] = wait_next[e] | verdict_victims[s];
          end
        end

        if (victim_hits[e]) begin
          marked_next[e] = 1'b1;
          wait_next[e][new_victim_index] = 1'b1;
        end
      end
    end
  end

  logic [ENTRIES-1:0] entry_update;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_update[e] = alloc[0][e]
                      | alloc[1][e]
                      | victim_hits[e]
                      | (replay_load & replay_first[e])
                      | (replay_fire & (replay_entry == INDEX_BITS'(e)))
                      | (verdict_valid[0] & verdict_entry[0][e])
                      | (verdict_valid[1] & verdict_entry[1][e])
                      | (|(entry_wait[e] & done_mask));
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry_update[e]) begin
        entry_marked[e] <= marked_next[e];
        entry_cancelled[e] <= cancelled_next[e];
        entry_wait[e] <= wait_next[e] & ~done_mask;
      end
    end
  end

  // occupancy and room
  logic [5:0] alloc_count;
  logic [5:0] free_count;
  logic [5:0] tracked_next;
  logic [6:0] available;
  logic       prefer_i;

  always_comb begin
    free_count = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      free_count = free_count + {5'd0, freed[e]};
    end
  end

  assign alloc_count = {5'd0, found[0]} + {5'd0, found[1]};
  assign tracked_next = tracked + alloc_count - free_count;
  assign available = 7'(ENTRIES) - {1'b0, tracked_next} - {6'd0, miss_accept[0]} - {6'd0, miss_accept[1]};

  // with one entry left the two sides take turns
  assign miss_room_i = (available >= 7'd2) | ((available == 7'd1) & prefer_i);
  assign miss_room_d = (available >= 7'd2) | ((available == 7'd1) & ~prefer_i);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tracked <= '0;
      prefer_i <= 1'b0;
    end else begin
      tracked <= tracked_next;
      prefer_i <= ~prefer_i;
    end
  end

  always_comb begin
    busy = miss_in_valid[0] | miss_in_valid[1]
         | fill_in_valid[0] | fill_in_valid[1]
         | l1_i_fill_cancel | l1_d_fill_cancel
         | verdict_valid[0] | verdict_valid[1]
         | l2_replay_valid;
    for (int e = 0; e < ENTRIES; e++) begin
      busy = busy | (entry_valid[e] & entry_cancelled[e]);
    end
  end

endmodule
