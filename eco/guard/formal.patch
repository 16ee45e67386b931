diff -ruN a/checks/formal/core_miter.sv b/checks/formal/core_miter.sv
--- a/checks/formal/core_miter.sv
+++ b/checks/formal/core_miter.sv
@@ -37,7 +37,8 @@
   input  logic        event_frozen,
   input  logic        event_accumulator_saturated,
   input  logic        event_coefficient_saturated,
-  input  logic        event_update
+  input  logic        event_update,
+  input  logic        commit_clear
 );
 
   typedef struct packed {
@@ -88,7 +89,8 @@
     .event_frozen                (event_frozen),
     .event_accumulator_saturated (event_accumulator_saturated),
     .event_coefficient_saturated (event_coefficient_saturated),
-    .event_update                (event_update)
+    .event_update                (event_update),
+    .commit_clear                (commit_clear)
   );
 
   feq_core_regs_mutant u_mutant (
@@ -122,7 +124,8 @@
     .event_frozen                (event_frozen),
     .event_accumulator_saturated (event_accumulator_saturated),
     .event_coefficient_saturated (event_coefficient_saturated),
-    .event_update                (event_update)
+    .event_update                (event_update),
+    .commit_clear                (commit_clear)
   );
 
   // one power-up state for both copies, any state at all
@@ -183,7 +186,7 @@
   end
 
   // reach: after a core reset, the held data of the two copies differ, and a
-  // later access is answered or writes a coefficient
+  // later access is answered, writes a coefficient or applies under the guard's trip
   logic reset_seen = 1'b0;
   logic held_apart = 1'b0;
   logic previous_acknowledge = 1'b1;
@@ -201,6 +204,7 @@
   always_comb begin
     cover (held_apart & original.acknowledge & !previous_acknowledge);
     cover (held_apart & original.coef_write);
+    cover (held_apart & u_original.tripped_q & !u_original.hold_data_q[0] & original.apply);
   end
 
 endmodule
diff -ruN a/checks/formal/store_check.sv b/checks/formal/store_check.sv
--- a/checks/formal/store_check.sv
+++ b/checks/formal/store_check.sv
@@ -8,10 +8,13 @@
 // Environment, proved of the adaptation block and the core end in store_environment.
 // The core end takes an apply only with access_hold at 0, and access_hold is
 // busy or a decision due. An update starts only on an error accepted at a
-// decision edge, with freeze at 0 and the stale window closed. The window is
-// open through an update's own sequence, and freeze is 1 through an apply's,
-// since the apply writes freeze and no access is taken while busy. So neither
-// starts while busy, and the two never start at the same edge.
+// decision edge, with freeze in force at 0 and the stale window closed. The
+// window is open through an update's own sequence. An apply is taken only if
+// freeze is in force after the write, through CTRL bit 0 or through tripped
+// with the release bit clear. No access is taken while busy, so neither can
+// change until the sequence ends, and a trip only sets tripped. Freeze is
+// therefore in force through an apply's sequence. So neither starts while
+// busy, and the two never start at the same edge.
 
 module store_check
   import feq_pkg::*;
diff -ruN a/checks/formal/store_environment.sv b/checks/formal/store_environment.sv
--- a/checks/formal/store_environment.sv
+++ b/checks/formal/store_environment.sv
@@ -12,10 +12,11 @@
 // - The SRAM macros are empty, so a row read from the history is any value at
 //   every edge. The row reaches the control only through the tag check.
 // - Every register behind a clock gate is cut to a free value at every edge
-//   (cutpoint in the .sby script). The datapath drives nothing here and is
-//   removed first, so the cut takes the error port register and the history's
-//   capture register. Of these only the error tag and slot reach the control,
-//   through the tag check.
+//   (cutpoint in the .sby script). These are the error port register, the
+//   history's capture register and the datapath of the gradient and the
+//   store. The error tag and slot reach the control through the tag check,
+//   and the store's operand stage through the coefficient clip, which the
+//   guard's trip reads. The rest of the datapath feeds only the operand stage.
 // scan_en then reaches nothing, since it drives only the clock gates.
 //
 // With FREEZE_NOT_CONNECTED the adaptation block sees freeze at 0, a wiring
@@ -65,6 +66,7 @@
   logic event_accumulator_saturated;
   logic event_coefficient_saturated;
   logic event_update;
+  logic commit_clear;
   logic acknowledge;
   logic [31:0] acknowledge_read_data;
   logic adapt_freeze;
@@ -109,7 +111,8 @@
     .event_frozen                (event_frozen),
     .event_accumulator_saturated (event_accumulator_saturated),
     .event_coefficient_saturated (event_coefficient_saturated),
-    .event_update                (event_update)
+    .event_update                (event_update),
+    .commit_clear                (commit_clear)
   );
 
   feq_core_regs u_core_regs (
@@ -143,7 +146,8 @@
     .event_frozen                (event_frozen),
     .event_accumulator_saturated (event_accumulator_saturated),
     .event_coefficient_saturated (event_coefficient_saturated),
-    .event_update                (event_update)
+    .event_update                (event_update),
+    .commit_clear                (commit_clear)
   );
 
   logic started = 1'b0;
@@ -174,8 +178,9 @@
     end
   end
 
-  // reach: an error dropped in each kind of sequence, an access held off, and
-  // an update or an apply at the first edge after an update's commit
+  // reach: an error dropped in each kind of sequence, an access held off, an
+  // update or an apply at the first edge after an update's commit, and an
+  // error dropped in an apply taken with freeze in force through the trip alone
   logic tag_match;
   logic apply_mode;
   logic update_closed = 1'b0;
@@ -194,6 +199,7 @@
       cover (store_busy & u_core_regs.captured_q);
       cover (update_closed & store_update_start);
       cover (update_closed & store_apply);
+      cover (store_busy & apply_mode & tag_match & !u_core_regs.freeze_q);
     end
   end
 
