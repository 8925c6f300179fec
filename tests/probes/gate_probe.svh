  // GATE PROBE (not part of the sign-off bench, which may not reach inside dut)
  // Put inside scppm_decoder_tb by tools/gate_probe.mk: a gate_monitor in every
  // clock_gate of the design prints the clk_dec cycles after reset in which that gate
  // is closed (enable and test enable low at the edge).
  bind clock_gate gate_monitor u_gate_monitor (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable)
  );
