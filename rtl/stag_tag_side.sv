module stag_tag_side
  import stag_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        lookup_cycle,
  input  logic [43:6] lookup_line,
  input  logic        write_cycle,
  input  logic        write_slot_next,
  input  logic        sweep_cycle,
  input  logic [7:0]  sweep_set,
  input  logic        read_valid,

  input  logic        fill_accept,
  input  logic        fill_valid,
  input  logic [43:6] fill_addr,
  input  logic [1:0]  fill_way,
  input  logic [1:0]  fill_state,
  input  logic        fill_cancel,
  input  logic [1:0]  inject_parity,
  output logic [1:0]  inject_used,

  input  logic        evict_accept,
  input  logic [7:0]  evict_set,
  input  logic [1:0]  evict_way,
  output logic        write_room,

  input  logic        victim_write,
  input  logic [7:0]  victim_set,
  input  logic [1:0]  victim_way,
  output logic [1:0]  victim_credit_return,

  output logic        fill_commit,
  output logic [7:0]  fill_commit_set,
  output logic [1:0]  fill_commit_way,
  output logic        evict_commit,
  output logic [7:0]  evict_commit_set,
  output logic [1:0]  evict_commit_way,

  output logic        write_pending,
  output logic        write_pending_next,

  output logic [3:0]  way_hit,
  output logic [3:0]  way_dirty,
  output logic [3:0]  way_error,
  output logic [15:0] check_pairs,
  output logic        busy
);

  localparam int AGE_BITS = POOL_SLOTS * (POOL_SLOTS - 1) / 2;
  localparam int RANK_VICTIM = 0;
  localparam int RANK_EVICT = 1;
  localparam int RANK_FILL = 2;

  function automatic int age_index(int older_slot, int younger_slot);
    return older_slot * POOL_SLOTS - older_slot * (older_slot + 1) / 2 + younger_slot - older_slot - 1;
  endfunction

  logic [43:6] read_line;
  logic [29:0] read_tag;
  logic [7:0]  read_set;

  always_ff @(posedge clk) begin
    if (lookup_cycle) begin
      read_line <= lookup_line;
    end
  end

  assign read_tag = read_line[43:14];
  assign read_set = read_line[13:6];

  // eviction input register
  logic       evict_in_valid;
  logic [7:0] evict_in_set;
  logic [1:0] evict_in_way;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_in_valid <= 1'b0;
    end else begin
      evict_in_valid <= evict_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (evict_accept) begin
      evict_in_set <= evict_set;
      evict_in_way <= evict_way;
    end
  end

  // commit stage
  logic        evict_stage_valid;
  logic [7:0]  evict_stage_set;
  logic [1:0]  evict_stage_way;
  logic        fill_stage_valid;
  logic [7:0]  fill_stage_set;
  logic [1:0]  fill_stage_way;
  logic [29:0] fill_stage_tag;
  logic [1:0]  fill_stage_state;
  logic [1:0]  fill_stage_parity;
  logic        victim_stage_valid;
  logic [7:0]  victim_stage_set;
  logic [1:0]  victim_stage_way;
  logic        victim_keep;
  logic [33:0] fill_stage_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_stage_valid <= 1'b0;
      fill_stage_valid <= 1'b0;
      victim_stage_valid <= 1'b0;
    end else begin
      evict_stage_valid <= evict_in_valid;
      fill_stage_valid <= fill_valid;
      victim_stage_valid <= victim_write;
    end
  end

  always_ff @(posedge clk) begin
    if (evict_in_valid) begin
      evict_stage_set <= evict_in_set;
      evict_stage_way <= evict_in_way;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_valid) begin
      fill_stage_set <= fill_addr[13:6];
      fill_stage_way <= fill_way;
      fill_stage_tag <= fill_addr[43:14];
      fill_stage_state <= fill_state;
      fill_stage_parity[0] <= ^fill_addr[28:14];
      fill_stage_parity[1] <= ^{fill_addr[43:29], fill_state};
    end
  end

  always_ff @(posedge clk) begin
    if (victim_write) begin
      victim_stage_set <= victim_set;
      victim_stage_way <= victim_way;
    end
  end

  // the victim write is queued ahead of the fill and eviction of its edge.
  // when one of them writes the same entry it overwrites the victim write,
  // which is then left out and its slot credit returned
  assign fill_commit = fill_stage_valid & ~fill_cancel;
  assign evict_commit = evict_stage_valid;
  assign fill_commit_set = fill_stage_set;
  assign fill_commit_way = fill_stage_way;
  assign evict_commit_set = evict_stage_set;
  assign evict_commit_way = evict_stage_way;

  assign victim_keep = victim_stage_valid
                     & ~(evict_commit & (evict_stage_set == victim_stage_set) & (evict_stage_way == victim_stage_way))
                     & ~(fill_commit & (fill_stage_set == victim_stage_set) & (fill_stage_way == victim_stage_way));

  assign inject_used = fill_commit ? inject_parity : 2'b00;
  assign fill_stage_word = {fill_stage_parity ^ inject_used, fill_stage_state, fill_stage_tag};

  // write pool
  logic        slot_valid [POOL_SLOTS];
  logic [7:0]  slot_set [POOL_SLOTS];
  logic [1:0]  slot_way [POOL_SLOTS];
  logic [33:0] slot_word [FILL_SLOTS];
  logic [AGE_BITS-1:0] age_q;
  logic        older [POOL_SLOTS][POOL_SLOTS];

  always_comb begin
    for (int i = 0; i < POOL_SLOTS; i++) begin
      for (int j = 0; j < POOL_SLOTS; j++) begin
        if (i < j) begin
          older[i][j] = age_q[age_index(i, j)];
        end else if (i > j) begin
          older[i][j] = ~age_q[age_index(j, i)];
        end else begin
          older[i][j] = 1'b0;
        end
      end
    end
  end

  // slot allocation
  logic [POOL_SLOTS-1:0] alloc;
  logic [1:0]            alloc_rank [POOL_SLOTS];
  logic                  evict_found;
  logic                  fill_found;

  always_comb begin
    alloc = '0;
    for (int i = 0; i < POOL_SLOTS; i++) begin
      alloc_rank[i] = 2'(RANK_EVICT);
    end

    evict_found = 1'b0;
    for (int i = 0; i < FILL_SLOTS; i++) begin
      if (evict_commit && !evict_found && !slot_valid[i]) begin
        alloc[i] = 1'b1;
        alloc_rank[i] = 2'(RANK_EVICT);
        evict_found = 1'b1;
      end
    end

    fill_found = 1'b0;
    for (int i = FILL_SLOTS - 1; i >= 0; i--) begin
      if (fill_commit && !fill_found && !slot_valid[i] && !alloc[i]) begin
        alloc[i] = 1'b1;
        alloc_rank[i] = 2'(RANK_FILL);
        fill_found = 1'b1;
      end
    end

    if (victim_keep) begin
      if (!slot_valid[FILL_SLOTS]) begin
        alloc[FILL_SLOTS] = 1'b1;
        alloc_rank[FILL_SLOTS] = 2'(RANK_VICTIM);
      end else begin
        alloc[FILL_SLOTS + 1] = 1'b1;
        alloc_rank[FILL_SLOTS + 1] = 2'(RANK_VICTIM);
      end
    end
  end

  // oldest write of each way
  logic [POOL_SLOTS-1:0] way_candidate [WAYS];
  logic [POOL_SLOTS-1:0] way_oldest [WAYS];
  logic [POOL_SLOTS-1:0] written;
  logic [WAYS-1:0]       write_valid;
  logic [7:0]            write_set [WAYS];
  logic [33:0]           write_word [WAYS];

  always_comb begin
    written = '0;
    for (int w = 0; w < WAYS; w++) begin
      for (int i = 0; i < POOL_SLOTS; i++) begin
        way_candidate[w][i] = slot_valid[i] & (slot_way[i] == 2'(w));
      end

      for (int i = 0; i < POOL_SLOTS; i++) begin
        way_oldest[w][i] = way_candidate[w][i];
        for (int j = 0; j < POOL_SLOTS; j++) begin
          if (way_candidate[w][j] && older[j][i]) begin
            way_oldest[w][i] = 1'b0;
          end
        end
      end

      write_valid[w] = |way_candidate[w];
      write_set[w] = '0;
      write_word[w] = '0;
      for (int i = 0; i < POOL_SLOTS; i++) begin
        write_set[w] = write_set[w] | ({8{way_oldest[w][i]}} & slot_set[i]);
      end
      for (int i = 0; i < FILL_SLOTS; i++) begin
        write_word[w] = write_word[w] | ({34{way_oldest[w][i]}} & slot_word[i]);
      end

      if (write_cycle) begin
        written = written | way_oldest[w];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < POOL_SLOTS; i++) begin
        slot_valid[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < POOL_SLOTS; i++) begin
        if (alloc[i]) begin
          slot_valid[i] <= 1'b1;
        end else if (written[i]) begin
          slot_valid[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < POOL_SLOTS; i++) begin
      if (alloc[i]) begin
        if (alloc_rank[i] == 2'(RANK_EVICT)) begin
          slot_set[i] <= evict_stage_set;
          slot_way[i] <= evict_stage_way;
        end else if (alloc_rank[i] == 2'(RANK_FILL)) begin
          slot_set[i] <= fill_stage_set;
          slot_way[i] <= fill_stage_way;
        end else begin
          slot_set[i] <= victim_stage_set;
          slot_way[i] <= victim_stage_way;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < FILL_SLOTS; i++) begin
      if (alloc[i]) begin
        slot_word[i] <= (alloc_rank[i] == 2'(RANK_FILL)) ? fill_stage_word : 34'd0;
      end
    end
  end

  // slots taken at one edge are younger than every queued slot, and among
  // themselves keep the order victim, eviction, fill
  always_ff @(posedge clk) begin
    for (int i = 0; i < POOL_SLOTS; i++) begin
      for (int j = i + 1; j < POOL_SLOTS; j++) begin
        if (alloc[i] && alloc[j]) begin
          age_q[age_index(i, j)] <= alloc_rank[i] < alloc_rank[j];
        end else if (alloc[i]) begin
          age_q[age_index(i, j)] <= 1'b0;
        end else if (alloc[j]) begin
          age_q[age_index(i, j)] <= 1'b1;
        end
      end
    end
  end

  // room and credits
  // the transfers accepted in this cycle come from the pins, so they only
  // choose among counts that the flops have already given
  logic [3:0] fill_slots_used;
  logic [3:0] fill_slots_claimed;
  logic [2:0] room_for;
  logic [1:0] victim_slots_written;

  always_comb begin
    fill_slots_used = '0;
    for (int i = 0; i < FILL_SLOTS; i++) begin
      fill_slots_used = fill_slots_used + {3'd0, slot_valid[i]};
    end
  end

  assign fill_slots_claimed = fill_slots_used
                            + {3'd0, evict_commit} + {3'd0, fill_commit}
                            + {3'd0, evict_in_valid} + {3'd0, fill_valid};

  always_comb begin
    for (int taken = 0; taken < 3; taken++) begin
      room_for[taken] = fill_slots_claimed <= 4'(FILL_SLOTS - 2 - taken);
    end
  end

  assign write_room = (evict_accept & fill_accept) ? room_for[2]
                    : (evict_accept | fill_accept) ? room_for[1]
                    : room_for[0];

  assign victim_slots_written = {1'b0, written[FILL_SLOTS]} + {1'b0, written[FILL_SLOTS + 1]};
  assign victim_credit_return = victim_slots_written + {1'b0, victim_stage_valid & ~victim_keep};

  always_comb begin
    write_pending = 1'b0;
    write_pending_next = 1'b0;
    for (int i = 0; i < POOL_SLOTS; i++) begin
      write_pending = write_pending | slot_valid[i];
      write_pending_next = write_pending_next | alloc[i] | (slot_valid[i] & ~written[i]);
    end
  end

  // arrays
  // the write enable comes from one register for each pair of ways, loaded
  // with the arbiter's choice for the next cycle
  logic [WAYS-1:0] sram_enable;
  logic [1:0]      sram_write;
  logic [7:0]      sram_addr [WAYS];
  logic [33:0]     sram_wdata [WAYS];
  logic [33:0]     sram_rdata [WAYS];

  always_ff @(posedge clk) begin
    sram_write <= {2{write_slot_next}};
  end

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      sram_enable[w] = sweep_cycle | lookup_cycle | (write_cycle & write_valid[w]);
      if (lookup_cycle) begin
        sram_addr[w] = lookup_line[13:6];
      end else if (sweep_cycle) begin
        sram_addr[w] = sweep_set;
      end else begin
        sram_addr[w] = write_set[w];
      end
      sram_wdata[w] = sweep_cycle ? 34'd0 : write_word[w];
    end
  end

  stag_sram_tag u_way_0 (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (sram_enable[0]),
    .write  (sram_write[0]),
    .addr   (sram_addr[0]),
    .wdata  (sram_wdata[0]),
    .rdata  (sram_rdata[0])
  );

  stag_sram_tag u_way_1 (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (sram_enable[1]),
    .write  (sram_write[0]),
    .addr   (sram_addr[1]),
    .wdata  (sram_wdata[1]),
    .rdata  (sram_rdata[1])
  );

  stag_sram_tag u_way_2 (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (sram_enable[2]),
    .write  (sram_write[1]),
    .addr   (sram_addr[2]),
    .wdata  (sram_wdata[2]),
    .rdata  (sram_rdata[2])
  );

  stag_sram_tag u_way_3 (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (sram_enable[3]),
    .write  (sram_write[1]),
    .addr   (sram_addr[3]),
    .wdata  (sram_wdata[3]),
    .rdata  (sram_rdata[3])
  );

  // bypass of queued writes
  // the lookup sees every write committed at or before its read edge, the
  // youngest one of each way standing in for the array word. its parity
  // bits, with any injected error, stand in for the array word's as well
  logic [FILL_SLOTS-1:0] slot_live;
  logic [POOL_SLOTS-1:0] bypass_candidate [WAYS];
  logic [POOL_SLOTS-1:0] bypass_youngest [WAYS];
  logic [WAYS-1:0]       bypass_hit;
  logic [WAYS-1:0]       bypass_match;
  logic [WAYS-1:0]       bypass_dirty;
  logic [33:0]           bypass_word [WAYS];
  logic                  fill_stage_live;

  always_comb begin
    for (int i = 0; i < FILL_SLOTS; i++) begin
      slot_live[i] = (slot_word[i][31:30] != STATE_I) & (slot_word[i][29:0] == read_tag);
    end
  end

  assign fill_stage_live = (fill_stage_state != STATE_I) & (fill_stage_tag == read_tag);

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      for (int i = 0; i < POOL_SLOTS; i++) begin
        bypass_candidate[w][i] = way_candidate[w][i] & (slot_set[i] == read_set);
      end

      for (int i = 0; i < POOL_SLOTS; i++) begin
        bypass_youngest[w][i] = bypass_candidate[w][i];
        for (int j = 0; j < POOL_SLOTS; j++) begin
          if (bypass_candidate[w][j] && older[i][j]) begin
            bypass_youngest[w][i] = 1'b0;
          end
        end
      end

      bypass_hit[w] = |bypass_candidate[w];
      bypass_match[w] = 1'b0;
      bypass_dirty[w] = 1'b0;
      bypass_word[w] = '0;
      for (int i = 0; i < FILL_SLOTS; i++) begin
        bypass_match[w] = bypass_match[w] | (bypass_youngest[w][i] & slot_live[i]);
        bypass_dirty[w] = bypass_dirty[w] | (bypass_youngest[w][i] & slot_live[i] & slot_word[i][31]);
        bypass_word[w] = bypass_word[w] | ({34{bypass_youngest[w][i]}} & slot_word[i]);
      end

      if (fill_commit && fill_stage_set == read_set && fill_stage_way == 2'(w)) begin
        bypass_hit[w] = 1'b1;
        bypass_match[w] = fill_stage_live;
        bypass_dirty[w] = fill_stage_live & fill_stage_state[1];
        bypass_word[w] = fill_stage_word;
      end else if (evict_commit && evict_stage_set == read_set && evict_stage_way == 2'(w)) begin
        bypass_hit[w] = 1'b1;
        bypass_match[w] = 1'b0;
        bypass_dirty[w] = 1'b0;
        bypass_word[w] = '0;
      end else if (victim_keep && victim_stage_set == read_set && victim_stage_way == 2'(w)) begin
        bypass_hit[w] = 1'b1;
        bypass_match[w] = 1'b0;
        bypass_dirty[w] = 1'b0;
        bypass_word[w] = '0;
      end
    end
  end

  // compare, parity and merge
  logic [WAYS-1:0] array_match;
  logic [15:0]     array_pairs;
  logic [15:0]     bypass_pairs;
  logic [15:0]     merged_pairs;

  for (genvar w = 0; w < WAYS; w++) begin : g_check
    assign array_match[w] = (sram_rdata[w][31:30] != STATE_I) & (sram_rdata[w][29:0] == read_tag);

    stag_parity_check #(
      .WIDTH_A(8),
      .WIDTH_B(8)
    ) u_parity_low (
      .half_a(sram_rdata[w][7:0]),
      .half_b({sram_rdata[w][32], sram_rdata[w][14:8]}),
      .pair  (array_pairs[4*w +: 2])
    );

    stag_parity_check #(
      .WIDTH_A(9),
      .WIDTH_B(9)
    ) u_parity_high (
      .half_a(sram_rdata[w][23:15]),
      .half_b({sram_rdata[w][33], sram_rdata[w][31:30], sram_rdata[w][29:24]}),
      .pair  (array_pairs[4*w + 2 +: 2])
    );

    stag_parity_check #(
      .WIDTH_A(8),
      .WIDTH_B(8)
    ) u_bypass_parity_low (
      .half_a(bypass_word[w][7:0]),
      .half_b({bypass_word[w][32], bypass_word[w][14:8]}),
      .pair  (bypass_pairs[4*w +: 2])
    );

    stag_parity_check #(
      .WIDTH_A(9),
      .WIDTH_B(9)
    ) u_bypass_parity_high (
      .half_a(bypass_word[w][23:15]),
      .half_b({bypass_word[w][33], bypass_word[w][31:30], bypass_word[w][29:24]}),
      .pair  (bypass_pairs[4*w + 2 +: 2])
    );

    assign merged_pairs[4*w +: 4] = bypass_hit[w] ? bypass_pairs[4*w +: 4] : array_pairs[4*w +: 4];

    assign way_error[w] = (check_pairs[4*w + 1] ~^ check_pairs[4*w])
                        | (check_pairs[4*w + 3] ~^ check_pairs[4*w + 2]);
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      for (int w = 0; w < WAYS; w++) begin
        way_hit[w] <= bypass_hit[w] ? bypass_match[w] : array_match[w];
        way_dirty[w] <= bypass_hit[w] ? bypass_dirty[w] : array_match[w] & sram_rdata[w][31];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_pairs <= {8{2'b01}};
    end else if (read_valid) begin
      check_pairs <= merged_pairs;
    end
  end

  assign busy = write_pending
              | evict_in_valid
              | evict_stage_valid
              | fill_stage_valid
              | victim_stage_valid
              | read_valid;

endmodule
