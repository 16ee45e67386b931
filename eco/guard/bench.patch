--- a/tb/feq_top_tb.sv
+++ b/tb/feq_top_tb.sv
@@ -16,6 +16,22 @@
   localparam int IDLE_BOUND = 12;
   localparam int BUSY_BOUND = 40;
   localparam int COMMIT_DELAY = COEFS + 1;
+  localparam int WRITES = 16;
+  localparam int TIMED_IDLE = 400;
+  // the release 1.1 bench runs on the patched copy of the sources, cases included
+  localparam string CASES = "build/eco/guard/src/tests/cases/";
+  localparam string GUARD_CASES [25] = '{"guard_first", "guard_last", "guard_low", "guard_exact", "guard_none",
+                                         "guard_edge_c", "guard_edge_c1", "guard_frozen", "guard_clear", "guard_apply",
+                                         "guard_reset", "guard_reset_idle", "guard_held_c", "guard_held_8", "guard_held_a",
+                                         "guard_refused", "guard_release_held", "guard_release_edge",
+                                         "guard_release_keep", "guard_release_freeze", "guard_release_freeze_edge",
+                                         "guard_release_clear", "guard_release_apply", "guard_release_idle",
+                                         "guard_release_traffic"};
+  localparam logic [31:0] FLAG_MASK = 32'h00000e01;
+  localparam logic [31:0] READ_MASK = 32'hffff0f05;
+  localparam logic [31:0] STALE_BIT = 32'h00000004;
+  // an apply held behind an update waits out both sequences of the store, 2 x 55 core cycles
+  localparam int HELD_BOUND = IDLE_BOUND + 44;
 
   real period_ns = 1.0;
   string case_name = "";
@@ -168,6 +184,7 @@
   logic [15:0] init_lines [COEFS];
   logic [31:0] final_lines [FINAL_WORDS * EPISODES];
   logic [63:0] sweep_lines [EPISODES + 1];
+  logic [175:0] write_lines [WRITES + 1];
   logic case_mode = 1'b0;
   int expect_base = 0;
   longint case_base = 0;
@@ -682,7 +699,7 @@
 
   // episodes: the sweep's expect.hex and final.hex hold one copy for each
   task automatic load_case(input string name, input int episodes, output logic ok);
-    string folder = {"tests/cases/", name, "/"};
+    string folder = {CASES, name, "/"};
     ok = 1'b0;
     params[0] = 32'hffffffff;
     $readmemh({folder, "params.hex"}, params);
@@ -732,42 +749,124 @@
     end
   endtask
 
-  task automatic play_case();
+  task automatic play_case(input string name);
     logic ok;
     int count;
-    load_case(case_name, 1, ok);
+    int timed = 0;
+    logic listed;
+    longint release_edge;
+    longint base;
+    load_case(name, 1, ok);
     if (!ok) return;
 
+    // timed writes: measure the delay to the core's take from a known set, then start over
+    listed = params[7][1];
+    if (listed) begin
+      write_lines[0] = {176{1'b1}};
+      $readmemh({CASES, name, "/writes.hex"}, write_lines);
+      timed = int'(write_lines[0][15:0]);
+      if (write_lines[0][175:48] !== '0 || timed > WRITES) begin
+        fail($sformatf("writes.hex holds %0d writes", timed));
+        return;
+      end
+      traffic_on = 1'b0;
+      if (take_delay.size() == 0) begin
+        core_cycles(10);
+        core_reset_pulse(fabric_edge + 2, 20.0, release_edge);
+        after_core_reset(release_edge, 1'b0);
+        traffic_on = 1'b1;
+        traffic_gap_percent = 0;
+        check_data = 1'b1;
+        calibrate_take();
+        check_data = 1'b0;
+        traffic_on = 1'b0;
+      end
+      core_cycles(10);
+      core_reset_pulse(fabric_edge + 2, 20.0, release_edge);
+      after_core_reset(release_edge, 1'b0);
+    end
+
     write_reg(ADDR_STEP, params[1]);
     write_reg(ADDR_BLOCK, params[2]);
     write_reg(ADDR_LATENCY, params[3]);
-    if (params[7] == 1) begin
-      $readmemh({"tests/cases/", case_name, "/init.hex"}, init_lines);
+    if (params[7][0]) begin
+      $readmemh({CASES, name, "/init.hex"}, init_lines);
       for (int k = 0; k < COEFS; k++) stored[k] = init_lines[k];
       check_data = 1'b0;
       apply_stored(1'b0);
     end
+    if (listed) write_reg(ADDR_CTRL, write_lines[0][47:16]);
 
-    core_cycles(2000);
-    case_base = core_edge + 2;
-    case_mode = 1'b1;
-    // a random start can show a valid block before reset acts, so the capture count starts here
-    standin_global = 0;
-    standin_count = 0;
-    eq_count = 0;
-    first_valid_edge = -1;
+    core_cycles(listed ? TIMED_IDLE : 2000);
+    base = core_edge + 2;
+    if (timed > 0) begin
+      fabric_cycles(8);
+      for (int n = 0; n < timed; n++) begin
+        logic [175:0] line = write_lines[n + 1];
+        logic [31:0] data;
+        logic [31:0] mask;
+        longint address_edge;
+        transfer_t transfer;
+        result_t result;
+
+        // the first write fixes the start of the stimulus, the others land in their windows
+        plan_write(fabric_edge + 2, int'(line[15:0]), n == 0 ? int'(line[15:0]) : int'(line[31:16]), base,
+                   n == 0, core_edge + 4, address_edge);
+        if (n == 0) start_case(base);
+        transfer = make(1'b1, line[39:32], line[79:48], OKAY);
+        transfer.at_edge = address_edge;
+        transfer.max_cycles = HELD_BOUND;
+        bus_do(transfer, result);
+        $display("write %0h to 0x%02h offered at line %0d", line[79:48], line[39:32],
+                 core_edges_before(address_edge) + take_delay[fabric_phase_ps(address_edge)] - case_base);
+        if (line[40] || line[41]) begin
+          // outside a settled window the traffic goes on, and a read may wait out an update
+          bus_bound = line[41] ? IDLE_BOUND : BUSY_BOUND;
+          read_reg(ADDR_CTRL, data);
+          if (data !== line[111:80])
+            fail($sformatf("after write %0d: CTRL reads %h, expected %h", n, data, line[111:80]));
+
+          // the model's STATUS holds still from the window's first line to its last
+          while (core_edge < case_base + longint'(line[159:144])) @(negedge clk_core);
+          mask = line[41] ? READ_MASK : FLAG_MASK | (line[42] ? STALE_BIT : '0);
+          read_reg(ADDR_STATUS, data);
+          if ((data & mask) !== (line[143:112] & mask))
+            fail($sformatf("after write %0d: STATUS reads %h, expected %h under mask %h", n, data,
+                           line[143:112], mask));
+          if (core_edge >= case_base + longint'(line[175:160]))
+            fail($sformatf("after write %0d: STATUS read ends at line %0d, the model's window at %0d",
+                           n, core_edge - case_base, line[175:160]));
+          bus_bound = IDLE_BOUND;
+        end
+        fabric_cycles(8);
+      end
+    end else start_case(base);
     while (core_edge < case_base + case_lines + longint'(params[6])) @(negedge clk_core);
 
-    check_final(0, case_name);
+    check_final(0, name);
     if (eq_count != int'(params[4])) fail($sformatf("%0d valid blocks, expected %0d", eq_count, params[4]));
     if (standin_global != int'(params[5]))
       fail($sformatf("%0d captures seen, target.hex has %0d", standin_global, params[5]));
     count = eq_count;
-    if (count > 1)
+    if (listed) begin
+      case_mode = 1'b0;
+      $display("case %s: done, %0d mismatches so far", name, errors);
+    end
+    if (count > 1 && !listed)
       $display("FIGURE samples_per_cycle %0.3f",
                real'(count * SLOTS) / real'(last_valid_edge - first_valid_edge + 1));
   endtask
 
+  task automatic start_case(input longint base);
+    case_base = base;
+    case_mode = 1'b1;
+    // a random start can show a valid block before reset acts, so the capture count starts here
+    standin_global = 0;
+    standin_count = 0;
+    eq_count = 0;
+    first_valid_edge = -1;
+  endtask
+
   // ---------------------------------------------------------------------------
   // own runs: bus
 
@@ -781,7 +880,7 @@
 
     // reset values, then every field's read-back
     check_reset_values("reset value");
-    masks[ADDR_CTRL] = 32'h1;
+    masks[ADDR_CTRL] = 32'h9;
     masks[ADDR_STEP] = 32'h1f1f;
     masks[ADDR_BLOCK] = 32'hffff;
     masks[ADDR_LATENCY] = 32'hfff;
@@ -1388,6 +1487,9 @@
     bus_bound = IDLE_BOUND;
 
     freeze_sweep();
+
+    // release 1.1: the guard cases, each from its own core reset
+    foreach (GUARD_CASES[n]) play_case(GUARD_CASES[n]);
   endtask
 
   // ---------------------------------------------------------------------------
@@ -1494,7 +1596,7 @@
     traffic_on = 1'b0;
 
     sweep_lines[0] = '0;
-    $readmemh("tests/cases/freeze_sweep/sweep.hex", sweep_lines);
+    $readmemh({CASES, "freeze_sweep/sweep.hex"}, sweep_lines);
     episodes = int'(sweep_lines[0]);
     if (episodes < 1 || episodes > EPISODES) begin
       fail($sformatf("sweep.hex holds %0d episodes", episodes));
@@ -1554,8 +1656,11 @@
 
   // ---------------------------------------------------------------------------
 
+  // the control run carries the guard cases, about 6 us each
   initial begin
-    #(200000.0);
+    string test;
+    void'($value$plusargs("test=%s", test));
+    #(test == "control" ? 300000.0 : 200000.0);
     $display("BENCH MISMATCH watchdog expired");
     $display("BENCH FAIL");
     $error("watchdog");
@@ -1582,7 +1687,7 @@
     check_stream = 1'b1;
     check_data = case_name == "";
 
-    if (case_name != "") play_case();
+    if (case_name != "") play_case(case_name);
     else
       case (test_name)
         "ahb": run_ahb();
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -101,7 +101,8 @@
                          accepted error; ``BLOCK`` written below the accepted count
                          while frozen, with no update until the next acceptance and
                          whole blocks of the new length after it; the freeze sweep
-                         of the ``freeze_sweep`` case (below)
+                         of the ``freeze_sweep`` case (below); the guard cases of
+                         release 1.1 (below)
 =======================  ==============================================================
 
 The case runs read ``tests/cases/NAME/``. Their count of captures, which
@@ -143,6 +144,131 @@
 the busy store, and the BLOCK-th error is dropped as frozen in some
 episodes and starts the update in others.
 
+Guard cases
+~~~~~~~~~~~
+
+The control run of release 1.1 ends with 25 model cases of the saturation
+guard, each started from a core reset. Their files are read from the patched
+copy of the cases, as are those of every other case run of the release 1.1
+bench.
+
+=============================  ===============================================================
+Case                           Content
+=============================  ===============================================================
+``guard_first``                ``guard`` at 1, an update that saturates only coefficient 0 trips
+                               the guard, and every later error is dropped as frozen
+``guard_last``                 the same with only the last coefficient saturating
+``guard_low``                  the same with only coefficient 19 saturating, at the negative rail
+``guard_exact``                a first update that brings coefficient 0 to 32,767 exactly, which
+                               is no saturation, and a second that trips the guard
+``guard_none``                 ``guard`` at 1 and 13 updates that never saturate
+``guard_edge_c``               a trip with an error decided at its commit edge C
+``guard_edge_c1``              a trip with an error decided at C + 1
+``guard_frozen``               ``guard`` set while freeze is in force, then freeze cleared and a trip
+``guard_clear``                a clear after the trip, with freeze still in force
+``guard_apply``                after a trip, an override and an apply, then a release and
+                               adaptation from the applied set
+``guard_reset``                a core reset in the middle of an update that saturated,
+                               ``guard`` set again, and no trip at the next commit
+``guard_reset_idle``           a trip, then a core reset in a pause of the traffic and a
+                               write of ``STEP`` 0 with no ``CTRL`` write after the reset,
+                               so the next update saturates with ``guard`` at its reset
+                               value 0 and does not trip
+``guard_held_c``               ``CTRL`` 0xC offered during a saturating update and taken at
+                               C + 1, then a release and adaptation
+``guard_held_8``               the same with 0x8
+``guard_held_a``               the same with 0xA, an apply of the stored set
+``guard_refused``              after a trip, ``CTRL`` 0x12 in a pause of the traffic, which
+                               releases, clears ``guard`` and is refused as an apply
+                               (``refused`` set, no apply), then adaptation from the stored set
+``guard_release_held``         after a trip, a release (``CTRL`` 0x18) offered during traffic at
+                               an edge W - 1 at which an error is decided, so it is taken at W,
+                               with the error decided at W - 1 dropped as frozen and the next,
+                               at W + 3, accepted
+``guard_release_edge``         the same with the release taken at W, one edge before a decision,
+                               so the error decided at W + 1 is accepted and the one at W - 3
+                               is dropped as frozen
+``guard_release_keep``         after a trip, ``CTRL`` 0x1A in a pause of the traffic, which
+                               releases and keeps ``guard`` but is refused as an apply
+                               (``refused`` set, freeze no longer in force), then adaptation from
+                               the stored set and a second trip at the next update
+``guard_release_freeze``       after a trip, ``CTRL`` 0x19 offered during traffic at a decision
+                               edge and taken at W, which clears ``tripped`` with freeze still in
+                               force through bit 0, so the errors decided at W - 1 and W + 3 are
+                               both dropped as frozen, then 0x8 in a pause and adaptation from
+                               the stored set
+``guard_release_freeze_edge``  the same with 0x19 taken at W, one edge before a decision, so
+                               the error decided at W + 1 sees freeze in force through bit 0
+                               and is dropped as frozen
+``guard_release_clear``        after a trip, ``CTRL`` 0x1C in a pause of the traffic, a release
+                               with a clear, which clears the counts, ``STATUS`` bits 8 to 10
+                               and ``tripped``, then adaptation from the stored set
+``guard_release_apply``        after a trip, an override and ``CTRL`` 0x1B, a release with an
+                               apply of the stored set that bit 0 keeps in force, with errors
+                               dropped as frozen until 0x8 in the next pause
+``guard_release_idle``         the traffic of ``guard_none`` with a release (``CTRL`` 0x18)
+                               offered during it while the guard has not tripped, which gives
+                               the blocks, counts and coefficients of ``guard_none``
+``guard_release_traffic``      after a trip, ``CTRL`` 0x1A offered during traffic between two
+                               decisions, which releases and is refused as an apply, then
+                               adaptation from the stored set
+=============================  ===============================================================
+
+Each case carries ``writes.hex``, the register writes made during its traffic.
+The bench uses the delay to the core's take that the freeze sweep measured,
+programs the case, applies its set, writes its ``CTRL`` value on the idle core
+and waits 400 core cycles. The stimulus is placed so that the first write
+reaches the core at its line exactly. Each later write is offered inside the
+window of lines that ``writes.hex`` gives. The model offers each write at
+every line of its window with the other writes at the low ends of theirs, and
+once with every write at its high end, and it produces the same blocks,
+counts, coefficients and read-back flags in each of these runs. It does not
+try every combination of lines across the windows of one case. A write held
+behind an update and then its own apply may take up to 56 fabric cycles.
+
+After each ``CTRL`` write, and after the ``STEP`` write of
+``guard_reset_idle``, the bench reads ``CTRL`` and ``STATUS`` and compares
+them with the model. The read-back in ``guard_reset_idle`` is the only one
+between a core reset and the next ``CTRL`` write, so it is the read that
+shows ``guard`` cleared by the reset. The specification does not fix the
+core edge of a read against the bus, so the model gives a window of lines
+for the ``STATUS`` read instead. Where ``STATUS`` holds one value with the
+store idle for 40 edges or more, within 150 edges of the take and in every
+run of the write's window, ``writes.hex`` gives the last such run. The
+bench waits for its first line, reads ``STATUS`` and compares it under the
+mask 0xFFFF0F05, which holds the stale bit, the sticky flags and the
+accepted count, and fails if the read ends after the run. Otherwise it
+compares ``STATUS`` under the mask 0xE01 (freeze in force, bits 9 and 10,
+``tripped``), where the model shows these bits unchanged for 150 edges from
+the take, and the read must end inside those 150 edges. The stale bit is
+added to that mask where it holds one value over the whole window in every
+run. Bit 1 reads 0 in every read and is left out. Of the 26 read-backs, 21
+are compared under the full mask, one under 0xE05 and four under 0xE01.
+
+The samples are constant and the targets far below every output, so the
+sign of each input alone decides whether its coefficients rise or fall. The
+coefficient under test starts 50 LSB inside the positive rail, or 20 LSB
+inside the negative one in ``guard_low``, and the first update crosses it.
+In the held, refused and release cases, ``guard_release_apply`` and
+``guard_release_idle`` aside, the inputs change sign at a set line
+before the release, so the updates after it leave the rail. In
+``guard_release_keep`` they keep their sign, so the first update after the
+release saturates coefficient 0 again and trips the guard a second time.
+In ``guard_reset_idle`` the core reset restores the reset set and ``BLOCK``
+64, and the first update after it saturates because ``STEP`` 0 applies
+the whole accumulator.
+
+The read-backs after the write in ``guard_reset`` (under 0xE05), and in
+``guard_release_held``, ``guard_release_edge``, ``guard_release_idle`` and
+``guard_release_traffic`` (under 0xE01), leave out the accepted count, and all
+but the first also the stale bit. The traffic runs on through these reads. The
+accepted count moves at every accepted decision, four edges apart, and in the
+last four cases the longest run over which the whole masked ``STATUS`` holds
+still in every run of the window is 25 edges, while a ``STATUS`` read started
+at the first line of such a run ended 31 edges later in a trial. The bench can
+only bound a read by the lines at which it starts and ends, so these fields
+cannot be compared there. They are checked by the counts after the drain.
+
 Tile
 ----
 
