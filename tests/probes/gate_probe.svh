  // GATE PROBE (not part of the sign-off bench, which may not reach inside dut)
  // Put inside scppm_decoder_tb by tools/gate_probe.mk.

  // CLOSED CYCLES OF EVERY GATE
  // A gate_monitor in every clock_gate prints the clk_dec cycles after reset in which
  // that gate is closed (enable and test enable low at the edge).
  bind clock_gate gate_monitor u_gate_monitor (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable)
  );

  // SRAM PORT GATES
  // Each port is judged at its macro's clock and chip-select pins, which every
  // release has, with the block's synchronized reset and scan_en taken from the
  // block. From release 1.3 the chip select at the pin is the test multiplexer's
  // output, so the memory test's accesses count as accesses too.
  bind sram_512x32 port_gate_monitor #(.GATE("u_port0_gate")) u_port0_monitor (
    .clk           (clk),
    .rst_n         (scppm_decoder_tb.dut.rst_n),
    .test_enable   (scppm_decoder_tb.dut.scan_en),
    .chip_select_n (u_macro.csb0),
    .port_clk      (u_macro.clk0)
  );

  bind sram_512x32 port_gate_monitor #(.GATE("g_port1.u_port1_gate")) u_port1_monitor (
    .clk           (clk),
    .rst_n         (scppm_decoder_tb.dut.rst_n),
    .test_enable   (scppm_decoder_tb.dut.scan_en),
    .chip_select_n (u_macro.csb1),
    .port_clk      (u_macro.clk1)
  );

  bind sram_256x32 port_gate_monitor #(.GATE("u_port0_gate")) u_port0_monitor (
    .clk           (clk),
    .rst_n         (scppm_decoder_tb.dut.rst_n),
    .test_enable   (scppm_decoder_tb.dut.scan_en),
    .chip_select_n (u_macro.csb0),
    .port_clk      (u_macro.clk0)
  );

  bind sram_256x32 port_gate_monitor #(.GATE("u_port1_gate")) u_port1_monitor (
    .clk           (clk),
    .rst_n         (scppm_decoder_tb.dut.rst_n),
    .test_enable   (scppm_decoder_tb.dut.scan_en),
    .chip_select_n (u_macro.csb1),
    .port_clk      (u_macro.clk1)
  );

  // MEMORY TEST SEQUENCER
  // Its clock must pass every edge from the request through the claim and the
  // test. The closed cycles of its gate come from the gate_monitor above.
  bind memory_test memory_test_gate_monitor #(.GATE("u_memory_test_gate")) u_memory_test_gate_monitor (
    .clk         (scppm_decoder_tb.dut.clk_dec),
    .rst_n       (rst_n),
    .test_enable (scppm_decoder_tb.dut.scan_en),
    .request     (request_seen),
    .claim       (test_claim),
    .acknowledge (acknowledge),
    .unit_clk    (clk)
  );

  // INNER SIDE AT EACH STOP OF CLK_INNER
  // Registers with a reset that say work is in hand. The position counters,
  // reads_done and the queue pointers are left out: they end a whole half at its
  // last position, not at their reset values, and start loads them again.
  bind interleaver_inner_reader inner_idle_monitor #(.REGISTER("active"), .WIDTH(1), .IDLE(1'b0)) u_active_idle (
    .clk      (scppm_decoder_tb.dut.clk_dec),
    .unit_clk (clk),
    .value    (active)
  );

  bind interleaver_inner_reader inner_idle_monitor #(.REGISTER("word_valid"), .WIDTH(5), .IDLE(5'd0)) u_word_valid_idle (
    .clk      (scppm_decoder_tb.dut.clk_dec),
    .unit_clk (clk),
    .value    (word_valid)
  );

  bind interleaver_inner_reader inner_idle_monitor #(.REGISTER("pending"), .WIDTH(5), .IDLE(5'd0)) u_pending_idle (
    .clk      (scppm_decoder_tb.dut.clk_dec),
    .unit_clk (clk),
    .value    (pending)
  );

  bind interleaver_inner_reader inner_idle_monitor #(.REGISTER("in_flight_0"), .WIDTH(5), .IDLE(5'd0)) u_in_flight_0_idle (
    .clk      (scppm_decoder_tb.dut.clk_dec),
    .unit_clk (clk),
    .value    (in_flight_0)
  );

  bind interleaver_inner_reader inner_idle_monitor #(.REGISTER("in_flight_1"), .WIDTH(5), .IDLE(5'd0)) u_in_flight_1_idle (
    .clk      (scppm_decoder_tb.dut.clk_dec),
    .unit_clk (clk),
    .value    (in_flight_1)
  );

  bind interleaver_inner_reader inner_idle_monitor #(.REGISTER("u_queue.count"), .WIDTH(2), .IDLE(2'd0)) u_queue_count_idle (
    .clk      (scppm_decoder_tb.dut.clk_dec),
    .unit_clk (clk),
    .value    (u_queue.count)
  );

  bind interleaver_inner_writer inner_idle_monitor #(.REGISTER("active"), .WIDTH(1), .IDLE(1'b0)) u_active_idle (
    .clk      (scppm_decoder_tb.dut.clk_dec),
    .unit_clk (clk),
    .value    (active)
  );

  // MERGE TABLES ON CLK_DEC
  bind interleaver merge_table_monitor #(.TABLES(5), .DEPTH(TABLE_DEPTH)) u_merge_table_monitor (
    .clk   (clk),
    .rst_n (rst_n)
  );
