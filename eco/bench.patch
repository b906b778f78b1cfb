--- a/tb/kielce_bdc_tb.sv
+++ b/tb/kielce_bdc_tb.sv
@@ -1930,6 +1930,14 @@
     check.det_order(1, order[1]);
     check.plan_write(order[0][0], 0, 1, -45);
     check.plan_write(order[1][0], 1, -3, check.new_offset[order[1][0]]);
+
+    // writes between the sync and the estimate, which the estimate replaces
+    check.plan_write(order[0][1], 0, -2, 60);
+    check.plan_write(order[0][2], 0, -1, -70);
+    check.plan_write(order[1][1], 1, 0, check.new_offset[order[1][1]] + 50);
+    check.plan_write(order[1][2], 1, 1, check.new_offset[order[1][2]] - 40);
+    check.plan_write(order[1][3], 1, 2, check.new_offset[order[1][3]] + 90);
+    check.plan_write(order[1][0], 1, 3, check.new_offset[order[1][0]] + 61);
     set_watchdog(case_cycles() + 200000);
     check.tuner_activity = 1'b1;
     check.result_mode = MODE_EXACT;
