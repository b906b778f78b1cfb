diff --git a/rtl/bdc_link.sv b/rtl/bdc_link.sv
index 67a30b4..bc54101 100644
--- a/rtl/bdc_link.sv
+++ b/rtl/bdc_link.sv
@@ -320,7 +320,7 @@ module bdc_link (
       status_partial <= 1'b0;
     end else begin
       status_overwrite <= result_overwrite || (status_overwrite && !status_clear[0]);
-      status_partial <= group_partial || (status_partial && !status_clear[1]);
+      status_partial <= (group_partial && !status_clear[0]) || (status_partial && !status_clear[1]);
     end
   end
 
