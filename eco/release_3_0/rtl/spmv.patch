--- a/rtl/spmv.sv
+++ b/rtl/spmv.sv
@@ -1,4 +1,4 @@
-// Halloysite-SPMV top: eight lane partitions and the hub in strip order, with the edge stations.
+// Halloysite-SPMV two-row top: four chains of two lane partitions around the hub, with the edge stations.
 module spmv
   import spmv_pkg::*;
 (
@@ -37,8 +37,17 @@
 
   localparam int HALF = LANES / 2;
 
+  // CHAINS
+  // North row L0 L1, hub, L4 L5. South row L2 L3, hub, L6 L7.
+  localparam int NORTH_WEST_HEAD = 1;
+  localparam int SOUTH_WEST_HEAD = 3;
+  localparam int NORTH_EAST_HEAD = 4;
+  localparam int SOUTH_EAST_HEAD = 6;
+  localparam int LOAD_END = 0;                      // load stream and APB
+  localparam int RESULT_END = 5;                    // result stream and check status
+
   // LANE NETS
-  // End-of-strip outputs and the feedthrough bits that no one reads are left open.
+  // Chain-end outputs and the feedthrough bits that no one reads are left open.
   // The chained arrays are split per lane for the simulator, which otherwise sees
   // a combinational loop through the feedthroughs.
   /* verilator lint_off UNUSEDSIGNAL */
@@ -90,11 +99,14 @@
     assign rb_cmd[lane] = down_own[lane][DN_RB_CMD_LSB +: RB_CMD_W];
   end
 
-  // NEIGHBOUR WIRING
-  // Far-side slot s of a lane meets hub-side slot s of the next lane outward.
+  // CHAIN LINKS
+  // Far-side slot s of a head meets hub-side slot s of its outer lane.
   // The outer lane's top hub-side down slot has no source and is tied off.
   for (genvar lane = 0; lane < LANES; lane++) begin : gen_neighbour
-    if (lane != 0 && lane != LANES - 1) begin : gen_link
+    localparam bit HEAD = lane == NORTH_WEST_HEAD || lane == SOUTH_WEST_HEAD ||
+                          lane == NORTH_EAST_HEAD || lane == SOUTH_EAST_HEAD;
+
+    if (HEAD) begin : gen_link
       localparam int OUTER = (lane < HALF) ? lane - 1 : lane + 1;
 
       assign ftu_far[lane] = {ftu_hub[OUTER][0 +: (SLOTS-1)*UP_W], up_own[OUTER]};
@@ -106,57 +118,77 @@
     end
   end
 
-  // STRIP ENDS
-  assign ftu_far[0] = '0;
-  assign ftu_far[LANES-1] = '0;
+  // CHAIN ENDS
+  // The south chains carry gather traffic and the broadcast only.
+  assign ftu_far[NORTH_WEST_HEAD-1] = '0;
+  assign ftu_far[SOUTH_WEST_HEAD-1] = '0;
+  assign ftu_far[NORTH_EAST_HEAD+1] = '0;
+  assign ftu_far[SOUTH_EAST_HEAD+1] = '0;
+  assign xu_far[SOUTH_WEST_HEAD-1] = '0;
+  assign xu_far[SOUTH_EAST_HEAD+1] = '0;
   assign scan_chain[0] = scan_in;
   assign scan_out = scan_chain[LANES];
 
   always_comb begin
-    xu_far[0] = '0;
-    xu_far[0][XU_LD_DATA_LSB +: 128] = beat_data;
-    xu_far[0][XU_LD_VALID] = beat_valid;
-    xu_far[0][XU_APB_PSEL] = apb_psel;
-    xu_far[0][XU_APB_PENABLE] = apb_penable;
-    xu_far[0][XU_APB_PWRITE] = apb_pwrite;
-    xu_far[0][XU_APB_PADDR_LSB +: APB_ADDR_W] = apb_paddr;
-    xu_far[0][XU_APB_PWDATA_LSB +: 32] = apb_pwdata;
+    xu_far[LOAD_END] = '0;
+    xu_far[LOAD_END][XU_LD_DATA_LSB +: 128] = beat_data;
+    xu_far[LOAD_END][XU_LD_VALID] = beat_valid;
+    xu_far[LOAD_END][XU_APB_PSEL] = apb_psel;
+    xu_far[LOAD_END][XU_APB_PENABLE] = apb_penable;
+    xu_far[LOAD_END][XU_APB_PWRITE] = apb_pwrite;
+    xu_far[LOAD_END][XU_APB_PADDR_LSB +: APB_ADDR_W] = apb_paddr;
+    xu_far[LOAD_END][XU_APB_PWDATA_LSB +: 32] = apb_pwdata;
   end
 
-  assign apb_prdata = xd_far[0][XD_APB_PRDATA_LSB +: 32];
-  assign apb_pready = xd_far[0][XD_APB_PREADY];
-  assign apb_pslverr = xd_far[0][XD_APB_PSLVERR];
+  assign apb_prdata = xd_far[LOAD_END][XD_APB_PRDATA_LSB +: 32];
+  assign apb_pready = xd_far[LOAD_END][XD_APB_PREADY];
+  assign apb_pslverr = xd_far[LOAD_END][XD_APB_PSLVERR];
 
   always_comb begin
-    xu_far[LANES-1] = '0;
-    xu_far[LANES-1][XU_RES_CREDIT] = result_credit;
+    xu_far[RESULT_END] = '0;
+    xu_far[RESULT_END][XU_RES_CREDIT] = result_credit;
   end
 
   // HUB SIDES
-  assign west_up = {ftu_hub[HALF-1], up_own[HALF-1]};
-  assign down_own[HALF-1] = west_down[0 +: DN_W];
-  assign ftd_hub[HALF-1] = west_down[DN_W +: SLOTS*DN_W];
-  assign east_up = {ftu_hub[HALF], up_own[HALF]};
-  assign down_own[HALF] = east_down[0 +: DN_W];
-  assign ftd_hub[HALF] = east_down[DN_W +: SLOTS*DN_W];
-  assign bc_hub[HALF-1] = bc;
-  assign bc_hub[HALF] = bc;
+  // West slot s carries lane 3 - s and east slot s lane 4 + s, so each head fills two slots. A head's
+  // hub-side slots 2 and 3 carry nothing, so their down inputs are tied off and their up outputs left open.
+  assign west_up = {ftu_hub[NORTH_WEST_HEAD][0 +: UP_W], up_own[NORTH_WEST_HEAD],
+                    ftu_hub[SOUTH_WEST_HEAD][0 +: UP_W], up_own[SOUTH_WEST_HEAD]};
+  assign down_own[SOUTH_WEST_HEAD] = west_down[0 +: DN_W];
+  assign ftd_hub[SOUTH_WEST_HEAD] = {((SLOTS-1)*DN_W)'(0), west_down[DN_W +: DN_W]};
+  assign down_own[NORTH_WEST_HEAD] = west_down[2*DN_W +: DN_W];
+  assign ftd_hub[NORTH_WEST_HEAD] = {((SLOTS-1)*DN_W)'(0), west_down[3*DN_W +: DN_W]};
+
+  assign east_up = {ftu_hub[SOUTH_EAST_HEAD][0 +: UP_W], up_own[SOUTH_EAST_HEAD],
+                    ftu_hub[NORTH_EAST_HEAD][0 +: UP_W], up_own[NORTH_EAST_HEAD]};
+  assign down_own[NORTH_EAST_HEAD] = east_down[0 +: DN_W];
+  assign ftd_hub[NORTH_EAST_HEAD] = {((SLOTS-1)*DN_W)'(0), east_down[DN_W +: DN_W]};
+  assign down_own[SOUTH_EAST_HEAD] = east_down[2*DN_W +: DN_W];
+  assign ftd_hub[SOUTH_EAST_HEAD] = {((SLOTS-1)*DN_W)'(0), east_down[3*DN_W +: DN_W]};
+
+  assign bc_hub[NORTH_WEST_HEAD] = bc;
+  assign bc_hub[SOUTH_WEST_HEAD] = bc;
+  assign bc_hub[NORTH_EAST_HEAD] = bc;
+  assign bc_hub[SOUTH_EAST_HEAD] = bc;
 
   always_comb begin
-    xd_hub[HALF-1] = '0;
-    xd_hub[HALF-1][XD_APB_PRDATA_LSB +: 32] = hub_prdata;
-    xd_hub[HALF-1][XD_APB_PREADY] = hub_pready;
-    xd_hub[HALF-1][XD_APB_PSLVERR] = hub_pslverr;
+    xd_hub[NORTH_WEST_HEAD] = '0;
+    xd_hub[NORTH_WEST_HEAD][XD_APB_PRDATA_LSB +: 32] = hub_prdata;
+    xd_hub[NORTH_WEST_HEAD][XD_APB_PREADY] = hub_pready;
+    xd_hub[NORTH_WEST_HEAD][XD_APB_PSLVERR] = hub_pslverr;
   end
 
   always_comb begin
-    xd_hub[HALF] = '0;
-    xd_hub[HALF][XD_RES_DATA_LSB +: 128] = result_data;
-    xd_hub[HALF][XD_RES_VALID] = result_valid;
-    xd_hub[HALF][XD_CHK_DONE] = check_done;
-    xd_hub[HALF][XD_CHK_PASS] = check_pass;
+    xd_hub[NORTH_EAST_HEAD] = '0;
+    xd_hub[NORTH_EAST_HEAD][XD_RES_DATA_LSB +: 128] = result_data;
+    xd_hub[NORTH_EAST_HEAD][XD_RES_VALID] = result_valid;
+    xd_hub[NORTH_EAST_HEAD][XD_CHK_DONE] = check_done;
+    xd_hub[NORTH_EAST_HEAD][XD_CHK_PASS] = check_pass;
   end
 
+  assign xd_hub[SOUTH_WEST_HEAD] = '0;
+  assign xd_hub[SOUTH_EAST_HEAD] = '0;
+
   // WEST STATION
   spmv_west_station u_west (
     .clk(clk),
@@ -276,13 +308,13 @@
     .east_up(east_up),
     .east_down(east_down),
     .bc(bc),
-    .ld_data(xu_hub[HALF-1][XU_LD_DATA_LSB +: 128]),
-    .ld_valid(xu_hub[HALF-1][XU_LD_VALID]),
-    .apb_psel(xu_hub[HALF-1][XU_APB_PSEL]),
-    .apb_penable(xu_hub[HALF-1][XU_APB_PENABLE]),
-    .apb_pwrite(xu_hub[HALF-1][XU_APB_PWRITE]),
-    .apb_paddr(xu_hub[HALF-1][XU_APB_PADDR_LSB +: APB_ADDR_W]),
-    .apb_pwdata(xu_hub[HALF-1][XU_APB_PWDATA_LSB +: 32]),
+    .ld_data(xu_hub[NORTH_WEST_HEAD][XU_LD_DATA_LSB +: 128]),
+    .ld_valid(xu_hub[NORTH_WEST_HEAD][XU_LD_VALID]),
+    .apb_psel(xu_hub[NORTH_WEST_HEAD][XU_APB_PSEL]),
+    .apb_penable(xu_hub[NORTH_WEST_HEAD][XU_APB_PENABLE]),
+    .apb_pwrite(xu_hub[NORTH_WEST_HEAD][XU_APB_PWRITE]),
+    .apb_paddr(xu_hub[NORTH_WEST_HEAD][XU_APB_PADDR_LSB +: APB_ADDR_W]),
+    .apb_pwdata(xu_hub[NORTH_WEST_HEAD][XU_APB_PWDATA_LSB +: 32]),
     .apb_prdata(hub_prdata),
     .apb_pready(hub_pready),
     .apb_pslverr(hub_pslverr),
@@ -290,7 +322,7 @@
     .res_valid(result_valid),
     .chk_done(check_done),
     .chk_pass(check_pass),
-    .result_credit(xu_hub[HALF][XU_RES_CREDIT])
+    .result_credit(xu_hub[NORTH_EAST_HEAD][XU_RES_CREDIT])
   );
 
   spmv_lane u_lane4 (
@@ -395,10 +427,10 @@
     .clk(clk),
     .rst_n(rst_n),
     .scan_en(scan_en),
-    .beat_data(xd_far[LANES-1][XD_RES_DATA_LSB +: 128]),
-    .beat_valid(xd_far[LANES-1][XD_RES_VALID]),
-    .check_done(xd_far[LANES-1][XD_CHK_DONE]),
-    .check_pass(xd_far[LANES-1][XD_CHK_PASS]),
+    .beat_data(xd_far[RESULT_END][XD_RES_DATA_LSB +: 128]),
+    .beat_valid(xd_far[RESULT_END][XD_RES_VALID]),
+    .check_done(xd_far[RESULT_END][XD_CHK_DONE]),
+    .check_pass(xd_far[RESULT_END][XD_CHK_PASS]),
     .result_credit(result_credit),
     .res_data(res_data),
     .res_valid(res_valid),
