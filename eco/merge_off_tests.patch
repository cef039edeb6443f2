--- a/tests/capture/capture_tb.sv
+++ b/tests/capture/capture_tb.sv
@@ -306,7 +306,7 @@
   logic [FLOPS-1:0] state;
 
 `ifdef CAPTURE_TOP
-  localparam int SYNCS = 8;
+  localparam int SYNCS = 9;
 
   logic [SYNCS-1:0] sync_sampled;
   logic [SYNCS-1:0] sync_q;
@@ -315,7 +315,7 @@
   // after the load they hold what their inputs gave at the last two shift
   // edges.
   function automatic logic [SYNCS-1:0] sync_inputs();
-    return {dut.u_enable_sync.d, dut.u_flush_req_sync.d, dut.u_snap_req_sync.d, dut.u_bist_run_sync.d,
+    return {dut.u_merge_off_sync.d, dut.u_enable_sync.d, dut.u_flush_req_sync.d, dut.u_snap_req_sync.d, dut.u_bist_run_sync.d,
             dut.u_flush_ack_sync.d, dut.u_snap_ack_sync.d, dut.u_busy_sync.d, dut.u_bist_active_sync.d};
   endfunction
 
@@ -326,9 +326,9 @@
     load_registers(states[3*pattern + 1]);
     #1.0;
     sync_sampled = sync_inputs();
-    {dut.u_enable_sync.q, dut.u_flush_req_sync.q, dut.u_snap_req_sync.q, dut.u_bist_run_sync.q,
+    {dut.u_merge_off_sync.q, dut.u_enable_sync.q, dut.u_flush_req_sync.q, dut.u_snap_req_sync.q, dut.u_bist_run_sync.q,
      dut.u_flush_ack_sync.q, dut.u_snap_ack_sync.q, dut.u_busy_sync.q, dut.u_bist_active_sync.q} = sync_q;
-    {dut.u_enable_sync.sampled, dut.u_flush_req_sync.sampled, dut.u_snap_req_sync.sampled,
+    {dut.u_merge_off_sync.sampled, dut.u_enable_sync.sampled, dut.u_flush_req_sync.sampled, dut.u_snap_req_sync.sampled,
      dut.u_bist_run_sync.sampled, dut.u_flush_ack_sync.sampled, dut.u_snap_ack_sync.sampled,
      dut.u_busy_sync.sampled, dut.u_bist_active_sync.sampled} = sync_sampled;
 
