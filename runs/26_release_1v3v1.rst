Run 26: release run of 1.3 and 1.3.1
====================================

Releases 1.3 and 1.3.1 were built and signed off from a fresh clone of
commit dd047ab, beside the project so that sign-off compares the lock,
with an empty build folder and an empty HOME::

  git clone /work/main /work/rel131        # at dd047ab
  env HOME=$(mktemp -d) make signoff NUM_CORES=4 ROUTE_THREADS=6

``make signoff`` builds 1.3 to GDS and its views, signs it off and runs the
own checks on its database, then builds the ECO (15_logic_eco,
16_logic_eco) and 1.3.1's views, signs 1.3.1 off and runs the own checks
and the pin comparison against 1.3 on it. 1.3.1's rows in runs/signoff.csv
came from a --record run on the working build (run 25) that ended while
this run was signing off 1.3; they were pulled into the clone (279782c,
which adds those rows and documents alone) before 1.3.1's sign-off
started. The run shared the machine with CI on a second clone (the first
attempt at CI was stopped to free memory, the second ran on 279782c).

Databases
---------

- 14_eco.def, 1.3's routed database: sha256 a6278665..., byte for byte
  run 23's.
- 15_logic_eco.def and 16_logic_eco.def: byte for byte the working build's
  of run 25 (sha256 89a27d2c... and ea14dca9...).

Release 1.3
-----------

::

  PASS  equiv        6 of 6 items passed
  PASS  bench        16 of 16 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      4 of 4 items passed
  PASS  power        4 of 4 items passed
  PASS  record       18 of 18 items passed
  figures: bench_iteration_cycles=12480 bench_memtest_cycles=30725 synth_cells=48903
    power_mw=120.96 setup_slack_ns=1.4033 hold_slack_ns=0.1167
  SIGNOFF PASS scppm_decoder: 30 passed; not applicable: frozen, rebuilt, levels, faults

Own checks: 7 passed, 0 failed (clk_dec 3.177 ns and 0.327 ns at ss, HCLK
1.286 ns and 0.214 ns). 1.3 still rebuilds byte for byte and passes.

Release 1.3.1
-------------

::

  PASS  frozen       7 of 7 items passed   (clock_tree: 1 change allowed, placement: 93)
  PASS  equiv        6 of 6 items passed
  PASS  bench        16 of 16 items passed (the runs took 87 s in all)
  PASS  coverage     3 of 3 items passed   (lines 99.4%, branches 99.2%)
  PASS  mutants      4 of 4 items passed   (27 of 30, 17 of 20)
  PASS  gatesim      24 of 24 items passed
  PASS  power        4 of 4 items passed
  PASS  record       18 of 18 items passed
  figures: bench_iteration_cycles=12480 bench_memtest_cycles=30725 synth_cells=49157
    cell_area_um2=6.6692e+05 wire_length_um=3.7246e+06 power_mw=121 setup_slack_ns=1.3866
    hold_slack_ns=0.11669 timed_endpoints=60303 exceptions=11 excepted_endpoints=4276
  SIGNOFF PASS scppm_decoder_1v3v1: 31 passed; not applicable: rebuilt, levels, faults

The frozen figures are cells_added 115, cells_removed 93, cells_resized 0,
cells_moved 0 and nets_rerouted 1,196. The bench's thirteen START cases
pass on the patched RTL, and gatesim runs every bench run, memtest_start
included, on the synthesized and the final netlist from three random
starts and from all ones. Power is 121.00 mW (goal 121.5 mW) and IR drop
0.83%.

The mutant survivors are 25, 29 and 31 in the draw over all modules and
94, 98 and 109 in the control draw; mutant 24 of 1.3's draw and mutant 2
are judged equivalent. In run 25's stopped full run mutant 2 survived and
31 was caught.

Own checks on 16_logic_eco: 7 passed, 0 failed. Scan trace and shift
through 12 chains over 11,047 scan flops (920 to 921, one lockup latch)
with the bypass step, four-state reset, clock tree (clk_dec 3.181 ns and
0.327 ns at ss; HCLK 1.336 ns and 0.263 ns), the three rules, the rule
script, timing models within 0.02 ns of the flat netlist and the gate
check. ``make pins-compare`` against 1.3's abstract of the same run:
pins, directions, uses, shapes, outline, edge order and pin tables equal.

The whole run took 128.5 min, of which 1.3's sign-off 38 min and 1.3.1's
71 min (its gate-level runs of the longer bench took 70 min). ``make
own-checks-bad`` was not run on this clone; the own checks' scripts are
run 23's apart from the insertion path, which is not one of them.

CI on a fresh clone of 279782c with an empty HOME: 23 passed, 0 failed, in
32 min against the aim of about 20 (sign-off of 1.3's sources 21 min, and
1.3.1's lock, design and bench beside it).
