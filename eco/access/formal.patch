diff -ru a/checks/formal/mutate.py b/checks/formal/mutate.py
--- a/checks/formal/mutate.py
+++ b/checks/formal/mutate.py
@@ -38,6 +38,23 @@
         "request_q <= !ahb_hwrite & !acknowledge_sync;",
         "request_q <= !acknowledge_sync;",
     ),
+    # the fabric reset clears the request's write flag and index while the core end may sample them
+    "request_reset": (
+        "feq_regbank",
+        "      request_q <= 1'b0;\n"
+        "    end else begin\n",
+        "      request_q <= 1'b0;\n"
+        "      request_write_q <= 1'b0;\n"
+        "      request_index_q <= '0;\n"
+        "    end else begin\n",
+    ),
+    # a commit loads the stale window with LATENCY even where it is 0, so an error decided at the
+    # next edge can start an update
+    "window_latency": (
+        "feq_coef_store",
+        "window <= (latency == 12'd0) ? 12'd1 : latency;",
+        "window <= latency;",
+    ),
     # an update runs with busy at 0, so its writes open the gates beside coef_write
     "update_not_busy": (
         "feq_coef_store",
diff -ru a/checks/formal/regbank.sby b/checks/formal/regbank.sby
--- a/checks/formal/regbank.sby
+++ b/checks/formal/regbank.sby
@@ -1,6 +1,7 @@
 [tasks]
 proof
-bad
+bad: mutant
+bad_reset: mutant
 reach
 
 [options]
@@ -21,5 +22,6 @@
 feq_pkg.sv
 feq_sync.sv
 regbank_check.sv
-~bad: feq_regbank.sv
+~mutant: feq_regbank.sv
 bad: feq_regbank.sv feq_regbank_write_request_early.sv
+bad_reset: feq_regbank.sv feq_regbank_request_reset.sv
diff -ru a/checks/formal/regbank_check.sv b/checks/formal/regbank_check.sv
--- a/checks/formal/regbank_check.sv
+++ b/checks/formal/regbank_check.sv
@@ -51,6 +51,7 @@
   );
 
   logic started = 1'b0;
+  logic running = 1'b0;
   logic previous_rst_n;
   logic previous_request;
   logic previous_request_write;
@@ -61,6 +62,7 @@
 
   always_ff @(posedge clk) begin
     started <= 1'b1;
+    running <= started;
     previous_rst_n <= rst_n;
     previous_request <= request;
     previous_request_write <= request_write;
@@ -86,18 +88,30 @@
       assert (request_write_data == previous_request_write_data);
     end
 
+    // The core end can sample the fields until its two-flop synchronizer sees the request fall,
+    // at most two core periods later (2.0 ns at 1.0 ns), which is before the next fabric edge
+    // 2.5 ns later. So they must also hold across the edge at which the request falls, a fabric
+    // reset included. The check starts at the second edge, so that the request was raised after
+    // the first reset edge and is no power-up value.
+    if (running & previous_request & !request) begin
+      assert (request_write == previous_request_write);
+      assert (request_index == previous_request_index);
+      assert (request_write_data == previous_request_write_data);
+    end
+
     // the request is dropped only with the acknowledge seen, the core seen in reset or a fabric reset
     if (started & previous_request & !request) begin
       assert (previous_acknowledge_seen | !previous_core_ready | !previous_rst_n);
     end
   end
 
-  // reach: a write and a read raised, and a request dropped on the acknowledge
+  // reach: a write and a read raised, and a request dropped on the acknowledge and by a fabric reset
   always_comb begin
     if (started) begin
       cover (!previous_request & request & request_write);
       cover (!previous_request & request & !request_write);
       cover (previous_request & !request & previous_acknowledge_seen & previous_rst_n);
+      cover (running & previous_request & !request & !previous_rst_n & request_write);
     end
   end
 
diff -ru a/checks/formal/store_environment.sby b/checks/formal/store_environment.sby
--- a/checks/formal/store_environment.sby
+++ b/checks/formal/store_environment.sby
@@ -1,6 +1,7 @@
 [tasks]
 proof
 bad
+bad_window
 reach
 
 [options]
@@ -31,7 +32,8 @@
 feq_sram_256x96.sv
 feq_history.sv
 feq_gradient.sv
-feq_coef_store.sv
+~bad_window: feq_coef_store.sv
+bad_window: feq_coef_store.sv feq_coef_store_window_latency.sv
 feq_adapt.sv
 feq_core_regs.sv
 store_environment.sv
diff -ru a/checks/formal/store_environment.sv b/checks/formal/store_environment.sv
--- a/checks/formal/store_environment.sv
+++ b/checks/formal/store_environment.sv
@@ -178,18 +178,35 @@
     end
   end
 
+  // an error decided at the edge after a commit is stale, a LATENCY of 0 included, so no update
+  // starts there
+  logic closed = 1'b0;
+
+  always_ff @(posedge clk) begin
+    closed <= u_adapt.u_store.closing;
+  end
+
+  always_comb begin
+    if (started) begin
+      assert (!(closed & store_update_start));
+    end
+  end
+
   // reach: an error dropped in each kind of sequence, an access held off, an
-  // update or an apply at the first edge after an update's commit, and an
-  // error dropped in an apply taken with freeze in force through the trip alone
+  // apply at the first edge after an update's commit and an update at the
+  // second, and an error dropped in an apply taken with freeze in force
+  // through the trip alone
   logic tag_match;
   logic apply_mode;
   logic update_closed = 1'b0;
+  logic update_closed_second = 1'b0;
 
   assign tag_match = u_adapt.u_gradient.decide_lookup & !u_adapt.u_gradient.mismatch;
   assign apply_mode = u_adapt.u_store.apply_mode;
 
   always_ff @(posedge clk) begin
     update_closed <= u_adapt.u_store.closing & !apply_mode;
+    update_closed_second <= update_closed;
   end
 
   always_comb begin
@@ -197,7 +214,7 @@
       cover (store_busy & !apply_mode & tag_match);
       cover (store_busy & apply_mode & tag_match);
       cover (store_busy & u_core_regs.captured_q);
-      cover (update_closed & store_update_start);
+      cover (update_closed_second & store_update_start);
       cover (update_closed & store_apply);
       cover (store_busy & apply_mode & tag_match & !u_core_regs.freeze_q);
     end
