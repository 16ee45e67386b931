diff -ru a/rtl/feq_coef_store.sv b/rtl/feq_coef_store.sv
--- a/rtl/feq_coef_store.sv
+++ b/rtl/feq_coef_store.sv
@@ -248,8 +248,9 @@
       event_coefficient_saturated <= 1'b0;
     end else begin
       coef_commit <= closing;
+      // a LATENCY of 0 counts as 1, so that an error decided at the edge after a commit never starts an update
       if (closing) begin
-        window <= latency;
+        window <= (latency == 12'd0) ? 12'd1 : latency;
       end else if (window != 12'd0) begin
         window <= window - 12'd1;
       end
diff -ru a/rtl/feq_regbank.sv b/rtl/feq_regbank.sv
--- a/rtl/feq_regbank.sv
+++ b/rtl/feq_regbank.sv
@@ -69,6 +69,9 @@
                        | !core_ready;
 
   // response and handshake
+  // The request's fields, request_write_q and request_index_q, are outside the reset: only an
+  // accepted address phase loads them, so they hold while the core end may still sample them
+  // after a fabric reset has cleared the request (as request_write_data_q does).
   // stall_q works in reset: it records an address phase selected in reset and holds its data
   // phase for one more edge, which carries a phase of the reset's last two edges to the release.
   // stall 1 with hresp 0 and no access waiting marks that state, which becomes the two-cycle
@@ -88,8 +91,6 @@
       waiting_q <= 1'b0;
       write_capture_q <= 1'b0;
       request_q <= 1'b0;
-      request_write_q <= 1'b0;
-      request_index_q <= '0;
     end else begin
       hrdata_q <= '0;
       write_capture_q <= 1'b0;
