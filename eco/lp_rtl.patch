diff --git a/rtl/gully_stag.sv b/rtl/gully_stag.sv
index 70884d5..be775bc 100644
--- a/rtl/gully_stag.sv
+++ b/rtl/gully_stag.sv
@@ -136,6 +136,16 @@ module gully_stag
 
   assign reset_hold = ~core_rst_n | reset_tail[1];
 
+  // reset term of the bank loads
+  // synthesis gates no enable that reads core_rst_n, because its paths from
+  // rst_n are timing exceptions. the banks load on reset_seen, the reset of
+  // the last edge, so a bank that is not loading clears at the second edge
+  // of a reset. every port valid and ready is low by then, and a field that
+  // the stale bank sets there (l2_vic_done_id) counts only with its valid
+  logic reset_seen;
+
+  assign reset_seen = reset_tail[0];
+
   // wake-up samples of the port valids
   logic wake_snoop;
   logic wake_victim;
@@ -335,6 +345,30 @@ module gully_stag
     end
   end
 
+  // sweep counter gate
+  // the counter moves only in reset and in the sweep, so its gate opens on
+  // the stretched reset and on sweep_active, registered like a unit enable,
+  // and opens as soon as a reset asserts, like the unit gates.
+  // the gate's clock leads the counter's by about 80 ps of insertion, so
+  // enable_sweep has 1000 - 30 - 80 - 40 (latch setup) = 850 ps for its
+  // clock to q and wire, which take about 80 ps
+  logic clk_sweep;
+  logic enable_sweep;
+  logic enable_sweep_next;
+
+  assign enable_sweep_next = reset_hold | sweep_active;
+
+  always_ff @(posedge clk) begin
+    enable_sweep <= enable_sweep_next;
+  end
+
+  stag_clock_gate u_gate_sweep (
+    .clk        (clk),
+    .enable     (enable_sweep | reset_asserted),
+    .test_enable(scan_en),
+    .gated_clk  (clk_sweep)
+  );
+
   // tag arrays
   logic        lookup_cycle;
   logic [43:6] lookup_line;
@@ -363,6 +397,7 @@ module gully_stag
 
   stag_tag_arb u_tag_arb (
     .clk               (clk_tag),
+    .sweep_clk         (clk_sweep),
     .rst_n             (core_rst_n),
     .snoop_valid       (snoop_head_valid),
     .snoop_line        (snoop_head_line),
@@ -434,6 +469,7 @@ module gully_stag
   stag_tag_side u_tag_side_i (
     .clk                 (clk_tag),
     .rst_n               (core_rst_n),
+    .reset_seen          (reset_seen),
     .scan_en             (scan_en),
     .lookup_cycle        (lookup_cycle),
     .lookup_line         (lookup_line),
@@ -477,6 +513,7 @@ module gully_stag
   stag_tag_side u_tag_side_d (
     .clk                 (clk_tag),
     .rst_n               (core_rst_n),
+    .reset_seen          (reset_seen),
     .scan_en             (scan_en),
     .lookup_cycle        (lookup_cycle),
     .lookup_line         (lookup_line),
@@ -567,6 +604,7 @@ module gully_stag
   stag_binv_engine u_binv_engine (
     .clk               (clk_victim),
     .rst_n             (core_rst_n),
+    .reset_seen        (reset_seen),
     .l2_vic_valid      (l2_vic_valid),
     .l2_vic_ready      (l2_vic_ready),
     .l2_vic_addr       (l2_vic_addr),
@@ -648,6 +686,7 @@ module gully_stag
   ) u_replay_tracker (
     .clk             (clk_tracker),
     .rst_n           (core_rst_n),
+    .reset_seen      (reset_seen),
     .l1_i_miss_valid (l1_i_miss_valid),
     .l1_i_miss_ready (l1_i_miss_ready),
     .l1_i_miss_addr  (l1_i_miss_addr),
@@ -706,6 +745,7 @@ module gully_stag
   stag_recall_buffer u_recall_buffer (
     .clk                 (clk_recall),
     .rst_n               (core_rst_n),
+    .reset_seen          (reset_seen),
     .scan_en             (scan_en),
     .rcl_valid           (l1_d_rcl_valid & port_open),
     .rcl_ready           (l1_d_rcl_ready),
@@ -788,8 +828,12 @@ module gully_stag
   logic [1:0] error_way_seen;
   logic [7:0] error_set_seen;
 
+  // read_set changes only at a lookup, so a copy loaded in the read cycle
+  // stays equal to one loaded on every edge
   always_ff @(posedge clk_tag) begin
-    result_set <= read_set_d;
+    if (read_valid) begin
+      result_set <= read_set_d;
+    end
   end
 
   // data side first, then the lowest way
@@ -805,10 +849,13 @@ module gully_stag
     end
   end
 
+  // stag_csr reads the location only with tag_error_seen
   always_ff @(posedge clk) begin
-    error_side_seen <= error_side;
-    error_way_seen <= error_way;
-    error_set_seen <= result_set;
+    if (tag_error_event) begin
+      error_side_seen <= error_side;
+      error_way_seen <= error_way;
+      error_set_seen <= result_set;
+    end
   end
 
   // registers
diff --git a/rtl/stag_binv_engine.sv b/rtl/stag_binv_engine.sv
index 9471195..18ab73c 100644
--- a/rtl/stag_binv_engine.sv
+++ b/rtl/stag_binv_engine.sv
@@ -3,6 +3,7 @@ module stag_binv_engine
 (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        reset_seen,
 
   input  logic        l2_vic_valid,
   input  logic        l2_vic_ready,
@@ -190,24 +191,32 @@ module stag_binv_engine
   logic [3:0] queue_read;
   logic [4:0] queue_count;
   logic       head_load;
+  logic       queue_load;
 
   assign head_load = (queue_count != 5'd0) & (~head_valid | grant);
   assign head_valid_next = head_load | (head_valid & ~grant);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      queue_write <= '0;
-      queue_read <= '0;
-      queue_count <= '0;
       head_valid <= 1'b0;
     end else begin
-      queue_write <= queue_write + {3'd0, accept};
-      queue_read <= queue_read + {3'd0, head_load};
-      queue_count <= queue_count + {4'd0, accept} - {4'd0, head_load};
       head_valid <= head_valid_next;
     end
   end
 
+  // reset by mask
+  // a bank with a reset takes rst_n on its data and reset_seen in its load,
+  // so that synthesis can gate it
+  assign queue_load = reset_seen | accept | head_load;
+
+  always_ff @(posedge clk) begin
+    if (queue_load) begin
+      queue_write <= (queue_write + {3'd0, accept}) & {4{rst_n}};
+      queue_read <= (queue_read + {3'd0, head_load}) & {4{rst_n}};
+      queue_count <= (queue_count + {4'd0, accept} - {4'd0, head_load}) & {5{rst_n}};
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (accept) begin
       queue_index[queue_write] <= free_index;
@@ -311,7 +320,6 @@ module stag_binv_engine
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       for (int s = 0; s < SIDES; s++) begin
-        rotate_q[s] <= '1;
         credit_q[s] <= 2'(VICTIM_SLOTS);
       end
     end else begin
@@ -320,9 +328,14 @@ module stag_binv_engine
                      - {1'b0, load[s] & pick_write[s]}
                      + credit_return[s]
                      + {1'b0, fire[s] & inv_write_q[s] & drop_now[s]};
-        if (load[s]) begin
-          rotate_q[s] <= ~((pick[s] << 1) - VICTIMS'(1));
-        end
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    for (int s = 0; s < SIDES; s++) begin
+      if (load[s] || reset_seen) begin
+        rotate_q[s] <= (load[s] ? ~((pick[s] << 1) - VICTIMS'(1)) : rotate_q[s]) | {VICTIMS{~rst_n}};
       end
     end
   end
@@ -410,27 +423,89 @@ module stag_binv_engine
   end
 
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      open_count <= '0;
-    end else begin
-      open_count <= open_count + {4'd0, accept} - {4'd0, close};
+    if (accept || close || reset_seen) begin
+      open_count <= (open_count + {4'd0, accept} - {4'd0, close}) & {5{rst_n}};
     end
   end
 
   assign room = (open_count + {4'd0, accept} - {4'd0, close}) != 5'(VICTIMS);
 
   // table update
-  always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      for (int v = 0; v < VICTIMS; v++) begin
-        open_q[v] <= 1'b0;
+  // an entry keeps its state, its counts and its drop mask in three banks,
+  // each loaded only at an event of that entry
+  logic [VICTIMS-1:0] accept_hit;
+  logic [VICTIMS-1:0] close_hit;
+  logic [VICTIMS-1:0] read_hit;
+  logic [VICTIMS-1:0] result_hit;
+  logic [VICTIMS-1:0] pick_hit;
+  logic [VICTIMS-1:0] recall_hit;
+  logic [VICTIMS-1:0] answer_hit;
+  logic [VICTIMS-1:0] sent_hit;
+  logic               fill_match [VICTIMS][SIDES];
+  logic               evict_match [VICTIMS][SIDES];
+  logic [VICTIMS-1:0] commit_hit;
+  logic [VICTIMS-1:0] state_load;
+  logic [VICTIMS-1:0] count_load;
+  logic [VICTIMS-1:0] drop_load;
+  logic               open_next [VICTIMS];
+  logic               tracking_next [VICTIMS];
+  logic               looked_next [VICTIMS];
+  logic               recall_next [VICTIMS];
+  logic [3:0]         pending_next [VICTIMS][SIDES];
+  logic [2:0]         recall_count_next [VICTIMS];
+  logic [2:0]         data_count_next [VICTIMS];
+  logic               dirty_next [VICTIMS];
+  logic [3:0]         drop_next [VICTIMS][SIDES];
+
+  // events of each entry
+  always_comb begin
+    for (int v = 0; v < VICTIMS; v++) begin
+      accept_hit[v] = accept & (free_index == 4'(v));
+      close_hit[v] = close & (close_index == 4'(v));
+      read_hit[v] = read_valid & read_victim & (read_index == 4'(v));
+      result_hit[v] = result_valid & result_victim & (result_index == 4'(v));
+      pick_hit[v] = (load[0] & pick[0][v]) | (load[1] & pick[1][v]);
+      recall_hit[v] = fire[1] & inv_recall_q & (inv_index_q[1] == 4'(v));
+      answer_hit[v] = answer_valid & (answer_tag == 4'(v));
+      sent_hit[v] = sent_valid & (sent_tag == 4'(v));
+
+      commit_hit[v] = 1'b0;
+      for (int s = 0; s < SIDES; s++) begin
+        fill_match[v][s] = fill_commit[s] & (fill_set[s] == line_q[v][7:0]);
+        evict_match[v][s] = evict_commit[s] & (evict_set[s] == line_q[v][7:0]);
+        commit_hit[v] = commit_hit[v] | fill_match[v][s] | evict_match[v][s];
       end
-    end else begin
-      for (int v = 0; v < VICTIMS; v++) begin
-        if (accept && free_index == 4'(v)) begin
-          open_q[v] <= 1'b1;
-        end else if (close && close_index == 4'(v)) begin
-          open_q[v] <= 1'b0;
+      commit_hit[v] = commit_hit[v] & tracking_q[v];
+
+      state_load[v] = reset_seen | accept_hit[v] | close_hit[v] | read_hit[v] | result_hit[v] | pick_hit[v];
+      count_load[v] = reset_seen | close_hit[v] | recall_hit[v] | answer_hit[v] | sent_hit[v];
+      drop_load[v] = read_hit[v] | commit_hit[v];
+    end
+  end
+
+  // entry state
+  always_comb begin
+    for (int v = 0; v < VICTIMS; v++) begin
+      open_next[v] = accept_hit[v] | (open_q[v] & ~close_hit[v]);
+      tracking_next[v] = ~close_hit[v] & (tracking_q[v] | read_hit[v]);
+      looked_next[v] = ~close_hit[v] & (looked_q[v] | result_hit[v]);
+      recall_next[v] = recall_q[v];
+      for (int s = 0; s < SIDES; s++) begin
+        pending_next[v][s] = pending_q[v][s];
+      end
+
+      if (close_hit[v]) begin
+        recall_next[v] = 1'b0;
+      end else if (result_hit[v]) begin
+        recall_next[v] = |(hit_d & dirty_d) | |error_d;
+        for (int s = 0; s < SIDES; s++) begin
+          pending_next[v][s] = hit[s] | error[s];
+        end
+      end else begin
+        for (int s = 0; s < SIDES; s++) begin
+          if (load[s] && pick[s][v]) begin
+            pending_next[v][s][pick_way[s]] = 1'b0;
+          end
         end
       end
     end
@@ -438,78 +513,51 @@ module stag_binv_engine
 
   always_ff @(posedge clk) begin
     for (int v = 0; v < VICTIMS; v++) begin
-      if (accept && free_index == 4'(v)) begin
-        line_q[v] <= l2_vic_addr;
-        id_q[v] <= l2_vic_id;
+      if (state_load[v]) begin
+        open_q[v] <= open_next[v] & rst_n;
+        tracking_q[v] <= tracking_next[v] & rst_n;
+        looked_q[v] <= looked_next[v] & rst_n;
+        recall_q[v] <= recall_next[v] & rst_n;
+        for (int s = 0; s < SIDES; s++) begin
+          pending_q[v][s] <= pending_next[v][s] & {4{rst_n}};
+        end
       end
     end
   end
 
-  // drop masks follow the commits from the edge after the read on
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      for (int v = 0; v < VICTIMS; v++) begin
-        tracking_q[v] <= 1'b0;
-      end
-    end else begin
-      for (int v = 0; v < VICTIMS; v++) begin
-        if (close && close_index == 4'(v)) begin
-          tracking_q[v] <= 1'b0;
-        end else if (read_valid && read_victim && read_index == 4'(v)) begin
-          tracking_q[v] <= 1'b1;
-        end
+    for (int v = 0; v < VICTIMS; v++) begin
+      if (accept && free_index == 4'(v)) begin
+        line_q[v] <= l2_vic_addr;
+        id_q[v] <= l2_vic_id;
       end
     end
   end
 
-  always_ff @(posedge clk) begin
+  // drop masks follow the commits from the edge after the read on
+  always_comb begin
     for (int v = 0; v < VICTIMS; v++) begin
-      if (read_valid && read_victim && read_index == 4'(v)) begin
-        for (int s = 0; s < SIDES; s++) begin
-          drop_q[v][s] <= '0;
-        end
-      end else if (tracking_q[v]) begin
-        for (int s = 0; s < SIDES; s++) begin
-          if (fill_commit[s] && fill_set[s] == line_q[v][7:0]) begin
-            drop_q[v][s][fill_way[s]] <= 1'b1;
+      for (int s = 0; s < SIDES; s++) begin
+        drop_next[v][s] = drop_q[v][s];
+        if (read_hit[v]) begin
+          drop_next[v][s] = '0;
+        end else begin
+          if (fill_match[v][s]) begin
+            drop_next[v][s][fill_way[s]] = 1'b1;
           end
-          if (evict_commit[s] && evict_set[s] == line_q[v][7:0]) begin
-            drop_q[v][s][evict_way[s]] <= 1'b1;
+          if (evict_match[v][s]) begin
+            drop_next[v][s][evict_way[s]] = 1'b1;
           end
         end
       end
     end
   end
 
-  // lookup result and invalidations sent
-  // an entry is cleared when it completes, so an acceptance only writes the
-  // line and ID and the port valid stays off the wide table enables
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      for (int v = 0; v < VICTIMS; v++) begin
-        looked_q[v] <= 1'b0;
-        recall_q[v] <= 1'b0;
+    for (int v = 0; v < VICTIMS; v++) begin
+      if (drop_load[v]) begin
         for (int s = 0; s < SIDES; s++) begin
-          pending_q[v][s] <= '0;
-        end
-      end
-    end else begin
-      for (int v = 0; v < VICTIMS; v++) begin
-        if (close && close_index == 4'(v)) begin
-          looked_q[v] <= 1'b0;
-          recall_q[v] <= 1'b0;
-        end else if (result_valid && result_victim && result_index == 4'(v)) begin
-          looked_q[v] <= 1'b1;
-          recall_q[v] <= |(hit_d & dirty_d) | |error_d;
-          for (int s = 0; s < SIDES; s++) begin
-            pending_q[v][s] <= hit[s] | error[s];
-          end
-        end else begin
-          for (int s = 0; s < SIDES; s++) begin
-            if (load[s] && pick[s][v]) begin
-              pending_q[v][s][pick_way[s]] <= 1'b0;
-            end
-          end
+          drop_q[v][s] <= drop_next[v][s];
         end
       end
     end
@@ -529,26 +577,20 @@ module stag_binv_engine
   // recall answers and lines sent to L2
   // a recall is counted when its invalidation is taken, which is before any
   // answer can arrive
+  always_comb begin
+    for (int v = 0; v < VICTIMS; v++) begin
+      recall_count_next[v] = recall_count_q[v] + {2'd0, recall_hit[v]} - {2'd0, answer_hit[v]};
+      data_count_next[v] = data_count_q[v] + {2'd0, answer_hit[v] & answer_dirty} - {2'd0, sent_hit[v]};
+      dirty_next[v] = ~close_hit[v] & (dirty_q[v] | (answer_hit[v] & answer_dirty));
+    end
+  end
+
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      for (int v = 0; v < VICTIMS; v++) begin
-        recall_count_q[v] <= '0;
-        data_count_q[v] <= '0;
-        dirty_q[v] <= 1'b0;
-      end
-    end else begin
-      for (int v = 0; v < VICTIMS; v++) begin
-        recall_count_q[v] <= recall_count_q[v]
-                           + {2'd0, fire[1] & inv_recall_q & (inv_index_q[1] == 4'(v))}
-                           - {2'd0, answer_valid & (answer_tag == 4'(v))};
-        data_count_q[v] <= data_count_q[v]
-                         + {2'd0, answer_valid & answer_dirty & (answer_tag == 4'(v))}
-                         - {2'd0, sent_valid & (sent_tag == 4'(v))};
-        if (close && close_index == 4'(v)) begin
-          dirty_q[v] <= 1'b0;
-        end else if (answer_valid && answer_dirty && answer_tag == 4'(v)) begin
-          dirty_q[v] <= 1'b1;
-        end
+    for (int v = 0; v < VICTIMS; v++) begin
+      if (count_load[v]) begin
+        recall_count_q[v] <= recall_count_next[v] & {3{rst_n}};
+        data_count_q[v] <= data_count_next[v] & {3{rst_n}};
+        dirty_q[v] <= dirty_next[v] & rst_n;
       end
     end
   end
diff --git a/rtl/stag_recall_buffer.sv b/rtl/stag_recall_buffer.sv
index 1557430..1e2ad82 100644
--- a/rtl/stag_recall_buffer.sv
+++ b/rtl/stag_recall_buffer.sv
@@ -1,6 +1,7 @@
 module stag_recall_buffer (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         reset_seen,
   input  logic         scan_en,
   input  logic         rcl_valid,
   output logic         rcl_ready,
@@ -158,17 +159,31 @@ module stag_recall_buffer (
   assign line_corrected = |word_single & ~line_uncorrectable;
 
   // error reports, once for each dirty answer
+  logic         pairs_take;
+  logic         pairs_load;
+  logic [127:0] pairs_next;
+
+  assign pairs_take = answer_valid & stage1_dirty;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       corrected_event <= 1'b0;
       uncorrectable_event <= 1'b0;
-      check_pairs <= {64{2'b01}};
     end else begin
-      corrected_event <= answer_valid & stage1_dirty & line_corrected;
-      uncorrectable_event <= answer_valid & stage1_dirty & line_uncorrectable;
-      if (answer_valid && stage1_dirty) begin
-        check_pairs <= word_pairs;
-      end
+      corrected_event <= pairs_take & line_corrected;
+      uncorrectable_event <= pairs_take & line_uncorrectable;
+    end
+  end
+
+  // reset by mask
+  // a bank with a reset takes rst_n on its data and reset_seen in its load,
+  // so that synthesis can gate it
+  assign pairs_load = reset_seen | pairs_take;
+  assign pairs_next = pairs_take ? word_pairs : check_pairs;
+
+  always_ff @(posedge clk) begin
+    if (pairs_load) begin
+      check_pairs <= (pairs_next & {128{rst_n}}) | {64{1'b0, ~rst_n}};
     end
   end
 
@@ -191,22 +206,32 @@ module stag_recall_buffer (
   end
 
   // line store
+  // stored keeps its plain reset, because a count left over the first reset
+  // edge would read the macros in reset
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       write_phase <= 1'b0;
-      write_pointer <= 6'd0;
-      read_pointer <= 6'd0;
       stored <= 7'd0;
       read_done <= 1'b0;
     end else begin
       write_phase <= ~write_phase;
-      write_pointer <= write_pointer + {5'd0, write_grant};
-      read_pointer <= read_pointer + {5'd0, read_grant};
       stored <= stored_next;
       read_done <= read_grant;
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (write_grant || reset_seen) begin
+      write_pointer <= (write_pointer + {5'd0, write_grant}) & {6{rst_n}};
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (read_grant || reset_seen) begin
+      read_pointer <= (read_pointer + {5'd0, read_grant}) & {6{rst_n}};
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (write_grant) begin
       slot_tag[write_pointer] <= stage2_tag;
diff --git a/rtl/stag_replay_tracker.sv b/rtl/stag_replay_tracker.sv
index 267999c..0a5634c 100644
--- a/rtl/stag_replay_tracker.sv
+++ b/rtl/stag_replay_tracker.sv
@@ -5,6 +5,7 @@ module stag_replay_tracker
 ) (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        reset_seen,
 
   input  logic        l1_i_miss_valid,
   input  logic        l1_i_miss_ready,
@@ -285,13 +286,23 @@ module stag_replay_tracker
     end
   end
 
+  // occupancy
+  // the valid bits, the free entries and the count change only when a miss
+  // is taken or a fill frees its entry
+  logic occupancy_load;
+
+  assign occupancy_load = reset_seen
+                        | miss_in_valid[0] | miss_in_valid[1]
+                        | (verdict_valid[0] & ~verdict_cancel[0])
+                        | (verdict_valid[1] & ~verdict_cancel[1]);
+
+  // reset by mask
+  // a bank with a reset takes rst_n on its data and reset_seen in its load,
+  // so that synthesis can gate it
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      free_low <= ENTRIES'(1);
-      free_high <= {1'b1, {(ENTRIES - 1){1'b0}}};
-    end else begin
-      free_low <= free_low_next;
-      free_high <= free_high_next;
+    if (occupancy_load) begin
+      free_low <= (free_low_next & {ENTRIES{rst_n}}) | {{(ENTRIES - 1){1'b0}}, ~rst_n};
+      free_high <= (free_high_next & {ENTRIES{rst_n}}) | {~rst_n, {(ENTRIES - 1){1'b0}}};
     end
   end
 
@@ -360,13 +371,9 @@ module stag_replay_tracker
   end
 
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      for (int e = 0; e < ENTRIES; e++) begin
-        entry_valid[e] <= 1'b0;
-      end
-    end else begin
+    if (occupancy_load) begin
       for (int e = 0; e < ENTRIES; e++) begin
-        entry_valid[e] <= valid_next[e];
+        entry_valid[e] <= valid_next[e] & rst_n;
       end
     end
   end
@@ -488,14 +495,18 @@ module stag_replay_tracker
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      tracked <= '0;
       prefer_i <= 1'b0;
     end else begin
-      tracked <= tracked_next;
       prefer_i <= ~prefer_i;
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (occupancy_load) begin
+      tracked <= tracked_next & {6{rst_n}};
+    end
+  end
+
   always_comb begin
     busy = miss_in_valid[0] | miss_in_valid[1]
          | fill_in_valid[0] | fill_in_valid[1]
diff --git a/rtl/stag_tag_arb.sv b/rtl/stag_tag_arb.sv
index 632b68d..afa3a3d 100644
--- a/rtl/stag_tag_arb.sv
+++ b/rtl/stag_tag_arb.sv
@@ -1,5 +1,6 @@
 module stag_tag_arb (
   input  logic        clk,
+  input  logic        sweep_clk,
   input  logic        rst_n,
 
   input  logic        snoop_valid,
@@ -84,8 +85,8 @@ module stag_tag_arb (
   // sweep after reset
   // the sweep starts one edge after the release, so the arrays see no
   // access while the reset is asserted and the reset net stays off the
-  // macro enables
-  always_ff @(posedge clk) begin
+  // macro enables. the counter has a gate of its own
+  always_ff @(posedge sweep_clk) begin
     if (!rst_n) begin
       sweep_active <= 1'b1;
       sweep_run <= 1'b0;
diff --git a/rtl/stag_tag_side.sv b/rtl/stag_tag_side.sv
index be91315..415d77d 100644
--- a/rtl/stag_tag_side.sv
+++ b/rtl/stag_tag_side.sv
@@ -3,6 +3,7 @@ module stag_tag_side
 (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        reset_seen,
   input  logic        scan_en,
 
   input  logic        lookup_cycle,
@@ -264,6 +265,8 @@ module stag_tag_side
     end
   end
 
+  // slot_valid keeps its plain reset, because a write left over the first
+  // reset edge would reach the arrays in reset
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       for (int i = 0; i < POOL_SLOTS; i++) begin
@@ -307,20 +310,29 @@ module stag_tag_side
 
   // slots taken at one edge are younger than every queued slot, and among
   // themselves keep the order victim, eviction, fill
-  always_ff @(posedge clk) begin
+  logic [AGE_BITS-1:0] age_next;
+
+  always_comb begin
+    age_next = age_q;
     for (int i = 0; i < POOL_SLOTS; i++) begin
       for (int j = i + 1; j < POOL_SLOTS; j++) begin
         if (alloc[i] && alloc[j]) begin
-          age_q[age_index(i, j)] <= alloc_rank[i] < alloc_rank[j];
+          age_next[age_index(i, j)] = alloc_rank[i] < alloc_rank[j];
         end else if (alloc[i]) begin
-          age_q[age_index(i, j)] <= 1'b0;
+          age_next[age_index(i, j)] = 1'b0;
         end else if (alloc[j]) begin
-          age_q[age_index(i, j)] <= 1'b1;
+          age_next[age_index(i, j)] = 1'b1;
         end
       end
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (|alloc) begin
+      age_q <= age_next;
+    end
+  end
+
   // room and credits
   // the transfers accepted in this cycle come from the pins, so they only
   // choose among counts that the flops have already given
@@ -554,11 +566,18 @@ module stag_tag_side
     end
   end
 
+  // reset by mask
+  // a bank with a reset takes rst_n on its data and reset_seen in its load,
+  // so that synthesis can gate it
+  logic        pairs_load;
+  logic [15:0] pairs_next;
+
+  assign pairs_load = reset_seen | read_valid;
+  assign pairs_next = read_valid ? merged_pairs : check_pairs;
+
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      check_pairs <= {8{2'b01}};
-    end else if (read_valid) begin
-      check_pairs <= merged_pairs;
+    if (pairs_load) begin
+      check_pairs <= (pairs_next & {16{rst_n}}) | {8{1'b0, ~rst_n}};
     end
   end
 
