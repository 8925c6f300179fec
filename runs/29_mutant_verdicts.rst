Run 29: mutants 2 and 31, verdicts that change between runs of one draw
=======================================================================

In release 1.3.1's default draw, mutant 2 was a survivor in the working
build's sign-off of run 25 and was judged equivalent in the release run of
run 26, where mutant 31 survived in its place. Both are registers that lose
their reset. We looked for what in a mutant run is not fixed by the draw.
The bench is not the cause. The verdict is decided by the sign-off's proof
that a mutant's difference reaches no output, which is stopped after 24 s of
processor time, and mutant 2's proof needs about that much.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - Change
   * - 2
     - rtl/loader_input.sv:189
     - ``u_slot_loader.u_input.word_index`` is never reset
   * - 31
     - rtl/interleaver_outer_steps.sv:29
     - ``u_interleaver.u_ext_steps.window`` is never reset

Neither register is read before it is written again after a reset.
``word_index`` is set to 1 by the first accepted word of a codeword, which is
the only way from IDLE into LOADING, and it is read only in LOADING.
``window`` is cleared by ``outer_start``, which also sets ``ext_active``, and
without ``ext_active`` the steps never advance and ``ext_last`` is never used.
No bench run can therefore catch either mutant.

Verdicts seen
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Conditions
     - Mutant 2
     - Mutant 31
   * - Run 25, working build
     - Whole sign-off of the 1.3.1 configuration at 12.8 ns, stopped after
       the mutants check. The check ran beside the same sign-off's gate-level
       builds. The machine's load was not recorded.
     - survived (both proof asks stopped at the limit)
     - not drawn
   * - Run 26, release run
     - Whole sign-off of the 1.3.1 configuration at 12.8 ns from a fresh
       clone, again beside the gate-level builds. Load not recorded.
     - equivalent (proved in 19.71 s)
     - survived (both asks stopped at the limit)
   * - Run A, this note
     - ``signoff run --only mutants -j 4`` on four cores, RTL at 0e6cfe9
       (equal to 1.3.1's patched RTL), the twelve bench lines at 10.666 ns.
       The load average read 2.7 to 14.1, with another flow on the machine.
     - equivalent (proved in 17.81 s)
     - survived (both asks stopped at the limit)

Run A took 2,384 s and gave the same verdict as run 26 for every one of the
52 mutants. The record "Run 26: release run of 1.3 and 1.3.1" (section
Release 1.3.1) says that mutant 31 was caught in run 25. Run 25's mutant
table has no row 31, so 31 was not drawn in that run.

The bench is not the cause
--------------------------

Every mutant run starts with ``+verilator+seed+1 +verilator+rand+reset+1``,
so the seed and the start value of unreset registers are fixed. The 13 runs
of 1.3.1's mutant build were repeated once with ``+signoff_mutant=2`` and once
with ``+signoff_mutant=31``. All 26 logs pass, and every line of each equals
the unmutated run's log apart from the simulator's timing lines. The
memtest_start logs also equal run 25's log of mutant 2 and run 26's log of
mutant 31. Each run's processor limit is 10 s plus five times the unmutated
run's time (124 s and 136 s for memtest_start), and no run in the logs read
used more than 39 s, so no time-out was near. Run order does not matter,
because no run fails. In run A the twelve runs at 10.666 ns also passed with
each of the two mutants.

The proof's time limit is the cause
-----------------------------------

A mutant that no run catches is passed to a model checker, which asks
whether the mutant's difference can reach an output. The first ask covers
the registers one step from the mutant, and a later ask covers the whole
design. Each ask is stopped after 24 s of processor time, which is 8 s
plus 1 s for each whole MB of the model's text (16.9 MB here). Two undecided
asks and an undecided equivalence check make a survivor.

Mutant 2's first ask is the same problem in every run, and it is proved by
the same invariant each time. Run 26's log ends::

  Invariant F[18] : 1125 clauses with 0 flops (out of 5122) (cex = 0, ave = 31.69)
  Verification of invariant with 1125 clauses was successful.  Time =     0.04 sec
  Property proved.  Time =    19.71 sec

Run A's log has the same invariant line and ends with ``Property proved.
Time = 17.81 sec``.

In run 25 the second ask started 26.8 s after mutant 2's last bench run
ended, so the first ask had run into the limit. The second ask's log ends
with no verdict::

  9 : 0 146 14 25 70 147 458 327 130 1265                                 9  1553     10.90 sec

The models of run A's first asks were kept and run again outside the
check, with the same script, each process pinned to a core, and the
processor time read from the operating system. The load average read 9 to
18 during these runs, with the other flow on the machine.

.. list-table::
   :header-rows: 1

   * - Case
     - Runs
     - Limit (s)
     - Processor time (s)
     - Verdict
   * - Mutant 2, alone on one core
     - 3
     - 120
     - 21.49 to 22.61
     - proved in all 3
   * - Mutant 2, four at once, one to a core
     - 8
     - 120
     - 21.31 to 23.81
     - proved in all 8
   * - Mutant 2, eight at once, two to a core
     - 8
     - 24
     - stopped at 24.0
     - undecided in all 8
   * - Mutant 2, eight at once, two to a core
     - 8
     - 120
     - 27.10 to 29.22
     - proved in all 8, with the same invariant
   * - Mutant 31, alone on one core
     - 1
     - 600
     - stopped at 600
     - undecided (frame 33)

With a core to itself the proof needs 21.3 to 23.8 s, which leaves 0.2 to
2.7 s of the 24 s limit. With two processes on a core it needs 27 to 29 s
and is stopped. The likely reason is that the processes evict each other's
cache, which was not measured. The limit is on processor time, so a busy
machine does not shorten it directly, but sharing a core or a cache raises
the time that the proof needs above the limit.

Mutant 31 enters only through mutant 2. The draw over all modules keeps 30
mutants that are not equivalent. Mutant 24 was equivalent in all three
runs, so mutants 0 to 30 are used. When mutant 2 is also proved equivalent,
mutant 31 is drawn in its place. Mutant 31's two asks were undecided in
run 26 and in run A, and its first ask was still undecided after 600 s. So
the draw shows either 2 or 31 as a survivor, depending on one proof's time.

Next functional job
-------------------

The bench stays as it is in this job. For the next functional job:

- Add no tests for mutants 2 and 31. Mutant 2 is proved to change no
  output, mutant 31 changes none by the argument at the top of this note,
  and the logs above show that the bench sees no difference.
- Count the two mutants as one place in the draw when survivor lists are
  compared between runs. The score stays at 27 of 30 whichever of the two
  shows.
- Run the mutants check with one process to a core and with no gate-level
  build beside it. Mutant 2 was then proved in each of the 11 tries above,
  but with as little as 0.2 s to spare. That makes the verdict likely, not
  repeatable.
- The verdict becomes repeatable only when the proof of mutant 2 needs well
  under 24 s. RTL that is changed in these two modules should be timed again
  in the same way, from the kept model of its first ask.

Not run or not checked
----------------------

- No whole sign-off was run. Run A ran the mutants check alone, from a
  scratch copy of the working tree at 0e6cfe9, with a scratch configuration
  that is not committed. That configuration is the sign-off configuration of
  release 1.3 with the 93.75 MHz limits included and its files pointed at the
  working build.
- The machine's load during runs 25 and 26 was not recorded, so the load that
  stopped run 25's proof is inferred and was not seen.
- The second ask of mutant 2 and the equivalence checks of both mutants were
  not timed. Mutant 31 is not proved equivalent: its first ask was undecided
  after 600 s, so it rests on the argument from the RTL.
- Survivor 109 of the new draw was not looked at.
