# deliberate test bug: 0x048 is not decoded as a core register, so it reads as zero.
# Applies to the patched copy (patch -p1 -d build/eco); never part of a release.
--- a/rtl/spmv_apb.sv
+++ b/rtl/spmv_apb.sv
@@ -84,7 +84,7 @@
 
   assign word = apb_paddr[APB_ADDR_W-1:2];
   assign select_core = (word == 10'd0) | (word == 10'd1) | (word == 10'd16) | (word == 10'd17)
-                     | (word == 10'd18) | (word[9:3] == 7'd4);
+                     | (word[9:3] == 7'd4);
   assign select_abs = (word == 10'd2);
   assign select_rel = (word == 10'd3);
   assign select_count = (word[9:3] == 7'd1);
