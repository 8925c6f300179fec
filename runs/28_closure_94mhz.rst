Run 28: release 1.4, closure at 10.666 ns
=========================================

The trial (run 27) met every path class with 1.3.1's RTL at 10.666 ns, so
release 1.4 keeps that RTL and closes in the layout. Two faults of the
trial's database remained, both found by the project's own checks rather
than by sign-off: the clock tree's skew (design review X1) and one clock
trunk net off its layers. This run records their causes and fixes, the
attempts that were left out, and the working build's sign-off.

All figures come from the working build at commit 2b3e82c's flow inputs
(later commits change comments and documents alone)
(build/flow, ``make signoff-layout NUM_CORES=4 ROUTE_THREADS=6`` from an
empty build folder, 9 min), whose routed DEF (14_eco.def, sha256
060b3631...) equals that of a second build in another folder.

Clock tree
----------

``make clock-tree`` on the trial's routed database failed at ss:

::

  FAIL clock-skew: clk_dec at ss_100C_1v60, 0.841 ns between register and SRAM clock pins
       (registers alone 0.527 ns), limit 0.6 ns

Two groups of sinks stood apart from the registers' mean of about 3.0 ns.

- The port-1 clock pins of u_ext_ram1, u_ext_ram2, u_ext_ram3 and
  u_metric_ram came at 2.37 to 2.42 ns. The clock-tree stage had fed their
  gates from the spine's own nets through clkbuf_4 buffers over about
  1,200 um of wire, a choice that delayed the pins onto the mean in the
  placement's estimate by way of 0.83 to 0.88 ns of slew. The second ECO
  round sizes every driver whose routed slew lies within 15% of the
  0.75 ns limit, so it made all four clkbuf_16 and took their pins 0.5 ns
  early (``eco: slew at u_ext_ram1.g_port1.u_port1_gate.u_cell_feed
  (sky130_fd_sc_hd__clkbuf_4) cured by sky130_fd_sc_hd__clkbuf_16``).
  The stage now tries no feed whose estimated slew at the gate exceeds
  0.5 ns (``CLOCK_GATE_FEED_MAX_SLEW``); the routed feed slews came up to
  0.12 ns above their estimates.
- The memory test's 139 registers came at 2.68 ns, 0.35 ns before the
  rest. The tree builder reported a skew of 391 ps by its own model
  (46 ps in 1.3.1), within its reading of ``-max_skew``: it had spent
  skew on timing at the shorter clock. It now builds with ``-no_timing``,
  and reports 48 ps.

.. list-table:: clk_dec tree by the own check
   :header-rows: 1

   * - Figure
     - Trial (run 27)
     - Release 1.4
     - Release 1.3.1 (run 26)
   * - Skew with SRAM pins, ss / tt / ff
     - 0.841 / 0.497 / 0.358 ns
     - 0.550 / 0.280 / 0.180 ns
     - 0.327 / 0.184 / 0.135 ns
   * - Skew of registers alone, ss
     - 0.527 ns
     - 0.550 ns
     - 0.291 ns
   * - Latest arrival, ss / tt / ff
     - 3.210 / 1.795 / 1.215 ns
     - 3.153 / 1.744 / 1.164 ns
     - 3.181 / 1.752 / 1.181 ns
   * - HCLK skew and latest arrival, ss
     - 0.021 and 1.151 ns
     - 0.035 and 1.249 ns
     - 0.263 and 1.336 ns

The skew passes the 0.6 ns limit but not the aim of 1.3.1's 0.33 ns. What
is left is spread among the leaves: 35 port-1 read-data registers of
u_ext_ram0 at 2.61 ns, on a leaf of five sinks behind a chain of size-16
inverters, and the read-data registers of u_slot_ram0 and three spare
flops at 3.15 ns, behind a chain of size-2 inverters that runs 500 um to
the band's west end. The bulk lies between 2.89 and 3.07 ns. The spread is
already there in the placement's estimate (2.57 to 3.01 ns) while the
builder's own model gives 48 ps. Three changes were built and left out,
since none moved a sink:

- a weak-inverter margin of 0.08 ns in place of 0.15 ns: the same eight
  inverters were sized up and the routed DEF was byte for byte the same;
- the weak inverters judged against the median of all registers rather
  than of their own branches: the same DEF;
- a pass that gave the size-16 inverters of early branches a smaller
  size: no inverter qualified, because the early leaf shares each
  inverter above it with later ones.

Clock trunks
------------

``make check-rules`` on the first routed database failed on one trunk net:

::

  FAIL rules-clock-trunk: 9 shapes (2.60 um of wire) off met3 and met4, such as
       clknet_3_0_0_clk_dec_spine_2_1 met1 segment (1524.600 879.000) to (1526.580 879.140)

The router had taken the net down to met1 across the tree inverter
clkbuf_leaf_24_clk_dec_spine_2_1, whose own pin access held the trunk
layers above. The frames that keep trunk pins inside their cells stand
only outside each cell's outline, so they did not stop it. The detailed
route and each ECO round now look for such shapes, route the net again
with met1 and met2 blocked 0.2 um round each of them, and stop the flow if
any remains after three rounds. A first margin of 1 um reached a
neighbour's pin access and left 18 spacing markers against the blockages,
which the next router pass mended; at 0.2 um none is left.

::

  clock trunks: round 1, 1 nets with wire off the trunk layers outside their cells: clknet_3_0_0_clk_dec_spine_2_1
  clock trunks: round 2, 0 nets with wire off the trunk layers outside their cells
  PASS rules-clock-trunk: 296 clock trunk nets, wired on met3 and met4 alone

Worst paths by class
--------------------

``make path-classes PATHS_STAGE=14_eco`` on the routed database with its
slow extraction, the constraints behind the built tree:

.. list-table::
   :header-rows: 1

   * - Class
     - Slack at ss (ns)
     - Path
   * - Outer decoder, into the forward recursion
     - +0.499
     - ``forward_gamma_01[0]`` to ``alpha[3][9]``
   * - Memory test, mask into the test select
     - +0.530
     - ``u_slot_loader.edge_wr_stage`` to ``test_select[4]``
   * - Inner decoder, backward recursion's reduction
     - +0.597
     - ``u_backward.r4_level2`` to ``r5_reduced``
   * - s_valid, s_data, s_last inputs, 5.1 ns
     - +0.612
     - s_valid to the s_ready register
   * - scan_out in func, 5.8 ns under the crossing bound
     - +0.628
     - ``u_status_crossing.copy[50]`` to scan_out[9]
   * - State-metric recursions, outer forward, inner backward, inner
       forward, outer backward
     - +0.654, +0.795, +0.934, +0.954
     -
   * - Unit and table clock gates' enables
     - +0.717
     - ``u_dec_reset_sync.stage2`` to ``g_table[4].u_table_gate``
   * - Loader gate from s_valid
     - +0.975
     -
   * - SRAM read data to the read-data registers, estimate
     - +1.159
     - ``u_ext_ram0.u_macro/dout0[2]`` to ``rdata0[2]``
   * - m_ready input, 5.8 ns; m_* outputs, 5.8 ns; s_ready output, 5.1 ns
     - +1.353, +2.873, +2.473
     -
   * - Recovery from the decoder reset synchronizer; HRESETn removal
     - +2.850; +0.441
     -

645 endpoints lie within 0.75 ns of the worst: 430 in the inner decoder,
78 in the interleaver, 77 in the outer decoder, 36 in the slot loader and
24 elsewhere.

Sign-off of the working build
-----------------------------

``signoff run signoff/scppm_decoder_94mhz.toml --record`` (the rows of
runs/signoff.csv for this configuration come from it):

::

  PASS  slack        48 of 48 items passed
  PASS  clocks       16 of 16 items passed
  PASS  bench        16 of 16 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      4 of 4 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          11 of 11 items passed
  PASS  goals        7 of 7 items passed
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  figures: bench_iteration_cycles=12480 bench_memtest_cycles=30725 synth_cells=50792 power_mw=144.89
           setup_slack_ns=0.63668 hold_slack_ns=0.14478 clock_skew_ns=0.562 ir_drop_pct=0.996
  mutants: 27 of 30 caught, 17 of 20 (survivors 25, 29, 31; 94, 98, 109)
  coverage: lines 99.437 %, branches 99.179 %
  SIGNOFF PASS scppm_decoder_94mhz: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Own checks on 14_eco (``make own-checks``, ``clock-tree-hclk``,
``pins-compare`` against 1.3.1's abstract built from 9bf5b36, and
``own-checks-bad``):

::

  own checks: scan-shift PASS, xprop PASS, clock-tree PASS, check-rules PASS, rules-script PASS,
              views-check PASS, gate-check PASS
  own-checks: 7 passed, 0 failed
  PASS scan-trace: 12 chains over 11046 scan flops, lockup latches 1, lengths 920 to 921
  scan-reset: 2 synchronizers, 1875 flops, 2 passed, 0 failed
  xprop: 4 reset phases passed, clk_dec period 10.666 ns
  PASS clock-skew: clk_dec at ss_100C_1v60, 0.550 ns between register and SRAM clock pins, limit 0.6 ns
  PASS clock-insertion: clk_dec at ss_100C_1v60, latest arrival 3.153 ns, limit 3.5 ns
  PASS clock-skew: HCLK at ss_100C_1v60, 0.035 ns between register clock pins, limit 0.6 ns
  PASS rules-clock-trunk: 296 clock trunk nets, wired on met3 and met4 alone
  PASS views-ss_100C_1v60: model within 0.02 ns of the flat netlist at ss_100C_1v60 or below it
  gate-check: RTL: 29 gates, 20 port gates, 13 inner registers, 5 merge tables, 1 memory-test gate, 4 runs, 0 failed
  compare_pins: PASS pins, directions, uses, shapes, outline, edge order and pin tables equal
  own-checks-bad: every planted fault failed its check

Not checked here: the release run from a clean clone, which run 30
records; power with a memory test running; the SRAM figures rest on the
typical-only view.
