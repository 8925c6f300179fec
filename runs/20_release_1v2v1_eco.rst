Run 20: release 1.2.1, the metal-only ECO
=========================================

Release 1.2 (run 19) was open on two faults that 1.1 did not have: sign-off's
crossings item, because synthesis built the decoder reset synchronizer's test
bypass as one a222oi cell with the consensus term dec_rst_n & stage2, and the
clock-trunk rule. Release 1.2.1 fixes both on the routed 1.2 database
(13_eco) without adding, moving or removing a cell, and keeps 1.2's clock
tree. The RTL change is eco/reset_bypass.patch (the bypass as a kit mux2_2
under dont_touch), applied by make to a copy under build/eco_1v2v1. rtl/,
constraints/ and the stages up to 13_eco are 1.2's.

The figures below come from the working tree's build, which started from an
empty build folder at commit 398788f (1.2's build inputs) and took the ECO
stages of commits 3089413 to 9bcef85. The release run is run 21.

1.2 rebuilt
-----------

The 1.2 DEF rebuilt from an empty build folder and the one rebuilt in run
21's fresh clone are byte for byte equal (sha256 0556d7ec...cb3ca of
13_eco.def). Run 19's own DEF was not kept, since its clone was removed, so
it is compared by its figures: the own rule check finds the same 6 shapes
(2.32 um) and 53,663 met4 shapes, the clock-tree check the same 0.466 ns of
skew and 3.254 ns of insertion at ss, and sign-off's record check passes
for 1.2 against run 18's rows (run 21).

The trunk rule's six shapes lie on two nets, not one as run 18 read them
from the check's first three examples:

.. list-table::
   :header-rows: 1

   * - Net
     - Shapes off met3 and met4, outside the net's cells
     - Wire
   * - clknet_2_0_0__00646_ (the bufinv_16 of the outer decoder's tree)
     - a segment and two via pads of met2 just above the buffer
     - 1.50 um
   * - u_ext_ram0.u_port0_gate.u_cell_feed_clock (the feed of u_ext_ram0's port-0 gate)
     - a segment and two via pads of met2 in the middle of the run
     - 0.82 um

The bypass
----------

The stage finds the merged gate by query: the one cell that reads both the
synchronizer's last flop and the dec_rst_n pin past buffers. In the 1.2
database that is ``_37443_`` (a222oi_1, at 874.00, 1049.92). Its inputs and
their sources, through buffers and inverters:

::

  eco:   A1 on net16161 from test_mode, true
  eco:   A2 on net12797 from dec_rst_n, true
  eco:   B1 on _00906_ from test_mode, inverted
  eco:   B2 on net16182 from u_dec_reset_sync.stage2$_DFF_PN0_, true
  eco:   C1 on net12797 from dec_rst_n, true
  eco:   C2 on u_dec_reset_sync.stage2 from u_dec_reset_sync.stage2$_DFF_PN0_, true
  eco: _37443_ gives the bypass inverted

Evaluated from its Liberty function over the eight values of the three
sources, the gate is the inverted bypass. A buffer and an inverter behind it
give the true reset to the tree.

Two methods were built, in that order.

**Spare mux.** The planned method: the nearest spare group's mux2_2 (and its
inverter where polarity needs it) rebuilds the bypass, and the merged cells
are cut off with their inputs tied. The group is chosen by the sum of
distances to the bypass's sources and loads; spare_19 (mux at 1009.93,
1034.96) is nearest, about 150 um from the synchronizer, and spare_5 next.
The synchronizer's buffer (load_slew17005, a buf_1 that repair placed for
the old gate) then drives a wire of about 210 um to the group.

.. list-table::
   :header-rows: 1

   * - Build
     - Recovery at ss, after extraction
     - Slew at the mux's A0, ss (limit 0.75 ns)
   * - Mux and spare inverter onto the old gate's output net; free layers
     - -0.076 ns (global route had estimated +0.30)
     - 0.98 ns
   * - Mux onto the true reset net, old buffer and inverter cut off; free layers
     - +0.077 ns
     - 1.02 ns
   * - As above, changed nets on met2 to met4
     - +0.123 ns
     - 0.97 ns; sign-off electrical failed on load_slew17005/X and the mux's A0
   * - As above, on met3 and met4
     - -0.005 ns
     - 0.80 ns
   * - As the third, after the stage was rewritten to take both methods
     - +0.206 ns
     - 0.86 ns

No build met the slew limit, because no cell near the synchronizer can be
resized in a metal-only change, and every group is at least 150 um away.
The first build's global-route estimate had also read 0.34 ns of extra
clock latency at the launch, since estimates replaced the clock tree's
extracted parasitics; the stage now reads the 1.2 extraction for every net
that it does not change (scripts/spef_without.py) and estimates only the
changed ones.

**Consensus term (released).** The two inputs of the product that joins the
raw reset and the released reset are tied low. The stage looks for the one
pair of inputs, one from dec_rst_n and one from the last flop, whose tie to 0
leaves exactly the bypass in the gate's own polarity, and stops unless there
is exactly one. Here that is C1 and C2. They go to the low output of the
nearest tie cell, the conb_1 that ties stage1's D high, 15.37 um away, whose
LO pin was unused:

::

  eco: _37443_/C1 tied low, off net12797
  eco: _37443_/C2 tied low, off u_dec_reset_sync.stage2
  eco: 182151 cells, none added, removed, moved or resized; 5 nets to route again

No spare cell is used, so all 22 groups remain. ``make ... ECO_BYPASS_METHOD
= spare ECO_NET_LAYERS = met2-met4`` still builds the spare method.

Nets routed again
-----------------

.. list-table::
   :header-rows: 1

   * - Net
     - Why
     - Wire after the ECO
   * - net12797 (dec_rst_n behind its buffers)
     - _37443_/C1 taken off
     - 7.5 um, met1 and met2
   * - u_dec_reset_sync.stage2
     - _37443_/C2 taken off
     - 9.2 um, met1 and met2
   * - eco_bypass_tie_low (new net on the tie's LO)
     - C1 and C2 tied
     - 15.1 um, met1 and met2
   * - clknet_2_0_0__00646_
     - trunk, 3 shapes off met3 and met4 outside its cells
     - 245.8 um of met3 and met4, 2.1 um of met2 inside its cells
   * - u_ext_ram0.u_port0_gate.u_cell_feed_clock
     - trunk, 3 shapes off met3 and met4 outside its cells
     - 443.9 um of met3 and met4, 1.1 um of met2 inside its cells

The route runs in a scratch session from the edited DEF, in which every
other net's wiring is held as special wiring (60,048 nets, 1.17 million
shapes), so that the router cannot move it. The two trunk nets keep to met3
and met4 with the flow's frames round their cells. The router ended with 0
violations, left none of the antenna violation that the global route
reported (jumpers alone are allowed, no diode), and the wiring of the five nets was spliced into the
edited DEF (scripts/splice_routes.py). Over the whole spliced database the
antenna check finds 0 violations and check_wiring 0 faults. No cell moved,
so 1.2's fill stays.

Timing
------

Reset paths from the synchronizer's last flop, flow timing on the extracted
wires (14_spare_eco_before_reset.rpt and 15_spare_route_reset.rpt):

.. list-table::
   :header-rows: 1

   * - Check
     - 1.2
     - 1.2.1, global route
     - 1.2.1, extracted
   * - Recovery at ss, worst (u_interleaver.ext_cs1[0] RESET_B)
     - +1.323 ns
     - +1.401 ns
     - +1.406 ns
   * - Removal at ff, worst from the flop
     - +0.412 ns
     -
     - +0.482 ns
   * - Worst removal at ff, any (u_ahb_registers.write_address[4])
     - +0.171 ns
     -
     - +0.171 ns

The five worst clk_dec paths do not move: setup at ss from +1.302 ns
(u_inner_decoder.u_extrinsic.s8_pattern_max[2][2]) and hold at ff from
+0.141 ns (u_inner_decoder.u_forward.r3_level1[1][0][1][8] SCD), as in 1.2.

Sign-off of 1.2.1
-----------------

``signoff run signoff/scppm_decoder_1v2v1.toml`` on the working build
(before the record row existed):

::

  PASS  structure    7 of 7 items passed
  PASS  antenna      1 of 1 items passed
  PASS  crossings    8 of 8 items passed
  PASS  electrical   19 of 19 items passed
  PASS  slack        48 of 48 items passed
  PASS  frozen       7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  mutants      4 of 4 items passed
  PASS  drc          3 of 3 items passed
  FAIL  goals        8 of 9 items passed
          fail power_mw: 118.99 (at most 115)
  ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for scppm_decoder_1v2v1
  SIGNOFF FAIL scppm_decoder_1v2v1 (not signed off): 29 passed; failed: goals, record

[frozen] keeps ports, pins, pin_order, outline, clock_tree, placement and
base_layers, each with 0 changes; cells_added, cells_removed, cells_resized
and cells_moved are 0 and nets_rerouted is 5. Crossings finds dec_rst_n in
2 crossings (the synchronizer's flops) where 1.2 failed. The power is
118.99 mW, as 1.2's, and stands in signoff/pending. The record row was then
made by a run with ``--record`` and committed.

Own checks on the ECO database
------------------------------

::

  PASS scan-shift: 12 chains, 896 to 897 flops, exactly as many cycles
  PASS xprop: four reset orders on the patched copy
  PASS clock-skew: clk_dec at ss_100C_1v60, 0.466 ns; insertion 3.254 ns (tt 1.815, ff 1.220)
  PASS rules-clock-trunk: 245 clock trunk nets, wired on met3 and met4 alone
  PASS rules-reserved-tracks: 678 reserved met4 tracks, 53663 met4 shapes, all clear
  PASS rules-padding: 14214 cells of 156 padded masters, all clear
  PASS rules-script
  PASS views-check
  gate-check: RTL: 28 gates, 20 port gates, 13 inner registers, 5 merge tables, 3 runs, 0 failed

Timing models
-------------

``make eco-views-diff`` (runs/20_views_diff.txt): of 244 arcs at each
corner, one moves by more than 0.05 ns and one is gone. dec_rst_n's setup
arc to clk_dec, which is how the model writes the recovery of the
synchronizer's flops, falls from +9.916 to -0.753 ns at ss (5.294 to -0.444
at tt, 3.369 to -0.336 at ff), and the 1.2 model's dec_rst_n arc to HCLK is
gone. That is release 1.1's form (-0.389 ns at ss).

Mutants
-------

With the same draw on the patched copy: 27 of 30 (1.2: 26) and 17 of 20
(1.2: 17). 2, 19, 31 and 33 were set aside by sign-off's rule and redrawn.
Survivors:

- 22: ``inner_tail != 0`` inverted in the inner gate's enable, which only
  changes when the clock runs (power), as in 1.2.
- 25: a bit of the max* difference stuck at 1 in the small-negative test,
  which changes the correction only for differences beyond the metrics'
  span, as 1.2's survivor 24.
- 28: the outer step window's reset removed, which every start sets, as
  1.2's 27.
- Control 95 and 108 (merge table 1, unreachable) and 98 (table 2, reached
  but invisible on the bench's codewords), as in 1.1 and 1.2.

1.2's survivor 34 (the bypass input stuck at 0) has no counterpart: the
patched bypass is a kit cell, into which no mutant is drawn. No bench run
reaches test_mode: the testbench holds test_mode and scan_en at 0 in every
run, so nothing in the bench moves the reset with the bypass selected. This
stays a gap (listed in the design review and the README).

From the review of release 1.2
------------------------------

The gate check now holds the bound assertions for R35 to R37, R31 and R44
(tests/probes), in the workload, ahb and framing runs. On the 1.2 RTL and
on the patched copy it passes 258 lines; ``make gate-check-bad`` shows each
rule failing on its bad input:

::

  FAIL gate-check: release 1.2 second attempt: workload: u_ext_ram0.u_port0_gate stops the edge after 32481 of 83160 accesses, first at 25638.4 ns
  FAIL gate-check: release 1.2 second attempt: workload: u_ext_ram0.u_port0_gate stops 13 of 13 edges in reset, first at 12.8 ns
  FAIL gate-check: reader keeping its last word: workload: u_interleaver.u_inner_forward.word_valid busy at 9 of 13 stops of clk_inner, first 'h1e at 235289.6 ns (idle 'h0)
  FAIL gate-check: table word without its load: workload: u_interleaver.g_table[0].u_table_gate closed while a table register would change, at 14221 of 64957 stopped edges, first at 77260.8 ns in entry_word[1]

The port rules check that a port is clocked on the edge after each access
and on every edge in reset, and the slot banks' port 1 in reset alone: the
rule that closes the row. They cannot see the wordline, which no view of the
macro shows. R31's idle rule covers the readers' and writer's control
registers (active, word_valid, pending, the two in-flight flags, the queue
count). reads_done and the position counters end a half at their last
value, not their reset value, and every start loads them; they are left out
of the rule. The bench passes on both planted RTL faults, so only these
checks see them.

**R40** (``make timing-notes``, on 1.2's 13_eco, an estimate on the
typical-only macro view with the model's 1.000 ns from the rising edge to
unknown dout): the read-data registers capture at the same rising edge after
which dout goes unknown. The smallest margin of dout's early change against
the registers' late clock and hold is +0.939 ns at ff and +1.008 ns at ss,
both at u_ext_ram2 port 0 (rdata0[18]); every macro port is positive at both
corners. The model's 1 ns is the kit model's own arbitrary value, so the
margin holds only if the real macro keeps dout for more than 0.061 ns after
its clock pin at ff.

.. list-table:: Smallest margin of each macro port, ns
   :header-rows: 1

   * - Macro, port
     - ff
     - ss
   * - u_ext_ram0 clk0 / clk1
     - +1.415 / +1.134
     - +2.476 / +1.578
   * - u_ext_ram1 clk0 / clk1
     - +1.164 / +1.011
     - +1.695 / +1.221
   * - u_ext_ram2 clk0 / clk1
     - +0.939 / +0.957
     - +1.008 / +1.079
   * - u_ext_ram3 clk0 / clk1
     - +1.073 / +0.946
     - +1.439 / +1.043
   * - u_ext_ram4 clk0 / clk1
     - +1.127 / +0.975
     - +1.569 / +1.118
   * - u_metric_ram clk1
     - +1.011
     - +1.221
   * - u_slot_ram0 to 3 clk0
     - +1.170, +0.957, +0.966, +1.084
     - +1.654, +1.088, +1.120, +1.450

**Insertion path for the next implementation.** 1.2's latest clk_dec sink at
ss is u_ahb_registers.u_status_crossing.live_late_failures[23], at 3.254 ns
(equal to the clock-tree check); the stages add up to it exactly:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Wire
     - Delay
   * - Pin to root (the constraints' driving cell 0.259 ns, 13.8 um, the entry clkinv_16 0.404 ns)
     - 1
     - 13.8 um
     - 0.664 ns
   * - Trunk (1,386 um of met3 and met4 to the centre clkinv_16)
     - 1
     - 1,386.0 um
     - 0.586 ns
   * - Branch (spine clkbuf_16, then inv_16, inv_2, inv_6, inv_8, inv_12)
     - 6
     - 2,076.5 um
     - 1.775 ns
   * - Gate and feed buffer
     - 0
     - 0
     - 0
   * - Leaf (inv_6 and its net)
     - 1
     - 34.9 um
     - 0.228 ns

Cells take 2.837 ns, wires 0.158 ns. The inv_2 at the fourth level of the
branch (0.274 ns) is the weakest stage. The latest SRAM pin (u_ext_ram0
clk1, 3.195 ns) spends 0.783 ns in its feed buffer, 620 um feed wire and
port gate.

What was not run or not met
---------------------------

- The power goal: 118.99 mW against 115, 1.2's figure (signoff/pending).
- The planned spare-mux method was built and left out: it missed the
  slew limit in every build.
- No bench run raises test_mode, so the bypass's test path is exercised by
  no simulation; crossings and equiv cover its function in functional mode
  alone, and the scan shift check runs the netlist in shift.
- Run 19's DEF was not kept; the 1.2 rebuild is compared with it by figures.
- doc/layout.png is drawn from 1.2.1's database (``make layout-picture
  HANDOFF_STAGE=15_spare_route``); the five changed nets do not show at its
  scale.
