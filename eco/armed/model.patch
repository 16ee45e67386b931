diff -ruN a/model/feq_model.py b/model/feq_model.py
--- a/model/feq_model.py
+++ b/model/feq_model.py
@@ -1,5 +1,6 @@
 #!/usr/bin/env python3
 
+import copy
 import re
 import sys
 from collections import deque
@@ -165,7 +166,7 @@
         self.latency = LATENCY_RESET
         self.coef_index = 0
         self.freeze = False
-        self.guard = False
+        self.guard = True
         self.tripped = False
         self.update_saturated = False
         self.apply_start = None
@@ -241,7 +242,8 @@
                 self.saturated_acc = self.saturated_coef = self.refused = False
             self.freeze = bool(data & 1)
             self.guard = bool(data & 8)
-            if data & 0x10:
+            # bit 3 clear disarms and ends a trip before the apply is judged
+            if data & 0x10 or not data & 8:
                 self.tripped = False
             if data & 2:
                 if self.frozen() and timed:
@@ -602,6 +604,21 @@
     takes, causes = freeze_takes(offer=-4)
     check("freeze offered at the decision before X", (takes[0], causes[0]), (-3, "frozen"))
 
+    # guard armed from reset
+    check("CTRL after a core reset", Core().read(ADDR_CTRL), 0x8)
+    tripped = armed_trip()
+    check("trip with no CTRL write", (tripped.read(ADDR_CTRL), tripped.status() & 0xF01), (0x8, 0xA01))
+    disarmed = armed_trip(control=0)
+    check("no trip after a write of 0x0", (disarmed.read(ADDR_CTRL), disarmed.status() & 0xF01), (0, 0x200))
+    for value, want in ARMED_WRITES.items():
+        core = copy.deepcopy(tripped)
+        applies = len([e for e in core.events if e[1] == "apply"])
+        core.write(ADDR_CTRL, value)
+        outcome = ("taken" if len([e for e in core.events if e[1] == "apply"]) > applies
+                   else "refused" if core.refused else "none")
+        check(f"write of 0x{value:x} while tripped",
+              (int(core.guard), int(core.tripped), int(core.frozen()), outcome), want)
+
     failed = [c for c in checks if not c[3]]
     if verbose:
         for name, got, want, ok in checks:
@@ -610,6 +627,41 @@
     return not failed
 
 
+# a CTRL write while tripped: guard, tripped and freeze in force after it, and the apply
+ARMED_WRITES = {
+    0x0: (0, 0, 0, "none"), 0x4: (0, 0, 0, "none"),
+    0x1: (0, 0, 1, "none"), 0x5: (0, 0, 1, "none"),
+    0x2: (0, 0, 0, "refused"), 0x6: (0, 0, 0, "refused"),
+    0x3: (0, 0, 1, "taken"),
+    0x8: (1, 1, 1, "none"), 0xC: (1, 1, 1, "none"),
+    0x9: (1, 1, 1, "none"),
+    0xA: (1, 1, 1, "taken"), 0xE: (1, 1, 1, "taken"),
+    0x18: (1, 0, 0, "none"),
+    0x1A: (1, 0, 0, "refused"),
+}
+
+
+def armed_trip(control=None):
+    """A core whose first update saturates c_0, after a CTRL write only if one is given.
+
+    STEP 0 and BLOCK 2 with x_0 at -32 and the other inputs at 0 take c_0 from 1.0 past the
+    rail in one update and leave every other coefficient inside it.
+    """
+    core = Core()
+    core.write(ADDR_STEP, 0)
+    core.write(ADDR_BLOCK, 2)
+    core.write(ADDR_LATENCY, 60)
+    if control is not None:
+        core.write(ADDR_CTRL, control)
+    core.settle()
+    block = [[-32, 0, 0, 0] for _ in range(SLOTS)]
+    equalizer = Equalizer(lambda g, n, y, e: (40, [-512] * LANES))
+    for k in range(200):
+        core.edge(adc_valid=k < 40, adc=block, error=equalizer.take(k))
+        equalizer.observe(k, core)
+    return core
+
+
 def freeze_takes(offer):
     """Edges, from the BLOCK-th decision X, at which a freeze offered at X + offer is taken,
     with the cause of the error decided at X.  Loop 40, BLOCK 2, decisions every 4 edges."""
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1059,13 +1059,19 @@
     low, high = gap_window(GUARD_GAPS[0])
     case = guard_case("guard_clear", writes=[(low, high, fm.ADDR_CTRL, 0x4)])
 
+    # 0x4 has bit 3 clear, so it disarms the guard and ends the trip as well as clearing
     def check(result):
         require(first_trip(result) < low, "no trip before the clear")
-        require(result.reads[0]["value"] == (0, 0x801), f"read-back {result.reads[0]['value']}")
-        require(guard_status(result) == (True, True), "the clear ends the trip")
+        read = result.reads[0]
+        require(read["exact"] and read["settled"] == (0, 0), f"read-back {read['settled']}")
+        require(len(edges_of(result, "trip")) == 1, "a trip after the clear")
+        taken = edges_of(result, "write")[0]
+        commits = [c for c in edges_of(result, "commit") if c > taken]
         counts = counts_of(result)
-        require(counts["updates"] == 0 and counts["frozen"] > 0, f"counts {counts}")
-        return ""
+        require(commits and counts["updates"] == len(commits), f"counts {counts}")
+        require(guard_status(result) == (False, False), "frozen or tripped at the end")
+        require(sticky(result)[1], "no saturation after the clear")
+        return f"clear taken at line {taken}, {len(commits)} updates after it, each saturating with no trip"
 
     case.check = check
     return case
@@ -1117,7 +1123,8 @@
 
 def guard_reset_idle():
     # after a trip and a core reset, a write of STEP alone, so the read-back shows CTRL and
-    # STATUS as the reset left them and the saturating update that follows finds guard at 0
+    # STATUS as the reset left them and the saturating update that follows finds the guard
+    # armed by the reset
     first = GUARD_GAPS[0]
     resets = ((first[0] + 20, 20),)
     end = first[0] + 40
@@ -1127,19 +1134,19 @@
 
     def check(result):
         trips = edges_of(result, "trip")
-        require(len(trips) == 1 and trips[0] < first[0], f"trips {trips}")
+        taken = edges_of(result, "write")[0]
+        require(len(trips) == 2 and trips[0] < first[0] and trips[1] > taken, f"trips {trips}")
         read = result.reads[0]
-        require(read["control"] and read["value"][0] == 0, f"CTRL reads {read['value'][0]:x}")
+        require(read["control"] and read["value"][0] == 0x8, f"CTRL reads {read['value'][0]:x}")
         require(read["value"][1] & 0xF01 == 0, f"STATUS reads {read['value'][1]:08x}")
-        taken = edges_of(result, "write")[0]
         saturated = [e[0] for e in result.events if e[1] == "saturate" and e[0] > taken]
         require(saturated, "no saturation after the reset")
         commits = [c for c in edges_of(result, "commit") if c > taken]
-        require(commits, "no update after the reset")
-        require(guard_status(result) == (False, False), "frozen or tripped at the end")
+        require(commits == [trips[1]], f"commits after the reset {commits}")
+        require(guard_status(result) == (True, True), "not tripped at the end")
         require(sticky(result)[1], "STATUS bit 9 not set at the end")
         return (f"trip at line {trips[0]}, reset at line {first[0] + 20}, STEP taken at line {taken}, "
-                f"{len(commits)} updates after it, the first saturating at line {saturated[0]}")
+                f"the first update after it saturating at line {saturated[0]} and tripping at {trips[1]}")
 
     case.check = check
     return case
@@ -1435,12 +1442,315 @@
     return case
 
 
+# guard armed from reset: each case has a core reset of its own, after which STEP, BLOCK and
+# LATENCY are written again, because the reset restores them. Nothing else is written until the
+# point that the case is about. At a STEP of 1 the first update takes c_0 from 1.0 past the rail.
+
+ARMED_STEP = 1
+ARMED_RESET = (4, 20)
+ARMED_SETUP = 3
+
+
+def armed_setup(end):
+    return [(end + 40, end + 44, fm.ADDR_STEP, ARMED_STEP),
+            (end + 130, end + 134, fm.ADDR_BLOCK, GUARD_BLOCK),
+            (end + 220, end + 224, fm.ADDR_LATENCY, GUARD_LATENCY)]
+
+
+class ArmedTargets(GuardTargets):
+    """The guard's targets, and from line near on targets just above the outputs.
+
+    Near the outputs every error is -2, so the updates move each coefficient by less than
+    100 and none reaches a rail, where the large STEP would otherwise take one there within
+    a few updates.
+    """
+
+    def __init__(self, lines, near=None):
+        super().__init__(lines)
+        self.near = near
+
+    def __call__(self, g, capture, outputs, edge):
+        loop, targets = super().__call__(g, capture, outputs, edge)
+        if self.near is not None and edge >= self.near:
+            targets = [y + 2 for y in outputs]
+        return loop, targets
+
+
+def armed_case(name, writes=(), gaps=(), resets=(), count=GUARD_LINES, near=None):
+    first, length = ARMED_RESET
+    end = first + length
+    lines = guard_lines(count=count, gaps=((0, end + 280),) + tuple(gaps),
+                        resets=((first, length),) + tuple(resets))
+    # the write of CTRL before the stimulus disarms the guard, so that only the case's own
+    # reset can have armed it
+    return Case(name, lines, ArmedTargets(lines, near), step=ARMED_STEP, block=GUARD_BLOCK,
+                latency=GUARD_LATENCY, control=0, writes=armed_setup(end) + list(writes))
+
+
+def armed_writes(result):
+    return edges_of(result, "write")[ARMED_SETUP:]
+
+
+def armed_reads(result):
+    return result.reads[ARMED_SETUP:]
+
+
+def read_back(read):
+    """CTRL and the flags of STATUS that the testbench reads after a write."""
+    require(read["held"] or read["exact"], f"no read-back after the write of line {read['take']}")
+    return flags(read["settled"] if read["exact"] else read["value"])
+
+
+def armed_first_trip(result):
+    """C of the first update, which saturates c_0 and trips with no CTRL write before it."""
+    trip = first_trip(result)
+    commits = edges_of(result, "commit")
+    require(commits[0] == trip, f"an update commits at {commits[0]} before the trip at {trip}")
+    require(saturations(result)[trip] == [0], f"saturated {saturations(result)[trip]} at the trip")
+    controls = [e[0] for e in result.events if e[1] == "write" and e[2] == fm.ADDR_CTRL and e[0] < trip]
+    require(not controls, f"CTRL written at {controls} before the trip")
+    return trip
+
+
+def frozen_from(result, start, end):
+    causes = {c for e, c in decided(result).items() if start <= e < end}
+    require(causes == {"frozen"}, f"causes from line {start} to {end} {causes}")
+    require(not [a for a in edges_of(result, "update") if start <= a < end], "an update while tripped")
+
+
+def armed_trip():
+    # a read-back with a write of COEF_INDEX while tripped, then 0x18; the traffic keeps its sign,
+    # so the first update after the release trips again
+    writes = [(440, 444, fm.ADDR_COEF_INDEX, 0), (740, 744, fm.ADDR_CTRL, 0x18)]
+    case = armed_case("armed_trip", writes=writes, gaps=((400, 540), (700, 840)))
+    case.read_back = {ARMED_SETUP}
+
+    def check(result):
+        trip = armed_first_trip(result)
+        taken = armed_writes(result)
+        frozen_from(result, trip, taken[1])
+        reads = armed_reads(result)
+        require(read_back(reads[0]) == (0x8, 0xA01), f"while tripped {read_back(reads[0])}")
+        require(read_back(reads[1]) == (0x8, 0x200), f"after the release {read_back(reads[1])}")
+        trips = edges_of(result, "trip")
+        accepted = [e for e, c in decided(result).items() if taken[1] < e < trips[-1] and c == "accepted"]
+        require(len(trips) == 2 and accepted and trips[1] in edges_of(result, "commit"),
+                f"trips {trips}, {len(accepted)} accepted after the release")
+        require(guard_status(result) == (True, True), "not tripped at the end")
+        return (f"C at line {trip}, read-back at line {taken[0]}, 0x18 taken at line {taken[1]}, "
+                f"second trip at line {trips[1]}")
+
+    case.check = check
+    return case
+
+
+def armed_disarm():
+    # 0x0 taken between two decisions inside the stale window of the trip's commit; the errors
+    # of the blocks from C + 40 on, which the second update after 0x0 uses, are small
+    base = trial(armed_case("armed_disarm"))
+    trip = first_trip(base)
+    after = sorted(e for e in decided(base) if e > trip)
+    low, high = after[0] + 1, after[1] - 1
+    case = armed_case("armed_disarm", writes=[(low, high, fm.ADDR_CTRL, 0x0)], near=trip + 40)
+
+    def check(result):
+        trip = armed_first_trip(result)
+        taken = armed_writes(result)[0]
+        end = trip + GUARD_LATENCY
+        require(trip < taken < end, f"0x0 taken at line {taken}, C at {trip}")
+        causes = decided(result)
+        frozen_from(result, trip, taken)
+        stale = {c for e, c in causes.items() if taken < e <= end}
+        require(stale == {"stale"}, f"causes from W to C + LATENCY {stale}")
+        following = min(e for e in causes if e > end)
+        require(causes[following] == "accepted", f"{causes[following]} after the stale window")
+        require(read_back(armed_reads(result)[0]) == (0, 0x200), f"after 0x0 {read_back(armed_reads(result)[0])}")
+        commits = [c for c in edges_of(result, "commit") if c > taken]
+        require(commits and 0 in saturations(result)[commits[0]],
+                "the first update after 0x0 does not start from c_0 at the rail")
+        require(len(edges_of(result, "trip")) == 1, "a trip after 0x0")
+        require(guard_status(result) == (False, False), "frozen or tripped at the end")
+        require(sticky(result)[1], "STATUS bit 9 clear at the end")
+        return (f"C at line {trip}, 0x0 taken at C + {taken - trip}, first acceptance at C + "
+                f"{following - trip}, {len(commits)} updates after, none tripping")
+
+    case.check = check
+    return case
+
+
+def armed_held_4():
+    # a decision at C, then 0x4 taken at C + 1; the errors of the blocks from C on are small
+    base = armed_case("armed_held_4")
+    start = edges_of(trial(base), "update")[0]
+    commit = start + fm.COMMIT_OFFSET
+    tags = {event[0]: event[3] for event in trial(base).events if len(event) == 5}
+    shift = min(e for e in tags if e >= commit - 3)
+    writes = [(start + 10, start + 14, fm.ADDR_CTRL, 0x4)]
+    case = armed_case("armed_held_4", writes=writes, near=commit)
+    case.provider.shift = (tags[shift], commit - shift)
+
+    def check(result):
+        trip = armed_first_trip(result)
+        require(trip == commit, f"trip at {trip}, want {commit}")
+        taken = armed_writes(result)[0]
+        require(taken == trip + 1, f"0x4 taken at C + {taken - trip}")
+        causes = decided(result)
+        require(causes.get(trip) == "frozen", f"decision at C {causes.get(trip)}")
+        end = trip + GUARD_LATENCY
+        stale = {c for e, c in causes.items() if taken < e <= end}
+        require(stale == {"stale"}, f"causes from W to C + LATENCY {stale}")
+        following = min(e for e in causes if e > end)
+        require(causes[following] == "accepted", f"{causes[following]} after the stale window")
+        require(read_back(armed_reads(result)[0]) == (0, 0), f"after 0x4 {read_back(armed_reads(result)[0])}")
+        counts = counts_of(result)
+        commits = [c for c in edges_of(result, "commit") if c > taken]
+        require(counts["frozen"] == 0 and counts["updates"] == len(commits) > 0, f"counts {counts}")
+        require(len(edges_of(result, "trip")) == 1, "a trip after 0x4")
+        require(result.final[-7] & 0xF01 == 0, f"final STATUS {result.final[-7]:08x}")
+        return f"C at line {trip}, decided there as frozen, 0x4 taken at C + 1, {len(commits)} updates after"
+
+    case.check = check
+    return case
+
+
+def armed_held(name, control):
+    base = armed_case(name)
+    start = edges_of(trial(base), "update")[0]
+    release = GUARD_GAPS[0]
+    writes = [(start + 10, start + 14, fm.ADDR_CTRL, control),
+              (release[0] + 40, release[0] + 44, fm.ADDR_CTRL, 0x18)]
+    case = armed_case(name, writes=writes, gaps=GUARD_GAPS, near=release[1])
+
+    def check(result):
+        trip = armed_first_trip(result)
+        taken = armed_writes(result)
+        require(taken[0] == trip + 1, f"0x{control:x} taken at C + {taken[0] - trip}")
+        frozen_from(result, trip, taken[1])
+        applies = [e for e in edges_of(result, "apply") if e > trip]
+        require(applies == ([taken[0]] if control & 2 else []), f"applies at {applies}")
+        want = 0x801 if control & 4 else 0xA01
+        reads = armed_reads(result)
+        require(read_back(reads[0]) == (0x8, want), f"after 0x{control:x} {read_back(reads[0])}")
+        require(read_back(reads[1])[0] == 0x8 and read_back(reads[1])[1] & 0x801 == 0,
+                f"after the release {read_back(reads[1])}")
+        commits = [c for c in edges_of(result, "commit") if c > taken[1]]
+        require(commits, "no update after the release")
+        require(len(edges_of(result, "trip")) == 1, "a second trip")
+        require(guard_status(result) == (False, False), "frozen or tripped at the end")
+        return (f"C at line {trip}, 0x{control:X} taken at C + 1, "
+                f"{len(commits)} updates after the release")
+
+    case.check = check
+    return case
+
+
+def armed_held_c():
+    return armed_held("armed_held_c", 0xC)
+
+
+def armed_held_8():
+    return armed_held("armed_held_8", 0x8)
+
+
+def armed_held_a():
+    return armed_held("armed_held_a", 0xA)
+
+
+def armed_refused_2():
+    first = (560, 760)
+    low, high = gap_window(first)
+    case = armed_case("armed_refused_2", writes=[(low, high, fm.ADDR_CTRL, 0x2)], near=first[1],
+                      gaps=(first, GUARD_GAPS[1]))
+
+    def check(result):
+        trip = armed_first_trip(result)
+        taken = armed_writes(result)[0]
+        frozen_from(result, trip, taken)
+        require(not [e for e in edges_of(result, "apply") if e > trip], "an apply after the trip")
+        require(read_back(armed_reads(result)[0]) == (0, 0x600), f"after 0x2 {read_back(armed_reads(result)[0])}")
+        commits = [c for c in edges_of(result, "commit") if c > taken]
+        require(commits, "no update after 0x2")
+        require(len(edges_of(result, "trip")) == 1, "a second trip")
+        require(guard_status(result) == (False, False), "frozen or tripped at the end")
+        require(coefficients(result)[0] < 32767, "c_0 still at the rail")
+        return f"C at line {trip}, 0x2 taken at line {taken}, {len(commits)} updates after"
+
+    case.check = check
+    return case
+
+
+def armed_apply_a():
+    # an override of c_0 and 0xA while tripped, then 0x18 and small errors
+    first, second = (560, 760), GUARD_GAPS[1]
+    writes = [(first[0] + 30, first[0] + 34, fm.ADDR_COEF_INDEX, 0),
+              (first[0] + 80, first[0] + 84, fm.ADDR_COEF_DATA, fm.STORE_ONE),
+              (first[0] + 130, first[0] + 134, fm.ADDR_CTRL, 0xA),
+              (second[0] + 40, second[0] + 44, fm.ADDR_CTRL, 0x18)]
+    case = armed_case("armed_apply_a", writes=writes, gaps=(first, second), near=second[1])
+
+    def check(result):
+        trip = armed_first_trip(result)
+        taken = armed_writes(result)
+        frozen_from(result, trip, taken[3])
+        applies = [e for e in edges_of(result, "apply commit") if e > trip]
+        require(len(applies) == 1 and taken[2] < applies[0] < taken[3], f"apply commits {applies}")
+        read = armed_reads(result)[2]
+        require(read_back(read) == (0x8, 0xA01), f"after 0xA {read_back(read)}")
+        commits = [c for c in edges_of(result, "commit") if c > taken[3]]
+        require(commits, "no update after the release")
+        require(len(edges_of(result, "trip")) == 1, "a second trip")
+        require(guard_status(result) == (False, False), "frozen or tripped at the end")
+        return f"C at line {trip}, apply committed at line {applies[0]}, {len(commits)} updates after 0x18"
+
+    case.check = check
+    return case
+
+
+def armed_reset():
+    # a second reset while tripped, then a third during the next saturating update, which is
+    # lost; after it the errors are small, so every update commits without saturation
+    count = 1600
+    first = (400, 760)
+    second = first[0] + 20
+    setup = armed_setup(second + 20)
+    base = armed_case("armed_reset", writes=setup, gaps=(first,), resets=((second, 20),), count=count)
+    start = [a for a in edges_of(trial(base), "update") if a > first[1]][0]
+    third = start + 12
+    writes = setup + armed_setup(third + 20)
+    case = armed_case("armed_reset", writes=writes, gaps=(first, (third, third + 300)),
+                      resets=((second, 20), (third, 20)), near=third, count=count)
+    case.read_back = {ARMED_SETUP, 2 * ARMED_SETUP}
+
+    def check(result):
+        trip = armed_first_trip(result)
+        require(trip < second, "no trip before the second reset")
+        for index in (0, ARMED_SETUP):
+            read = armed_reads(result)[index]
+            require(read_back(read) == (0x8, 0), f"after the reset {read_back(read)}")
+        saturated = [e[0] for e in result.events if e[1] == "saturate" and start < e[0] < third]
+        require(saturated, "no saturation before the third reset")
+        commits = edges_of(result, "commit")
+        require(not [c for c in commits if trip < c < third + 20], "a commit between the trip and the third reset")
+        after = [c for c in commits if c > third + 20]
+        require(after, "no update after the third reset")
+        require(not [e for e in result.events if e[1] == "saturate" and e[0] > third], "a saturation after the third reset")
+        require(edges_of(result, "trip") == [trip], "a trip after a reset")
+        require(guard_status(result) == (False, False), "frozen or tripped at the end")
+        require(not sticky(result)[1], "STATUS bit 9 set at the end")
+        return (f"C at line {trip}, resets at lines {second} and {third} (update of line {start}), "
+                f"{len(after)} updates after")
+
+    case.check = check
+    return case
+
+
 BUILDERS = (workload, gaps, loop_1024, loop_1025, core_reset, leak, leak_decay, saturation, errors,
             freeze_sweep, guard_first, guard_last, guard_low, guard_exact, guard_none, guard_edge_c, guard_edge_c1, guard_frozen,
             guard_clear, guard_apply, guard_reset, guard_reset_idle, guard_held_c, guard_held_8, guard_held_a, guard_refused,
             guard_release_held, guard_release_edge, guard_release_keep, guard_release_freeze,
             guard_release_freeze_edge, guard_release_clear, guard_release_apply, guard_release_idle,
-            guard_release_traffic)
+            guard_release_traffic, armed_trip, armed_disarm, armed_held_4, armed_held_c, armed_held_8,
+            armed_held_a, armed_refused_2, armed_apply_a, armed_reset)
 
 
 def generate(target, only=None):
