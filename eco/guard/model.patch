diff -ruN a/model/check_cases.py b/model/check_cases.py
--- a/model/check_cases.py
+++ b/model/check_cases.py
@@ -201,8 +201,8 @@
     failed = 0
     skipped = 0
     for name in names:
-        # a sweep writes registers during traffic, which this reading does not follow
-        if (CASES / name / "sweep.hex").exists():
+        # a sweep or a guard case writes registers during traffic, which this reading does not follow
+        if (CASES / name / "sweep.hex").exists() or (CASES / name / "writes.hex").exists():
             print(f"{name}: not read (register writes during traffic)")
             skipped += 1
             continue
diff -ruN a/model/feq_model.py b/model/feq_model.py
--- a/model/feq_model.py
+++ b/model/feq_model.py
@@ -165,6 +165,10 @@
         self.latency = LATENCY_RESET
         self.coef_index = 0
         self.freeze = False
+        self.guard = False
+        self.tripped = False
+        self.update_saturated = False
+        self.apply_start = None
 
         self.store = reset_store(self.taps)
         self.broadcast = [coef_h(c) for c in self.store]
@@ -196,9 +200,15 @@
     # register access on an idle core
 
     def idle(self):
-        return (self.update_start is None and not self.flight and not self.lookups
+        return (not self.busy() and not self.flight and not self.lookups
                 and not self.decisions and not self.macs and self.pending_write is None)
 
+    def busy(self):
+        return self.update_start is not None or self.apply_start is not None
+
+    def frozen(self):
+        return self.freeze or self.tripped
+
     def settle(self):
         """Let an idle core run long enough that the commit and the stale window have passed."""
         if not self.idle():
@@ -218,22 +228,26 @@
 
         The core can take it from the given edge on, and takes it at the first
         edge at which the store's sequence is idle and no error is decided.
-        Applies are not modelled this way.
+        An apply taken this way runs the store's sequence edge by edge.
         """
-        if address == ADDR_CTRL and data & 3 == 3:
-            raise ValueError("an apply during traffic is not modelled")
         if self.offers and edge < self.offers[-1][0]:
             raise ValueError("writes are offered in order")
         self.offers.append((edge, address, data))
 
-    def register_write(self, address, data):
+    def register_write(self, address, data, timed=False):
         if address == ADDR_CTRL:
             if data & 4:
                 self.counts = dict.fromkeys(COUNT_NAMES, 0)
                 self.saturated_acc = self.saturated_coef = self.refused = False
             self.freeze = bool(data & 1)
+            self.guard = bool(data & 8)
+            if data & 0x10:
+                self.tripped = False
             if data & 2:
-                if data & 1:
+                if self.frozen() and timed:
+                    self.apply_start = self.edge_number - 1
+                    self.events.append((self.edge_number - 1, "apply"))
+                elif self.frozen():
                     self.broadcast = [coef_h(c) for c in self.store]
                     self.tiles = list(self.broadcast)
                     self.acc = [0] * self.coefs
@@ -251,7 +265,7 @@
         elif address == ADDR_COEF_INDEX:
             self.coef_index = data & 0x3F
         elif address == ADDR_COEF_DATA:
-            if not self.freeze:
+            if not self.frozen():
                 self.refused = True
             elif self.coef_index < self.coefs:
                 self.store[self.coef_index] = signed(data, 16)
@@ -259,14 +273,15 @@
             raise ValueError(f"write to 0x{address:02x} gets ERROR")
 
     def status(self):
-        return (int(self.freeze) | int(self.update_start is not None) << 1
+        return (int(self.frozen()) | int(self.busy()) << 1
                 | int(self.stale_open()) << 2 | int(self.saturated_acc) << 8
                 | int(self.saturated_coef) << 9 | int(self.refused) << 10
+                | int(self.tripped) << 11
                 | (self.accepted_count & 0xFFFF) << 16)
 
     def read(self, address):
         if address == ADDR_CTRL:
-            return int(self.freeze)
+            return int(self.freeze) | int(self.guard) << 3
         if address == ADDR_STEP:
             return self.step_shift | self.leak_shift << 8
         if address == ADDR_BLOCK:
@@ -316,16 +331,19 @@
         self.edge_number = k + 1
 
         if in_reset:
-            if self.update_start is not None or self.flight or self.offers:
+            if self.busy() or self.flight or self.offers:
                 self.events.append((k, "reset", len(self.flight)))
+            # a write offered for after the reset is made after it
+            later = [offer for offer in self.offers if offer[0] > k + 1]
             self.reset()
+            self.offers.extend(later)
             return
 
         # a register write, held off while the store is busy or an error is decided
-        if (self.offers and self.offers[0][0] <= k and self.update_start is None
+        if (self.offers and self.offers[0][0] <= k and not self.busy()
                 and k not in self.decisions):
             _, address, data = self.offers.popleft()
-            self.register_write(address, data)
+            self.register_write(address, data, timed=True)
             self.events.append((k, "write", address, data))
 
         # tiles: T2 uses the set loaded before this edge
@@ -383,6 +401,8 @@
                 clipped = sat(value, 16)
                 if clipped != value:
                     self.saturated_coef = True
+                    self.update_saturated = True
+                    self.events.append((k, "saturate", position))
                 self.store[position] = clipped
                 self.broadcast[position] = coef_h(clipped)
             if k == self.update_start + COMMIT_OFFSET:
@@ -391,8 +411,25 @@
                 self.accepted_count = 0
                 self.bump("updates")
                 self.update_start = None
+                if self.guard and self.update_saturated:
+                    self.tripped = True
+                    self.events.append((k, "trip"))
+                self.update_saturated = False
                 self.events.append((k, "commit"))
 
+        # an apply taken during traffic: W + 1 + k loads h(c_k), commit after W + K + 1
+        if self.apply_start is not None:
+            position = k - self.apply_start - 1
+            if 0 <= position < self.coefs:
+                self.broadcast[position] = coef_h(self.store[position])
+            if k == self.apply_start + self.coefs + 1:
+                self.commit = True
+                self.acc = [0] * self.coefs
+                self.accepted_count = 0
+                self.stale_window = (self.apply_start, k + self.latency)
+                self.apply_start = None
+                self.events.append((k, "apply commit"))
+
         # error register
         lookup_next = False
         while self.recent_errors and self.recent_errors[0] < k - 3:
@@ -437,7 +474,7 @@
                 tag, slot, regressor = unpack_row(word, self.taps)
                 if tag != record["tag"] or slot != record["slot"]:
                     cause = "mismatch"
-                elif self.freeze:
+                elif self.frozen() or self.tripping(k):
                     cause = "frozen"
                 elif self.stale_open(k):
                     cause = "stale"
@@ -453,11 +490,16 @@
         for t in range(self.taps):
             self.macs.setdefault(k + 2 + t, []).append((t, record["errors"], regressor))
         self.accepted_count = min(COUNT_MAX, self.accepted_count + 1)
-        if self.accepted_count >= max(self.block, 1) and self.update_start is None:
+        if self.accepted_count >= max(self.block, 1) and not self.busy():
             self.update_start = k
             self.stale_window = (k, k + COMMIT_OFFSET + self.latency)
             self.events.append((k, "update"))
 
+    def tripping(self, k):
+        """The guard's freeze is in force already at the commit edge of a saturating update."""
+        return (self.guard and self.update_start is not None
+                and k == self.update_start + COMMIT_OFFSET and self.update_saturated)
+
     def quiet(self):
         return self.idle() and not self.commit and not self.stale_open(self.edge_number)
 
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -15,7 +15,14 @@
 SCRATCH = ROOT / "build" / "model"
 HEADER = "// generated by model/gen_cases.py; do not edit"
 TESTBENCH_IDLE = 2000
-FILES = ("params.hex", "stim.hex", "target.hex", "expect.hex", "init.hex", "final.hex", "sweep.hex")
+TIMED_IDLE = 400
+FILES = ("params.hex", "stim.hex", "target.hex", "expect.hex", "init.hex", "final.hex", "sweep.hex",
+         "writes.hex")
+READ_MASK = 0xFFFF0F05
+FLAG_MASK = 0xE01
+READ_HOLD = 150
+READ_WINDOW = 40
+STALE_BIT = 0x4
 
 SLOTS = fm.SLOTS
 LANES = fm.LANES
@@ -129,7 +136,10 @@
 
 class Case:
     def __init__(self, name, lines, provider, step=fm.STEP_RESET, leak=0, block=fm.BLOCK_RESET,
-                 latency=fm.LATENCY_RESET, init=None, check=None):
+                 latency=fm.LATENCY_RESET, init=None, check=None, control=None, writes=None):
+        self.control = control
+        self.writes = writes
+        self.read_back = set()
         self.name = name
         self.lines = lines
         self.provider = provider
@@ -144,13 +154,14 @@
     pass
 
 
-def simulate(case):
+def simulate(case, offers=None):
     core = fm.Core()
     core.write(fm.ADDR_STEP, case.step_word)
     core.write(fm.ADDR_BLOCK, case.block)
     core.write(fm.ADDR_LATENCY, case.latency)
     if case.init is not None:
-        if case.latency + fm.COMMIT_OFFSET >= TESTBENCH_IDLE:
+        idle = TIMED_IDLE if case.writes is not None else TESTBENCH_IDLE
+        if case.latency + fm.COMMIT_OFFSET >= idle:
             raise AssertionError(f"{case.name}: the apply's stale window outlasts the idle time")
         core.write(fm.ADDR_CTRL, 1)
         for k, c in enumerate(case.init):
@@ -158,8 +169,31 @@
             core.write(fm.ADDR_COEF_DATA, c & 0xFFFF)
         core.write(fm.ADDR_CTRL, 3)
         core.write(fm.ADDR_CTRL, 0)
+    if case.control is not None:
+        core.write(fm.ADDR_CTRL, case.control)
     core.settle()
 
+    # timed writes, each offered at the given line of its window or at its low end
+    reads = []
+    for index, (low, high, address, data) in enumerate(case.writes or ()):
+        core.offer(low if offers is None else offers[index], address, data)
+
+    def watch(k):
+        value = (core.read(fm.ADDR_CTRL), core.status() & READ_MASK)
+        taken = [event for event in core.events[-8:] if event[0] == k and event[1] == "write"]
+        for read in reads:
+            if k < read["take"] + READ_HOLD:
+                read["held"] = read["held"] and flags(value) == flags(read["value"])
+                # no read is taken while the store is busy
+                read["trace"][k] = None if core.busy() else value
+        for event in taken:
+            if event[2] == fm.ADDR_CTRL and any(k < r["take"] + READ_HOLD for r in reads
+                                                if r["control"]):
+                raise AssertionError(f"{case.name}: a CTRL write at edge {k} within a read-back")
+            # a write of another register gets a read-back only where the case asks for one
+            control = event[2] == fm.ADDR_CTRL or len(reads) in case.read_back
+            reads.append(dict(take=k, value=value, held=control, control=control, trace={k: value}))
+
     equalizer = fm.Equalizer(case.provider)
     expect = []
     for k, line in enumerate(case.lines):
@@ -167,6 +201,7 @@
         if line.inject is not None:
             error = line.inject
         core.edge(line.pin_low, line.valid, line.slots, error)
+        watch(k)
         equalizer.observe(k, core)
         if core.eq_valid:
             expect.append(fm.pack_eq(core.eq_data))
@@ -178,8 +213,9 @@
     # drain until every sequence and window has passed
     count = len(case.lines)
     k = count
-    while not core.quiet():
+    while not core.quiet() or core.offers:
         core.edge()
+        watch(k)
         equalizer.observe(k, core)
         if core.eq_valid:
             expect.append(fm.pack_eq(core.eq_data))
@@ -205,9 +241,77 @@
     result.final = final
     result.drain = drain
     result.events = core.events
+    result.reads = reads
+    if len(reads) != len(case.writes or ()):
+        raise AssertionError(f"{case.name}: {len(reads)} of {len(case.writes)} writes taken")
     return result
 
 
+def flags(value):
+    control, status = value
+    return control, status & FLAG_MASK
+
+
+def offer_lines(case):
+    """Every line of each write's window with the other writes at their low ends, and all at the high ends."""
+    lows = [low for low, _, _, _ in case.writes]
+    choices = [[high for _, high, _, _ in case.writes]]
+    for index, (low, high, _, _) in enumerate(case.writes):
+        for line in range(low + 1, high + 1):
+            choices.append(lows[:index] + [line] + lows[index + 1:])
+    return choices
+
+
+def simulate_timed(case):
+    """A case with timed writes: every line of every window must give the same result."""
+    early = simulate(case)
+    others = [simulate(case, offers) for offers in offer_lines(case)]
+    for other in others:
+        for name in ("expect", "final", "targets"):
+            require(getattr(early, name) == getattr(other, name),
+                    f"{case.name}: the writes' windows change the {name}")
+        # the stale bit and the accepted count move with the traffic, so where they differ
+        # within the windows they are left out of the read-back
+        require([flags(r["value"]) for r in early.reads] == [flags(r["value"]) for r in other.reads],
+                f"{case.name}: the writes' windows change a read-back")
+    for index, read in enumerate(early.reads):
+        runs = [other.reads[index] for other in others]
+        read["held"] = read["held"] and all(other["held"] for other in runs)
+        read["window"] = (max(other["take"] for other in runs + [read]),
+                          min(other["take"] for other in runs + [read]) + READ_HOLD)
+        read["exact"] = False
+        if read["control"]:
+            settled_window(read, runs)
+    return early
+
+
+def settled_window(read, runs):
+    """The last run of edges, READ_WINDOW or longer, over which every offer reads the same STATUS."""
+    edges = range(read["window"][0] + 1, read["window"][1])
+    run = []
+    for k in edges:
+        value = read["trace"].get(k)
+        if value is None or any(value != other["trace"].get(k) for other in runs):
+            run = []
+        elif run and value != run[-1][1]:
+            run = [(k, value)]
+        else:
+            run.append((k, value))
+        if len(run) >= READ_WINDOW:
+            read["exact"] = True
+            read["window"] = (run[0][0], k + 1)
+            read["settled"] = value
+    if read["exact"]:
+        return
+
+    # the stale bit alone may hold over the whole window where the accepted count does not
+    stale = {other["trace"][k][1] & STALE_BIT for other in runs + [read] for k in edges
+             if other["trace"].get(k) is not None}
+    read["stale_held"] = len(stale) == 1
+    if read["stale_held"]:
+        read["value"] = (read["value"][0], read["value"][1] & ~STALE_BIT | stale.pop())
+
+
 def write_case(case, result, folder):
     folder.mkdir(parents=True, exist_ok=True)
 
@@ -219,7 +323,8 @@
                 handle.write(f"{word:0{digits}x}\n")
 
     params = [len(case.lines), case.step_word, case.block, case.latency, len(result.expect),
-              len(result.targets), result.drain, int(case.init is not None)]
+              len(result.targets), result.drain,
+              int(case.init is not None) | int(getattr(case, "writes", None) is not None) << 1]
     emit("params.hex", 32, params)
     emit("stim.hex", 448, (line.word() for line in case.lines))
     emit("target.hex", 52, (loop << 40 | fm.pack_errors(targets) for loop, targets in result.targets))
@@ -227,6 +332,15 @@
     if case.init is not None:
         emit("init.hex", 16, (c & 0xFFFF for c in case.init))
     emit("final.hex", 32, result.final)
+    if getattr(case, "writes", None) is not None:
+        words = [len(case.writes) | (case.control or 0) << 16]
+        for (low, high, address, data), read in zip(case.writes, result.reads):
+            control, status = read["settled"] if read["exact"] else read["value"]
+            words.append(low | high << 16 | address << 32 | int(read["held"]) << 40
+                         | int(read["exact"]) << 41 | int(read.get("stale_held", False)) << 42 | data << 48
+                         | control << 80 | status << 112 | read["window"][0] << 144
+                         | read["window"][1] << 160)
+        emit("writes.hex", 176, words)
 
 
 def summary(case, result):
@@ -716,8 +830,617 @@
     return {event[0]: event[1] for event in episode["events"] if len(event) == 5}.get(edge)
 
 
+# saturation guard: constant blocks and targets far below the outputs, so every error is
+# positive and the sign of x_i alone sets the direction of every coefficient of input i
+
+GUARD_PATTERN = (-20, 12, -9, -15)
+GUARD_RAIL = 32717
+GUARD_LOOP = 24
+GUARD_STEP = 8
+GUARD_BLOCK = 4
+GUARD_LATENCY = 25
+GUARD_LINES = 1400
+GUARD_GAPS = ((560, 700), (900, 1040))
+
+
+def guard_lines(count=GUARD_LINES, gaps=GUARD_GAPS, flip=None, sign=1, resets=()):
+    lines = []
+    for k in range(count):
+        direction = -sign if flip is not None and k >= flip else sign
+        slots = [[direction * x for x in GUARD_PATTERN] for _ in range(SLOTS)]
+        valid = not any(a <= k < b for a, b in gaps)
+        lines.append(Line(slots, valid=valid, base=k))
+    for first, length in resets:
+        for k in range(first, first + length):
+            lines[k].pin_low = True
+    return lines
+
+
+class GuardTargets:
+    def __init__(self, lines, loop=GUARD_LOOP):
+        self.lines = lines
+        self.loop = loop
+        self.shift = None
+
+    def loop_of(self, g, capture):
+        if self.shift is not None and g >= self.shift[0]:
+            return self.loop + self.shift[1]
+        return self.loop
+
+    def __call__(self, g, capture, outputs, edge):
+        loop = self.loop_of(g, capture)
+        if edge + loop > len(self.lines) - 1:
+            loop = 0
+        return loop, [-512] * LANES
+
+
+def guard_init(rail, value):
+    init = fm.reset_store()
+    for k in rail:
+        init[k] = value
+    return init
+
+
+def guard_case(name, rail=(0,), control=0x8, writes=None, value=GUARD_RAIL, **options):
+    lines = guard_lines(**options)
+    return Case(name, lines, GuardTargets(lines), step=GUARD_STEP, block=GUARD_BLOCK,
+                latency=GUARD_LATENCY, init=guard_init(rail, value), control=control,
+                writes=[] if writes is None else writes)
+
+
+def trial(case):
+    return simulate(case)
+
+
+def saturations(result):
+    """Positions saturated by each update, by commit edge."""
+    found = {}
+    current = []
+    for event in result.events:
+        if event[1] == "saturate":
+            current.append(event[2])
+        elif event[1] == "commit":
+            found[event[0]] = current
+            current = []
+    return found
+
+
+def guard_status(result):
+    status = result.final[-7]
+    return bool(status & 1), bool(status & 0x800)
+
+
+def decided(result):
+    return {event[0]: event[1] for event in result.events if len(event) == 5}
+
+
+def first_trip(result):
+    trips = edges_of(result, "trip")
+    require(trips, "no trip")
+    return trips[0]
+
+
+def tripped_case(name, position, sign=1):
+    def check(result):
+        found = saturations(result)
+        trip = first_trip(result)
+        require(found[trip] == [position], f"saturated {found[trip]} at the trip, want [{position}]")
+        require(edges_of(result, "commit") == [trip], "an update after the trip")
+        require(guard_status(result) == (True, True), f"frozen, tripped {guard_status(result)}")
+        causes = decided(result)
+        after = {c for edge, c in causes.items() if edge >= trip}
+        require(after == {"frozen"}, f"causes after the trip {after}")
+        return f"trip at line {trip}, {counts_of(result)['frozen']} dropped as frozen"
+
+    value = GUARD_RAIL if sign > 0 else -32748
+    case = guard_case(name, rail=(position,), value=value, sign=sign)
+    case.check = check
+    return case
+
+
+def guard_first():
+    return tripped_case("guard_first", 0)
+
+
+def guard_last():
+    return tripped_case("guard_last", fm.COEFS - 1)
+
+
+def guard_low():
+    # input 2 positive drives h[1][2][1] down to the negative rail
+    return tripped_case("guard_low", fm.index(1, 2, 1), sign=-1)
+
+
+def guard_exact():
+    # 32384 is the lowest c with h(c) at 127, so the probe's first step is the case's
+    probe = guard_case("guard_exact", value=32384)
+    start = edges_of(trial(probe), "update")[0]
+    first = probe_store(probe, start + fm.SEQUENCE_FIRST)
+    case = guard_case("guard_exact", value=32767 - (first - 32384))
+
+    def check(result):
+        commits = edges_of(result, "commit")
+        trip = first_trip(result)
+        found = saturations(result)
+        require(len(commits) == 2 and found[commits[0]] == [] and trip == commits[1],
+                f"commits {commits}, trip {trip}")
+        require(found[trip] == [0], f"saturated {found[trip]}")
+        return f"c_0 at 32767 after line {commits[0]}, trip at line {trip}"
+
+    case.check = check
+    return case
+
+
+def probe_store(case, edge):
+    """c_0 after the given edge of a case's traffic."""
+    core = fm.Core()
+    core.write(fm.ADDR_STEP, case.step_word)
+    core.write(fm.ADDR_BLOCK, case.block)
+    core.write(fm.ADDR_LATENCY, case.latency)
+    core.write(fm.ADDR_CTRL, 1)
+    for k, c in enumerate(case.init):
+        core.write(fm.ADDR_COEF_INDEX, k)
+        core.write(fm.ADDR_COEF_DATA, c & 0xFFFF)
+    core.write(fm.ADDR_CTRL, 3)
+    core.write(fm.ADDR_CTRL, case.control)
+    core.settle()
+    equalizer = fm.Equalizer(case.provider)
+    for k, line in enumerate(case.lines[:edge + 1]):
+        core.edge(line.pin_low, line.valid, line.slots, equalizer.take(k))
+        equalizer.observe(k, core)
+    return core.store[0]
+
+
+def guard_none():
+    case = guard_case("guard_none", sign=-1)
+
+    def check(result):
+        require(not any(saturations(result).values()), "an update saturates")
+        require(counts_of(result)["updates"] >= 5, "fewer than 5 updates")
+        require(guard_status(result) == (False, False), "frozen or tripped")
+        moved = GUARD_RAIL - coefficients(result)[0]
+        require(moved > 0, "c_0 did not move away from the rail")
+        return f"c_0 moved {moved} away from the rail"
+
+    case.check = check
+    return case
+
+
+def guard_edges(name, shift):
+    base = guard_case(name)
+    start = edges_of(trial(base), "update")[0]
+    commit = start + fm.COMMIT_OFFSET
+    # the capture decided at C - 1 and every later one come shift edges later
+    tags = {event[0]: event[3] for event in trial(base).events if len(event) == 5}
+    base.provider.shift = (tags[commit - 1], shift)
+
+    def check(result):
+        causes = decided(result)
+        require(causes.get(commit + shift - 1) == "frozen",
+                f"decision at C + {shift - 1} is {causes.get(commit + shift - 1)}")
+        require(first_trip(result) == commit, "trip is not at C")
+        require(all(c != "stale" for e, c in causes.items() if e >= commit), "stale after C")
+        return f"decision at C + {shift - 1} (line {commit + shift - 1}) frozen"
+
+    base.check = check
+    return base
+
+
+def guard_edge_c():
+    return guard_edges("guard_edge_c", 1)
+
+
+def guard_edge_c1():
+    return guard_edges("guard_edge_c1", 2)
+
+
+def gap_window(gap, offset=40, width=4):
+    return gap[0] + offset, gap[0] + offset + width
+
+
+def guard_frozen():
+    low, high = gap_window(GUARD_GAPS[0])
+    writes = [(200, 204, fm.ADDR_CTRL, 0x9), (low, high, fm.ADDR_CTRL, 0x8)]
+    case = guard_case("guard_frozen", control=0x1, writes=writes)
+
+    def check(result):
+        trip = first_trip(result)
+        require(trip > high, "trip before the freeze is cleared")
+        causes = decided(result)
+        require({c for e, c in causes.items() if e < low} == {"frozen"}, "acceptance under freeze")
+        require(guard_status(result) == (True, True), "not tripped at the end")
+        return f"trip at line {trip}"
+
+    case.check = check
+    return case
+
+
+def guard_clear():
+    low, high = gap_window(GUARD_GAPS[0])
+    case = guard_case("guard_clear", writes=[(low, high, fm.ADDR_CTRL, 0x4)])
+
+    def check(result):
+        require(first_trip(result) < low, "no trip before the clear")
+        require(result.reads[0]["value"] == (0, 0x801), f"read-back {result.reads[0]['value']}")
+        require(guard_status(result) == (True, True), "the clear ends the trip")
+        counts = counts_of(result)
+        require(counts["updates"] == 0 and counts["frozen"] > 0, f"counts {counts}")
+        return ""
+
+    case.check = check
+    return case
+
+
+def guard_apply():
+    # a longer first gap holds the override, the apply and its commit
+    first, second = (560, 760), GUARD_GAPS[1]
+    writes = [(first[0] + 30, first[0] + 30, fm.ADDR_COEF_INDEX, 0),
+              (first[0] + 80, first[0] + 84, fm.ADDR_COEF_DATA, fm.STORE_ONE),
+              (first[0] + 130, first[0] + 134, fm.ADDR_CTRL, 0xA),
+              (second[0] + 40, second[0] + 44, fm.ADDR_CTRL, 0x18)]
+    case = guard_case("guard_apply", writes=writes, gaps=(first, second))
+
+    def check(result):
+        trip = first_trip(result)
+        require(trip < first[0], "no trip before the override")
+        require(edges_of(result, "apply commit"), "no apply")
+        commits = edges_of(result, "commit")
+        require(any(c > second[0] + 40 for c in commits), "no update after the release")
+        require(guard_status(result) == (False, False), "frozen at the end")
+        return f"trip at line {trip}, updates after the release {sum(c > second[0] for c in commits)}"
+
+    case.check = check
+    return case
+
+
+def guard_reset():
+    base = guard_case("guard_reset")
+    start = edges_of(trial(base), "update")[0]
+    resets = ((start + 12, 20),)
+    end = start + 12 + 20
+    writes = [(end + 40, end + 44, fm.ADDR_CTRL, 0x8)]
+    case = guard_case("guard_reset", writes=writes, resets=resets, gaps=())
+
+    def check(result):
+        require(saturations(result) == {} or not edges_of(result, "trip"), "trip")
+        saturated = [e for e in result.events if e[1] == "saturate"]
+        require(saturated and saturated[0][0] < start + 12, "no saturation before the reset")
+        commits = edges_of(result, "commit")
+        require(commits and commits[0] > end, "an update commits before the reset")
+        require(guard_status(result) == (False, False), "tripped after the reset")
+        require(result.reads[0]["value"][0] == 0x8, "guard not set after the reset")
+        return f"reset at line {start + 12} during the update of line {start}, {len(commits)} updates after"
+
+    case.check = check
+    return case
+
+
+def guard_reset_idle():
+    # after a trip and a core reset, a write of STEP alone, so the read-back shows CTRL and
+    # STATUS as the reset left them and the saturating update that follows finds guard at 0
+    first = GUARD_GAPS[0]
+    resets = ((first[0] + 20, 20),)
+    end = first[0] + 40
+    writes = [(end + 40, end + 44, fm.ADDR_STEP, 0)]
+    case = guard_case("guard_reset_idle", writes=writes, resets=resets)
+    case.read_back = {0}
+
+    def check(result):
+        trips = edges_of(result, "trip")
+        require(len(trips) == 1 and trips[0] < first[0], f"trips {trips}")
+        read = result.reads[0]
+        require(read["control"] and read["value"][0] == 0, f"CTRL reads {read['value'][0]:x}")
+        require(read["value"][1] & 0xF01 == 0, f"STATUS reads {read['value'][1]:08x}")
+        taken = edges_of(result, "write")[0]
+        saturated = [e[0] for e in result.events if e[1] == "saturate" and e[0] > taken]
+        require(saturated, "no saturation after the reset")
+        commits = [c for c in edges_of(result, "commit") if c > taken]
+        require(commits, "no update after the reset")
+        require(guard_status(result) == (False, False), "frozen or tripped at the end")
+        require(sticky(result)[1], "STATUS bit 9 not set at the end")
+        return (f"trip at line {trips[0]}, reset at line {first[0] + 20}, STEP taken at line {taken}, "
+                f"{len(commits)} updates after it, the first saturating at line {saturated[0]}")
+
+    case.check = check
+    return case
+
+
+def guard_held(name, control):
+    base = guard_case(name)
+    start = edges_of(trial(base), "update")[0]
+    release = GUARD_GAPS[0]
+    writes = [(start + 10, start + 14, fm.ADDR_CTRL, control),
+              (release[0] + 40, release[0] + 44, fm.ADDR_CTRL, 0x18)]
+    case = guard_case(name, writes=writes, flip=release[1])
+
+    def check(result):
+        trip = first_trip(result)
+        taken = edges_of(result, "write")
+        require(taken[0] > trip, f"write taken at {taken[0]}, trip at {trip}")
+        require(result.reads[0]["value"][1] & 0x801 == 0x801, "freeze or tripped not read back")
+        require(result.reads[1]["value"] == (0x8, result.reads[1]["value"][1] & 0x600),
+                f"after the release {result.reads[1]['value']}")
+        commits = edges_of(result, "commit")
+        require(any(c > taken[1] for c in commits), "no update after the release")
+        require(len(edges_of(result, "trip")) == 1, "a second trip")
+        return (f"trip at line {trip}, write taken at C + {taken[0] - trip}, "
+                f"{sum(c > taken[1] for c in commits)} updates after the release")
+
+    case.check = check
+    return case
+
+
+def guard_held_c():
+    return guard_held("guard_held_c", 0xC)
+
+
+def guard_held_8():
+    return guard_held("guard_held_8", 0x8)
+
+
+def guard_held_a():
+    return guard_held("guard_held_a", 0xA)
+
+
+def guard_refused():
+    # a longer first gap keeps the read-back clear of the traffic, which turns at its end so that
+    # the updates after the release leave the rail
+    first = (560, 760)
+    low, high = gap_window(first)
+    case = guard_case("guard_refused", writes=[(low, high, fm.ADDR_CTRL, 0x12)], flip=first[1],
+                      gaps=(first, GUARD_GAPS[1]))
+
+    def check(result):
+        trip = first_trip(result)
+        require(trip < low, "no trip before the write")
+        require(not [e for e in edges_of(result, "apply") if e > trip], "an apply after the trip")
+        read = result.reads[0]
+        require(read["exact"] and read["settled"] == (0, 0x600), f"read-back {read['settled']}")
+        commits = edges_of(result, "commit")
+        require(any(c > low for c in commits), "no update after the release")
+        require(len(edges_of(result, "trip")) == 1, "a second trip")
+        require(guard_status(result) == (False, False), "frozen or tripped at the end")
+        require(coefficients(result)[0] < 32767, "c_0 still at the rail")
+        return f"trip at line {trip}, {sum(c > low for c in commits)} updates after the release"
+
+    case.check = check
+    return case
+
+
+def frozen_decision(name, flip):
+    """The decisions of the case without timed writes, and its first frozen one 100 lines after the flip."""
+    causes = decided(trial(guard_case(name, flip=flip)))
+    return causes, min(e for e, c in causes.items() if e >= flip + 100 and c == "frozen")
+
+
+def guard_release(name, after):
+    """A release during traffic, taken one edge after a decision or one edge before one."""
+    flip = 200
+    _, decision = frozen_decision(name, flip)
+    # offered at a decision edge, the write waits one edge
+    offer = decision if after else decision - 1
+    case = guard_case(name, flip=flip, writes=[(offer, offer, fm.ADDR_CTRL, 0x18)])
+
+    def check(result):
+        taken = edges_of(result, "write")
+        require(taken == [decision + 1 if after else decision - 1], f"write taken at {taken}")
+        take = taken[0]
+        causes = decided(result)
+        before = max(e for e in causes if e < take)
+        following = min(e for e in causes if e > take)
+        require(causes[before] == "frozen" and causes[following] == "accepted",
+                f"{causes[before]} at W - {take - before}, {causes[following]} at W + {following - take}")
+        require(take - before <= 3 and following - take <= 3, "no decision within 3 edges")
+        commits = edges_of(result, "commit")
+        require(any(c > take for c in commits), "no update after the release")
+        require(len(edges_of(result, "trip")) == 1, "a second trip")
+        require(guard_status(result) == (False, False), "frozen or tripped at the end")
+        return (f"release taken at line {take}, frozen at W - {take - before}, "
+                f"accepted at W + {following - take}, {sum(c > take for c in commits)} updates after")
+
+    case.check = check
+    return case
+
+
+def guard_release_held():
+    return guard_release("guard_release_held", True)
+
+
+def guard_release_edge():
+    return guard_release("guard_release_edge", False)
+
+
+def guard_release_keep():
+    # the traffic keeps its sign, so the first update after the release saturates c_0 again
+    first = (560, 760)
+    low, high = gap_window(first)
+    case = guard_case("guard_release_keep", writes=[(low, high, fm.ADDR_CTRL, 0x1A)],
+                      gaps=(first, GUARD_GAPS[1]))
+
+    def check(result):
+        trips = edges_of(result, "trip")
+        require(len(trips) == 2 and trips[0] < low < trips[1], f"trips {trips}, release at {low}")
+        require(not [e for e in edges_of(result, "apply") if e > trips[0]], "an apply after the trip")
+        read = result.reads[0]
+        require(read["value"][0] == 0x8, f"CTRL reads {read['value'][0]:x}")
+        require(read["exact"] and read["settled"][1] & 0xF05 == 0x600,
+                f"read-back {read['settled'][1]:08x}")
+        causes = decided(result)
+        taken = edges_of(result, "write")[0]
+        accepted = [e for e, c in causes.items() if taken < e < trips[1] and c == "accepted"]
+        require(accepted, "nothing accepted between the release and the second trip")
+        require({c for e, c in causes.items() if e >= trips[1]} == {"frozen"}, "acceptance after the second trip")
+        require(guard_status(result) == (True, True), "not tripped at the end")
+        return (f"trips at lines {trips[0]} and {trips[1]}, {len(accepted)} accepted between, "
+                f"release taken at line {taken}")
+
+    case.check = check
+    return case
+
+
+def guard_release_set(name, after):
+    """A release that sets freeze during traffic, one edge after a decision or one before it, then 0x8 in a pause."""
+    flip = 200
+    _, decision = frozen_decision(name, flip)
+    low, high = gap_window(GUARD_GAPS[0])
+    # offered at a decision edge, the write waits one edge
+    offer = decision if after else decision - 1
+    writes = [(offer, offer, fm.ADDR_CTRL, 0x19), (low, high, fm.ADDR_CTRL, 0x8)]
+    case = guard_case(name, flip=flip, writes=writes)
+
+    def check(result):
+        trip = first_trip(result)
+        taken = edges_of(result, "write")
+        want = decision + 1 if after else decision - 1
+        require(taken[0] == want, f"release taken at {taken[0]}, want {want}")
+        take = taken[0]
+        causes = decided(result)
+        before = max(e for e in causes if e < take)
+        following = min(e for e in causes if e > take)
+        require(causes[before] == causes[following] == "frozen",
+                f"{causes[before]} at W - {take - before}, {causes[following]} at W + {following - take}")
+        require(take - before <= 3 and following - take <= 3, "no decision within 3 edges")
+        held = {c for e, c in causes.items() if trip <= e < taken[1]}
+        require(held == {"frozen"}, f"causes between the trip and the resume {held}")
+        require(result.reads[0]["value"][0] == 0x9 and result.reads[0]["value"][1] & 0x801 == 0x1,
+                f"after the release {result.reads[0]['value']}")
+        commits = edges_of(result, "commit")
+        require([c for c in commits if c > trip] and min(c for c in commits if c > trip) > taken[1],
+                "an update before the resume, or none after it")
+        require(len(edges_of(result, "trip")) == 1, "a second trip")
+        require(guard_status(result) == (False, False), "frozen or tripped at the end")
+        return (f"trip at line {trip}, release taken at line {take}, frozen at W - {take - before} "
+                f"and W + {following - take}, {sum(c > taken[1] for c in commits)} updates after 0x8")
+
+    case.check = check
+    return case
+
+
+def guard_release_freeze():
+    return guard_release_set("guard_release_freeze", True)
+
+
+def guard_release_freeze_edge():
+    return guard_release_set("guard_release_freeze_edge", False)
+
+
+def guard_release_clear():
+    # a release with a clear in a pause after the trip, which the traffic turns at the end of
+    first = (560, 760)
+    low, high = gap_window(first)
+    case = guard_case("guard_release_clear", writes=[(low, high, fm.ADDR_CTRL, 0x1C)], flip=first[1],
+                      gaps=(first, GUARD_GAPS[1]))
+
+    def check(result):
+        trip = first_trip(result)
+        require(trip < low, "no trip before the write")
+        read = result.reads[0]
+        require(read["value"][0] == 0x8, f"CTRL reads {read['value'][0]:x}")
+        require(read["exact"] and read["settled"][1] == 0, f"read-back {read['settled'][1]:08x}")
+        taken = edges_of(result, "write")[0]
+        commits = [c for c in edges_of(result, "commit") if c > taken]
+        causes = decided(result)
+        counts = counts_of(result)
+        require(commits and counts["updates"] == len(commits), f"{counts['updates']} updates counted, "
+                f"{len(commits)} after the clear")
+        require(counts["frozen"] == sum(c == "frozen" for e, c in causes.items() if e > taken),
+                "frozen count not cleared")
+        require(len(edges_of(result, "trip")) == 1, "a second trip")
+        require(not any(found for edge, found in saturations(result).items() if edge > taken),
+                "an update after the release saturates")
+        require(result.final[-7] == 0, f"final STATUS {result.final[-7]:08x}")
+        return f"trip at line {trip}, release with clear taken at line {taken}, {len(commits)} updates after"
+
+    case.check = check
+    return case
+
+
+def guard_release_apply():
+    # after a trip, an override and a release with an apply that bit 0 keeps in force, then 0x8
+    first, second = (560, 760), GUARD_GAPS[1]
+    writes = [(first[0] + 30, first[0] + 30, fm.ADDR_COEF_INDEX, 0),
+              (first[0] + 80, first[0] + 84, fm.ADDR_COEF_DATA, fm.STORE_ONE),
+              (first[0] + 130, first[0] + 134, fm.ADDR_CTRL, 0x1B),
+              (second[0] + 40, second[0] + 44, fm.ADDR_CTRL, 0x8)]
+    case = guard_case("guard_release_apply", writes=writes, gaps=(first, second))
+
+    def check(result):
+        trip = first_trip(result)
+        require(trip < first[0], "no trip before the override")
+        taken = edges_of(result, "write")
+        applies = [e for e in edges_of(result, "apply commit") if e > trip]
+        require(len(applies) == 1 and taken[2] < applies[0] < taken[3], f"apply commits {applies}")
+        read = result.reads[2]
+        require(read["value"][0] == 0x9, f"CTRL reads {read['value'][0]:x}")
+        require(read["exact"] and read["settled"][1] & 0xF05 == 0x201, f"read-back {read['settled'][1]:08x}")
+        causes = decided(result)
+        require({c for e, c in causes.items() if trip <= e < taken[3]} == {"frozen"}, "acceptance before 0x8")
+        commits = [c for c in edges_of(result, "commit") if c > taken[3]]
+        require(commits, "no update after 0x8")
+        require(len(edges_of(result, "trip")) == 1, "a second trip")
+        require(guard_status(result) == (False, False), "frozen or tripped at the end")
+        return f"trip at line {trip}, apply committed at line {applies[0]}, {len(commits)} updates after 0x8"
+
+    case.check = check
+    return case
+
+
+def guard_release_idle():
+    # the traffic of guard_none with a release during it, which must change nothing but CTRL
+    plain = simulate(guard_case("guard_release_idle", sign=-1))
+    case = guard_case("guard_release_idle", sign=-1, writes=[(300, 304, fm.ADDR_CTRL, 0x18)])
+
+    def check(result):
+        require(not edges_of(result, "trip"), "a trip")
+        taken = edges_of(result, "write")[0]
+        require(result.reads[0]["value"][0] == 0x8 and result.reads[0]["value"][1] & 0x801 == 0,
+                f"after the release {result.reads[0]['value']}")
+        for name in ("expect", "final", "targets"):
+            require(getattr(result, name) == getattr(plain, name), f"the release changes the {name}")
+        commits = [c for c in edges_of(result, "commit") if c > taken]
+        require(commits, "no update after the release")
+        return f"release taken at line {taken}, {len(commits)} updates after, as without it"
+
+    case.check = check
+    return case
+
+
+def guard_release_traffic():
+    # 0x1A during traffic after a trip: the release is taken and the apply refused
+    flip = 200
+    causes, decision = frozen_decision("guard_release_traffic", flip)
+    # the window ends before the next decision, so that every line of it gives the same take
+    following = min(e for e in causes if e > decision)
+    low, high = decision + 1, following - 1
+    case = guard_case("guard_release_traffic", flip=flip, writes=[(low, high, fm.ADDR_CTRL, 0x1A)])
+
+    def check(result):
+        trip = first_trip(result)
+        taken = edges_of(result, "write")[0]
+        require(trip < taken and taken < GUARD_GAPS[0][0], f"trip at {trip}, write taken at {taken}")
+        require(not [e for e in edges_of(result, "apply") if e > trip], "an apply after the trip")
+        read = result.reads[0]
+        require(read["value"][0] == 0x8 and read["value"][1] & FLAG_MASK == 0x600,
+                f"after the release {read['value']}")
+        causes = decided(result)
+        require({c for e, c in causes.items() if trip <= e < taken} == {"frozen"}, "acceptance before the release")
+        require(any(c == "accepted" for e, c in causes.items() if e > taken), "nothing accepted after the release")
+        commits = [c for c in edges_of(result, "commit") if c > taken]
+        require(commits, "no update after the release")
+        require(len(edges_of(result, "trip")) == 1, "a second trip")
+        require(result.final[-7] & 0xE01 == 0x600, f"final STATUS {result.final[-7]:08x}")
+        return f"trip at line {trip}, 0x1A taken at line {taken}, {len(commits)} updates after"
+
+    case.check = check
+    return case
+
+
 BUILDERS = (workload, gaps, loop_1024, loop_1025, core_reset, leak, leak_decay, saturation, errors,
-            freeze_sweep)
+            freeze_sweep, guard_first, guard_last, guard_low, guard_exact, guard_none, guard_edge_c, guard_edge_c1, guard_frozen,
+            guard_clear, guard_apply, guard_reset, guard_reset_idle, guard_held_c, guard_held_8, guard_held_a, guard_refused,
+            guard_release_held, guard_release_edge, guard_release_keep, guard_release_freeze,
+            guard_release_freeze_edge, guard_release_clear, guard_release_apply, guard_release_idle,
+            guard_release_traffic)
 
 
 def generate(target, only=None):
@@ -727,7 +1450,12 @@
             continue
         case = builder()
         sweep = isinstance(case, Sweep)
-        result = simulate_sweep(case) if sweep else simulate(case)
+        if sweep:
+            result = simulate_sweep(case)
+        elif case.writes is not None:
+            result = simulate_timed(case)
+        else:
+            result = simulate(case)
         note = case.check(result) if case.check else ""
         if sweep:
             write_sweep(case, result, target / case.name)
