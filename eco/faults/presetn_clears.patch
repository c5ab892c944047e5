# deliberate test bug: The APB reset clears CHECKS as well as rst_n.
# Applies to the patched copy (patch -p1 -d build/eco); never part of a release.
--- a/rtl/spmv_apb.sv
+++ b/rtl/spmv_apb.sv
@@ -275,7 +275,7 @@
   logic [15:0] checks_failed;
 
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (!rst_n || !apb_rst_n) begin
       check_done_before <= 1'b0;
       checks_done <= '0;
       checks_failed <= '0;
