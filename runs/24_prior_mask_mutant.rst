Run 24: mutant 24, the PPM-8 prior mask
=======================================

Release 1.3's draw left mutant 24 surviving (run 22). It lies in RTL that
1.3 did not change (4d30a6b), and run 11 gave it a one-line cause. This run
works the cause out in full, asks whether any input that the specification
allows can reach it, and checks the answer in simulation. No RTL or bench
file changes.

::

  26:24,all,survived,,"rtl/inner_decoder.sv:104: the case match for '2'd1:
  prior_keep = 20'h07fff;' stuck at 0, in the logic of u_inner_decoder.prior_keep"

The mutant
----------

``prior_keep`` is chosen from ``ppm_held``, the format that the inner
decoder holds from its last ``start``. For PPM-8 (code 1) it is
``20'h07fff``, which keeps the three 5-bit entries of a PPM-8 prior (bits
14:0) and clears the fourth (bits 19:15). With the match stuck at 0 no item
matches code 1, so the default ``20'hfffff`` is taken and the fourth entry
passes. The mask is read in two places only, where a prior is loaded into
``fwd_prior_held`` and ``bwd_prior_held``. The mutant therefore changes the
design only in a cycle where ``ppm_held`` is 1, a prior is taken
(``*_prior_valid`` and ``*_prior_ready``) and that prior has a nonzero bit
in 19:15. tests/mutants/mutant24_prior_mask.patch puts it into a copy of the
RTL.

Why no input reaches it
-----------------------

- **Where a prior comes from.** Both prior streams come from the
  interleaver's inner readers (``u_inner_forward``, ``u_inner_backward``).
  A reader's ``out_valid`` is "its two-entry ``register_fifo`` is not
  empty" and ``out_prior`` is the FIFO's head. While the count is nonzero,
  the head is an entry pushed since the FIFO's last clear, and the FIFO is
  cleared at every ``inner_start`` (the clear wins over a push in the same
  cycle).
- **What a reader pushes.** A push is ``symbol_prior``, which fills entry
  ``j`` only for ``j < symbol_bits`` and leaves the other entries zero. With
  three bits a symbol, bits 19:15 of every push are zero, whatever the
  extrinsic memory holds, memory-test patterns included.
- **Both sides hold the same format.** ``ppm_held`` (inner decoder, on
  clk_inner) and ``symbol_bits`` (interleaver, on clk_dec) load together
  from iteration control's ``ppm`` at ``inner_start``, and the readers'
  symbol size follows ``symbol_bits``. Iteration control raises
  ``inner_clock_enable`` the cycle before each ``inner_start`` (IDLE to
  INNER_PREPARE, OUTER_RUN to TO_INNER) and lowers it only two cycles after
  the half completes, so clk_inner passes every start edge. ``scan_en``
  only opens the gate further. Both registers are reset by the same
  ``rst_n``, to 0 and 4, neither of which is PPM-8. ``ppm`` itself changes
  only in IDLE. So from reset on, ``ppm_held`` is 1 exactly when
  ``symbol_bits`` is 3.
- **Result.** Every prior taken while ``ppm_held`` is 1 was pushed after a
  PPM-8 start by a reader at three bits a symbol, so its bits 19:15 are zero
  and ``prior & 20'h07fff`` equals ``prior & 20'hfffff``. The held registers,
  and with them every later register, port and status bit, are the same in
  both designs in every cycle.

This holds for every input that *ports and registers* allows: the three PPM
codes (a write of 3 stores 2, and code 2 takes the default in both designs),
every rate, ITER_MAX and weight, any slot data, short and long codewords,
CONFIG writes at any time, any m_ready pattern, either reset in any cycle,
memory tests before and between codewords, and test_mode and scan_en. In
the RTL the scan chains are not stitched (scan_out is tied low), so no
input can load the FIFO or ``ppm_held`` directly. In the netlist a scan load
can, so this fault stays visible to a scan test. It is not a functional
input, and the mutants are drawn on the RTL.

The mask is also not the last guard. At PPM-8 the recursions' branch
priors use ``prior_mask(3, ...)``, whose subsets never include the fourth
entry. In the 16-lane extrinsic unit, patterns 8 to 15 add the fourth entry,
but at PPM-8 each is the pattern eight below it shifted by that entry, and
the modulo max cancels a common shift in every class difference; bit 3's
extrinsic is forced to zero. We read this in the RTL and saw it in one run
(below), and we did not prove it.

Checks in simulation
--------------------

``make prior-probe`` (tools/prior_probe.mk) puts
tests/probes/prior_mask_probe.svh into the bench, runs four bench runs with
PPM-8 codewords on the RTL and on the mutated copy (4 threads each), and
passes only if every run takes PPM-8 priors, none with a fourth entry, with
``ppm_held`` and ``symbol_bits`` in step in every cycle, and both copies give
the same counts and the same signatures of every output port at every
clk_dec and HCLK edge. It passed in 64 s.

.. list-table::
   :header-rows: 1

   * - Run
     - PPM-8 priors taken
     - Fourth entry nonzero
     - Port signatures, RTL and mutant
     - Seconds, RTL / mutant
   * - ``+test=formats +group=all``
     - 141,120
     - 0
     - 94057f98447e727a 30a8cca2c62fdc6c, equal
     - 13.7 / 10.1
   * - ``+test=stalls +seed=4``
     - 50,400
     - 0
     - 75370dda6d75f2ed d7cb0af594c6b159, equal
     - 6.7 / 6.6
   * - ``+test=memtest_resets +seed=8``
     - 40,320
     - 0
     - 9b10ff9377effc57 702332776d62a8aa, equal
     - 9.4 / 6.8
   * - ``+test=memtest_then_decode +seed=9``
     - 40,320
     - 0
     - 59a114b011a95b43 3aeeb069032d1dfa, equal
     - 5.5 / 6.6

The times are wall seconds of the same runs started by hand, two at a time.

``make prior-probe-bad`` runs the probe on a copy whose readers fill all
four entries (tests/probes/bad/inner_reader_fourth_entry.patch). The bench
passes on it, because the mask clears the entry, and the probe sees it.
Doctored probe lines are then refused one by one. It passed in 9 s::

  PRIOR PROBE ppm8_takes 141120 fourth_nonzero 107063 size_mismatch 0 signatures 8ee747e5a0a6f474 ff6962c07092d382
  formats_ppm8: FAIL, rtl took 107063 PPM-8 priors with a fourth entry; mutant took 107063 PPM-8 priors with a fourth entry
  signature: formats_ppm8: FAIL, ahb differs: rtl ff6962c07092d382, mutant 0000000000000000
  size: formats_ppm8: FAIL, rtl had 1 cycles of PPM-8 without three bits a symbol; mismatch differs: rtl 1, mutant 0
  empty: build/prior_probe_bad/empty.txt: cannot compare, no probe lines

By hand we also ran ``+test=formats +group=ppm8`` on a copy with both the
reader fault and the mutant. The bench passed, and the port signatures
(8ee747e5a0a6f474 ff6962c07092d382) were the RTL's. So even with the fourth
entry present, the mask makes no difference in that run.

Result
------

.. list-table::
   :header-rows: 1

   * - Item
     - Run 22 (release 1.3)
     - This run
   * - Mutant 24
     - survived, cause given in one line (run 11)
     - survives, and no input reaches it (argument above)
   * - Bench runs on the mutated copy
     - 12 of 12 pass in sign-off
     - 12 of 12 pass in the simulator, run one at a time (1.4 to 14.1 s each)
   * - Draw over all modules
     - 27 of 30 caught
     - 27 of 30 caught, unchanged

No bench case was written, because no input makes the mutant differ at a
port. The design is not changed to remove it.

Not run
-------

- A formal proof. In the copy of 1.3's sign-off that we read, the proof of
  this mutant stopped at its 20 s CPU limit without a verdict, and the
  longer equivalence proofs of run 14 could not even decide a caught mutant
  at this size, so none was tried here. The argument above rests on
  reading the RTL, and the probe is simulation over four runs.
- The 8-lane configuration, which is not built. The argument does not depend
  on the lane count, but the note on the extrinsic unit covers 16 lanes only.
- No sign-off or layout run, since no design file changed.
