SCPPM decoder block: integration notes
======================================

The block ``scppm_decoder`` is a hard macro, placed four times on the chip.
Each copy takes whole codewords from the slot synchronizer on its west edge,
sends the decoded frames to the frame processor on its east edge, and is
configured and watched over AHB-Lite on its north edge. Ports and registers
are specified in *SCPPM decoder block: ports and registers*, and the
floorplan in *SCPPM decoder block: specification*, section Floorplan and
clocking. These notes cover what the chip top must provide and what it
receives.

The views listed under Hand-off views are built by make from the routed
database. Figures name the run that gave them.

Clocks
------

- clk_dec runs at 78.125 MHz and HCLK at 50 MHz, with no phase relation
  between them. Each copy's clk_dec enters on the west edge at the logic
  band, and HCLK on the north edge over the AHB channel, on met4 between two
  reserved tracks (the other north pins are on met2).
- The port budgets (slot input 5.1 ns, data output 5.8 ns, AHB-Lite 11 ns)
  count from the mean arrival of the clock at the block's port registers.
  The Liberty model carries that insertion delay (at most 3.5 ns for
  clk_dec), and the chip's tree must clock the slot synchronizer, the frame
  processor and the AHB fabric with it in view.
- s_valid must come straight from a register. It also enables the slot
  loader's clock gate with no register in between, so a glitch on it would
  reach a clock.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Timing at the pin
     - Minimum length
   * - dec_rst_n
     - Asynchronous. The block synchronizes its release to clk_dec.
     - 60 ns (five clk_dec cycles)
   * - HRESETn
     - Released in step with HCLK, within the 11 ns AHB input budget. It
       reaches the HCLK flops without a synchronizer.
     - 38.4 ns, so two HCLK cycles

Either reset may be applied alone. What each does to the other domain and to
traffic in progress is specified in *SCPPM decoder block: ports and
registers*, section Resets. Note that s_ready stays low for a few clk_dec
cycles after dec_rst_n rises, and that the first AHB access after HRESETn
rises is served normally.

Slot synchronizer
-----------------

- Send exactly one codeword's words (945, 1,260 or 1,890 for PPM-4, -8 and
  -16) with s_last on the last. A codeword with s_last early or late is
  dropped and counted in FRAMING_ERRORS.
- Once s_valid is high, hold it and s_data until s_ready is high at a clock
  edge. s_ready can stay low for a whole decode, from the last word of one
  codeword until the output iteration of that codeword starts, so the
  synchronizer must hold the next codeword or offer it to another copy.
- The block loads the next codeword during the output iteration's outer
  half. Its decode keeps pace only if the codeword is ready by then
  (specification, section ITER_MAX).

Frame processor
---------------

- A frame is ceil(K/32) words (157, 236 or 314 for rates 1/3, 1/2 and 2/3),
  with m_last on the last. m_error is valid only with m_last.
- m_ready may stay low for any time, and the block loses nothing, but every
  cycle of back-pressure lengthens that codeword's decode.
- When dec_rst_n falls during a frame, m_valid falls at once and the frame
  ends without m_last. The frame processor must drop the partial frame,
  because the next word it receives begins a new one. The chip top must
  therefore tell it when it asserts a copy's dec_rst_n.

Configuration
-------------

- Write CONFIG before the first word of the codeword that it is meant for.
  A write that completes within 12 HCLK cycles after that word is accepted
  may apply to that codeword or to the next. Later writes apply to the
  next codeword, and never to one already loading, decoding or sending.
- Format and rate must match what the slot synchronizer sends, because the
  block counts words by the format.
- Program ITER_MAX (CONFIG[11:8] holds ITER_MAX - 1) no higher than the
  specification's ITER_MAX table gives for the format, or a codeword that
  never passes its CRC takes longer than the 2.67 ms that each copy has.

Interrupts
----------

irq is a level on HCLK, high while IRQ_STATUS and IRQ_ENABLE share a set
bit. Software clears a bit by writing 1 to it. Status and counters are
copied from clk_dec and may be up to 16 HCLK cycles older than the event.
Neither reset raises an interrupt.

Scan
----

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Chains
     - 12 of 895 or 896 flops (10,746 in all), with one lockup latch where a
       chain passes from clk_dec to HCLK (make scan-shift on the layout of
       sign-off run final-3)
   * - Inputs, outputs
     - scan_in[11:0] on the west edge, scan_out[11:0] on the east edge
   * - Controls
     - test_mode and scan_en, both static and 0 in function
   * - Shift
     - test_mode = 1, scan_en = 1, clk_dec and HCLK both at 20 MHz from one
       tester clock and in phase, 10 ns for scan_in and scan_out outside
       the block
   * - Resets in test
     - The reset synchronizers are bypassed. Hold dec_rst_n and HRESETn high
       while shifting

Chains cross between the two clocks through lockup latches, so the tester
must drive both clocks together. scan_en is also the test enable of every
clock gate, so gated clocks run throughout shift. Test patterns are not
part of the hand-off.

Power
-----

The block has one supply and one ground net, which also feed the SRAMs'
vccd1 and vssd1 pins. Its supply pins are the met5 straps, which run east
and west across the block and end at its west and east edges, where the
chip's met5 grid must join them.

- The static IR drop is analysed with 5 mW for each of the ten SRAMs (50 mW
  in all) and the logic's power from the workload simulation: 0.98% in
  sign-off run final-3, an estimate since the SRAMs have only a typical
  view.
- The block is held to a static drop of 2% of the supply on each rail,
  measured from its met5 straps as ideal sources. Drops of the levels add,
  so this figure is only the block's own share. The chip top must budget
  the drop of its own grid, from the pads to these straps, on top of it.

Routing over the block
----------------------

- met1 to met3 belong to the block.
- met4 belongs to the block except one track in four. The reserved tracks
  lie on the kit's met4 grid at x = 0.46 + 3.68 j um from the block's west
  edge and are free from the north edge to the south edge, except over the
  macros, where met4 is taken by the macros themselves. The chip may route
  one minimum-width (0.3 um) wire on each. They run through the whole block
  height only where a channel of the north row lies over one of the south
  row, which includes the two edge channels. The LEF abstract shows them
  open.
- met5 belongs to the chip, apart from the block's power straps, which the
  LEF abstract shows.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Contents
     - State
   * - GDS
     - The routed block with the SRAM layouts merged
     - Built
   * - LEF abstract
     - Outline, pins, the met5 straps as supply pins, met1 to met4
       obstructed apart from the reserved met4 tracks
     - Built
   * - Liberty
     - One timing model per corner (ss_100C_1v60, tt_025C_1v80,
       ff_n40C_1v95). Paths through the SRAMs rest on their typical-only
       view and are estimates
     - Built
   * - Netlist
     - The scan-inserted, routed Verilog netlist
     - Built
   * - SPEF
     - Parasitics of the routed block, per extraction corner
     - Built
   * - SDC
     - The constraints of ``func`` and ``shift``
     - Built
   * - Rule script
     - The script that applies the manufacturability rules (clock layers
       and spacing, padding, reserved met4 tracks), for the chip top to
       apply the same rules
     - Built

``make handoff`` builds every view into build/flow/handoff/ from a clean
checkout. The block has not passed sign-off, so the views come from the
best routed database (sign-off run final-3, whose open items
signoff/pending lists).
