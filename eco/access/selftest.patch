diff -ru a/model/feq_model.py b/model/feq_model.py
--- a/model/feq_model.py
+++ b/model/feq_model.py
@@ -591,6 +591,11 @@
         late = {c for n, c in causes.items() if 256 <= n < 600 - 256}
         check(f"loop {loop} after the wrap", late, {cause})
 
+    # with LATENCY 0 and BLOCK 1 an error decided at C + 1 is stale, which leaves C + 2 to a write
+    takes, causes = commit_neighbours(offer=20)
+    check("errors decided at X, C + 1 and C + 55 with LATENCY 0", causes, ["accepted", "stale", "accepted"])
+    check("write offered during an update at LATENCY 0 taken at C + 2", takes, [COMMIT_OFFSET + 2])
+
     # freeze offered at a decision edge, while an update runs, and between decisions
     takes, causes = freeze_takes(offer=0)
     check("freeze offered at the BLOCK-th decision X", (takes[0], causes[0]), (54, "accepted"))
@@ -630,6 +635,28 @@
     return takes, [causes.get(decision)]
 
 
+def commit_neighbours(offer):
+    """Edges, from the first decision X, at which a STEP write offered at X + offer is taken,
+    with the causes of errors decided at X, X + 54 and X + 108.  BLOCK 1 and LATENCY 0, so the
+    update started at X commits at C = X + 53 and the second error is decided at C + 1."""
+    core = Core()
+    core.write(ADDR_BLOCK, 1)
+    core.write(ADDR_LATENCY, 0)
+    core.settle()
+    zero = [[0] * LANES for _ in range(SLOTS)]
+    # captures 13 and 26 come 52 and 104 edges after capture 0, so these loops put the decisions 54 apart
+    loops = {0: 40, 13: 42, 26: 44}
+    equalizer = Equalizer(lambda g, n, y, e: (loops.get(n, 0), [0] * LANES))
+    decision = 40 + 2
+    core.offer(decision + offer, ADDR_STEP, 0x305)
+    for k in range(300):
+        core.edge(adc_valid=k < 120, adc=zero, error=equalizer.take(k))
+        equalizer.observe(k, core)
+    takes = [e[0] - decision for e in core.events if e[1] == "write"]
+    causes = {e[0] - decision: e[1] for e in core.events if len(e) == 5}
+    return takes, [causes.get(edge) for edge in (0, 54, 108)]
+
+
 def loop_causes(loop, captures):
     """Decision of every error at a constant loop, full rate, no updates."""
     core = Core()
