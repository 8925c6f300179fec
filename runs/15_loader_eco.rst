Run 15: release 1.1, the loader clock-gate ECO
==============================================

The gate probe of run 14 showed that ``u_loader_gate`` never closed. Its
enable held ``loader_clock_enable``, which iteration control drove with
``inner_clock_enable | outer_clock_enable | load_enable``, and load_enable
is high whenever no codeword decodes. The 730 flops of the slot loader
were therefore clocked in every cycle. Release 1.1 drops that term, so the
gate's enable is ``loader_active | s_valid | ~rst_n`` (specification,
section The loader's clock). The change is eco/loader_clock_gate.patch,
applied by make to a copy of rtl/ in build/eco/src; rtl/ and constraints/
are those of release 1.0.

We made the change as a functional ECO on the routed 1.0 database, since
1.0 is handed off. The layout has no spare cells, so it is a placement ECO:

- The patched copy is synthesized like the design. scripts/eco_cone.py
  takes the fan-in cone of ``u_loader_gate.u_cell/GATE`` from that netlist
  back to registers and ports, with buffers passed through. It has 21
  gates over 33 leaves: 30 register outputs and three ports (s_valid, and
  dec_rst_n with test_mode for the reset bypass).
- Stage 14_eco_place reads 13_eco, finds each leaf by register or port
  name, makes the 21 gates and their nets, moves the GATE pin to the new
  cone and removes the 10 gates of the old enable that then drive nothing.
  The new cells start at the clock gate and are legalized with every 1.0
  cell locked. Repair works with the 1.0 wires' extracted parasitics and
  with every 1.0 cell dont_touch, so it can only add buffers (5 here).
  The touched nets are routed again globally.
- Stage 15_eco_route routes them in detail, extracts, and repairs once
  more with buffers (11 slew misses and 1 capacitance miss on leaf nets
  that grew branches to the gate, 11 buffers added). It then routes again,
  checks antennas and fills.

The first trial let repair resize a port buffer of 1.0 and let
legalization move another whose status was not PLACED. The frozen
placement check failed on both, and the stages now hold every 1.0 cell
(commit c41c701).

Sign-off of release 1.1
-----------------------

The 1.1 configuration (signoff/scppm_decoder_1v1.toml) compares the ECO
netlist with the synthesis of the patched copy (equiv) and with the
patched RTL (rtl), and the layout with the routed 1.0 database (frozen).
Run on the working tree at commit 526c491, ``--record``::

  PASS  frozen       7 of 7 items passed, 229 s
  PASS  equiv        6 of 6 items passed, 479 s
  PASS  rtl          6 of 6 items passed, 606 s
  PASS  mutants      4 of 4 items passed, 687 s
  PASS  drc          3 of 3 items passed, 1134 s
  PASS  goals        6 of 6 items passed, 0 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS scppm_decoder_1v1: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (run 13)
     - 1.1 (this run)
   * - Setup, worst over modes and corners
     - +1.119 ns
     - +1.119 ns (same path)
   * - Hold, worst over modes and corners
     - +0.137 ns
     - +0.138 ns
   * - Path into the loader gate's enable, setup at ss, hold at ff
     - +2.399 ns, +0.971 ns
     - +2.571 ns, +1.108 ns
   * - Power, workload at tt_025C_1v80
     - 138.35 mW
     - 137.57 mW
   * - Static IR drop, worst rail
     - 0.98%
     - 0.97%
   * - Placed cells, cell area
     - 58,147, 615,341 um2
     - 58,175, 615,517 um2
   * - Frozen: cells added, removed, resized, moved; nets rerouted
     - none
     - 37, 10, 0, 0; 315
   * - clk_dec skew, ss / tt / ff
     - 0.269 / 0.135 / 0.092 ns
     - 0.268 / 0.134 / 0.092 ns
   * - clk_dec insertion, ss / tt / ff
     - 3.160 / 1.760 / 1.184 ns
     - 3.174 / 1.768 / 1.188 ns
   * - DRC, LVS, antenna, electrical
     - clean
     - clean
   * - Mutants, all and control
     - 25 of 30, 17 of 20
     - 26 of 30, 17 of 20

The DEF holds 38 cells that 1.0 lacks: the 21 gates of the cone, 16 repair
buffers and one antenna diode from the router. The frozen check reports 37
added, and we have not found which one it leaves out. The placed cells grew
by 28, the 38 less the 10 removed.

Gate probe
----------

Cycles with each gate closed, after reset (``make eco-gate-check`` on the
patched copy, ``make eco-gate-check-bad`` on the 1.0 RTL):

.. list-table::
   :header-rows: 1

   * - Bench run
     - Cycles
     - Loader, 1.0
     - Loader, 1.1
     - Inner, both
     - Outer, both
   * - workload
     - 151,705
     - 0
     - 33,209 (21.9%)
     - 103,813
     - 49,783
   * - ahb
     - 159,666
     - 0
     - 101,567 (63.6%)
     - 108,236
     - 57,047
   * - framing, seed 3
     - 234,312
     - 0
     - 81,051 (34.6%)
     - 170,456
     - 70,272
   * - resets, seed 1
     - 297,714
     - 0
     - 198,242 (66.6%)
     - 214,894
     - 100,202
   * - pull, seed 2
     - 556,339
     - 0
     - 304,496 (54.7%)
     - 321,409
     - 248,759

The inner and outer gates are unchanged. In the workload the loader's
clock still runs in 78% of the cycles: the streams run through every inner
half, the outer decoder reaches the edge metrics through the loader's port
during outer halves, and the next codeword loads during the output
iteration. In the resets run 14 dec_rst_n and 12 HRESETn assertions arrive
with the loader's gate closed, and 2 and 3 in the ahb run; the bench
passes all of them (design review, R26).

Power
-----

The saving at the workload is 0.78 mW, 0.56% of the block. It comes from
the clock net behind the loader's gate and the loader's flops, whose clock
pins no longer toggle while the gate is closed. The 1.0 breakdown is from
a power-only sign-off run on the 1.0 database (``--only power``).

.. list-table::
   :header-rows: 1

   * - Power at the workload, tt_025C_1v80 (mW)
     - 1.0
     - 1.1
     - Change
   * - Total
     - 138.347
     - 137.572
     - -0.775
   * - Clock network
     - 13.519
     - 13.265
     - -0.254
   * - Sequential cells
     - 27.023
     - 26.499
     - -0.524
   * - Combinational cells
     - 14.316
     - 14.318
     - +0.002
   * - SRAM macros
     - 83.490
     - 83.490
     - 0

The power check is repeatable: the release run and the release-bar run of
1.0 (runs 13 and 14) and the power-only run above, three sign-off runs of
one database, gave 138.347 mW each time, and the two 1.1 runs of this
record gave 137.57 mW. The saving
is therefore the change's, not noise, since the rest of the layout is 1.0's
cell for cell. It is smaller than the spread between layouts of the same
RTL in runs 05 to 13 (138.3 to 140.4 mW), so a re-placed 1.0 would hide it.

Mutants
-------

The draw is the sign-off's, on the patched RTL, with the same numbering as
1.0's. In the first draw, mutant 2 (the loader's word_index loses its
reset), a survivor in 1.0, is set aside by the sign-off's rule, without
proof, and redrawn, and the redrawn mutant is caught. This, not a better
bench, moves the figure from 25 to 26 of 30. The other four survivors are
1.0's, with the causes of run 11: the PPM-8 prior mask over an entry that
is always zero where it is read (20), the inner clock gate's tail test,
which changes power alone (21), a max* correction for metric differences
of 504 or more, which the 10-bit metrics never span (23), and the
interleaver's step window, which every start sets before it is read (26). In the control draw mutant 91 is proved
equivalent, and 95, 98 and 108 survive, as in 1.0. All three sit in the
interleaver's merge tables.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Does an input reach it?
   * - 95, table 1: the condition of ``entry_valid[j] <= 0`` stuck at 1 in
       the logic of entry_loaded, which is then never set
     - No. entry_loaded feeds head_ready, which only the merge assertion
       reads, and the choice of whether late read data overwrite an entry.
       That choice matters only when a merge reaches another entry of the
       same word before its read data arrive, so both entries must be in
       the 6-entry table at once. Bank 1's same-word pairs are at least 11,
       8 and 11 bank reads apart at rates 1/3, 1/2 and 2/3
       (``python3 model/enumerate.py``), so the table never holds both.
   * - 108, table 1: ``j == head`` stuck at 1 in ``merge && j == head``, in
       the logic of entry_loaded
     - No, for the same reason: entry_loaded is then not set in a cycle with
       a merge, which again matters only for a same-word pair in the table.
   * - 98, table 2: takes_merge stuck at 0
     - Yes. Bank 2's pairs come as close as 4 bank reads at rates 1/3 and
       2/3, and the merge probe sees one merge taken by another entry in
       every rate-1/3 outer half (always word 369, coded bits 13,072 and
       13,817, 5 reads apart). With takes_merge forced to 0, the bench
       still passes, but the words written differ and the interleaver's
       own merge assertion fires (see the correction below). Whether some
       codeword would change an output is undecided.

The merge probe (``make merge-probe``, five bench runs) gives the tables'
residency as 10 to 14 cycles outside m_ready stalls, at most 6 entries
valid, and no merge taken and no read data dropped in tables 0, 1 and 4.

Correction (run 17 and after): the forced runs that this record first
summarized ("0 to 12 written words differ per run, but no output changes")
were made by hand and not kept. They are now a make target, ``make
merge-force``, which runs nine bench runs free and with takes_merge of
table 2 forced to 0 and compares every extrinsic-memory write. On the
rtl/ of commit 07e52ad (release 1.0's RTL, whose interleaver 1.1 keeps) every run
passes the bench in both forms, so no output, m_error or iteration count
changes, but:

- the interleaver's merge assertion (a merge from a copy older than the
  word's last write) fires in every forced run that loses a take, 1 to 30
  times per run. The hand runs showed no such error, and repeat line for
  line only with the RTL's checks compiled out, so they were most likely
  made that way. The mutant runs of sign-off also read the RTL without its
  assertions, which is why they do not catch this mutant;
- the words that differ, counting every port-0 write, are 16, 1, 3 and 0
  in the formats runs (PPM-4, 8, 16) and the workload, 4 in stalls, 15 in
  resets and 12 in framing, but 1,018 in ahb and 10,150 in pull, whose
  rate-1/3 codeword with channel errors carries the lost extrinsic
  through its later iterations.

What was not run
----------------

- No simulation of the ECO netlist with cell delays beyond sign-off's
  gatesim check.
- The bench cannot observe the gates, so the hazards of the change rest on
  its end-to-end checks and on the gate probe's counts (design review, R24
  to R28).
