Run 36: slot weight floor and starting utilization of release 1.4.1
===================================================================

Two figures that the documents lacked: the smallest slot weight W at which
the specified arithmetic decodes an error-free codeword, for the CONFIG
row, and the starting utilization of the release, for the targets table
and the floorplan.

Slot weight
-----------

``model/weight_floor.py`` encodes random information bits, puts a pulse in
every symbol's slot and nothing else, and decodes at ``ITER_MAX`` 16 with
the reference model. A codeword fails if its output carries m_error or a
wrong bit. The first run tried every W from 1 to 63 on four codewords of
each format, the second W 4 to 8 on 24 codewords::

  python3 model/weight_floor.py --processes 4
  ppm4_r13   failing W none
  ppm4_r12   failing W 1
  ppm4_r23   failing W 1 2 4
  ppm8_r13   failing W 1
  ppm8_r12   failing W 1 2
  ppm8_r23   failing W 1 3
  ppm16_r13  failing W 1
  ppm16_r12  failing W 2
  ppm16_r23  failing W 1 2 3 4
  weight floor: every format decodes 4 error-free codewords at ITER_MAX 16 from W 5, tried W 1 ... 63

  python3 model/weight_floor.py --processes 6 --codewords 24 --weights 4 8
  ppm4_r23   failing W 4 5
  ppm16_r23  failing W 4
  weight floor: every format decodes 24 error-free codewords at ITER_MAX 16 from W 6, tried W 4 to 8

(the formats without a failing W are left out of the second listing). The
failures are not monotonic in W at low weights, and more codewords moved the
floor from 5 to 6, so 6 is a floor found on 36 codewords a format, not a
bound. Every W from 6 to 63 decoded every codeword tried. The CONFIG row now
gives W from 6 to 63. A W below 6 belongs to a channel whose detections
carry less than about 1.5 nats, at four steps a nat.

Starting utilization
--------------------

Release 1.4.1 was built again from c6c332a in a worktree of its own on an
empty build folder (``make eco-handoff NUM_CORES=4 ROUTE_THREADS=4``), which
also gave the reference abstract for the next release's pins. Both routed
DEFs are byte for byte run 35's (14_eco.def 060b3631..., 16_logic_eco.def
bc68a568...). ``make check-floorplan`` on it::

  PASS floorplan-start-utilization: 50.88% of 1167600 um2 placeable by 66743 cells (594021 um2), target 50.4 +- 0.5%
  PASS floorplan-placed-utilization: 56.79% of 1167600 um2 placeable by 78687 cells (663073 um2), target 50.4% to 58.4%

The ECO adds and removes no cell, so 1.4.1 starts where 1.4 does. The
outline was solved at RTL freeze for a 48% start, and release 1.3's memory
test came inside it (design review T5), so the check holds the start to
50.4% with 0.5% either way. The README's targets table gains the row.
