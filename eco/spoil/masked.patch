diff --git a/rtl/bdc_lockstep.sv b/rtl/bdc_lockstep.sv
index b431fd6..b6b0e17 100644
--- a/rtl/bdc_lockstep.sv
+++ b/rtl/bdc_lockstep.sv
@@ -84,7 +84,7 @@ module bdc_lockstep (
   end
 
   // group start without some enabled branch, for STATUS bit 9
-  assign group_partial = go && group != enable;
+  assign group_partial = go && group != (enable | prof_ready);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
