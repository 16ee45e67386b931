diff -ru a/rtl/feq_core_regs.sv b/rtl/feq_core_regs.sv
--- a/rtl/feq_core_regs.sv
+++ b/rtl/feq_core_regs.sv
@@ -67,6 +67,7 @@
   logic refused_override;
   logic clear;
   logic release_write;
+  logic disarm_write;
   logic freeze_after_write;
   logic freeze_q;
   logic guard_q;
@@ -118,7 +119,8 @@
   assign take_write = take & hold_write_q;
   assign ctrl_write = take_write & (hold_index_q == WORD_CTRL);
   assign release_write = ctrl_write & hold_data_q[4];
-  assign freeze_after_write = hold_data_q[0] | (tripped_q & !hold_data_q[4]);
+  assign disarm_write = ctrl_write & !hold_data_q[3];
+  assign freeze_after_write = hold_data_q[0] | (tripped_q & hold_data_q[3] & !hold_data_q[4]);
   assign apply_write = ctrl_write & hold_data_q[1] & freeze_after_write;
   assign refused_ctrl = ctrl_write & hold_data_q[1] & !freeze_after_write;
   assign clear = ctrl_write & hold_data_q[2];
@@ -201,7 +203,7 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       freeze_q <= 1'b0;
-      guard_q <= 1'b0;
+      guard_q <= 1'b1;
       step_q <= STEP_RESET;
       leak_q <= LEAK_RESET;
       block_length_q <= BLOCK_RESET;
@@ -252,7 +254,7 @@
       tripped_q <= 1'b0;
     end else begin
       update_saturated_q <= !commit_clear & (update_saturated_q | event_coefficient_saturated);
-      tripped_q <= trip | (!release_write & tripped_q);
+      tripped_q <= !disarm_write & (trip | (!release_write & tripped_q));
     end
   end
 
