diff --git a/rtl/miyako_uoc.sv b/rtl/miyako_uoc.sv
index 95ccbf5..fe7b844 100644
--- a/rtl/miyako_uoc.sv
+++ b/rtl/miyako_uoc.sv
@@ -106,6 +106,7 @@ module miyako_uoc #(
   // ==========================================================================
 
   logic             apb_enable;
+  logic             apb_merge_off;
   logic             apb_flush_req;
   logic             apb_snap_req;
   logic             apb_flush_ack;
@@ -113,6 +114,7 @@ module miyako_uoc #(
   logic             apb_busy;
   logic             apb_bist_active;
   logic             core_enable;
+  logic             core_merge_off;
   logic             core_flush_req;
   logic             core_snap_req;
   logic             core_flush_ack;
@@ -137,6 +139,12 @@ module miyako_uoc #(
     .q   (core_enable)
   );
 
+  uoc_sync u_merge_off_sync (
+    .clk (clk),
+    .d   (apb_merge_off),
+    .q   (core_merge_off)
+  );
+
   uoc_sync u_flush_req_sync (
     .clk (clk),
     .d   (apb_flush_req),
@@ -213,6 +221,7 @@ module miyako_uoc #(
     .pready      (apb_pready),
     .pslverr     (apb_pslverr),
     .enable      (apb_enable),
+    .merge_off   (apb_merge_off),
     .flush_req   (apb_flush_req),
     .flush_ack   (apb_flush_ack),
     .snap_req    (apb_snap_req),
@@ -303,6 +312,7 @@ module miyako_uoc #(
     .uop_offset    (uop_offset),
     .uop_eoi       (uop_eoi),
     .cfg_enable    (core_enable),
+    .cfg_merge_off (core_merge_off),
     .flush_req     (core_flush_req),
     .flush_ack     (core_flush_ack),
     .snap_req      (core_snap_req),
diff --git a/rtl/uoc_apb_regs.sv b/rtl/uoc_apb_regs.sv
index 5fd01f0..01bbd38 100644
--- a/rtl/uoc_apb_regs.sv
+++ b/rtl/uoc_apb_regs.sv
@@ -21,6 +21,7 @@ module uoc_apb_regs (
 
   // Core domain, control
   output logic        enable,
+  output logic        merge_off,
   output logic        flush_req,
   input  logic        flush_ack,
   output logic        snap_req,
@@ -50,7 +51,7 @@ module uoc_apb_regs (
   localparam logic [11:0] ADDR_FILL_COUNT  = 12'h018;
   localparam logic [11:0] ADDR_MERGE_COUNT = 12'h01C;
 
-  localparam logic [31:0] VERSION          = 32'h0000_0100;
+  localparam logic [31:0] VERSION          = 32'h0000_0101;
 
   logic        access;
   logic        complete;
@@ -124,9 +125,11 @@ module uoc_apb_regs (
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      enable <= 1'b1;
+      enable    <= 1'b1;
+      merge_off <= 1'b0;
     end else if (complete & pwrite & (paddr == ADDR_CTRL)) begin
-      enable <= pwdata[0];
+      enable    <= pwdata[0];
+      merge_off <= pwdata[1];
     end
   end
 
@@ -160,7 +163,7 @@ module uoc_apb_regs (
   always_comb begin
     case (paddr)
       ADDR_VERSION     : prdata = VERSION;
-      ADDR_CTRL        : prdata = {31'd0, enable};
+      ADDR_CTRL        : prdata = {30'd0, merge_off, enable};
       ADDR_STATUS      : prdata = {30'd0, bist_active, busy};
       ADDR_HIT_COUNT   : prdata = hit_count;
       ADDR_MISS_COUNT  : prdata = miss_count;
diff --git a/rtl/uoc_compaction.sv b/rtl/uoc_compaction.sv
index 7574719..ae626e0 100644
--- a/rtl/uoc_compaction.sv
+++ b/rtl/uoc_compaction.sv
@@ -8,6 +8,9 @@ module uoc_compaction #(
   input  logic                 clk,
   input  logic                 rst,
 
+  // compaction off
+  input  logic                 cfg_merge_off,
+
   // head line, F1
   input  logic                 grant,
   input  logic [1:0]           head_entry,
@@ -242,15 +245,18 @@ module uoc_compaction #(
   assign head_room = 4'd8 - head_count;
   assign pair_fits = (5'(f2_count) + 5'(head_count)) <= 5'd8;
 
+  // Compaction off clears the merge candidates as F2 loads, so that it adds
+  // nothing to the decision loop. A waiting line keeps the candidates it was
+  // loaded with.
   always_comb begin
     for (int w = 0; w < WAYS; w++) begin
       if (row_place && pick_way == 3'(w)) begin
         next_used[w]  = place_used;
-        next_fits[w]  = ~merge_any & pair_fits;
+        next_fits[w]  = ~merge_any & pair_fits & ~cfg_merge_off;
         next_empty[w] = 1'b0;
       end else if (!hold) begin
         next_used[w]  = row_used[w];
-        next_fits[w]  = row_valid0[w] & ~row_valid1[w] & (row_used[w] <= head_room);
+        next_fits[w]  = row_valid0[w] & ~row_valid1[w] & (row_used[w] <= head_room) & ~cfg_merge_off;
         next_empty[w] = ~row_valid0[w] & ~row_valid1[w];
       end else begin
         next_used[w]  = f2_used[w];
diff --git a/rtl/uoc_core.sv b/rtl/uoc_core.sv
index 2fb6b81..6048c57 100644
--- a/rtl/uoc_core.sv
+++ b/rtl/uoc_core.sv
@@ -34,6 +34,7 @@ module uoc_core #(
 
   // control and status
   input  logic                    cfg_enable,
+  input  logic                    cfg_merge_off,
   input  logic                    flush_req,
   output logic                    flush_ack,
   input  logic                    snap_req,
@@ -310,6 +311,7 @@ module uoc_core #(
   ) u_compaction (
     .clk           (clk),
     .rst           (rst_compaction),
+    .cfg_merge_off (cfg_merge_off),
     .grant         (grant),
     .head_entry    (head_entry),
     .head_set      (head_window[11:6]),
