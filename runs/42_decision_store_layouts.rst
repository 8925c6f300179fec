Run 42: decision store layouts in the locked outline
=====================================================

Release 1.6 sends iteration i+1 after a first pass in iteration i later than
half of ITER_MAX, and that iteration can fail where i passed (design review
Q7). We kept iteration i's decisions in a decision store instead, so that a
late first pass is read back and sent (*SCPPM decoder block:
specification* at c7536a7, sections Iterations and output and Decision
store), and laid
the store out in the locked outline in nine ways. The working build ran from
commit to commit at 6 or 8 layout threads; one layout ran again at 4 gave the
same global-routing figures.

Where the decisions can go
--------------------------

An entry's slot in its extrinsic word depends only on n mod 30, because 30
divides 15,120 and 210, so a step whose coded bit lands in slot 0 or 1 keeps
its decision in bit 30 or 31 of that word when the outer half merges it. The
other steps' decisions need store words (model/decision_store.py at
6cde2a6):

.. list-table::
   :header-rows: 1

   * - Rate
     - Steps 0 to K+31
     - Placed
     - Unplaced
     - Store words
   * - 1/3
     - 5,038
     - 4,534
     - 504
     - 16
   * - 1/2
     - 7,558
     - 5,039
     - 2,519
     - 79
   * - 2/3
     - 10,078
     - 5,039
     - 5,039
     - 158

The memories have 58 slot words and 40 extrinsic words free through an outer
half at PPM-16, 98 store words, so rates 1/3 and 1/2 fit and rate 2/3 needs
60 more words, which only registers can give.

Layouts
-------

Figures at global routing are the router's share of the die above what
detailed routing can fill and its tightest spot, before and after the
stage's timing repair. Release 1.6 (run 41) gave 10.5% and 119% there, a
setup repair that ended at +0.812 ns, and no router marker after six
iterations of detailed routing.

.. list-table::
   :header-rows: 1

   * - Store
     - RTL
     - Start
     - Global routing
     - Outcome
   * - 100 register words and 58 slot words, in the band
     - dae1e50
     - 60.6%
     - 31%, up to 770% near (1918, 1063) um
     - Global routing failed
   * - 60 register words, 58 slot words and 40 extrinsic words, in the
       band
     - 87c5325
     - 58.3%
     - 20%, up to 141% near (2208, 1021) um
     - Global routing failed
   * - The store's logic with 4 register words, a trial
     - 87c5325 with 4 words
     - 54.3%
     - 18%, up to 141%
     - Detailed routing still at 110 to 190 markers after 18 iterations;
       stopped
   * - 60 register words in the edge strips, four segments of 15 words,
       each along half a strip
     - 87c5325, placement 80854c9
     - 58.3%
     - 19%, up to 200% in the north strip beside the channel of the AHB
       ports, on the lanes' nets along the strip
     - Global routing failed
   * - 60 register words in the edge strips, lanes folded over two rows,
       five south and three north columns
     - 4bce686 with segments of four lanes
     - about 58%, not recorded
     - 21%, up to 205% in the south strip, mostly on scan and
       hold-buffer nets between lanes
     - Global routing failed
   * - 60 register words in the edge strips, four and four columns,
       scanned in lane order
     - 84d4ee9
     - 58.0%
     - 16% and 135%; after repair 21% and 151%
     - Global routing failed; clock tree estimated at 4.44 ns, against the
       3.5 ns insertion limit
   * - Memory words alone, rates 1/3 and 1/2 stored
     - ac73c47
     - 53.6%
     - After repair 21%, up to 153%
     - Global routing failed: placement had drawn the decoder reset
       synchronizer to the north-west corner, and the clock gates'
       enables, which take its output, missed by 1.44 ns
   * - As above, synchronizer fixed mid-band, one waiting store write
     - e33ddc3
     - 53.0%
     - 15% and 138%; after repair 20% and 139%
     - No router marker after detailed routing; at 10.666 ns the inner
       decoder's paths missed by 1.31 ns, and the ECO's repair left 2,564
       to 4,303 markers; stopped
   * - As above, laid out at 12.8 ns
     - e33ddc3 and constraints/func_78mhz.sdc
     - 53.0%
     - 15%, up to 142%
     - No router marker after six iterations of detailed routing, but the
       ECO's repair (245 buffers) left its detailed routing between 19 and
       297 markers over 100 iterations; stopped

Cause
-----

Every added cell lands in the band between the macro rows, which release
1.6 already filled to the edge of what routes. 60 register words (1,920
scan flops, 50,000 um2) took that margin several times over, and in the
edge strips, which had room for the cells, their clock and nets overflowed
the strips' few horizontal tracks and pushed the tree past its limit. The
memory-only store adds about 28,000 um2 of logic (packer, read-back, the
loader's store port, the merge tables' two bits and the interleaver's
store port), 2.1 points of the placeable area. Even that turned the setup
repair at global routing from release 1.6's +0.812 ns into -0.598 ns, with
the clock tree's latest arrival estimated at 4.29 ns against 1.6's 3.24 ns
as the router dropped the clock nets' double spacing in crowded places, and
after routing the inner decoder's paths missed by 1.31 ns. The ECO's repair
then inserted 511 buffers at 10.666 ns and 245 at 12.8 ns on nets whose
routes ran long (release 1.6: 138), and the router could not wire them
cleanly again at either period.

Function
--------

The store's RTL passed the checks that ran on it before its layouts were
judged. At 8a0e207 (RTL e33ddc3) every bench line passed in the simulator
at 10.666 ns, among them late_fail_max9 with the transmitted bits and no
m_error, late_fail_max16 (a PPM-16, rate 1/2 codeword at ITER_MAX 16 that
first passes in iteration 10 and fails in 11, sent after 10 iterations
without m_error), a readback line that decodes each passing case at ITER_MAX
2i-1, and readback_fault, where a stuck store bit gives m_error and a
LATE_FAILURES count. The iteration probe found the model's cycles in every
format at 16 and 8 lanes (0 mismatches), so no half changed its schedule.
At 6cde2a6 the model decoded every case and vector to its file, and
model/decision_store.py built and read back stores of random decisions and
failed on each of its three bad inputs. On release 1.6's RTL, late_fail_max9,
late_fail_max16, pass_late and pass_edges each fail, as they must.

Outcome
-------

No layout of the store closed, so it is not released: main returns to
release 1.6's design (b04f38d), which stays the signed-off release of both
grades, and the late failure after a first pass later than half of ITER_MAX
stays open (design review Q7 and D12). Keeping every rate's decisions needs
about 1,900 bits beyond the memory plan's free ones, and even the logic of a
memory-only store does not fit the band at release 1.6's density, so the
mend needs room that the locked outline and memory plan do not give: a
memory for the decisions, or a larger outline.

Not done: no sign-off of any store layout, no power figure, and the 8-lane
build was checked only by the iteration probe.
