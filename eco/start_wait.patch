diff -ru a/rtl/ahb_memtest_crossing.sv b/rtl/ahb_memtest_crossing.sv
--- a/rtl/ahb_memtest_crossing.sv	2026-12-24 21:26:39.958828338 +0000
+++ b/rtl/ahb_memtest_crossing.sv	2026-12-24 21:43:33.354572319 +0000
@@ -1,11 +1,14 @@
-// Memory test request from HCLK to clk_dec, with the bank mask held while it waits.
+// Memory test request from HCLK to clk_dec, with the bank mask held while it waits,
+// and a waiting bit for a START that the crossing cannot take yet.
 module ahb_memtest_crossing (
   // HCLK HALF
   input  logic       HCLK,
+  input  logic       HRESETn,
   input  logic       hclk_cross_rst_n,   // HRESETn or the clk_dec reset
   input  logic       start,              // a write of 1 to START
   input  logic [9:0] start_mask,
-  output logic       taken,              // that write is accepted in this cycle
+  output logic       taken,              // that write sets the request in this cycle
+  output logic       queued,             // that write waits in the register file
   output logic       pending,
   output logic [9:0] mask_field,         // MASK as read, zero after a reset
   output logic [9:0] mask,
@@ -18,14 +21,16 @@
 );
 
   logic       request;
+  logic       waiting;
   logic       acknowledge_sync;
+  logic       hand_over;
   logic       mask_valid;
   logic [9:0] mask_hold;
 
   // HCLK HALF
-  // The acknowledge synchronizer resets to 1, so that no START is taken before
+  // The acknowledge synchronizer resets to 1, so that no request is set before
   // it has seen the acknowledge. A test that HRESETn alone left running still
-  // holds the acknowledge, and a request taken then would be dropped unserved.
+  // holds the acknowledge, and a request set then would be dropped unserved.
   synchronizer #(
     .RESET_VALUE (1'b1)
   ) u_acknowledge_sync (
@@ -35,13 +40,20 @@
     .q     (acknowledge_sync)
   );
 
-  assign taken = start & ~request & ~acknowledge_sync;
+  // A START sets the request when the half can take it. One that meets the
+  // acknowledge, or the half in reset, where the acknowledge synchronizer
+  // reads 1, waits in the register file and is handed over once the
+  // synchronized acknowledge is low. Only a START that meets another one
+  // pending is ignored, which PENDING shows.
+  assign taken     = start & ~request & ~waiting & ~acknowledge_sync;
+  assign queued    = start & ~request & ~waiting & acknowledge_sync;
+  assign hand_over = waiting & ~request & ~acknowledge_sync;
 
   always_ff @(posedge HCLK or negedge hclk_cross_rst_n) begin
     if (!hclk_cross_rst_n) begin
       request    <= 1'b0;
       mask_valid <= 1'b0;
-    end else if (taken) begin
+    end else if (taken || hand_over) begin
       request    <= 1'b1;
       mask_valid <= 1'b1;
     end else if (acknowledge_sync) begin
@@ -49,17 +61,29 @@
     end
   end
 
+  // The waiting bit is cleared by HRESETn alone, so that it keeps a START
+  // through the clk_dec domain's reset.
+  always_ff @(posedge HCLK or negedge HRESETn) begin
+    if (!HRESETn) begin
+      waiting <= 1'b0;
+    end else if (queued) begin
+      waiting <= 1'b1;
+    end else if (hand_over) begin
+      waiting <= 1'b0;
+    end
+  end
+
   // The held mask has no reset. A reset that clears the request leaves
   // request_seen high for two more clk_dec edges, in which the test may still
   // take the mask, so the mask must not change then.
   always_ff @(posedge HCLK) begin
-    if (taken) begin
+    if (taken || queued) begin
       mask_hold <= start_mask;
     end
   end
 
-  assign pending    = request;
-  assign mask_field = mask_valid ? mask_hold : 10'd0;
+  assign pending    = request | waiting;
+  assign mask_field = (mask_valid | waiting) ? mask_hold : 10'd0;
   assign mask       = mask_hold;
 
   // CLK_DEC HALF
diff -ru a/rtl/ahb_registers.sv b/rtl/ahb_registers.sv
--- a/rtl/ahb_registers.sv	2026-12-24 21:26:39.958877870 +0000
+++ b/rtl/ahb_registers.sv	2026-12-24 21:43:33.355331803 +0000
@@ -170,6 +170,7 @@
   logic [29:0] memtest_status_copy;
   logic [31:0] memtest_failure_copy;
   logic        memtest_taken;
+  logic        memtest_queued;
   logic        memtest_pending;
   logic [9:0]  memtest_mask_field;
   logic [9:0]  memtest_mask_next;
@@ -215,10 +216,12 @@
 
   ahb_memtest_crossing u_memtest_crossing (
     .HCLK             (HCLK),
+    .HRESETn          (HRESETn),
     .hclk_cross_rst_n (hclk_cross_rst_n),
     .start            (memtest_start),
     .start_mask       (HWDATA[17:8]),
     .taken            (memtest_taken),
+    .queued           (memtest_queued),
     .pending          (memtest_pending),
     .mask_field       (memtest_mask_field),
     .mask             (memtest_mask),
@@ -229,8 +232,8 @@
   );
 
   // values at the next edge, for a read right after a START
-  assign memtest_mask_next    = memtest_taken ? HWDATA[17:8] : memtest_mask_field;
-  assign memtest_pending_next = memtest_pending | memtest_taken;
+  assign memtest_mask_next    = (memtest_taken | memtest_queued) ? HWDATA[17:8] : memtest_mask_field;
+  assign memtest_pending_next = memtest_pending | memtest_taken | memtest_queued;
 
   // READ DATA
   // HRDATA is loaded at the end of the address phase from the values that the
