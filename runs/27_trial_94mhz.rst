Run 27: trial of release 1.3.1's RTL at 10.666 ns
==================================================

Release 1.4 runs clk_dec at 93.75 MHz. Before any RTL change we took the
RTL with 1.3.1's waiting START folded in (commit 0e6cfe9) and the
constraints at 10.666 ns (commit 254d17e) through synthesis, scan swap,
1.3.1's floorplan and placement, and then through the whole flow to the
routed ECO stage, since the flow from an empty build takes under five
minutes to placement and about five more to 14_eco. The scan flops, the
clock gates, 5% OCV and 0.38 ns of setup uncertainty are all in, as in
1.3.1. The trial ran in build/trial with ``NUM_CORES=8 ROUTE_THREADS=8``,
and the worst paths by class come from ``make path-classes``
(scripts/path_classes.tcl) on the placed and on the routed database.

Synthesis and placement
-----------------------

::

  FLOW-040 50802 cells, 11046 of them registers, area 3256400.4; the clock of 10.67 ns
           is missed by 0.59 ns, by an estimate of the layout
  FLOW-046 the latest path runs from HRESETn to u_ahb_registers.dec_in_reset$_DFF_PN1_/SET_B

Synthesis gave 1,889 cells more than at 12.8 ns (48,913) for the same
11,046 registers. Its estimate names HRESETn's recovery into the register
file through the reset synchronizer's test bypass, a path that functional
mode's case analysis disables, so the layout's timer has no such path
(HRESETn's recovery into the register file proper is +4.907 ns routed,
below). Its next path, the memory test's compare into a fail bit, is
estimated at -0.25 ns and placed at +0.96 ns. The placement (8_detail_place, clocks ideal, the placement's
estimate of the wires) meets every clk_dec path:

.. list-table:: Worst path of each class, placed (8_detail_place, ss, clocks ideal)
   :header-rows: 1

   * - Class
     - Slack (ns)
     - Path
   * - Outer decoder, forward recursion
     - +0.100
     - ``alpha[1][0]`` to ``alpha[0][5]``
   * - Inner decoder, extrinsic pattern maxima
     - +0.117
     - ``u_extrinsic.s9_high_group`` to ``s10_difference``
   * - Outer decoder, backward recursion
     - +0.413
     - ``beta[2][0]`` to ``beta[0][9]``
   * - Interleaver
     - +0.458
     - ``u_backward_qpp.remainder`` to ``quotient``
   * - Inner decoder, forward recursion
     - +0.611
     - ``u_forward.metric0`` to ``metric0``
   * - Iteration control
     - +0.701
     - ``u_decisions.read_half`` to ``crc[31]``
   * - Inner decoder, backward recursion
     - +0.849
     - ``u_backward.metric1`` to ``metric0``
   * - SRAM fail bits (memory test compare)
     - +0.961
     - ``u_memory_test.expected_invert`` to ``u_metric_ram.port1_fail``
   * - Slot loader
     - +1.180
     - ``u_iteration_control.ppm[1]`` to ``u_bwd_stream.read_word``
   * - SRAM read data
     - +1.282
     - ``u_ext_ram0.u_macro/dout0[16]`` to ``rdata0[16]``
   * - Recovery from ``u_dec_reset_sync``
     - +4.148
     - ``stage2`` to ``u_backward_qpp.generator_position``
   * - Removal from HRESETn
     - -0.569
     - HRESETn to ``u_ahb_registers.write_address[4]``, before the tree

166 endpoints lie within 0.75 ns of the worst: 83 in the inner decoder,
65 in the outer decoder, 14 in the interleaver and four elsewhere. The
removal miss is a hold check with ideal clocks, which the tree and hold
repair close. With ideal clocks the port budgets count from the clock's
edge at zero, so the placed port figures say nothing of the real paths,
and they were judged on the routed database instead.

Routed trial
------------

The routed database (14_eco) was read with its slow extraction and the
constraints behind the built tree, so that each budget counts from the
mean register clock arrival (2.99 ns for clk_dec at ss):

.. list-table:: Worst path of each class, routed (14_eco, ss, clocks propagated)
   :header-rows: 1

   * - Class
     - Slack (ns)
     - Projected from 1.3.1
   * - Register to register, worst (metric memory read to the inner
       extrinsic's state sums, ``s7_state_sum``)
     - +0.707
     - -0.747
   * - Inner forward and backward recursions
     - +1.144, +0.844
     -
   * - Outer forward and backward recursions
     - +0.981, +1.019
     -
   * - Recovery from ``u_dec_reset_sync`` (interleaver's inner writer)
     - +2.870
     - -0.671
   * - SRAM read data to the read-data register, estimate
     - +1.698
     - +0.394
   * - s_valid, s_data, s_last inputs, 5.1 ns (s_valid to the s_ready
       register; the loader's gate is not the worst)
     - +0.790
     - -0.528
   * - s_ready output, 5.1 ns
     - +1.980
     - -0.494
   * - m_ready input, 5.8 ns
     - +1.042
     -
   * - m_valid, m_data, m_last, m_error outputs, 5.8 ns
     - +2.905
     - +0.014
   * - AHB inputs and outputs, 11 ns
     - +3.794, +5.343
     -
   * - HRESETn removal
     - +0.434
     -

1,041 endpoints lie within 0.75 ns of the routed worst: 601 in the inner
decoder, 188 in the slot loader, 122 in the outer decoder, 82 in the
interleaver and the rest in iteration control, the register file and the
memory test. Global routing ended with no overflow and detailed routing
with no antenna violation.

Sign-off's timing groups on the same database (``signoff run --only
timing``, configuration with the trial's files, out build/signoff/trial_t):

::

  PASS  slack        48 of 48 items passed
  PASS  clocks       16 of 16 items passed
  PASS  constrained  19 of 19 items passed
  figures: period_ns=10.666 setup_slack_ns=0.6942 hold_slack_ns=0.12457 clock_skew_ns=0.558
           clock_arrival_clk_dec_func_ss_100C_1v60_ns=2.989

What the trial decides
----------------------

Every projected miss closed without an RTL or floorplan change. The
projection scaled 1.3.1's paths, which synthesis and repair had built for
12.8 ns, and its port rows took the timing models' largest table values
from the clock port against the favourable end of the arrival range.
Synthesized for 10.666 ns, the same RTL maps its adders and maxima for the
shorter clock (1,889 more cells), and the flow's repair sizes the rest, so
the worst class that the projection named (the inner extrinsic's pattern
maxima, stage 8) is +0.117 ns placed and no longer among the routed worst.
The s_ready, s_valid and m_* paths have 0.79 to 2.9 ns of their budgets
left with the registers where placement put them.

We therefore add no pipeline stage, leave the recursions as they are, keep
the decoder reset's two flops with no copy of the second, and place no
port register by hand: no figure of the trial asks for any of them, and
each would cost cycles, scan or a new bypass for nothing measured. The
20 cycles of margin to the 12,500-cycle bound stay as they are. The full
flow and sign-off of this RTL follow as release 1.4 (run 28).

The clock tree was not judged here, and the trial's tree fails the
project's own check (``make clock-tree`` on this database, read after this
record was first written): 0.841 ns of clk_dec skew at ss between register
and SRAM clock pins, 0.527 ns among the registers alone, against the
0.6 ns limit and 1.3.1's 0.327 ns. Sign-off's clocks check, which holds
port-path registers near the mean, passes with 0.558 ns. The cause and
the fix are in run 28; neither is an RTL change.

The figures in the tables come from scripts/path_classes.tcl, which read
+0.707 ns for the worst path where sign-off's timer reads +0.694 ns on the
same path. The script then had no class for the clock gates' enables or
the scan ports in functional mode, and its register-to-register rows took
in crossing paths from HCLK; it has both classes and clk_dec launches
alone since.

Not checked here: power, IR drop, the other own checks and the bench on
the netlists, which the full sign-off runs; the SRAM figures rest on the
typical-only view.
