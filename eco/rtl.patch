--- a/rtl/bdc_branch_slice.sv
+++ b/rtl/bdc_branch_slice.sv
@@ -1,7 +1,8 @@
 // Top-side logic of one branch, placed above it in the north strip. It holds
 // the port registers to and from the branch, the branch's magnitude and
 // weight stages, and the registers WIN_OFFSET k, EST k and DET k with the
-// automatic window offset. The link reaches it through the request and
+// automatic window offset, which counts from the offset that the branch
+// applied at the sync. The link reaches it through the request and
 // response hops, so only those narrow buses, the lockstep's event bits and
 // the weighted profile leave the slice.
 module bdc_branch_slice #(
@@ -70,6 +71,9 @@
   logic [EST_DELAY_BITS-1:0]      est_delay;
   logic [DET_START_BITS-1:0]      det_start;
   logic [DET_METRIC_BITS-2:0]     det_metric_low;
+  logic [WIN_BITS-1:0]            offset_held;
+  logic [WIN_BITS-1:0]            offset_held_d;
+  logic [WIN_BITS-1:0]            offset_applied;
   logic [12:0]                    offset_sum;
   logic [WIN_BITS-1:0]            offset_value;
   logic                           offset_due;
@@ -140,9 +144,29 @@
     end
   end
 
-  // automatic window offset, held to -256 to 255
+  // The offset that the branch applied at this bootstrap's sync. The branch
+  // loads win_offset into its own register a cycle after this slice drives
+  // it, so offset_held follows that register, and takes the held value into
+  // use in the cycle before its det_valid output rises, which is the value
+  // of offset_held_d in the cycle when det_valid reaches the slice.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      offset_held <= '0;
+      offset_held_d <= '0;
+      offset_applied <= '0;
+    end else begin
+      offset_held <= branch_win_offset;
+      offset_held_d <= offset_held;
+      if (branch_det_valid) begin
+        offset_applied <= offset_held_d;
+      end
+    end
+  end
+
+  // automatic window offset from the offset applied at the sync, held to
+  // -256 to 255
   always_comb begin
-    offset_sum = 13'(signed'(branch_win_offset)) + 13'(signed'(est_delay)) - 13'(win_guard);
+    offset_sum = 13'(signed'(offset_applied)) + 13'(signed'(est_delay)) - 13'(win_guard);
     if (signed'(offset_sum) > 13'sd255) begin
       offset_value = 10'd255;
     end else if (signed'(offset_sum) < -13'sd256) begin
