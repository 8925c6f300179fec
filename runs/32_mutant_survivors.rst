Run 32: the mutant survivors of release 1.4, none reachable from the ports
==========================================================================

Release 1.4's mutants check (run 30) caught 27 of 30 mutants in the draw over
all modules and 17 of 20 in control logic. The survivors were 25, 29 and 31,
and 94, 98 and 109. For each we asked whether an input at the block's ports
can make an output differ from the unmutated design within the specified
behaviour. None can. For each we give the reason from the specification and
the RTL, and a probe that shows it in simulation and fails on a bad input.
Mutant 98 first looked reachable, and the bench gained a codeword,
merge_take, for the change that the report's text describes. The sign-off's
mutant netlist showed that the drawn mutant is narrower, and merge_take does
not catch it. No RTL, draw or sign-off setting was changed.

The draw's text comes from our first run of
``signoff run signoff/scppm_decoder_94mhz.toml --only design,bench,mutants -j 4``
on the bench of 40c4046 (build/signoff/mutants_base). Mutant 31 was not drawn
there, because mutant 2 survived (run 29 explains the pair), so its text is
from the second run::

  25,all,survived,,"rtl/iteration_control.sv:118: 'inner_tail != 2'd0' inverted, in the logic of u_iteration_control.inner_clock_enable"
  29,all,survived,,"rtl/inner_max_star_loop.sv:56: u_inner_decoder.u_backward.u_step0.difference[9] stuck at 1 in '&difference[9:3]', in the logic of u_inner_decoder.u_backward.u_step0.small_negative (Yosys's $reduce_and, pin A, bit 6 of 7)"
  31,all,survived,,rtl/interleaver_outer_steps.sv:29: u_interleaver.u_ext_steps.window is never reset
  94,control,survived,,"rtl/interleaver_merge_table.sv:125: 'merge && j == int'(head)' stuck at 1 as the condition of 'entry_valid[j] <= 1'b0;', in the logic of u_interleaver.g_table[1].u_table.entry_loaded"
  98,control,survived,,"rtl/interleaver_merge_table.sv:85: 'merge && entry_valid[j]' stuck at 0, in the logic of u_interleaver.g_table[2].u_table.takes_merge"
  109,control,survived,,"rtl/interleaver_merge_table.sv:124: 'j == int'(head)' stuck at 1 in 'merge && j == int'(head)', in the logic of u_interleaver.g_table[1].u_table.entry_loaded"

The text of 94, 98 and 109 names an expression inside the loop over the six
table entries, but a mutant is one bit of one operator. The sign-off's
mutated netlist (mutants/mutated.v) has the mutant's select bit on one entry
alone: ``merge && entry_valid[5]`` for 98, the hold of ``entry_loaded[0]`` for
94 and ``4 == head`` for 109.

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it does to the design
     - Reached from the ports
   * - 25
     - The inner clock enable is never lowered by its tail, so clk_inner
       runs from the first inner half until the next dec_rst_n
     - No, power alone
   * - 29
     - In the backward recursion's state-0 max* loop, a difference d of 504
       to 511 takes the correction of a small negative one
     - No
   * - 31
     - ``u_interleaver.u_ext_steps.window`` has no reset
     - No
   * - 94
     - Merge table 1 never marks its entry 0 loaded
     - No
   * - 98
     - Entry 5 of merge table 2 never takes a merged entry of its word
     - No
   * - 109
     - Merge table 1 does not mark its entry 4 loaded in a cycle with a merge
     - No

The mutants are put into copies of the RTL by patches in tests/mutants/, one
for each (mutant 31's is run 14's ``mutant26_step_window_reset.patch``, the
same change). Each patch touches the one instance and entry that the mutant
changes.

Merge table 2 and the codeword merge_take
-----------------------------------------

The specification's section Read-merge-write requires every other table
entry of a word to take a merged entry when it is written. At rate 1/3 bank
2's word 369 holds coded bits 13,072 (slot 0) and 13,817 (slot 1), and the
outer half reads the second before it writes the first. Table 2 then passes
the first merged entry on. With no take the second write puts back the inner
extrinsic of coded bit 13,072, so the next inner half reads the inner half's
own value as that bit's prior. Run 15 forced every take of table 2 off on
release 1.0 and found no output change on the bench's codewords, which all
decode in three or more iterations.

An early decision shows it. The model gained this loss (``LostTake`` in
model/make_cases.py), and
``python3 model/make_cases.py --search-lost-take 8000 150`` decoded PPM-4
rate-1/3 codewords at Ks 1.0, ITER_MAX 2 with and without the take: 34 of
150 change their output words. merge_take is seed 8097, which ends with
m_error after two iterations and changes three output words. The generator
writes it only if the model still shows that change::

  merge_take        ppm4_r13   Ks 1.00 Kb 0.050 W 10  CRC FF               output iteration  2  m_error 1  late 0  bit errors  439  written
  merge_take        3 output words change without the take of bank 2, word 369

The bench decodes it after late_fail in the never_pass,late_fail run
(``test_merge_take``, also run alone as ``+test=merge_take``), checking every
output word, m_error, STATUS and the deadline as for the other codewords. No
design.json line changed and the workload run is untouched. On a copy whose
table 2 takes no merge at all (tests/mutants/table2_takes_off.patch) the
simulator's merge_take run fails, and the RTL passes::

  BENCH FAIL merge_take: merge_take: 3 of 157 output words differ from the model, first word 65: 5cac2573, expected 7cac2573

The sign-off's second mutants check, with this bench, still has 98 as a
survivor, and the sign-off's mutant build passes merge_take with
``+signoff_mutant=98``. The take of word 369 is made by entry 1 of the table,
and the drawn mutant removes the takes of entry 5 alone:

- A merge table fills its entries in turn from entry 0 after each
  ``outer_start``, so an entry is the count of the bank's earlier merge reads
  in the half, modulo six. The reads follow the step order of the backward
  windows, which depends on the rate alone. Coded bit 13,817 is bank 2's read
  2,689 of a rate-1/3 half, entry 1, and 13,072 is read 2,684.
- A decoding outer half runs the same cycles for every codeword of a rate.
  Nothing waits on the ports in it: the decision buffers drain 16 steps a
  cycle, the edge port comes first at the slot memory, and the loader takes
  a new codeword only in the output iteration. Its takes are the same in
  every run, and word 369's is the only one. A listing of every take of
  table 2 in the formats, stalls, pull, ahb, resets and framing runs, from a
  simulator probe that was not kept, found one in every rate-1/3 half, all
  at word 369 and entry 1. The survivor probe below counts the takes due at
  entry 5.
- Takes in an output half, where m_ready stalls can fill a table, change
  only words that are never read: the next codeword's first inner half reads
  zero priors and writes every entry again. No bench run had one at entry 5.

So no input reaches mutant 98. merge_take stays in the bench because it is
the only run in which the table's take changes the ports. It fails on a
table 2 that loses that take, as the probe's bad copies show with the takes
of every entry removed and with the take moved onto entry 5 under mutant 98.
It catches no drawn mutant of release 1.4.

No input reaches 25, 29, 31, 94 or 109
--------------------------------------

**Mutant 25.** The specification's clock-gate table opens ``u_inner_gate``
through inner halves. The mutant keeps it open from the first inner half
until dec_rst_n, so the inner decoder and the interleaver's inner readers and
writer see every clk_dec edge. Between halves nothing on that clock can act.
The decoder's ``busy`` is low and holds every stream ready low, its input
registers, pipeline valid flags, symbols in flight and edge and metric
requests are clear, and the readers and writer are inactive with empty
queues (the gate check's rule R31 already shows that they hold their reset
values whenever the clock stops). The registers that load on every edge carry
data that only those flags qualify, and every control register is loaded
again by the next ``start``. The extra edges therefore change nothing that an
output or a memory sees, only power.

**Mutant 29.** The specification's max* adds a correction for a magnitude of
d of 7 or less. The mutant also adds one for d of 504 to 511 in the backward
recursion's loop into state 0, where d is the difference of the state
metrics plus the difference of the two branch metrics. Neither part can get
near 504 for any input:

- The two states' branch metrics from one slot differ only in the first
  prior entry, by plus or minus A(k, 0), and a max* tree moves by at most
  the largest shift of its leaves. So the backward state metrics differ by
  at most 15, and so do the stored edge metrics that start a window.
- G(s, 0) and G(s, 1) reduce the even and the odd slots. The best even slot
  and the odd slot next to it differ by one slot likelihood (at most W = 63)
  and one prior entry (15), and each tree level adds at most 3, three levels
  at PPM-16. So they differ by at most 87.

The magnitude of d is thus at most 102 in the backward loops, and at most
143 in the forward loops (128 from the start state (0, -128) at the first
step, plus 15). Priors
are 5-bit values within -15 to +15, since every entry is written by the
current codeword's halves, and the first inner half reads zeros.

**Mutant 31.** As run 29 states, ``window`` is read only through ``last`` at
an intake of the extrinsic steps, an intake needs ``ext_active``, which the
reset clears and only ``outer_start`` sets, and ``outer_start`` loads
``window`` with 0 in the same edge. A lost reset therefore never reaches an
output, whatever the window holds at power-up or after a dec_rst_n in
mid-half.

**Mutants 94 and 109.** Both change only ``entry_loaded`` of merge table 1,
94 for entry 0 and 109 for entry 4. That flag is read in two places: by
``head_ready``, which only the RTL's merge assertions read, and when an
entry's read data arrive, to drop late data of an entry that a take has
already filled. Table 1 never takes a merge. Bank 1's two entries of one word
are at least 11, 8 and 11 bank reads apart at rates 1/3, 1/2 and 2/3
(``python3 model/enumerate.py``), and the table holds at most six entries,
filled and freed in bank-read order, so it never holds both. Each entry's
flag is therefore still clear when its own data arrive, in both designs, and
every entry word is the same. With the RTL's assertions kept, both copies
fail the merge check (``merge before the word has arrived``), but the
sign-off reads the RTL without them, and no port shows the difference.

**Mutant 98.** See the section above.

Survivor probe
--------------

``make -j4 survivor-probe`` (tools/survivor_probe.mk) puts
tests/probes/survivor_probe.svh into the bench and runs it on the RTL and on
the six mutant copies, without the RTL's assertions, as the sign-off reads
them. The formats, resets, stalls, memory-test reset and merge_take runs go
on every copy from the simulator's four-state start, and the resets run once
more on the RTL and mutant 31 from a random start of every register that no
reset clears. scripts/compare_survivor_probe.py passes only if each copy gives
the RTL's signatures of every output port (at each clk_dec and HCLK edge) and
of every access at an SRAM macro's pins, and these hold in every run:

- the inner side is idle at every clk_inner edge that the unmutated enable
  would stop, and no edge is missing where it is high;
- the forward and backward max* magnitudes of d stay within 143 and 102,
  and no backward step of the state-0 loop has d from 504 to 511;
- the extrinsic steps' window equals the probe's own count at every intake;
- merge table 1 takes no merge and receives no data for an entry already
  marked loaded;
- no take is due at entry 5 of merge table 2 in a decoding outer half.

Each copy but 29 and 98, whose change never occurs, must also show its
mutant acting. From a clean build folder it passed in 75 s::

  formats rtl: PASS, signatures 321d1ab5e6ae5447 56b2e5db632c34cc 769e2a03c60977f4, max* |d| 143 and 39
  resets mutant25: PASS, signatures 5db685b306d96e8e 44745a677f7ac1fc 1ea82f655786ebc3, max* |d| 142 and 35
  stalls mutant109: PASS, signatures e56204857e594a91 44b79acd87c22084 bd45b4655833f3bb, max* |d| 143 and 36
  merge_take mutant98: PASS, signatures bb6bd927ba4422fc 1018e1b877a2eec0 cc1481a375743834, max* |d| 131 and 36
  random mutant31: PASS, signatures 5db68aa94a37a20e 44745a677f7ac1fc 2e872f655786ebca, max* |d| 142 and 35
  mutant25: acts in 969784 clk_inner edges outside the unmutated enable
  mutant31: acts in 243656 cycles with the window unset before an outer start
  mutant94: acts in 41134 table 1 merges of an entry not marked loaded
  mutant109: acts in 5837 table 1 merges of an entry not marked loaded

All 37 lines passed, with the same signatures on every copy of a run. The
largest forward magnitude met the bound of 143 in three runs, which the first
step after the start state reaches with one prior of 15. The backward one
reached 39, with the bench's slot weights far below 63. Table 2 took a merge 61 times
in the RTL's runs, none of them due at entry 5, in a decoding or an output
half.

``make -j4 survivor-probe-bad`` passed in 31 s. Each bad copy runs beside the
RTL, on the PPM-4 formats run or on merge_take, and the comparison refuses it
for its own reason:

.. list-table::
   :header-rows: 1

   * - Bad copy
     - Refused with
   * - Mutant 25 with the forward reader keeping its last word
       (tests/probes/bad/inner_reader_last_word_kept.patch); the bench passes
     - ``70377 extra clk_inner edges with the inner side not idle``
   * - Edge metrics restored eight times too large
       (edge_restored_scaled.patch); the bench passes
     - ``backward max* |d| 144 above 102``
   * - The window not cleared by ``outer_start`` (step_window_kept.patch)
     - ``5040 intakes with the window register off its count``
   * - Merge tables that compare four address bits
       (merge_table_low_address.patch)
     - ``6449 takes in merge table 1``
   * - Mutant 98 with every table's entries counted from 4 after a clear
       (merge_table_entries_shifted.patch), on merge_take; the bench fails
     - ``1 takes due at entry 5 of merge table 2 in a decoding outer half``,
       and the signatures
   * - Table 2 without any take (tests/mutants/table2_takes_off.patch), on
       merge_take
     - ``dec signature differs``, and the HCLK and SRAM signatures

Doctored lines are refused too: a changed signature, no RTL line, a mutant 25
line that does not act, a second RTL line, no take in table 2, a garbled line
and an empty file.

Verdicts
--------

The sign-off's mutants check ran twice with ``-j 4`` on a machine shared with
other flows (load average about 5 to 40 during the runs, not recorded at each
proof): first on the bench of 40c4046 (build/signoff/mutants_base, 81 min),
then on this bench (build/signoff/mutants, 87 min)::

  first:  all pass 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
          control pass 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
  second: all pass 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
          control pass 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Mutant
     - Run 30 (release 1.4)
     - First run
     - Second run, this bench
     - Now
   * - 2
     - equivalent
     - survived
     - equivalent (proved in 19.73 s)
     - as run 29: its proof's time decides
   * - 25
     - survived
     - survived
     - survived
     - no input reaches it (power alone), probe
   * - 29
     - survived
     - survived
     - survived
     - no input reaches it, probe
   * - 31
     - survived
     - not drawn
     - survived
     - no input reaches it, probe
   * - 94
     - survived
     - survived
     - survived
     - no input reaches it, probe
   * - 98
     - survived
     - survived
     - survived
     - no input reaches it, probe; merge_take tests the take at entry 1
   * - 109
     - survived
     - survived
     - survived
     - no input reaches it, probe

The counts stay at 27 of 30 and 17 of 20. In the second run the sign-off's
last equivalence try of the survivors did not run, since its synthesis was
killed (``survivors were not tried for equivalence: yosys exited with -9``,
mutants/proofs/proof.log, at a load average near 40). In run 30 these
six survived that try as well.

Bench time
----------

merge_take adds 37,176 clk_dec cycles to the never_pass,late_fail run
(278,486 to 315,662). Its run alone took 0.55, 0.96 and 0.70 s of processor
time in the sign-off's bench build, and the whole never_pass,late_fail run
5.06 to 6.06 s before and 5.08 to 5.96 s after, three times each on the
shared machine, so the cost is about 0.6 s. The sign-off's bench check gave
101 s and 87 s for the twelve runs in the two mutants checks, against 68 s in
run 30, which says more about the machine's load than about the bench.

Not done
--------

- Mutant 2 was left as run 29 leaves it. It survived in the first run and was
  proved equivalent in the second, so 31 was drawn only in the second.
- No formal proof. The analyses rest on the RTL as read, and the probe covers
  six bench runs. The 8-lane configuration is not built, and the max* bounds
  are derived for 16 lanes.
- The probe's mutant copies are patches that follow the report and the
  mutated netlist. Only mutant 98 was also run in the sign-off's own mutant
  build, by hand.
- Release 1.4.1 changes the memory-test crossing and draws again. The draw
  follows each expression's text, so these six should come back with new
  numbers at most, and the probe's patches carry each change, not its
  number. A redraw may bring new survivors, which this record does not cover.
- merge_take costs about 0.6 s and catches no drawn mutant; the bench's
  total is still over the 40 s aim. Review rows M1 and M2 are not touched.
- merge_take is not one of the locked cases, so it is kept in tests/vectors
  beside them and the bench takes that case from there. The message of the
  commit that added it to the never_pass,late_fail run (90b11cd) says that it
  catches mutant 98; it does not, as this record shows.
- In release 1.4.1's draw (runs 34 and 35) the same six changes survive, with
  mutant 2 in place of 31 where 2's proof was stopped by the load.
