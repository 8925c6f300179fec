--- a/rtl/ahb_memtest_crossing.sv
+++ b/rtl/ahb_memtest_crossing.sv
@@ -4,7 +4,6 @@
   // HCLK HALF
   input  logic       HCLK,
   input  logic       HRESETn,
-  input  logic       hclk_cross_rst_n,   // HRESETn or the clk_dec reset
   input  logic       start,              // a write of 1 to START
   input  logic [9:0] start_mask,
   output logic       taken,              // that write sets the request in this cycle
@@ -28,6 +27,10 @@
   logic [9:0] mask_hold;
 
   // HCLK HALF
+  // Every register of this half is reset by HRESETn alone. The clk_dec reset
+  // reaches it only through the acknowledge, which it clears, so no decision
+  // here samples a register that the other reset clears asynchronously.
+
   // The acknowledge synchronizer resets to 1, so that no request is set before
   // it has seen the acknowledge. A test that HRESETn alone left running still
   // holds the acknowledge, and a request set then would be dropped unserved.
@@ -35,22 +38,23 @@
     .RESET_VALUE (1'b1)
   ) u_acknowledge_sync (
     .clk   (HCLK),
-    .rst_n (hclk_cross_rst_n),
+    .rst_n (HRESETn),
     .d     (acknowledge),
     .q     (acknowledge_sync)
   );
 
   // A START sets the request when the half can take it. One that meets the
-  // acknowledge, or the half in reset, where the acknowledge synchronizer
-  // reads 1, waits in the register file and is handed over once the
-  // synchronized acknowledge is low. Only a START that meets another one
+  // acknowledge, or the first edges after HRESETn, where the acknowledge
+  // synchronizer reads 1, waits in the register file and is handed over once
+  // the synchronized acknowledge is low. Only a START that meets another one
   // pending is ignored, which PENDING shows.
   assign taken     = start & ~request & ~waiting & ~acknowledge_sync;
   assign queued    = start & ~request & ~waiting & acknowledge_sync;
   assign hand_over = waiting & ~request & ~acknowledge_sync;
 
-  always_ff @(posedge HCLK or negedge hclk_cross_rst_n) begin
-    if (!hclk_cross_rst_n) begin
+  // A request is kept through the clk_dec domain's reset and served after it.
+  always_ff @(posedge HCLK or negedge HRESETn) begin
+    if (!HRESETn) begin
       request    <= 1'b0;
       mask_valid <= 1'b0;
     end else if (taken || hand_over) begin
@@ -61,8 +65,6 @@
     end
   end
 
-  // The waiting bit is cleared by HRESETn alone, so that it keeps a START
-  // through the clk_dec domain's reset.
   always_ff @(posedge HCLK or negedge HRESETn) begin
     if (!HRESETn) begin
       waiting <= 1'b0;
@@ -73,7 +75,7 @@
     end
   end
 
-  // The held mask has no reset. A reset that clears the request leaves
+  // The held mask has no reset. HRESETn, which clears the request, leaves
   // request_seen high for two more clk_dec edges, in which the test may still
   // take the mask, so the mask must not change then.
   always_ff @(posedge HCLK) begin
--- a/rtl/ahb_registers.sv
+++ b/rtl/ahb_registers.sv
@@ -58,8 +58,8 @@
   localparam logic [9:0] ADDR_MEMTEST_FAILURE  = 10'd12;
 
   // RESET OF THE HCLK ENDS
-  // The HCLK ends of the crossings clear at once on either reset and release
-  // two HCLK edges after both have ended.
+  // The HCLK ends of the configuration and status crossings clear at once on
+  // either reset and release two HCLK edges after both have ended.
   logic hclk_cross_rst_n;
   logic dec_in_reset;
 
@@ -217,7 +217,6 @@
   ahb_memtest_crossing u_memtest_crossing (
     .HCLK             (HCLK),
     .HRESETn          (HRESETn),
-    .hclk_cross_rst_n (hclk_cross_rst_n),
     .start            (memtest_start),
     .start_mask       (HWDATA[17:8]),
     .taken            (memtest_taken),
