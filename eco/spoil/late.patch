diff --git a/rtl/bdc_link.sv b/rtl/bdc_link.sv
index 67a30b4..c356e1c 100644
--- a/rtl/bdc_link.sv
+++ b/rtl/bdc_link.sv
@@ -314,12 +314,16 @@ module bdc_link (
   // cycle of the clearing write wins, so that it is never lost.
   assign status_clear = write_valid && write_addr == 16'h0007 ? write_data[9:8] : 2'b00;
 
+  logic overwrite_late;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
+      overwrite_late <= 1'b0;
       status_overwrite <= 1'b0;
       status_partial <= 1'b0;
     end else begin
-      status_overwrite <= result_overwrite || (status_overwrite && !status_clear[0]);
+      overwrite_late <= result_overwrite;
+      status_overwrite <= overwrite_late || (status_overwrite && !status_clear[0]);
       status_partial <= group_partial || (status_partial && !status_clear[1]);
     end
   end
