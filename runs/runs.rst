Runs
====

One row for each run that decided something. Up to placement, timing is at
ss_100C_1v60 in ``func`` with ideal clocks and wires estimated from the
placement; from a routed layout on, it is sign-off's worst over both modes and
every corner, on extracted parasitics. SRAM paths rest on the typical-only
view and are estimates. Area is standard-cell
area, taps included, without the macros.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Utilization
   * - `01 <01_first_placement.rst>`_
     - f42beb5
     - Detailed placement
     - -0.111
     - -0.15
     - -0.546
     - not routed
     - not routed
     - 630,731
     - 48.22% at the floorplan, 54.47% placed
   * - `02 <02_synthesis_margins.rst>`_
     - f42beb5 and the clock-gate enables held open in reset
     - Detailed placement; global route as a trial
     - +0.372
     - 0
     - -0.178
     - 0 after rip-up, 6% of the die over 100%
     - not routed
     - 628,137
     - 48.25% at the floorplan, 54.24% placed
   * - `03 <03_met5_pairs.rst>`_
     - as run 02
     - Power grid (31 VDD and 31 VSS met5 straps)
     - as run 02
     - as run 02
     - as run 02
     - not routed
     - not routed
     - as run 02
     - as run 02
   * - `03b <03b_first_layout.rst>`_
     - a7af695 with edits
     - Sign-off, FAIL
     - 1.02
     - 0.00
     - -1.776 (shift)
     - 3,101
     - 0 router; deck not run on a whole GDS
     - 629,680
     - 54.47% placed
   * - `04 <04_strips_and_modes.rst>`_
     - a7af695 with edits
     - Sign-off, FAIL
     - 0.293
     - 0.00
     - -0.010
     - 1
     - 0 router, 7 deck (npc.2)
     - 637,525
     - 54.8% routed
   * - `05 <05_clock_tree_and_netlist.rst>`_
     - 795afcd
     - Sign-off, FAIL
     - 1.646
     - 0.00
     - 0.131
     - 0
     - 0 router, 5 deck (npc.2)
     - 622,233
     - 53.3% routed
   * - `06 <06_antenna_and_scan_enable.rst>`_
     - 489cd43
     - Sign-off, FAIL (electrical, mutants, record open)
     - 1.142
     - 0.00
     - 0.127
     - 0
     - 0 router, 0 deck
     - 637,336
     - 54.6% routed
   * - `07 <07_clean_rebuild.rst>`_
     - 489cd43
     - Sign-off, OPEN (electrical, mutants)
     - 1.142
     - 0.00
     - 0.127
     - 0
     - 0 router, 0 deck
     - 637,336
     - 54.6% routed
   * - `08 <08_channels.rst>`_
     - f6656ae
     - Sign-off without coverage and mutants, PARTIAL (all 27 run pass)
     - 1.702
     - 0.00
     - 0.146
     - 0
     - 0 router, 0 deck
     - 618,876 (sign-off's cell area, taps excluded)
     - 77.8% with the macros (sign-off's figure)
   * - `09 <09_final_2.rst>`_
     - f6656ae
     - Sign-off, OPEN (mutants)
     - 1.702
     - 0.00
     - 0.146
     - 0
     - 0 router, 0 deck
     - 618,876 (sign-off's cell area, taps excluded)
     - 77.8% with the macros (sign-off's figure)
   * - `10 <10_clock_trunk.rst>`_
     - f6656ae
     - Sign-off, OPEN (mutants); own checks all pass
     - 1.119
     - 0.00
     - 0.137
     - 0
     - 0 router, 0 deck
     - 615,340 (sign-off's cell area, taps excluded)
     - as run 09
   * - `11 <11_mutants.rst>`_
     - f6656ae
     - Mutants only: three attempts on the survivors, 25 of 30 against 26
     - as run 10
     - as run 10
     - as run 10
     - as run 10
     - as run 10
     - as run 10
     - as run 10
   * - `12 <12_tree_loss.rst>`_
     - model
     - Model only: loss of the max trees against max*, at most 0.033 dB
     - not a layout run
     -
     -
     -
     -
     -
     -
   * - `13 <13_release.rst>`_
     - f6656ae (release 1.0, commit 9f09d28)
     - Sign-off from a fresh clone, OPEN (mutants); own checks all pass
     - 1.119
     - 0.00
     - 0.137
     - 0
     - 0 router, 0 deck
     - 615,341 (sign-off's cell area, taps excluded)
     - as run 09
   * - `14 <14_mutant_proofs.rst>`_
     - f6656ae (commit 5342a03)
     - Mutant proofs with more time (undecided, 25 of 30 again), gate probe,
       sign-off at the release bars: FAIL on mutants alone
     - 1.119
     - 0.00
     - 0.137
     - 0
     - 0 router, 0 deck
     - as run 13
     - as run 09
   * - `15 <15_loader_eco.rst>`_
     - f6656ae with eco/loader_clock_gate.patch (commit 526c491)
     - Loader clock-gate ECO on the routed 1.0 database, 1.1 configuration:
       SIGNOFF PASS; 0.78 mW saved
     - 1.119
     - 0.00
     - 0.138
     - 0
     - 0 router, 0 deck
     - 615,517
     - as run 09
   * - `16 <16_release_1v1.rst>`_
     - f6656ae with eco/loader_clock_gate.patch (release 1.1, commit e5b0e7a)
     - Sign-off of both releases from a fresh clone: 1.0 OPEN (mutants), 1.1
       PASS; own checks all pass on both
     - 1.119
     - 0.00
     - 0.138
     - 0
     - 0 router, 0 deck
     - 615,517
     - as run 09
   * - `17 <17_power_estimates.rst>`_
     - release 1.1 (commit e5b0e7a), patched copy
     - Power of the 1.1 database by instance, SRAM port duties, an estimate
       for each gating candidate
     - as run 16
     - as run 16
     - as run 16
     - as run 16
     - as run 16
     - as run 16
     - as run 16
   * - `18 <18_release_1v2.rst>`_
     - 8955a9c (attempt 2), d484fd7 (attempt 3)
     - Release 1.2, three power attempts; attempt 2 SIGNOFF PASS at
       113.84 mW, attempt 3 (the release, after the design review's open-row
       fault) 118.99 mW, open on power, crossings and the trunk rule
     - 1.443
     - 0.00
     - 0.121
     - 0
     - 0 router, 0 deck
     - 618,270
     - 57,727 placed cells and 220 spare
   * - `19 <19_release_1v2.rst>`_
     - d484fd7 (release 1.2, build inputs of commit 24a088e)
     - Release run from a fresh clone: SIGNOFF OPEN on power and crossings,
       record check passes; own checks fail on the trunk rule alone
     - 1.443
     - 0.00
     - 0.121
     - 0
     - 0 router, 0 deck
     - 618,270
     - as run 18

   * - `20 <20_release_1v2v1_eco.rst>`_
     - 1.2 (24a088e) with eco/reset_bypass.patch on a copy
     - Release 1.2.1, metal-only ECO on the routed 1.2 database: the reset
       bypass's consensus term tied, two trunk nets routed again; the
       spare-mux rebuild missed the slew limit and was left out; sign-off
       open on power alone once recorded
     - 1.443
     - 0.00
     - 0.121
     - 0
     - 0 router, 0 deck
     - 618,268
     - as run 18, no cell added, moved or removed
   * - `21 <21_release_1v2v1.rst>`_
     - 1939d9c (release 1.2.1)
     - Release run from a fresh clone: 1.2 rebuilt equal and SIGNOFF OPEN as
       run 19; 1.2.1 SIGNOFF OPEN on the power goal alone, own checks all
       pass
     - 1.443
     - 0.00
     - 0.121
     - 0
     - 0 router, 0 deck
     - 618,268
     - as run 20
   * - `22 <22_release_1v3.rst>`_
     - 4d30a6b (RTL) to c54805d (release 1.3's working build)
     - Trial placement and global route of the 1.3 netlist; whole sign-off
       of the first pass (FAIL on one slew and the gate-level fault runs);
       second ECO round sizing drivers, electrical and slack then pass
     - 1.403
     - 0.00
     - 0.117
     - 0
     - 0 router, 0 deck
     - 666,378
     - 50.43% at the floorplan, 56.58% placed
   * - `23 <23_release_1v3.rst>`_
     - 1f28614 (release 1.3)
     - Release run from a fresh clone: SIGNOFF PASS, every own check passes,
       the routed DEF byte for byte run 22's
     - 1.403
     - 0.00
     - 0.117
     - 0
     - 0 router, 0 deck
     - 666,378
     - 50.43% at the floorplan, 56.58% placed
   * - `24 <24_prior_mask_mutant.rst>`_
     - 4d30a6b (release 1.3)
     - Simulation only: mutant 24 (PPM-8 prior mask) reached by no input,
       probe on the RTL and the mutated copy equal at every port
     - not a layout run
     -
     -
     -
     -
     -
     -
   * - `25 <25_eco_1v3v1.rst>`_
     - 1.3's RTL with eco/start_wait.patch (release 1.3.1)
     - Functional ECO on the routed 1.3 database (16_logic_eco): 73 gates and
       a scan flop added, 93 gates removed, no 1.3 cell moved; partial and
       stopped sign-off runs pass every check they reached but the bench's
       run count, fixed after it
     - 1.387
     - 0.00
     - 0.117
     - 0
     - 0 router, 0 deck
     - 666,921
     - 1.3's placement
   * - `26 <26_release_1v3v1.rst>`_
     - 1.3 and 1.3 with eco/start_wait.patch (releases 1.3 and 1.3.1)
     - Release run from a fresh clone of dd047ab: 1.3 and 1.3.1 both SIGNOFF
       PASS with every own check passing, every routed DEF byte for byte
       runs 23 and 25's, pins of 1.3.1 equal to 1.3's
     - 1.387
     - 0.00
     - 0.117
     - 0
     - 0 router, 0 deck
     - 666,921
     - 1.3's placement
   * - `27 <27_trial_94mhz.rst>`_
     - 1.3.1's RTL with the waiting START in rtl/, at 10.666 ns (release 1.4)
     - Trial through placement and routing to 14_eco; worst paths by class
       against the plan's projection, every class met with no RTL change;
       the own clock-tree check fails (0.841 ns at ss)
     - 0.694
     - 0.00
     - 0.125
     - 0
     - 0 router, deck not run
     - not measured
     - not measured
   * - `28 <28_closure_94mhz.rst>`_
     - As run 27 (release 1.4)
     - Working build to GDS: clock-tree feeds and builder mended, trunk
       strays routed again; SIGNOFF PASS with every own check passing, pins
       equal to 1.3.1's, record rows written
     - 0.637
     - 0.00
     - 0.145
     - 0
     - 0 router, 0 deck
     - 670,049
     - 50.88% start, 56.79% placed
   * - `29 <29_mutant_verdicts.rst>`_
     - 1.3.1's patched RTL, bench at 10.666 ns
     - Mutants check alone, repeated proofs of mutants 2 and 31: the
       verdicts depend on one proof's processor time
     -
     -
     -
     -
     -
     -
     -
   * - `30 <30_release_1v4.rst>`_
     - As run 27 (release 1.4)
     - Release run from a fresh clone of f5210ff: SIGNOFF PASS (30 passed,
       record 18 of 18), every own check passing, pins equal to 1.3.1's,
       routed DEF byte for byte run 28's; CI on one configuration, alone,
       32 min, 22 passed
     - 0.637
     - 0.00
     - 0.145
     - 0
     - 0 router, 0 deck
     - 670,049
     - 50.88% start, 56.79% placed
   * - `31 <31_bench_time.rst>`_
     - As run 27 (release 1.4); bench b769727
     - Bench check 2,000 s to 92 s, the model's build about 1,970 s to
       70 s (each test forked as a process of its own, failures printed by
       one process), same port values in all twelve runs; runs unchanged at
       78 s of processor time at best, about 44 % of it the SRAM models'
       delays; coverage 99.437 % and 99.179 % before and after; CI not run
     -
     -
     -
     -
     -
     -
     -
   * - `32 <32_mutant_survivors.rst>`_
     - As run 27 (release 1.4), bench with merge_take
     - Mutants check alone, twice: no survivor (25, 29, 31, 94, 98, 109) is
       reached from the ports, by analysis and the survivor probe; 27 of 30
       and 17 of 20 before and after
     -
     -
     -
     -
     -
     -
     -
   * - `33 <33_memtest_reset_cases.rst>`_
     - 1.4 and the memory-test crossing reset by HRESETn alone
     - Bench cases V5 (dec_rst_n at 20 times its minimum) and V11 in tb/,
       passing on both; V6, V7 and the START sweep through dec_rst_n (35
       cases) in the ECO's bench patch, failing on 1.4 and passing on the
       change at 10.666 and 12.8 ns
     -
     -
     -
     -
     -
     -
     -
   * - `34 <34_eco_1v4v1.rst>`_
     - 1.4 with eco/memtest_reset_domain.patch (release 1.4.1)
     - Logic ECO on the routed 1.4 database: four reset pins moved to
       HRESETn's net, two nets routed again, no cell added or removed;
       working build's sign-off at both grades, 29 passed each, the RTL
       check timed out under load; own checks passing; record rows
     - +0.637 at 10.666 ns, +2.241 at 12.8 ns
     - 0.00
     - 0.145
     - 0
     - 0 router, 0 deck
     - 670,049
     - as 1.4
   * - `35 <35_release_1v4v1.rst>`_
     - As run 34 (releases 1.4 and 1.4.1)
     - Release run from a fresh clone of 2f62f73: SIGNOFF PASS for 1.4 (30
       passed), 1.4.1 at 93.75 MHz and 1.4.1 at 78.125 MHz (31 passed each,
       record 18 of 18), every own check passing, pins of 1.4.1 equal to
       1.4's, both routed DEFs byte for byte run 34's; 88 min. CI on
       c0735d3 alone: 25 passed, 11.5 min
     - +0.637 at 10.666 ns, +2.241 at 12.8 ns
     - 0.00
     - 0.145
     - 0
     - 0 router, 0 deck
     - 670,049
     - as 1.4
   * - `36 <36_document_figures.rst>`_
     - c6c332a
     - Release 1.4.1 rebuilt to its views, DEFs byte for byte run 35's;
       slot weight floor from the model (W 6 on 36 error-free codewords of
       each format)
     - as run 35
     - as run 35
     - as run 35
     - as run 35
     - as run 35
     - 670,049, as run 35
     - 50.88% at the floorplan, 56.79% placed
   * - `37 <37_second_decode.rst>`_
     - 365af36 (the second decode), 372a159 (ECO round)
     - Model and bench of the second decode, two reviews (S1 to S7), the
       first layout: one slew miss at 1.22 ns after the second ECO round's
       route, cured by reading the slews again; then both --record
       sign-offs SIGNOFF PASS (29 passed each), own checks passing, pins
       equal to 1.4.1's
     - +0.765 at 10.666 ns
     - 0.00
     - 0.130
     - 0
     - 0 router, 0 deck
     - 675,056
     - 50.87% at the floorplan, 56.80% placed
   * - `38 <38_release_1v5.rst>`_
     - 851a917 (release 1.5)
     - Release run from a fresh clone of 851a917: SIGNOFF PASS at 93.75 MHz
       and at 78.125 MHz (30 passed each, record 18 of 18), every own check
       passing, pins equal to 1.4.1's, 14_eco.def byte for byte run 37's;
       72 min. CI on the same commit: 24 passed, 13 min
     - +0.765 at 10.666 ns, +2.102 at 12.8 ns
     - 0.00
     - 0.130
     - 0
     - 0 router, 0 deck
     - 675,056
     - 50.87% at the floorplan, 56.80% placed

   * - `39 <39_decision_store.rst>`_
     - 24fc912 (decision store)
     - A register store for the decisions of each outer half, 314 words of 32
       bits, laid out in the locked outline to global routing, which failed:
       62% of the die above what detailed routing can fill, 5,254 nets
       across the band's edge against 3,675 tracks, the tree 4.06 ns to the
       store. The store was taken out
     - not timed
     - not timed
     - not timed
     - failed, 61.8% of the die above capacity
     - not routed
     - 925,234
     - 73.6% at the floorplan, 79.2% placed
   * - `40 <40_second_decode_where_it_fits.rst>`_
     - 12ae6a1 (second decode where 2i fits), 6524b80 (contact repair)
     - Model, bench (pass_late, late_fail_max9, late_fail_max10,
       never_pass_ppm8) and a review (Q8 to Q13); layout on 1.5's floorplan
       and both --record sign-offs: 28 passed each, DRC failed on four
       contacts that merged with contacts hidden from the cell LEF, cured by
       routing their two nets again (DRC passed on the repaired GDS)
     - +0.480 at 10.666 ns, +1.547 at 12.8 ns
     - 0.00
     - 0.133
     - 0
     - 8 deck markers (ct.1_b), then 0
     - 668,190
     - 50.9% at the floorplan
   * - `41 <41_release_1v6.rst>`_
     - 2095386 (release 1.6)
     - Release run from a fresh clone of 2095386: SIGNOFF PASS at 93.75 MHz
       and at 78.125 MHz (30 passed each, record 18 of 18), every own check
       passing and failing on its planted faults, pins equal to 1.5's,
       14_eco.def byte for byte run 40's repaired copy; 81 min
     - +0.487 at 10.666 ns, +1.554 at 12.8 ns
     - 0.00
     - 0.133
     - 0
     - 0 router, 0 deck
     - 668,190
     - 50.96% at the floorplan, 56.99% placed (CI)
   * - `42 <42_decision_store_layouts.rst>`_
     - dae1e50 to e33ddc3 (decision store)
     - Nine layouts of a decision store in the locked outline: 100 and 60
       register words in the band and 60 in the edge strips failed global
       routing; a store of free memory words alone for rates 1/3 and 1/2
       routed, but missed 1.31 ns at 10.666 ns after routing, and its ECO
       at 12.8 ns left router markers. Release 1.6's design restored
       (b04f38d)
     - -1.31 at 10.666 ns, memory-only store, before the ECO
     - not timed
     - not timed
     - best 20% of the die above capacity, failed in four of the seven
       routed to global routing
     - 0 after detailed routing, then markers left by the ECO
     - not measured
     - 53.09% at the floorplan for the memory-only store, 60.6% for 100
       register words
   * - `43 <43_decision_store_1v7.rst>`_
     - ab44ae3, 6ea711e, 0b1268a, 5b32f72
     - Five layouts of release 1.7's decision store. Layout C (6ea711e):
       SIGNOFF PASS at 93.75 MHz with the record; at 78.125 MHz the power
       goal missed at 121.74 mW. Two layouts that gated more registers
       broke the clock tree's skew (0.784 ns) or insertion delay (3.564 ns)
     - +0.667 at 10.666 ns (C)
     - 0.00
     - 0.089
     - 8.0% of the die above capacity at global routing, none after
       routing (C)
     - 0 router, 0 deck (C)
     - 684,101 (C)
     - 52.12% at the floorplan
   * - `44 <44_release_1v7.rst>`_
     - 5849427 (release 1.7)
     - Release run from a fresh clone of 5849427: SIGNOFF PASS at 93.75 MHz
       (29 passed, record 18 of 18), SIGNOFF OPEN at 78.125 MHz on the
       power goal alone (121.74 mW against 121.5), every own check passing,
       pins equal to 1.6's; lock not applicable in the clone
     - +0.667 at 10.666 ns, +2.348 at 12.8 ns
     - 0.00
     - 0.089
     - 0
     - 0 router, 0 deck
     - 684,120
     - 52.14% at the floorplan (CI)
