--- a/rtl/reset_synchronizer.sv
+++ b/rtl/reset_synchronizer.sv
@@ -19,7 +19,17 @@
     end
   end
 
-  // scan shift must never reset a flop, so test mode takes the pin directly
-  assign rst_n = test_mode ? async_rst_n : stage2;
+  // TEST BYPASS
+  // Scan shift must never reset a flop, so test mode takes the pin directly. The
+  // mux is a kit cell under dont_touch, so that synthesis cannot merge it with the
+  // logic around it: merged, it gave the pin a path past the flops in functional
+  // mode too.
+  (* dont_touch = "true" *)
+  sky130_fd_sc_hd__mux2_2 u_bypass (
+    .A0 (stage2),
+    .A1 (async_rst_n),
+    .S  (test_mode),
+    .X  (rst_n)
+  );
 
 endmodule
