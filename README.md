# SCPPM decoder block

`scppm_decoder` is the SCPPM decoder block of a deep-space optical receiver
chip, which carries four copies. It decodes CCSDS serially concatenated PPM
codewords (15,120 coded bits, PPM-4, -8 and -16, outer rates 1/3, 1/2 and
2/3) by iterating an accumulate-PPM BCJR and a four-state convolutional BCJR
through the standard's quadratic permutation interleaver, and stops early
on the CRC-32. The block is hardened flat on sky130 (sky130_fd_sc_hd) with
ten SRAM macros and 52,860 synthesized cells (run 44), under the product's
manufacturability rules: clock trunks on met3 and met4 alone at double
spacing, one site of padding on each side of every combinational cell with
five or more signal pins, and one met4 track in four left free for the
chip's routing.

![Routed block](doc/layout.png)

## Grades and releases

| Grade | clk_dec | Release | Sign-off configuration | Sign-off |
|---|---|---|---|---|
| 93.75 MHz | 10.666 ns | 1.7 | signoff/scppm_decoder_94mhz.toml | SIGNOFF PASS, 29 passed (run 44) |
| 78.125 MHz, the requirements' grade | 12.8 ns | 1.7 | signoff/scppm_decoder.toml | SIGNOFF OPEN on the power goal alone, 28 passed (run 44) |

Release 1.7 is one routed database, netlist and GDS for both grades, laid
out from the RTL at 10.666 ns on 1.5's floorplan and pins. A codeword whose
CRC first passes in iteration i is decoded a second time up to iteration i
where 2i is within ITER_MAX. Where 2i is above ITER_MAX, at rates 1/3 and
1/2 the decisions of iteration i are read back from a decision store in free
memory words and spare extrinsic bits, and at rate 2/3, which has no room
for the store, iteration i+1 is still the output iteration (Known
limitations). No codeword takes more than ITER_MAX iterations, so the
ITER_MAX table is N = (208,333 - C) / I (16 at PPM-16, rate 1/2 on 16
lanes) (*SCPPM decoder block: specification*, sections Iterations and
output, Decision store and ITER_MAX). Each grade has its own functional
constraints and timing models, and the chip takes the files of its grade
(*SCPPM decoder block: integration notes*, section Release 1.7). Earlier
releases are in *SCPPM decoder block: release history*.

## Targets and results

Figures come from the release run of 1.7 (run 44, a fresh clone of
5849427) unless a run is named.

| Target | Limit | 93.75 MHz | 78.125 MHz | Check |
|---|---|---|---|---|
| Iteration cycles, PPM-16, rate 1/2, 16 lanes | at most 12,500 | 12,480 | 12,480 | bench |
| Decisions sent after a CRC pass | those of the passing iteration, without m_error | every case at rates 1/3 and 1/2, late_fail_max9 and late_fail_max16 included; at rate 2/3 a first pass later than half of ITER_MAX whose next iteration fails leaves with m_error (late_fail_r23, open) | the same | bench |
| A codeword within 208,333 cycles at the ITER_MAX table | at most 208,333 cycles less its load | 199,684 for 16 iterations (never_pass), 132,798 for a first pass in 10 read back (late_fail_max16), 206,404 of 207,073 at PPM-8 rate 1/2 (never_pass_ppm8) | the same cycles | bench |
| s_ready low for a memory test from an idle block | at most 30,725 cycles | 30,725 | 30,725 | bench, goals |
| Setup, 5% OCV, HCLK 20 ns | slack at least 0 | +0.667 ns | +2.348 ns | slack (func, ss_100C_1v60) |
| Hold, both modes, every corner | slack at least 0 | +0.089 ns | +0.089 ns | slack (ff_n40C_1v95) |
| Power, workload at tt_025C_1v80 | 150 mW at 93.75 MHz, 121.5 mW at 78.125 MHz | 145.76 mW | 121.74 mW, open (signoff/pending) | power, goals |
| Static IR drop per rail | at most 2% | 0.997% at 6 mW a SRAM | 0.833% at 5 mW a SRAM | ir |
| clk_dec skew over registers and SRAM pins, ss / tt / ff | at most 0.6 ns | 0.466 / 0.262 / 0.179 ns | the same tree | make clock-tree |
| clk_dec insertion delay, ss / tt / ff | at most 3.5 ns | 3.158 / 1.737 / 1.157 ns | the same tree | make clock-tree |
| Starting utilization | 48% | 52.14% (CI on 5849427): the outline locked at RTL freeze for 48% took release 1.3's memory test and 1.7's decision store, so the floorplan is held to 52.1% ± 0.5% | the same database | make check-floorplan |
| Outline, pins and pin order | 2,495.26 x 1,782.33 um (1.4:1), 1.5's pins | as locked, pins equal to 1.6's, which are 1.5's | the same database | goals, make pins-compare |
| Reset-domain crossings | as the specification lists them | 221 at 50 flops, as listed | the same netlist | make reset-domains |
| Trunk wire off met3 and met4, wiring on reserved met4 tracks, padding violations | 0, 0, 0 | 0, 0, 0 | the same database | make check-rules |
| Router and DRC markers, LVS | 0 and 0, clean | 0 and 0, clean | 0 and 0, clean | routing, drc, lvs |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 | mutants |
| Coverage, lines and branches | 90% | 99.39% and 99.03% | 99.39% and 99.03% | coverage |
| Cells | at most 72,000 | 52,860 synthesized | the same | size |
| Bench runs, sum | 40 s | 207 s | 219 s | bench |
| Sign-off and own checks | SIGNOFF PASS, every own check passing | SIGNOFF PASS with 29 passed, record 18 of 18 (lock not applicable in the release clone, passed in the working runs); own checks 9 of 9 and HCLK's tree; pins equal to 1.6's | SIGNOFF OPEN with 28 passed, open on the power goal alone (signoff/pending), record 18 of 18; four-state reset and gate check at 12.8 ns | signoff, make own-checks-release |

## Build and sign-off

The sign-off command `signoff` is required. The synthesis, layout,
simulation and equivalence tools, their versions and the step that each runs
are listed in [tools/README.rst](tools/README.rst). The open tools and the
sky130 PDK are taken from the machine (`$PDK_ROOT`, `$FLOW_HOME`).

The test command is `make ci`, which CI runs through `.ci/run`: sign-off of
the sources at 93.75 MHz (lock, design, bench, coverage, mutants) and the
lock of the 78.125 MHz configuration, the flow through placement, the
equivalence proof of the placed netlist, early sign-off of the placed DEF
and the floorplan check, with the sources' sign-off running beside the
flow. A failing check fails the run unless signoff/pending lists it.

| Command | Result |
|---|---|
| `make signoff PINS_REFERENCE_LEF=FILE` | Release 1.7 from a clean build folder to GDS and the views of both grades, the sign-off at each grade one after another, the own checks, and the pins against the reference abstract (1.6's, built at 06cca16 with `make handoff`) |
| `make handoff handoff-78mhz` | Hand-off views of both grades in build/flow/handoff/ |
| `make own-checks-release`, `reset-domains`, `reset-domains-bad` | The own checks at each grade's period where the period enters, the reset-domain check against the specification's tables and its planted fault |
| `make own-checks`, `make own-checks-bad` | Scan shift with the bypass step, four-state reset, clock tree, routed rules, rule script, timing models and clock gates, and each failing on a planted fault (the gate check's faults are RTL patches in tests/probes/bad/) |
| `make path-classes PATHS_STAGE=14_eco PATHS_SPEF=FILE`, `make iteration-probe` | Worst path of each class, and the schedule model against the RTL in every format |
| `make pins-compare`, `views-diff`, `pins-freeze` | Pins and timing models against an earlier release's views, and pins frozen from its DEF |
| `make timing-notes`, `gate-probe`, `sram-probe`, `merge-probe`, `merge-force`, `survivor-probe`, `mutant-proof-NAME` | Timing notes (SRAM early dout change, latest clk_dec path by stage) and probes, outside the checks |
| `make layout-picture`, `make pin-table abstract-picture` | doc/layout.png, doc/pins.rst and doc/abstract_corner.png |
| `python3 model/scppm_model.py check CASE`, `model/iteration_cost.py`, `model/weight_floor.py` | A case against the reference model, the codewords that the ITER_MAX table costs, and the smallest slot weight |
| `python3 model/memtest_model.py --check` | Memory-test model and the bench's generated case table |
| `python3 model/decision_store.py` | The decision store's slots, sizes and slot words, and a read-back of random decisions, each failing on its four bad inputs |

Release 1.4.1's ECO stages and scripts (flow/release.mk, flow/logic_eco.tcl,
scripts/logic_eco.py, scripts/spef_without.py, scripts/frozen_except.py) and
its patches in eco/ stay in the tree outside the build and CI. They run at
commit c6c332a, where `make signoff` builds and signs off 1.4 and 1.4.1 and
`make eco-handoff` writes 1.4.1's views. Release 1.3.1 builds from 9bf5b36
(*SCPPM decoder block: release history*, section Building an earlier
release).

## Known limitations

- At rate 2/3 a first pass in iteration i later than half of ITER_MAX still
  sends iteration i+1, which can fail its CRC where i passed: late_fail_r23
  (PPM-16, ITER_MAX 5) passes in iteration 3 and leaves after iteration 4
  with m_error and two wrong bits, counted in FAILURES and LATE_FAILURES
  (design review Q7 and D12, open). The memories leave 8,176 bits free
  against rate 2/3's 10,080 decisions, and the 60 register words that the
  rest needs did not fit the locked outline (run 42). Rates 1/3 and 1/2 are
  read back from the decision store.
- The 78.125 MHz workload draws 121.74 mW against its goal of 121.5 mW
  (release 1.6: 121.07 mW), so that grade's sign-off is open on this goal
  alone (signoff/pending). The store's registers outside its own gate, the
  larger clock tree and the new layout's repair buffers add about 0.7 mW;
  gating two more groups of registers saved 0.55 mW but broke the clock
  tree's skew or insertion limit (run 43).
- No bench case reaches a second decode that fails, which needs a fault,
  because the SRAM models start every fault at time zero and both decodes
  see it alike (review S4).
- CONFIG's reset ITER_MAX 16 lies above every row of the 8-lane table, so
  an 8-lane build must have CONFIG written before its first codeword.
- The timing models hold no exceptions, so the chip top bounds the
  crossings and dec_rst_n itself, and 23 ports have no functional arc
  (*SCPPM decoder block: integration notes*, section Timing models).
- Reset-domain crossings remain where a read value or an interrupt bit
  meets dec_rst_n's assertion (HRDATA, IRQ_STATUS and irq against the
  status copy, DEC_RESET) and where HRESETn meets a write of START
  (``mask_hold``). Each outcome is stated (*SCPPM decoder block:
  specification*, section Reset domains), and step 4 of the register
  sequence takes a test's result from two equal reads.
- Mutants 2, 30, 95 and 99 survive at 93.75 MHz (run 44). 30, 95 and 99
  are the mutations that run 32 numbered 29, 94 and 98, which no input of
  the ports reaches (by analysis and the survivor probe), and 2, whose
  proof needs 21 to 24 s of sign-off's 24 s limit, survives when the proof
  is stopped (run 29).
- The memory test leaves out the byte masks (tied high), the slot banks'
  unused port 1 and the decoder's paths into the test multiplexers. No check
  sees the port gates' wordline rule (design review R35), which rests on
  the design review's SPICE of one macro column, not kept in the project.
- SRAM paths, SRAM power and the IR drop rest on the SRAMs' typical-only
  view and are estimates, and no power is given with a memory test running.
  The early dout change after a rising edge is timed only by `make
  timing-notes`. The locked SRAM allowance is 60 mW of the power at
  93.75 MHz and 50 mW at 78.125 MHz.
- The extrinsic and decision trees use max rather than max* (at most
  0.033 dB lost, run 12). The design holds 52,860 synthesized cells against
  a first estimate of 36,000 (*SCPPM decoder block: specification*,
  section Unit structure).
- The bench's twelve runs take 207 s in sign-off at 10.666 ns and 219 s
  at 12.8 ns against 40 s (run 44). The second decode lengthens every early
  passing case, the never_pass line decodes six long codewords, the
  readback line decodes 18 cases again, and about 44% of the time is the
  SRAM models' output delays, kept as the macros' timing (run 31).
- The block is one level, so flat timing across a hierarchy is not judged.

## Documents

doc/ holds the specification (specification.rst), ports and registers
(interface.rst), integration notes with the hand-off views (integration.rst),
the pin table (pins.rst), the design review (design_review.rst) and the
release history (history.rst). runs/runs.rst is the table of runs, with each
run's record beside it. signoff/ holds the sign-off configurations, the
locked limits and the open misses (pending), eco/ the RTL and bench patches
of release 1.4.1 (run at c6c332a), and tools/README.rst lists the tools of
the flow.
