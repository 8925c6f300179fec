`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 12;
  localparam real PERIOD = 50.0;  // shift mode, 20 MHz

  // CLOCKS
  // The tester drives both clocks from one source, so they stay in phase. The reset
  // step stops them while tester_clock is low.
  logic tester_clock = 1'b0;
  always #(PERIOD / 2) tester_clock = ~tester_clock;
  logic clocks_on = 1'b1;
  wire  test_clock = tester_clock & clocks_on;

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic reset_n = 1'b1;

  scppm_decoder dut (
    .clk_dec   (test_clock),
    .dec_rst_n (reset_n),
    .s_valid   (1'b0),
    .s_ready   (),
    .s_data    (32'd0),
    .s_last    (1'b0),
    .m_valid   (),
    .m_ready   (1'b0),
    .m_data    (),
    .m_last    (),
    .m_error   (),
    .HCLK      (test_clock),
    .HRESETn   (1'b1),
    .HSEL      (1'b0),
    .HADDR     (12'd0),
    .HTRANS    (2'd0),
    .HWRITE    (1'b0),
    .HSIZE     (3'd0),
    .HWDATA    (32'd0),
    .HREADY    (1'b1),
    .HRDATA    (),
    .HREADYOUT (),
    .HRESP     (),
    .irq       (),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Outputs and reset pins of the flops behind the reset synchronizers' bypasses,
  // from the trace
  scan_shift_resets resets ();

  // CHAIN TABLE
  int source_bit [CHAINS];
  int length [CHAINS];
  int latches [CHAINS];
  bit inverted [CHAINS];
  bit traced [CHAINS];

  // PATTERNS
  // One 32-bit xorshift sequence a scan input, so that a bit that reaches the wrong
  // output or the wrong cycle mismatches about half the time.
  bit pattern [CHAINS][$];

  // RESET TABLE
  string reset_synchronizer [$];
  string reset_flop [$];
  bit reset_value [$];
  bit release_value [$];

  function automatic int unsigned xorshift(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin
    string chains_file;
    int file;
    int out_bit;
    int in_bit;
    int flops;
    int lockups;
    int invert;
    int margin;
    int seed;
    int cycles;
    int unsigned state;
    int checked [CHAINS];
    int mismatches [CHAINS];
    int first_mismatch [CHAINS];
    int failures;
    int chain_failures;

    if (!$value$plusargs("chains=%s", chains_file)) begin
      $fatal(1, "FAIL scan-shift: no chain table given (+chains=FILE)");
    end
    if (!$value$plusargs("margin=%d", margin)) begin
      margin = 64;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

    file = $fopen(chains_file, "r");
    if (file == 0) begin
      $fatal(1, "FAIL scan-shift: cannot read %s", chains_file);
    end
    while ($fscanf(file, "%d %d %d %d %d\n", out_bit, in_bit, flops, lockups, invert) == 5) begin
      if (out_bit < 0 || out_bit >= CHAINS || in_bit < 0 || in_bit >= CHAINS || traced[out_bit]) begin
        $fatal(1, "FAIL scan-shift: bad line in %s for scan_out[%0d]", chains_file, out_bit);
      end
      source_bit[out_bit] = in_bit;
      length[out_bit] = flops;
      latches[out_bit] = lockups;
      inverted[out_bit] = invert[0];
      traced[out_bit] = 1'b1;
    end
    $fclose(file);
    foreach (traced[chain]) begin
      if (!traced[chain]) begin
        $fatal(1, "FAIL scan-shift: %s has no chain for scan_out[%0d]", chains_file, chain);
      end
    end

    // Each input's pattern is as long as its chain plus the margin, and the run lasts
    // until every pattern has come out whole.
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int bits;
      int owner;
      owner = -1;
      foreach (source_bit[out_index]) begin
        if (source_bit[out_index] == chain) begin
          owner = out_index;
        end
      end
      bits = (owner < 0 ? 0 : length[owner]) + margin;
      state = 32'h9E3779B9 ^ (seed * 32'h01000193) ^ chain;
      for (int i = 0; i < bits; i++) begin
        state = xorshift(state);
        pattern[chain].push_back(state[31]);
      end
      if (owner >= 0 && length[owner] + bits > cycles) begin
        cycles = length[owner] + bits;
      end
    end

    failures = 0;
    reset_through_bypass(margin, failures);

    // SHIFT
    // After the reset step, so that a flop left in reset fails its chain. Inputs change
    // at the falling edge. Outputs are sampled just before each rising edge, so the
    // sample before edge n shows the state after n edges, and bit i of an input's
    // pattern is due at its chain's output before edge i + length.
    foreach (checked[chain]) begin
      checked[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    for (int edge_count = 0; edge_count <= cycles; edge_count++) begin
      @(negedge tester_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = edge_count < pattern[chain].size() ? pattern[chain][edge_count] : 1'b0;
      end
      #(PERIOD / 2 - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        logic expected;
        index = edge_count - length[chain];
        if (index >= 0 && index < pattern[source_bit[chain]].size()) begin
          expected = pattern[source_bit[chain]][index] ^ inverted[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = edge_count;
            end
          end
        end
      end
    end

    // RESULTS
    chain_failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && checked[chain] > 0) begin
        $display("PASS scan-shift: scan_in[%0d] to scan_out[%0d], %0d flops, lockup latches %0d, %0d bits out after exactly %0d cycles",
                 source_bit[chain], chain, length[chain], latches[chain], checked[chain], length[chain]);
      end else begin
        chain_failures++;
        $display("FAIL scan-shift: scan_in[%0d] to scan_out[%0d], %0d flops, %0d of %0d bits wrong, first at cycle %0d",
                 source_bit[chain], chain, length[chain], mismatches[chain], checked[chain], first_mismatch[chain]);
      end
    end
    $display("scan-shift: %0d chains, %0d passed, %0d failed, %0d cycles at %0.0f ns", CHAINS, CHAINS - chain_failures,
             chain_failures, cycles + 1, PERIOD);
    failures += chain_failures;
    if (failures > 0) begin
      $fatal(1, "FAIL scan-shift: %0d chains or reset nets failed", failures);
    end
    $finish;
  end

  // RESET THROUGH THE BYPASS
  // With test_mode high, dec_rst_n low must put every listed flop at its reset value,
  // and raised with both clocks stopped must release every listed reset pin at once,
  // which only the bypass can do: the synchronizer's second flop, cleared by the raw
  // reset too, would hold the net until two edges had passed. Each of the two phases
  // first shifts one value into every chain, so that each flop holds its other value
  // before one of the resets and the reset is seen as a change.
  task automatic reset_through_bypass(input int margin, inout int failures);
    string resets_file;
    string synchronizer;
    string flop;
    int file;
    int index;
    int value;
    int inactive;
    int longest;
    int passed;
    logic held [$];
    bit changed [$];
    bit not_reset [$];
    bit not_released [$];
    string names [$];

    if (!$value$plusargs("resets=%s", resets_file)) begin
      $fatal(1, "FAIL scan-reset: no reset table given (+resets=FILE)");
    end
    file = $fopen(resets_file, "r");
    if (file == 0) begin
      $fatal(1, "FAIL scan-reset: cannot read %s", resets_file);
    end
    while ($fscanf(file, "%d %d %d %s %s\n", index, value, inactive, synchronizer, flop) == 5) begin
      if (index != reset_flop.size() || value < 0 || value > 1 || inactive < 0 || inactive > 1) begin
        $fatal(1, "FAIL scan-reset: bad line %0d in %s", reset_flop.size() + 1, resets_file);
      end
      reset_synchronizer.push_back(synchronizer);
      reset_flop.push_back(flop);
      reset_value.push_back(value[0]);
      release_value.push_back(inactive[0]);
    end
    $fclose(file);
    if (reset_flop.size() == 0 || reset_flop.size() != resets.count) begin
      $fatal(1, "FAIL scan-reset: %s lists %0d flops, the trace's module %0d", resets_file, reset_flop.size(), resets.count);
    end

    longest = 0;
    foreach (length[chain]) begin
      longest = length[chain] > longest ? length[chain] : longest;
    end
    foreach (reset_flop[flop_index]) begin
      changed.push_back(1'b0);
      not_reset.push_back(1'b0);
      not_released.push_back(1'b0);
    end

    for (int phase = 0; phase < 2; phase++) begin
      for (int cycle = 0; cycle < longest + margin; cycle++) begin
        @(negedge tester_clock);
        scan_in = {CHAINS{phase[0]}};
      end
      @(negedge tester_clock);
      clocks_on = 1'b0;
      held.delete();
      foreach (reset_flop[flop_index]) begin
        held.push_back(resets.state[flop_index]);
      end

      reset_n = 1'b0;
      #(PERIOD);
      foreach (reset_flop[flop_index]) begin
        if (resets.state[flop_index] !== reset_value[flop_index] || resets.pin[flop_index] !== !release_value[flop_index]) begin
          not_reset[flop_index] = 1'b1;
        end else if (held[flop_index] === !reset_value[flop_index]) begin
          changed[flop_index] = 1'b1;
        end
      end

      reset_n = 1'b1;
      #(PERIOD / 4);
      foreach (reset_flop[flop_index]) begin
        if (resets.pin[flop_index] !== release_value[flop_index]) begin
          not_released[flop_index] = 1'b1;
        end
      end
      @(negedge tester_clock);
      clocks_on = 1'b1;
    end

    // One verdict a synchronizer
    foreach (reset_synchronizer[flop_index]) begin
      if (!(reset_synchronizer[flop_index] inside {names})) begin
        names.push_back(reset_synchronizer[flop_index]);
      end
    end
    passed = 0;
    foreach (names[name_index]) begin
      int flops;
      int unreset;
      int unchanged;
      int held_in_reset;
      string example;
      flops = 0;
      unreset = 0;
      unchanged = 0;
      held_in_reset = 0;
      example = "";
      foreach (reset_flop[flop_index]) begin
        if (reset_synchronizer[flop_index] != names[name_index]) continue;
        flops++;
        if (not_reset[flop_index]) begin
          unreset++;
          if (example == "") example = $sformatf("%s not reset (%0d expected)", reset_flop[flop_index], reset_value[flop_index]);
        end else if (!changed[flop_index]) begin
          unchanged++;
          if (example == "") example = $sformatf("%s never seen at %0d before the reset", reset_flop[flop_index], !reset_value[flop_index]);
        end
        if (not_released[flop_index]) begin
          held_in_reset++;
          if (example == "") example = $sformatf("%s not released with the clocks stopped", reset_flop[flop_index]);
        end
      end
      if (unreset == 0 && unchanged == 0 && held_in_reset == 0) begin
        passed++;
        $display("PASS scan-reset: %s: %0d flops went to their reset values through the bypass, each from its other value, and were released with the clocks stopped",
                 names[name_index], flops);
      end else begin
        failures++;
        $display("FAIL scan-reset: %s: of %0d flops, %0d not reset with dec_rst_n low and test_mode high, %0d never seen to change, %0d not released with the clocks stopped, such as %s",
                 names[name_index], flops, unreset, unchanged, held_in_reset, example);
      end
    end
    $display("scan-reset: %0d synchronizers, %0d flops, %0d passed, %0d failed", names.size(), reset_flop.size(), passed,
             names.size() - passed);
  endtask

endmodule
