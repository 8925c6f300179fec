Run 14: mutants, a fourth attempt by proof; gate probe; release bars
====================================================================

Three runs on the released design (RTL f6656ae, commit 5342a03, whose
changes after release 1.0 are records alone). None changes the design.

Mutants: the proofs behind the bar
----------------------------------

The sign-off replaces a mutant that its proof shows to change no output, and
counts one whose proof is undecided within its time as a survivor. The five
survivors of the first draw (run 11) were all undecided. Four of them no
input reaches (two resets that every start sets again, a PPM-8 mask over
entries that are always zero, a max* correction for differences beyond the
metric span) and the fifth, the inner clock enable's tail test, changes
power alone. The bar allows four survivors. This attempt asked whether
more time decides the proofs.

**Longer sign-off time-outs.** The sign-off's configuration key patience
multiplies every tool's time-out, by its own description. A scratch copy
of signoff/scppm_decoder.toml with ``patience = 10`` and ``name =
"scppm_decoder"`` added at the top, run as ``signoff run COPY --only
mutants --out build/signoff/mut-p10``:

::

  OPEN  mutants      3 of 4 items passed, 482 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The proofs' command lines were the same as in final-3: 51 ran under
``prlimit --cpu=20`` and 10 under ``prlimit --cpu=23``, whatever patience
said, and the same five survived. The key did not reach the proofs' CPU
limit. This is not listed as a 'tool:' row: the longer own proofs below
did not decide either, so nothing shows that the limit alone keeps the bar
open.

**Own proofs with a longer budget.** ``make mutant-proof-NAME``
(tools/mutant_proof.mk) puts tests/mutants/NAME.patch into a copy of the
RTL, synthesizes it as the design is synthesized, and asks the equivalence
checker whether the netlist equals the unpatched RTL after reset (mode
reset, registers free, scan_en and test_mode held at 0, 4 threads, a wall
budget of 2,400 s). It passes only on exit 0.

.. list-table::
   :header-rows: 1

   * - Target
     - What the patch is
     - Verdict
   * - mutant-proof-baseline
     - no patch: the design against itself
     - EQUIVALENT (exit 0) in under 30 s
   * - mutant-proof-mutant21_inner_clock_tail
     - survivor: the inner clock enable's tail test inverted
     - INCONCLUSIVE (exit 2): no relation between the registers found in 1,963 s
   * - mutant-proof-mutant2_word_index_reset
     - survivor: the loader's word_index without its reset
     - INCONCLUSIVE (exit 2): no relation between the registers found in 2,188 s
   * - mutant-proof-mutant26_step_window_reset
     - survivor: the interleaver's step window without its reset
     - INCONCLUSIVE (exit 2): no relation between the registers found in 1,619 s
   * - mutant-proof-bad (mutant0_edge_read_bank)
     - caught by the late_fail run: bit 0 of the edge read bank inverted
     - INCONCLUSIVE (exit 2) in 1,980 s, so the target reports the bad input as not proved

The checker finds no relation between the registers of the design and of a
mutant, whether or not the mutant changes an output, and the difference of
the caught mutant lies thousands of cycles after reset, beyond any trace it
tries. The proof cannot tell a survivor from a caught mutant at this size,
so it stands in for nothing and is not among the own checks.

Result: no change. The row stays in signoff/pending at 25 of 30 (bar 26),
after four recorded attempts (run 11 and this one).

Gate probe
----------

``make gate-probe`` (tools/gate_probe.mk) runs three of the bench's runs with
tests/probes/gate_probe.svh put into the bench, counting the clk_dec cycles
after reset in which each clock gate's enable is low. The probe reaches into
dut, which the sign-off's bench may not, so it is a measurement outside the
bench.

::

  +test=workload: GATE PROBE cycles 151705 loader_off 0 inner_off 103813 outer_off 49783
  +test=ahb: GATE PROBE cycles 159666 loader_off 0 inner_off 108236 outer_off 57047
  +test=framing +seed=3: GATE PROBE cycles 234312 loader_off 0 inner_off 170456 outer_off 70272

The inner gate is closed in 68% of the workload's cycles and the outer gate
in 33%. The loader's gate never closes. Its enable takes iteration
control's loader_clock_enable, which holds load_enable, and load_enable is
high in every cycle in which no codeword is decoding, while the inner or
the outer enable covers every decoding cycle. The specification's table
has the loader clock run "while iteration control needs it", so the RTL
does what the specification says, but the gate saves no power. Power only;
left for the next RTL change, since the RTL is frozen and released.

Release bars
------------

A fresh clone of 5342a03 beside the project, with an empty build folder,
ran ``make signoff-layout`` and then ``signoff run
signoff/scppm_decoder.toml --release --out build/signoff/release-bars``
(about 30 minutes in all):

::

  FAIL  mutants      3 of 4 items passed, 979 s
  PASS  drc          3 of 3 items passed, 1506 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF FAIL scppm_decoder (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

At the release bars the pending list does not apply, so the mutant bar
fails instead of standing open; every other check passes, with the same
figures as run 13 (setup +1.119 ns, hold +0.137 ns, power 138.35 mW).

The bench's twelve runs took 41.4 s in that run and 43 s in run 13, with
the sign-off's other checks running beside them, against 40 s that the
bench should stay under; alone (``--only bench``, build/signoff/bench-time)
they took 35.4 s. The sign-off prints this as a note and passes the bench.
