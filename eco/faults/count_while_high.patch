# deliberate test bug: A check is counted in every cycle in which chk_done is high, not on its rise.
# Applies to the patched copy (patch -p1 -d build/eco); never part of a release.
--- a/rtl/spmv_apb.sv
+++ b/rtl/spmv_apb.sv
@@ -281,7 +281,7 @@
       checks_failed <= '0;
     end else begin
       check_done_before <= status[8];
-      if (status[8] & !check_done_before) begin
+      if (status[8]) begin
         checks_done <= checks_done + 16'd1;
         if (!status[9]) begin
           checks_failed <= checks_failed + 16'd1;
