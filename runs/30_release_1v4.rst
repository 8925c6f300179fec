Run 30: release run of 1.4
==========================

Release 1.4 was built and signed off from a fresh clone of commit f5210ff,
beside the project so that sign-off compares the lock, with an empty build
folder and an empty HOME::

  git clone /work/main /work/rel14                 # at f5210ff
  env -i PATH=... HOME=$(mktemp -d) PDK_ROOT=... FLOW_HOME=... PYTHON_EXE=... \
    make signoff NUM_CORES=4 ROUTE_THREADS=6 PINS_REFERENCE_LEF=FILE

``make signoff`` builds 1.4 from synthesis to GDS and its views, signs it
off with signoff/scppm_decoder_94mhz.toml, runs the own checks and HCLK's
tree on its database, and compares its abstract with 1.3.1's, built from
9bf5b36 in a worktree of its own with ``make eco-handoff`` (whose 14_eco.def
came out byte for byte run 23's). The rows of runs/signoff.csv that the
record check compares with came from the working build's ``--record`` run
(run 28). The run took 71 min and shared the machine with nothing but the
tail of a CI run.

Database
--------

14_eco.def, the routed database: sha256 060b3631..., byte for byte the
working build's of run 28.

Sign-off
--------

::

  PASS  slack        48 of 48 items passed
  PASS  bench        16 of 16 items passed   (the runs took 68 s in all)
  PASS  coverage     3 of 3 items passed     (lines 99.437 %, branches 99.179 %)
  PASS  mutants      4 of 4 items passed     (27 of 30, 17 of 20; survivors 25, 29, 31; 94, 98, 109)
  PASS  gatesim      24 of 24 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed     (0.996 % on VDD)
  PASS  drc          3 of 3 items passed
  PASS  lvs          11 of 11 items passed
  PASS  record       18 of 18 items passed
  figures: bench_iteration_cycles=12480 bench_memtest_cycles=30725 synth_cells=50792
    power_mw=144.89 period_ns=10.666 setup_slack_ns=0.63668 hold_slack_ns=0.14478
  SIGNOFF PASS scppm_decoder_94mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults

Own checks
----------

::

  scan-shift: 12 chains, 12 passed, 0 failed, 1907 cycles at 50 ns
  scan-reset: 2 synchronizers, 1875 flops, 2 passed, 0 failed
  PASS clock-skew: clk_dec at ss_100C_1v60, 0.550 ns between register and SRAM clock pins, limit 0.6 ns
  PASS clock-insertion: clk_dec at ss_100C_1v60, latest arrival 3.153 ns, limit 3.5 ns
  PASS clock-skew: HCLK at ss_100C_1v60, 0.035 ns between register clock pins, limit 0.6 ns
  PASS rules-clock-trunk: 296 clock trunk nets, wired on met3 and met4 alone
  own checks: scan-shift PASS, xprop PASS, clock-tree PASS, check-rules PASS, rules-script PASS,
              views-check PASS, gate-check PASS
  own-checks: 7 passed, 0 failed
  compare_pins: PASS pins, directions, uses, shapes, outline, edge order and pin tables equal

``make own-checks-bad`` was run on the working build's database (run 28),
where every planted fault failed its check, and not on this clone.

CI
--

``.ci/run`` on a fresh clone of 51cc4bd with an empty HOME, run beside the
working build's sign-off and this run's first stages (later commits change
records and documents alone): 22 passed, 0 failed, 32 min, of which the sources' sign-off took 1,935 s (the bench's build
1,639 s of it, with the mutants check after). A second run alone on the machine, on a fresh
clone of 9b0a3fb (later commits change records and documents alone) with
an empty environment but PATH, took 32 min: 22 passed, 0 failed. The
sources' sign-off is most of it; its bench check alone took 1,540 s, nearly
all of it the bench model's build, and the flow to placement, the
equivalence proof and the early sign-off took about 2 min beside it. No
check can be left out to reach the aim of about 20 min.

Not checked
-----------

- Power with a memory test running; the SRAM figures rest on their
  typical-only view.
- The clock tree's aim of 0.33 ns of skew at ss is not met (0.550 ns);
  run 28 gives the cause and the changes that were left out.
