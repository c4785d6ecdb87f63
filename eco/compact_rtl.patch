diff --git a/rtl/stag_csr.sv b/rtl/stag_csr.sv
--- a/rtl/stag_csr.sv
+++ b/rtl/stag_csr.sv
@@ -113,7 +113,7 @@
   always_comb begin
     case (word)
       ADDR_CTRL:              access_rdata = {31'd0, filter_off};
-      ADDR_STATUS:            access_rdata = {10'd0, tracked_misses, 11'd0, open_victims};
+      ADDR_STATUS:            access_rdata = {err_line_valid, 9'd0, tracked_misses, 11'd0, open_victims};
       ADDR_TAG_ERRORS:        access_rdata = {16'd0, tag_errors};
       ADDR_ECC_CORRECTED:     access_rdata = {16'd0, ecc_corrected};
       ADDR_ECC_UNCORRECTABLE: access_rdata = {16'd0, ecc_uncorrectable};
