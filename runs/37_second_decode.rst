Run 37: the second decode, its reviews and its first layout
===========================================================

Release 1.4.1 sent the decisions of the iteration after the first pass, so a
codeword whose next iteration failed its CRC left with m_error and wrong
bits. late_fail shows it: iterations 1 to 4 fail, 5 passes, 6 fails, and
the frame of iteration 6 carried one wrong bit (word 55, ce2829d1 against
the transmitted ce2869d1). From commit 365af36 the codeword is decoded a
second time up to the passing iteration, which is the output iteration
(*SCPPM decoder block: specification*, section Iterations and output).

Model
-----

``python3 model/scppm_model.py check`` passes on all 19 case files. The
locked cases keep their output words and m_error. late_fail was written
again from its channel and seed: the same slot words, output word 55
ce2869d1, no m_error, output iteration 5, ten iterations run. The schedule
model gives the new ITER_MAX table, the whole part of N / 2 + 1.

What the table costs, from ``python3 model/iteration_cost.py`` (the first
16 iterations of 200 codewords a channel, seeds 30000 to 30199; a codeword
counts as lost when no output iteration within the table would pass)::

  PPM-16, rate 1/2, background 0.050, 200 codewords a channel, seeds from 30000
  Signal   lost, ITER_MAX 16 before  lost, ITER_MAX 9 after  lost, ITER_MAX 16 after
  1.75                          0                     42                      0
  1.80                          0                     11                      0
  1.90                          0                      0                      0

None of the 600 codewords was a late failure. The threshold moves by about
0.1 signal photons, about 0.3 dB.

Reviews
-------

Two reviews of the change, each by a reviewer with no part in it, worked
cases through the changed sections, the models and simulations of the RTL.
They found the bench not yet changed (S1, blocking), the table's cost (S2)
and CONFIG's reset ITER_MAX above the table (S3), both major, and four minor
faults (S4 to S7). Both proposed a second decode only where 2i is within
ITER_MAX, which keeps the table but leaves the late failure in the late
passes, so it was not taken. The design review lists the rows with their
fixes.

Bench
-----

Every bench line passed on the RTL at 10.666 and 12.8 ns in the simulator
(workload 7 and 6 s, formats 19 and 22 s, memtest_start 39 and 30 s,
build included). The never_pass,late_fail line with the three new vectors
passed at both periods::

  codeword 1 (late_fail) sent at cycle 328357, 124804 cycles after its last slot word
  codeword 3 (pass_first) sent at cycle 399190, 32644 cycles after its last slot word
  codeword 4 (pass_before_last) sent at cycle 465488, 65284 cycles after its last slot word
  codeword 5 (pass_at_last) sent at cycle 499145, 32644 cycles after its last slot word

On a copy of the RTL with 1.4.1's rule the same line fails on late_fail's
word 55, and with the word check off on FAILURES and the iteration count.
``make iteration-probe`` passed at 16 and 8 lanes, 0 mismatches against the
schedule model.

First layout
------------

365af36 from an empty build folder (``NUM_CORES=4 ROUTE_THREADS=6``), ten
minutes to 14_eco. The floorplan starts at 50.87% (66,516 cells, 593,940 um2)
and places at 56.80%. ``signoff run --only slack,electrical`` at 93.75 MHz::

  PASS  slack        48 of 48 items passed
  FAIL  electrical   17 of 19 items passed
        fail slew/func/ss_100C_1v60: 2 pins over; worst _57005_/C1 1.222 ns (at most 0.75), _57004_/X 1.221 ns (at most 0.75)
  figures: period_ns=10.666 setup_slack_ns=0.76539 hold_slack_ns=0.12965

The net between them (``_18442_``, an a22o_1 into an a221o_2 83 um away)
had 54 lines of routing in 13_eco.def and 125 in 14_eco.def: the second ECO
round's detailed route, repairing a neighbour, took it round to about
400 um and 80 fF, after the round had read its slews. The round now reads
the slews again on its own wiring and sizes their drivers up, up to three
reads (372a159). On the same 13_eco database, byte for byte the one before
the change of the script, the second read sized the a22o_1 to an a22o_4,
whose net then read 0.112 ns, and the third read found one driver under the
margin already at its strongest and none over the limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - 14_eco before
     - 14_eco after
   * - Worst slew, _57004_/X, ss
     - 1.28 ns (a22o_1)
     - 0.112 ns (a22o_4)
   * - Setup, hold (the stage's own report)
     - +0.65, +0.15 ns
     - +0.65, +0.15 ns

Sign-off of the working build
-----------------------------

With the round's fix the working build's views were written again, and
both configurations ran one after another with ``--record``, which wrote
their rows of runs/signoff.csv (851a917)::

  SIGNOFF PASS scppm_decoder_94mhz: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  figures: synth_cells=50565 cell_area_um2=6.7506e+05 power_mw=144.61 setup_slack_ns=0.7655 hold_slack_ns=0.12965
  SIGNOFF PASS scppm_decoder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  figures: synth_cells=50565 cell_area_um2=6.7506e+05 power_mw=120.77 setup_slack_ns=2.1024 hold_slack_ns=0.12965

Mutants caught 27 of 30 and 17 of 20 in both, with 2, 25, 29, 94, 98 and
109 surviving (2 in place of 31, as run 29 explains), and the bench's runs
took 145 s at 10.666 ns and 117 s at 12.8 ns. ``make own-checks-release``
with 1.4.1's abstract, built at c6c332a in run 36, as the pins' reference
passed every check: 9 of 9 at 10.666 ns (clk_dec skew 0.391 ns and
insertion 3.243 ns at ss, 221 reset-domain crossings at 50 flops), xprop
and the gate check at 12.8 ns, HCLK's tree (0.106 ns at ss), and pins,
outline and edge order equal to 1.4.1's.
