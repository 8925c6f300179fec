  // GATE PROBE (not part of the sign-off bench, which may not reach inside dut)
  // Put inside scppm_decoder_tb by tools/gate_probe.mk: counts, after reset, the
  // clk_dec cycles in which each clock gate's enable is low, and the assertions of
  // each reset that arrive in a cycle in which the loader's gate is closed (its enable
  // low at the clk_dec edge before).
  int probe_cycles = 0;
  int probe_loader_off = 0;
  int probe_inner_off = 0;
  int probe_outer_off = 0;
  int probe_dec_resets_closed = 0;
  int probe_hresets_closed = 0;
  logic probe_loader_closed = 1'b0;

  always @(posedge dut.clk_dec) begin
    probe_loader_closed <= dut.rst_n && !dut.u_loader_gate.enable;
  end

  always @(negedge dec_rst_n) begin
    if (probe_loader_closed) probe_dec_resets_closed++;
  end

  always @(negedge HRESETn) begin
    if (probe_loader_closed) probe_hresets_closed++;
  end

  always @(posedge dut.clk_dec) begin
    if (dut.rst_n) begin
      probe_cycles++;
      if (!dut.u_loader_gate.enable) probe_loader_off++;
      if (!dut.u_inner_gate.enable) probe_inner_off++;
      if (!dut.u_outer_gate.enable) probe_outer_off++;
    end
  end

  final begin
    $display("GATE PROBE cycles %0d loader_off %0d inner_off %0d outer_off %0d dec_resets_closed %0d hresets_closed %0d",
             probe_cycles, probe_loader_off, probe_inner_off, probe_outer_off,
             probe_dec_resets_closed, probe_hresets_closed);
  end
