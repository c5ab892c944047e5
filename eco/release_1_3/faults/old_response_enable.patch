# deliberate test bug: The response register's clock gate opens on !rst_n again, as in releases 1.0 to 1.2.
# Applies to the copy of release 1.3 (patch -p1 -d build/eco3); never part of a release.
--- a/rtl/spmv_apb.sv
+++ b/rtl/spmv_apb.sv
@@ -312,11 +312,9 @@
     endcase
   end
 
-  // The register loads only when an access is served, so a served read keeps its data through rst_n until
-  // the APB side has taken it.
   spmv_clock_gate u_response_gate (
     .clk(clk),
-    .enable(access_done),
+    .enable(access_done | !rst_n),
     .test_enable(scan_en),
     .gated_clk(response_clock)
   );
