Run 43: release 1.7's decision store, laid out in the locked outline
====================================================================

Release 1.6 sends iteration i+1 after a first pass in iteration i later
than half of ITER_MAX, and that iteration can fail where i passed (design
review Q7). Run 42's store packed the unplaced decisions in step order and
read everything back through the interleaver's forward walk, which took
about 28,000 um2 of logic and did not close. Release 1.7 writes the
unplaced decisions in the order in which the outer decoder sends them and
reads the store back by running the outer half again (*SCPPM decoder
block: specification*, sections Iterations and output and Decision store).
The merge path, the priors and the decisions each carry one or two more
bits, the loader has a store port, and a small unit packs and unpacks the
store words. Rate 2/3 has no room and keeps release 1.6's rule.

The working builds ran at NUM_CORES 4 and ROUTE_THREADS 6, as the release
run does. Release 1.6's build inputs (06cca16) were laid out beside them on
this machine as the reference.

Function
--------

At 8400891 (RTL 6ea711e, bench and model merged) every bench line passed in
the simulator at 10.666 ns, among them late_fail_max9 and late_fail_max16
with the transmitted bits and no m_error, the readback line over 18 passing
cases at ITER_MAX 2i-1 and readback_fault. The readback line also loads a
rate-1/3 codeword during a rate-1/2 read-back (6313bc0); with the store
map taken from the load copy instead of the decode copy, 141 of 236 words
differ. The iteration probe found the model's cycles in every format at 16
and 8 lanes (0 mismatches), so no half changed its schedule. A read-back
takes 10,250 cycles from the end of the passing iteration to m_last at rate
1/3 and 7,994 at rate 1/2 (late_fail_max16 leaves 132,798 cycles after its
last slot word, against 137,285 on release 1.6 with m_error).

On release 1.6's RTL the vector line, readback and readback_fault fail, as
they must: late_fail_max9 and late_fail_max16 with one word different and
m_error, pass_late with LAST_ITERATIONS i+1.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Build
     - Start
     - Global routing, after repair
     - Setup at 10.666 ns
     - Outcome
   * - Release 1.6, 06cca16, reference
     - 50.9%
     - 10.5% of the die above capacity, 119% at the tightest spot
     - +0.47 ns after global routing
     - Not routed here
   * - A: store on the outer decoder's clock, ab44ae3
     - 52.0% (52.12% by the floorplan check)
     - 8.8%, 120%
     - +0.47 ns after global routing, +0.55 ns after the ECO; no router
       marker
     - Sign-off without the bench: electrical failed (below)
   * - A with the decoder reset synchronizer fixed mid-band (run 42's
       placement script)
     - 52.0%
     - 12.1%, 121%
     - +0.41 ns after global routing
     - Not taken further: worse than A, and A's placement keeps the
       synchronizer mid-band
   * - B: the store on a clock gate of its own, 6ea711e, and the ECO's
       sizing of port buffers (de88e54)
     - 52.0%
     - 8.0%, 120%
     - +0.59 ns after the ECO; no router marker
     - Sign-off without the bench: electrical failed (below)
   * - C: B's database to 12_final, ECO again with ca6385a
     - as B
     - as B
     - +0.46 ns after the ECO; no router marker
     - SIGNOFF PASS at 93.75 MHz; at 78.125 MHz the power goal missed
       (below); sign-off record taken
   * - D: C with a clock gate on each decision window buffer, 0b1268a
     - 52.0%
     - 12.6%, 120%
     - +0.29 ns after the ECO
     - Electrical and the clock tree's skew failed (below)
   * - E: D with a clock gate on the status crossing's clk_dec half,
       5b32f72
     - 52.0%
     - 13.5%, 122%
     - -0.55 ns after the ECO
     - Setup and the clock tree's insertion delay failed (below)

The store's 1,594 synthesized cells (52,652 against 51,048) cost less
congestion than run 42's stores: global routing found less of the die over
capacity than on release 1.6's build, and the setup repair ended where
1.6's did.

What failed on the way
----------------------

Layout A's sign-off at 93.75 MHz without the function group passed every
check but two. Electrical::

  fail slew/func/ss_100C_1v60: 2 pins over; worst HRDATA[0] 0.7544 ns (at most 0.75), output15200/X 0.7543 ns (at most 0.75)

The port buffer is a buf_1 that the tree stage makes dont_touch, so that no
repair removes it, and the ECO's sizing skipped every dont_touch cell. The
ECO now sizes a port buffer too, lifting the hold for that replacement
alone (de88e54). The rtl check compared layout A with the RTL of the next
commit, which had reached the worktree while the run was going, so its
failure says nothing of A; every later sign-off ran in a worktree of its own.
Layout A's power at the workload was 146.76 mW against the goal of 150 mW.

Layout B's second ECO round sized the flop
``u_outer_decoder.backward_gamma_11[5]`` from sdfxtp_1 to sdfxtp_4 for the
slew of its output. No place near it had room, so legalization moved it
245 um::

  [WARNING DPL-9537] On the routed layout 1 cell(s) moved over 12 rows, u_outer_decoder.backward_gamma_11\[5\]$_DFFE_PP_ by 245.2 um, since no place was free nearer.

and the net into it then failed electrical::

  fail slew/func/ss_100C_1v60: 2 pins over; worst u_outer_decoder.backward_gamma_difference[1]$_DFFE_PP_/D 2.943 ns (at most 0.75), _074299_/Y 2.943 ns (at most 0.75)
  fail capacitance/func/ss_100C_1v60: 1 pins over; worst _074299_/Y 54.81 fF (at most 26.56)

A resized cell that legalization would move more than 20 um now takes its
old master and place back (ca6385a). In layout C one buffer,
``load_slew14642``, stayed at buf_2 in this way, since buf_16 would have
moved 147 um. After layout E (below) such a cell tries the drives in
between first (3fc56ee), and the release run kept it at buf_12 (run 44).

Layout C's sign-off
-------------------

Layout C was signed off with ``--record`` at both grades in a worktree of
d808ac5 (RTL 6ea711e), one run after the other::

  SIGNOFF PASS scppm_decoder_94mhz: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF FAIL scppm_decoder (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, goals; ...
  fail power_mw: 121.74 (at most 121.5)

The 78.125 MHz run read a design description that its build folder had
kept from layout B's commit, whose vector line the merged bench no longer
knows (``unknown test``), so its bench, coverage, mutants and gatesim say
nothing of the design; its timing, layout, logic and decks checks passed.
At 93.75 MHz: setup +0.667 ns, hold +0.089 ns, 145.76 mW against 150,
0.997% of drop, mutants 28 of 30 and 17 of 20, coverage 99.39% and 99.03%.
The clock tree's own check on layout C passed at ss with 0.466 ns of skew
and a latest arrival of 3.158 ns.

The power goal
--------------

Against release 1.6 rebuilt on this machine (its routed DEF is byte for
byte run 41's), the workload at 78.125 MHz draws 0.67 mW more, summed from
sign-off's power table (scripts/power_breakdown.py and a grouping of the
same table):

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.6
     - Layout C
     - Change
   * - Repair buffers (``rebuffer*``)
     - 9,392 cells, 7.284 mW
     - 10,245 cells, 7.713 mW
     - +0.429 mW
   * - Clock tree
     - 12.207 mW
     - 12.546 mW
     - +0.339 mW
   * - Registers of the interleaver, outer decoder, loader and iteration
       control
     - 14.514 mW
     - 14.763 mW
     - +0.249 mW
   * - Everything else
     - 37.068 mW
     - 36.718 mW
     - -0.350 mW

The store's own 126 registers draw nothing at the workload, whose halves
never store, since their gate stays closed. What grows are the registers
that the store needs outside it (bits 31 and 30 in every merge-table
entry and extrinsic write register, the steps' tags through the outer
decoder, the loader's store port) and the tree that clocks them, and the
repair that the new layout needed.

Two layouts gated registers that do nothing in most cycles. Layout D's
gates on the two decision window buffers (256 registers on the
free-running clk_dec) cut iteration control's registers from 1.528 to
0.982 mW, but the layout came out at 121.57 mW, its electrical check failed
on 15 pins (worst ``load_slew21574/A`` at 0.9885 ns) and the clock tree
did not hold::

  FAIL clock-skew: clk_dec at ss_100C_1v60, 0.784 ns between register and SRAM clock pins (registers alone 0.784 ns), limit 0.6 ns

with the earliest register at 2.709 ns (``u_memory_test.test_address[1]``)
and the latest at 3.494 ns (``u_interleaver.ext_wdata0[91]``). Layout E
added a gate on the status crossing's counters and snapshot, about 310
registers, which is closed in 86.7% of the workload's cycles. Its global
routing had 13.5% of the die above capacity, and its tree reached::

  FAIL clock-insertion: clk_dec at ss_100C_1v60, latest arrival 3.564 ns (registers 3.564 ns), limit 3.5 ns

at ``u_ext_ram0.rdata0[2]``. Its second ECO round sized ``remap18174``
from a2111oi_0 to a2111oi_4, which would have moved 103 um, and taking
back the old master left the path 0.545 ns short at 10.666 ns; the drives
in between (3fc56ee) did not fit nearer either (-0.45 ns). Layout E's power
was not measured: its run stopped before the figure. Both gated
layouts sit where release 1.6's margin for routing ends: each gate adds a
subtree in the crowded band, and the trees of the north row's capture
registers came out late. Release 1.7 is therefore layout C's RTL, with the
power goal at 78.125 MHz open in signoff/pending.

Not done
--------

The 8-lane build was checked by the iteration probe alone and not laid out.
Rate 2/3 was not stored (section Decision store).
