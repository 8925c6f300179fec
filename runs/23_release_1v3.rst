Run 23: release run of 1.3
==========================

Release 1.3 was built and signed off from a fresh clone of commit 1f28614,
beside the project so that sign-off compares the lock, with an empty build
folder and an empty HOME::

  git clone /work/main /work/rel13        # at 1f28614
  env -i HOME=$(mktemp -d) PATH=... PDK_ROOT=/opt/pdk FLOW_HOME=/opt/orfs/flow \
    PYTHON_EXE=/opt/eda/bin/python3 make signoff NUM_CORES=4 ROUTE_THREADS=6

The whole run, from synthesis to the own checks, took 53 min (of which
sign-off 42 min). It shared the machine with CI on a second clone of the
same commit.

Sign-off
--------

::

  PASS  equiv        6 of 6 items passed
  PASS  crossings    14 of 14 items passed
  PASS  electrical   19 of 19 items passed
  PASS  slack        48 of 48 items passed
  PASS  bench        16 of 16 items passed
  PASS  mutants      4 of 4 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          11 of 11 items passed
  PASS  goals        7 of 7 items passed
  PASS  record       18 of 18 items passed
  figures: bench_iteration_cycles=12480 bench_memtest_cycles=30725 synth_cells=48903
    cell_area_um2=6.6638e+05 wire_length_um=3.7136e+06 power_mw=120.96 setup_slack_ns=1.4033
    hold_slack_ns=0.1167 timed_endpoints=60296 exceptions=11 excepted_endpoints=4276
  SIGNOFF PASS scppm_decoder: 30 passed; not applicable: frozen, rebuilt, levels, faults

The gate-level runs of memtest_faults, which failed in run 22 because the
fault hook did not match sign-off's flattened macro names, pass on both
netlists from every start. The record check passes against the rows of run
22 (runs/signoff.csv).

The routed DEF of the release (14_eco.def) is byte for byte the working
build's of run 22 (sha256 a6278665...), so run 22's figures on that stage
stand for the release.

Own checks
----------

Every own check passed on the release database (14_eco): scan shift
through the 12 chains (920 or 921 flops, one lockup latch) with the bypass
step (1,667 and 208 flops reset and released with the clocks stopped),
four-state reset in the four reset cases, clock tree (clk_dec insertion
3.177 / 1.750 / 1.180 ns and skew 0.327 / 0.183 / 0.135 ns at ss / tt /
ff over registers and SRAM pins; HCLK 1.286 ns and 0.214 ns at ss), the
three manufacturability rules (279 trunk nets on met3 and met4, 678
reserved tracks clear, 14,865 padded cells clear), the rule script, the
timing models within 0.02 ns of the flat netlist at every corner, and the
gate check (u_memory_test_gate closed in all 151,705 workload cycles).
``make pins-compare`` against 1.2.1's abstract, built from 1939d9c, found
the outline, pins, edge order and pin tables equal.

``make own-checks-bad`` on the same clone (5 min) showed every planted fault
failing as it must: the scan shift check on a cut scan enable, swapped scan
data, the bypass's raw reset tied off (the reset step) and its select tied
to functional mode (the release step); the four-state check on a register
file without the interrupt's reset; the clock-tree check at a skew limit of
0.01 ns; the rule check on a trunk wire on met2, a wire on a reserved track
and abutted padded cells; the rule script with a wrong track period; the
timing models on an optimistic model; and the gate check on six planted
RTL faults, the memory test's gate held open and port registers loading
the decoder's chip select before the test multiplexer among them.

CI
--

``.ci/run`` on a fresh clone of 1f28614 with an empty HOME: 22 passed, 0
failed, in 23 min beside the release run (the sources' sign-off 21.5 min of
it, the bench's build 16 min).
