diff -ru a/model/feq_model.py b/model/feq_model.py
--- a/model/feq_model.py
+++ b/model/feq_model.py
@@ -32,6 +32,7 @@
 # the store's sequence, in edges after the update start
 SEQUENCE_FIRST = TAPS + 2
 COMMIT_OFFSET = TAPS + 50
+# the stale window after a commit at edge C ends at C + LATENCY, a LATENCY of 0 counting as 1
 
 ADDR_CTRL = 0x00
 ADDR_STEP = 0x04
@@ -428,7 +429,7 @@
                 self.commit = True
                 self.acc = [0] * self.coefs
                 self.accepted_count = 0
-                self.stale_window = (self.apply_start, k + self.latency)
+                self.stale_window = (self.apply_start, k + max(self.latency, 1))
                 self.apply_start = None
                 self.events.append((k, "apply commit"))
 
@@ -494,7 +495,7 @@
         self.accepted_count = min(COUNT_MAX, self.accepted_count + 1)
         if self.accepted_count >= max(self.block, 1) and not self.busy():
             self.update_start = k
-            self.stale_window = (k, k + COMMIT_OFFSET + self.latency)
+            self.stale_window = (k, k + COMMIT_OFFSET + max(self.latency, 1))
             self.events.append((k, "update"))
 
     def tripping(self, k):
