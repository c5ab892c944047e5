# deliberate test bug: The west heads' slot pairs are exchanged, so west slots 0 and 1 come from the north head (L1) and 2 and 3 from the south head (L3).
# Applies to the derivative's copy after its wiring patch (patch -p1 -d build/spmv_2row/src); never part of a release.
--- a/rtl/spmv.sv
+++ b/rtl/spmv.sv
@@ -152,12 +152,12 @@
   // HUB SIDES
   // West slot s carries lane 3 - s and east slot s lane 4 + s, so each head fills two slots. A head's
   // hub-side slots 2 and 3 carry nothing, so their down inputs are tied off and their up outputs left open.
-  assign west_up = {ftu_hub[NORTH_WEST_HEAD][0 +: UP_W], up_own[NORTH_WEST_HEAD],
-                    ftu_hub[SOUTH_WEST_HEAD][0 +: UP_W], up_own[SOUTH_WEST_HEAD]};
-  assign down_own[SOUTH_WEST_HEAD] = west_down[0 +: DN_W];
-  assign ftd_hub[SOUTH_WEST_HEAD] = {((SLOTS-1)*DN_W)'(0), west_down[DN_W +: DN_W]};
-  assign down_own[NORTH_WEST_HEAD] = west_down[2*DN_W +: DN_W];
-  assign ftd_hub[NORTH_WEST_HEAD] = {((SLOTS-1)*DN_W)'(0), west_down[3*DN_W +: DN_W]};
+  assign west_up = {ftu_hub[SOUTH_WEST_HEAD][0 +: UP_W], up_own[SOUTH_WEST_HEAD],
+                    ftu_hub[NORTH_WEST_HEAD][0 +: UP_W], up_own[NORTH_WEST_HEAD]};
+  assign down_own[NORTH_WEST_HEAD] = west_down[0 +: DN_W];
+  assign ftd_hub[NORTH_WEST_HEAD] = {((SLOTS-1)*DN_W)'(0), west_down[DN_W +: DN_W]};
+  assign down_own[SOUTH_WEST_HEAD] = west_down[2*DN_W +: DN_W];
+  assign ftd_hub[SOUTH_WEST_HEAD] = {((SLOTS-1)*DN_W)'(0), west_down[3*DN_W +: DN_W]};
 
   assign east_up = {ftu_hub[SOUTH_EAST_HEAD][0 +: UP_W], up_own[SOUTH_EAST_HEAD],
                     ftu_hub[NORTH_EAST_HEAD][0 +: UP_W], up_own[NORTH_EAST_HEAD]};
