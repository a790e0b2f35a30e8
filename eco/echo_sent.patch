diff --git a/rtl/hre_swap.sv b/rtl/hre_swap.sv
--- a/rtl/hre_swap.sv
+++ b/rtl/hre_swap.sv
@@ -467,6 +467,8 @@
     .clock_on         (clock_on),
     .swp_in_cmd_valid (swp_in_cmd_valid),
     .swp_in_cmd       (swp_in_cmd),
+    .swp_out_cmd_valid (swp_out_cmd_valid),
+    .swp_out_cmd_head (swp_out_cmd[47:40]),
     .entry_pending    (entry_pending),
     .entry_slot       (entry_slot),
     .entry_line       (entry_line),
diff --git a/rtl/hre_swap_echo.sv b/rtl/hre_swap_echo.sv
--- a/rtl/hre_swap_echo.sv
+++ b/rtl/hre_swap_echo.sv
@@ -1,6 +1,7 @@
 // Read response check. We check each response in the cycle after beat 0
-// for an outstanding id, op 11 and the read's line address, and a failing
-// one keeps its beats out of staging, returns its credit and is recorded.
+// for an id that was outstanding in the cycle of beat 0, op 11 and the
+// read's line address, and a failing one keeps its beats out of staging,
+// returns its credit and is recorded.
 // Responses that the gated port misses are caught on the free clock, and
 // the record holds reads back until software clears it.
 module hre_swap_echo
@@ -13,6 +14,8 @@
   input  logic                 clock_on,
   input  logic                 swp_in_cmd_valid,
   input  logic [47:0]          swp_in_cmd,
+  input  logic                 swp_out_cmd_valid,
+  input  logic [7:0]           swp_out_cmd_head,
   input  logic [31:0]          entry_pending,
   input  logic [15:0]          entry_slot,
   input  logic [15:0][7:0]     entry_line,
@@ -58,7 +61,9 @@
   end
 
   // Id and echo against the read's place and line. A read whose response
-  // completed in the cycle of beat 0 is no longer pending here. Every copy's
+  // completed in the cycle of beat 0 is no longer pending here. A read whose
+  // command is on the port now is pending here but had not left in the
+  // cycle of beat 0, so its id names no outstanding read. Every copy's
   // terms are formed side by side from flops and the index only picks one
   // at the end, which keeps the index off the long compare paths.
   logic [31:0] index_hot;
@@ -66,6 +71,7 @@
   logic [15:0] line_match;
   logic [31:0] id_term;
   logic [31:0] echo_term;
+  logic        sent_after;
   logic        id_ok;
   logic        echo_ok;
   logic [1:0]  cause_now;
@@ -90,7 +96,8 @@
     end
   end
 
-  assign id_ok = |(index_hot & id_term);
+  assign sent_after = swp_out_cmd_valid & (swp_out_cmd_head == {OP_READ, id_slot_q, in_index});
+  assign id_ok = |(index_hot & id_term) & ~sent_after;
   assign echo_ok = (op_q == OP_DATA) & |(index_hot & echo_term);
   assign fill_ok = id_ok;
 
