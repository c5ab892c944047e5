--- a/rtl/spmv_apb.sv
+++ b/rtl/spmv_apb.sv
@@ -312,9 +312,11 @@
     endcase
   end
 
+  // The register loads only when an access is served, so a served read keeps its data through rst_n until
+  // the APB side has taken it.
   spmv_clock_gate u_response_gate (
     .clk(clk),
-    .enable(access_done | !rst_n),
+    .enable(access_done),
     .test_enable(scan_en),
     .gated_clk(response_clock)
   );
