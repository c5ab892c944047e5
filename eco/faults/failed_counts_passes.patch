# deliberate test bug: FAILED counts the passing checks instead of the failing ones.
# Applies to the patched copy (patch -p1 -d build/eco); never part of a release.
--- a/rtl/spmv_apb.sv
+++ b/rtl/spmv_apb.sv
@@ -283,7 +283,7 @@
       check_done_before <= status[8];
       if (status[8] & !check_done_before) begin
         checks_done <= checks_done + 16'd1;
-        if (!status[9]) begin
+        if (status[9]) begin
           checks_failed <= checks_failed + 16'd1;
         end
       end
