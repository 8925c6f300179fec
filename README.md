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
| 1.2.1 | 1939d9c (build inputs; tag v1.2.1 on the commit that carries these notes) | Metal-only ECO on the routed 1.2 database: the reset bypass's consensus term tied low, two clock trunk nets routed again on met3 and met4; no cell added, moved or removed | SIGNOFF OPEN: power goal alone (run 21) |
| 1.2 | 24a088e (build inputs; tag v1.2 on 398788f) | New implementation, same pins, outline and budgets: SRAM ports, merge tables and the interleaver's inner side clock-gated | SIGNOFF OPEN: power goal and crossings (run 19) |
| 1.1 | e5b0e7a (tag v1.1) | Functional ECO on the routed 1.0 database: the loader's clock gate closes | SIGNOFF PASS, configuration scppm_decoder_1v1, also at the release bars (run 16) |
| 1.0 | 9f09d28 (tag v1.0) | First hand-off | SIGNOFF OPEN, mutant bar (run 13) |

At HEAD, `make signoff` builds release 1.2, signs it off, and then builds
release 1.2.1 on its routed database and signs that off too, with the own
checks on both databases. The earlier releases build from their commits
(tags do not travel with every clone), each in a worktree with a build
folder of its own:

    git worktree add ../scppm-1v1 e5b0e7a  # 1.1; 1.0 is 9f09d28
    cd ../scppm-1v1 && mkdir -p /var/cache/scppm-1v1 && ln -s /var/cache/scppm-1v1 build
    make signoff                           # 1.0 and its sign-off; at e5b0e7a also the ECO and 1.1's

At e5b0e7a, `make eco-handoff` alone builds 1.1's views into
build/flow/handoff_1v1/. The ECO stages of 1.1 are not in HEAD: they apply
a patch to 1.0's RTL, which rtl/ now carries. At HEAD, `make eco-handoff`
builds 1.2.1's views into build/flow/handoff_1v2v1/ and `make handoff`
1.2's into build/flow/handoff/.

## Release 1.2.1

Release 1.2 was open on two faults that a chip top would not take. Synthesis
had merged the decoder reset synchronizer's test bypass (`rst_n = test_mode
? dec_rst_n : stage2`) into one a222oi with the consensus term `dec_rst_n &
stage2`, so dec_rst_n reached 1,435 endpoints past the synchronizer in
functional mode, and 1.2's timing models timed it as a synchronous input of
both clocks. And 6 shapes of met2 lay outside their cells on two clock trunk
nets, against the rule that keeps trunks on met3 and met4.

1.2.1 fixes both in metal alone on the routed 1.2 database, which `make`
rebuilds unchanged (run 20):

- The term's two inputs are tied low to an unused low output of a tie cell
  15 um away, so the gate is left as exactly the bypass. The RTL patch
  eco/reset_bypass.patch makes the bypass a kit mux2_2 under dont_touch in
  the synchronizer's wrapper; make applies it to a copy under build/, and
  rtl/ stays 1.2's (*SCPPM decoder block: specification*, section Test
  bypass).
- The two trunk nets are routed again on met3 and met4 from their pins.
- Five nets are routed again, in a session in which every other net's
  wiring is held, and spliced back. No cell is added, moved, removed or
  resized, so the fill and clock tree are 1.2's.

The first method, a bypass rebuilt from the nearest spare group's
mux, was built and left out: the group is 150 um from the synchronizer,
and the weak buffer there drove the 210 um wire at 0.80 to 1.02 ns of slew,
over the 0.75 ns limit, in every build (run 20). All 22 spare groups remain.
dec_rst_n's timing arc is again a recovery check on clk_dec alone (-0.753 ns
at ss), as in 1.1; it is the one arc of the models that moves.

The release run from a fresh clone of 1939d9c (run 21) rebuilt 1.2's
database byte for byte, and 1.2.1's sign-off ends SIGNOFF OPEN on 1.2's
power goal alone (118.99 mW against 115), with crossings, the frozen items
(no cell added, removed or moved) and every own check passing.

## Release 1.2

Release 1.1 drew 137.57 mW on the workload, and run 17 found why: the SRAM
view charges every edge of a port's clock whatever its chip select, and all
16 used port clocks ran in every cycle, while the ports are selected in 8.8
to 89.7% of the cycles. Release 1.2 changes only the clocking of the RTL
(*SCPPM decoder block: specification*, section Clock gates):

- each SRAM port is clocked by a gate that passes the edge that takes an
  access and the edge after it, and every edge during reset (20 gates),
  placed beside the macro's clock pin;
- each merge table of the interleaver is clocked by a gate that opens when
  one of its registers can change (5 gates);
- the interleaver's inner readers and writer run on the inner decoder's
  gated clock;
- the loader's enable of release 1.1 is part of rtl/.

The pins are frozen to release 1.1's (flow/pins.tcl), and so are the
outline, port budgets, macro places and orientations, power grid, reserved
met4 tracks and the 12 scan chains. `make pins-compare
PINS_REFERENCE_LEF=...` against 1.1's abstract, built from e5b0e7a, finds
the outline, every pin's shape, the order along each edge and the pin tables
equal (run 18). The placement carries 22 groups of spare cells for a
metal-only fix, 220 cells counted apart from the function's (*SCPPM decoder
block: integration notes*, section Spare cells).

The workload's power falls to 118.99 mW, which misses the goal of 115 mW
(signoff/pending). Two earlier attempts met more of it: 116.28 mW with the
port and table gates alone, and 113.84 mW with the inner side added, which
passed every check. But the independent review of the SRAM gates then
showed that a port whose clock stops after an access keeps its row's
wordline on, so that the other port's write into that row can fail at the
slow corner, a fault that neither the macro's Verilog nor its Liberty view
can show (*SCPPM decoder block: design review*, R35 to R37). Release 1.2
therefore gives each port the edge after every access, as 1.1's free clock
did, and each lone access costs two edges (run 18). Gates on the SRAM
wrappers' read-data registers were also built and left out, because the
clock tree could not balance them.

## Targets

Figures of 1.0 come from its release run (run 13, commit 9f09d28), of 1.1
from its release run (run 16, commit e5b0e7a), of 1.2 from its release run
(run 19, a fresh clone of 24a088e), and of 1.2.1 from its release run (run
21, a fresh clone of 1939d9c), unless the row says otherwise.

| Target | Limit | 1.0 | 1.1 | 1.2 | 1.2.1 | Check |
|---|---|---|---|---|---|---|
| Iteration cycles, PPM-16, rate 1/2, 16 lanes | at most 12,500 | 12,480 | 12,480 | 12,480 | 12,480 | bench |
| Setup, clk_dec 12.8 ns and HCLK 20 ns, 5% OCV | slack at least 0 | +1.12 ns | +1.12 ns | +1.443 ns | +1.443 ns | slack (func, ss_100C_1v60) |
| Hold, both modes, every corner | slack at least 0 | +0.137 ns | +0.138 ns | +0.121 ns | +0.121 ns | slack (ff_n40C_1v95) |
| clk_dec skew over registers and SRAM pins, ss / tt / ff | at most 0.6 ns | 0.269 / 0.135 / 0.092 ns (registers) | 0.267 / 0.134 / 0.092 ns (registers) | 0.466 / 0.252 / 0.180 ns | 0.466 / 0.252 / 0.180 ns | make clock-tree |
| clk_dec insertion delay, ss / tt / ff | at most 3.5 ns | 3.160 / 1.760 / 1.184 ns | 3.173 / 1.767 / 1.188 ns | 3.254 / 1.815 / 1.220 ns | 3.254 / 1.815 / 1.220 ns | make clock-tree |
| Outline (locked) | 2,495.26 x 1,782.33 um, 1.4:1 | as locked | as locked | as locked | as locked | goals |
| Pins, pin order | 1.1's, and 1.2's for 1.2.1 | | | equal to 1.1's | equal to 1.2's (frozen) | make pins-compare, frozen |
| Static IR drop per rail, 5 mW per SRAM | at most 2% | 0.98% | 0.97% | 0.83% | 0.83% | ir |
| Clock-trunk wire outside met3 and met4 | 0 | 0 (235 trunk nets) | 0 (235 trunk nets) | 6 met2 shapes (2.32 um), open | 0 (245 trunk nets) | make check-rules |
| Block wiring on reserved met4 tracks | 0 | 0 | 0 | 0 | 0 | make check-rules |
| Padding violations | 0 | 0 | 0 | 0 | 0 | make check-rules |
| Router and DRC markers | 0 | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 | routing, drc |
| LVS | clean | clean | clean | clean | clean | lvs |
| Slew, capacitance, fanout | Liberty and SDC limits | no misses | no misses | no misses | no misses | electrical |
| Mutants caught | 26 of 30, 14 of 20 | 25 of 30, 17 of 20 | 26 of 30, 17 of 20 | 26 of 30, 17 of 20 | 27 of 30, 17 of 20 | mutants |
| Coverage, lines and branches | 90% | 99.5% and 99.2% | 99.5% and 99.2% | 99.6% and 99.3% | 99.6% and 99.4% | coverage |
| Placed cells, taps and fill aside | 72,000 at most | 58,147 | 58,175 | 57,727, and 220 spare cells | 57,727, and 220 spare cells | placement |
| Timing models against the flat routed netlist | not optimistic by more than 0.02 ns | within 0.005 ns or pessimistic | within 0.005 ns or pessimistic | within 0.02 ns or pessimistic | within 0.02 ns or pessimistic | make views-check |
| Every clock gate closed in workload, ahb and framing | above 0 | loader gate 0 | 3 gates | 28 gates, each above 0 | 28 gates, each above 0; port, inner-side and table rules hold | make gate-check |
| Cells added, removed, moved against 1.2 | 0 (1.2.1) | | | | 0, 0, 0 (5 nets routed again) | frozen, goals |
| dec_rst_n reaches only its synchronizer in func | crossings | yes | yes | no, open | yes | crossings |
| Power, workload at tt_025C_1v80 | 1.2: at most 115 mW | 138.35 mW | 137.57 mW | 118.99 mW | 118.99 mW | power, goals |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN; open: mutants | SIGNOFF PASS | SIGNOFF OPEN: power goal and crossings (run 19) | SIGNOFF OPEN: power goal alone (run 21) | |

Closed in 1.2.1: everything that 1.2 closed, and sign-off's crossings and
the clock-trunk rule, with no cell added, moved or removed. Open: the power
goal of 1.2 (118.99 mW against 115), unchanged by a metal-only fix and
listed in signoff/pending for both configurations.

Closed in 1.2: function, coverage, the mutant bar, timing in both modes at
every corner, electrical rules, DRC, LVS, antenna, IR drop, the outline
goals, the pins and pin order of 1.1, clock skew and insertion delay, two
of the three manufacturability rules, and the iteration bound. Open, each
in signoff/pending with its figure and cause: the power goal (118.99 mW
against 115, after three attempts), sign-off's crossings item (a consensus
term that synthesis built into the reset synchronizer's test bypass passes
dec_rst_n on structurally), and the clock-trunk rule (6 shapes of met2 at
one inverter's pin and in one feed net; run 20 found the six on two
nets). The second attempt passed every check and the power
goal (113.84 mW, SIGNOFF PASS), but the design review showed its SRAM
clocks unsafe (Release 1.2, above).

The block is one level, so flat timing across a hierarchy has nothing to
judge. Figures on SRAM paths, SRAM power and the IR drop rest on the SRAMs'
typical-only view and are estimates; that view's clock-pin energy does not
depend on chip select. The power figure holds 50 mW that the locked limits
add for the ten SRAMs (5 mW each, the specification's IR-drop allowance),
which no change of the design can lower.

## Hand-off views

`make eco-handoff` builds release 1.2.1's views into
build/flow/handoff_1v2v1/, and `make handoff` release 1.2's into
build/flow/handoff/, with the same files. `make signoff` builds both, runs
each sign-off configuration and then the project's own checks on each
database. The views are described for the
chip top in *SCPPM decoder block: integration notes*.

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

- Release 1.2's timing models differ from 1.1's in 180 of 244 arcs by more
  than 0.05 ns at ss_100C_1v60, with one arc more, since placement, tree
  and routing are new (runs/18_views_diff_ss.txt, from `make views-diff
  VIEWS_REFERENCE_DIR=...`, run 18). The chip top must
  take the 1.2 models whole.
- The independent review of 1.2's SRAM port and merge-table gates reported
  after the first two power attempts had been signed off; its three errors
  are fixed in the RTL (the third attempt), and its other rows are covered
  or listed as uncovered in *SCPPM decoder block: design review* (R35 to
  R45, with R29 to R34 from the review of the inner side).
- Release 1.2.1 catches 27 of 30 mutants on the patched copy (17 of 20 in
  control logic); its survivors are 1.2's first three below, and the
  bypass, now a kit cell, draws no mutant (run 20).
- No bench run raises test_mode, so the reset bypass's test path is
  simulated nowhere (design review R51); the bench is held by the locked
  files.
- The mutant bar passes at 26 of 30 in 1.2. Three mutants of the new gates'
  enables are set aside by the sign-off's rule for clock-gate enables;
  they change power alone in the model, and two would also leave an SRAM
  row open after a read, which no model here shows. The survivors are the
  inner gate's tail (power alone), a max* correction for differences that
  the metric span never reaches, the step window's reset, and the reset
  synchronizer's bypass input, which acts only in test mode. In the control
  draw, 95 and 108 sit where no input reaches (merge table 1) and 98 is
  reached in every rate-1/3 outer half: with it forced, the bench still
  passes but the interleaver's own merge assertion fires (`make
  merge-force`, run 15's correction).
- The fault behind release 1.2's edge after each SRAM access (a row left
  open while its port is stopped) rests on the design review's SPICE of
  one column of the macro, which is not in the project. The gate check
  holds the rule that closes the row (each port clocked on the edge after
  every access and in reset, seen failing on the second attempt), but no
  check here can see a wordline.
- The SRAMs' early dout change after a rising edge is timed only as an
  estimate, from the kit model's arbitrary 1 ns, by `make timing-notes`
  (+0.939 ns at ff at worst, run 20); sign-off times dout from the falling
  edge.
- The SRAM part of the power figure rests on a typical-only view whose
  clock-pin energy does not depend on chip select, so the saving of the
  port gates is an estimate of the view, not of silicon.
- The bench's twelve runs take 46 to 48 s beside the rest of the sign-off,
  against the 40 s that they should stay under.
- The extrinsic and decision trees use max rather than max*. The model
  measured a loss of at most 0.033 dB (PPM-4, rate 1/3) and none at PPM-16,
  rate 1/2 (run record *Run 12: decoding loss of the max trees*).
- The timing models hold no exceptions: the chip top must bound the
  crossings and dec_rst_n itself (*SCPPM decoder block: integration
  notes*, section Timing models).
- scan_en's fall from shift to capture at the clock gates' test enables is
  not timed (design review R33).
- The design is 45,718 synthesized cells, against a first estimate of
  36,000, mostly in the interleaver's read-merge-write tables and the
  pipeline registers (*SCPPM decoder block: specification*, section Unit
  structure).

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
CI also runs lock, design and bench of the 1.2.1 configuration on the
patched copy. `make signoff` rebuilds every stage from a clean checkout to
GDS and the hand-off views of 1.2, runs its sign-off configuration and the
project's own checks on that database (scan shift, four-state reset, clock
tree, routed rules, rule script, timing models and the clock-gate check,
`make own-checks`), then builds 1.2.1 (`make spare-eco spare-route
eco-handoff`), runs signoff/scppm_decoder_1v2v1.toml and the own checks on
the ECO database (`make own-checks-1v2v1`). `make own-checks-bad` shows
each own check failing on a planted fault; the gate check's bad inputs are
release 1.1's RTL (commit e5b0e7a), release 1.2's second attempt (commit
8955a9c) and two RTL patches in tests/probes/bad/.

Comparisons with an earlier release, whose views are built from its tag:
`make pins-compare PINS_REFERENCE_LEF=FILE` (and `pins-compare-bad`), `make
views-diff VIEWS_REFERENCE_DIR=FOLDER`, and `make pins-freeze
PINS_FROZEN_DEF=FILE PINS_FROZEN_RELEASE=TEXT`, which writes flow/pins.tcl.
Probes stand outside the checks: `make gate-probe` counts each clock gate's
closed cycles, `make sram-probe` each SRAM port's selected cycles, `make
merge-probe` the merge tables' events, `make merge-force` the words that
change with merge table 2's takes forced off, and `make mutant-proof-NAME`
asks the equivalence tool whether a mutant in tests/mutants/ changes an
output (run 14). `make layout-picture` redraws doc/layout.png. `make eco-views-diff` lists
the timing-model arcs of 1.2.1 that move against 1.2's, and `make
timing-notes` measures the SRAMs' early dout change against the read-data
registers' hold and breaks the latest clk_dec insertion path down by
stage.
