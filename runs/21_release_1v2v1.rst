Run 21: release 1.2.1
=====================

Release 1.2.1's build inputs are commit 1939d9c (later commits change
documents and the layout picture alone). A fresh clone of it beside the
project, so that the lock compares, with an empty build folder, was built
and signed off with ``make signoff``: synthesis and every layout stage of 1.2
to its hand-off views, 1.2's sign-off and own checks, then the patched
copy's synthesis, the ECO stages, 1.2.1's hand-off views, 1.2.1's sign-off
and own checks. It took 53 minutes 9 seconds, with a CI run beside it for
17 minutes, and ended with exit status 2, because 1.2's own rule check
fails as listed (below). ``git diff 24a088e -- rtl constraints`` is empty.

1.2 rebuilt
-----------

13_eco.def of the clone equals the working build's of run 20 byte for byte
(sha256 0556d7ec...cb3ca), and 1.2's sign-off gives run 19's verdict with
its record check passing against run 18's rows:

::

  OPEN  crossings    7 of 8 items passed, 136 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF OPEN scppm_decoder (not signed off): 28 passed; open: crossings, goals; not applicable: frozen, rebuilt, levels, faults
  own checks: scan-shift PASS, xprop PASS, clock-tree PASS, check-rules FAIL, rules-script PASS, views-check PASS, gate-check PASS

The 1.2 rule check fails on the same 6 shapes (2.32 um) as in run 19.

Release 1.2.1
-------------

15_spare_route.def equals run 20's (sha256 32949bd4...a8cea).

::

  PASS  structure    7 of 7 items passed, 65 s
  PASS  crossings    8 of 8 items passed, 143 s
  PASS  electrical   19 of 19 items passed, 178 s
  PASS  slack        48 of 48 items passed, 183 s
  PASS  frozen       7 of 7 items passed, 261 s
  PASS  equiv        6 of 6 items passed, 550 s
  PASS  lvs          11 of 11 items passed, 862 s
  PASS  mutants      4 of 4 items passed, 895 s
  PASS  drc          3 of 3 items passed, 1316 s
  OPEN  goals        8 of 9 items passed, 0 s
          fail power_mw: 118.99 (at most 115) [open: ...]
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF OPEN scppm_decoder_1v2v1 (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults
  own checks: scan-shift PASS, xprop PASS, clock-tree PASS, check-rules PASS, rules-script PASS, views-check PASS, gate-check PASS
  own-checks: 7 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (run 19)
     - 1.2.1
   * - Crossings
     - open, dec_rst_n past the synchronizer
     - pass, dec_rst_n in 2 crossings (the synchronizer's flops)
   * - Clock-trunk wire off met3 and met4
     - 6 shapes, 2.32 um
     - 0 (245 trunk nets)
   * - Cells added, removed, resized, moved; nets routed again
     -
     - 0, 0, 0, 0; 5
   * - Setup at ss, hold at ff
     - +1.443 ns, +0.121 ns
     - +1.443 ns, +0.121 ns
   * - Skew and insertion at ss
     - 0.466 ns, 3.254 ns
     - 0.466 ns, 3.254 ns
   * - Power at the workload
     - 118.99 mW
     - 118.99 mW (open, signoff/pending)
   * - IR drop
     - 0.83%
     - 0.83%
   * - Mutants, control mutants
     - 26 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - Coverage, lines and branches
     - 99.6%, 99.3%
     - 99.6%, 99.4%
   * - Timing-model arcs moved over 0.05 ns at ss
     -
     - 1 (dec_rst_n to clk_dec, +9.916 to -0.753 ns), and dec_rst_n's arc to HCLK gone

The mutant survivors are run 20's (22, 25, 28; control 95, 98, 108), and
``make eco-views-diff`` in the clone gives run 20's list. ``make
own-checks-bad`` on the same clone shows every planted fault failing,
the gate check's four bad inputs among them:

::

  PASS gate-check-bad: release 1.1's RTL failed, 75 gate and run pairs missing
  PASS gate-check-bad: the second attempt's port gates failed the edge after an access and the edges in reset
  PASS gate-check-bad: the reader that keeps its last word failed the idle rule
  PASS gate-check-bad: the table whose word changes without a load failed on clk_dec

The hand-off views are written one corner to a session, as before, so the
fast model holds no slow delays.

What was not run
----------------

- ``signoff run --release``: with the power goal open neither configuration
  can pass, and it was not run.
- ``make timing-notes`` and the spare-mux method were run on the working
  build (run 20), not on this clone.
