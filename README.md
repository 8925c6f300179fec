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

## Releases

| Release | Commit | Change | Sign-off |
|---|---|---|---|
| 1.1 | e5b0e7a (tag v1.1) | Functional ECO on the routed 1.0 database: the loader's clock gate closes | SIGNOFF PASS, configuration scppm_decoder_1v1, also at the release bars (run 16) |
| 1.0 | 9f09d28 (tag v1.0) | First hand-off | SIGNOFF OPEN, mutant bar (run 13) |

## Release 1.1

Release 1.0's loader clock gate never closed, because its enable held
load_enable, which is high whenever no codeword decodes (run 14). Release
1.1 gives the gate the enable `loader_active | s_valid | ~rst_n`, so the
loader's 730 flops are clocked only while they have work, in a cycle with
s_valid high, and in reset (*SCPPM decoder block: specification*, section
The loader's clock). The change is a patch, eco/loader_clock_gate.patch,
which make applies to a copy of rtl/. rtl/ and constraints/ stay 1.0's.

It was made as a placement ECO on the routed 1.0 database, since the layout
has no spare cells. 21 gates of the new enable were copied in from a
synthesis of the patched copy, 10 gates of the old enable removed, 16
repair buffers and one antenna diode added, and 315 nets routed again. No
1.0 cell moved or changed size (stages 14_eco_place and 15_eco_route, run
record *Run 15: release 1.1, the loader clock-gate ECO*). The loader's gate
is closed in 21.9% of the workload's cycles, and the workload's power falls
from 138.35 to 137.57 mW.

Release 1.1 is **signed off**. Its configuration,
signoff/scppm_decoder_1v1.toml, passed every check in the release run (run
record *Run 16: release 1.1*), and the project's own checks pass on the
ECO database. Release 1.0 still rebuilds unchanged and stays open on its
mutant bar.

## Targets

Release 1.0's figures are from its release run (run 13, commit 9f09d28),
and release 1.1's from its release run (run 16, commit e5b0e7a),
unless the row says otherwise.

| Target | Limit | 1.0 | 1.1 | Check |
|---|---|---|---|---|
| Iteration cycles, PPM-16, rate 1/2, 16 lanes | at most 12,500 | 12,480 | 12,480 | bench |
| Setup, clk_dec 12.8 ns and HCLK 20 ns, 5% OCV | slack at least 0 | +1.12 ns | +1.12 ns | slack (func, ss_100C_1v60) |
| Hold, both modes, every corner | slack at least 0 | +0.137 ns | +0.138 ns | slack (ff_n40C_1v95) |
| clk_dec skew, ss / tt / ff | at most 0.6 ns | 0.269 / 0.135 / 0.092 ns | 0.267 / 0.134 / 0.092 ns | make clock-tree |
| clk_dec insertion delay, ss / tt / ff | at most 3.5 ns | 3.160 / 1.760 / 1.184 ns | 3.173 / 1.767 / 1.188 ns | make clock-tree |
| Outline (locked) | 2,495.26 x 1,782.33 um, 1.4:1 | as locked | as locked | goals |
| Starting utilization of the placeable area | 48% | 48.1% | 1.0's floorplan | make ci, floorplan check |
| Static IR drop per rail, 5 mW per SRAM | at most 2% | 0.98% | 0.97% | ir |
| Clock-trunk wire outside met3 and met4 | 0 | 0 (235 trunk nets) | 0 (235 trunk nets) | make check-rules |
| Block wiring on reserved met4 tracks | 0 | 0 | 0 | make check-rules |
| Padding violations | 0 | 0 | 0 | make check-rules |
| Router and DRC markers | 0 | 0 and 0 | 0 and 0 | routing, drc |
| LVS | clean | clean | clean | lvs |
| Slew, capacitance, fanout | Liberty and SDC limits | no misses | no misses | electrical |
| 1.0 cells moved, resized or removed | none but the old enable's gates | | 0, 0 and 10 | frozen |
| Channel use at the band, between extrinsic banks | under 100% | 69%, 65%, 62% (run 08) | not measured | make channels |
| Mutants caught | 26 of 30, 14 of 20 | 25 of 30, 17 of 20 | 26 of 30, 17 of 20 | mutants |
| Coverage, lines and branches | 90% | 99.5% and 99.2% | 99.5% and 99.2% | coverage |
| Placed cells (taps and fill aside) | 72,000 at most, 36,000 first estimate | 58,147 | 58,175 | placement |
| Timing models against the flat routed netlist | not optimistic by more than 0.02 ns | within 0.005 ns or pessimistic | within 0.005 ns or pessimistic | make views-check |
| Loader gate closed, workload | above 0 | 0 | 21.9% of cycles | make eco-gate-check |
| Power, workload at tt_025C_1v80 | 1.1 below 1.0 | 138.35 mW | 137.57 mW | power, goals |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN; open: mutants | SIGNOFF PASS | |

Closed in 1.1: function, coverage, timing in both modes at every corner,
electrical rules, DRC, LVS, antenna, IR drop, the outline goals, the layout
kept from 1.0, the power target, the mutant bar, clock skew and insertion
delay, and the three manufacturability rules. Release 1.0 stays open on the
mutant bar after four attempts (runs 11 and 14). Release 1.1 meets that bar
only because the sign-off sets 1.0's survivor 2 aside by rule and redraws
it. Its other survivors are 1.0's (Known limitations).

The block is one level, so flat timing across a hierarchy has nothing to
judge. Figures on SRAM paths and the IR drop rest on the SRAMs'
typical-only view and are estimates.

## Hand-off views

`make eco-handoff` builds release 1.1's views into build/flow/handoff_1v1/
from the ECO database, and `make handoff` release 1.0's into
build/flow/handoff/. `make signoff` builds both, runs both sign-off
configurations and then the project's own checks on both databases. The
views are described for the chip top in *SCPPM decoder block: integration
notes*.

| View | File | Make target |
|---|---|---|
| GDS, SRAM layouts merged | scppm_decoder.gds | `make gds` |
| LEF abstract, reserved met4 tracks and met5 open | scppm_decoder.lef | `make handoff` |
| Liberty timing model a corner | scppm_decoder_{ss_100C_1v60,tt_025C_1v80,ff_n40C_1v95}.lib | `make handoff` |
| Scan-inserted routed netlist | scppm_decoder.v | `make handoff` |
| SPEF a corner | scppm_decoder_{corner}.spef | `make handoff` |
| SDC of each mode | scppm_decoder_func.sdc, scppm_decoder_shift.sdc | `make handoff` |
| Rule script for the chip top | rules.tcl | `make handoff` |
| Pin table and abstract picture | doc/pins.rst, doc/abstract_corner.png | `make pin-table abstract-picture` |

## Known limitations

- Release 1.0 is not signed off on the mutant bar: 25 of 30 caught against
  26. Two survivors are resets that every start sets again (loader
  word_index, interleaver step window), one a PPM-8 prior mask over entries
  that are always zero, one a max* correction for metric differences that
  the span never reaches, and one the inner clock gate's enable, which
  changes power alone and which the bench cannot see from the ports. A
  fourth attempt gave the proofs more time, and none was decided (run
  record *Run 14: mutants, a fourth attempt by proof; gate probe; release
  bars*).
- Release 1.1 passes the mutant bar at 26 of 30 because the sign-off sets
  mutant 2 (word_index's reset) aside by its rule, without proof, and
  redraws it. The bench catches nothing more than in 1.0. The control
  draw's survivors sit in the interleaver's merge tables: two in table 1
  that no input reaches, and one in table 2 that every rate-1/3 outer half
  reaches without changing an output on the bench's codewords (run 15).
- The loader's gate still runs in 78% of the workload's cycles in 1.1. The
  symbol streams need it through every inner half, the edge metrics
  through the outer halves, and the next codeword loads during the output
  iteration. The saving, 0.78 mW, is smaller than the spread between
  layouts of the same RTL (138.3 to 140.4 mW over runs 05 to 13).
- The bench's twelve runs take 35.4 s alone and 41 to 43 s with the rest of
  the sign-off beside them, against the 40 s that they should stay under.
- The extrinsic and decision trees use max rather than max*. The model
  measured a loss of at most 0.033 dB (PPM-4, rate 1/3) and none at PPM-16,
  rate 1/2 (run record *Run 12: decoding loss of the max trees*).
- The timing models hold no exceptions: the chip top must bound the
  crossings and dec_rst_n itself (*SCPPM decoder block: integration
  notes*, section Timing models). They are pessimistic by 0.215 ns on scan_out at ss, where a
  crossing meets a port.
- The SRAMs have a typical view only, so SRAM paths at every corner and the
  IR drop are estimates. The IR analysis takes 5 mW an SRAM, against 83.5 mW
  for the ten in the workload's power figure.
- The design is 46,086 synthesized cells and 58,147 placed, against a first
  estimate of 36,000, mostly in the interleaver's read-merge-write tables
  and the pipeline registers (*SCPPM decoder block: specification*, section
  Unit structure).

## Documents

- `doc/specification.rst`: the specification, with the decoding algorithm,
  memories, schedule, clocking and floorplan
- `doc/interface.rst`: ports and registers
- `doc/integration.rst`: notes for the chip top
- `doc/pins.rst`: the abstract's pins, generated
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
coverage, mutants), the same sign-off of release 1.1's patched copy (lock,
design, bench), the flow through placement, the equivalence proof of the
placed netlist, early sign-off of the placed DEF and the floorplan check.
`make signoff` rebuilds every stage from a clean checkout to GDS and the
hand-off views, then release 1.1's ECO stages and views, and runs both
sign-off configurations and the project's own checks on both databases
(scan shift, four-state reset, clock tree, routed rules, rule script and
timing models, and for 1.1 the loader-gate check, `make eco-gate-check`).
`make eco-rtl`, `eco-synth`, `eco-place`, `eco-route` and `eco-handoff` run
the ECO's steps alone. `make own-checks-bad` and `make own-checks-bad-1v1` show each own
check failing on a planted fault, with the 1.0 and the 1.1 settings. Three probes stand outside the checks: `make gate-probe`
counts the cycles in which each clock gate is closed, `make merge-probe`
counts the merge tables' events, and `make mutant-proof-NAME` asks the
equivalence tool whether a mutant in tests/mutants/ changes an output (run
14).
