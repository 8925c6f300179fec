Run 09: recorded sign-off after the channel change and the bench work
======================================================================

Commit 3d6f230 (RTL f6656ae, flow of run 08, bench with the records run and
the every-cycle output checks) was built with ``make handoff`` in the
working tree and signed off as a whole with ``--record`` (``--out
build/signoff/final-2``), followed by ``make own-checks`` on its 13_eco
database. The layout equals that of run 08 (same figures to the last digit).
runs/signoff.csv holds the run's figures.

::

  OPEN  mutants      3 of 4 items passed, 692 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
  PASS  coverage     3 of 3 items passed, 345 s
  PASS  electrical   19 of 19 items passed
  SIGNOFF OPEN scppm_decoder (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Own checks::

  PASS clock-skew: clk_dec at ss_100C_1v60, 0.263 ns between register clock pins, limit 0.6 ns
  PASS clock-insertion: clk_dec at ss_100C_1v60, latest arrival 3.363 ns (registers 3.341 ns), limit 3.5 ns
  FAIL rules-clock-trunk: 476 shapes (260.50 um of wire) off met3 and met4
  PASS rules-reserved-tracks: 678 reserved met4 tracks, 0.450 um clear of each centre line, 48833 met4 shapes, all clear
  PASS rules-padding: 14412 cells of 156 padded masters, 0.460 um a side, all clear
  own-checks: 3 passed, 1 failed

Scan shift passes on all 12 chains and the four-state reset check on all
four reset orders.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 07
     - Run 09
   * - Checks passed
     - 26
     - 28
   * - Open in sign-off
     - mutants, electrical
     - mutants
   * - Mutants, all and control
     - 24 of 30, 16 of 20
     - 25 of 30, 17 of 20
   * - Setup, hold (ns)
     - +1.14, +0.127
     - +1.70, +0.146
   * - clk_dec skew, insertion at ss (ns)
     - 0.183, 3.046
     - 0.263, 3.363
   * - Clock-trunk shapes off met3 and met4
     - 47 (16.2 um)
     - 476 (260.5 um)

Mutants
-------

The draw changed with the merge of the two FIFO modules, which took the
record queue's mutant out of it, so the records run, which catches that
mutant in a broken copy, could not raise the count. The five survivors are
two resets that every start sets again, a prior mask over entries that are
always zero, a metric difference beyond the span, and the inner clock gate's
enable. The mutant runs read the RTL without its assertions, so the top's
clock-gate assertions, which fail every bench run on a copy with that
enable's tail test inverted, do not count there. The bench cannot look
inside the block, and the enable changes only power at the ports.

Clock trunk
-----------

Three attempts were made on the layout of run 07, in a separate tree:
routing the trunk nets first (no change, 47 shapes), frames of obstructions
on met1 and met2 round every trunk cell from the tree on (7 shapes, but
1,189 router markers), and frames only while the detailed router runs, with
one site of padding, HCLK's pin moved to met4 and the clock nets kept from the
antenna cures (0 shapes, 0 router markers). On that older floorplan the last
attempt raised the slew misses (53 pins) and left one antenna violation
after the ECO, so it was not taken into this run; it stays to be tried on
the floorplan of run 08. The rule's count on this run's layout, where no
such measure is in place, is 476 shapes.
