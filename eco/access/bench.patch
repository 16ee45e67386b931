diff -ru a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -115,6 +115,23 @@
 coefficient and the status and count registers and compare them with
 ``final.hex``.
 
+Access after a commit
+~~~~~~~~~~~~~~~~~~~~~
+
+Before the freeze sweep the control run sets ``BLOCK`` 1 and ``LATENCY`` 0
+and, with full-rate traffic, sends 12 errors of value 0, one every 54 core
+edges, each for the newest capture that has reached ``eq_data``. The first
+error starts an update at its decision edge A, which commits at edge
+C = A + 53, so each later error is decided at edge C + 1 of the update
+before it. Before release 1.4 each of them started the next update, so a
+register access was held until the errors stopped.
+
+A ``STATUS`` read is offered during the third update. Its data phase must
+end within 12 fabric cycles plus 55 core cycles, rounded up to whole fabric
+cycles: 34 at 1.0 ns and 32 at 0.888 ns. The run prints its length. An error
+decided at C + 1 is stale, so after the last commit ``UPDATES``,
+``ACCEPTED`` and ``DROP_STALE`` must each read 6.
+
 Freeze sweep
 ~~~~~~~~~~~~
 
diff -ru a/tb/feq_top_tb.sv b/tb/feq_top_tb.sv
--- a/tb/feq_top_tb.sv
+++ b/tb/feq_top_tb.sv
@@ -1310,6 +1310,57 @@
     return count;
   endfunction
 
+  // BLOCK 1 and LATENCY 0 with one error every 54 edges, each decided at the edge after the
+  // commit of the update that the one before started, and a STATUS read offered during an update
+  task automatic access_after_commit();
+    int train = 12;
+    longint first_error;
+    int capture;
+    error_t error;
+    transfer_t transfer;
+    result_t result;
+    logic [31:0] updates;
+    logic [31:0] accepted;
+    logic [31:0] stale;
+
+    write_reg(ADDR_CTRL, 32'h4);
+    write_reg(ADDR_BLOCK, 32'd1);
+    write_reg(ADDR_LATENCY, 32'd0);
+    core_cycles(100);
+
+    // each error names the newest capture that has reached the outputs, so its row is written
+    first_error = core_edge + 4;
+    for (int n = 0; n < train; n++) begin
+      while (core_edge < first_error + 54 * n - 2) @(negedge clk_core);
+      capture = (standin_count - 1) / 4;
+      error.slot = 4'(capture % SLOTS);
+      error.tag = TAG_W'(capture);
+      error.value = '0;
+      error_queue[first_error + 54 * n] = error;
+
+      // the read during the third update may wait out one sequence of 55 core cycles
+      if (n == 2) begin
+        core_cycles(10);
+        transfer = make(1'b0, ADDR_STATUS, 32'd0, OKAY);
+        transfer.max_cycles = IDLE_BOUND + int'($ceil(55.0 * period_ns / FABRIC_NS));
+        bus_todo.push_back(transfer);
+      end
+    end
+    bus_wait(transfer.id, result);
+    $display("STATUS read during an update at LATENCY 0: %0d data-phase cycles, bound %0d", result.cycles,
+             transfer.max_cycles);
+
+    // the error decided at C + 1 is stale, so every second error starts an update
+    while (error_queue.size() > 0) @(negedge clk_core);
+    core_cycles(60);
+    read_reg(ADDR_UPDATES, updates);
+    read_reg(ADDR_ACCEPTED, accepted);
+    read_reg(ADDR_DROP_STALE, stale);
+    if (updates != train / 2 || accepted != train / 2 || stale != train / 2)
+      fail($sformatf("LATENCY 0: UPDATES %0d ACCEPTED %0d DROP_STALE %0d after %0d errors, expected %0d each", updates,
+                     accepted, stale, train, train / 2));
+  endtask
+
   task automatic run_control();
     logic [31:0] status;
     logic [31:0] updates;
@@ -1485,6 +1536,8 @@
     write_reg(ADDR_CTRL, 32'd0);
     standin_stop();
     bus_bound = IDLE_BOUND;
+
+    access_after_commit();
 
     freeze_sweep();
 
