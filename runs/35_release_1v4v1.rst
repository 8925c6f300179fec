Run 35: release run of 1.4 and 1.4.1 at both grades
====================================================

Release 1.4 and its ECO, release 1.4.1, were built and signed off from a
fresh clone of commit 2f62f73, beside the project so that sign-off compares
the lock, with an empty build folder and an empty HOME::

  git clone /work/main /work/rel141                 # at 2f62f73
  HOME=$(mktemp -d) make signoff NUM_CORES=4 ROUTE_THREADS=6 PINS_REFERENCE_LEF=FILE

``make signoff`` builds 1.4 from synthesis to GDS, its ECO (the patched
copy's synthesis, the plan, both rounds) and both releases' views, then
runs the three sign-offs one after another, 1.4 (scppm_decoder_94mhz),
1.4.1 at 93.75 MHz (scppm_decoder_1v4v1_94mhz) and 1.4.1 at 78.125 MHz
(scppm_decoder), and the own checks of both databases. 1.4's abstract was
compared with 1.3.1's, built from 9bf5b36 in a worktree of its own with
``make eco-handoff`` beside this run's first stages, and 1.4.1's with 1.4's
of the same build. The rows of runs/signoff.csv for the two 1.4.1
configurations came from the working build's ``--record`` runs (run 34,
dad7ed3), those of 1.4 from run 28.

Load
----

The run started at 13:03 UTC. Its layout stages shared the machine with
the 1.3.1 reference build, and release 1.4's sign-off (13:20 to 13:45) with
two bench builds and a survivor probe of other work, which had ended by
about 13:50. The sign-offs of 1.4.1 ran with nothing else on the machine.
The load average was 9 to 15 on 15 cores through the sign-offs. The
mutants' verdicts below are those of that load (review Y3).

Databases
---------

14_eco.def (release 1.4) sha256 060b3631..., and 16_logic_eco.def (release
1.4.1) bc68a568..., both byte for byte the working build's of run 34.

Sign-off
--------

::

  scppm_decoder_94mhz (release 1.4)
  SIGNOFF PASS scppm_decoder_94mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
    record 18 of 18; mutants 27 of 30 and 17 of 20 (survivors 25, 29, 31; 94, 98, 109)
    figures: power_mw=144.89 setup_slack_ns=0.63668 hold_slack_ns=0.14478 synth_cells=50792

  scppm_decoder_1v4v1_94mhz (release 1.4.1, 93.75 MHz)
  SIGNOFF PASS scppm_decoder_1v4v1_94mhz: 31 passed; not applicable: rebuilt, levels, faults
    frozen 6 of 6; record 18 of 18; rtl 6 of 6 in 865 s; bench runs 88 s
    mutants 27 of 30 and 17 of 20 (survivors 25, 29, 31; 94, 98, 109)
    figures: power_mw=144.89 setup_slack_ns=0.63668 hold_slack_ns=0.14491 synth_cells=51009

::

  scppm_decoder (release 1.4.1, 78.125 MHz, with the requirements' limits)
  SIGNOFF PASS scppm_decoder: 31 passed; not applicable: rebuilt, levels, faults
    lock 2 of 2; frozen 6 of 6; record 18 of 18; rtl 6 of 6 in 897 s; bench runs 103 s
    mutants 27 of 30 and 17 of 20 (survivors 25, 29, 31; 94, 98, 109)
    figures: power_mw=120.99 setup_slack_ns=2.2411 hold_slack_ns=0.14491 synth_cells=51009

Mutant 2 was proved in all three runs, so 31 was drawn in its place, as
run 29 explains. The power at 78.125 MHz, 120.99 mW, is 0.51 mW under its
goal (review Y5). The run took 88 min from the clone to the last own
check.

Own checks
----------

Release 1.4, on 14_eco::

  scan-reset: 2 synchronizers, 1875 flops, 2 passed, 0 failed
  scan-shift: 12 chains, 12 passed, 0 failed, 1907 cycles at 50 ns
  xprop: 4 reset phases passed, clk_dec period 10.666 ns
  PASS clock-skew: clk_dec at ss_100C_1v60, 0.550 ns between register and SRAM clock pins, limit 0.6 ns
  PASS clock-insertion: clk_dec at ss_100C_1v60, latest arrival 3.153 ns, limit 3.5 ns
  PASS rules-clock-trunk: 296 clock trunk nets, wired on met3 and met4 alone
  own-checks: 7 passed, 0 failed
  PASS clock-skew: HCLK at ss_100C_1v60, 0.036 ns between register clock pins, limit 0.6 ns
  compare_pins: PASS pins, directions, uses, shapes, outline, edge order and pin tables equal   (against 1.3.1)

Release 1.4.1, on 16_logic_eco::

  scan-reset: 2 synchronizers, 1871 flops, 2 passed, 0 failed
  scan-shift: 12 chains, 12 passed, 0 failed, 1907 cycles at 50 ns
  xprop: 4 reset phases passed, clk_dec period 10.666 ns
  PASS clock-skew: clk_dec at ss_100C_1v60, 0.550 ns between register and SRAM clock pins, limit 0.6 ns
  PASS reset-domains: 221 crossings at 50 flops in 6 rows, 9102 flops without a reset in 8 groups
  PASS reset-domains-bad: the memory-test request on the crossings' reset failed at waiting and mask_hold
  PASS reset-domains-1v4: release 1.4's netlist failed on the memory-test crossing alone, 22 flops
  own-checks: 10 passed, 0 failed
  xprop: 4 reset phases passed, clk_dec period 12.800 ns
  own-checks: 2 passed, 0 failed                   (four-state reset and gate check at 12.8 ns)
  PASS clock-skew: HCLK at ss_100C_1v60, 0.036 ns between register clock pins, limit 0.6 ns
  compare_pins: PASS pins, directions, uses, shapes, outline, edge order and pin tables equal   (against 1.4)

CI
--

``.ci/run`` on a fresh clone of c0735d3 with an empty HOME, alone on the
machine after the release run: 25 passed, 0 failed, 11 min 28 s. The
sources' sign-off of 1.4.1 at 93.75 MHz (lock, design, bench, coverage,
mutants) took 684 s of it, beside the flow to placement (25 s), the
equivalence proof (18 s) and the early sign-off (61 s). Commits after
2f62f73 change records, documents and the survivor probe alone; the probe
and its bad inputs passed on c0735d3 (``make -j4 survivor-probe
survivor-probe-bad``).

Not checked
-----------

- ``make own-checks-bad`` was not run on this clone; the reset-domain
  check's planted fault and its run on 1.4's netlist ran with the own
  checks.
- Power with a memory test running; the SRAM figures rest on their
  typical-only view.
- clk_dec's skew is 1.4's 0.550 ns at ss, against the aim of 0.33 ns.
