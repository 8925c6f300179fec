Run 33: bench cases for the memory-test crossing's resets
=========================================================

Release 1.4.1 resets the HCLK half of the memory-test crossing (``request``,
``mask_valid`` and ``u_acknowledge_sync``) by HRESETn alone, where 1.4 resets
it by ``hclk_cross_rst_n``. dec_rst_n then reaches that half only through
the acknowledge synchronizer. We wrote the bench cases that review rows M1
and Y1 ask for (V5, V6, V7 and V11 of the review table, and the START sweep
through dec_rst_n) before the RTL patch, and ran them on 1.4's RTL and on a
private copy of rtl/ in the build folder with the three-line change. That
copy is not committed.

Cases whose outcome is the same on both RTLs are in tb/ and run in 1.4's
sign-off. Cases whose outcome changes are in ``eco/memtest_reset_domain_bench.patch``,
a patch of a copy of tb/ applied with ``patch -p1`` as in release 1.3.1,
together with the existing checks whose outcome the change moves. Every case
joins the memtest_start run, so the twelve bench lines of the design
description stay as they are, plusargs included.

Cases
-----

.. list-table::
   :header-rows: 1

   * - Case (``+part=``)
     - In
     - 1.4's RTL
     - HRESETn-only copy
   * - V5: dec_rst_n held low for at least 1,200 ns (20 times its
       minimum), block idle, START written while it is low and a second one
       later, MEMTEST_STATUS, MEMTEST_CONTROL and STATUS read every four HCLK
       cycles until the take (``long_reset``)
     - tb/; the patch requires E0 at the fourth clk_dec edge after the pin
       rises and MASK kept before the START
     - Passes the tb/ case: PENDING 1 throughout, served once with its
       MASK, E0 at the 10th to 13th edge. Fails the patched case
     - Passes both: E0 at the 4th edge
   * - V5 as above, with a START waiting for a running test when
       dec_rst_n falls
     - as above
     - as above
     - as above
   * - V5 as above, with a START pending in the crossing when dec_rst_n
       falls
     - patch
     - Fails: ``MEMTEST_STATUS 00000000 with dec_rst_n low, expected 00000008``
     - Passes
   * - V11: a codeword offered while a test runs and a START waits
       (``waiting_codeword``)
     - tb/
     - Passes: first word at the second edge after the test ends, PENDING
       1 with the ended test's result while the codeword decodes, the
       START's test 2 edges after the last output word, with its MASK
     - Passes, the same
   * - V6 and V7: a START 1 or 2 HCLK cycles after a pending one, with the
       complement of its MASK, and dec_rst_n in one of four seeded windows
       (before the second START, before the first one's take, from the take
       to the next HCLK edge, after it), 8 points (``pending_write``)
     - patch
     - Fails at each point: MASK reads 0 or the second START's (6 points),
       or PENDING reads 0 before the request falls (2 points)
     - Passes: the first START served once with its MASK (6 points at each
       period, 2 and 1 of them after the take, before the HCLK half sampled
       it), or none served with MASK kept when the half had sampled the take
       (2 points)
   * - Y1: START at each HCLK edge from the last before dec_rst_n falls to
       the seventh after it, dec_rst_n at its minimum length, block idle, a
       START pending, a test running: 24 cases (``sweep``)
     - patch
     - Fails in each case: no claim (the START at point 0 is cleared), E0
       8 to 11 clk_dec edges after the domain leaves reset where the second
       is expected, or the second or third after the START's own edge (1.4
       waits for its hand-over), or PENDING 0 with a START pending (cleared
       at the fall)
     - Passes: each START served once with its own MASK, or ignored where
       it meets a pending one, which is then served

The memory test takes 30,723 clk_dec cycles whatever MASK leaves out, since
a masked bank only loses its chip selects, so a small mask does not shorten
it. The served tests of V6, V7 and the sweep are cut short instead. Each runs
until bank 1's first failing read (operation 2,136 in this run's fault) is
recorded and copied, about 2,200 cycles after the take, and a second
dec_rst_n then ends it. The HCLK half has long seen that take, so the test
must not run again and MASK must keep its value. The existing sweep and V5
run their tests to the end.

Checks that the change moves
----------------------------

The patch changes these existing checks to the outcome of the HRESETn-only
half:

- A START pending in the crossing when dec_rst_n falls is kept and served
  after it (memtest_start's dec_rst_n sweep, and the START behind a
  codeword in memtest_resets, which now runs one more test). A START written
  after that one is ignored, unless it comes after the HCLK half has seen the
  kept START's test take the memories, when it waits and is served after that
  test.
- A request set before the clk_dec domain leaves reset gives E0 at the second
  clk_dec edge after the domain leaves reset, since ``request_seen``'s
  synchronizer is held in reset until then.
- MASK keeps its value after dec_rst_n alone (memtest_resets, memtest_faults).
- After HRESETn, a waiting START is handed over at the third HCLK edge after
  HRESETn rises, not the fifth, because the acknowledge synchronizer now
  leaves reset with HRESETn. The status copies still read 0 until the fifth
  edge, since the status crossing's HCLK half is unchanged. This affects the
  interface's table *START after a reset* and its run time row, which the
  plan's list of consequences does not mention.
- dec_rst_n near the hand-over of a START that waits after HRESETn no longer
  clears it: the START is served in every case.

Results
-------

The simulator ran each of the twelve design-description lines with the
specification's minimum reset lengths, at +period_ns=10.666 and at the
bench's default of 12.8 ns:

.. list-table::
   :header-rows: 1

   * - Bench
     - RTL
     - 10.666 ns
     - 12.8 ns
   * - tb/ with the new cases
     - 1.4
     - 12 of 12 pass
     - 12 of 12 pass
   * - tb/ with the patch
     - HRESETn-only copy
     - 12 of 12 pass
     - 12 of 12 pass
   * - tb/ with the patch
     - 1.4
     - 9 of 12: memtest_resets, memtest_faults and memtest_start fail
     - 9 of 12, the same three

Each of the 35 patched cases was also run alone, from a copy of the patched
bench that selects one case (in the build folder only): 35 of 35 fail on
1.4's RTL and pass on the copy, at both periods. Seeds 1 to 8 of the
dec_rst_n sweep, V5, V6 and V7 and the Y1 sweep passed on the copy at both
periods (64 runs). They reached every outcome of the patched checks: 489
STARTs served that were written in or after the reset, 122 served that were
pending at the fall, 10 cases with no START served and 3 with both served,
and in V6 and V7 96 points served (26 of them with the take before the fall)
and 32 with none served.

Seed 3 at 12.8 ns first failed V5 with ``E0 at the clk_dec edge 3 after
dec_rst_n rose, expected the fourth``: a release exactly 1,200 ns after the
fall landed on a clk_dec edge, where the reset synchronizer's first edge is
in doubt. The release is now placed early in a clk_dec cycle, at least
1,200 ns after the fall, as every other reset of the bench is.

The tb/ cases were seen to fail on three bad copies of 1.4's crossing:

.. list-table::
   :header-rows: 1

   * - Copy
     - First failure
   * - ``waiting`` reset by ``hclk_cross_rst_n``
     - V5, block idle: ``MEMTEST_CONTROL 00000000, expected the first
       START's MASK 2a5``
   * - ``mask_hold`` loaded by every START
     - V5, block idle: ``MEMTEST_CONTROL 00015a00, expected the first
       START's MASK 2a5``
   * - hand-over without the synchronized acknowledge
     - V11: ``MEMTEST_STATUS 00000206 ... expected 0000020e`` (PENDING lost)

Time added
----------

Cycles of the changed lines (the others are unchanged):

.. list-table::
   :header-rows: 1

   * - Line
     - Before
     - tb/
     - tb/ with the patch
   * - memtest_start, 10.666 ns
     - 1,598,818
     - 1,776,294 (+11.1%)
     - 2,019,285 (+26.3%)
   * - memtest_start, 12.8 ns
     - 1,600,209
     - 1,777,584 (+11.1%)
     - 2,020,238 (+26.2%)
   * - memtest_resets, 10.666 ns
     - 412,030
     - 412,030
     - 441,160 (+7.1%)
   * - memtest_resets, 12.8 ns
     - 420,204
     - 420,204
     - 445,604 (+6.0%)

The simulator's processor time for memtest_start at 10.666 ns, on one core,
three runs each with a load average of 7 to 12 from other work, was 20.2 to
25.5 s before, 24.6 to 28.0 s with tb/ and 26.2 to 32.9 s with the patch.
At the rate of the run before (about 15 us a cycle), tb/ adds about 2.7 s
and the patch about 3.7 s more, plus about 0.7 s in memtest_resets (about
23 us a cycle there).

The build of the bench model grew more than its runs while the bench's main
process still held every test: the simulator expands every task at each
call, and the first patched bench made that one function 34.5 MB of C++,
whose sign-off build stopped with ``error run: make had not finished after
60 minutes``. Run 31 then forked each test as a process of its own, which
release 1.4.1 carries, and its sign-off bench check of the patched copies
took 328 to 381 s in all with the runs (runs 34 and 35). A later rework that
calls each new case from one place in a loop (28.3 MB against 34.5 MB
without the fork) was measured on the bench without the fork and is not in
release 1.4.1, whose bench is the form that the release run signed off.

Sign-off's bench check
----------------------

``signoff run ... --only design,bench`` was run on tb/ with 1.4's RTL (the
release 1.4 configuration) and on the patched copies with the HRESETn-only
copy of rtl/ (a copy of that configuration and a design description naming
the copies, both in the build folder). The two ran together on four cores:

.. list-table::
   :header-rows: 1

   * - Bench and RTL
     - Result
     - Build and runs
     - Runs in all
     - memtest_start
   * - tb/, 1.4
     - PASS, 16 of 16 items
     - 2,175 s
     - 99 s
     - 27.6 s
   * - patched copy, HRESETn-only copy
     - PASS, 16 of 16 items
     - 2,539 s
     - 86 s
     - 24.1 s

Release run 30 gave 68 s for the runs in all. The run times above were taken
beside other builds on the machine and differ by more than the cases add, so
the cycle counts are the figure to compare.

Not run or not checked
----------------------

- Sign-off's bench check ran at 10.666 ns only, the design description's
  period. The 78.125 MHz configuration of 1.4.1 does not exist yet, so the
  12.8 ns runs were made in the simulator alone.
- No mutants, coverage or gate-level runs.
- A zero-delay simulation cannot put dec_rst_n inside a flop's setup window,
  so V6's mixed MASK on 1.4 was not shown. On 1.4 the cases fail by the
  cleared request or by the second START's MASK instead.
- The design review table's statuses and the runs table were not changed.
