Run 13: release 1.0
===================

Release 1.0 is commit 9f09d28. A fresh clone of it beside the project, with
an empty build folder, was built and signed off with ``make signoff``:
synthesis, every layout stage to the ECO, the GDS and the hand-off views,
then the whole sign-off (``build/signoff/scppm_decoder``) and the project's
own checks on the routed database. It took 29 minutes and 27 seconds, the
layout stages about four of them. The layout, and every sign-off figure but
the simulator's run time, equal those of sign-off run final-3.

Sign-off
--------

::

  OPEN  mutants      3 of 4 items passed, 933 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
  PASS  drc          3 of 3 items passed, 1447 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF OPEN scppm_decoder (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

The block is not signed off. The one open item is the mutant bar, which
signoff/pending lists with its figure and the causes of the five survivors
(run 11). The record check passed against runs/signoff.csv, so that file,
written by final-3, holds this run's figures too.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run
   * - Setup, hold, worst over modes and corners
     - +1.119 ns (func, ss_100C_1v60), +0.137 ns (ff_n40C_1v95)
   * - bench_iteration_cycles, PPM-16, rate 1/2, 16 lanes
     - 12,480 (bound 12,500)
   * - Static IR drop, worst rail
     - 0.98%
   * - Power, workload at tt_025C_1v80
     - 138.3 mW
   * - Placed cells, cell area
     - 58,147, 615,341 um2
   * - DRC, LVS
     - 0 markers, clean
   * - Mutants, all and control
     - 25 of 30, 17 of 20

Own checks
----------

::

  PASS scan-trace: 12 chains over 10746 scan flops, lockup latches 1, lengths 895 to 896
  PASS clock-skew: clk_dec at ss_100C_1v60, 0.269 ns between register clock pins, limit 0.6 ns
  PASS clock-insertion: clk_dec at ss_100C_1v60, latest arrival 3.160 ns (registers 3.160 ns), limit 3.5 ns
  PASS clock-skew: clk_dec at ff_n40C_1v95, 0.092 ns between register clock pins, limit 0.6 ns
  PASS rules-clock-trunk: 235 clock trunk nets, wired on met3 and met4 alone
  PASS rules-reserved-tracks: 678 reserved met4 tracks, 0.450 um clear of each centre line, 52368 met4 shapes, all clear
  PASS rules-padding: 14414 cells of 156 padded masters, 0.460 um a side, all clear
  PASS rules-script: 1803 met4 obstructions in 3_floorplan.odb, as the rules stage; padding: 156 masters, 1 site each side; ...
  PASS views-ss_100C_1v60: model within 0.02 ns of the flat netlist at ss_100C_1v60 or below it, 10 groups and 159 timed ports, ...
  own-checks: 6 passed, 0 failed

The four-state reset check passed all four reset orders, scan shift all 12
chains, and the timing models all three corners. HCLK's tree, measured for
the integration notes, has 0.095, 0.056 and 0.042 ns of skew and 1.100,
0.631 and 0.438 ns of insertion delay at ss, tt and ff. In the same clone,
``make own-checks-bad`` then saw each of the six checks fail on its planted
fault, and ``make pin-table abstract-picture`` wrote doc/pins.rst and
doc/abstract_corner.png byte for byte as committed.

Hand-off views
--------------

Built into build/flow/handoff/: scppm_decoder.gds (114 MB), scppm_decoder.lef,
the three Liberty models, scppm_decoder.v, one SPEF a corner,
scppm_decoder_func.sdc and scppm_decoder_shift.sdc, and rules.tcl.

Two faults in the views were found and fixed before this run, so the views
of earlier runs must not be used. The timing models had been written from a
session that had extracted the wires but not read them back, so they were
wire-free and up to 2.67 ns optimistic at ss (found by the new views
check). The abstract obstructed met5 over the whole block around the supply
straps, which took met5 from the chip.

Not run
-------

- ``signoff run --release``: its bars admit nothing open, and the mutant bar
  is open, so it cannot pass.
- No test patterns were made for the scan chains, and no chip-level timing
  was run with the models.
