diff --git a/rtl/gully_stag.sv b/rtl/gully_stag.sv
index 44a417c..987316d 100644
--- a/rtl/gully_stag.sv
+++ b/rtl/gully_stag.sv
@@ -415,10 +415,12 @@ module gully_stag
   logic [3:0]  error_i;
   logic [15:0] tag_pairs_i;
   logic [3:0]  unused_dirty_i;
+  logic [7:0]  unused_read_set_i;
   logic [3:0]  hit_d;
   logic [3:0]  dirty_d;
   logic [3:0]  error_d;
   logic [15:0] tag_pairs_d;
+  logic [7:0]  read_set_d;
 
   // injection goes to one fill, side i first when both commit together.
   // L1I never modifies a line, so the dirty flags of side i are not used.
@@ -461,6 +463,7 @@ module gully_stag
     .way_dirty           (unused_dirty_i),
     .way_error           (error_i),
     .check_pairs         (tag_pairs_i),
+    .read_set            (unused_read_set_i),
     .busy                (tag_busy_i)
   );
 
@@ -503,6 +506,7 @@ module gully_stag
     .way_dirty           (dirty_d),
     .way_error           (error_d),
     .check_pairs         (tag_pairs_d),
+    .read_set            (read_set_d),
     .busy                (tag_busy_d)
   );
 
@@ -766,6 +770,40 @@ module gully_stag
     end
   end
 
+  // tag error location
+  // read_set holds a lookup's set from its read stage until the next lookup,
+  // so registering it on every edge gives the set of the result in flight
+  logic [7:0] result_set;
+  logic [3:0] error_ways;
+  logic       error_side;
+  logic [1:0] error_way;
+  logic       error_side_seen;
+  logic [1:0] error_way_seen;
+  logic [7:0] error_set_seen;
+
+  always_ff @(posedge clk_tag) begin
+    result_set <= read_set_d;
+  end
+
+  // data side first, then the lowest way
+  assign error_side = |error_d;
+  assign error_ways = error_side ? error_d : error_i;
+
+  always_comb begin
+    error_way = 2'd0;
+    for (int w = 3; w >= 0; w--) begin
+      if (error_ways[w]) begin
+        error_way = 2'(w);
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    error_side_seen <= error_side;
+    error_way_seen <= error_way;
+    error_set_seen <= result_set;
+  end
+
   // registers
   logic        access_valid;
   logic        access_write;
@@ -802,6 +840,9 @@ module gully_stag
     .access_wdata       (access_wdata),
     .access_rdata       (access_rdata),
     .tag_error_event    (tag_error_seen),
+    .tag_error_side     (error_side_seen),
+    .tag_error_way      (error_way_seen),
+    .tag_error_set      (error_set_seen),
     .corrected_event    (corrected_seen),
     .uncorrectable_event(uncorrectable_seen),
     .rail_error_event   (rail_error_seen),
diff --git a/rtl/stag_csr.sv b/rtl/stag_csr.sv
index 50b0bfc..30f9446 100644
--- a/rtl/stag_csr.sv
+++ b/rtl/stag_csr.sv
@@ -7,6 +7,9 @@ module stag_csr (
   input  logic [31:0] access_wdata,
   output logic [31:0] access_rdata,
   input  logic        tag_error_event,
+  input  logic        tag_error_side,
+  input  logic [1:0]  tag_error_way,
+  input  logic [7:0]  tag_error_set,
   input  logic        corrected_event,
   input  logic        uncorrectable_event,
   input  logic        rail_error_event,
@@ -24,6 +27,7 @@ module stag_csr (
   localparam logic [5:0] ADDR_ECC_UNCORRECTABLE = 6'h04;
   localparam logic [5:0] ADDR_RAIL_ERRORS       = 6'h05;
   localparam logic [5:0] ADDR_INJECT            = 6'h06;
+  localparam logic [5:0] ADDR_TAG_ERR_LINE      = 6'h07;
 
   logic [5:0]  word;
   logic        write;
@@ -31,6 +35,12 @@ module stag_csr (
   logic [15:0] ecc_corrected;
   logic [15:0] ecc_uncorrectable;
   logic [15:0] rail_errors;
+  logic        err_line_valid;
+  logic        err_line_side;
+  logic [1:0]  err_line_way;
+  logic [7:0]  err_line_set;
+  logic        err_line_clear;
+  logic        err_line_capture;
   logic        unused_bits;
 
   // a write sets the counter and an event of the same cycle is added to it
@@ -51,6 +61,11 @@ module stag_csr (
   assign word = access_addr[7:2];
   assign write = access_valid & access_write;
 
+  // an error in the cycle of a clearing write is captured, as a counter
+  // adds an event to the written value
+  assign err_line_clear = write && word == ADDR_TAG_ERR_LINE;
+  assign err_line_capture = tag_error_event & (err_line_clear | ~err_line_valid);
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       filter_off <= 1'b0;
@@ -59,6 +74,10 @@ module stag_csr (
       ecc_corrected <= 16'd0;
       ecc_uncorrectable <= 16'd0;
       rail_errors <= 16'd0;
+      err_line_valid <= 1'b0;
+      err_line_side <= 1'b0;
+      err_line_way <= 2'd0;
+      err_line_set <= 8'd0;
     end else begin
       if (write && word == ADDR_CTRL) begin
         filter_off <= access_wdata[0];
@@ -75,6 +94,18 @@ module stag_csr (
       ecc_corrected <= count_next(ecc_corrected, write && word == ADDR_ECC_CORRECTED, access_wdata[15:0], corrected_event);
       ecc_uncorrectable <= count_next(ecc_uncorrectable, write && word == ADDR_ECC_UNCORRECTABLE, access_wdata[15:0], uncorrectable_event);
       rail_errors <= count_next(rail_errors, write && word == ADDR_RAIL_ERRORS, access_wdata[15:0], rail_error_event);
+
+      if (err_line_capture) begin
+        err_line_valid <= 1'b1;
+        err_line_side <= tag_error_side;
+        err_line_way <= tag_error_way;
+        err_line_set <= tag_error_set;
+      end else if (err_line_clear) begin
+        err_line_valid <= 1'b0;
+        err_line_side <= 1'b0;
+        err_line_way <= 2'd0;
+        err_line_set <= 8'd0;
+      end
     end
   end
 
@@ -88,6 +119,7 @@ module stag_csr (
       ADDR_ECC_UNCORRECTABLE: access_rdata = {16'd0, ecc_uncorrectable};
       ADDR_RAIL_ERRORS:       access_rdata = {16'd0, rail_errors};
       ADDR_INJECT:            access_rdata = {30'd0, inject_parity};
+      ADDR_TAG_ERR_LINE:      access_rdata = {err_line_valid, 14'd0, err_line_side, 6'd0, err_line_way, err_line_set};
       default:                access_rdata = 32'd0;
     endcase
   end
diff --git a/rtl/stag_tag_side.sv b/rtl/stag_tag_side.sv
index df60923..be91315 100644
--- a/rtl/stag_tag_side.sv
+++ b/rtl/stag_tag_side.sv
@@ -46,6 +46,7 @@ module stag_tag_side
   output logic [3:0]  way_dirty,
   output logic [3:0]  way_error,
   output logic [15:0] check_pairs,
+  output logic [7:0]  read_set,
   output logic        busy
 );
 
@@ -60,7 +61,6 @@ module stag_tag_side
 
   logic [43:6] read_line;
   logic [29:0] read_tag;
-  logic [7:0]  read_set;
 
   always_ff @(posedge clk) begin
     if (lookup_cycle) begin
