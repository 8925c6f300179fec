Run 06: antennas by the open tool, scan enable repaired, feed points mended
=========================================================================

The flow was run from synthesis of the frozen RTL at 489cd43 with ``make
handoff`` and signed off as ``build/signoff/layout-4``. Changes since run 05:

- The ECO stage reroutes below met4 each net that the open tool's antenna
  check of the filled database names (3 in this run); diodes at the SRAM
  pins, tried first, had not cleared them.
- Repair runs with the case analysis of test_mode and scan_en lifted, so the
  scan enable tree is repaired too.
- ``sky130_fd_sc_hd__and2_0`` keeps a site free on both sides.
- The ``[power]`` feed points are those of the mended power grid (29 straps of
  each supply across the block, fed a micron inside each end).
- The crossing entry for the scan outputs names the whole register file.
- The layout tool's own options are called through ``tools/layout_hooks.tcl``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Run 05
     - Run 06
   * - Checks passed (of those that apply)
     - 16
     - 23
   * - Setup, worst (ns)
     - 1.65
     - 1.14
   * - Hold, worst (ns)
     - 0.131
     - 0.127
   * - Antenna violations, sign-off
     - 4
     - 0
   * - DRC markers
     - 5 (npc.2)
     - 0
   * - Static drop, VDD and VSS
     - not measured
     - 0.91% and 0.94% (16.9 mV at ``u_ext_ram2``)
   * - Power, workload (mW)
     - 139.3
     - 140.4
   * - Slew misses, ss
     - 12 pins, 1.02 ns
     - 16 pins, 2.35 ns
   * - clk_dec insertion at ss, own check (ns)
     - 3.094
     - 3.046
   * - clk_dec skew at ss, own check (ns)
     - 0.235
     - 0.183

``SIGNOFF FAIL``: 23 checks passed. Crossings, antenna, ir and drc failed only
on rows of signoff/pending that nothing fails under any more, which have
been taken out. Open: mutants (24 of 30 caught), electrical and record::

  OPEN  electrical   11 of 19 items passed
        fail slew/func/ss_100C_1v60: 16 pins over; worst load_slew17910/A 2.352 ns (at most 0.75), load_slew17908/A 2.023 ns (at most 0.75)
        fail capacitance/func/ss_100C_1v60: 4 pins over; worst load_slew17909/X 450.8 fF (at most 353.4)
  PASS  slack        48 of 48 items passed
  FAIL  ir           2 of 3 items passed
        ir drop/VSS pass 0.93883 % (at most 2), 16.9 mV at u_ext_ram2.u_macro (1225.79, 1402.35)

The own checks pass for scan shift, the four-state simulation and the clock
tree at every corner; the routed rules pass for reserved tracks and padding
and fail for the clock trunks on 47 via pads and pin-access jogs (16.2 um)
that leave the cells they reach on met1 and met2.

What is left
------------

The slew misses are nets that the ECO's repair buffered in the channel
between ``u_ext_ram0`` and ``u_ext_ram1``: the net from ``load_slew17909`` to
``load_slew17910`` spans 231 um and was routed 2,621 um round the full
channel. Before the ECO the worst slew was 1.46 ns on 53 pin and scene lines;
after it, 2.35 ns on 17. The channel is the one that overflowed first in the
first layout, and it is still full on its vertical layers after the ECO's
incremental route. Not tried yet: a lower global-route capacity in the north
channels, so that the global router rather than the detailed router finds
the way round, and the repair sees it.
