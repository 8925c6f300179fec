diff -ru a/rtl/iteration_control.sv b/rtl/iteration_control.sv
--- a/rtl/iteration_control.sv
+++ b/rtl/iteration_control.sv
@@ -26,7 +26,6 @@
   input  logic                   outer_interleaver_done,
 
   // CLOCK ENABLES AND METRIC MEMORY
-  output logic                   loader_clock_enable,
   output logic                   inner_clock_enable,
   output logic                   outer_clock_enable,
   output logic                   metric_select_outer,
@@ -205,8 +204,7 @@
     end
   end
 
-  assign busy                = (state != IDLE);
-  assign loader_clock_enable = inner_clock_enable | outer_clock_enable | load_enable;
+  assign busy = (state != IDLE);
 
   // ITERATION CYCLES
   // Cycles from one inner start to the next, the largest within the codeword.
diff -ru a/rtl/scppm_decoder.sv b/rtl/scppm_decoder.sv
--- a/rtl/scppm_decoder.sv
+++ b/rtl/scppm_decoder.sv
@@ -54,7 +54,6 @@
   );
 
   // CLOCK GATES
-  logic loader_clock_enable;
   logic inner_clock_enable;
   logic outer_clock_enable;
   logic loader_active;
@@ -64,10 +63,13 @@
 
   // Every gated clock also runs during reset, because the synchronized reset
   // can power up low without a falling edge, and a simulator then applies an
-  // asynchronous reset only at a clock edge.
+  // asynchronous reset only at a clock edge. The loader's clock runs only for
+  // the work that its active output names and in any cycle with s_valid high:
+  // the halves and load_enable do not hold it open (specification, section
+  // Clock gates).
   clock_gate u_loader_gate (
     .clk        (clk_dec),
-    .enable     (loader_clock_enable | loader_active | s_valid | ~rst_n),
+    .enable     (loader_active | s_valid | ~rst_n),
     .test_enable(scan_en),
     .gated_clk  (clk_loader)
   );
@@ -390,7 +392,6 @@
     .outer_start            (outer_start),
     .outer_decoder_done     (outer_decoder_done),
     .outer_interleaver_done (outer_interleaver_done),
-    .loader_clock_enable    (loader_clock_enable),
     .inner_clock_enable     (inner_clock_enable),
     .outer_clock_enable     (outer_clock_enable),
     .metric_select_outer    (metric_select_outer),
