Release 1.2 grade: release 1.1's bench (the patched copy) measures the take delay of every phase of
the fabric edges in the core cycle, not only the two of 1.0 ns, so that the freeze sweep and the
guard cases find their write edges at 888 ps. Applied by flow/grade_1125_bench.mk to a copy under
build/grade_1125/bench; the locked bench stays as it is.

--- a/tb/feq_top_tb.sv
+++ b/tb/feq_top_tb.sv
@@ -1510,20 +1510,44 @@
   // phase of the address phase's fabric edge; the bus must be idle for 8 cycles before the write
   int take_delay[int];
 
-  // an apply on an idle core is taken at edge C - COEFS - 1, and full-rate traffic shows C exactly
+  // fabric edges after which their phases in the core cycle repeat, on whole picoseconds: 2 at
+  // 1.0 ns, 222 at 0.888 ns
+  function automatic int fabric_beat();
+    int period_ps = int'(1000.0 * period_ns);
+    int a = period_ps;
+    int b = int'(1000.0 * FABRIC_NS);
+    while (b != 0) begin
+      int r = a % b;
+      a = b;
+      b = r;
+    end
+    return period_ps / a;
+  endfunction
+
+  // the first fabric edge from from_edge whose phase has no measured take, or 0 if none in a beat
+  function automatic longint uncalibrated_edge(input longint from_edge);
+    for (longint n = from_edge; n < from_edge + fabric_beat(); n++)
+      if (!take_delay.exists(fabric_phase_ps(n))) return n;
+    return 0;
+  endfunction
+
+  // an apply on an idle core is taken at edge C - COEFS - 1, and full-rate traffic shows C exactly;
+  // the first four trials measure both phases at 1.0 ns, and a trial more for each phase still
+  // unmeasured lets plan_write find its edges at any period (222 phases at 0.888 ns)
   task automatic calibrate_take();
     result_t result;
     transfer_t transfer;
     longint address_edge;
     longint take;
     int phase;
-    for (int trial = 0; trial < 4; trial++) begin
+    for (int trial = 0; trial < 4 + fabric_beat(); trial++) begin
+      if (trial >= 4 && uncalibrated_edge(fabric_edge) == 0) break;
       write_reg(ADDR_CTRL, 32'd1);
       write_reg(ADDR_COEF_INDEX, 32'd0);
       stored[0] = trial[0] ? STORE_ONE : STORE_ONE / 2;
       write_reg(ADDR_COEF_DATA, 32'(stored[0]));
       fabric_cycles(8);
-      address_edge = fabric_edge + 2 + ((fabric_edge + trial) % 2);
+      address_edge = trial < 4 ? fabric_edge + 2 + ((fabric_edge + trial) % 2) : uncalibrated_edge(fabric_edge + 2);
       pending_set = stored_to_bus(stored);
       pending_low = core_edge + COMMIT_DELAY + 2;
       pending_high = 64'h7fffffffffffffff;
