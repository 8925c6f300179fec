Run 10: clock trunks kept to met3 and met4
==========================================

The project's rule puts every clock trunk net, from the port to the last cell
that passes the clock on, on met3 and met4, with only the via stacks down to
a cell pin below met3 and inside the cell. Run 07 broke it with 47 shapes
(16.2 um) and run 09, on the floorplan of run 08, with 476 (260.5 um)::

  FAIL rules-clock-trunk: 476 shapes (260.50 um of wire) off met3 and met4, such as clk_dec_root met2 segment (1372.800 756.160) to (1372.940 757.250)

Diagnosis
---------

The check counts a net as a trunk if it drives a buffer, inverter or clock
gate, which is the whole tree above the leaf nets (about 235 nets and 860
cells), and passes a met1 or met2 shape only inside a cell on the net. On the
layout of run 07 the shapes were of four kinds:

.. list-table::
   :header-rows: 1

   * - Kind
     - Shapes (um)
     - Cause
   * - Via stack leaving through the cell's top or bottom edge
     - 20 (10.0)
     - The pins are on li1. The double-spaced met3 wire needs its track and
       both neighbours free, and where those were taken over the cell, the
       router put the met2 to met3 via in the next row.
   * - Access stack just beside the cell
     - 23 (4.6)
     - The li1 pin bars end 0.09 to 0.12 um from the cell side, and the
       router put the via pads on the neighbouring site's met2 track.
   * - HCLK's pin on met2
     - 2 (0.9)
     - The rule counts from the port, and the north pins were on met2.
   * - Leaf net made a trunk after routing
     - 2 (0.7)
     - The antenna repair hung a buffer on a leaf clock net.

Placement on the site grid was checked and is not a cause.

Attempts
--------

On the layout of run 07, in a separate tree:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Trunk shapes (um)
     - Router markers
     - Verdict
   * - Trunk nets routed first
     - 47 (16.2)
     - 0
     - No change: clock nets already go first.
   * - Frames of met1 and met2 obstructions round every trunk cell, from
       the tree on, at default spacing
     - 7 (4.4)
     - 1,189
     - Neighbours' pin access runs into the frames. Rejected.
   * - Frames at zero spacing, cut at supply shapes, present only while the
       detailed router runs, a site of padding on each side, HCLK's pin on
       met4, clock nets kept from the antenna repair
     - 0
     - 0
     - Taken.

On the floorplan of run 07 the last attempt came with 53 slew misses, the
full channels of that floorplan again. On the floorplan of run 08 it leaves
none.

Results
-------

Commit of this record's flow (settings in flow/settings.mk, procedures in
flow/backend.tcl), RTL f6656ae, built with ``make handoff`` in the working
tree and signed off as a whole with ``--record`` as ``final-3``, then ``make
own-checks``::

  SIGNOFF OPEN scppm_decoder (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
  PASS rules-clock-trunk: 235 clock trunk nets, wired on met3 and met4 alone
  PASS rules-reserved-tracks: 678 reserved met4 tracks, 0.450 um clear of each centre line, 52368 met4 shapes, all clear
  PASS rules-padding: 14414 cells of 156 padded masters, 0.460 um a side, all clear
  own-checks: 4 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Item
     - Run 09
     - Run 10
   * - Clock-trunk shapes off met3 and met4
     - 476 (260.5 um)
     - 0
   * - Setup, hold (ns)
     - +1.70, +0.146
     - +1.12, +0.137
   * - clk_dec skew, insertion at ss (ns)
     - 0.263, 3.363
     - 0.269, 3.160
   * - Slew and capacitance misses
     - 0
     - 0
   * - Static drop, worst rail
     - 0.98%
     - 0.98%
   * - Power, workload (mW)
     - 139.9
     - 138.3
   * - Placed cells
     - 58,257
     - 58,147

Setup slack fell by 0.58 ns, as the padding and frames lengthen some
paths near the trunk cells; it is still well clear. Every clock net stays
dont_touch from the first antenna repair on, so the repairs pass over them.
An antenna fault on a clock net would be counted by the checks but not
mended by the flow.

Clean rebuild
-------------

A fresh clone of commit 905e0dd beside the project, with an empty build
folder, was built and signed off with ``make signoff``. It gave the same
figures to the last digit, and the record check passed against
runs/signoff.csv::

  SIGNOFF OPEN scppm_decoder (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults
  own-checks: 4 passed, 0 failed
