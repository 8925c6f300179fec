Run 16: release 1.1
===================

Release 1.1 is commit e5b0e7a (tag v1.1). A fresh clone of it beside the
project, with an empty build folder, was built and signed off with ``make
signoff``: synthesis and every layout stage of release 1.0 to its ECO stage
and hand-off views, the whole 1.0 sign-off, then the patched copy, its
synthesis, the two ECO stages and the 1.1 views, the whole 1.1 sign-off,
and the project's own checks on both databases. It took 47 minutes and 6
seconds and ended with exit status 0.

Release 1.0 rebuilt unchanged: 13_eco.odb and 13_eco.def of the clone are
byte for byte those built from commit 018b5ef, the last commit before the
ECO work. So are the 1.0 LEF, Liberty and netlist views. The 1.0 GDS differs
only in the time stamps of its library and cell records, compared record by
record by hand. ``git diff 9f09d28 -- rtl constraints`` is empty.

Sign-off
--------

::

  OPEN  mutants      3 of 4 items passed, 657 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF OPEN scppm_decoder (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

  PASS  frozen       7 of 7 items passed
  PASS  equiv        6 of 6 items passed, 514 s
  PASS  rtl          6 of 6 items passed, 669 s
  PASS  mutants      4 of 4 items passed, 734 s
  PASS  drc          3 of 3 items passed, 1262 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS scppm_decoder_1v1: 31 passed; not applicable: rebuilt, levels, faults

Release 1.1 is signed off. Release 1.0 stays open on its mutant bar, as in
run 13, with the same figures. On the same clone the 1.1 configuration also
passed at the release bars, where nothing may be open
(``signoff run signoff/scppm_decoder_1v1.toml --release``, 26 minutes)::

  SIGNOFF PASS scppm_decoder_1v1: 31 passed; not applicable: rebuilt, levels, faults

The 1.1 figures equal those of run 15, and the record check passed against
the rows that run 15 wrote.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - Setup, hold, worst over modes and corners
     - +1.119 ns, +0.137 ns
     - +1.119 ns, +0.138 ns
   * - bench_iteration_cycles
     - 12,480
     - 12,480
   * - Power, workload at tt_025C_1v80
     - 138.35 mW
     - 137.57 mW (goal: at most 138.3)
   * - Static IR drop, worst rail
     - 0.98%
     - 0.97%
   * - Placed cells, cell area
     - 58,147, 615,341 um2
     - 58,175, 615,517 um2
   * - Synthesized cells
     - 46,076
     - 45,864 (the patched copy)
   * - DRC, LVS
     - 0 markers, clean
     - 0 markers, clean
   * - Mutants, all and control
     - 25 of 30, 17 of 20
     - 26 of 30, 17 of 20

Own checks
----------

Both databases pass all six own checks, and HCLK's tree is within clk_dec's
limits on both. On 1.1 the loader-gate check passes in all five bench runs.

::

  own-checks: 6 passed, 0 failed                                   (1.0)
  own-checks: 6 passed, 0 failed                                   (1.1)
  PASS clock-skew: clk_dec at ss_100C_1v60, 0.267 ns between register clock pins, limit 0.6 ns
  PASS clock-insertion: clk_dec at ss_100C_1v60, latest arrival 3.173 ns (registers 3.173 ns), limit 3.5 ns
  PASS rules-reserved-tracks: 678 reserved met4 tracks, 0.450 um clear of each centre line, 52701 met4 shapes, all clear
  PASS loader-gate: patched copy: +test=workload: closed in 33209 of 151705 cycles (21.9%)
  PASS loader-gate: patched copy: +test=pull +seed=2: closed in 304496 of 556339 cycles (54.7%)

The clock tree check read 3.173 ns of insertion at ss here and 3.174 ns in
run 15, on the same DEF and parasitics. We have not found the cause of that
1 ps.

What was not run
----------------

- The own checks' planted faults are not part of ``make signoff``. ``make
  own-checks-bad-1v1`` ran them on the working tree with the 1.1 settings
  after this run: every own check failed on its fault, and the loader-gate
  check failed on the 1.0 RTL in all five bench runs, as each must. Its
  four-state reset fault had not reached the patched copy before, since the
  target named the register file by its path in rtl/; it now takes the
  file from the list that it is given (commit after e5b0e7a).
- The channel-use measurement (``make channels``) was not repeated on 1.1.
