diff -ruN a/checks/formal/core_miter.sv b/checks/formal/core_miter.sv
--- a/checks/formal/core_miter.sv
+++ b/checks/formal/core_miter.sv
@@ -186,7 +186,8 @@
   end
 
   // reach: after a core reset, the held data of the two copies differ, and a
-  // later access is answered, writes a coefficient or applies under the guard's trip
+  // later access is answered, writes a coefficient, applies under the guard's
+  // trip or ends the trip with the guard bit clear
   logic reset_seen = 1'b0;
   logic held_apart = 1'b0;
   logic previous_acknowledge = 1'b1;
@@ -205,6 +206,7 @@
     cover (held_apart & original.acknowledge & !previous_acknowledge);
     cover (held_apart & original.coef_write);
     cover (held_apart & u_original.tripped_q & !u_original.hold_data_q[0] & original.apply);
+    cover (held_apart & u_original.tripped_q & u_original.ctrl_write & !u_original.hold_data_q[3]);
   end
 
 endmodule
diff -ruN a/checks/formal/store_check.sv b/checks/formal/store_check.sv
--- a/checks/formal/store_check.sv
+++ b/checks/formal/store_check.sv
@@ -11,10 +11,11 @@
 // decision edge, with freeze in force at 0 and the stale window closed. The
 // window is open through an update's own sequence. An apply is taken only if
 // freeze is in force after the write, through CTRL bit 0 or through tripped
-// with the release bit clear. No access is taken while busy, so neither can
-// change until the sequence ends, and a trip only sets tripped. Freeze is
-// therefore in force through an apply's sequence. So neither starts while
-// busy, and the two never start at the same edge.
+// with the guard bit set and the release bit clear, which leaves tripped at 1.
+// No access is taken while busy, so neither can change until the sequence
+// ends, and a trip only sets tripped. Freeze is therefore in force through an
+// apply's sequence. So neither starts while busy, and the two never start at
+// the same edge.
 
 module store_check
   import feq_pkg::*;
