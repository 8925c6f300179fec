diff -ru a/tb/scppm_decoder_tb.sv b/tb/scppm_decoder_tb.sv
--- a/tb/scppm_decoder_tb.sv	2026-12-25 10:58:00.364078081 +0000
+++ b/tb/scppm_decoder_tb.sv	2026-12-25 10:58:00.540026289 +0000
@@ -2682,8 +2682,8 @@
     // the waiting START may claim the memories again before this returns, so only the end is checked
     memtest_finish(1'b0, 1'b0, "both resets: clean test after them");
     $display("HRESETn rose %0d clk_dec edges before the test's end", end_edge - edges_before(hreset_release_time));
-    expect_claim(later(hclk_edge_after(hreset_release_time, 5), hclk_edge_after(edge_time(end_edge), 3)),
-                 later(hclk_edge_after(hreset_release_time, 5), hclk_edge_after(edge_time(end_edge), 4)), end_edge + 1,
+    expect_claim(later(hclk_edge_after(hreset_release_time, 3), hclk_edge_after(edge_time(end_edge), 3)),
+                 later(hclk_edge_after(hreset_release_time, 3), hclk_edge_after(edge_time(end_edge), 4)), end_edge + 1,
                  "START in the second cycle after HRESETn at the end of a test");
     wait_until(edge_time(take_edge) + 5 * HCLK_PERIOD);
     memtest_poll(MEMTEST_CLEAN_STATUS, MEMTEST_CLEAN_FAILURE, 10'h0F0, -1, "test of the START after HRESETn at the end of a test");
@@ -2715,8 +2715,8 @@
     read_all_registers("registers after both resets in a claim", 1'b0);
 
     // HRESETN ALONE, BLOCK IDLE
-    // STARTs in the first four cycles after it: the first waits and is handed over at the fifth HCLK
-    // edge, which ends the fourth's data phase, and the other three are ignored
+    // STARTs in the first four cycles after it: the first waits and is handed over at the third HCLK
+    // edge, which ends the second's data phase, and the other three are ignored
     wait_ready_idle("HRESETn: block idle");
     hreset_pulse(HRESET_MIN_NS, 0);
     ahb_clear("STARTs in the first four cycles after HRESETn");
@@ -2733,7 +2733,7 @@
       fail($sformatf("STARTs in the first four cycles after HRESETn: MEMTEST_STATUS %08h and MEMTEST_CONTROL %08h, expected PENDING and the first's MASK %03h",
                      op_rdata[4], op_rdata[5], mask));
     end
-    write_cycle = memtest_write_cycles[memtest_write_cycles.size() - 1];
+    write_cycle = memtest_write_cycles[memtest_write_cycles.size() - 3];
     while (ready_fall_edge <= write_cycle && cycle < write_cycle + 8) begin
       @(negedge clk_dec);
     end
@@ -2745,7 +2745,8 @@
     memtest_quiet = 1'b1;
 
     // DEC_RST_N ALONE
-    // at a random point of that test: no restart, and the status, record, request and MASK clear
+    // at a random point of that test: no restart, the status, record and request clear, and MASK
+    // keeps its value
     wait_until(edge_time(take_edge) + (COPY_LAG_HCLK + 1) * HCLK_PERIOD);
     memtest_expect(MEMTEST_RUNNING, '0, mask, "dec_rst_n: status of the test before the reset");
     point = take_edge + 400 + xorshift(scenario_state) % (MEMTEST_HELD_CYCLES - 500);
@@ -2753,14 +2754,15 @@
     wait_until_edge(point);
     dec_reset_pulse(DEC_RESET_MIN_NS, 1'b1);
     memtest_quiet = 1'b0;
-    memtest_expect('0, '0, '0, "memory test registers right after dec_rst_n");
+    memtest_expect('0, '0, mask, "memory test registers right after dec_rst_n");
     expect_ready_steady(1000, "after dec_rst_n in a test");
     for (int i = 0; i < 8; i++) begin
-      memtest_expect('0, '0, '0, "memory test registers after dec_rst_n in a test");
+      memtest_expect('0, '0, mask, "memory test registers after dec_rst_n in a test");
       wait_hclk(4);
     end
 
-    // in a claim that waits behind a codeword: the claim is dropped with the codeword
+    // in a claim that waits behind a codeword: the codeword is lost, and the request, which the HCLK
+    // half keeps, is served once the clk_dec domain leaves reset
     program_config(case_config(x));
     tag = send_codeword(x);
     wait_input_done(tag, 20000);
@@ -2769,7 +2771,13 @@
     memtest_expect(MEMTEST_PENDING, '0, 10'h0F0, "dec_rst_n: status with a START behind a codeword");
     wait_cycles(500);
     dec_reset_pulse(DEC_RESET_MIN_NS, 1'b0);
-    memtest_expect_cleared("dec_rst_n during a claim");
+    expect_claim_after_reset(memtest_write_times[memtest_write_times.size() - 1], "dec_rst_n during a claim");
+    wait_until(edge_time(take_edge) + 5 * HCLK_PERIOD);
+    memtest_poll(MEMTEST_CLEAN_STATUS, MEMTEST_CLEAN_FAILURE, 10'h0F0, -1, "test of the START kept through dec_rst_n");
+    memtest_finish(1'b1, 1'b0, "test of the START kept through dec_rst_n");
+    expect_ready_steady(1000, "after the test of the START kept through dec_rst_n");
+    wait_settled();
+    memtest_expect(MEMTEST_DONE, '0, 10'h0F0, "result of the START kept through dec_rst_n");
 
     // at a random point of a test, then a START and a codeword each in the first cycle that can take them
     wait_ready_idle("dec_rst_n: before the second test");
@@ -3014,10 +3022,10 @@
                      context_name, memtest_status_read, memtest_failure_read, port_bit, entry.failure));
     end
 
-    // abort
+    // abort, with MASK kept
     dec_reset_pulse(DEC_RESET_MIN_NS, 1'b1);
     memtest_quiet = 1'b0;
-    memtest_expect('0, '0, '0, {context_name, ": memory test registers after dec_rst_n"});
+    memtest_expect('0, '0, entry.mask, {context_name, ": memory test registers after dec_rst_n"});
   endtask
 
   task automatic test_memtest_faults();
@@ -3338,15 +3346,16 @@
   endfunction
 
   // Copied fields read 0 at every read of the stream from one time to another, PENDING is 0 before
-  // the START from the first time on, and RUNNING comes no earlier than the take when it is known.
+  // the START from the first time on, or from pending_until where an earlier START keeps it at 1,
+  // and RUNNING comes no earlier than the take when it is known.
   task automatic check_stream_copies(input realtime quiet_from, input realtime quiet_until, input bit take_known,
-                                     input string context_name);
+                                     input string context_name, input realtime pending_until = 0);
     foreach (stream_before[i]) begin
-      if (before_edge(i) > quiet_from && stream_before[i][3]) begin
+      if (before_edge(i) > later(quiet_from, pending_until) && stream_before[i][3]) begin
         fail($sformatf("%s: PENDING reads 1 %0d HCLK cycles before the START (MEMTEST_STATUS %08h)", context_name,
                        stream_before.size() - i, stream_before[i]));
       end
-      if (before_edge(i) > quiet_from && before_edge(i) < quiet_until && stream_before[i] != '0) begin
+      if (before_edge(i) > quiet_from && before_edge(i) < quiet_until && (stream_before[i] & ~MEMTEST_PENDING) != '0) begin
         fail($sformatf("%s: MEMTEST_STATUS %08h %0d HCLK cycles before the START, where it reads 0", context_name,
                        stream_before[i], stream_before.size() - i));
       end
@@ -3356,7 +3365,7 @@
         fail($sformatf("%s: MEMTEST_STATUS %08h %0d HCLK cycles after the START, where its copied fields read 0", context_name,
                        stream_after[i], i));
       end
-      if (take_known && stream_after[i][0] && after_edge(i) <= edge_time(take_edge)) begin
+      if (take_known && stream_after[i][0] && after_edge(i) > quiet_from && after_edge(i) <= edge_time(take_edge)) begin
         fail($sformatf("%s: RUNNING reads 1 %0d HCLK cycles after the START, before the take at clk_dec edge %0d", context_name,
                        i, take_edge));
       end
@@ -3470,18 +3479,199 @@
     memtest_expect(start_status(mask), start_failure(mask), mask, {context_name, ": result"});
   endtask
 
-  // A cleared START: PENDING and MASK read 0 from the reset on, and no test runs.
-  task automatic expect_start_cleared(input realtime fall, input string context_name);
+  // No START served: the first one's test was aborted after the HCLK half had seen it taken, and
+  // the later one met its request. PENDING reads 1 up to the edge at which that request falls and
+  // 0 after it, MASK keeps the first START's value, and no test runs after the reset.
+  task automatic expect_none_served(input realtime cleared_at, input bit [9:0] mask, input string context_name);
     foreach (stream_after[i]) begin
-      if (after_edge(i) > fall + HCLK_PERIOD && stream_after[i] != '0) begin
-        fail($sformatf("%s: MEMTEST_STATUS %08h %0d HCLK cycles after the START, after dec_rst_n cleared it", context_name,
-                       stream_after[i], i));
+      if (after_edge(i) > cleared_at + HCLK_PERIOD / 2.0 && stream_after[i] != '0) begin
+        fail($sformatf("%s: MEMTEST_STATUS %08h %0d HCLK cycles after the START, after the request fell at %0t", context_name,
+                       stream_after[i], i, cleared_at));
+      end
+      if (after_edge(i) < cleared_at + HCLK_PERIOD / 2.0 && !stream_after[i][3]) begin
+        fail($sformatf("%s: PENDING reads 0 %0d HCLK cycles after the START, before the request fell at %0t", context_name,
+                       i, cleared_at));
+      end
+    end
+    if (stream_control !== {14'd0, mask, 8'd0}) begin
+      fail($sformatf("%s: MEMTEST_CONTROL %08h with no START served, expected the first START's MASK %03h", context_name,
+                     stream_control, mask));
+    end
+    expect_ready_steady(500, context_name);
+    wait_settled();
+    memtest_expect('0, '0, mask, {context_name, ": no test after the reset"});
+  endtask
+
+  // Every clk_dec edge at which s_ready fell, so that a take before a reset can be found after it
+  int ready_falls [$];
+
+  initial begin : ready_fall_log
+    bit was_ready;
+    was_ready = 1'b0;
+    wait (clocks_running);
+    forever begin
+      @(negedge clk_dec);
+      #(clk_period / 4.0);
+      if (was_ready && s_ready !== 1'b1) begin
+        ready_falls.push_back(cycle);
+      end
+      was_ready = s_ready === 1'b1;
+    end
+  end
+
+  // The take of a START written at the given HCLK edge to an idle block, if it came before the given
+  // time: s_ready fell at the edge before it. Zero when there was none.
+  function automatic int take_before(input realtime written, input realtime at);
+    foreach (ready_falls[i]) begin
+      if (ready_falls[i] > edges_before(written) && edge_time(ready_falls[i] + 1) < at) begin
+        return ready_falls[i] + 1;
+      end
+    end
+    return 0;
+  endfunction
+
+  // WHICH START IS SERVED
+  // The HCLK half keeps its request through dec_rst_n alone. A START pending there when the pin falls
+  // is served after the reset, also when its test had taken the memories, unless the acknowledge
+  // synchronizer sampled that take before the fall: the request then falls at the third HCLK edge
+  // after the take and the test ends as an abort. The synchronizer follows the acknowledge as the
+  // reset clears it, so a START that meets it high waits and is handed over at the third HCLK edge
+  // after the fall at the earliest, and one that meets it low sets the request at its own edge.
+  localparam int SERVED_NONE  = 0;
+  localparam int SERVED_FIRST = 1;
+  localparam int SERVED_LATER = 2;
+  localparam int SERVED_BOTH  = 3;
+
+  int      served_start = SERVED_NONE;
+  realtime served_set_at = 0;        // the HCLK edge that sets the served START's request
+  realtime request_cleared_at = 0;   // the HCLK edge at which the first START's request falls, 0 if it stays
+
+  // first_at is the first START's edge (0 for none) and taken its take edge before the fall (0 for
+  // none); running says that a test held the acknowledge when the pin fell.
+  function automatic void reset_outcome(input realtime fall, input realtime first_at, input int taken, input bit running,
+                                        input realtime written);
+    realtime acknowledge_low_after;
+    bit      acknowledge_seen;
+
+    acknowledge_seen = running || (taken > 0 && fall > hclk_edge_after(edge_time(taken), 1));
+    acknowledge_low_after = hclk_edge_after(fall, 2);
+    request_cleared_at = 0;
+    if (first_at > 0 && acknowledge_seen) begin
+      request_cleared_at = hclk_edge_after(edge_time(taken), 3);
+    end
+
+    if (first_at > 0 && request_cleared_at == 0) begin
+      // the first START's test takes the memories at E0+3 after the reset, and a later START that
+      // comes after the HCLK half has seen that take waits for that test
+      served_start = SERVED_FIRST;
+      served_set_at = first_at;
+      if (written > hclk_edge_after(edge_time(edges_before(dec_reset_release_time) + 7), 3) + HCLK_PERIOD / 2.0) begin
+        served_start = SERVED_BOTH;
+        request_cleared_at = hclk_edge_after(edge_time(edges_before(dec_reset_release_time) + 7), 3);
+      end
+    end else if (first_at > 0 && written < request_cleared_at + HCLK_PERIOD / 2.0) begin
+      served_start = SERVED_NONE;
+      served_set_at = 0;
+    end else begin
+      served_start = SERVED_LATER;
+      served_set_at = written;
+      if (acknowledge_seen && written < acknowledge_low_after + HCLK_PERIOD / 2.0) begin
+        served_set_at = hclk_edge_after(acknowledge_low_after, 1);
+      end
+    end
+  endfunction
+
+  // s_ready falls at E0+2. E0 is the second clk_dec edge after the clk_dec domain leaves reset when
+  // the request was set before that edge, since the request's synchronizer is held in reset until
+  // then, and otherwise the second or third after the edge that sets it.
+  task automatic expect_claim_after_reset(input realtime set_at, input string context_name);
+    int domain;
+    int start;
+    domain = edges_before(dec_reset_release_time) + 2;
+    if (edges_before(set_at) >= domain) begin
+      expect_claim(set_at, set_at, edges_before(set_at), context_name);
+      return;
+    end
+    start = cycle;
+    while (ready_now || ready_fall_edge <= domain) begin
+      @(negedge clk_dec);
+      if (cycle - start > 400) begin
+        fail($sformatf("%s: no claim of the memories (s_ready low) within 400 clk_dec cycles", context_name));
+      end
+    end
+    if (ready_fall_edge - 2 != domain + 2) begin
+      fail($sformatf("%s: E0 at the clk_dec edge %0d after the domain left reset, with the request set before it; expected the second",
+                     context_name, ready_fall_edge - 2 - domain));
+    end
+    take_edge = ready_fall_edge + 1;
+    memtest_quiet = 1'b1;
+    $display("%s: request set at %0t, before the clk_dec domain left reset; E0 at clk_dec edge %0d", context_name, set_at,
+             ready_fall_edge - 2);
+  endtask
+
+  // A START that waited for a test is handed over at the third or fourth HCLK edge after that test
+  // ends. Reads around the hand-over show the ended test's result with PENDING until the take.
+  task automatic serve_after_end(input bit [9:0] ended_mask, input bit [9:0] mask, input bit cut, input string context_name);
+    realtime watch_from;
+    int      ended;
+
+    ended = end_edge;
+    ahb_acquire();
+    @(negedge HCLK);
+    watch_from = $realtime + HCLK_PERIOD / 2.0;
+    ahb_clear({context_name, ": status around the hand-over"});
+    for (int i = 0; i < STREAM_READS; i++) begin
+      ahb_add_read(MEMTEST_STATUS_ADDR, 1'b0);
+    end
+    ahb_add_read(MEMTEST_CONTROL_ADDR, 1'b0);
+    ahb_run(1'b1);
+    ahb_release();
+    stream_edge = watch_from;
+    stream_after.delete();
+    for (int i = 0; i < STREAM_READS; i++) begin
+      stream_after.push_back(op_rdata[i]);
+    end
+    stream_control = op_rdata[STREAM_READS];
+    expect_claim(hclk_edge_after(edge_time(ended), 3), hclk_edge_after(edge_time(ended), 4), ended + 1, context_name);
+    foreach (stream_after[i]) begin
+      if (after_edge(i) <= edge_time(take_edge) && stream_after[i][1] &&
+          stream_after[i] != (start_status(ended_mask) | MEMTEST_PENDING)) begin
+        fail($sformatf("%s: MEMTEST_STATUS %08h before the take, the ended test's result is %08h with PENDING", context_name,
+                       stream_after[i], start_status(ended_mask)));
       end
     end
-    if (stream_control !== '0) begin
-      fail($sformatf("%s: MEMTEST_CONTROL %08h after dec_rst_n cleared the START, expected MASK 0", context_name, stream_control));
+    check_stream_pending(context_name);
+    if (stream_control !== {14'd0, mask, 8'd0}) begin
+      fail($sformatf("%s: MEMTEST_CONTROL %08h around the hand-over, expected MASK %03h", context_name, stream_control, mask));
+    end
+    if (cut) begin
+      served_then_cut(mask, context_name);
+    end else begin
+      finish_served(mask, context_name);
+    end
+  endtask
+
+  // CUT SHORT
+  // A served test runs until bank 1's first failing read is recorded and copied, or until it would
+  // be with bank 1 left out, and dec_rst_n then ends it. The HCLK half has seen that take long
+  // before, so the test does not run again, and MASK keeps its value.
+  task automatic served_then_cut(input bit [9:0] mask, input string context_name);
+    realtime copied_at;
+    realtime fall;
+    bit      tested;
+    tested = !mask[START_FAULT_BANK];
+    copied_at = edge_time(take_edge + start_fault_step.record_operation + MEMTEST_RECORD_DELAY) + (COPY_LAG_HCLK + 1) * HCLK_PERIOD;
+    wait_until(copied_at);
+    memtest_expect(tested ? start_fault_step.status : MEMTEST_RUNNING, tested ? start_fault_step.failure : 32'd0, mask,
+                   {context_name, ": status after bank 1's first failing read"});
+    fall = dec_fall_between($realtime + HCLK_PERIOD, $realtime + 3 * HCLK_PERIOD);
+    if (fall < 0) begin
+      fail($sformatf("%s: bench found no time for dec_rst_n", context_name));
     end
-    memtest_expect_cleared(context_name);
+    dec_reset_at(fall);
+    expect_ready_steady(500, {context_name, ": after dec_rst_n ended the test"});
+    wait_settled();
+    memtest_expect('0, '0, mask, {context_name, ": after dec_rst_n ended the test"});
   endtask
 
   // START STATES
@@ -3514,10 +3704,12 @@
 
   // DEC_RST_N ALONE
   // START written at the HCLK edge 'point' after the fall (0: the last edge before it), from the
-  // given state. The START that point 0 sets is cleared; every later one waits and is served.
+  // given state. The START that is served, the START pending in the crossing or the one written
+  // here, is served once with its own MASK after the reset; cut ends its test early.
   task automatic start_after_dec_reset(input int point, input int state, input int transfer_cycle, input bit offer,
-                                       input string context_name);
+                                       input bit cut, input string context_name);
     realtime   first_rise;
+    realtime   first_at;
     realtime   fall;
     realtime   written;
     int        leading;
@@ -3525,6 +3717,7 @@
     int        release_cycle;
     bit [9:0]  mask;
     bit [9:0]  first_mask;
+    bit [9:0]  served_mask;
 
     wait_ready_idle(context_name);
     wait_hclk(xorshift(scenario_state) % 32);
@@ -3571,19 +3764,45 @@
     $display("%s: dec_rst_n fell %0.1f ns after an HCLK edge, START at the HCLK edge %0d after the fall", context_name,
              fall - hclk_edge_after(fall, 0), point);
 
-    if (point == 0) begin
-      if (!stream_after[0][3]) begin
-        fail($sformatf("%s: PENDING reads 0 right after a START taken before dec_rst_n fell", context_name));
+    // which START is served
+    first_at = 0;
+    if (state == STATE_TRANSFER) begin
+      first_at = memtest_write_times[memtest_write_times.size() - 2];
+    end
+    reset_outcome(fall, first_at, (first_at > 0) ? take_before(first_at, fall) : 0, state == STATE_RUNNING, stream_edge);
+    served_mask = (served_start == SERVED_FIRST) ? first_mask : mask;
+    $display("%s: %s", context_name, (served_start == SERVED_NONE) ? "no START served, the first one's test was aborted" :
+             (served_start == SERVED_FIRST) ? "the START pending at the fall is served" :
+             (served_start == SERVED_BOTH) ? "the START pending at the fall is served, and this one after it" : "this START is served");
+    foreach (stream_before[i]) begin
+      if (first_at > 0 && before_edge(i) > first_at && stream_before[i][3] !==
+          (request_cleared_at == 0 || before_edge(i) < request_cleared_at + HCLK_PERIOD / 2.0)) begin
+        fail($sformatf("%s: PENDING reads %b %0d HCLK cycles before the START, with the first START's request %s", context_name,
+                       stream_before[i][3], stream_before.size() - i, (request_cleared_at == 0) ? "held" : "cleared later"));
+      end
+    end
+    if (served_start == SERVED_NONE) begin
+      if (offer) begin
+        wait_frame(tag, decode_limit(FMT_PPM4_R12));
       end
-      expect_start_cleared(fall, context_name);
+      expect_none_served(request_cleared_at, first_mask, context_name);
+      return;
+    end
+    if (served_start == SERVED_BOTH) begin
+      // the first START's test runs after the reset, and this START waits for it
+      expect_claim_after_reset(first_at, context_name);
+      check_stream_copies(fall, edge_time(take_edge), 1'b1, context_name, stream_edge);
+      check_stream_waits(mask, context_name);
+      memtest_finish(1'b1, 1'b0, {context_name, ": test of the START pending at the fall"});
+      serve_after_end(first_mask, mask, cut, context_name);
       return;
     end
 
     release_cycle = edges_before(dec_reset_release_time);
     if (offer) begin
       // the codeword's first word at the second clk_dec edge after the domain leaves reset, and the test after it
-      check_stream_waits(mask, context_name);
-      check_stream_copies(fall, after_edge(stream_after.size()), 1'b0, context_name);
+      check_stream_waits(served_mask, context_name);
+      check_stream_copies(fall, after_edge(stream_after.size()), 1'b0, context_name, (first_at > 0) ? stream_edge : 0);
       while (!input_started[tag]) begin
         @(negedge clk_dec);
         if (cycle > release_cycle + 10) begin
@@ -3596,25 +3815,32 @@
       end
       wait_input_done(tag, 20000);
       wait_cycles(2000);
-      memtest_expect(MEMTEST_PENDING, '0, mask, {context_name, ": status while the codeword decodes"});
-      finish_after_codeword(tag, 1'b1, mask, context_name);
+      memtest_expect(MEMTEST_PENDING, '0, served_mask, {context_name, ": status while the codeword decodes"});
+      finish_after_codeword(tag, 1'b1, served_mask, context_name);
       return;
     end
-    expect_claim(later(hclk_edge_after(dec_domain_release(), 5), written), later(hclk_edge_after(dec_domain_release(), 6), written),
-                 later(stream_cycle, release_cycle + 2), context_name);
-    check_stream_copies(fall, edge_time(take_edge), 1'b1, context_name);
+    expect_claim_after_reset(served_set_at, context_name);
+    check_stream_copies(fall, edge_time(take_edge), 1'b1, context_name, (first_at > 0) ? stream_edge : 0);
     check_stream_pending(context_name);
-    if (stream_control !== {14'd0, mask, 8'd0}) begin
-      fail($sformatf("%s: MEMTEST_CONTROL %08h after the START, expected MASK %03h", context_name, stream_control, mask));
+    if (stream_control !== {14'd0, served_mask, 8'd0}) begin
+      fail($sformatf("%s: MEMTEST_CONTROL %08h after the START, expected MASK %03h", context_name, stream_control, served_mask));
+    end
+    if (cut) begin
+      served_then_cut(served_mask, context_name);
+    end else begin
+      finish_served(served_mask, context_name);
     end
-    finish_served(mask, context_name);
   endtask
 
   // HRESETN ALONE, BLOCK IDLE
-  // START with its address phase in the given cycle after HRESETn rises
+  // START with its address phase in the given cycle after HRESETn rises. The acknowledge
+  // synchronizer leaves reset with HRESETn and reads 0 from the second HCLK edge after it, so a
+  // START written before the third edge waits and is handed over there. The status copies read 0
+  // until the fifth edge, since the HCLK half of the status crossing is released two edges later.
   task automatic start_after_hreset(input int start_cycle, input bit offer, input string context_name);
     int        tag;
     realtime   handover;
+    realtime   copied;
     bit [9:0]  mask;
 
     wait_ready_idle(context_name);
@@ -3627,8 +3853,9 @@
     end
     start_stream(1'b0, '0, start_cycle - 1, mask, STREAM_READS, context_name);
     ahb_release();
-    handover = hclk_edge_after(hreset_release_time, 5);
-    check_stream_copies(hreset_release_time, handover, 1'b0, context_name);
+    handover = hclk_edge_after(hreset_release_time, 3);
+    copied = hclk_edge_after(hreset_release_time, 5);
+    check_stream_copies(hreset_release_time, copied, 1'b0, context_name);
     if (offer) begin
       // the reset value of CONFIG is PPM-16, so the PPM-4 codeword is short and dropped, and the test follows it
       check_stream_waits(mask, context_name);
@@ -3639,7 +3866,7 @@
       return;
     end
     expect_claim(later(handover, stream_edge), later(handover, stream_edge), stream_cycle, context_name);
-    check_stream_copies(hreset_release_time, handover, 1'b1, context_name);
+    check_stream_copies(hreset_release_time, copied, 1'b1, context_name);
     check_stream_pending(context_name);
     if (stream_control !== {14'd0, mask, 8'd0}) begin
       fail($sformatf("%s: MEMTEST_CONTROL %08h after the START, expected MASK %03h", context_name, stream_control, mask));
@@ -3649,12 +3876,15 @@
 
   // BOTH RESETS
   // dec_rst_n falls from the given state, HRESETn after it by the given time, each at its minimum
-  // length, and START has its address phase in the given cycle after HRESETn rises.
+  // length, and START has its address phase in the given cycle after HRESETn rises. The HCLK half
+  // of the memory-test crossing follows HRESETn alone, so a START written before the third HCLK edge
+  // after HRESETn rises is handed over there, also while the clk_dec domain is still in reset.
   task automatic start_after_both(input int start_cycle, input int state, input int transfer_cycle, input real hreset_delay,
                                   input bit offer, input string context_name);
     realtime   fall;
     realtime   rise;
     realtime   handover;
+    realtime   copied;
     int        tag;
     int        release_cycle;
     bit [9:0]  mask;
@@ -3704,9 +3934,10 @@
     $display("%s: dec_rst_n fell %0.1f ns before HRESETn and rose %0.1f ns before it", context_name,
              rise - HRESET_MIN_NS - fall, rise - dec_reset_release_time);
 
-    handover = hclk_edge_after(hreset_release_time, 5);
+    handover = later(hclk_edge_after(hreset_release_time, 3), stream_edge);
+    copied = hclk_edge_after(hreset_release_time, 5);
     release_cycle = edges_before(dec_reset_release_time);
-    check_stream_copies(fall, later(dec_domain_release(), handover), 1'b0, context_name);
+    check_stream_copies(fall, later(dec_domain_release(), copied), 1'b0, context_name);
     if (offer) begin
       check_stream_waits(mask, context_name);
       if (first_word_cycle[tag] != release_cycle + 4) begin
@@ -3716,9 +3947,7 @@
       finish_after_codeword(tag, 1'b0, mask, context_name);
       return;
     end
-    expect_claim(later(later(handover, hclk_edge_after(dec_domain_release(), 5)), stream_edge),
-                 later(later(handover, hclk_edge_after(dec_domain_release(), 6)), stream_edge),
-                 later(stream_cycle, release_cycle + 2), context_name);
+    expect_claim_after_reset(handover, context_name);
     check_stream_copies(fall, edge_time(take_edge), 1'b1, context_name);
     check_stream_pending(context_name);
     if (stream_control !== {14'd0, mask, 8'd0}) begin
@@ -3733,7 +3962,7 @@
   task automatic start_during_test(input int start_cycle, input string context_name);
     bit [9:0]  running_mask;
     bit [9:0]  mask;
-    realtime   handover;
+    realtime   copied;
     realtime   watch_from;
     int        running_take;
     int        running_end;
@@ -3751,8 +3980,8 @@
     hreset_alone(~mask);
     start_stream(1'b0, '0, start_cycle - 1, mask, STREAM_READS, context_name);
     ahb_release();
-    handover = hclk_edge_after(hreset_release_time, 5);
-    check_stream_copies(hreset_release_time, handover, 1'b0, context_name);
+    copied = hclk_edge_after(hreset_release_time, 5);
+    check_stream_copies(hreset_release_time, copied, 1'b0, context_name);
     $display("%s: the read at the START's edge shows RUNNING %0d", context_name, stream_after[0][0]);
 
     // the running test ends at its own time, and the START is handed over at the third or fourth HCLK edge after that
@@ -3791,14 +4020,13 @@
   endtask
 
   // DEC_RST_N AT THE HAND-OVER
-  // A START waits after HRESETn and is handed over at the fifth HCLK edge after it; dec_rst_n falls
-  // the given time from that edge. Either the START goes on waiting and is served after the reset,
-  // or the edge sets the request, the reset clears it and the START is not served.
+  // A START waits after HRESETn and is handed over at the third HCLK edge after it; dec_rst_n falls
+  // the given time from that edge. The reset does not reach the HCLK half, so the edge sets the
+  // request whether the pin has fallen or not, the request is kept, and the START is served after
+  // the reset.
   task automatic reset_at_handover(input real offset, input string context_name);
     realtime   handover;
     realtime   fall;
-    int        release_cycle;
-    bit        waited;
     bit [9:0]  mask;
 
     wait_ready_idle(context_name);
@@ -3806,7 +4034,7 @@
     wait_hclk(xorshift(scenario_state) % 32);
     mask = start_mask(xorshift(scenario_state) % 2);
     hreset_alone(~mask);
-    handover = hclk_edge_after(hreset_release_time, 5);
+    handover = hclk_edge_after(hreset_release_time, 3);
     fall = handover + offset;
     fork
       dec_reset_at(fall);
@@ -3815,22 +4043,12 @@
     ahb_release();
     wait (dec_rst_n === 1'b1 && dec_reset_assert_time >= fall - 0.001);
 
-    waited = stream_control === {14'd0, mask, 8'd0};
-    $display("%s: dec_rst_n %0.1f ns from the hand-over edge, the START %s", context_name, offset,
-             waited ? "waited and is served" : "was cleared");
-    if (offset <= -EDGE_MARGIN_NS && !waited) begin
-      fail($sformatf("%s: dec_rst_n fell %0.1f ns before the hand-over edge and the START was not kept", context_name, -offset));
-    end
-    if (offset >= EDGE_MARGIN_NS && waited) begin
-      fail($sformatf("%s: dec_rst_n fell %0.1f ns after the edge that set the request and the START was served", context_name, offset));
-    end
-    if (!waited) begin
-      expect_start_cleared(fall, context_name);
-      return;
+    $display("%s: dec_rst_n %0.1f ns from the hand-over edge", context_name, offset);
+    if (stream_control !== {14'd0, mask, 8'd0}) begin
+      fail($sformatf("%s: MEMTEST_CONTROL %08h with dec_rst_n %0.1f ns from the hand-over edge, expected MASK %03h", context_name,
+                     stream_control, offset, mask));
     end
-    release_cycle = edges_before(dec_reset_release_time);
-    expect_claim(hclk_edge_after(dec_domain_release(), 5), hclk_edge_after(dec_domain_release(), 6),
-                 later(stream_cycle, release_cycle + 2), context_name);
+    expect_claim_after_reset(handover, context_name);
     check_stream_copies(fall, edge_time(take_edge), 1'b1, context_name);
     check_stream_pending(context_name);
     finish_served(mask, context_name);
@@ -3840,12 +4058,14 @@
   // dec_rst_n is held for at least twenty times its minimum length, and MEMTEST_STATUS,
   // MEMTEST_CONTROL and STATUS are read every four HCLK cycles from the fall to the claim. From
   // the block idle, a START written while the pin is low is served after the release with its own
-  // MASK. From a running test, the START that waits for it is served instead. A later START meets
-  // a pending one and is ignored in both. The take may come at any edge from the second after the
-  // clk_dec domain leaves reset to the latest that the interface gives for a waiting START.
+  // MASK. From a running test, the START that waits for it is served instead, and with a START
+  // pending in the crossing when the pin falls, that one. A later START meets a pending one and is
+  // ignored in each. MASK keeps its value through the reset. The request is set before the clk_dec
+  // domain leaves reset, so the take comes at the seventh clk_dec edge after the pin rises (E0 at
+  // the fourth).
   localparam real LONG_RESET_NS = 20 * DEC_RESET_MIN_NS;
 
-  task automatic start_in_long_reset(input bit running, input string context_name);
+  task automatic start_in_long_reset(input int state, input string context_name);
     realtime     fall;
     realtime     rise;
     realtime     start_at;
@@ -3858,10 +4078,10 @@
     int          first_read;
     int          release_cycle;
     int          e0;
-    int          latest;
     int          polls;
     logic [31:0] status;
     logic [31:0] control;
+    logic [31:0] held_control;
 
     wait_ready_idle(context_name);
     wait_settled();
@@ -3869,7 +4089,7 @@
     mask = start_mask(xorshift(scenario_state) % 2);
     ignored_mask = ~mask;
     written = 1'b0;
-    if (running) begin
+    if (state == STATE_RUNNING) begin
       start_running_test({context_name, ": test to abort"});
       ahb_write(MEMTEST_CONTROL_ADDR, {14'd0, mask, 7'd0, 1'b1}, {context_name, ": START that waits for the test"});
       memtest_read({context_name, ": START that waits for the test"});
@@ -3880,9 +4100,20 @@
       written = 1'b1;
     end
 
+    memtest_read({context_name, ": MASK before the reset"});
+    held_control = memtest_control_read;
     ahb_acquire();
     @(negedge HCLK);
-    fall = dec_fall_between($realtime + HCLK_PERIOD, $realtime + 3 * HCLK_PERIOD);
+    if (state == STATE_TRANSFER) begin
+      // a START that the idle block takes, with dec_rst_n falling before its test could take the memories
+      ahb_clear({context_name, ": START before the reset"});
+      ahb_add_write(MEMTEST_CONTROL_ADDR, {14'd0, mask, 7'd0, 1'b1});
+      ahb_run(1'b1);
+      written = 1'b1;
+      fall = dec_fall_between($realtime, $realtime + 2 * clk_period);
+    end else begin
+      fall = dec_fall_between($realtime + HCLK_PERIOD, $realtime + 3 * HCLK_PERIOD);
+    end
     if (fall < 0) begin
       fail($sformatf("%s: bench found no time for dec_rst_n", context_name));
     end
@@ -3932,6 +4163,10 @@
       if (written && control !== {14'd0, mask, 8'd0}) begin
         fail($sformatf("%s: MEMTEST_CONTROL %08h, expected the first START's MASK %03h", context_name, control, mask));
       end
+      if (!written && control !== held_control) begin
+        fail($sformatf("%s: MEMTEST_CONTROL %08h with no START yet, expected %08h from before the reset", context_name, control,
+                       held_control));
+      end
     end
     ahb_release();
     if (!ignored_written || ignored_at >= rise || start_at >= ignored_at) begin
@@ -3942,10 +4177,8 @@
     // the take after the release
     release_cycle = edges_before(rise);
     e0 = ready_fall_edge - 2;
-    latest = edges_before(hclk_edge_after(dec_domain_release(), 6)) + 3;
-    if (e0 < release_cycle + 4 || e0 > latest) begin
-      fail($sformatf("%s: E0 at the clk_dec edge %0d after dec_rst_n rose, expected the fourth to the %0dth", context_name,
-                     e0 - release_cycle, latest - release_cycle));
+    if (e0 != release_cycle + 4) begin
+      fail($sformatf("%s: E0 at the clk_dec edge %0d after dec_rst_n rose, expected the fourth", context_name, e0 - release_cycle));
     end
     take_edge = ready_fall_edge + 1;
     memtest_quiet = 1'b1;
@@ -4002,6 +4235,92 @@
     expect_ready_steady(1000, {context_name, ": after the test of the waiting START"});
   endtask
 
+  // DEC_RST_N AROUND A START THAT MEETS A PENDING ONE
+  localparam int PENDING_WRITE_POINTS = 8;
+  localparam int SWEEP_POINTS         = 7;
+
+  // A first START is taken by the idle block and a second one follows it one or two HCLK cycles
+  // later, with the complement of its MASK, so it meets the first one pending. dec_rst_n falls at a
+  // seeded time in one of four windows, taken in turn: before the second START's edge, between it
+  // and the first START's take, from the take to the next HCLK edge (the acknowledge synchronizer's
+  // first sample), and in the HCLK cycle after that. The second START is ignored in each. MASK keeps
+  // the first START's value in every read, and that START is served once after the reset, unless
+  // the HCLK half had sampled its take before the fall.
+  task automatic reset_around_ignored_start(input int point, input string context_name);
+    realtime   first_rise;
+    realtime   first_at;
+    realtime   written;
+    realtime   fall;
+    realtime   take_due;
+    int        leading;
+    int        taken;
+    bit [9:0]  first_mask;
+    bit [9:0]  mask;
+
+    wait_ready_idle(context_name);
+    wait_settled();
+    wait_hclk(xorshift(scenario_state) % 32);
+    first_mask = start_mask(xorshift(scenario_state) % 2);
+    mask = ~first_mask;
+    leading = xorshift(scenario_state) % 2;
+    ahb_acquire();
+    @(negedge HCLK);
+    first_rise = $realtime + HCLK_PERIOD / 2.0;
+    first_at = first_rise + HCLK_PERIOD;
+    written = first_at + (leading + 1) * HCLK_PERIOD;
+    take_due = edge_time(edges_before(first_at) + 5);
+    case (point % 4)
+      0:       fall = dec_fall_between(first_at, written);
+      1:       fall = dec_fall_between(written, take_due);
+      2:       fall = dec_fall_between(take_due, hclk_edge_after(take_due, 1));
+      default: fall = dec_fall_between(hclk_edge_after(take_due, 1), hclk_edge_after(take_due, 2));
+    endcase
+    if (fall < 0) begin
+      fall = dec_fall_between(first_at, hclk_edge_after(take_due, 2));
+    end
+    if (fall < 0) begin
+      fail($sformatf("%s: bench found no time for dec_rst_n", context_name));
+    end
+    fork
+      dec_reset_at(fall);
+    join_none
+    start_stream(1'b1, first_mask, leading, mask, STREAM_READS, context_name);
+    ahb_release();
+    wait (dec_rst_n === 1'b1 && dec_reset_assert_time >= fall - 0.001);
+    if (stream_edge != written || memtest_write_times[memtest_write_times.size() - 2] != first_at) begin
+      fail($sformatf("bench: STARTs taken at %0t and %0t, planned for %0t and %0t", memtest_write_times[memtest_write_times.size() - 2],
+                     stream_edge, first_at, written));
+    end
+
+    taken = take_before(first_at, fall);
+    reset_outcome(fall, first_at, taken, 1'b0, written);
+    $display("%s: dec_rst_n %0.1f ns from the second START's edge, %s; %s", context_name, fall - written,
+             (taken == 0) ? "before the first START's take" :
+             (fall < hclk_edge_after(edge_time(taken), 1)) ? "after the take, before the HCLK half sampled it" :
+             "after the HCLK half sampled the take",
+             (served_start == SERVED_FIRST) ? "the first START is served" : "no START is served");
+    if (served_start != SERVED_FIRST && served_start != SERVED_NONE) begin
+      fail($sformatf("bench: the second START did not meet the first one pending (outcome %0d)", served_start));
+    end
+    foreach (stream_before[i]) begin
+      if (!stream_before[i][3]) begin
+        fail($sformatf("%s: PENDING reads 0 between the two STARTs (MEMTEST_STATUS %08h)", context_name, stream_before[i]));
+      end
+    end
+    if (served_start == SERVED_NONE) begin
+      expect_none_served(request_cleared_at, first_mask, context_name);
+      return;
+    end
+    if (stream_control !== {14'd0, first_mask, 8'd0}) begin
+      fail($sformatf("%s: MEMTEST_CONTROL %08h after the second START, expected the first START's MASK %03h", context_name,
+                     stream_control, first_mask));
+    end
+    expect_claim_after_reset(first_at, context_name);
+    check_stream_copies(fall, edge_time(take_edge), 1'b1, context_name, stream_edge);
+    check_stream_pending(context_name);
+    served_then_cut(first_mask, context_name);
+  endtask
+
   task automatic test_memtest_start();
     memtest_step_t entry;
     string         part;
@@ -4018,7 +4337,7 @@
     part = "all";
     void'($value$plusargs("part=%s", part));
     if (part != "all" && part != "dec_reset" && part != "hreset" && part != "both" && part != "running" && part != "handover" &&
-        part != "long_reset" && part != "waiting_codeword") begin
+        part != "long_reset" && part != "waiting_codeword" && part != "pending_write" && part != "sweep") begin
       fail({"unknown part ", part});
     end
     fault_arg = "";
@@ -4055,7 +4374,7 @@
       transfer_cycle = 1 + xorshift(scenario_state) % 16;
       context_name = $sformatf("dec_rst_n alone, %s, START at the HCLK edge %0d after the fall%s", state_name(state, transfer_cycle),
                                point, point == 1 ? ", codeword in the first cycle" : "");
-      start_after_dec_reset(point, state, transfer_cycle, point == 1, context_name);
+      start_after_dec_reset(point, state, transfer_cycle, point == 1, 1'b0, context_name);
     end
 
     // HRESETN ALONE
@@ -4103,8 +4422,9 @@
 
     // DEC_RST_N HELD LOW
     if (part == "all" || part == "long_reset") begin
-      start_in_long_reset(1'b0, "dec_rst_n held low, block idle, START while it is low");
-      start_in_long_reset(1'b1, "dec_rst_n held low, a START waiting for a running test");
+      start_in_long_reset(STATE_IDLE, "dec_rst_n held low, block idle, START while it is low");
+      start_in_long_reset(STATE_RUNNING, "dec_rst_n held low, a START waiting for a running test");
+      start_in_long_reset(STATE_TRANSFER, "dec_rst_n held low, a START pending in the crossing when it falls");
     end
 
     // S_VALID THROUGH A TEST
@@ -4112,6 +4432,27 @@
       codeword_through_test("codeword offered through a test with a START waiting");
     end
 
+    // DEC_RST_N AROUND A START THAT MEETS A PENDING ONE
+    points = (part == "all" || part == "pending_write") ? PENDING_WRITE_POINTS : 0;
+    for (int point = 0; point < points; point++) begin
+      reset_around_ignored_start(point, $sformatf("dec_rst_n around a START that meets a pending one, point %0d", point));
+    end
+
+    // START IN EACH HCLK CYCLE OF DEC_RST_N
+    // From the last HCLK edge before the fall to the seventh after it, in each state, with dec_rst_n
+    // at its minimum length. With a START pending, dec_rst_n falls one to six clk_dec cycles after
+    // its edge, while PENDING still reads 1, before or after its take. Each served test is cut short
+    // after bank 1's first failing read.
+    points = (part == "all" || part == "sweep") ? SWEEP_POINTS : -1;
+    for (int point = 0; point <= points; point++) begin
+      for (state = STATE_IDLE; state <= STATE_RUNNING; state++) begin
+        transfer_cycle = (point == 0) ? 3 + xorshift(scenario_state) % 4 : 1 + xorshift(scenario_state) % 6;
+        context_name = $sformatf("sweep: dec_rst_n alone, %s, START at the HCLK edge %0d after the fall", state_name(state, transfer_cycle),
+                                 point);
+        start_after_dec_reset(point, state, transfer_cycle, 1'b0, 1'b1, context_name);
+      end
+    end
+
     check_status(0, "decoder status after the resets");
   endtask
 
