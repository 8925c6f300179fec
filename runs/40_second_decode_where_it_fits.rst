Run 40: the second decode where it fits, and a contact that the LEF hides
=========================================================================

Release 1.5 decoded every first pass below ITER_MAX a second time, which
halved the ITER_MAX table, and run 39 showed that a register store for the
decisions does not fit the outline. From commit 12ae6a1 a first pass in
iteration i is decoded a second time only where 2i is within ITER_MAX, and
otherwise iteration i+1 is the output iteration, so no codeword takes more
than ITER_MAX iterations and the table is N again (*SCPPM decoder block:
specification*, sections Iterations and output and ITER_MAX).

Model and bench
---------------

``python3 model/scppm_model.py check`` passes on all 15 cases and 8 vectors.
model/iteration_cost.py at ITER_MAX 16 (PPM-16, rate 1/2, 16 lanes, seeds
30000 to 30199)::

  Signal     Lost  Late failures   Passed, bits wrong    Most cycles   Past limit
  1.75          0              0                    0         201570            0
  1.80          0              0                    0         201570            0

At ITER_MAX 9, release 1.5's table, 42 and 11 of the same codewords were
lost (run 37). The iteration probe gives the model's cycles in every format
at 16 and 8 lanes (``make iteration-probe``: 0 mismatches), so the table's
N holds for the RTL.

Every bench line passed on the RTL in the simulator at 10.666 ns, and the
changed lines at 12.8 ns. The never_pass line gains four vectors, with the
clk_dec cycles from the last slot word to m_last at 10.666 ns:

.. list-table::
   :header-rows: 1

   * - Vector
     - Case
     - Outcome
     - Cycles
   * - pass_late
     - PPM-16 rate 1/2, ITER_MAX 16, first pass in 9
     - Iteration 10, no m_error
     - 124,804 (release 1.5: 224,644, over 208,333)
   * - late_fail_max9
     - late_fail's codeword at ITER_MAX 9, first pass in 5
     - Iteration 6 fails: m_error, one bit wrong, a late failure
     - 74,884
   * - late_fail_max10
     - late_fail's codeword at ITER_MAX 10, 2i equal to ITER_MAX
     - Second decode, iteration 5, no m_error
     - 124,804
   * - never_pass_ppm8
     - PPM-8 rate 1/2 at ITER_MAX 15, the row with the least to spare
     - Iteration 15, m_error
     - 206,404 of 207,073 (208,333 less 1,260 slot words)

A review of the change, by a reviewer with no part in it, simulated
iteration control alone over every ITER_MAX and first pass (512 cases,
equal to the model) and found three mutants of the changed lines that no
bench line caught before these vectors (design review Q9). Each now fails
pass_late, late_fail_max9 or late_fail_max10.

Layout and sign-off
-------------------

The RTL synthesized to 51,048 cells, 11,047 registers, and started at
50.9% of the placeable area on 1.5's floorplan. Global routing used 35.5%
of the resource with no overflow. Both sign-offs ran on the working build
with ``--record``, one after the other:

.. list-table::
   :header-rows: 1

   * - Figure
     - 93.75 MHz
     - 78.125 MHz
   * - Verdict
     - FAIL, 28 passed, drc failed
     - FAIL, 28 passed, drc failed
   * - Setup, hold
     - +0.480, +0.133 ns
     - +1.547, +0.133 ns
   * - Power at the workload
     - 144.98 mW (goal 150)
     - 121.07 mW (goal 121.5)
   * - IR drop, VDD
     - 0.995%
     - 0.831%
   * - Mutants, coverage
     - 27 of 30, 17 of 20; 99.44% lines, 99.18% branches
     - the same

Both failed on the kit's DRC deck alone::

  fail rule/ct.1_b: 8 of 'ct.1_b : maximum length of mcon : 0.17um' at
  (1232.23, 714.25) in scppm_decoder, (1232.23, 714.09) in scppm_decoder,
  (2416.27, 877.46) in scppm_decoder and 5 more

The eight edges are four contacts 0.295 um long, each on the li1 port of
SET_B of a sdfstp cell (``u_outer_decoder.reader_position[4]`` and
``u_iteration_control.u_decisions.crc[8]``, ``[9]`` and ``[10]``, on the
reset nets net9833 and net9879). The cell's GDS holds a contact at 6.64 to
6.81 um there that its LEF leaves out, the router put its own contact at
6.765 to 6.935 um, and the two merged. The router's own check and the
release 1.5 layout saw none. The kit's GDS and LEF differ in this way in 41
contacts of 24 masters.

Fix (commit 6524b80): after each ECO route the flow finds the router
contacts that overlap a hidden contact without matching it, blocks the
contact layer 0.2 um round each, and routes those nets again. On a copy of
this build, 13_eco found the four contacts, routed the two nets again and
left none, 14_eco found none, and ``signoff run --only drc`` on the new
GDS passed (3 of 3). The release run (run 41) builds from a fresh clone
with the repair.

The figures of runs/signoff.csv come from these two sign-offs, before the
repair, which moved two nets. Pins equal 1.5's abstract (``make
pins-compare``), which was built again from 3c15d42 in a worktree: its
14_eco.def is byte for byte run 38's.

Not run on the working build: the own checks (they run in the release
run). The 8-lane build is checked by the iteration probe alone.
