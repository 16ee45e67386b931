diff -ru a/rtl/feq_adapt.sv b/rtl/feq_adapt.sv
--- a/rtl/feq_adapt.sv
+++ b/rtl/feq_adapt.sv
@@ -34,7 +34,8 @@
   output logic event_frozen,
   output logic event_accumulator_saturated,
   output logic event_coefficient_saturated,
-  output logic event_update
+  output logic event_update,
+  output logic commit_clear
 );
 
   if (TAPS < 2 || TAPS > 3) begin : g_taps_check
@@ -47,7 +48,6 @@
   logic row_written;
   logic decision_due;
   logic update_start;
-  logic commit_clear;
   logic [3:0] update_group;
   logic [1:0] update_tap;
   logic [ACC_W-1:0] update_accumulator;
diff -ru a/rtl/feq_core_regs.sv b/rtl/feq_core_regs.sv
--- a/rtl/feq_core_regs.sv
+++ b/rtl/feq_core_regs.sv
@@ -33,7 +33,8 @@
   input  logic        event_frozen,
   input  logic        event_accumulator_saturated,
   input  logic        event_coefficient_saturated,
-  input  logic        event_update
+  input  logic        event_update,
+  input  logic        commit_clear
 );
 
   localparam int COUNTS = 6;
@@ -65,7 +66,14 @@
   logic coef_data_write;
   logic refused_override;
   logic clear;
+  logic release_write;
+  logic freeze_after_write;
   logic freeze_q;
+  logic guard_q;
+  logic tripped_q;
+  logic update_saturated_q;
+  logic trip;
+  logic freeze_in_force;
   logic [4:0] step_q;
   logic [4:0] leak_q;
   logic [15:0] block_length_q;
@@ -109,11 +117,13 @@
   assign take = captured_q & !access_hold & handshake_rst_n;
   assign take_write = take & hold_write_q;
   assign ctrl_write = take_write & (hold_index_q == WORD_CTRL);
-  assign apply_write = ctrl_write & hold_data_q[1] & hold_data_q[0];
-  assign refused_ctrl = ctrl_write & hold_data_q[1] & !hold_data_q[0];
+  assign release_write = ctrl_write & hold_data_q[4];
+  assign freeze_after_write = hold_data_q[0] | (tripped_q & !hold_data_q[4]);
+  assign apply_write = ctrl_write & hold_data_q[1] & freeze_after_write;
+  assign refused_ctrl = ctrl_write & hold_data_q[1] & !freeze_after_write;
   assign clear = ctrl_write & hold_data_q[2];
   assign coef_data_write = take_write & (hold_index_q == WORD_COEF_DATA);
-  assign refused_override = coef_data_write & !freeze_q;
+  assign refused_override = coef_data_write & !freeze_in_force;
 
   // handshake
   // an apply is answered only once the store has run its sequence and committed
@@ -150,7 +160,10 @@
   always_comb begin
     read_value = '0;
     case (hold_index_q)
-      WORD_CTRL: read_value[0] = freeze_q;
+      WORD_CTRL: begin
+        read_value[0] = freeze_q;
+        read_value[3] = guard_q;
+      end
       WORD_STEP: begin
         read_value[4:0] = step_q;
         read_value[12:8] = leak_q;
@@ -160,11 +173,12 @@
       WORD_COEF_INDEX: read_value[5:0] = coef_index_q;
       WORD_COEF_DATA: read_value[15:0] = coef_read_data;
       WORD_STATUS: begin
-        read_value[0] = freeze_q;
+        read_value[0] = freeze_q | tripped_q;
         read_value[2] = stale;
         read_value[8] = accumulator_saturated_q;
         read_value[9] = coefficient_saturated_q;
         read_value[10] = refused_q;
+        read_value[11] = tripped_q;
         read_value[31:16] = block_count;
       end
       default: begin
@@ -187,6 +201,7 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       freeze_q <= 1'b0;
+      guard_q <= 1'b0;
       step_q <= STEP_RESET;
       leak_q <= LEAK_RESET;
       block_length_q <= BLOCK_RESET;
@@ -194,7 +209,10 @@
       coef_index_q <= '0;
     end else if (take_write) begin
       case (hold_index_q)
-        WORD_CTRL: freeze_q <= hold_data_q[0];
+        WORD_CTRL: begin
+          freeze_q <= hold_data_q[0];
+          guard_q <= hold_data_q[3];
+        end
         WORD_STEP: begin
           step_q <= hold_data_q[4:0];
           leak_q <= hold_data_q[12:8];
@@ -221,6 +239,23 @@
     end
   end
 
+  // saturation guard
+  // The trip counts into freeze at the commit edge itself, so that an error decided
+  // at that edge is dropped as frozen. No access is taken at that edge, so a release
+  // write cannot meet a trip.
+  assign trip = guard_q & commit_clear & (update_saturated_q | event_coefficient_saturated);
+  assign freeze_in_force = freeze_q | tripped_q | trip;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      update_saturated_q <= 1'b0;
+      tripped_q <= 1'b0;
+    end else begin
+      update_saturated_q <= !commit_clear & (update_saturated_q | event_coefficient_saturated);
+      tripped_q <= trip | (!release_write & tripped_q);
+    end
+  end
+
   // saturating counts, UPDATES to DROP_FROZEN
   assign count_event = {event_frozen, event_stale, event_mismatch, event_overrun, event_accept, event_update};
 
@@ -236,13 +271,13 @@
 
   assign acknowledge = acknowledge_q;
   assign acknowledge_read_data = read_data_q;
-  assign freeze = freeze_q;
+  assign freeze = freeze_in_force;
   assign step = step_q;
   assign leak = leak_q;
   assign block_length = block_length_q;
   assign latency = latency_q;
   assign apply = apply_write;
-  assign coef_write = coef_data_write & freeze_q & (coef_index_q < 6'(COEFS));
+  assign coef_write = coef_data_write & freeze_in_force & (coef_index_q < 6'(COEFS));
   assign coef_index = coef_index_q;
   assign coef_write_data = hold_data_q;
 
diff -ru a/rtl/feq_top.sv b/rtl/feq_top.sv
--- a/rtl/feq_top.sv
+++ b/rtl/feq_top.sv
@@ -457,6 +457,7 @@
   logic event_accumulator_saturated;
   logic event_coefficient_saturated;
   logic event_update;
+  logic commit_clear;
 
   feq_adapt u_adapt (
     .clk(clk_core),
@@ -492,7 +493,8 @@
     .event_frozen(event_frozen),
     .event_accumulator_saturated(event_accumulator_saturated),
     .event_coefficient_saturated(event_coefficient_saturated),
-    .event_update(event_update)
+    .event_update(event_update),
+    .commit_clear(commit_clear)
   );
 
   // register access
@@ -534,7 +536,8 @@
     .event_frozen(event_frozen),
     .event_accumulator_saturated(event_accumulator_saturated),
     .event_coefficient_saturated(event_coefficient_saturated),
-    .event_update(event_update)
+    .event_update(event_update),
+    .commit_clear(commit_clear)
   );
 
   feq_regbank u_regbank (
