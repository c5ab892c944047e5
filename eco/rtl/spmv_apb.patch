--- a/rtl/spmv_apb.sv
+++ b/rtl/spmv_apb.sv
@@ -84,7 +84,7 @@
 
   assign word = apb_paddr[APB_ADDR_W-1:2];
   assign select_core = (word == 10'd0) | (word == 10'd1) | (word == 10'd16) | (word == 10'd17)
-                     | (word[9:3] == 7'd4);
+                     | (word == 10'd18) | (word[9:3] == 7'd4);
   assign select_abs = (word == 10'd2);
   assign select_rel = (word == 10'd3);
   assign select_count = (word[9:3] == 7'd1);
@@ -266,6 +266,30 @@
     end
   end
 
+  // CHECK COUNTERS
+  // A check is counted when chk_done (STATUS bit 8) rises, with chk_pass
+  // (bit 9) from the same edge. Both halves wrap and are never cleared by
+  // software.
+  logic        check_done_before;
+  logic [15:0] checks_done;
+  logic [15:0] checks_failed;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      check_done_before <= 1'b0;
+      checks_done <= '0;
+      checks_failed <= '0;
+    end else begin
+      check_done_before <= status[8];
+      if (status[8] & !check_done_before) begin
+        checks_done <= checks_done + 16'd1;
+        if (!status[9]) begin
+          checks_failed <= checks_failed + 16'd1;
+        end
+      end
+    end
+  end
+
   // CORE REGISTER ACCESS
   logic [LANES-1:0][MONITOR_W-1:0] monitor_word;
   logic [31:0]                     core_data;
@@ -283,6 +307,7 @@
       6'd1: core_data = status;
       6'd16: core_data = sum_y;
       6'd17: core_data = sum_cx;
+      6'd18: core_data = {checks_failed, checks_done};
       default: core_data = 32'(monitor_word[access_word[2:0]]);
     endcase
   end
