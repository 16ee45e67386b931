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
 // Environment, read from the RTL of the adaptation block and not proved here.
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
