# deliberate test bug: FAILED reaches the response one core cycle after DONE.
# Applies to the patched copy (patch -p1 -d build/eco); never part of a release.
--- a/rtl/spmv_apb.sv
+++ b/rtl/spmv_apb.sv
@@ -273,6 +273,9 @@
   logic        check_done_before;
   logic [15:0] checks_done;
   logic [15:0] checks_failed;
+  logic [15:0] checks_failed_late;
+
+  always_ff @(posedge clk) checks_failed_late <= checks_failed;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -307,7 +310,7 @@
       6'd1: core_data = status;
       6'd16: core_data = sum_y;
       6'd17: core_data = sum_cx;
-      6'd18: core_data = {checks_failed, checks_done};
+      6'd18: core_data = {checks_failed_late, checks_done};
       default: core_data = 32'(monitor_word[access_word[2:0]]);
     endcase
   end
