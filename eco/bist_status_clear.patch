# ==========================================================================
# bist_status_clear.patch : TAP mend that the top takes as an ECO
# ==========================================================================

diff --git a/rtl/uoc_tap.sv b/rtl/uoc_tap.sv
--- a/rtl/uoc_tap.sv
+++ b/rtl/uoc_tap.sv
@@ -49,6 +49,7 @@ module uoc_tap #(
   logic [3:0]      instruction;
   logic [31:0]     data_shift;
   logic [WAYS-1:0] done_late;
+  logic [WAYS-1:0] fail_late;
   logic [7:0]      status_done;
   logic [7:0]      status_fail;
   logic            select_idcode;
@@ -122,13 +123,18 @@ module uoc_tap #(
   // Data registers
   // ==========================================================================
 
-  // Done is delayed one more cycle than fail, so that a way whose fail rises
-  // no later than its done never shows done without its fail.
+  // Done and fail come through synchronizers of their own, which can resolve
+  // a cycle apart in either order. Done is shown one cycle after it rises and
+  // drops as soon as it falls, while fail is held one cycle after it falls,
+  // so that no way shows done without its fail, whether the run ends or
+  // rst_n or RUN clears both.
   always_ff @(posedge tck or negedge trst_n) begin
     if (!trst_n) begin
       done_late <= '0;
+      fail_late <= '0;
     end else begin
       done_late <= bist_done;
+      fail_late <= bist_fail;
     end
   end
 
@@ -137,8 +143,8 @@ module uoc_tap #(
   always_comb begin
     status_done             = '0;
     status_fail             = '0;
-    status_done[WAYS-1:0]   = done_late;
-    status_fail[WAYS-1:0]   = bist_fail;
+    status_done[WAYS-1:0]   = done_late & bist_done;
+    status_fail[WAYS-1:0]   = fail_late | bist_fail;
   end
 
   // One shift register serves every data register from bit 0 upwards
