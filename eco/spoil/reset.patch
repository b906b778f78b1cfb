diff --git a/rtl/bdc_link.sv b/rtl/bdc_link.sv
index 67a30b4..f6725b4 100644
--- a/rtl/bdc_link.sv
+++ b/rtl/bdc_link.sv
@@ -316,7 +316,6 @@ module bdc_link (
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      status_overwrite <= 1'b0;
       status_partial <= 1'b0;
     end else begin
       status_overwrite <= result_overwrite || (status_overwrite && !status_clear[0]);
