diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -102,7 +102,7 @@
                          while frozen, with no update until the next acceptance and
                          whole blocks of the new length after it; the freeze sweep
                          of the ``freeze_sweep`` case (below); the guard cases of
-                         release 1.1 (below)
+                         release 1.1 and the armed cases of release 1.3 (below)
 =======================  ==============================================================
 
 The case runs read ``tests/cases/NAME/``. Their count of captures, which
@@ -165,7 +165,9 @@
 ``guard_edge_c``               a trip with an error decided at its commit edge C
 ``guard_edge_c1``              a trip with an error decided at C + 1
 ``guard_frozen``               ``guard`` set while freeze is in force, then freeze cleared and a trip
-``guard_clear``                a clear after the trip, with freeze still in force
+``guard_clear``                a clear (``CTRL`` 0x4) after the trip, which in release 1.3 also
+                               disarms the guard and ends the trip, so the updates after it
+                               saturate without a trip
 ``guard_apply``                after a trip, an override and an apply, then a release and
                                adaptation from the applied set
 ``guard_reset``                a core reset in the middle of an update that saturated,
@@ -173,7 +175,7 @@
 ``guard_reset_idle``           a trip, then a core reset in a pause of the traffic and a
                                write of ``STEP`` 0 with no ``CTRL`` write after the reset,
                                so the next update saturates with ``guard`` at its reset
-                               value 0 and does not trip
+                               value, 1 in release 1.3, and trips again
 ``guard_held_c``               ``CTRL`` 0xC offered during a saturating update and taken at
                                C + 1, then a release and adaptation
 ``guard_held_8``               the same with 0x8
@@ -230,7 +232,7 @@
 ``guard_reset_idle``, the bench reads ``CTRL`` and ``STATUS`` and compares
 them with the model. The read-back in ``guard_reset_idle`` is the only one
 between a core reset and the next ``CTRL`` write, so it is the read that
-shows ``guard`` cleared by the reset. The specification does not fix the
+shows ``guard`` set by the reset. The specification does not fix the
 core edge of a read against the bus, so the model gives a window of lines
 for the ``STATUS`` read instead. Where ``STATUS`` holds one value with the
 store idle for 40 edges or more, within 150 edges of the take and in every
@@ -269,6 +271,66 @@
 only bound a read by the lines at which it starts and ends, so these fields
 cannot be compared there. They are checked by the counts after the drain.
 
+Armed cases
+~~~~~~~~~~~
+
+In release 1.3 a core reset arms the guard. The control run ends with nine
+model cases of that rule, played as the guard cases are. Each writes
+``CTRL`` 0x0 before its stimulus, which disarms the guard, and its stimulus
+begins with a core reset, so only that reset can have armed it. ``STEP``,
+``BLOCK`` and ``LATENCY``, which the reset restores, are written again as
+timed writes after it. No ``CTRL`` write is made until the point that the
+case is about.
+
+===================  ==========================================================================
+Case                 Content
+===================  ==========================================================================
+``armed_trip``       the first update saturates and trips the guard with no ``CTRL`` write,
+                     a write of ``COEF_INDEX`` while tripped is read back, then a release
+                     (``CTRL`` 0x18) keeps the guard, and the next update trips it again
+``armed_disarm``     the same trip, then ``CTRL`` 0x0 taken a few edges after C, which clears
+                     ``guard`` and ``tripped`` and lets adaptation resume as in release 1.0
+``armed_held_4``     ``CTRL`` 0x4 offered during the saturating update and taken at C + 1,
+                     which ends the trip and clears the counts and sticky flags
+``armed_held_c``     ``CTRL`` 0xC held through the saturating update and taken at C + 1, with
+                     ``tripped`` kept and freeze in force until a later release
+``armed_held_8``     the same with 0x8
+``armed_held_a``     the same with 0xA, an apply of the stored set
+``armed_refused_2``  ``CTRL`` 0x2 while tripped, which is refused, clears ``guard`` and
+                     ``tripped`` and starts no apply
+``armed_apply_a``    an override while tripped and ``CTRL`` 0xA, an apply with ``tripped``
+                     kept, then a release
+``armed_reset``      a core reset while tripped and another during the next saturating update,
+                     which is lost, each followed by a read-back with no ``CTRL`` write
+===================  ==========================================================================
+
+Besides the comparisons with the model, the bench checks these cases
+against the specification's table of ``CTRL`` writes while tripped:
+
+- The first ``CTRL`` write of the stimulus is taken while tripped. Its
+  read-back must give ``CTRL`` as bits 0 and 3 of the value, and the
+  ``STATUS`` flags of the table: bit 11 (``tripped``) from bit 3 set with
+  bit 4 clear, bit 0 (freeze in force) from bit 0 or ``tripped``, bit 10
+  (``refused``) from bit 1 without freeze in force, and bit 9, set by the
+  trip, unless bit 2 clears it. A case whose first ``CTRL`` write has no
+  read-back fails.
+- In each gap between timed writes with no ``CTRL`` write taken since the
+  stimulus's last core reset, the bench reads ``CTRL`` and ``STATUS`` back
+  to back. Each read ends at least nine fabric cycles before the next
+  write's address phase, as the measure of the take delay needs, and before
+  the next core reset. ``CTRL`` must read 0x8. Bit 11 may rise once and then
+  stays set with bits 0 and 9, and with bit 11 clear bit 0 must read 0. The
+  log gives the number of these reads and of the trips that they found.
+- After the drain, ``CTRL`` must hold bits 0 and 3 of the last ``CTRL``
+  write, or 0x8 where a core reset of the stimulus came after it.
+
+The bench idles the bus for eight fabric cycles before each timed write, so
+the writes of a case must leave room for that. A write after the first is
+placed at the first fabric edge whose take falls in its window, and the
+takes of successive fabric edges are about 2.8 core cycles apart at
+0.888 ns, so a window must span at least three lines. A write that ends in
+a read-back holds the bus until its ``STATUS`` read ends.
+
 Tile
 ----
 
@@ -428,3 +490,27 @@
 at 1.0 ns (``status_reads_held_off`` is 20 in ``check-grade-bench-same``'s
 logs and 13 in sign-off's). Sign-off's gate simulations take the cells with
 no delay, so no timed simulation is made at 888 ps.
+
+Release 1.3: the guard armed from reset
+---------------------------------------
+
+In release 1.3 a core reset sets ``guard``, so ``CTRL`` reads 0x8 after it,
+and a ``CTRL`` write with bit 3 clear disarms the guard and ends a trip.
+The bench of release 1.3 is the grade top's bench with
+``eco/armed/bench.patch``. ``make armed-sources`` applies it to the copy
+under ``build/eco/armed/src``, from which the bench reads its cases. The
+runs are those of release 1.2, with these changes:
+
+- ``CTRL`` must read 0x8 wherever the bench checks the reset values of the
+  register map: in ``+test=ahb`` after the power-up reset, and in
+  ``+test=resets`` after the core resets, after both resets and in and
+  after test mode.
+- Before each core reset of the sweep in ``+test=resets`` and each core
+  reset in test mode the bench writes ``CTRL`` 0x0, and after it ``CTRL``
+  must read 0x8 and ``STATUS`` bits 0 and 11 must read 0. The same is
+  checked after the power-up reset in the control run, after the core reset
+  of each episode of the freeze sweep, and in every case run after its own
+  core reset, or after the power-up reset where it has none. ``CTRL`` must
+  still read 0x0 after the fabric resets.
+- The control run plays the armed cases after the guard cases. It ends at
+  about 270 us of simulated time, so its watchdog is 400 us.
diff -ruN a/tb/feq_top_tb.sv b/tb/feq_top_tb.sv
--- a/tb/feq_top_tb.sv
+++ b/tb/feq_top_tb.sv
@@ -18,8 +18,8 @@
   localparam int COMMIT_DELAY = COEFS + 1;
   localparam int WRITES = 16;
   localparam int TIMED_IDLE = 400;
-  // the release 1.1 bench runs on the patched copy of the sources, cases included
-  localparam string CASES = "build/eco/guard/src/tests/cases/";
+  // the bench runs on the patched copy of release 1.3's sources, cases included
+  localparam string CASES = "build/eco/armed/src/tests/cases/";
   localparam string GUARD_CASES [25] = '{"guard_first", "guard_last", "guard_low", "guard_exact", "guard_none",
                                          "guard_edge_c", "guard_edge_c1", "guard_frozen", "guard_clear", "guard_apply",
                                          "guard_reset", "guard_reset_idle", "guard_held_c", "guard_held_8", "guard_held_a",
@@ -27,6 +27,11 @@
                                          "guard_release_keep", "guard_release_freeze", "guard_release_freeze_edge",
                                          "guard_release_clear", "guard_release_apply", "guard_release_idle",
                                          "guard_release_traffic"};
+  localparam string ARMED_CASES [9] = '{"armed_trip", "armed_disarm", "armed_held_4", "armed_held_c", "armed_held_8",
+                                        "armed_held_a", "armed_refused_2", "armed_apply_a", "armed_reset"};
+  localparam logic [31:0] CTRL_RESET = 32'h00000008;
+  localparam logic [31:0] CTRL_MASK = 32'h00000009;
+  localparam logic [31:0] TRIPPED_BIT = 32'h00000800;
   localparam logic [31:0] FLAG_MASK = 32'h00000e01;
   localparam logic [31:0] READ_MASK = 32'hffff0f05;
   localparam logic [31:0] STALE_BIT = 32'h00000004;
@@ -634,7 +639,7 @@
   endtask
 
   task automatic check_reset_values(input string what);
-    check_reg(ADDR_CTRL, 32'd0, what);
+    check_reg(ADDR_CTRL, CTRL_RESET, what);
     check_reg(ADDR_STEP, {24'd0, 3'd0, LEAK_RESET} << 8 | 32'(STEP_RESET), what);
     check_reg(ADDR_BLOCK, 32'(BLOCK_RESET), what);
     check_reg(ADDR_LATENCY, 32'(LATENCY_RESET), what);
@@ -643,6 +648,15 @@
     foreach (READ_ONLY[r]) check_reg(READ_ONLY[r], 32'd0, what);
   endtask
 
+  // a core reset arms the guard and clears tripped, so CTRL reads 0x8 and STATUS bits 0 and 11 read 0
+  task automatic check_armed(input string what);
+    logic [31:0] data;
+    check_reg(ADDR_CTRL, CTRL_RESET, what);
+    read_reg(ADDR_STATUS, data);
+    if ((data & (TRIPPED_BIT | 32'h1)) !== 32'd0)
+      fail($sformatf("%s: STATUS reads %h, expected bits 0 and 11 clear", what, data));
+  endtask
+
   task automatic read_coefs(output logic [STORE_W-1:0] values [COEFS]);
     logic [31:0] data;
     for (int k = 0; k < COEFS; k++) begin
@@ -749,18 +763,115 @@
     end
   endtask
 
+  function automatic logic armed_case(input string name);
+    foreach (ARMED_CASES[n]) if (ARMED_CASES[n] == name) return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // STATUS flags (0, 9, 10, 11) after a CTRL write taken while tripped, with bit 9 set by the trip
+  function automatic logic [31:0] flags_after_trip(input logic [31:0] value);
+    logic tripped;
+    logic freeze;
+    tripped = value[3] & !value[4];
+    freeze = value[0] | tripped;
+    return {20'd0, tripped, value[1] & !freeze, !value[2], 8'd0, freeze};
+  endfunction
+
+  // the first fabric edge after core edge number
+  function automatic longint fabric_edge_after(input longint number);
+    longint n = fabric_edge;
+    while (core_edges_before(n) <= number) n++;
+    return n;
+  endfunction
+
+  // core resets of the stimulus, as the line at which the pin falls and the line of its release
+  int reset_first[$];
+  int reset_last[$];
+  int watch_segment;
+  logic watch_tripped;
+  int watch_reads;
+  int watch_trips;
+
+  task automatic find_stim_resets();
+    reset_first.delete();
+    reset_last.delete();
+    for (int k = 0; k < case_lines; k++)
+      if (stim[k][385] && (k == 0 || !stim[k - 1][385])) reset_first.push_back(k);
+      else if (!stim[k][385] && k > 0 && stim[k - 1][385]) reset_last.push_back(k);
+    if (reset_last.size() < reset_first.size()) reset_last.push_back(case_lines);
+    watch_segment = -1;
+    watch_tripped = 1'b0;
+    watch_reads = 0;
+    watch_trips = 0;
+  endtask
+
+  // armed cases: reads of CTRL and STATUS in the gap before a write planned at stop_edge, while
+  // no CTRL write has been taken since the stimulus's last core reset; CTRL then reads 0x8, and
+  // tripped, once set, stays set with freeze in force and bit 9 set
+  task automatic armed_watch(input string name, input longint stop_edge, input int ctrl_line);
+    logic [31:0] data;
+    int line = int'(core_edge - case_base);
+    int segment = -1;
+    longint stop = stop_edge;
+    foreach (reset_first[r])
+      if (reset_first[r] <= line) segment = r;
+      else if (stop == stop_edge) stop = fabric_edge_after(case_base + reset_first[r] - 1);
+    // the bank answers ERROR until edge G + 4 after the release
+    if (segment < 0 || line < reset_last[segment] + 24 || ctrl_line >= reset_first[segment]) return;
+    if (segment != watch_segment) begin
+      watch_segment = segment;
+      watch_tripped = 1'b0;
+    end
+    if (stop > stop_edge) stop = stop_edge;
+    bus_bound = BUSY_BOUND;
+    while (fabric_edge + BUSY_BOUND + 10 < stop) begin
+      if (watch_reads % 4 == 0) begin
+        read_reg(ADDR_CTRL, data);
+        if (data !== CTRL_RESET)
+          fail($sformatf("%s: CTRL reads %h after the reset of line %0d with no CTRL write, expected %h", name,
+                         data, reset_first[segment], CTRL_RESET));
+      end else begin
+        read_reg(ADDR_STATUS, data);
+        if (data[11] === 1'b1) begin
+          if (data[0] !== 1'b1 || data[9] !== 1'b1)
+            fail($sformatf("%s: STATUS reads %h with tripped set, expected bits 0 and 9 set", name, data));
+          if (!watch_tripped) watch_trips++;
+          watch_tripped = 1'b1;
+        end else begin
+          if (watch_tripped)
+            fail($sformatf("%s: STATUS reads %h, tripped cleared with no CTRL write or core reset", name, data));
+          if (data[0] !== 1'b0)
+            fail($sformatf("%s: STATUS reads %h, freeze in force with tripped clear and no CTRL write", name,
+                           data));
+        end
+      end
+      watch_reads++;
+    end
+    bus_bound = IDLE_BOUND;
+  endtask
+
   task automatic play_case(input string name);
     logic ok;
     int count;
     int timed = 0;
     logic listed;
+    logic armed;
+    int ctrl_writes = 0;
+    int ctrl_line = -1;
+    logic [31:0] ctrl_final;
     longint release_edge;
     longint base;
     load_case(name, 1, ok);
     if (!ok) return;
+    armed = armed_case(name);
+    find_stim_resets();
 
     // timed writes: measure the delay to the core's take from a known set, then start over
     listed = params[7][1];
+    if (armed && (!listed || reset_first.size() == 0)) begin
+      fail($sformatf("case %s has no timed writes or no core reset of its own", name));
+      return;
+    end
     if (listed) begin
       write_lines[0] = {176{1'b1}};
       $readmemh({CASES, name, "/writes.hex"}, write_lines);
@@ -785,6 +896,7 @@
       core_reset_pulse(fabric_edge + 2, 20.0, release_edge);
       after_core_reset(release_edge, 1'b0);
     end
+    check_armed({name, ": after the reset"});
 
     write_reg(ADDR_STEP, params[1]);
     write_reg(ADDR_BLOCK, params[2]);
@@ -795,7 +907,10 @@
       check_data = 1'b0;
       apply_stored(1'b0);
     end
-    if (listed) write_reg(ADDR_CTRL, write_lines[0][47:16]);
+    if (listed) begin
+      write_reg(ADDR_CTRL, write_lines[0][47:16]);
+      ctrl_final = write_lines[0][47:16] & CTRL_MASK;
+    end
 
     core_cycles(listed ? TIMED_IDLE : 2000);
     base = core_edge + 2;
@@ -804,6 +919,7 @@
       for (int n = 0; n < timed; n++) begin
         logic [175:0] line = write_lines[n + 1];
         logic [31:0] data;
+        logic [31:0] control;
         logic [31:0] mask;
         longint address_edge;
         transfer_t transfer;
@@ -813,6 +929,7 @@
         plan_write(fabric_edge + 2, int'(line[15:0]), n == 0 ? int'(line[15:0]) : int'(line[31:16]), base,
                    n == 0, core_edge + 4, address_edge);
         if (n == 0) start_case(base);
+        else if (armed) armed_watch(name, address_edge, ctrl_line);
         transfer = make(1'b1, line[39:32], line[79:48], OKAY);
         transfer.at_edge = address_edge;
         transfer.max_cycles = HELD_BOUND;
@@ -822,9 +939,9 @@
         if (line[40] || line[41]) begin
           // outside a settled window the traffic goes on, and a read may wait out an update
           bus_bound = line[41] ? IDLE_BOUND : BUSY_BOUND;
-          read_reg(ADDR_CTRL, data);
-          if (data !== line[111:80])
-            fail($sformatf("after write %0d: CTRL reads %h, expected %h", n, data, line[111:80]));
+          read_reg(ADDR_CTRL, control);
+          if (control !== line[111:80])
+            fail($sformatf("after write %0d: CTRL reads %h, expected %h", n, control, line[111:80]));
 
           // the model's STATUS holds still from the window's first line to its last
           while (core_edge < case_base + longint'(line[159:144])) @(negedge clk_core);
@@ -837,6 +954,21 @@
             fail($sformatf("after write %0d: STATUS read ends at line %0d, the model's window at %0d",
                            n, core_edge - case_base, line[175:160]));
           bus_bound = IDLE_BOUND;
+
+          // the first CTRL write of an armed case is taken while tripped
+          if (armed && line[39:32] == ADDR_CTRL) begin
+            if (control !== (line[79:48] & CTRL_MASK))
+              fail($sformatf("%s: CTRL reads %h after a write of %h", name, control, line[79:48]));
+            if (ctrl_writes == 0 && (data & FLAG_MASK) !== flags_after_trip(line[79:48]))
+              fail($sformatf("%s: STATUS reads %h after %h taken while tripped, expected flags %h", name, data,
+                             line[79:48], flags_after_trip(line[79:48])));
+          end
+        end else if (armed && line[39:32] == ADDR_CTRL && ctrl_writes == 0)
+          fail($sformatf("%s: no read-back after the write of %h", name, line[79:48]));
+        if (line[39:32] == ADDR_CTRL) begin
+          ctrl_writes++;
+          ctrl_line = int'(line[31:16]);
+          ctrl_final = line[79:48] & CTRL_MASK;
         end
         fabric_cycles(8);
       end
@@ -848,6 +980,14 @@
     if (standin_global != int'(params[5]))
       fail($sformatf("%0d captures seen, target.hex has %0d", standin_global, params[5]));
     count = eq_count;
+
+    // CTRL keeps bits 0 and 3 of the last write, or reads 0x8 after a later core reset
+    if (armed) begin
+      if (reset_first[$] > ctrl_line) ctrl_final = CTRL_RESET;
+      check_reg(ADDR_CTRL, ctrl_final, {name, ": final"});
+      $display("case %s: %0d reads with no CTRL write since a core reset, %0d showing a trip", name,
+               watch_reads, watch_trips);
+    end
     if (listed) begin
       case_mode = 1'b0;
       $display("case %s: done, %0d mismatches so far", name, errors);
@@ -1179,6 +1319,7 @@
     check_reg(ADDR_BLOCK, 32'h1234, "BLOCK after fabric resets");
     check_reg(ADDR_STEP, 32'h0305, "STEP after fabric resets");
     check_reg(ADDR_LATENCY, 32'h123, "LATENCY after fabric resets");
+    check_reg(ADDR_CTRL, 32'd0, "CTRL after fabric resets");
     check_coefs("coefficients after fabric resets");
 
     // the handshake's length with the core idle
@@ -1191,6 +1332,7 @@
     for (int write = 0; write < 2; write++)
       for (int offset = 0; offset <= handshake + 1; offset++) begin
         longint start;
+        write_reg(ADDR_CTRL, 32'd0);
         write_reg(ADDR_BLOCK, 32'h1234);
         transfer = make(write[0], ADDR_BLOCK, 32'h0abc, EITHER);
         start = fabric_edge + 3;
@@ -1205,6 +1347,7 @@
         after_core_reset(release_edge, offset % 2 == 0);
         if (offset % 2 == 0) after_core_reset(release_edge + 6, 1'b0);
         check_reg(ADDR_BLOCK, 32'(BLOCK_RESET), $sformatf("BLOCK after a core reset at offset %0d", offset));
+        check_armed($sformatf("after a core reset at offset %0d", offset));
       end
     check_reset_values("after core resets");
 
@@ -1236,18 +1379,22 @@
 
     // test mode, set and cleared while both resets are held
     traffic_gap_percent = 0;
+    write_reg(ADDR_CTRL, 32'd0);
     both_resets(1'b1);
     after_core_reset(fabric_edge + 1, 1'b1);
     check_reset_values("after both resets in test mode");
     for (int trial = 0; trial < 2; trial++) begin
+      write_reg(ADDR_CTRL, 32'd0);
       write_reg(ADDR_BLOCK, 32'h1234);
       core_reset_pulse(fabric_edge + 4, 20.0, release_edge);
       after_core_reset(release_edge, trial[0]);
       check_reg(ADDR_BLOCK, 32'(BLOCK_RESET), "BLOCK after a core reset in test mode");
+      check_armed("after a core reset in test mode");
     end
     write_reg(ADDR_BLOCK, 32'h1234);
     fabric_reset_test_mode();
     check_reg(ADDR_BLOCK, 32'h1234, "BLOCK after a fabric reset in test mode");
+    write_reg(ADDR_CTRL, 32'd0);
     both_resets(1'b0);
     after_core_reset(fabric_edge + 1, 1'b0);
     check_reset_values("after leaving test mode");
@@ -1323,6 +1470,7 @@
     int hi;
     longint read_edge;
 
+    check_armed("after the power-up reset");
     traffic_on = 1'b1;
     traffic_gap_percent = 0;
     standin_loop = 40;
@@ -1488,8 +1636,9 @@
 
     freeze_sweep();
 
-    // release 1.1: the guard cases, each from its own core reset
+    // the guard cases of release 1.1 and the armed cases of release 1.3, each from its own core reset
     foreach (GUARD_CASES[n]) play_case(GUARD_CASES[n]);
+    foreach (ARMED_CASES[n]) play_case(ARMED_CASES[n]);
   endtask
 
   // ---------------------------------------------------------------------------
@@ -1640,6 +1789,7 @@
       core_cycles(10);
       core_reset_pulse(fabric_edge + 2, 20.0, release_edge);
       after_core_reset(release_edge, 1'b0);
+      check_armed($sformatf("episode %0d: after the reset", episode));
       write_reg(ADDR_STEP, params[1]);
       write_reg(ADDR_BLOCK, params[2]);
       write_reg(ADDR_LATENCY, params[3]);
@@ -1680,11 +1830,11 @@
 
   // ---------------------------------------------------------------------------
 
-  // the control run carries the guard cases, about 6 us each
+  // the control run carries the guard and armed cases, about 6 us each
   initial begin
     string test;
     void'($value$plusargs("test=%s", test));
-    #(test == "control" ? 300000.0 : 200000.0);
+    #(test == "control" ? 400000.0 : 200000.0);
     $display("BENCH MISMATCH watchdog expired");
     $display("BENCH FAIL");
     $error("watchdog");
