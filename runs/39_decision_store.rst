Run 39: a decision store in registers, laid out and taken out
==============================================================

Release 1.5 decodes a codeword a second time after every first pass below
ITER_MAX, so a pass in iteration i costs 2i iterations and the ITER_MAX
table fell to about half (9 at PPM-16, rate 1/2 on 16 lanes). We tried to
keep each outer half's decisions instead and stop at the first pass, with
the table back at N = (208,333 - C) / I.

No memory of the plan has room for the K decisions through the outer half
that makes them at PPM-16 (58 slot words and 40 extrinsic words are free at
rate 2/3, against 314 words), so the decisions went into registers: a shift
register of 314 words of 32 bits in three clock-gated segments of 157, 79
and 78 words, written as the CRC reads each chunk and read out after the
CRC is known (commit 24fc912, specification 6d6e1e2).

Function
--------

The model stopped at the first pass, and every case and vector checked
against it. The bench, changed for that rule, passed all twelve lines on
the RTL at 10.666 and 12.8 ns in the simulator. pass_late (a PPM-16, rate
1/2 codeword whose CRC first passes in iteration 9, at ITER_MAX 16) left
112,561 cycles after its last slot word, where release 1.5's RTL took
224,644 cycles and failed the 208,333-cycle limit.

Layout
------

Synthesis, placement, the clock tree and global routing of the store's RTL
in the locked outline, with 1.5's floorplan and settings (build folder
emptied, NUM_CORES 8):

.. list-table::
   :header-rows: 1

   * - Figure
     - Store (24fc912)
     - Without it (run 40's RTL)
   * - Synthesized cells, registers
     - 61,162, 21,072
     - 51,058, 11,047
   * - Planned utilization of 1.168 mm2
     - 73.6%
     - 50.9%
   * - Movable cell area after placement
     - 925,234 um2
     - 645,434 um2
   * - Global placement's final overflow, target density
     - 0.099, 1.01
     -
   * - Clock tree, latest register (estimate after the tree)
     - 4.06 ns, to the store's first segment
     - 3.24 ns
   * - Global routing, demand of the resource
     - 68.9% (met2 80.8%, met4 80.8%)
     - 35.5%
   * - Die above what detailed routing can fill
     - 61.8%, up to 1,772%
     - 10.5%, up to 119%

::

  [WARNING GRT-1285] 5254 nets must cross the edge of the area from (0.0, 552.0) to
  (2495.3, 1062.6) um, but at these settings the router counts 3675 tracks across it
  [ERROR GRT-0116] Global routing finished with congestion.

The store's 10,048 scan flops are 0.26 mm2, and the band between the macro
rows could not hold them with the crossbar. The cells spilled into the
channels, and the nets between the band and the channels needed 5,254
crossings of the band's edge where 3,675 tracks exist. The tree behind the
store's first segment (5,024 flops) also reached 4.06 ns, against the
insertion limit of 3.5 ns. An independent review of the change found the
same utilization before the run (design review row Q1).

Outcome
-------

The store was taken out (733fcb9, 640f92c). Plain flops scanned through the
store's own shift path would still be about 0.20 mm2, and the SRAMs' spare
bits at PPM-16 (about 8,700, scattered) can't hold 10,046 decisions, so no
store fits the outline. The release keeps the second decode where 2i fits
in ITER_MAX and takes the iteration after the pass where it does not (run
40), which restores the table.

Not done: no detailed route, power or sign-off of the store, since global
routing failed.
