Run 19: release 1.2
===================

Release 1.2's build inputs are commit 24a088e (the third attempt of run 18
with its sign-off record and pending rows; later commits change documents
alone). A fresh clone of it beside the project, so that the lock compares,
with an empty build folder, was built and signed off with ``make signoff``:
synthesis, every layout stage to the ECO stage and the hand-off views, the
whole sign-off, then the project's own checks on the same database. It took
24 minutes 31 seconds, with a release-1.1 worktree build and a CI run
beside it for part of the time, and ended with exit status 2, because one
own check fails (below).

Sign-off
--------

::

  OPEN  crossings    7 of 8 items passed, 128 s
          fail reset/dec_rst_n: dec_rst_n reaches u_ext_ram0.g_port1.u_port1_gate.u_cell.GATE, which is no flip-flop, ...
  PASS  slack        48 of 48 items passed, 409 s
  PASS  mutants      4 of 4 items passed, 938 s
  PASS  drc          3 of 3 items passed, 1149 s
  OPEN  goals        5 of 6 items passed, 0 s
          fail power_mw: 118.99 (at most 115)
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF OPEN scppm_decoder (not signed off): 28 passed; open: crossings, goals; not applicable: frozen, rebuilt, levels, faults

The record check passed against the rows that run 18 wrote, and the figures
equal run 18's: setup +1.443 ns, hold +0.121 ns, power 118.99 mW, 46,225
synthesized cells, 618,270 um2 of cells. Both open items stand in
signoff/pending with their causes (run 18).

Own checks
----------

::

  own checks: scan-shift PASS, xprop PASS, clock-tree PASS, check-rules FAIL, rules-script PASS, views-check PASS, gate-check PASS
  PASS clock-skew: clk_dec at ss_100C_1v60, 0.466 ns between register and SRAM clock pins (registers alone 0.466 ns), limit 0.6 ns
  PASS clock-insertion: clk_dec at ss_100C_1v60, latest arrival 3.254 ns (registers 3.254 ns), limit 3.5 ns
  FAIL rules-clock-trunk: 6 shapes (2.32 um of wire) off met3 and met4, such as clknet_2_0_0__00646_ met2 segment (1842.460 952.270) to (1842.600 953.770); ...
  PASS rules-reserved-tracks: 678 reserved met4 tracks, 0.450 um clear of each centre line, 53663 met4 shapes, all clear
  gate-check: RTL: 28 gates, 3 runs, 0 failed

The clock-trunk rule's miss is run 18's, listed in signoff/pending as
check-rules. ``make own-checks-bad`` on the same clone shows all seven
checks failing on their planted faults; the gate check's bad input,
release 1.1's RTL, misses 75 gate and run pairs (the 25 new gates in three
runs).

What was not run
----------------

- ``signoff run --release``: with two items open it cannot pass, and it was
  not run.
- The pin comparison with 1.1 and the timing-model comparison were run on
  the working tree's build of the same inputs (run 18), not on this clone.
