# SCPPM decoder block

`scppm_decoder` decodes CCSDS serially concatenated PPM codewords (15,120
coded bits, PPM-4, -8 and -16, outer rates 1/3, 1/2 and 2/3) for a
deep-space optical receiver chip, which carries four copies. It iterates an
accumulate-PPM BCJR and a four-state convolutional BCJR through the
standard's quadratic permutation interleaver, stops early on the CRC-32, and
streams the decoded bits to the frame processor. It is hardened flat on
sky130 (sky130_fd_sc_hd), with ten SRAM macros, under the product's
manufacturability rules: release 1.4 at 93.75 MHz, and release 1.3.1 at
78.125 MHz.

![Routed block](doc/layout.png)

## Releases

| Release | Commit | Change | Sign-off |
|---|---|---|---|
| 1.4 | f5210ff (build inputs) | New implementation for the 93.75 MHz grade (clk_dec 10.666 ns) on 1.3.1's function, pins, outline, macro places, power grid and chains: the waiting START in rtl/, constraints and own checks at the new period, the clock tree's gate feeds and builder mended, clock trunks kept on met3 and met4 by a second route | SIGNOFF PASS, every own check passing, pins equal to 1.3.1's (release run 30) |
| 1.3.1 | dd047ab (build inputs) | Functional ECO on the routed 1.3 database: a START that the memory test's crossing cannot take waits in a new HCLK register and is served, also after either reset and during a running test; 73 gates and one scan flop added, 93 gates removed | SIGNOFF PASS, every own check passing (release run 26) |
| 1.3 | 1f28614 (build inputs) | New implementation on 1.2's pins, outline, budgets, macro places, power grid and chains: memory self-test of the ten SRAMs, scan_en timed from shift to capture, the reset bypass a kit cell in the RTL, spare groups by distance, stand-alone hand-off SDCs | SIGNOFF PASS, every own check passing (release run 23) |
| 1.2.1 | 1939d9c (build inputs; tag v1.2.1 on cb7d090) | Metal-only ECO on the routed 1.2 database: the reset bypass's consensus term tied low, two clock trunk nets routed again on met3 and met4; no cell added, moved or removed | SIGNOFF OPEN: power goal alone (run 21) |
| 1.2 | 24a088e (build inputs; tag v1.2 on 398788f) | New implementation, same pins, outline and budgets: SRAM ports, merge tables and the interleaver's inner side clock-gated | SIGNOFF OPEN: power goal and crossings (run 19) |
| 1.1 | e5b0e7a (tag v1.1) | Functional ECO on the routed 1.0 database: the loader's clock gate closes | SIGNOFF PASS, configuration scppm_decoder_1v1, also at the release bars (run 16) |
| 1.0 | 9f09d28 (tag v1.0) | First hand-off | SIGNOFF OPEN, mutant bar (run 13) |

Each grade has its release, and the chip takes the views of the one that
matches its clk_dec:

| Grade | clk_dec | Release | Configuration |
|---|---|---|---|
| 93.75 MHz | 10.666 ns | 1.4 | signoff/scppm_decoder_94mhz.toml, at HEAD |
| 78.125 MHz | 12.8 ns | 1.3.1 | signoff/scppm_decoder_1v3v1.toml, at 9bf5b36 |

At HEAD, `make signoff` builds release 1.4 from a clean build folder to GDS
and the hand-off views, signs it off with signoff/scppm_decoder_94mhz.toml,
runs the project's own checks on its database and compares its pins with
a reference release's abstract (`PINS_REFERENCE_LEF=FILE`, 1.3.1's). The
earlier releases build from their commits (tags do not travel with every
clone), each in a worktree with a build folder of its own. Releases 1.3 and
1.3.1 build from 9bf5b36, and their sign-off records are runs 23 and 26:

    git worktree add ../scppm-1v3v1 9bf5b36   # 1.3 and 1.3.1; 1.2.1 is 1939d9c, 1.1 e5b0e7a, 1.0 9f09d28
    cd ../scppm-1v3v1 && mkdir -p /var/cache/scppm-1v3v1 && ln -s /var/cache/scppm-1v3v1 build
    make signoff                              # at 9bf5b36: 1.3, its sign-off, then the ECO and 1.3.1's
    make eco-handoff                          # 1.3.1's views into build/flow/handoff_1v3v1/

At 9bf5b36, `make handoff` builds 1.3's views and `make eco-handoff`
1.3.1's; 1.3's and 1.3.1's configurations, 1.3.1's ECO stages
(flow/release.mk, flow/logic_eco.tcl, scripts/logic_eco.py) and its patches
in eco/ are not at HEAD, since rtl/ and tb/ now carry the patches. At
1939d9c, `make signoff` builds 1.2 and 1.2.1 and `make eco-handoff` 1.2.1's
views; at e5b0e7a, `make eco-handoff` builds 1.1's.

## Release 1.4

A receiver derivative runs its slot synchronizer at 3.0 GHz, so four
blocks take up to 1,800 codewords a second and each has 2.22 ms a
codeword. At clk_dec = 3.0 GHz / 32 = 93.75 MHz that is the same 208,333
cycles as at 78.125 MHz, so every cycle figure of the specification
stands (*SCPPM decoder block: specification*, section The 93.75 MHz
grade). Release 1.4 closes the block at that clock; 1.3.1 stays the
78.125 MHz release.

- **Function and bench.** 1.3.1's waiting START moves into rtl/ as it
  stood in eco/start_wait.patch (0e6cfe9), and tb/ is 1.3.1's bench with
  its patch folded in, held unchanged. design.json runs 1.3.1's twelve
  bench lines, each with `+period_ns=10.666`. No other RTL change was made.
- **Trial (run 27).** The RTL went through synthesis, placement and
  routing at 10.666 ns before any change. The plan's projection from
  1.3.1's paths (the inner extrinsic's pattern maxima at -0.75 ns, reset
  recovery at -0.67 ns, s_ready and s_valid at the loader's gate about
  -0.5 ns) did not hold: synthesized and repaired for the shorter clock,
  every class met, the port paths with 0.6 to 2.9 ns of their budgets
  left. No pipeline stage, reset stage, copied register or hand-placed
  port register was added, so the iteration keeps its 12,480 cycles.
- **Clock tree (run 28).** The trial's tree failed the project's own
  clock-tree check (0.841 ns of skew at ss against 0.6 ns; design review
  X1). Four SRAM port-gate feeds had been chosen at 0.83 to
  0.88 ns of slew, and the routed database's second ECO round sized them
  up, taking their macro pins 0.5 ns early: a feed above 0.5 ns of
  estimated slew is no longer tried. The tree builder had launched the
  memory test's 139 registers 0.35 ns early, spending skew on timing: it
  now builds without looking at the data paths. Skew is 0.550 ns at ss,
  within the limit but above 1.3.1's 0.327 ns (Known limitations).
- **Clock trunks (run 28).** The router took one trunk net 2 um down to
  met1 across a neighbouring tree inverter. Routing now routes such a net
  again with the lower layers blocked over its stray shapes.
- **Period.** The constraints, the crossings' and dec_rst_n's bounds, the
  own checks' and probes' clk_dec period (one setting, `DEC_PERIOD_NS`)
  and every document figure in time that counts clk_dec cycles are derived
  again for 10.666 ns, with both grades' figures where they differ.
- **Schedule model.** The model now counts the RTL's pipeline and
  handshake cycles and equals the RTL in every format and lane count
  (12,480 at PPM-16, rate 1/2, 16 lanes), checked by `make
  iteration-probe`, and it prices a proposed stage (design review W4).
- **Power.** The SRAM allowance is 6 mW a macro, scaled with the access
  rate, and the goal at the workload is 150 mW (specification, section
  Power and IR drop).

## Release 1.3.1

Release 1.3 accepted a write of START with an OKAY response and then
dropped it while the memory test's crossing was in reset, or until its
acknowledge synchronizer, which resets to 1, had seen the real
acknowledge: in the first three HCLK cycles after HRESETn and for four or
five after the clk_dec domain left reset. Boot software that releases both
resets and then starts the test lost it and read an abort (*SCPPM decoder
block: design review*, L1). 1.3.1 fixes the RTL, not the interface text:

- **Function.** A START that the crossing cannot take sets ``waiting``, a
  new register on HCLK cleared by HRESETn alone, with MASK loaded and
  PENDING at 1 from the write, and is handed over at the first HCLK edge at
  which the synchronized acknowledge is low. A START that the crossing can
  take sets the request directly, so an idle block's figures are 1.3's. A
  START that meets a running test waits for it (review V1), and only one
  that meets a pending START is ignored. The interface rows of 1.3 that
  stated the loss are withdrawn (*ports and registers*, section Memory
  test, table START after a reset).
- **ECO.** eco/start_wait.patch on a copy of rtl/ is synthesized, and
  ``make eco-plan`` finds the 23 register inputs whose function changed and
  the new register, brings in their cones and reuses every routed net that
  the solver proves equal (51). The stages 15_logic_eco and 16_logic_eco
  add 73 gates and the register, remove 93 gates, legalize the new cells
  with every 1.3 cell locked, route the changed nets and, in a second round
  on the extracted wiring, cure the slews that the new wires left (run 25).
  The register joins the end of the last chain, which then holds 921 flops
  like six others. Sign-off's frozen table holds ports, pins, pin order,
  outline, clock tree and placement to 1.3's, except the new register and
  the removed gates.
- **Bench.** eco/start_wait_bench.patch adds the run memtest_start: START
  after each reset in every HCLK cycle from its fall to the tenth after its
  release, HRESETn during a test, dec_rst_n around a hand-over. It fails on
  1.3's RTL at the first START after each reset. 1.3's pull and stalls runs
  share a line in 1.3.1's design description, so the bench stays within
  twelve runs.
- **HCLK's tree.** It grew from 1.027 ns at ss in 1.2 to 1.286 ns in 1.3
  because the register file moved 186 um west of the HCLK pin and the tree
  went from four to six inverters; in 1.3.1 the new register is the latest
  sink at 1.336 ns (run 25 gives the stages and what a later
  implementation should do).

## Release 1.3

Release 1.2.1 met every target of the specification but could not be tested
in production: scan cannot see into the ten SRAM macros or their port
gates, scan_en's step from shift to capture was never timed, and no run
raised test_mode (*SCPPM decoder block: design review*, R33, R41, R42,
R51). Release 1.3 is a new implementation that adds what a chip with four
of these blocks needs at production and at power-up:

- **Memory test.** A sequencer (`u_memory_test`, on clk_dec behind its own
  clock gate) runs March C- in six data backgrounds over every bank that
  MEMTEST_CONTROL's MASK leaves in, 30,720 operations in 30,723 clk_dec
  cycles (393.3 us), reading the extrinsic banks' port 1 in every other
  background and the metric bank on port 1 alone. Each SRAM wrapper gains
  test multiplexers on the macro's inputs, a pattern module of its own, a
  compare one cycle after its read-data register and a sticky fail bit for
  each tested port; MEMTEST_STATUS and MEMTEST_FAILURE give the result and
  the first failure. The test takes the memories only from an idle decoder
  (*SCPPM decoder block: specification*, section Memory test, and *ports
  and registers*, section Memory test).
- **Scan.** scan_en is timed in shift as an input with the tester's budget,
  both edges, at every scan mux and every clock gate's test enable, and
  capture runs at the shift clock. The reset synchronizers' bypass is the
  kit mux2_2 under dont_touch in rtl/, as 1.2.1's patch made it, and the
  scan shift check pulls dec_rst_n with test_mode high and sees every flop
  behind each bypass reset and then released with the clocks stopped.
- **Implementation.** The outline is locked, so the floorplan check's
  utilization target becomes 1.3's start figure, 50.4% (48% when the
  outline was frozen; design review T5). Spare groups are placed by
  distance, every reset synchronizer and wrapper within 100 um of one, each
  with a buffer, an inverter and a mux of drive 4 (28 groups; the farthest
  target 79.5 um away). The clock tree's trunk entry and root are inv_16,
  a second inverter drives the unit gates so that the root drives the
  spine alone, and the SRAM port gates' feeds are chosen in two passes
  (3.177 ns of insertion at ss against 3.254 ns in 1.2). The routed
  database gets a second ECO round that sizes the drivers of the slews
  that the first round's wiring left near the limit. The hand-off SDCs name
  their port budgets' reference registers and source nothing from the
  sign-off tool.

The specification came first and was reviewed by a reviewer with no part
in it before the RTL landed (design review T8 to T15). The RTL froze at
4d30a6b, 1.3's first full pass; no RTL change followed it. The bench was
brought within sign-off's twelve runs by merging the three format runs and
the two iteration-bound runs, with their checks unchanged, and by running
the memory-test cases in three runs, the fault cases as ten faults at once,
one in each bank, with a test of each bank alone (run 22).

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
  the synchronizer's wrapper; at 1939d9c make applies it to a copy under build/,
  and rtl/ stays 1.2's (*SCPPM decoder block: specification*, section Test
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
(listed in signoff/pending at 24a088e). Two earlier attempts met more of it: 116.28 mW with the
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

Figures of 1.4 come from its release run (run 30, a fresh clone of
f5210ff), whose routed DEF is byte for byte the working build's, or from
that working build (run 28) where the release run gives no figure. Figures of
1.3.1 come from its release run (run 26, a fresh clone of
dd047ab), or from the working build (run 25) where the release run gives
no figure. Figures of 1.3 come from its release run (run 23, a fresh clone of
1f28614), whose routed DEF is byte for byte the working build's, or from
that working build (run 22) where the release run gives no figure. Figures of 1.0 come from its release run (run 13,
commit 9f09d28), of 1.1 from run 16 (commit e5b0e7a), of 1.2 from run 19 (a
fresh clone of 24a088e), and of 1.2.1 from run 21 (a fresh clone of
1939d9c).

| Target | Limit | 1.0 | 1.1 | 1.2 | 1.2.1 | 1.3 | 1.3.1 | 1.4 | Check |
|---|---|---|---|---|---|---|---| --- |---|
| Iteration cycles, PPM-16, rate 1/2, 16 lanes | at most 12,500 | 12,480 | 12,480 | 12,480 | 12,480 | 12,480 | 12,480 | 12,480 | bench |
| Memory test, s_ready low for a test from an idle block | 1.3: at most 30,725 cycles | | | | | 30,725 | 30,725 | 30,725 | bench, goals |
| START after a reset, in every HCLK cycle to the tenth after its release, served | 1.3.1: every case the specification serves | | | | | fails | every case served; 1.3's RTL fails at the first START after each reset (run 25) | every case served at 10.666 ns | bench memtest_start |
| Memory-test faults found as the model predicts | every case | | | | | 10 faults, one a bank, with each bank's record; the masked bank's fault not reported | as 1.3 (memtest_faults unchanged) | as 1.3.1, at 10.666 ns | bench memtest_faults |
| Setup, clk_dec 12.8 ns (1.4: 10.666 ns) and HCLK 20 ns, 5% OCV | slack at least 0 | +1.12 ns | +1.12 ns | +1.443 ns | +1.443 ns | +1.403 ns | +1.387 ns | +0.637 ns at 10.666 ns | slack (func, ss_100C_1v60) |
| Hold, both modes, every corner | slack at least 0 | +0.137 ns | +0.138 ns | +0.121 ns | +0.121 ns | +0.117 ns | +0.117 ns | +0.145 ns | slack (ff_n40C_1v95) |
| scan_en from shift to capture, both edges | timed, slack at least 0 | untimed | untimed | untimed | untimed | timed in shift (slack passes) | timed in shift (slack passes) | timed in shift (slack passes) | slack (shift) |
| clk_dec skew over registers and SRAM pins, ss / tt / ff | at most 0.6 ns | 0.269 / 0.135 / 0.092 ns (registers) | 0.267 / 0.134 / 0.092 ns (registers) | 0.466 / 0.252 / 0.180 ns | 0.466 / 0.252 / 0.180 ns | 0.327 / 0.183 / 0.135 ns | 0.327 / 0.184 / 0.135 ns | 0.550 / 0.280 / 0.180 ns (aim 0.33 ns at ss not reached) | make clock-tree |
| clk_dec insertion delay, ss / tt / ff | at most 3.5 ns (1.3: 3.35 ns planned) | 3.160 / 1.760 / 1.184 ns | 3.173 / 1.767 / 1.188 ns | 3.254 / 1.815 / 1.220 ns | 3.254 / 1.815 / 1.220 ns | 3.177 / 1.750 / 1.180 ns | 3.181 / 1.752 / 1.181 ns | 3.153 / 1.744 / 1.164 ns | make clock-tree |
| Outline (locked) | 2,495.26 x 1,782.33 um, 1.4:1 | as locked | as locked | as locked | as locked | as locked | as locked | as locked | goals |
| Utilization at the start and placed | 48 +- 0.5% (1.3 and 1.4: 50.4 +- 0.5%), placed 8 points more at most | 48% | 48% | 48% | 48% | 50.43% and 56.58% | 1.3's placement, 115 cells added and 93 removed | 50.88% and 56.79% | make check-floorplan |
| Pins, pin order | the previous release's | | | equal to 1.1's | equal to 1.2's (frozen) | equal to 1.2.1's | equal to 1.3's | equal to 1.3.1's | make pins-compare |
| Static IR drop per rail, 5 mW per SRAM (1.4: 6 mW) | at most 2% | 0.98% | 0.97% | 0.83% | 0.83% | 0.83% | 0.83% | 0.996% (6 mW per SRAM) | ir |
| Clock-trunk wire outside met3 and met4 | 0 | 0 (235 trunk nets) | 0 (235 trunk nets) | 6 met2 shapes (2.32 um), open | 0 (245 trunk nets) | 0 (279 trunk nets) | 0 (279 trunk nets) | 0 (296 trunk nets) | make check-rules |
| Block wiring on reserved met4 tracks | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | make check-rules |
| Padding violations | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | make check-rules |
| Router and DRC markers | 0 | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 | routing, drc |
| LVS | clean | clean | clean | clean | clean | clean | clean | clean | lvs |
| Slew, capacitance, fanout | Liberty and SDC limits | no misses | no misses | no misses | no misses | no misses after the second ECO round | no misses after the second ECO round | no misses after the second ECO round | electrical |
| Mutants caught | 26 of 30, 14 of 20 | 25 of 30, 17 of 20 | 26 of 30, 17 of 20 | 26 of 30, 17 of 20 | 27 of 30, 17 of 20 | 27 of 30, 17 of 20 | 27 of 30, 17 of 20 | 27 of 30, 17 of 20 | mutants |
| Coverage, lines and branches | 90% | 99.5% and 99.2% | 99.5% and 99.2% | 99.6% and 99.3% | 99.6% and 99.4% | 99.4% and 99.2% | 99.4% and 99.2% | 99.4% and 99.2% | coverage |
| Cells | 72,000 at most | 58,147 placed | 58,175 placed | 57,727 placed, and 220 spare cells | 57,727 placed, and 220 spare cells | 48,507 with buffers and ties aside (sign-off size; 48,903 synthesized), and 364 spare cells | 1.3's with 115 added and 93 removed | 50,309 with buffers and ties aside (sign-off size; 50,792 synthesized), 64,764 placed | placement, size |
| Spare group within 100 um of every reset synchronizer and SRAM wrapper | 1.3 | | | | | 28 groups, farthest target 79.5 um | 1.3's, none used | 29 groups, farthest target 75.6 um | flow (detail placement) |
| Timing models against the flat routed netlist | not optimistic by more than 0.02 ns | within 0.005 ns or pessimistic | within 0.005 ns or pessimistic | within 0.02 ns or pessimistic | within 0.02 ns or pessimistic | within 0.02 ns or pessimistic | within 0.02 ns or pessimistic | within 0.02 ns or pessimistic | make views-check |
| Clock gates closed in workload, ahb and framing | above 0; the memory test's always | loader gate 0 | 3 gates | 28 gates, each above 0 | 28 gates, each above 0; port, inner-side and table rules hold | 29 gates; the memory test's closed in every workload cycle; port rules hold in the memory-test run | as 1.3 | as 1.3, at 10.666 ns | make gate-check |
| Reset bypass seen resetting and releasing with test_mode high | every flop behind it | | | | | 1,667 and 208 flops | 1,667 and 208 flops | 1,667 and 208 flops | make scan-shift |
| dec_rst_n reaches only its synchronizer in func | crossings | yes | yes | no, open | yes | yes | yes | yes | crossings |
| Power, workload at tt_025C_1v80 | 1.2: at most 115 mW; 1.3: at most 121.5 mW; 1.4: at most 150 mW | 138.35 mW | 137.57 mW | 118.99 mW | 118.99 mW | 120.96 mW | 121.00 mW | 144.89 mW | power, goals |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN; open: mutants | SIGNOFF PASS | SIGNOFF OPEN: power goal and crossings (run 19) | SIGNOFF OPEN: power goal alone (run 21) | SIGNOFF PASS, every own check passing (release run 23) | SIGNOFF PASS, every own check passing, pins equal to 1.3's (release run 26) | SIGNOFF PASS, every own check passing, pins equal to 1.3.1's (release run 30) | |

Closed in 1.4, SIGNOFF PASS from a fresh clone with every own check
passing and pins equal to 1.3.1's (run 30): everything that 1.3.1 closed, now at
93.75 MHz, with the bench held and passing at 10.666 ns on the RTL and both
netlists, pins equal to 1.3.1's, and design review W1 to W5 and X1 to X7
(the 1.4 review's clock tree, path classes and document faults).
signoff/pending is empty. Left as they are, and listed below: the clock
tree's skew of 0.550 ns at ss against 1.3.1's 0.327 ns (within the 0.6 ns
limit), M1 and M2 (bench cases and MASK rule for the next functional
release, since the bench is held), mutant survivors without a new test,
the bench's run time against 40 s, and CI's 32 min against 20.

Closed in 1.3.1, SIGNOFF PASS from a fresh clone with every own check
passing and pins equal to 1.3's (run 26): everything that 1.3 closed, and
design review L1 (a START after either reset is served), U1 to U5 and the
1.3.1 review's V1, V3 to V5, V8 and V9; 1.3 rebuilds byte for byte and
passes in the same run. signoff/pending is empty. Left as they are, and
listed below: V6, V7 and V11 have no bench case, mutant survivors without a
new test, the bench's 87 s against 40 s, and CI's 32 min against 20.

Closed in 1.3, SIGNOFF PASS from a fresh clone with every own check
passing (run 23): everything that 1.2.1 closed, its power goal replaced by
1.3's (121.5 mW, met at 120.96 mW), the memory test's run time and fault
cases, and the review rows that 1.2.1 left open on test: R33 and R41
(scan_en timed in shift), R42 (the memory test sees the port gates) and
R51 (the bypass's test path simulated). signoff/pending is empty. Left as
they are, and listed below: mutant survivors without a new test, and the
bench's 74 s against 40 s.

Closed in 1.2.1: everything that 1.2 closed, and sign-off's crossings and
the clock-trunk rule, with no cell added, moved or removed. Open: the power
goal of 1.2 (118.99 mW against 115), unchanged by a metal-only fix.

Closed in 1.2: function, coverage, the mutant bar, timing in both modes at
every corner, electrical rules, DRC, LVS, antenna, IR drop, the outline
goals, the pins and pin order of 1.1, clock skew and insertion delay, two
of the three manufacturability rules, and the iteration bound. Open: the
power goal (118.99 mW against 115, after three attempts), sign-off's
crossings item (a consensus term that synthesis built into the reset
synchronizer's test bypass passes dec_rst_n on structurally), and the
clock-trunk rule (6 shapes of met2 on two nets). The second attempt passed
every check and the power goal (113.84 mW, SIGNOFF PASS), but the design
review showed its SRAM clocks unsafe (Release 1.2, above).

The block is one level, so flat timing across a hierarchy has nothing to
judge. Figures on SRAM paths, SRAM power and the IR drop rest on the SRAMs'
typical-only view and are estimates; that view's clock-pin energy does not
depend on chip select. The power figure holds 50 mW that the locked limits
add for the ten SRAMs (5 mW each, the specification's IR-drop allowance),
which no change of the design can lower.

## Hand-off views

`make handoff` builds release 1.4's views into build/flow/handoff/ from
the last routed stage (14_eco), and `make signoff` builds them, runs the
sign-off configuration and then the project's own checks on that database.
The SDCs name each port budget's reference register, resolved on the routed
database at the slow and fast corners, and source nothing from the sign-off
tool. The views are described for the chip top in *SCPPM decoder block:
integration notes*. They are for the 93.75 MHz grade; a chip that runs
clk_dec at 78.125 MHz takes 1.3.1's, built from 9bf5b36. Against 1.3.1's
timing models, 220 of the 252 arcs at ss_100C_1v60 move by more than
0.05 ns and none is new (runs/28_views_diff.txt, from `make views-diff`);
the chip top must take the 1.4 models whole.

| View | File | Make target |
|---|---|---|
| GDS, SRAM layouts merged | scppm_decoder.gds | `make gds` |
| LEF abstract, reserved met4 tracks and met5 open | scppm_decoder.lef | `make handoff` |
| Liberty timing model a corner | scppm_decoder_{ss_100C_1v60,tt_025C_1v80,ff_n40C_1v95}.lib | `make handoff` |
| Scan-inserted routed netlist | scppm_decoder.v | `make handoff` |
| SPEF a corner | scppm_decoder_{corner}.spef | `make handoff` |
| SDC of each mode, stand-alone | scppm_decoder_func.sdc, scppm_decoder_shift.sdc | `make handoff` |
| Rule script for the chip top | rules.tcl | `make handoff` |
| Pin table and abstract picture | doc/pins.rst, doc/abstract_corner.png | `make pin-table abstract-picture` |

## Known limitations

- Release 1.4's clk_dec tree has 0.550 ns of skew at ss (0.280 ns at tt,
  0.180 ns at ff), within the 0.6 ns limit but not at the aim of 1.3.1's
  0.327 ns. The spread lies among the leaves: u_ext_ram0's port-1
  read-data registers 0.3 ns early on a leaf of five sinks, u_slot_ram0's
  read-data registers and three spare flops late behind a chain of size-2
  inverters. Three changes of the tree stage moved no sink and were left
  out (run 28).
- Release 1.4's timing models differ from 1.3.1's in 220 of 252 arcs at
  ss_100C_1v60 by more than 0.05 ns (runs/28_views_diff.txt). The chip top
  must take the 1.4 models whole, and 1.3.1's views stay the ones for
  78.125 MHz.
- The bench is held for the 93.75 MHz grade, so design review M1 and M2
  stay open: V6, V7 and V11 have no bench case, V5 runs at dec_rst_n's
  minimum length only, and V6's MASK can mix two writes when dec_rst_n
  meets a START that meets a pending one.
- The mutant bar passes at 27 of 30 and 17 of 20 on the 1.4 RTL, with
  survivors 25, 29, 31, 94, 98 and 109 as in release run 26. Mutants 2
  and 31 (registers never reset, neither reachable by any input) share one
  place in the draw: mutant 2's proof that it changes no output needs 21
  to 24 s of sign-off's 24 s limit and is stopped when it shares a core,
  and 31 is drawn only when 2 is proved, so the survivor list can differ
  between runs while the score stays (run 29). No new test was written,
  the bench being held.
- The memory test leaves out the byte masks (tied high), the slot banks'
  unused port 1, the port gates' wordline rule (design review R35) and the
  decoder's own paths into the test multiplexers, which scan covers. A
  START that dec_rst_n meets in the setup and hold window of the edge that
  hands it over may be served or cleared, and one already handed to the
  crossing is cleared by dec_rst_n; the register sequence reads both as an
  abort. No power figure is given with a test running.
- The fault behind the edge after each SRAM access (a row left open while
  its port is stopped) rests on the design review's SPICE of one column of
  the macro, which is not in the project; no check here can see a
  wordline, and the memory test cannot either.
- The SRAMs' early dout change after a rising edge is timed only as an
  estimate, from the kit model's arbitrary 1 ns, by `make timing-notes`;
  sign-off times dout from the falling edge. The half-period SRAM read is
  the 93.75 MHz grade's floor (+1.159 ns at ss, on the typical-only view).
- The SRAM part of the power figure rests on a typical-only view whose
  clock-pin energy does not depend on chip select, and 60 mW of the
  144.89 mW is the locked allowance of 6 mW a macro.
- The bench's twelve runs take 78 s of processor time at best at 10.666 ns
  against the 40 s that they should stay under (run 31). The time is in
  cycles, 5.3 M in all (the memory-test START run alone is about 50 full
  tests), and about 44 % of it in the SRAM models' 1 ns and 3 ns output
  delays, which are kept as the macros' read timing.
- The extrinsic and decision trees use max rather than max*. The model
  measured a loss of at most 0.033 dB (PPM-4, rate 1/3) and none at PPM-16,
  rate 1/2 (run record *Run 12: decoding loss of the max trees*).
- The timing models hold no exceptions: the chip top must bound the
  crossings and dec_rst_n itself (*SCPPM decoder block: integration
  notes*, section Timing models). 23 ports have no arc in the functional
  models, among them scan_en and test_mode, which that mode holds.
- The design is 50,792 synthesized cells at 10.666 ns (48,903 at 12.8 ns),
  against a first estimate of 36,000, mostly in the interleaver's
  read-merge-write tables and the pipeline registers (*SCPPM decoder
  block: specification*, section Unit structure).
- CI took 32 min against the aim of about 20, on one configuration and
  alone on the machine (run 30), most of it the bench model's build in the
  sources' sign-off. That build now takes about 70 s instead of 25 min or
  more (run 31), and CI has not been timed again since.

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
placed netlist, early sign-off of the placed DEF and the floorplan check,
with the sources' sign-off running beside the flow. `make signoff
PINS_REFERENCE_LEF=FILE` rebuilds every stage from a clean checkout to GDS
and the hand-off views of 1.4, runs its sign-off configuration and the
project's own checks on that database (scan shift with the bypass step,
four-state reset, clock tree, routed rules, rule script, timing models and
the clock-gate check, `make own-checks`), HCLK's tree and the pin
comparison against the reference abstract (1.3.1's, from `make
eco-handoff` at 9bf5b36). `make path-classes PATHS_STAGE=14_eco
PATHS_SPEF=FILE` lists the worst path of each class, and `make
iteration-probe` checks the schedule model against the RTL in every
format. `make own-checks-bad`
shows each own check failing on a planted fault; the gate check's bad
inputs are RTL patches in tests/probes/bad/, among them the memory test's
gate held open, and the scan shift check's a netlist with the bypass's
test input or select stuck. `python3 model/memtest_model.py --check`
checks the memory-test model and the bench's generated case table.

Comparisons with an earlier release, whose views are built from its commit:
`make pins-compare PINS_REFERENCE_LEF=FILE` (and `pins-compare-bad`), `make
views-diff VIEWS_REFERENCE_DIR=FOLDER`, and `make pins-freeze
PINS_FROZEN_DEF=FILE PINS_FROZEN_RELEASE=TEXT`, which writes flow/pins.tcl.
Probes stand outside the checks: `make gate-probe` counts each clock gate's
closed cycles, `make sram-probe` each SRAM port's selected cycles, `make
merge-probe` the merge tables' events, `make merge-force` the words that
change with merge table 2's takes forced off, and `make mutant-proof-NAME`
asks the equivalence tool whether a mutant in tests/mutants/ changes an
output (run 14). `make layout-picture` redraws doc/layout.png, and `make
timing-notes` measures the SRAMs' early dout change against the read-data
registers' hold and breaks the latest clk_dec insertion path down by
stage.
