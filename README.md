# SCPPM decoder block

`scppm_decoder` is the SCPPM decoder block of a deep-space optical receiver
chip, which carries four copies. It decodes CCSDS serially concatenated PPM
codewords (15,120 coded bits, PPM-4, -8 and -16, outer rates 1/3, 1/2 and
2/3) by iterating an accumulate-PPM BCJR and a four-state convolutional BCJR
through the standard's quadratic permutation interleaver, and stops early
on the CRC-32. The block is hardened flat on sky130 (sky130_fd_sc_hd) with
ten SRAM macros and 50,792 synthesized cells (run 35), under the product's
manufacturability rules: clock trunks on met3 and met4 alone at double
spacing, one site of padding on each side of every combinational cell with
five or more signal pins, and one met4 track in four left free for the
chip's routing.

![Routed block](doc/layout.png)

## Grades and releases

| Grade | clk_dec | Release | Sign-off configuration | Sign-off |
|---|---|---|---|---|
| 93.75 MHz | 10.666 ns | 1.4.1 | signoff/scppm_decoder_1v4v1_94mhz.toml | SIGNOFF PASS, 31 passed (run 35) |
| 78.125 MHz, the requirements' grade | 12.8 ns | 1.4.1 | signoff/scppm_decoder.toml | SIGNOFF PASS, 31 passed (run 35) |

Release 1.4.1 is one routed database, netlist and GDS for both grades: a
functional ECO on the routed 1.4 database that resets the memory-test
crossing's HCLK half by HRESETn alone, so that a START is kept through
dec_rst_n and MASK always holds one write's value. Each grade has its own
functional constraints and timing models, and the chip takes the files of
its grade (*SCPPM decoder block: integration notes*, section Release
1.4.1). Release 1.4 (signoff/scppm_decoder_94mhz.toml), the database that the
ECO edits, is rebuilt and signed off with it. Earlier releases are in
*SCPPM decoder block: release history*.

## Targets and results

Figures come from the release run of 1.4.1 (run 35) unless a run is named.

| Target | Limit | 93.75 MHz | 78.125 MHz | Check |
|---|---|---|---|---|
| Iteration cycles, PPM-16, rate 1/2, 16 lanes | at most 12,500 | 12,480 (run 35) | 12,480 (run 35) | bench |
| s_ready low for a memory test from an idle block | at most 30,725 cycles | 30,725 (run 35) | 30,725 (run 35) | bench, goals |
| START through dec_rst_n and after either reset, each HCLK cycle, idle, pending and running | served once with its own MASK | every case (run 33) | every case (run 33) | bench memtest_start |
| Setup, 5% OCV, HCLK 20 ns | slack at least 0 | +0.637 ns (run 35) | +2.241 ns (run 35) | slack (func, ss_100C_1v60) |
| Hold, both modes, every corner | slack at least 0 | +0.145 ns (run 35) | +0.145 ns (run 35) | slack (ff_n40C_1v95) |
| Power, workload at tt_025C_1v80 | 150 mW at 93.75 MHz, 121.5 mW at 78.125 MHz | 144.89 mW (run 35) | 120.99 mW (run 35) | power, goals |
| Static IR drop per rail | at most 2% | 0.996% at 6 mW a SRAM (run 35) | 0.831% at 5 mW a SRAM (run 35) | ir |
| clk_dec skew over registers and SRAM pins, ss / tt / ff | at most 0.6 ns | 0.550 / 0.280 / 0.180 ns, 1.4's tree (run 35) | the same tree | make clock-tree |
| clk_dec insertion delay, ss / tt / ff | at most 3.5 ns | 3.153 / 1.744 / 1.164 ns (run 35) | the same tree | make clock-tree |
| Starting utilization | 48% | 50.88% (run 36): the outline locked at RTL freeze for 48% took release 1.3's memory test, so the floorplan is held to 50.4% ± 0.5% | the same database | make check-floorplan |
| Outline, pins and pin order | 2,495.26 x 1,782.33 um (1.4:1), 1.4's pins | as locked, pins equal to 1.4's (run 35) | the same database | goals, make pins-compare |
| Reset-domain crossings | as the specification lists them | 221 pairs at 50 flops, as listed; 1.4's netlist fails (run 35) | the same netlist | make reset-domains |
| Trunk wire off met3 and met4, wiring on reserved met4 tracks, padding violations | 0, 0, 0 | 0, 0, 0 (run 35) | the same database | make check-rules |
| Router and DRC markers, LVS | 0 and 0, clean | 0 and 0, clean (run 35) | 0 and 0, clean (run 35) | routing, drc, lvs |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 (run 35) | 27 of 30, 17 of 20 (run 35) | mutants |
| Coverage, lines and branches | 90% | 99.4% and 99.2% (run 35) | 99.4% and 99.2% (run 35) | coverage |
| Cells | at most 72,000 | 51,009 synthesized, the ECO adding and removing none (run 35) | the same | size |
| Bench runs, sum | 40 s | 88 s (run 35) | 103 s (run 35) | bench |
| Sign-off and own checks | SIGNOFF PASS, every own check passing | SIGNOFF PASS with 31 passed, record 18 of 18; own checks 10 of 10 and HCLK's tree; pins equal to 1.4's (run 35) | SIGNOFF PASS with 31 passed, record 18 of 18; four-state reset and gate check at 12.8 ns (run 35) | signoff, make own-checks-1v4v1 |

## Build and sign-off

The sign-off command `signoff` is required. The synthesis, layout,
simulation and equivalence tools, their versions and the step that each runs
are listed in [tools/README.rst](tools/README.rst). The open tools and the
sky130 PDK are taken from the machine (`$PDK_ROOT`, `$FLOW_HOME`).

The test command is `make ci`, which CI runs through `.ci/run`: sign-off of
1.4.1's sources at 93.75 MHz (lock, design, bench, coverage, mutants) and
the lock of the other two configurations, the flow through placement, the
equivalence proof of the placed netlist, early sign-off of the placed DEF
and the floorplan check, with the sources' sign-off running beside the
flow. A failing check fails the run unless signoff/pending
lists it.

| Command | Result |
|---|---|
| `make signoff PINS_REFERENCE_LEF=FILE` | Releases 1.4 and 1.4.1 from a clean build folder to GDS and their hand-off views, the sign-off of 1.4 and of 1.4.1 at each grade one after another, the own checks on both databases, 1.4's pins against the reference abstract (1.3.1's) and 1.4.1's against 1.4's |
| `make eco-handoff`, `make handoff` | Hand-off views of 1.4.1 in build/flow/handoff_1v4v1/ (both grades) and of 1.4 in build/flow/handoff/ |
| `make eco-plan`, `eco-judge`, `logic-eco-second`, `eco-views-diff` | 1.4.1's ECO plan on the routed 1.4 database, its first round judged at global route, both rounds, and its timing models against 1.4's |
| `make own-checks-1v4v1`, `reset-domains`, `reset-domains-bad` | 1.4.1's own checks at each grade's period where the period enters, the reset-domain check against the specification's tables and its planted fault |
| `make own-checks`, `make own-checks-bad` | Scan shift with the bypass step, four-state reset, clock tree, routed rules, rule script, timing models and clock gates, and each failing on a planted fault (the gate check's faults are RTL patches in tests/probes/bad/) |
| `make path-classes PATHS_STAGE=14_eco PATHS_SPEF=FILE`, `make iteration-probe` | Worst path of each class, and the schedule model against the RTL in every format |
| `make pins-compare`, `views-diff`, `pins-freeze` | Pins and timing models against an earlier release's views, and pins frozen from its DEF |
| `make timing-notes`, `gate-probe`, `sram-probe`, `merge-probe`, `merge-force`, `survivor-probe`, `mutant-proof-NAME` | Timing notes (SRAM early dout change, latest clk_dec path by stage) and probes, outside the checks |
| `make layout-picture`, `make pin-table abstract-picture` | doc/layout.png, doc/pins.rst and doc/abstract_corner.png |
| `python3 model/memtest_model.py --check` | Memory-test model and the bench's generated case table |

Release 1.3.1 builds from commit 9bf5b36 in a worktree with a build folder
of its own, where `make signoff` builds and signs off 1.3 and then 1.3.1,
and `make eco-handoff` writes 1.3.1's views (*SCPPM decoder block: release
history*, section Building an earlier release).

## Known limitations

- clk_dec skew is 0.550 ns at ss against the 0.6 ns limit, from a spread
  among the leaves that three tree-stage changes did not move (run 28). The
  ECO of 1.4.1 holds 1.4's tree (design review P3).
- The timing models hold no exceptions, so the chip top bounds the
  crossings and dec_rst_n itself, and 23 ports have no functional arc
  (*SCPPM decoder block: integration notes*, section Timing models).
- Reset-domain crossings remain where a read value or an interrupt bit
  meets dec_rst_n's assertion (HRDATA, IRQ_STATUS and irq against the
  status copy, DEC_RESET) and where HRESETn meets a write of START
  (``mask_hold``). Each outcome is stated (*SCPPM decoder block:
  specification*, section Reset domains), and step 4 of the register
  sequence takes a test's result from two equal reads.
- Mutants 25, 29, 31, 94, 98 and 109 survive, and no input of the ports
  reaches any of them (run 32, by analysis and the survivor probe). Mutant
  2's proof needs 21 to 24 s of sign-off's 24 s limit, so under load 2
  survives in place of 31 with the score unchanged (runs 29 and 34).
- The memory test leaves out the byte masks (tied high), the slot banks'
  unused port 1 and the decoder's paths into the test multiplexers. No check
  sees the port gates' wordline rule (design review R35), which rests on
  the design review's SPICE of one macro column, not kept in the project.
- SRAM paths, SRAM power and the IR drop rest on the SRAMs' typical-only
  view and are estimates, and no power is given with a memory test running.
  The early dout change after a rising edge is timed only by `make
  timing-notes`, and the half-period SRAM read is the 93.75 MHz grade's
  floor (+1.159 ns at ss, run 28). The locked SRAM allowance is 60 mW of
  the power at 93.75 MHz and 50 mW at 78.125 MHz.
- The extrinsic and decision trees use max rather than max* (at most
  0.033 dB lost, run 12). The design holds 51,009 synthesized cells against
  a first estimate of 36,000 (*SCPPM decoder block: specification*,
  section Unit structure).
- The bench's twelve runs take 88 s in sign-off at 10.666 ns and 103 s at
  12.8 ns against 40 s (run 35). About 44% of the time is the SRAM models'
  output delays, kept as the macros' timing (run 31). The bench model's build
  went from 33 min to about 1.5 min (run 31), and CI takes 11.5 min
  (run 35).
- The block is one level, so flat timing across a hierarchy is not judged.

## Documents

doc/ holds the specification (specification.rst), ports and registers
(interface.rst), integration notes with the hand-off views (integration.rst),
the pin table (pins.rst), the design review (design_review.rst) and the
release history (history.rst). runs/runs.rst is the table of runs, with each
run's record beside it. signoff/ holds the sign-off configurations, the
locked limits and the open misses (pending), eco/ the RTL and bench patches
of release 1.4.1, and tools/README.rst lists the tools of the flow.
