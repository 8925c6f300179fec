  // GATE PROBE (not part of the sign-off bench, which may not reach inside dut)
  // Put inside scppm_decoder_tb by tools/gate_probe.mk: counts, after reset, the
  // clk_dec cycles in which each clock gate's enable is low.
  int probe_cycles = 0;
  int probe_loader_off = 0;
  int probe_inner_off = 0;
  int probe_outer_off = 0;

  always @(posedge dut.clk_dec) begin
    if (dut.rst_n) begin
      probe_cycles++;
      if (!dut.u_loader_gate.enable) probe_loader_off++;
      if (!dut.u_inner_gate.enable) probe_inner_off++;
      if (!dut.u_outer_gate.enable) probe_outer_off++;
    end
  end

  final begin
    $display("GATE PROBE cycles %0d loader_off %0d inner_off %0d outer_off %0d",
             probe_cycles, probe_loader_off, probe_inner_off, probe_outer_off);
  end
