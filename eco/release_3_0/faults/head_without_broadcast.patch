# deliberate test bug: The south-east head (L6) takes a tied-off broadcast instead of the hub's, so L6 and L7 see no load.
# Applies to the derivative's copy after its wiring patch (patch -p1 -d build/spmv_2row/src); never part of a release.
--- a/rtl/spmv.sv
+++ b/rtl/spmv.sv
@@ -169,7 +169,7 @@
   assign bc_hub[NORTH_WEST_HEAD] = bc;
   assign bc_hub[SOUTH_WEST_HEAD] = bc;
   assign bc_hub[NORTH_EAST_HEAD] = bc;
-  assign bc_hub[SOUTH_EAST_HEAD] = bc;
+  assign bc_hub[SOUTH_EAST_HEAD] = '0;
 
   always_comb begin
     xd_hub[NORTH_WEST_HEAD] = '0;
