SCPPM decoder block: release history
====================================

The block has had eleven releases. Releases 1.0, 1.2, 1.3, 1.4, 1.5, 1.6
and 1.7 are new implementations from synthesis on. Releases 1.1, 1.2.1, 1.3.1 and 1.4.1
are ECOs on the routed database of the release before, which make rebuilds
unchanged from the same commit. Every release was built and signed off from
a fresh clone of its commit, and that release run is the record of its
figures. Release 1.7 is the release of both grades, and the README gives
its figures.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Change
     - Sign-off
   * - 1.7
     - 5849427 (build inputs)
     - New implementation for both grades from the RTL. A first pass in
       iteration i later than half of ITER_MAX is read back from a decision
       store at rates 1/3 and 1/2; rate 2/3 still sends iteration i+1
     - SIGNOFF PASS at 93.75 MHz; SIGNOFF OPEN at 78.125 MHz on the power goal alone (121.74 mW against 121.5); every own check passing, pins equal to 1.6's (release run 44)
   * - 1.6
     - 2095386 (build inputs)
     - New implementation for both grades from the RTL. A first pass in
       iteration i is decoded a second time only where 2i is within
       ITER_MAX, and otherwise iteration i+1 is the output iteration, so
       the ITER_MAX table is N again. Nets whose router contact overlaps a
       contact that the cell's LEF leaves out are routed again
     - SIGNOFF PASS at 93.75 MHz and at 78.125 MHz, every own check passing,
       pins equal to 1.5's (release run 41)
   * - 1.5
     - 851a917 (build inputs)
     - New implementation for both grades from the RTL. A codeword whose CRC
       passes first in iteration i below ITER_MAX is decoded a second time
       up to i, so the passing decisions leave without m_error, and the
       ITER_MAX table falls to N / 2 + 1. 1.4.1's memory-test crossing in
       rtl/, the second ECO round reads its own slews again
     - SIGNOFF PASS at 93.75 MHz and at 78.125 MHz, every own check passing,
       pins equal to 1.4.1's (release run 38)
   * - 1.4.1
     - 2f62f73 (build inputs; c6c332a builds it)
     - Functional ECO on the routed 1.4 database, one database for both
       grades. The memory-test crossing's HCLK half is reset by HRESETn
       alone; four reset pins moved to HRESETn's net, no cell added or
       removed. Configurations for 93.75 MHz and for 78.125 MHz, the latter
       with the requirements' limits
     - SIGNOFF PASS at 93.75 MHz and at 78.125 MHz, every own check passing, pins equal to 1.4's (release run 35)
   * - 1.4
     - f5210ff (build inputs)
     - New implementation for the 93.75 MHz grade (clk_dec 10.666 ns) on
       1.3.1's function, pins, outline, macro places, power grid and chains.
       The waiting START moves into rtl/, constraints and own checks take
       the new period, the clock tree's gate feeds and builder are mended,
       and clock trunks are kept on met3 and met4 by a second route
     - SIGNOFF PASS, every own check passing, pins equal to 1.3.1's (release
       run 30)
   * - 1.3.1
     - dd047ab (build inputs)
     - Functional ECO on the routed 1.3 database. A START that the memory
       test's crossing cannot take waits in a new HCLK register and is
       served, also after either reset and during a running test. 73 gates
       and one scan flop added, 93 gates removed
     - SIGNOFF PASS, every own check passing (release run 26)
   * - 1.3
     - 1f28614 (build inputs)
     - New implementation on 1.2's pins, outline, budgets, macro places,
       power grid and chains. Memory self-test of the ten SRAMs, scan_en
       timed from shift to capture, the reset bypass a kit cell in the RTL,
       spare groups by distance, stand-alone hand-off SDCs
     - SIGNOFF PASS, every own check passing (release run 23)
   * - 1.2.1
     - 1939d9c (build inputs; tag v1.2.1 on cb7d090)
     - Metal-only ECO on the routed 1.2 database. The reset bypass's
       consensus term tied low, two clock trunk nets routed again on met3
       and met4, no cell added, moved or removed
     - SIGNOFF OPEN on the power goal alone (run 21)
   * - 1.2
     - 24a088e (build inputs; tag v1.2 on 398788f)
     - New implementation, same pins, outline and budgets. SRAM ports, merge
       tables and the interleaver's inner side clock-gated
     - SIGNOFF OPEN on the power goal and crossings (run 19)
   * - 1.1
     - e5b0e7a (tag v1.1)
     - Functional ECO on the routed 1.0 database. The loader's clock gate
       closes
     - SIGNOFF PASS, configuration scppm_decoder_1v1, also at the release
       bars (run 16)
   * - 1.0
     - 9f09d28 (tag v1.0)
     - First hand-off
     - SIGNOFF OPEN on the mutant bar (run 13)

Building an earlier release
---------------------------

An earlier release builds from its commit, since tags do not travel with
every clone, in a worktree with a build folder of its own::

  git worktree add ../scppm-1v3v1 9bf5b36
  cd ../scppm-1v3v1 && mkdir -p /var/cache/scppm-1v3v1 && ln -s /var/cache/scppm-1v3v1 build
  make signoff

.. list-table::
   :header-rows: 1

   * - Commit
     - ``make signoff`` builds and signs off
     - Hand-off views
   * - c6c332a
     - 1.4, then the ECO and 1.4.1 at both grades
     - ``make handoff`` for 1.4, ``make eco-handoff`` for 1.4.1 into
       build/flow/handoff_1v4v1/
   * - 9bf5b36
     - 1.3, then the ECO and 1.3.1
     - ``make handoff`` for 1.3, ``make eco-handoff`` for 1.3.1 into
       build/flow/handoff_1v3v1/
   * - 1939d9c
     - 1.2, then the ECO and 1.2.1
     - ``make eco-handoff`` for 1.2.1 into build/flow/handoff_1v2v1/
   * - 24a088e
     - 1.2
     - ``make handoff``
   * - e5b0e7a
     - 1.0, then the ECO and 1.1
     - ``make eco-handoff`` for 1.1 into build/flow/handoff_1v1/
   * - 9f09d28
     - 1.0
     - ``make handoff``

The configurations of 1.3 and 1.3.1 and 1.3.1's patches are at 9bf5b36 and
not on the main branch. 1.4.1's ECO stages (flow/release.mk,
flow/logic_eco.tcl, scripts/logic_eco.py, scripts/spef_without.py,
scripts/frozen_except.py) and its patches in eco/ stay on the main branch,
outside its build and CI, and run at c6c332a; rtl/ and tb/ carry the
patches. The main branch builds release 1.6.

Release 1.7
-----------

Release 1.6 sent iteration i+1 after a first pass in iteration i later than
half of ITER_MAX, and a codeword whose iteration i+1 failed left with
m_error and wrong bits although iteration i had decoded it (late_fail_max9,
and late_fail_max16 at PPM-16, rate 1/2 and ITER_MAX 16). Run 42's stores
did not close in the locked outline. Release 1.7 writes the unplaced
decisions in the order in which the outer decoder sends them and reads the
store back by running the outer half again, which needs far less logic
(*Run 43: release 1.7's decision store, laid out in the locked outline*).

- **Function.** At rates 1/3 and 1/2 a late first pass is read back and
  sent without m_error, and no further iteration runs. Rate 2/3 has no room
  in the memories and keeps release 1.6's rule (late_fail_r23 shows the
  open fault).
- **Model and bench.** The model reads late passes back. late_fail_max16,
  late_fail_r23, a readback line over 18 passing cases, a rate-1/3 codeword
  that loads during a rate-1/2 read-back, and readback_fault join the
  bench.
- **Layout.** A new layout from the RTL on 1.5's floorplan and pins. The
  ECO now sizes port buffers too, and a resized cell that legalization
  would move far keeps a drive that fits near its place.

The release run from a fresh clone of 5849427 gives SIGNOFF PASS at 93.75
MHz, and SIGNOFF OPEN at 78.125 MHz on the power goal alone (121.74 mW at
the workload against 121.5), with every own check passing and pins equal to
1.6's (*Run 44: release run of 1.7 at both grades*). Gating more registers
took 0.55 mW off, but those layouts broke the clock tree's limits (run 43).
Left as they are: the late failure at rate 2/3 (design review Q7 and D12),
the 78.125 MHz power goal (signoff/pending), no bench case of a failing
second decode (S4), CONFIG's reset ITER_MAX above the 8-lane table, the
bench's runs at 207 and 219 s against 40 s, and the limitations that the
README lists.

Release 1.6
-----------

Release 1.5's second decode made a first pass in iteration i cost 2i
iterations, so its ITER_MAX table was about half of 1.4.1's and codewords
that needed more iterations were lost (42 of 200 at 1.75 signal photons
at PPM-16, rate 1/2 on 16 lanes). A register store for the decisions, so
that decoding could stop at the first pass, did not route in the locked
outline (*Run 39: a decision store in registers, laid out and taken out*).
Release 1.6 keeps the second decode where 2i is within ITER_MAX and sends
iteration i+1 otherwise (*Run 40: the second decode where it fits, and a
contact that the LEF hides*).

- **Function.** No codeword takes more than ITER_MAX iterations, and the
  table is N = (208,333 - C) / I again. A first pass later than half of
  ITER_MAX whose next iteration fails leaves with m_error and counts in
  LATE_FAILURES (design review Q7, open).
- **Model and bench.** The model follows the rule. pass_late (a first pass
  in iteration 9 at ITER_MAX 16, which release 1.5 sent after 224,644
  cycles), late_fail_max9, late_fail_max10 and never_pass_ppm8 join the
  never_pass line.
- **Layout.** A new layout from the RTL on 1.5's floorplan and pins. After
  each ECO route the flow routes again the nets whose contact overlaps a
  contact that a cell's GDS holds and its LEF leaves out, which the kit's
  DRC deck had found four times on the first layout.

The release run from a fresh clone of 2095386 gives SIGNOFF PASS at both
grades with every own check passing and pins equal to 1.5's, and its
routed DEF is byte for byte that of run 40's repaired copy, whose DRC had
passed (*Run 41: release run of 1.6 at both grades*). signoff/pending is
empty. Left as they are: the late failure after a first pass later than
half of ITER_MAX (design review Q7), no bench case of a failing second
decode (S4), CONFIG's reset ITER_MAX above the 8-lane table, the bench's
runs at 162 and 146 s against 40 s, and the limitations that the README
lists.

Release 1.5
-----------

Release 1.4.1 sent the decisions of the iteration after the first pass, so a
codeword whose next iteration failed its CRC left with m_error and wrong
bits although an iteration had decoded it (late_fail: iteration 5 passes, 6
fails, one bit wrong). No memory of the plan can keep the decisions at
PPM-16 while the CRC is checked, so release 1.5 decodes such a codeword a
second time up to the passing iteration and sends that iteration's
decisions (*Run 37: the second decode, its reviews and its first layout*).

- **Function.** rtl/ takes 1.4.1's memory-test patch as it stood, and
  iteration control the second decode. LAST_ITERATIONS is the output
  iteration, LATE_FAILURES counts a second decode that fails (a fault
  alone), ITERATION_CYCLES counts every iteration. The ITER_MAX table falls
  to N / 2 + 1 (9 at PPM-16, rate 1/2 on 16 lanes), which costs about
  0.3 dB of threshold (design review S2).
- **Model and bench.** The model decodes a second time and checks that it
  repeats the passing decisions. late_fail was written again from its
  channel and seed and expects the transmitted bits without m_error. Case
  headers gain a format word, the locked ones being read by the old rule,
  and three vectors run a first pass in iteration 1, in ITER_MAX - 1 and in
  ITER_MAX.
- **Layout.** A new layout from the RTL on 1.4.1's floorplan, at 10.666 ns
  for both grades. The second ECO round now reads the slews of its own
  wiring again and sizes their drivers up, after its route had taken a
  neighbour's net to 1.22 ns (run 37).
- **Build.** ``make signoff`` builds the one database and signs it off at
  both grades. 1.4.1's ECO stages and patches stay in the tree, outside the
  build and CI, and run at c6c332a.

The release run from a fresh clone of 851a917 gives SIGNOFF PASS at both
grades with every own check passing and pins equal to 1.4.1's, and its
routed DEF is byte for byte the working build's (*Run 38: release run of
1.5 at both grades*). clk_dec's new tree has 0.391 ns of skew at ss (1.4.1:
0.550 ns). signoff/pending is empty. Left as they are: the table's cost
(design review S2), CONFIG's reset ITER_MAX above the table (S3), no bench
case of a failing second decode (S4), the bench's runs at 128 and 146 s
against 40 s, and the limitations that the README lists.

Release 1.4
-----------

A receiver derivative runs its slot synchronizer at 3.0 GHz, so four blocks
take up to 1,800 codewords a second and each has 2.22 ms a codeword. At
clk_dec = 3.0 GHz / 32 = 93.75 MHz that is the same 208,333 cycles as at
78.125 MHz, so every cycle figure of the specification stands (*SCPPM
decoder block: specification*, section The 93.75 MHz grade). Release 1.4
closes the block at that clock, and 1.3.1 stays the 78.125 MHz release.

- **Function and bench.** 1.3.1's waiting START moves into rtl/ as it stood
  in eco/start_wait.patch (0e6cfe9), and tb/ is 1.3.1's bench with its
  patch folded in, held unchanged. design.json runs 1.3.1's twelve bench
  lines, each with ``+period_ns=10.666``. No other RTL change was made.
- **Trial.** The RTL went through synthesis, placement and routing at
  10.666 ns before any change (run 27). The plan's projection from 1.3.1's
  paths (the inner extrinsic's pattern maxima at -0.75 ns, reset recovery
  at -0.67 ns, s_ready and s_valid at the loader's gate about -0.5 ns) did
  not hold. Synthesized and repaired for the shorter clock, every class
  met, the port paths with 0.6 to 2.9 ns of their budgets left. No pipeline
  stage, reset stage, copied register or hand-placed port register was
  added, so the iteration keeps its 12,480 cycles.
- **Clock tree.** The trial's tree failed the own clock-tree check with
  0.841 ns of skew at ss against 0.6 ns (design review X1). Four SRAM
  port-gate feeds had been chosen at 0.83 to 0.88 ns of slew, and the
  second ECO round sized them up and took their macro pins 0.5 ns early, so
  a feed above 0.5 ns of estimated slew is no longer tried. The tree builder
  had launched the memory test's 139 registers 0.35 ns early, spending skew
  on timing, and now builds without looking at the data paths. Skew is
  0.550 ns at ss, within the limit but above 1.3.1's 0.327 ns (*Run 28:
  release 1.4, closure at 10.666 ns*).
- **Clock trunks.** The router took one trunk net 2 um down to met1 across
  a neighbouring tree inverter. Routing now routes such a net again with
  the lower layers blocked over its stray shapes (run 28).
- **Period.** The constraints, the crossings' and dec_rst_n's bounds, the
  own checks' and probes' clk_dec period (one setting, ``DEC_PERIOD_NS``)
  and every document figure in time that counts clk_dec cycles are derived
  again for 10.666 ns, with both grades' figures where they differ.
- **Schedule model.** The model now counts the RTL's pipeline and handshake
  cycles and equals the RTL in every format and lane count (12,480 at
  PPM-16, rate 1/2, 16 lanes), checked by ``make iteration-probe``. It also
  prices a proposed stage (design review W4).
- **Power.** The SRAM allowance is 6 mW a macro, scaled with the access
  rate, and the goal at the workload is 150 mW (specification, section
  Power and IR drop).

The release run from a fresh clone of f5210ff gives SIGNOFF PASS with every
own check passing and pins equal to 1.3.1's, and its routed DEF is byte for
byte the working build's (*Run 30: release run of 1.4*). 1.4 closes
everything that 1.3.1 closed, now at 93.75 MHz, with the bench held and
passing at 10.666 ns on the RTL and both netlists, and design review W1 to
W5 and X1 to X7. signoff/pending is empty. Left as they are:

- the clock tree's skew of 0.550 ns at ss against 1.3.1's 0.327 ns, within
  the 0.6 ns limit;
- M1 and M2 (bench cases and the MASK rule for the next functional release,
  since the bench is held);
- mutant survivors without a new test;
- the bench's run time against 40 s (78 s in sign-off at 10.666 ns in the
  working build, run 28, and 68 s in the release run);
- CI's 32 min against 20, alone on the machine and on one configuration,
  about 25 min of it the bench model's build (run 30).

Release 1.3.1
-------------

Release 1.3 accepted a write of START with an OKAY response and then
dropped it while the memory test's crossing was in reset, or until its
acknowledge synchronizer, which resets to 1, had seen the real acknowledge.
That was the first three HCLK cycles after HRESETn and four or five after
the clk_dec domain left reset, so boot software that released both resets
and then started the test lost it and read an abort (*SCPPM decoder block:
design review*, L1). 1.3.1 fixes the RTL, not the interface text.

- **Function.** A START that the crossing cannot take sets ``waiting``, a
  new register on HCLK cleared by HRESETn alone, with MASK loaded and
  PENDING at 1 from the write, and is handed over at the first HCLK edge at
  which the synchronized acknowledge is low. A START that the crossing can
  take sets the request directly, so an idle block's figures are 1.3's. A
  START that meets a running test waits for it (review V1), and only one
  that meets a pending START is ignored. The interface rows of 1.3 that
  stated the loss are withdrawn (*SCPPM decoder block: ports and
  registers*, section Memory test, table START after a reset).
- **ECO.** eco/start_wait.patch on a copy of rtl/ is synthesized, and
  ``make eco-plan`` finds the 23 register inputs whose function changed and
  the new register, brings in their cones and reuses every routed net that
  the solver proves equal (51). The stages 15_logic_eco and 16_logic_eco
  add 73 gates and the register and remove 93 gates, with every 1.3 cell
  locked, and a second round on the extracted wiring cures the slews that
  the new wires left (*Run 25: release 1.3.1, a functional ECO on the
  routed 1.3 database*). The register joins the end of the last chain,
  which then holds 921 flops like six others. Sign-off's frozen table holds
  ports, pins, pin order, outline, clock tree and placement to 1.3's,
  except the new register and the removed gates.
- **Bench.** eco/start_wait_bench.patch adds the run memtest_start, with
  START after each reset in every HCLK cycle from its fall to the tenth
  after its release, HRESETn during a test, and dec_rst_n around a
  hand-over. It fails on 1.3's RTL at the first START after each reset.
  1.3's pull and stalls runs share a line in 1.3.1's design description,
  so the bench stays within twelve runs.
- **HCLK's tree.** It grew from 1.027 ns at ss in 1.2 to 1.286 ns in 1.3
  because the register file moved 186 um west of the HCLK pin and the tree
  went from four to six inverters. In 1.3.1 the new register is the latest
  sink at 1.336 ns (run 25 gives the stages and what a later implementation
  should do).

The release run from a fresh clone of dd047ab gives SIGNOFF PASS with every
own check passing and pins equal to 1.3's, and 1.3 rebuilds byte for byte
and passes in the same run (*Run 26: release run of 1.3 and 1.3.1*). 1.3.1
closes everything that 1.3 closed, and design review L1 (a START after
either reset is served), U1 to U5 and the 1.3.1 review's V1, V3 to V5, V8
and V9. signoff/pending is empty. Left as they are: V6, V7 and V11 without
a bench case, mutant survivors without a new test, the bench's 87 s
against 40 s, and CI's 32 min against 20.

Release 1.3
-----------

Release 1.2.1 met every target of the specification but could not be
tested in production. Scan cannot see into the ten SRAM macros or their
port gates, scan_en's step from shift to capture was never timed, and no
run raised test_mode (*SCPPM decoder block: design review*, R33, R41, R42,
R51). Release 1.3 is a new implementation that adds what a chip with four
of these blocks needs at production and at power-up.

- **Memory test.** A sequencer (``u_memory_test``, on clk_dec behind its
  own clock gate) runs March C- in six data backgrounds over every bank
  that MEMTEST_CONTROL's MASK leaves in, 30,720 operations in 30,723
  clk_dec cycles (393.3 us), reading the extrinsic banks' port 1 in every
  other background and the metric bank on port 1 alone. Each SRAM wrapper
  gains test multiplexers on the macro's inputs, a pattern module of its
  own, a compare one cycle after its read-data register and a sticky fail
  bit for each tested port. MEMTEST_STATUS and MEMTEST_FAILURE give the
  result and the first failure. The test takes the memories only from an
  idle decoder (*SCPPM decoder block: specification*, section Memory test,
  and *ports and registers*, section Memory test).
- **Scan.** scan_en is timed in shift as an input with the tester's budget,
  both edges, at every scan mux and every clock gate's test enable, and
  capture runs at the shift clock. The reset synchronizers' bypass is the
  kit mux2_2 under dont_touch in rtl/, as 1.2.1's patch made it, and the
  scan shift check pulls dec_rst_n with test_mode high and sees every flop
  behind each bypass reset and then released with the clocks stopped.
- **Implementation.** The outline is locked, so the floorplan check's
  utilization target becomes 1.3's start figure, 50.4% (48% when the
  outline was frozen, design review T5). Spare groups are placed by
  distance, every reset synchronizer and wrapper within 100 um of one, each
  with a buffer, an inverter and a mux of drive 4 (28 groups, the farthest
  target 79.5 um away). The clock tree's trunk entry and root are inv_16, a
  second inverter drives the unit gates so that the root drives the spine
  alone, and the SRAM port gates' feeds are chosen in two passes (3.177 ns
  of insertion at ss against 3.254 ns in 1.2). The routed database gets a
  second ECO round that sizes the drivers of the slews that the first
  round's wiring left near the limit. The hand-off SDCs name their port
  budgets' reference registers and source nothing from the sign-off tool.

The specification came first and was reviewed by a reviewer with no part
in it before the RTL landed (design review T8 to T15). The RTL froze at
4d30a6b, 1.3's first full pass, and no RTL change followed it. The bench
was brought within sign-off's twelve runs by merging the three format runs
and the two iteration-bound runs, with their checks unchanged, and by
running the memory-test cases in three runs, the fault cases as ten faults
at once, one in each bank, with a test of each bank alone (*Run 22: release
1.3, memory test and scan capture*).

The release run from a fresh clone of 1f28614 gives SIGNOFF PASS with every
own check passing (*Run 23: release run of 1.3*). 1.3 closes everything
that 1.2.1 closed, its power goal replaced by 1.3's (121.5 mW, met at
120.96 mW), the memory test's run time and fault cases, and the review rows
that 1.2.1 left open on test: R33 and R41 (scan_en timed in shift), R42
(the memory test sees the port gates) and R51 (the bypass's test path
simulated). signoff/pending is empty. Left as they are: mutant survivors
without a new test, and the bench's 74 s against 40 s.

Release 1.2.1
-------------

Release 1.2 was open on two faults that a chip top would not take.
Synthesis had merged the decoder reset synchronizer's test bypass
(``rst_n = test_mode ? dec_rst_n : stage2``) into one a222oi with the
consensus term ``dec_rst_n & stage2``, so dec_rst_n reached 1,435 endpoints
past the synchronizer in functional mode, and 1.2's timing models timed it
as a synchronous input of both clocks. And 6 shapes of met2 lay outside
their cells on two clock trunk nets, against the rule that keeps trunks on
met3 and met4.

1.2.1 fixes both in metal alone on the routed 1.2 database, which ``make``
rebuilds unchanged (*Run 20: release 1.2.1, the metal-only ECO*).

- The term's two inputs are tied low to an unused low output of a tie cell
  15 um away, so the gate is left as exactly the bypass. The RTL patch
  eco/reset_bypass.patch makes the bypass a kit mux2_2 under dont_touch in
  the synchronizer's wrapper. At 1939d9c make applies it to a copy under
  build/, and rtl/ stays 1.2's (*SCPPM decoder block: specification*,
  section Test bypass).
- The two trunk nets are routed again on met3 and met4 from their pins.
- Five nets are routed again, in a session in which every other net's
  wiring is held, and spliced back. No cell is added, moved, removed or
  resized, so the fill and clock tree are 1.2's.

The first method, a bypass rebuilt from the nearest spare group's mux, was
built and left out. The group is 150 um from the synchronizer, and the weak
buffer there drove the 210 um wire at 0.80 to 1.02 ns of slew, over the
0.75 ns limit, in every build (run 20). All 22 spare groups remain.
dec_rst_n's timing arc is again a recovery check on clk_dec alone
(-0.753 ns at ss), as in 1.1, and it is the one arc of the models that
moves.

The release run from a fresh clone of 1939d9c rebuilt 1.2's database byte
for byte, and 1.2.1's sign-off ends SIGNOFF OPEN on 1.2's power goal alone
(118.99 mW against 115), with crossings, the frozen items (no cell added,
removed or moved) and every own check passing (*Run 21: release 1.2.1*).
1.2.1 closes everything that 1.2 closed, and sign-off's crossings and the
clock-trunk rule, with no cell added, moved or removed. The power goal of
1.2 stays open, since a metal-only fix cannot change it.

Release 1.2
-----------

Release 1.1 drew 137.57 mW on the workload, and run 17 found why. The SRAM
view charges every edge of a port's clock whatever its chip select, and all
16 used port clocks ran in every cycle, while the ports are selected in 8.8
to 89.7% of the cycles. Release 1.2 changes only the clocking of the RTL
(*SCPPM decoder block: specification*, section Clock gates):

- each SRAM port is clocked by a gate that passes the edge that takes an
  access and the edge after it, and every edge during reset (20 gates),
  placed beside the macro's clock pin;
- each merge table of the interleaver is clocked by a gate that opens when
  one of its registers can change (5 gates);
- the interleaver's inner readers and writer run on the inner decoder's
  gated clock;
- the loader's enable of release 1.1 is part of rtl/.

The pins are frozen to release 1.1's (flow/pins.tcl), and so are the
outline, port budgets, macro places and orientations, power grid, reserved
met4 tracks and the 12 scan chains. ``make pins-compare
PINS_REFERENCE_LEF=...`` against 1.1's abstract, built from e5b0e7a, finds
the outline, every pin's shape, the order along each edge and the pin
tables equal (run 18). The placement carries 22 groups of spare cells for a
metal-only fix, 220 cells counted apart from the function's (*SCPPM decoder
block: integration notes*, section Spare cells).

The workload's power falls to 118.99 mW, which misses the goal of 115 mW
(listed in signoff/pending at 24a088e). Two earlier attempts met more of
it, 116.28 mW with the port and table gates alone and 113.84 mW with the
inner side added, which passed every check. The independent review of the
SRAM gates then showed that a port whose clock stops after an access keeps
its row's wordline on, so that the other port's write into that row can
fail at the slow corner, a fault that neither the macro's Verilog nor its
Liberty view can show (*SCPPM decoder block: design review*, R35 to R37).
Release 1.2 therefore gives each port the edge after every access, as
1.1's free clock did, and each lone access costs two edges (*Run 18:
release 1.2, the SRAM and merge-table clocks*). Gates on the SRAM wrappers'
read-data registers were also built and left out, because the clock tree
could not balance them.

The release run from a fresh clone of 24a088e ends SIGNOFF OPEN (*Run 19:
release 1.2*). 1.2 closes function, coverage, the mutant bar, timing in
both modes at every corner, electrical rules, DRC, LVS, antenna, IR drop,
the outline goals, the pins and pin order of 1.1, clock skew and insertion
delay, two of the three manufacturability rules, and the iteration bound.
Three items stay open:

- the power goal, at 118.99 mW against 115 after three attempts;
- sign-off's crossings item, since a consensus term that synthesis built
  into the reset synchronizer's test bypass passes dec_rst_n on
  structurally;
- the clock-trunk rule, with 6 shapes of met2 on two nets.

The second attempt passed every check and the power goal (113.84 mW,
SIGNOFF PASS), but the design review showed its SRAM clocks unsafe, as
described above.

Release 1.1
-----------

Release 1.0's loader clock gate never closed, because its enable held
load_enable, which is high whenever no codeword decodes (*Run 14: mutants,
a fourth attempt by proof; gate probe; release bars*). Release 1.1 gives
the gate the enable ``loader_active | s_valid | ~rst_n``, so the loader's
730 flops are clocked only while they have work, in a cycle with s_valid
high, and in reset (*SCPPM decoder block: specification*, section The
loader's clock). The change is a patch, eco/loader_clock_gate.patch, which
make applies to a copy of rtl/, and rtl/ and constraints/ stay 1.0's.

The change was made as a placement ECO on the routed 1.0 database, since
that layout has no spare cells. 21 gates of the new enable were copied in
from a synthesis of the patched copy, 10 gates of the old enable removed,
16 repair buffers and one antenna diode added, and 315 nets routed again.
No 1.0 cell moved or changed size (stages 14_eco_place and 15_eco_route,
*Run 15: release 1.1, the loader clock-gate ECO*). The loader's gate is
closed in 21.9% of the workload's cycles, and the workload's power falls
from 138.35 to 137.57 mW.

The release run from a fresh clone of e5b0e7a rebuilt 1.0's database byte
for byte, with 1.0 still open on its mutant bar, and 1.1's configuration,
signoff/scppm_decoder_1v1.toml, passed every check, also at the release
bars (*Run 16: release 1.1*). The project's own checks pass on the ECO
database.

Release 1.0
-----------

Release 1.0, the first hand-off, is commit 9f09d28. The release run rebuilt
it from a fresh clone with ``make signoff`` (*Run 13: release 1.0*). It
ended SIGNOFF OPEN with every check passed but the mutant bar (25 of 30
mutants caught against 26), which stayed open after three attempts on the
survivors (*Run 11: mutants, three attempts on the survivors*) and a fourth
by proof (run 14). Function, coverage, timing in both modes at every
corner, electrical rules, DRC, LVS, antenna, IR drop, the outline goals,
clock skew and insertion delay and the three manufacturability rules were
closed, and the project's own checks all passed on the same layout.

Targets by release
------------------

Figures of 1.4 come from its release run (run 30, a fresh clone of
f5210ff), whose routed DEF is byte for byte the working build's, or from
that working build (run 28) where the release run gives no figure. Figures
of 1.3.1 come from its release run (run 26, a fresh clone of dd047ab), or
from the working build (run 25) where the release run gives no figure.
Figures of 1.3 come from its release run (run 23, a fresh clone of
1f28614), whose routed DEF is byte for byte the working build's, or from
that working build (run 22) where the release run gives no figure. Figures
of 1.0 come from its release run (run 13, commit 9f09d28), of 1.1 from run
16 (commit e5b0e7a), of 1.2 from run 19 (a fresh clone of 24a088e), and of
1.2.1 from run 21 (a fresh clone of 1939d9c). A blank cell is a target that
the release has no figure for.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - 1.0
     - 1.1
     - 1.2
     - 1.2.1
     - 1.3
     - 1.3.1
     - 1.4
     - Check
   * - Iteration cycles, PPM-16, rate 1/2, 16 lanes
     - at most 12,500
     - 12,480
     - 12,480
     - 12,480
     - 12,480
     - 12,480
     - 12,480
     - 12,480
     - bench
   * - Memory test, s_ready low for a test from an idle block
     - 1.3: at most 30,725 cycles
     -
     -
     -
     -
     - 30,725
     - 30,725
     - 30,725
     - bench, goals
   * - START after a reset, in every HCLK cycle to the tenth after its release, served
     - 1.3.1: every case the specification serves
     -
     -
     -
     -
     - fails
     - every case served; 1.3's RTL fails at the first START after each reset (run 25)
     - every case served at 10.666 ns
     - bench memtest_start
   * - Memory-test faults found as the model predicts
     - every case
     -
     -
     -
     -
     - 10 faults, one a bank, with each bank's record; the masked bank's fault not reported
     - as 1.3 (memtest_faults unchanged)
     - as 1.3.1, at 10.666 ns
     - bench memtest_faults
   * - Setup, clk_dec 12.8 ns (1.4: 10.666 ns) and HCLK 20 ns, 5% OCV
     - slack at least 0
     - +1.12 ns
     - +1.12 ns
     - +1.443 ns
     - +1.443 ns
     - +1.403 ns
     - +1.387 ns
     - +0.637 ns at 10.666 ns
     - slack (func, ss_100C_1v60)
   * - Hold, both modes, every corner
     - slack at least 0
     - +0.137 ns
     - +0.138 ns
     - +0.121 ns
     - +0.121 ns
     - +0.117 ns
     - +0.117 ns
     - +0.145 ns
     - slack (ff_n40C_1v95)
   * - scan_en from shift to capture, both edges
     - timed, slack at least 0
     - untimed
     - untimed
     - untimed
     - untimed
     - timed in shift (slack passes)
     - timed in shift (slack passes)
     - timed in shift (slack passes)
     - slack (shift)
   * - clk_dec skew over registers and SRAM pins, ss / tt / ff
     - at most 0.6 ns
     - 0.269 / 0.135 / 0.092 ns (registers)
     - 0.267 / 0.134 / 0.092 ns (registers)
     - 0.466 / 0.252 / 0.180 ns
     - 0.466 / 0.252 / 0.180 ns
     - 0.327 / 0.183 / 0.135 ns
     - 0.327 / 0.184 / 0.135 ns
     - 0.550 / 0.280 / 0.180 ns (aim 0.33 ns at ss not reached)
     - make clock-tree
   * - clk_dec insertion delay, ss / tt / ff
     - at most 3.5 ns (1.3: 3.35 ns planned)
     - 3.160 / 1.760 / 1.184 ns
     - 3.173 / 1.767 / 1.188 ns
     - 3.254 / 1.815 / 1.220 ns
     - 3.254 / 1.815 / 1.220 ns
     - 3.177 / 1.750 / 1.180 ns
     - 3.181 / 1.752 / 1.181 ns
     - 3.153 / 1.744 / 1.164 ns
     - make clock-tree
   * - Outline (locked)
     - 2,495.26 x 1,782.33 um, 1.4:1
     - as locked
     - as locked
     - as locked
     - as locked
     - as locked
     - as locked
     - as locked
     - goals
   * - Utilization at the start and placed
     - 48 +- 0.5% (1.3 and 1.4: 50.4 +- 0.5%), placed 8 points more at most
     - 48%
     - 48%
     - 48%
     - 48%
     - 50.43% and 56.58%
     - 1.3's placement, 115 cells added and 93 removed
     - 50.88% and 56.79%
     - make check-floorplan
   * - Pins, pin order
     - the previous release's
     -
     -
     - equal to 1.1's
     - equal to 1.2's (frozen)
     - equal to 1.2.1's
     - equal to 1.3's
     - equal to 1.3.1's
     - make pins-compare
   * - Static IR drop per rail, 5 mW per SRAM (1.4: 6 mW)
     - at most 2%
     - 0.98%
     - 0.97%
     - 0.83%
     - 0.83%
     - 0.83%
     - 0.83%
     - 0.996% (6 mW per SRAM)
     - ir
   * - Clock-trunk wire outside met3 and met4
     - 0
     - 0 (235 trunk nets)
     - 0 (235 trunk nets)
     - 6 met2 shapes (2.32 um), open
     - 0 (245 trunk nets)
     - 0 (279 trunk nets)
     - 0 (279 trunk nets)
     - 0 (296 trunk nets)
     - make check-rules
   * - Block wiring on reserved met4 tracks
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - make check-rules
   * - Padding violations
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - make check-rules
   * - Router and DRC markers
     - 0
     - 0 and 0
     - 0 and 0
     - 0 and 0
     - 0 and 0
     - 0 and 0
     - 0 and 0
     - 0 and 0
     - routing, drc
   * - LVS
     - clean
     - clean
     - clean
     - clean
     - clean
     - clean
     - clean
     - clean
     - lvs
   * - Slew, capacitance, fanout
     - Liberty and SDC limits
     - no misses
     - no misses
     - no misses
     - no misses
     - no misses after the second ECO round
     - no misses after the second ECO round
     - no misses after the second ECO round
     - electrical
   * - Mutants caught
     - 26 of 30, 14 of 20
     - 25 of 30, 17 of 20
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
     - mutants
   * - Coverage, lines and branches
     - 90%
     - 99.5% and 99.2%
     - 99.5% and 99.2%
     - 99.6% and 99.3%
     - 99.6% and 99.4%
     - 99.4% and 99.2%
     - 99.4% and 99.2%
     - 99.4% and 99.2%
     - coverage
   * - Cells
     - 72,000 at most
     - 58,147 placed
     - 58,175 placed
     - 57,727 placed, and 220 spare cells
     - 57,727 placed, and 220 spare cells
     - 48,507 with buffers and ties aside (sign-off size; 48,903 synthesized), and 364 spare cells
     - 1.3's with 115 added and 93 removed
     - 50,309 with buffers and ties aside (sign-off size; 50,792 synthesized), 64,764 placed
     - placement, size
   * - Spare group within 100 um of every reset synchronizer and SRAM wrapper
     - 1.3
     -
     -
     -
     -
     - 28 groups, farthest target 79.5 um
     - 1.3's, none used
     - 29 groups, farthest target 75.6 um
     - flow (detail placement)
   * - Timing models against the flat routed netlist
     - not optimistic by more than 0.02 ns
     - within 0.005 ns or pessimistic
     - within 0.005 ns or pessimistic
     - within 0.02 ns or pessimistic
     - within 0.02 ns or pessimistic
     - within 0.02 ns or pessimistic
     - within 0.02 ns or pessimistic
     - within 0.02 ns or pessimistic
     - make views-check
   * - Clock gates closed in workload, ahb and framing
     - above 0; the memory test's always
     - loader gate 0
     - 3 gates
     - 28 gates, each above 0
     - 28 gates, each above 0; port, inner-side and table rules hold
     - 29 gates; the memory test's closed in every workload cycle; port rules hold in the memory-test run
     - as 1.3
     - as 1.3, at 10.666 ns
     - make gate-check
   * - Reset bypass seen resetting and releasing with test_mode high
     - every flop behind it
     -
     -
     -
     -
     - 1,667 and 208 flops
     - 1,667 and 208 flops
     - 1,667 and 208 flops
     - make scan-shift
   * - dec_rst_n reaches only its synchronizer in func
     - crossings
     - yes
     - yes
     - no, open
     - yes
     - yes
     - yes
     - yes
     - crossings
   * - Power, workload at tt_025C_1v80
     - 1.2: at most 115 mW; 1.3: at most 121.5 mW; 1.4: at most 150 mW
     - 138.35 mW
     - 137.57 mW
     - 118.99 mW
     - 118.99 mW
     - 120.96 mW
     - 121.00 mW
     - 144.89 mW
     - power, goals
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF OPEN; open: mutants
     - SIGNOFF PASS
     - SIGNOFF OPEN: power goal and crossings (run 19)
     - SIGNOFF OPEN: power goal alone (run 21)
     - SIGNOFF PASS, every own check passing (release run 23)
     - SIGNOFF PASS, every own check passing, pins equal to 1.3's (release run 26)
     - SIGNOFF PASS, every own check passing, pins equal to 1.3.1's (release run 30)
     -

The power figures hold the allowance that the locked limits add for the ten
SRAMs, which no change of the design can lower. It is 50 mW in the
releases at 78.125 MHz (5 mW each, the specification's IR-drop allowance)
and 60 mW in 1.4 (6 mW each). Figures on SRAM paths, SRAM power and the IR drop rest on the SRAMs'
typical-only view and are estimates, and that view's clock-pin energy does
not depend on chip select.
