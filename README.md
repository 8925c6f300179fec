# SCPPM decoder block

`scppm_decoder` decodes CCSDS serially concatenated PPM codewords (15,120
coded bits, PPM-4, -8 and -16, outer rates 1/3, 1/2 and 2/3) for a
deep-space optical receiver chip, which carries four copies. It iterates an
accumulate-PPM BCJR and a four-state convolutional BCJR through the
standard's quadratic permutation interleaver, stops early on the CRC-32, and
streams the decoded bits to the frame processor. It is hardened flat on
sky130 (sky130_fd_sc_hd) at 78.125 MHz, with ten SRAM macros, under the
product's manufacturability rules.

![Routed block](doc/layout.png)

The RTL was frozen at commit 489cd43, with the outline 2,495.26 x 1,782.33 um;
one change since (commit f6656ae) merged two identical FIFO modules and added
clock-gate assertions, and synthesis gives the same netlist. The block is
**not signed off**. The last whole sign-off run (final-3, run 10) passed 28
checks and ended SIGNOFF OPEN on the mutant bar alone (25 of 30 caught
against 26), which stays in signoff/pending. A clean rebuild of commit
905e0dd in a fresh clone (`make signoff`) gave the same figures, 29 checks
passed with the record check, and the same single open item. The project's own
checks (scan shift, four-state reset, clock tree, routed rules) all pass on
the same layout.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Iteration cycles, PPM-16, rate 1/2, 16 lanes | at most 12,500 | 12,480 | final-3, bench |
| Setup, clk_dec 12.8 ns and HCLK 20 ns, 5% OCV | slack at least 0 | +1.12 ns (ss_100C_1v60) | final-3, slack |
| Hold, both modes, every corner | slack at least 0 | +0.137 ns (ff_n40C_1v95) | final-3, slack |
| clk_dec skew | at most 0.6 ns | 0.27 ns (ss) | final-3 layout, make clock-tree |
| clk_dec insertion delay | at most 3.5 ns | 3.16 ns (ss) | final-3 layout, make clock-tree |
| Outline (locked) | 2,495.26 x 1,782.33 um, 1.4:1 | as locked | final-3, goals |
| Starting utilization of the placeable area | 48% | 48.1% | make ci, floorplan check |
| Static IR drop per rail, 5 mW per SRAM | at most 2% | 0.98% | final-3, ir |
| Clock-trunk wire outside met3 and met4 | 0 | 0 | final-3 layout, make check-rules |
| Block wiring on reserved met4 tracks | 0 | 0 | final-3 layout, make check-rules |
| Padding violations | 0 | 0 | final-3 layout, make check-rules |
| Router and DRC markers | 0 | 0 and 0 | final-3, routing and drc |
| LVS | clean | clean | final-3, lvs |
| Slew, capacitance, fanout | Liberty and SDC limits | no misses | final-3, electrical |
| Channel use at the band, between extrinsic banks | under 100% | 69%, 65%, 62% | run 08, make channels |
| Mutants caught | 26 of 30, 14 of 20 | 25 of 30, 17 of 20 | final-3, mutants |
| Coverage, lines and branches | 90% | 99.5% and 99.2% | final-3, coverage |
| Placed cells (taps and fill aside) | 72,000 at most, 36,000 planned | 58,147 | final-3, placement |
| Power, workload at tt_025C_1v80 | (no limit) | 138 mW | final-3, power |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN; open: mutants | final-3 |

The block is one level, so flat timing across a hierarchy has nothing to
judge. Figures on SRAM paths and the IR drop rest on the SRAMs'
typical-only view and are estimates.

## Documents

- `doc/specification.rst`: the specification, with the decoding algorithm,
  memories, schedule, clocking and floorplan
- `doc/interface.rst`: ports and registers
- `doc/integration.rst`: notes for the chip top
- `doc/design_review.rst`: faults found in the architecture, their fixes and
  the runs that cover them
- `runs/`: the table of runs and a record of each run that decided something

## Tools

The sign-off command `signoff` is required. The synthesis, layout,
simulation and equivalence tools, their versions and the step that each runs
are in [tools/README.rst](tools/README.rst). The open tools and the sky130
PDK are taken from the machine (`$PDK_ROOT`, `$FLOW_HOME`).

## Use

The test command is `make ci`: sign-off of the sources (lock, design, bench,
coverage, mutants), the flow through placement, the equivalence proof of the placed
netlist, early sign-off of the placed DEF and the floorplan check. `make
signoff` rebuilds every stage from a clean checkout to GDS and runs the whole
sign-off and the project's own checks.
