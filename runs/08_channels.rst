Run 08: channels between the extrinsic banks widened, scan order by channel
==========================================================================

Runs 06 and 07 failed the electrical check on 16 slew and 4 capacitance
misses, all on buffers that the post-route ECO put on nets in the channel
between ``u_ext_ram0`` and ``u_ext_ram1``::

  fail slew/func/ss_100C_1v60: 16 pins over; worst load_slew17910/A 2.352 ns (at most 0.75)
  fail capacitance/func/ss_100C_1v60: 4 pins over; worst load_slew17909/X 450.8 fF (at most 353.4)

Diagnosis
---------

We counted the nets that cross each channel on met2 and met4 in the global
route of run 07 (``make channels``, which reads the route guides). At the band
the three channels between extrinsic banks carried 180, 164 and 183 nets on
184 tracks, against 192 of 305 in the AHB channel and about 100 of 150 in the
edge channels. Their face pins account for 99 nets each. The rest was the
capture strips' own wiring: clock and enables, about 26 nets of scan chains
that ran west to east through the channel flops and so went up and down the
channel many times, and buffers that synthesis had put on the read data. The
router's routability forecast agreed: its tightest area was the mouth of the
channel between ``u_ext_ram0`` and ``u_ext_ram1`` (128% of what detailed
routing fills), 7% of the die asked for more than 100%, and a first detailed
route left 3,229 violations. Detailed routing then led 374 two-pin nets of
more than 200 um round the full channels, and the ECO's buffers of the
worst of them (2,621 um of wire for 231 um) broke the slew limit.

The channel widths had been derived from the face pins alone, at 55% of the
tracks, for every channel. That rule left the AHB channel, whose port nets
run straight, with spare tracks, and the channels with two capture strips
full.

Fix
---

- The AHB channel is sized at 70% of its tracks, and at least 85 um, which
  still keeps its 89 pins (40.9 um) between the capture strips. The 31 um that
  it gave up went to the three channels between extrinsic banks, now at least
  69 um each. The outline stays as frozen at RTL freeze.
- The scan stitch takes the flops of a channel's capture strips, and those of
  the edge strips with the nearest channel, together and from the band
  outward, so that a chain enters and leaves a channel once.
- The SDC's max transition and the repair steps are unchanged.

Results
-------

Built from synthesis at commit bc76aab (RTL f6656ae, whose netlist equals that
of 489cd43) with ``make handoff``, and signed off as ``layout-5``, all checks
but coverage, mutants and record. Figures of the route are from ``make
channels`` and the router's own reports of each stage.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 07
     - Run 08
   * - Channel widths between extrinsic banks, AHB channel (um)
     - 61.9, 102.3
     - 69.2, 83.9
   * - Use of met2 and met4 at the band, the three channels between extrinsic banks
     - 97%, 89%, 99%
     - 69%, 65%, 62%
   * - Use of met2 and met4 at the band, AHB channel
     - 63%
     - 54%
   * - Global route: tightest area, share of the die over 100%
     - 129%, 6.8%
     - 120%, 5.0%
   * - Routability forecast: tracks over 115%, first-pass violations
     - 429, 3,229
     - 128, none
   * - Slew misses before the ECO (stage report), buffers that the ECO added
     - 37, 52
     - 0, 0
   * - Two-pin nets over 200 um routed longer than 1.2 times their span
     - 374 (worst 2,637 um for 354)
     - 140 (worst 1,481 um for 938)
   * - Sign-off slew and capacitance misses
     - 16 and 4
     - 0 and 0
   * - Setup, hold, worst over modes and corners (ns)
     - +1.14, +0.127
     - +1.70, +0.146
   * - Static drop, worst rail
     - 0.94%
     - 0.98%
   * - Power, workload (mW)
     - 140.4
     - 139.9
   * - Placed cells
     - 59,431
     - 58,257

In ``layout-5`` every check that ran passed (27, with lock, goals, drc, lvs,
antenna and ir among them)::

  PASS  electrical   19 of 19 items passed, 90 s
  PASS  slack        48 of 48 items passed, 96 s
  PASS  drc          3 of 3 items passed, 838 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PARTIAL scppm_decoder (not signed off): 27 passed; not applicable: frozen, rebuilt, levels, faults; not run: coverage, mutants, record

The 140 nets that still run longer than 1.2 times their span go between
the channels and the band round macro corners. The longest is 1.6 times its
span, and none breaks a limit.

What got worse
--------------

The own clock-trunk rule fails by more on this layout: 476 shapes (260.5
um) of trunk nets off met3 and met4, against 47 (16.2 um) in run 07, most of
them short met2 pieces of ``clk_dec_root``. The trunk rule is treated in its
own run.
