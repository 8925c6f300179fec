Run 25: release 1.3.1, a functional ECO on the routed 1.3 database
=====================================================================

Release 1.3 accepted a write of START and then dropped it while the memory
test's crossing was in reset or before its acknowledge synchronizer had
seen the real acknowledge (design review L1). Release 1.3.1 adds a waiting
START on HCLK (``u_ahb_registers.u_memtest_crossing.waiting``), cleared by
HRESETn alone, which hands the START over once the synchronized
acknowledge is low. The specification came first (91c20b7) and went to
two reviews with no part in the change. Their first finding (V1) changed
the design before the patch landed: a START that meets a running test now
waits whether or not the status copy shows that test, so only a START that
meets a pending one is ignored (593cc9b). The RTL change is
eco/start_wait.patch, the bench's eco/start_wait_bench.patch; rtl/, tb/ and
constraints/ are release 1.3's (``git diff 1f28614 -- rtl constraints``
is empty).

All figures come from the working build at dd047ab's inputs, with
``NUM_CORES=4 ROUTE_THREADS=6``; the build rebuilt 1.3's routed database
byte for byte (14_eco.def sha256 a6278665...).

ECO plan
--------

``make eco-plan`` (scripts/logic_eco.py) compares the routed 1.3 netlist
(14_eco.v) with a synthesis of the patched copy. Every register output,
macro output and input port is a free variable named alike in both; a
register input whose function differs is a target. Inside the register
file every input with equal signatures was also put to the solver, since a
change behind an address decode hides from random values: that is how the
eleven HRDATA bits were found. For each target the patched cone is brought
in gate by gate, and a routed net stands in for a patched one wherever the
solver proves the two equal.

::

  logic-eco: 11103 registers routed, 11046 patched, 1 new, 1 without a patched twin
  logic-eco: 23 changed register inputs, 1308 proved unchanged in the scope or found changed, 1 new registers
  logic-eco: scan chains of 920, 920, 920, 920, 920, 920, 921, 921, 921, 921, 921, 921 registers
  logic-eco: u_ahb_registers.u_memtest_crossing.waiting$_DFFE_PN0P_ joins the chain from scan_in[0] to
             scan_out[9] after u_ahb_registers.write_address[7]$_DFFE_PN0P_ (920 registers, now 921)
  logic-eco: 73 new gates, 1 new registers, 93 gates removed, 0 diodes removed with their nets,
             51 patched nets carried by routed nets, 2386 solver queries

The 23 targets are ``request``, ``mask_valid``, the ten ``mask_hold``
bits and HRDATA[3] and [17:8]. The register without a patched twin
(``u_interleaver.g_table[4].u_table.same_word[4][4]``) is one that the
patched synthesis merged with an equal one; it lies outside the register
file and stays as routed, and sign-off's equivalence proves it.

The first plan removed 155 gates: it counted a gate as dead before adding
the new cells' readers of its net, so 62 gates that the new cones reuse
went too. Sign-off's structure check caught it (33 undriven pins, four
HWDATA inputs unread) and equivalence failed on 15 registers. The plan now
counts the new readers first; port buffers are never removed.

ECO stages
----------

15_logic_eco sources the plan on the routed database, repairs the new nets
with every other cell and net held under dont_touch, legalizes the new
cells with every 1.3 cell locked, puts the fill back wherever no new cell
stands, routes the changed nets (global route, detailed route, antenna
repair) and fills. 16_logic_eco is a second round on the first round's
extracted wiring.

Judged at global route first (``make eco-judge``):

.. list-table::
   :header-rows: 1

   * - Attempt
     - Setup at global route (ns)
     - Slews over 0.75 ns
     - Cause and change
   * - New cells at the middle of their drivers, no repair
     - -3.10 (HWDATA[0] to HRDATA[15])
     - 22
     - Cells of drive 1 from synthesis, placed half way to the HWDATA port
       buffers at the north edge. Each new cell now starts at the middle of
       its readers, and the new nets are repaired.
   * - Repair with nets named with brackets held by mistake
     - met
     - 13
     - The held set now takes the database's own net names.
   * - As released, 30% slew margin on placement estimates
     - met
     - 6 (0.77 to 0.79 ns at global route)
     - Two flops' nets that gained readers; left to the second round.

After detailed routing the extracted wiring showed slews up to 0.86 ns
on two new nets and on two 1.3 flops' nets that the new wires ran beside.
The second round gave the new drivers their strongest drive, put the new
readers of twelve old nets behind a buf_8 of their own beside the driver,
and two old nets a buffer after their flop, since a 1.3 cell cannot be
resized in place. No slew misses remain.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 (run 23)
     - 1.3.1
   * - Cells added (sign-off frozen)
     -
     - 115: 73 gates and the register from the plan, 16 repair buffers, 25
       cells of the second round
   * - Cells removed, resized, moved
     -
     - 93, 0, 0
   * - Nets routed again (sign-off frozen)
     -
     - 1,196 (306 by the stages' lists; the rest changed by the router's
       repair of neighbours and the antenna cure)
   * - Router markers, antenna violations
     - 0, 0
     - 0, 0
   * - Setup slack, ss func
     - +1.403 ns
     - +1.387 ns
   * - Hold slack, ff
     - +0.117 ns
     - +0.117 ns
   * - Power, workload at tt
     - 120.96 mW
     - 121.00 mW (goal 121.5 mW)
   * - IR drop
     - 0.83%
     - 0.83%
   * - HCLK insertion, skew at ss
     - 1.286 ns, 0.214 ns
     - 1.336 ns, 0.263 ns
   * - clk_dec insertion, skew at ss
     - 3.177 ns, 0.327 ns
     - 3.181 ns, 0.327 ns

The new register is an sdfrtp_2 at (1238.78, 867.68) um, on HCLK's leaf
clknet_leaf_11_HCLK and scan enable net scan_en_tree_0_247, the last flop
of the chain from scan_in[0] to scan_out[9], behind 1.3's lockup latch.
The spare groups were not used: their flops are on clk_dec without a scan
input, and the nearest group is 107 um from the register file's middle,
against 85 um on average for the new gates.

Bench
-----

The bench patch adds the run ``+test=memtest_start +seed=11
+sram_fault=u_slot_ram1:stuck:300:13:0``. One stuck bit at a slot word that
no PPM-4 codeword uses makes each test's own result visible: a test that
covers bank 1 ends with its fail bit and record (0x206 and 0x8001052C), one
that masks it ends clean (0x2), as the model gives. Sign-off takes twelve
runs at most, so 1.3's pull and stalls runs share one line in 1.3.1's
design description (``+test=pull,stalls +seed=2 +second_seed=4``), each with
its own seed.

.. list-table::
   :header-rows: 1

   * - Case
     - Patched RTL
     - 1.3's RTL
   * - dec_rst_n alone: START at every HCLK edge from the one before the
       fall to the tenth cycle after release, random start state, a
       codeword in the first cycle
     - pass
     - fails at the first START after the fall: PENDING reads 0
   * - HRESETn alone, block idle: START in cycles 1 to 10
     - pass
     - fails at cycle 1: PENDING reads 0
   * - Both resets, either order: START in cycles 1 to 10
     - pass
     - fails at cycle 1
   * - START while dec_rst_n is low; START and a codeword's first word in
       the first cycle after each reset
     - pass
     - fails
   * - HRESETn alone during a test: START in cycles 1 to 5 and 24, each
       served after it with its own MASK and result (U1)
     - pass
     - fails at cycle 1
   * - dec_rst_n at 0, +-0.2 ns and four seeded offsets around a hand-over
       edge (U4)
     - pass, each outcome one of the two stated
     - 0 and +-0.2 ns give the allowed clear; fails at -7.0 ns, where the
       START is not kept
   * - memtest: START sweep around a codeword's first word,
       FIGURE memtest_cycles
     - pass, 30,725
     - fails: the START during a running test is ignored

A variant of the patch that ignores a START once RUNNING shows (the first
specification) fails the HRESETn-during-a-test case at cycle 5. These
lines of 1.3's runs changed, each where 1.3 specified the loss:

- memtest: a START during the clean test now waits (MASK 155) and runs
  after it, so the clean test's own status poll is gone; its end and the
  figure are still checked.
- memtest_resets: HRESETn just before a test ends: the START in the second
  cycle waits and runs after the test, the one in the third is ignored;
  four STARTs after HRESETn expect the first's MASK; ten STARTs after
  dec_rst_n expect the first served and no longer the fourth or fifth edge;
  HRESETn during a test expects each START to wait; the START behind
  codeword B uses MASK 03C to tell the two apart. ``MAX_OPS`` is 64.

In the simulator the new run takes 17.5 to 21 s, memtest 12 to 13 s and
memtest_resets 7 to 8 s. Sign-off's bench took 99 s for the thirteen runs
of the first configuration, against the 40 s aim.

Mutants
-------

Sign-off's default draw over the patched RTL catches 27 of 30 and 17 of 20
(one equivalent in each draw), as 1.3's. The survivors are 2 (the loader's
``word_index`` never reset), 25 (the inner gate's tail), 29 (a max*
correction at a span the metrics never reach), and 94, 98 and 109 (merge
tables). 2 and 109 are new to this draw and got no test here. In the
release run (run 26) mutant 2 was judged equivalent and 31 (the extrinsic
steps' window never reset) survived instead; why the verdicts of these two
never-reset mutants differ between runs was not analysed. Mutant 24 of
1.3's draw, the PPM-8 prior mask, is judged equivalent in this draw, as run
24 argued.

HCLK's tree
-----------

HCLK's latest insertion at ss grew from 1.027 ns on 1.2's routed database
(the 0.953 ns quoted before was 1.2's placement estimate after the tree) to
1.286 ns in 1.3 and 1.336 ns in 1.3.1 (``make insertion-path
CLOCK_TREE_CLOCK=HCLK``; 1.2 built in a worktree of tag v1.2, 13_eco.def
sha256 0556d7ec...):

.. list-table::
   :header-rows: 1

   * - Stage at ss (ns)
     - 1.2, latest copy[146]
     - 1.3, latest HRDATA[12]
     - 1.3.1, latest ``waiting``
   * - Pin to root (driving cell, root inverter)
     - 0.344 (inv_8)
     - 0.388 (inv_16)
     - 0.388
   * - Trunk
     - 0.247 (767 um, clkinv_16)
     - 0.123 (238 um)
     - 0.123
   * - Branch
     - 0.214 (1 cell)
     - 0.588 (3 cells, 895 um)
     - 0.592 (3 cells, 980 um)
   * - Leaf
     - 0.221
     - 0.188
     - 0.233 (inv_8, 124 um to the new register)
   * - Sum, 4 / 6 / 6 cells
     - 1.027
     - 1.287
     - 1.336

The wire on the latest path is about 1.2 mm in both 1.2 and 1.3; the
growth is two more inverters (+0.18 ns) and a root of inv_16 that doubles
the load on the constraints' buf_2 driving cell (+0.09 ns). The tree is
deeper because the register file and the crossings' HCLK halves sit 186 um
further west in 1.3 (the HCLK sinks' middle moved from x 1,379 to 1,193 um,
around the memory test's sequencer), while six address registers stay at
the HADDR pins on the north edge, so the builder split the run from the pin
into single-fanout inverters and a 708 um net that serves both. Trial trees
of HCLK alone on 1.3's placement (the builder's own estimates) gave depth 4
and 1.17 ns with the band sinks moved 186 um east, and 0.90 ns with the
address registers moved into the band too. In 1.3.1 the new register hangs
124 um from its leaf inverter. A later implementation should keep HCLK's
sinks together under the pin (a region in the band below the AHB channel,
x 1,400 to 1,600 um, address registers included, with HADDR's setup
rechecked) and drive HCLK's top like clk_dec's, one inverter at the pin
and a trunk to the cluster's middle with the builder below it. Nothing was
changed in 1.3 for it.

Sign-off and own checks
-----------------------

Partial sign-off runs of 1.3.1 on this build passed structure, placement,
crossings, antenna, electrical, slack, frozen (``clock_tree``: 1 change
allowed, ``placement``: 93), equiv, routing, lvs, drc, power and ir, and a
full run with thirteen bench runs passed every check it reached before it
was stopped (lock, size, grid, macros, bench, rtl, coverage, mutants,
sdc, clocks, constrained, exceptions among them) except design, which
holds a bench to twelve runs. ``make own-checks-1v3v1``: scan shift
through all 12 chains with the bypass step (921 flops and the lockup latch
on the new chain end), four-state reset, clock tree for clk_dec and HCLK,
the three rules, the rule script, timing models within 0.02 ns of the flat
netlist, the gate check, and ``pins-compare`` against 1.3's abstract
(pins, directions, uses, shapes, outline, edge order and pin tables equal)
all pass. The release run from a fresh clone is run 26.

Not done
--------

- No new test for mutants 2 and 109 of this draw.
- The bench's runs take about 100 s against the 40 s aim.
- Gate-level runs of the new START cases are sign-off's gatesim in run 26;
  they were not run on their own.
