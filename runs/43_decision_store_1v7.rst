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
     - Sign-off with the record, run 43's figures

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
old master and place back (ca6385a). In layout C one buffer was kept so::

  eco: load_slew14642 moved 147 um as sky130_fd_sc_hd__buf_16, kept as sky130_fd_sc_hd__buf_2

Not done
--------

The 8-lane build was checked by the iteration probe alone and not laid out.
Rate 2/3 was not stored (section Decision store).
