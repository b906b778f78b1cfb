diff --git a/rtl/bdc_link.sv b/rtl/bdc_link.sv
index 36f0357..67a30b4 100644
--- a/rtl/bdc_link.sv
+++ b/rtl/bdc_link.sv
@@ -32,7 +32,8 @@ module bdc_link (
   output logic                                       result_packets,
   output logic [7:0]                                 peak_threshold,
   output logic [15:0]                                go_timeout,
-  output logic [3:0]                                 signal_bits
+  output logic [3:0]                                 signal_bits,
+  input  logic                                       group_partial
 );
 
   import bdc_pkg::*;
@@ -81,6 +82,8 @@ module bdc_link (
   logic [7:0]   win_guard;
   logic [7:0]   status_count;
   logic         status_overwrite;
+  logic         status_partial;
+  logic [1:0]   status_clear;
   logic [25:0]  result;
   logic         threshold_clk;
   logic         timeout_clk;
@@ -216,7 +219,7 @@ module bdc_link (
         5'h04: register_data = 32'(signal_bits);
         5'h05: register_data = 32'(win_guard);
         5'h06: register_data = {5'd0, result[25:15], 1'b0, result[14:0]};
-        5'h07: register_data = {23'd0, status_overwrite, status_count};
+        5'h07: register_data = {22'd0, status_partial, status_overwrite, status_count};
         default: register_data = '0;
       endcase
     end
@@ -307,11 +310,17 @@ module bdc_link (
     end
   end
 
+  // STATUS bits 8 and 9 are cleared by writing 1 to them. An event in the
+  // cycle of the clearing write wins, so that it is never lost.
+  assign status_clear = write_valid && write_addr == 16'h0007 ? write_data[9:8] : 2'b00;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       status_overwrite <= 1'b0;
-    end else if (result_overwrite) begin
-      status_overwrite <= 1'b1;
+      status_partial <= 1'b0;
+    end else begin
+      status_overwrite <= result_overwrite || (status_overwrite && !status_clear[0]);
+      status_partial <= group_partial || (status_partial && !status_clear[1]);
     end
   end
 
diff --git a/rtl/bdc_lockstep.sv b/rtl/bdc_lockstep.sv
index 99fc140..b431fd6 100644
--- a/rtl/bdc_lockstep.sv
+++ b/rtl/bdc_lockstep.sv
@@ -4,7 +4,8 @@
 // The group mask goes out with prof_go so that each slice can pick its
 // weight. The mask and the settings that the profile uses are held from
 // prof_go until the next group, and a repeat of the last group's index is
-// marked for discarding.
+// marked for discarding. A group that starts without every enabled branch
+// is flagged to STATUS.
 module bdc_lockstep (
   input  logic                                       clk,
   input  logic                                       rst_n,
@@ -18,6 +19,7 @@ module bdc_lockstep (
   input  logic [3:0]                                 signal_bits,
   input  logic                                       result_packets,
   output logic                                       prof_go,
+  output logic                                       group_partial,
   output logic [3:0]                                 prof_group,
   output logic [bdc_pkg::SYMBOL_BITS-1:0]            group_symbol,
   output logic                                       group_discard,
@@ -81,6 +83,9 @@ module bdc_lockstep (
     hold_load = go || state == HOLD;
   end
 
+  // group start without some enabled branch, for STATUS bit 9
+  assign group_partial = go && group != enable;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       state <= IDLE;
diff --git a/rtl/kielce_bdc.sv b/rtl/kielce_bdc.sv
index 02fcaff..2aa05ba 100644
--- a/rtl/kielce_bdc.sv
+++ b/rtl/kielce_bdc.sv
@@ -98,6 +98,7 @@ module kielce_bdc (
   logic [3:0][SYMBOL_BITS-1:0]            prof_symbol;
   logic [3:0]                             det_valid;
   logic                                   prof_go;
+  logic                                   group_partial;
   logic [3:0]                             prof_group;
   logic [1:0]                             slice_go;
   logic [3:0]                             slice_go_member;
@@ -604,7 +605,8 @@ module kielce_bdc (
     .result_packets(result_packets),
     .peak_threshold(peak_threshold),
     .go_timeout(go_timeout),
-    .signal_bits(signal_bits)
+    .signal_bits(signal_bits),
+    .group_partial(group_partial)
   );
 
   bdc_lockstep u_lockstep (
@@ -620,6 +622,7 @@ module kielce_bdc (
     .signal_bits(signal_bits),
     .result_packets(result_packets),
     .prof_go(prof_go),
+    .group_partial(group_partial),
     .prof_group(prof_group),
     .group_symbol(group_symbol),
     .group_discard(group_discard),
