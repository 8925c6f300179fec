Run 38: release run of 1.5 at both grades
=========================================

Release 1.5 was built and signed off from a fresh clone of commit 851a917,
beside the project so that sign-off compares the lock, with an empty build
folder and an empty HOME::

  git clone /work/main /work/rel15                  # at 851a917
  HOME=$(mktemp -d) make signoff NUM_CORES=4 ROUTE_THREADS=6 PINS_REFERENCE_LEF=FILE

``make signoff`` builds the database from synthesis to GDS and the views of
both grades, runs the two sign-offs one after another, scppm_decoder_94mhz
(93.75 MHz) and scppm_decoder (78.125 MHz, the requirements' limits), and
then the own checks. The pins' reference is 1.4.1's abstract, built from
c6c332a in a worktree of its own (run 36). The rows of runs/signoff.csv
came from the working build's ``--record`` runs (run 37). CI (``.ci/run``)
ran on a fresh clone of the same commit, with an empty environment but
PATH, beside the release run's layout stages: 24 passed, 0 failed, 776 s.

Database
--------

14_eco.def sha256 089cddd3..., byte for byte the working build's of
run 37. The flow took ten minutes to 14_eco.

Sign-off
--------

::

  scppm_decoder_94mhz (93.75 MHz)
  SIGNOFF PASS scppm_decoder_94mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
    record 18 of 18; mutants 27 of 30 and 17 of 20 (survivors 2, 25, 29; 94, 98, 109); bench runs 128 s
    figures: power_mw=144.61 setup_slack_ns=0.7655 hold_slack_ns=0.12965 synth_cells=50565

::

  scppm_decoder (78.125 MHz, the requirements' limits)
  SIGNOFF PASS scppm_decoder: 30 passed; not applicable: frozen, rebuilt, levels, faults
    lock 2 of 2; record 18 of 18; mutants 27 of 30 and 17 of 20 (survivors 2, 25, 29; 94, 98, 109); bench runs 146 s
    figures: power_mw=120.77 setup_slack_ns=2.1024 hold_slack_ns=0.12965 synth_cells=50565

The run took 72 min from the clone to the last own check (00:21 to
01:33 UTC), with nothing else on the machine after CI's 13 minutes.

Own checks
----------

::

  own checks: scan-shift PASS, xprop PASS, clock-tree PASS, check-rules PASS, rules-script PASS, views-check PASS, gate-check PASS, reset-domains PASS, reset-domains-bad PASS
  own-checks: 9 passed, 0 failed                       (10.666 ns)
  own checks: xprop PASS in 1 s, gate-check PASS in 52 s
  own-checks: 2 passed, 0 failed                       (12.8 ns)
  PASS clock-skew: clk_dec at ss_100C_1v60, 0.391 ns between register and SRAM clock pins (registers alone 0.391 ns), limit 0.6 ns
  PASS clock-insertion: clk_dec at ss_100C_1v60, latest arrival 3.243 ns (registers 3.243 ns), limit 3.5 ns
  PASS clock-skew: HCLK at ss_100C_1v60, 0.106 ns between register clock pins, limit 0.6 ns
  PASS reset-domains: 221 crossings at 50 flops in 6 rows, 9103 flops without a reset in 8 groups
  compare_pins: PASS pins, directions, uses, shapes, outline, edge order and pin tables equal   (against 1.4.1)

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4.1 (run 35)
     - 1.5
   * - Setup at 93.75 MHz, at 78.125 MHz
     - +0.637, +2.241 ns
     - +0.765, +2.102 ns
   * - Hold
     - +0.145 ns
     - +0.130 ns
   * - Power at 93.75 MHz, at 78.125 MHz
     - 144.89, 120.99 mW
     - 144.61, 120.77 mW
   * - IR drop on VDD at 93.75 MHz, at 78.125 MHz
     - 0.996%, 0.831%
     - 1.000%, 0.835%
   * - clk_dec skew and latest arrival at ss
     - 0.550, 3.153 ns
     - 0.391, 3.243 ns
   * - Synthesized cells, cell area
     - 51,009, 670,049 um2
     - 50,565, 675,056 um2
   * - Starting utilization
     - 50.88%
     - 50.87%
   * - Coverage, lines and branches
     - 99.44%, 99.18%
     - 99.35%, 99.08%

The 78.125 MHz worst setup path is the half-period SRAM read
(u_ext_ram3's dout0[7] into its read-data register). The timing models
move against 1.4.1's in 208 of 252 arcs at ss (runs/38_views_diff.txt,
generated). The bench's sum of runs grew from 88 s to 128 s at 10.666 ns,
mostly from the second decode of every passing case and the three new
vectors. Mutant 2 survived in place of 31 in both runs; its proof needs
nearly all of sign-off's time limit (run 29).

``make own-checks-bad`` then ran on the same clone's 14_eco: every own check
failed on its planted fault, and the target passed::

  PASS scan-shift-bad: the cut scan enable failed the shift, the swapped scan data failed the trace, ...
  PASS xprop-bad: the register file without the interrupt's reset failed
  PASS clock-tree-bad: a skew limit of 0.01 ns failed at every corner
  PASS check-rules-bad: the trunk wire on met2, the wire on a reserved track and the abutted padded cells each failed
  PASS rules-script-bad: a reserved-track period of 5 in the environment failed
  PASS views-check-bad: the ff_n40C_1v95 model failed as optimistic against the flat netlist at ss_100C_1v60
  PASS gate-check-bad: (six planted faults, each failing its own rule)
