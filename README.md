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

## Release 1.0

Release 1.0 is commit 9f09d28 (tag v1.0). The release run rebuilt it from a
fresh clone with `make signoff` (run record *Run 13: release 1.0*), and
later commits keep it buildable.
The block is **not signed off**: the release run ended SIGNOFF OPEN, with
every check passed but the mutant bar, which stays in signoff/pending (25 of
30 mutants caught against 26; the five survivors and their causes are under
Known limitations). The project's own checks all pass on the same layout.
Figures below are from the release run, on commit 9f09d28, unless the row
says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Iteration cycles, PPM-16, rate 1/2, 16 lanes | at most 12,500 | 12,480 | release, bench |
| Setup, clk_dec 12.8 ns and HCLK 20 ns, 5% OCV | slack at least 0 | +1.12 ns (func, ss_100C_1v60) | release, slack |
| Hold, both modes, every corner | slack at least 0 | +0.137 ns (ff_n40C_1v95) | release, slack |
| clk_dec skew, ss / tt / ff | at most 0.6 ns | 0.269 / 0.135 / 0.092 ns | release layout, make clock-tree |
| clk_dec insertion delay, ss / tt / ff | at most 3.5 ns | 3.160 / 1.760 / 1.184 ns | release layout, make clock-tree |
| Outline (locked) | 2,495.26 x 1,782.33 um, 1.4:1 | as locked | release, goals |
| Starting utilization of the placeable area | 48% | 48.1% | make ci, floorplan check |
| Static IR drop per rail, 5 mW per SRAM | at most 2% | 0.98% | release, ir |
| Clock-trunk wire outside met3 and met4 | 0 | 0 (235 trunk nets) | release layout, make check-rules |
| Block wiring on reserved met4 tracks | 0 | 0 | release layout, make check-rules |
| Padding violations | 0 | 0 | release layout, make check-rules |
| Router and DRC markers | 0 | 0 and 0 | release, routing and drc |
| LVS | clean | clean | release, lvs |
| Slew, capacitance, fanout | Liberty and SDC limits | no misses | release, electrical |
| Channel use at the band, between extrinsic banks | under 100% | 69%, 65%, 62% | run 08, make channels |
| Mutants caught | 26 of 30, 14 of 20 | 25 of 30, 17 of 20 | release, mutants |
| Coverage, lines and branches | 90% | 99.5% and 99.2% | release, coverage |
| Placed cells (taps and fill aside) | 72,000 at most, 36,000 first estimate | 58,147 | release, placement |
| Timing models against the flat routed netlist | not optimistic by more than 0.02 ns | within 0.005 ns or pessimistic, every corner | release, make views-check |
| Power, workload at tt_025C_1v80 | (no limit) | 138 mW | release, power |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN; open: mutants | release |

Closed: function, coverage, timing in both modes at every corner, electrical
rules, DRC, LVS, antenna, IR drop, the outline goals, clock skew and
insertion delay, and the three manufacturability rules. Open: the mutant
bar, after three attempts (run record *Run 11: mutants, three attempts on
the survivors*) and a fourth by proof (run 14).

The block is one level, so flat timing across a hierarchy has nothing to
judge. Figures on SRAM paths and the IR drop rest on the SRAMs'
typical-only view and are estimates.

## Hand-off views

`make handoff` builds them into build/flow/handoff/ from a clean checkout,
and `make signoff` builds them, runs the whole sign-off and then the
project's own checks. They are described for the chip top in *SCPPM
decoder block: integration notes*.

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

- Not signed off on the mutant bar: 25 of 30 caught against 26. Two
  survivors are resets that every start sets again (loader word_index,
  interleaver step window), one a PPM-8 prior mask over entries that are
  always zero, one a max* correction for metric differences that the span
  never reaches, and one the inner clock gate's enable, which changes power
  alone and which the bench cannot see from the ports. A fourth attempt
  gave the proofs more time (the sign-off's patience = 10, and own proofs of
  40 minutes a mutant with `make mutant-proof-NAME`), and none was decided
  (run record *Run 14: mutants, a fourth attempt by proof; gate probe;
  release bars*). At the release bars (`signoff run --release`, run 14) the
  mutant bar fails and every other check passes.
- The loader's clock gate never closes, since its enable holds load_enable,
  which is high whenever no codeword decodes (`make gate-probe`, run 14: 0
  closed cycles in three bench runs; the inner and outer gates close in 68%
  and 33% of the workload's cycles). The RTL does what the specification's
  clock-gate table says; the gate saves no power. Left for the next RTL
  change.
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
coverage, mutants), the flow through placement, the equivalence proof of the
placed netlist, early sign-off of the placed DEF and the floorplan check.
`make signoff` rebuilds every stage from a clean checkout to GDS and the
hand-off views, and runs the whole sign-off and the project's own checks
(scan shift, four-state reset, clock tree, routed rules, rule script and
timing models). `make own-checks-bad` shows each own check failing on a
planted fault. Two probes stand outside the checks: `make gate-probe`
counts the cycles in which each clock gate is closed, and `make
mutant-proof-NAME` asks the equivalence tool whether a mutant in
tests/mutants/ changes an output (run 14).
