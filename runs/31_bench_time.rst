Run 31: the bench's build time and run time
===========================================

Sign-off's bench check builds the testbench with the simulator (Verilator,
``-O1``, ``make -j 4``) and runs the twelve lines of design.json. In the
release run of 1.4 (run 30) the check took 1,540 s in CI, nearly all of it the
build, and the runs took 68 to 78 s against the 40 s that design.json asks
for. We timed the check on the tree of run 30 (40c4046) and read the files
that the build and the runs leave in the output folder::

  signoff run signoff/scppm_decoder_94mhz.toml --only design,bench --out build/signoff/before

The build time came from one C++ function, which the bench now splits. The
run time comes from the number of cycles and from the SRAM models' output
timing, and neither was changed.

Build time
----------

The simulator's own report shows a short front end::

  - Verilator: Built from 6.426 MB sources in 48 modules, into 30.803 MB in 46 C++ files needing 0.082 MB
  - Verilator: Walltime 11.313 s (elab=0.331, cvt=10.055, bld=0.000); cpu 11.311 s on 1 threads; allocated 293.164 MB

The generated files were compiled as 15 jobs, four at a time. Fourteen had
ended 16 s after the front end, among them all of the design's own code, in
files of 0.7 MB at most. The last job compiled ``Vbench_scppm_decoder_tb__0.cpp``
(24.1 MB) alone for 1,959 s, with up to 3.3 GB of memory. Linking took
about a second. With UNOPTFLAT turned on, the front end reports no
combinational loop.

That file holds the bench's main ``initial`` block as one function of 328,632
lines, with 4,153 suspension points and about 24,800 local variables. The
simulator copies a task or function into each of its callers, and it turns a
process that waits into one C++ coroutine, which ``--output-split-cfuncs``
does not split. The main process called every test, so the code of every
test and of every helper under it was copied into that one function: 249
copies of ``ahb_run``, 508 of ``ahb_cycle``, 249 of ``register_matches`` and
1,059 of ``fail``. The two waits of ``fail`` made 2,118 of the 4,153
suspension points, and its three ``$display`` calls came with every copy.
The compiler's time grows faster than a function's size: in a trial with
the function cut to 134,377 lines and 1,897 suspension points, the whole
build took 379 s at ``-j 2``. This one function was the build.

Fix
~~~

Two changes in tb/scppm_decoder_tb.sv (b769727):

- Each test in the main process's ``case`` is started as ``fork test_NAME();
  join``. The simulator compiles each forked block as a function of its own.
  A fork of one block with ``join`` runs the test at once and returns to the
  main process when it ends, so the order of events stays as it was.
- ``fail`` stores the first message, sets ``failed`` and stops its caller, as
  before. A new process, ``failure_report``, waits for ``failed``, prints the
  same three lines and calls ``$finish`` in the same time step. A later
  failure is still not printed.

The largest function is now the process of memtest_resets, 53,983 lines with
662 suspension points, and the largest file is memtest_start's, 4.0 MB with a
function of 50,712 lines. In a rebuild with every compile timed, that file
took 58 s, and the 21 compiles (19 objects and two precompiled headers)
took 250 s of processor time and 66 s at ``-j 4``.

We also tried running ``ahb_run``'s op list in a process of its own, which
brought the generated code down to 18.7 MB. It was dropped. The caller hands
the list over by a variable, and the list process sees it one pass later in
the time step. A list started at the time of a falling edge of HCLK then
waited for the next edge, and the workload's first codeword came out at
cycle 51,836 instead of 51,834. The workload's stimulus must not change.

Nothing else changed
~~~~~~~~~~~~~~~~~~~~

- A module bound into the design, outside the repository, folded every
  port's value at the end of each time step, with its time, into one hash.
  All twelve runs gave the same hash before and after the change (over
  465,266 time steps in the workload run and 4,902,711 in memtest_start), so
  no port of the design saw a different value at any time, in the workload
  run or any other.
- Every printed line of the twelve runs, timing lines aside, equals the old
  bench's, and the runs end at the same cycles.
- The workload run on a copy of the vectors with one output word changed
  fails with the same lines before and after::

    BENCH FAIL workload: workload_a: 1 of 236 output words differ from the model, first word 5: 12c195e7, expected 12c195e6
      at cycle 51833, 552853445: dec_rst_n 1 s_valid 1 s_ready 0 s_last 0 m_valid 1 m_ready 1 m_data 00000005 m_last 1 m_error 0

- The simulator of the probes in tools/ runs records and the workload to the
  same cycles and prints the same failure.
- Coverage is unchanged: lines 99.437 % (2,295 of 2,308) and branches
  99.179 % (966 of 974), with the same list of uncovered places.
- ``make xprop`` passes. Its bench is scripts/xprop_tb.sv, with the same
  SRAM models.

Run time
--------

The runs take as long as before. Sign-off runs them four at a time and adds
up their times. For the table they were run one after another as sign-off
starts them, each on the old and the new build in turn, three times, and the
least processor time of the three is given. The load average was 25 to 30.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles of clk_dec
     - Before (s)
     - After (s)
   * - workload
     - 151,730
     - 2.56
     - 2.61
   * - formats, group all
     - 603,845
     - 9.43
     - 9.73
   * - never_pass, late_fail
     - 278,486
     - 5.12
     - 4.97
   * - ahb
     - 159,892
     - 2.52
     - 2.77
   * - resets
     - 298,726
     - 4.57
     - 4.69
   * - framing
     - 234,351
     - 3.99
     - 3.73
   * - records
     - 52,179
     - 0.84
     - 0.82
   * - memtest
     - 789,964
     - 10.81
     - 10.97
   * - memtest_resets
     - 412,030
     - 5.24
     - 5.39
   * - memtest_faults
     - 57,809
     - 0.66
     - 0.69
   * - pull, stalls
     - 706,660
     - 11.90
     - 10.92
   * - memtest_start
     - 1,598,818
     - 17.84
     - 20.51
   * - All twelve
     - 5,344,490
     - 75.5
     - 77.8

The three rounds added up to 99.9, 88.6 and 79.5 s before and 98.0, 85.8 and
79.1 s after. memtest_start took 18.4 to 22.0 s before and 20.1 to 20.4 s
after in three more pairs, so the two builds are equal within the spread of
the shared machine.

The time goes into cycles, 54,000 to 90,000 a second. A codeword takes
about 50,000 cycles from its last slot word to m_last (49,924 to 56,518 in
the workload run), and 50 codewords come out of the twelve runs. A memory
test holds the memories for 30,725 cycles, and memtest_start alone runs 44
of them to their end, 1.6 M cycles and 30 % of the total. Printing is no
cost (10 to 136 lines a run), the build has no waveform or coverage
(``VM_TRACE = 0``, ``VM_COVERAGE = 0``), and no process of the bench's own
takes more than 1 % of a profile of memtest_start.

Most of a cycle goes into the simulator's handling of waiting processes:
``VlTriggerScheduler::resume`` took 10.3 % of memtest_start's profile,
``eval_triggers_vec__act`` 9.1 %, ``moveToResumeQueue`` 5.5 % and
``timing_resume`` 3.3 %. The SRAM models hold most of those processes. Each
port of each of the ten macros has one that waits for the rising edge and
then 1 ns before it drives unknown data, and one that waits for the falling
edge and starts a read that lands 3 ns later. Each delay also makes a time
step of its own for the whole design. A copy of the models with both delays
and the unknown data taken out passes all twelve runs at the same cycles and
with the same port hashes, in 50.9 s of processor time against 90.5 s for
the models as they are, measured one after the other at a load average of
about 9. The models' output timing is therefore about 44 % of the run time.

Sources' sign-off
-----------------

CI's sign-off on the sources was run once after the change, with ``-j 4``
added::

  signoff run signoff/scppm_decoder_94mhz.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/sources

It passed and took 30 min 16 s, while the load average rose from 6.7 to 35
with whole sign-offs and layout jobs of other work on the machine. The bench,
coverage and mutant builds ran side by side and were done within 5 min.
The bench check took 296 s, coverage 300 s and mutants 1,815 s, nearly all
of it the mutant runs and proofs. The mutants check gave 27 of 30 (survivors
2, 25 and 29) and 19 of 20 (survivor 109), and called eleven control mutants
hung, among them 94 and 98, which survived in run 30. Run by hand with the
same command and no limit, 94 and 98 pass all twelve runs and 106 fails four
of them, so the score is 17 of 20 as in run 30, and the hung verdicts came
from the load. The hung runs of 94 and 98 needed 18.4 and 7.5 s of
processor time by hand against limits of 88 and 41 s.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (40c4046)
     - After (b769727)
   * - Bench check
     - 2,000 s
     - 92 s
   * - Design and bench command
     - 33 min 21 s
     - 1 min 33 s
   * - Front end
     - 11.3 s
     - 10.2 s
   * - Generated C++
     - 30.8 MB in 46 files
     - 25.9 MB in 57 files
   * - Largest function
     - 328,632 lines, 4,153 suspension points
     - 53,983 lines, 662 suspension points
   * - C++ compile and link
     - 1,960 s, one job alone after the first 16 s
     - 59 s
   * - Peak memory
     - 3.3 GB
     - 0.65 GB
   * - Runs, as sign-off adds them up
     - 111 s
     - 97 s
   * - Coverage check
     - 2,309 s
     - 174 s (``-j 3``)
   * - Lines and branches covered
     - 99.437 % and 99.179 %
     - 99.437 % and 99.179 %

Both bench checks ran the same command on the same machine, shared with
other work. Before: load average 2.3 at the start and 7 to 15 during the
build, beside a layout job on six threads, two other sign-offs compiling the
old bench and a synthesis job. After: load average 7.1 to 8.6, beside four
other compiles of the old bench. A second check after the change, at a load
average of 4.2 to 7.1, took 96 s with 98 s of runs. The coverage check's
before figure is from a copy of 40c4046 run beside these, and its after
figure was run with ``-j 3`` to stay within four cores.

Not fixed
---------

- The run time, about 78 s of processor time at best against 40 s. The
  cycles are what the runs check: each memory test is the specification's
  length and each codeword decodes as the design does, and fewer of either
  would drop cases. The SRAM models' delays are the macros' read timing,
  which gate-level simulation needs to keep the reads from racing the
  capture registers (the reason for ``[[mutants.keep]]`` in the
  configuration), and the unknown data from 1 ns after the rising edge is
  what shows a read taken outside its window. On the RTL the twelve runs
  never see that timing, as the port hashes show, so a faster model would
  change nothing today but would stop checking mutants and netlists for
  such reads. That is a choice about the checks and was not made here. Two
  other forms of the same timing were tried in the models and did not help.
  With the unknown data driven through an intra-assignment delay, memtest
  took 14.0 and 16.5 s against 13.2 and 15.5 s, and with the unknown data
  left out when no read had landed since the last, 18.1 s against 14.5 s.

Not run or not checked
----------------------

- CI was not run whole, and the flow to placement was not run. The sources'
  sign-off above ran at a far higher load than run 30's CI, so its 30 min
  are no CI figure.
- Gate-level simulation was not run. The change is in the bench alone, and
  its order of events on the RTL is shown unchanged above.
- The hashes and line comparisons cover the twelve runs with sign-off's
  seed, not other seeds or mutated designs.
- ``make sram-probe`` fails on the tree of run 30 as on this one: its probe
  names ``read1_pending`` in wrappers that have none. It was left as it is.
