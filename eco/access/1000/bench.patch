diff -ru a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -100,7 +100,8 @@
                          after each read back; ``BLOCK`` 0 with one update for each
                          accepted error; ``BLOCK`` written below the accepted count
                          while frozen, with no update until the next acceptance and
-                         whole blocks of the new length after it; the freeze sweep
+                         whole blocks of the new length after it; a ``STATUS`` read
+                         during updates at ``LATENCY`` 0 (below); the freeze sweep
                          of the ``freeze_sweep`` case (below); the guard cases of
                          release 1.1 (below)
 =======================  ==============================================================
