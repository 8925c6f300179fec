# SCPPM decoder block

`scppm_decoder` is the SCPPM decoder block of a deep-space optical receiver
chip, which carries four copies. It decodes CCSDS serially concatenated PPM
codewords (15,120 coded bits, PPM-4, -8 and -16, outer rates 1/3, 1/2 and
2/3) by iterating an accumulate-PPM BCJR and a four-state convolutional BCJR
through the standard's quadratic permutation interleaver, and stops early
on the CRC-32. The block is hardened flat on sky130 (sky130_fd_sc_hd) with
ten SRAM macros and 50,792 synthesized cells (run 30), under the product's
manufacturability rules: clock trunks on met3 and met4 alone at double
spacing, one site of padding on each side of every combinational cell with
five or more signal pins, and one met4 track in four left free for the
chip's routing.

![Routed block](doc/layout.png)

## Grades and releases

| Grade | clk_dec | Release | Build inputs | Sign-off configuration | Sign-off |
|---|---|---|---|---|---|
| 93.75 MHz | 10.666 ns | 1.4 | f5210ff | signoff/scppm_decoder_94mhz.toml, main branch | SIGNOFF PASS (run 30) |
| 78.125 MHz | 12.8 ns | 1.3.1 | dd047ab | signoff/scppm_decoder_1v3v1.toml, commit 9bf5b36 | SIGNOFF PASS (run 26) |

The chip takes the views of the release that matches its clk_dec. The
original grade, 78.125 MHz, is signed off only at commit 9bf5b36, since the
main branch signs off 1.4 alone. Release 1.4.1, one database for both grades
with a sign-off configuration for each, is in progress on the main branch.
Earlier releases are in *SCPPM decoder block: release history*.

## Targets and results

Each figure names its run. Run 28 is 1.4's working build, whose routed
database release run 30 rebuilt byte for byte, and its tables give 1.3.1's
clock tree too.

| Target | Limit | 93.75 MHz: release 1.4 | 78.125 MHz: release 1.3.1 | Check |
|---|---|---|---|---|
| Iteration cycles, PPM-16, rate 1/2, 16 lanes | at most 12,500 | 12,480 (run 30) | 12,480 (run 26) | bench |
| s_ready low for a memory test from an idle block | at most 30,725 cycles | 30,725 (run 30) | 30,725 (run 26) | bench, goals |
| START after a reset, in every HCLK cycle to the tenth after its release | every case served | every case served (run 30) | every case served (run 26) | bench memtest_start |
| Memory-test faults found as the model predicts | every case | 10 faults, one a bank, each with its bank's record (run 30) | the same (run 26) | bench memtest_faults |
| Setup, 5% OCV, HCLK 20 ns | slack at least 0 | +0.637 ns at 10.666 ns (run 30) | +1.387 ns at 12.8 ns (run 26) | slack (func, ss_100C_1v60) |
| Hold, both modes, every corner | slack at least 0 | +0.145 ns (run 30) | +0.117 ns (run 26) | slack (ff_n40C_1v95) |
| scan_en from shift to capture, both edges | timed, slack at least 0 | timed in shift, passes (run 30) | timed in shift, passes (run 26) | slack (shift) |
| clk_dec skew over registers and SRAM pins, ss / tt / ff | at most 0.6 ns | 0.550 / 0.280 / 0.180 ns (run 28) | 0.327 / 0.184 / 0.135 ns (run 28) | make clock-tree |
| clk_dec insertion delay, ss / tt / ff | at most 3.5 ns | 3.153 / 1.744 / 1.164 ns (run 28) | 3.181 / 1.752 / 1.181 ns (run 28) | make clock-tree |
| Outline, pins and pin order | 2,495.26 x 1,782.33 um (1.4:1), the previous release's pins | as locked, pins equal to 1.3.1's (run 30) | as locked, pins equal to 1.3's (run 26) | goals, make pins-compare |
| Utilization at the start and placed | 50.4 +- 0.5%, placed at most 8 points more | 50.88% and 56.79% (run 30) | 1.3's 50.43% and 56.58% (run 23), 115 cells added and 93 removed (run 26) | make check-floorplan |
| Static IR drop per rail | at most 2% | 0.996% at 6 mW a SRAM (run 30) | 0.83% at 5 mW a SRAM (run 26) | ir |
| Trunk wire off met3 and met4, wiring on reserved met4 tracks, padding violations | 0, 0, 0 | 0 on 296 trunk nets, 0, 0 (run 30) | 0, 0, 0 (run 26) | make check-rules |
| Router and DRC markers, LVS | 0 and 0, clean | 0 and 0, clean (run 30) | 0 and 0, clean (run 26) | routing, drc, lvs |
| Slew, capacitance, fanout | Liberty and SDC limits | no misses after the second ECO round (run 30) | no misses after the second ECO round (run 26) | electrical |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 (run 30) | 27 of 30, 17 of 20 (run 26) | mutants |
| Coverage, lines and branches | 90% | 99.4% and 99.2% (run 30) | 99.4% and 99.2% (run 26) | coverage |
| Cells | at most 72,000 | 50,792 synthesized (run 30) | 1.3's 48,903 synthesized, 115 added and 93 removed (run 26) | size |
| Power, workload at tt_025C_1v80 | 150 mW at 93.75 MHz, 121.5 mW at 78.125 MHz | 144.89 mW (run 30) | 121.00 mW (run 26) | power, goals |
| Sign-off and own checks | SIGNOFF PASS, every own check passing | SIGNOFF PASS with 30 passed, own checks 7 of 7 (run 30) | SIGNOFF PASS with 31 passed, own checks 7 of 7 (run 26) | signoff, make own-checks |

## Build and sign-off

The sign-off command `signoff` is required. The synthesis, layout,
simulation and equivalence tools, their versions and the step that each runs
are listed in [tools/README.rst](tools/README.rst). The open tools and the
sky130 PDK are taken from the machine (`$PDK_ROOT`, `$FLOW_HOME`).

The test command is `make ci`, which CI runs through `.ci/run`: sign-off of
the sources (lock, design, bench, coverage, mutants), the flow through
placement, the equivalence proof of the placed netlist, early sign-off of the
placed DEF and the floorplan check, with the sources' sign-off running
beside the flow. A failing check fails the run unless signoff/pending
lists it.

| Command | Result |
|---|---|
| `make signoff PINS_REFERENCE_LEF=FILE` | Release 1.4 from a clean build folder to GDS and the hand-off views, its sign-off, the own checks and HCLK's tree on that database, and its pins against the reference abstract (1.3.1's) |
| `make handoff`, `make gds` | Hand-off views in build/flow/handoff/ from the last routed stage (14_eco) |
| `make own-checks`, `make own-checks-bad` | Scan shift with the bypass step, four-state reset, clock tree, routed rules, rule script, timing models and clock gates, and each failing on a planted fault (the gate check's faults are RTL patches in tests/probes/bad/) |
| `make path-classes PATHS_STAGE=14_eco PATHS_SPEF=FILE`, `make iteration-probe` | Worst path of each class, and the schedule model against the RTL in every format |
| `make pins-compare`, `views-diff`, `pins-freeze` | Pins and timing models against an earlier release's views, and pins frozen from its DEF |
| `make timing-notes`, `gate-probe`, `sram-probe`, `merge-probe`, `merge-force`, `mutant-proof-NAME` | Timing notes (SRAM early dout change, latest clk_dec path by stage) and probes, outside the checks |
| `make layout-picture`, `make pin-table abstract-picture` | doc/layout.png, doc/pins.rst and doc/abstract_corner.png |
| `python3 model/memtest_model.py --check` | Memory-test model and the bench's generated case table |

Release 1.3.1 builds from commit 9bf5b36 in a worktree with a build folder
of its own, where `make signoff` builds and signs off 1.3 and then 1.3.1,
and `make eco-handoff` writes 1.3.1's views (*SCPPM decoder block: release
history*, section Building an earlier release).

## Known limitations

- 1.4's clk_dec skew is 0.550 ns at ss, above 1.3.1's 0.327 ns, from a
  spread among the leaves that three tree-stage changes did not move (run 28).
- 1.4's timing models differ from 1.3.1's in 220 of 252 arcs at ss by more
  than 0.05 ns (runs/28_views_diff.txt), so a chip takes one set whole. They
  hold no exceptions, so the chip top bounds the crossings and dec_rst_n
  itself, and 23 ports have no functional arc (*SCPPM decoder block:
  integration notes*, section Timing models).
- In both releases V6, V7 and V11 have no bench case and V5 runs at
  dec_rst_n's minimum length only (design review M1). V6's MASK can mix two
  writes when dec_rst_n meets a START that meets a pending one (M2).
- Mutants 25, 29, 31, 94, 98 and 109 survive without a new test. Mutant 2's
  proof needs 21 to 24 s of sign-off's 24 s limit, so the survivor list can
  change between runs while the score stays (run 29).
- The memory test leaves out the byte masks (tied high), the slot banks'
  unused port 1 and the decoder's paths into the test multiplexers. No check
  sees the port gates' wordline rule (design review R35), which rests on
  the design review's SPICE of one macro column, not kept in the project. A
  START that dec_rst_n meets around the edge that hands it over may be
  served or cleared, one already handed over is cleared, and the register
  sequence reads both as an abort.
- SRAM paths, SRAM power and the IR drop rest on the SRAMs' typical-only
  view and are estimates, and no power is given with a memory test running.
  The early dout change after a rising edge is timed only by `make
  timing-notes`, and the half-period SRAM read is the 93.75 MHz grade's
  floor (+1.159 ns at ss, run 28). The locked SRAM allowance is 60 mW of
  1.4's power and 50 mW of 1.3.1's.
- The extrinsic and decision trees use max rather than max* (at most
  0.033 dB lost, run 12). The design holds 50,792 synthesized cells against
  a first estimate of 36,000 (*SCPPM decoder block: specification*,
  section Unit structure).
- The bench's twelve runs take 68 s in sign-off at 10.666 ns (run 30; 78 s
  in run 28, 87 s for 1.3.1 in run 26) against 40 s. CI takes 32 min against
  about 20, most of it the bench model's build (run 30).
- The block is one level, so flat timing across a hierarchy is not judged.

## Documents

doc/ holds the specification (specification.rst), ports and registers
(interface.rst), integration notes with the hand-off views (integration.rst),
the pin table (pins.rst), the design review (design_review.rst) and the
release history (history.rst). runs/runs.rst is the table of runs, with each
run's record beside it. signoff/ holds the sign-off configuration, the
locked limits and the open misses (pending), and tools/README.rst lists the
tools of the flow.
