diff --git a/tb/gully_stag_tb.sv b/tb/gully_stag_tb.sv
--- a/tb/gully_stag_tb.sv
+++ b/tb/gully_stag_tb.sv
@@ -1305,6 +1305,49 @@
     end
   endfunction
 
+  // STATUS bit 31 reads TAG_ERR_LINE bit 31
+
+  function automatic bit [31:0] model_status();
+    return {error_line_guesses[0].value[31], 9'd0, 6'(tracked_count), 11'd0, 5'(open_count)};
+  endfunction
+
+  function automatic bit status_exact();
+    foreach (error_line_guesses[g]) begin
+      if (error_line_guesses[g].value[31] != error_line_guesses[0].value[31]) begin
+        return 1'b0;
+      end
+    end
+    return 1'b1;
+  endfunction
+
+  // A read accepts bit 31 of any value that TAG_ERR_LINE held while its transfer was open.
+  function automatic bit status_allows(bit [31:0] value);
+    if (value[30:0] !== model_status()[30:0]) begin
+      return 1'b0;
+    end
+    foreach (error_line_seen[k]) begin
+      if (error_line_seen[k][31] == value[31]) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  function automatic string status_choices();
+    bit [1:0] valid_bits;
+    string choices;
+    valid_bits = 2'b00;
+    foreach (error_line_seen[k]) begin
+      valid_bits[error_line_seen[k][31]] = 1'b1;
+    end
+    case (valid_bits)
+      2'b11: choices = "0 or 1";
+      2'b10: choices = "1";
+      default: choices = "0";
+    endcase
+    return $sformatf("%0d misses, %0d victims and bit 31 %s", tracked_count, open_count, choices);
+  endfunction
+
   function automatic void resolve_deferred(int serial, bit recall);
     deferred_t keep [$];
     foreach (deferred[k]) begin
@@ -3002,9 +3045,10 @@
     if (edge_count >= filter_settle_edge && value !== {31'd0, filter_off}) begin
       fail($sformatf("CTRL reads %h %s, expected %h", value, when, filter_off));
     end
+    error_line_mark();
     cfg_read(REG_STATUS, value);
-    if (value !== {10'd0, 6'(tracked_count), 11'd0, 5'(open_count)}) begin
-      fail($sformatf("STATUS reads %h %s, expected %0d misses and %0d victims", value, when, tracked_count, open_count));
+    if (!status_allows(value)) begin
+      fail($sformatf("STATUS reads %h %s, expected %s", value, when, status_choices()));
     end
     cfg_read(REG_TAG_ERRORS, value);
     if (value > (tag_errors_max > 16'hFFFF ? 16'hFFFF : tag_errors_max) ||
@@ -3052,7 +3096,10 @@
     exact = 1'b1;
     case (address & 8'hFC)
       REG_CTRL: return {31'd0, filter_off};
-      REG_STATUS: return {10'd0, 6'(tracked_count), 11'd0, 5'(open_count)};
+      REG_STATUS: begin
+        exact = status_exact();
+        return model_status();
+      end
       REG_TAG_ERRORS: begin
         exact = (tag_errors_min == tag_errors_max);
         return 32'(tag_errors_max > 16'hFFFF ? 16'hFFFF : tag_errors_max);
@@ -3097,6 +3144,10 @@
       if (!error_line_allows(old)) begin
         fail($sformatf("write to %h returned %h as the old value, expected %s", address, old, error_line_choices()));
       end
+    end else if ((address & 8'hFC) == REG_STATUS) begin
+      if (!status_allows(old)) begin
+        fail($sformatf("write to %h returned %h as the old value, expected %s", address, old, status_choices()));
+      end
     end else if (exact && old !== expected) begin
       fail($sformatf("write to %h returned %h as the old value, expected %h", address, old, expected));
     end
@@ -3138,6 +3189,10 @@
       if (!error_line_allows(value)) begin
         fail($sformatf("TAG_ERR_LINE reads %h %s, expected %s", value, when, error_line_choices()));
       end
+    end else if ((address & 8'hFC) == REG_STATUS) begin
+      if (!status_allows(value)) begin
+        fail($sformatf("STATUS reads %h %s, expected %s", value, when, status_choices()));
+      end
     end else if (exact && value !== expected) begin
       fail($sformatf("register %h reads %h %s, expected %h", address, value, when, expected));
     end
@@ -4251,6 +4306,271 @@
     check_registers("after a TAG_ERR_LINE write during lookup errors");
   endtask
 
+  // STATUS bit 31 cases
+
+  task automatic expect_status_bit(bit valid, string when);
+    bit [31:0] value;
+    error_line_mark();
+    cfg_read(REG_STATUS, value);
+    if (value !== {valid, model_status()[30:0]}) begin
+      fail($sformatf("STATUS reads %h %s, expected %h", value, when, {valid, model_status()[30:0]}));
+    end else if (!status_allows(value)) begin
+      fail($sformatf("bench error: the model of STATUS expected %s %s", status_choices(), when));
+    end
+  endtask
+
+  // One damaged snoop goes among clean ones, at a given place of a stream that is started just after a
+  // falling register clock edge. The access is raised for a clk_cfg edge at the phase of the stream
+  // writes, and the distance is counted from its raise to the acceptance of the damaged snoop.
+  bit [37:0] near_line;
+  bit [37:0] near_clean [4];
+  bit [31:0] near_place;
+
+  task automatic access_near_error(bit write, bit [7:0] address, bit [31:0] data, int position,
+                                   output bit [31:0] result, output longint distance);
+    bit aborted;
+    longint raise_edge;
+    wait_snoops();
+    wait_cycles(10);
+    @(negedge clk_cfg);
+    @(step_done);
+    stream_edges = {};
+    record_snoops = 1'b1;
+    for (int k = 0; k < 40; k++) begin
+      snoop_line((k == position) ? near_line : near_clean[k % 4]);
+    end
+    wait_cycles(12);
+    error_line_mark();
+    cfg_phase_lock = stream_phase;
+    cfg_access(write, address, data, result, aborted);
+    cfg_phase_lock = -1.0;
+    raise_edge = cfg_raise_clk;
+    if (stream_phase < 0.0) begin
+      stream_phase = cfg_raise_phase;
+    end
+
+    // the model's own judgement, before later lookups widen it
+    if (aborted) begin
+      fail($sformatf("access to %h near a lookup error was not answered", address));
+    end else if (write && address == REG_TAG_ERR_LINE) begin
+      if (!error_line_allows(result)) begin
+        fail($sformatf("write to TAG_ERR_LINE near a lookup error returned %h, expected %s", result,
+                       error_line_choices()));
+      end
+      error_line_written();
+    end else if (!write && address == REG_STATUS && !status_allows(result)) begin
+      fail($sformatf("STATUS reads %h near a lookup error, expected %s", result, status_choices()));
+    end else if (!write && address == REG_TAG_ERR_LINE && !error_line_allows(result)) begin
+      fail($sformatf("TAG_ERR_LINE reads %h near a lookup error, expected %s", result, error_line_choices()));
+    end
+
+    wait_snoops();
+    record_snoops = 1'b0;
+    distance = NEVER;
+    if (stream_edges.size() != 40) begin
+      fail($sformatf("bench error: %0d of 40 snoops of a stream were accepted", stream_edges.size()));
+    end else begin
+      distance = stream_edges[position] - raise_edge;
+    end
+    wait_cycles(10);
+  endtask
+
+  // distance from the raise to the damaged snoop, against the bit each access saw
+  int near_bits [3][longint];
+
+  function automatic void near_record(int kind, longint distance, bit value);
+    if (distance == NEVER) begin
+      return;
+    end
+    if (near_bits[kind].exists(distance) && near_bits[kind][distance] != int'(value)) begin
+      fail($sformatf("bench error: two accesses of kind %0d at distance %0d saw %0d and %0d", kind, distance,
+                     near_bits[kind][distance], value));
+    end
+    near_bits[kind][distance] = int'(value);
+  endfunction
+
+  // The reference is kind 0. Every other kind must agree with it at each distance, and both sides of
+  // its step must have been reached by every kind.
+  function automatic void near_judge(string what, string names [3], bit invert [3]);
+    longint step;
+    longint distance;
+    bit found;
+    found = 1'b0;
+    step = 0;
+    if (near_bits[0].first(distance)) begin
+      do begin
+        if (near_bits[0][distance] == 0 && !found) begin
+          step = distance;
+          found = 1'b1;
+        end else if (near_bits[0][distance] == 1 && found) begin
+          fail($sformatf("bench error: %s: the reference %s steps back at distance %0d", what, names[0], distance));
+        end
+      end while (near_bits[0].next(distance));
+    end
+    if (!found || !near_bits[0].exists(step - 1)) begin
+      fail($sformatf("bench error: %s: the sweep did not reach both sides of the step of %s", what, names[0]));
+      return;
+    end
+    note($sformatf("%s: %s steps at distance %0d", what, names[0], step));
+    for (int kind = 1; kind < 3; kind++) begin
+      if (!near_bits[kind].exists(step - 1) || !near_bits[kind].exists(step)) begin
+        fail($sformatf("bench error: %s: no %s at distance %0d and %0d", what, names[kind], step - 1, step));
+      end
+      if (near_bits[kind].first(distance)) begin
+        do begin
+          if (near_bits[0].exists(distance) && (near_bits[kind][distance] ^ int'(invert[kind])) != near_bits[0][distance]) begin
+            fail($sformatf("%s: %s gives %0d, expected %0d from %s, with the lookup error accepted %0d cycles after the request was raised",
+                           what, names[kind], near_bits[kind][distance], near_bits[0][distance] ^ int'(invert[kind]),
+                           names[0], distance));
+          end
+        end while (near_bits[kind].next(distance));
+      end
+    end
+    for (int kind = 0; kind < 3; kind++) begin
+      near_bits[kind].delete();
+    end
+  endfunction
+
+  // Reads of TAG_ERRORS, TAG_ERR_LINE and STATUS are placed at each distance from the capture. The
+  // counter gives the cycle, since it counts the error in the cycle that TAG_ERR_LINE captures it.
+  task automatic status_reads_near_capture(int first, int last);
+    bit [7:0] addresses [3];
+    string names [3];
+    bit invert [3];
+    bit [31:0] value;
+    longint distance;
+    longint count_before;
+    addresses = '{REG_TAG_ERRORS, REG_TAG_ERR_LINE, REG_STATUS};
+    names = '{"TAG_ERRORS", "TAG_ERR_LINE", "STATUS bit 31"};
+    invert = '{1'b0, 1'b0, 1'b0};
+    for (int position = first; position <= last; position++) begin
+      for (int kind = 0; kind < 3; kind++) begin
+        set_register(REG_TAG_ERR_LINE, 32'h0);
+        if (tag_errors_min != tag_errors_max) begin
+          fail("bench error: TAG_ERRORS is not known before a read near a lookup error");
+        end
+        count_before = tag_errors_max;
+        access_near_error(1'b0, addresses[kind], 32'h0, position, value, distance);
+        case (kind)
+          0: begin
+            if (value != count_before && value != count_before + 1) begin
+              fail($sformatf("TAG_ERRORS reads %0d near one lookup error, expected %0d or %0d", value, count_before,
+                             count_before + 1));
+            end
+            near_record(kind, distance, value == count_before + 1);
+          end
+          1: begin
+            if (value !== 32'h0 && value !== near_place) begin
+              fail($sformatf("TAG_ERR_LINE reads %h near its capture, expected 0 or %h", value, near_place));
+            end
+            near_record(kind, distance, value[31]);
+          end
+          default: near_record(kind, distance, value[31]);
+        endcase
+      end
+    end
+    near_judge("reads near a capture", names, invert);
+  endtask
+
+  // A TAG_ERRORS write whose old value holds the error took effect after it, so a TAG_ERR_LINE write
+  // at the same distance must clear the register. Where the old value lacks it, the error came in the
+  // write's own cycle or later, and TAG_ERR_LINE and STATUS bit 31 must hold it afterwards.
+  task automatic status_writes_near_capture(int first, int last, bit [37:0] hold_line, bit [31:0] hold_place);
+    string names [3];
+    bit invert [3];
+    bit [31:0] old;
+    bit [31:0] value;
+    bit [31:0] status;
+    longint distance;
+    longint count_before;
+    names = '{"TAG_ERRORS write", "TAG_ERR_LINE write", "STATUS bit 31 after it"};
+    invert = '{1'b0, 1'b1, 1'b1};
+    for (int position = first; position <= last; position++) begin
+      count_before = tag_errors_max;
+      access_near_error(1'b1, REG_TAG_ERRORS, 32'h0000_0100, position, old, distance);
+      cfg_read(REG_TAG_ERRORS, value);
+      if (old != count_before && old != count_before + 1) begin
+        fail($sformatf("write to TAG_ERRORS near one lookup error returned %0d, expected %0d or %0d", old, count_before,
+                       count_before + 1));
+      end else if (value != 32'h0000_0100 + (count_before + 1 - old)) begin
+        fail($sformatf("TAG_ERRORS reads %0d after a write of 256 near one lookup error that it returned %0d",
+                       value, old - count_before));
+      end
+      tag_errors_min = value;
+      tag_errors_max = value;
+      near_record(0, distance, old == count_before + 1);
+
+      set_register(REG_TAG_ERR_LINE, 32'h0);
+      lookup_set(hold_line, 1'b0);
+      access_near_error(1'b1, REG_TAG_ERR_LINE, 32'hFFFF_FFFF, position, old, distance);
+      if (old !== hold_place) begin
+        fail($sformatf("write to TAG_ERR_LINE near a lookup error returned %h, expected %h", old, hold_place));
+      end
+      error_line_mark();
+      cfg_read(REG_STATUS, status);
+      cfg_read(REG_TAG_ERR_LINE, value);
+      if (value !== 32'h0 && value !== near_place) begin
+        fail($sformatf("TAG_ERR_LINE reads %h after a write near a lookup error, expected 0 or %h", value,
+                       near_place));
+      end else if (status[31] !== value[31]) begin
+        fail($sformatf("STATUS reads %h and TAG_ERR_LINE %h after a write near a lookup error", status, value));
+      end else if (!error_line_allows(value)) begin
+        fail($sformatf("TAG_ERR_LINE reads %h after a write near a lookup error, expected %s", value,
+                       error_line_choices()));
+      end
+      error_line_known(value);
+      near_record(1, distance, value[31]);
+      near_record(2, distance, status[31]);
+    end
+    near_judge("writes near a capture", names, invert);
+  endtask
+
+  task automatic status_line_cases();
+    bit [31:0] place;
+    bit [37:0] line;
+
+    // held, and a write to STATUS leaves it
+    place = error_line_guesses[0].value;
+    expect_status_bit(1'b1, "with TAG_ERR_LINE valid");
+    set_register(REG_STATUS, 32'h0);
+    expect_status_bit(1'b1, "after a write of 0 to STATUS");
+    set_register(REG_STATUS, 32'h7FFF_FFFF);
+    expect_status_bit(1'b1, "after a write of 7fffffff to STATUS");
+    expect_error_line(place, "after writes to STATUS");
+
+    // cleared by a TAG_ERR_LINE write alone
+    clear_error_line(32'h8000_0000, place, "with STATUS bit 31 set");
+    expect_status_bit(1'b0, "after a write to TAG_ERR_LINE");
+    set_register(REG_STATUS, 32'hFFFF_FFFF);
+    expect_status_bit(1'b0, "after a write of ffffffff to STATUS");
+    set_register(REG_STATUS, 32'h8000_0000);
+    expect_status_bit(1'b0, "after a write of 80000000 to STATUS");
+
+    // set by the capture of a snoop or a victim lookup, not by a damaged fill
+    damage_entry(SIDE_I, 2, 128, 63);
+    expect_status_bit(1'b0, "after a damaged fill with no lookup");
+    lookup_set(test_line(129, 63), 1'b0);
+    expect_status_bit(1'b1, "after a snoop of a damaged set");
+    clear_error_line(32'h0, error_line(SIDE_I, 2, hot_set(63)), "after a snoop of a damaged set");
+    lookup_set(test_line(129, 63), 1'b1);
+    expect_status_bit(1'b1, "after a victim lookup of a damaged set");
+    clear_error_line(32'h0, error_line(SIDE_I, 2, hot_set(63)), "after a victim lookup of a damaged set");
+
+    // one error amid clean snoops, with the access in the cycles around its capture
+    damage_entry(SIDE_D, 2, 130, 64);
+    near_line = test_line(131, 64);
+    near_place = error_line(SIDE_D, 2, hot_set(64));
+    for (int k = 0; k < 4; k++) begin
+      near_clean[k] = test_line(132 + k, 65 + k);
+    end
+    status_reads_near_capture(11, 15);
+
+    line = test_line(136, 69);
+    damage_entry(SIDE_I, 1, 137, 69);
+    status_writes_near_capture(11, 15, line, error_line(SIDE_I, 1, hot_set(69)));
+    check_registers("after the STATUS bit 31 cases");
+  endtask
+
   task automatic run_errors();
     hot_sets = 40;
 
@@ -4261,6 +4581,7 @@
     parity_case(SIDE_I, 2'b10, 6);
     parity_case(SIDE_D, 2'b11, 8);
     error_line_cases();
+    status_line_cases();
 
     // secded per word
     for (int word = 0; word < 8; word++) begin
@@ -4356,6 +4677,7 @@
     bit [31:0] value;
     bit [31:0] earlier [REGISTER_COUNT];
     bit [31:0] seen;
+    bit [31:0] status_seen;
     bit exact;
     int waited;
     address = register_address(target);
@@ -4416,8 +4738,10 @@
       old_value = (kind == 0) ? earlier[index] : 32'h0;
       cfg_read(register_address(index), seen);
       if (index == 1) begin
-        if (seen !== 32'h0) begin
-          fail($sformatf("STATUS reads %h after a reset in a transfer", seen));
+        status_seen = seen;
+        if (seen[30:0] !== 31'h0 || (kind != 0 && seen[31])) begin
+          fail($sformatf("STATUS reads %h after a reset of kind %0d at offset %0d of a write to %h", seen, kind, offset,
+                         address));
         end
       end else if (index == target) begin
         if (seen !== old_value && seen !== value) begin
@@ -4428,6 +4752,10 @@
         fail($sformatf("register %h reads %h after a reset of kind %0d at offset %0d of a write to %h, expected %h",
                        register_address(index), seen, kind, offset, address, old_value));
       end
+      if (index == 7 && seen[31] !== status_seen[31]) begin
+        fail($sformatf("STATUS bit 31 read %b and TAG_ERR_LINE %h after a reset of kind %0d at offset %0d of a write to %h",
+                       status_seen[31], seen, kind, offset, address));
+      end
     end
 
     // model back in step
@@ -4750,6 +5078,66 @@
     wait_for_sweep();
   endtask
 
+  // STATUS first after each reset in mid-traffic, raised as the reset ends
+  // The other fields move with the traffic, so only bit 31 is judged unless the block is idle.
+  task automatic first_status_read(bit valid, bit idle, string when);
+    bit [31:0] value;
+    bit aborted;
+    error_line_mark();
+    cfg_access(1'b0, REG_STATUS, 32'h0, value, aborted);
+    if (aborted) begin
+      fail($sformatf("first read of STATUS %s was not answered", when));
+    end else if (value[31] !== valid || (idle && value[30:0] !== model_status()[30:0])) begin
+      fail($sformatf("first read of STATUS %s gives %h, expected bit 31 %b%s", when, value, valid,
+                     idle ? $sformatf(" and %0d misses and %0d victims", tracked_count, open_count) : ""));
+    end else if (!status_allows({value[31], model_status()[30:0]})) begin
+      fail($sformatf("bench error: the model of STATUS expected %s %s", status_choices(), when));
+    end
+  endtask
+
+  task automatic status_line_resets();
+    bit [37:0] line;
+    bit [31:0] place;
+    line = test_line(94, 74);
+    place = error_line(SIDE_D, 1, hot_set(74));
+    damage_and_capture(line, 1);
+
+    // the register port reset alone keeps bit 31, amid traffic
+    random_traffic();
+    wait_cycles(300);
+    @(step_done);
+    rst_cfg_n = 1'b0;
+    wait_cycles(reset_cycles);
+    rst_cfg_n = 1'b1;
+    first_status_read(1'b1, 1'b0, "after a register port reset in mid-traffic");
+    wait_cycles(100);
+    quiet_traffic();
+    drain(3000);
+    expect_error_line(place, "after a register port reset in mid-traffic");
+    expect_status_bit(1'b1, "after a register port reset in mid-traffic");
+
+    // the main reset clears it, the read raised at the release answered after the sweep
+    random_traffic();
+    wait_cycles(300);
+    quiet_traffic();
+    main_reset_with_cfg(1'b0);
+    first_status_read(1'b0, 1'b1, "after a main reset in mid-traffic");
+    expect_error_line(32'h0, "after a main reset in mid-traffic");
+
+    // both resets together
+    damage_and_capture(line, 1);
+    expect_status_bit(1'b1, "before both resets");
+    random_traffic();
+    wait_cycles(300);
+    quiet_traffic();
+    main_reset_with_cfg(1'b1);
+    first_status_read(1'b0, 1'b1, "after both resets in mid-traffic");
+    expect_error_line(32'h0, "after both resets in mid-traffic");
+    wait_for_sweep();
+    drain(3000);
+    check_registers("after the STATUS bit 31 resets");
+  endtask
+
   task automatic run_resets();
     bit [31:0] value;
     int saved_fill_delay;
@@ -4760,6 +5148,7 @@
     drain(500);
     first_access_after_cfg_reset();
     error_line_resets();
+    status_line_resets();
 
     // main reset in mid-traffic
     random_traffic();
