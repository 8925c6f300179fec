Run 22: release 1.3, memory test and scan capture
=================================================

Release 1.3 adds a March C- memory test of the ten SRAMs and times scan_en
from shift to capture, as a new implementation on release 1.2.1's pins,
outline, macro places, power grid, reserved tracks and chains. This record
covers the builds that decided the release, from the first synthesis to
the working build whose figures the release history gives. The release
run from a fresh clone is run 23.

Builds
------

.. list-table::
   :header-rows: 1

   * - Build
     - Inputs
     - What it decided
   * - Trial
     - RTL of 4d30a6b, 1.2.1's flow
     - Utilization and routability in the locked outline (review T5);
       a first sign-off of the layout
   * - Working build, first pass
     - e9f100f (the RTL frozen at 4d30a6b, the new tree and spare groups,
       the twelve-run bench)
     - The whole sign-off with mutants, coverage and gate-level runs, the
       own checks, the views against 1.2.1's, the record
   * - Working build, second ECO round
     - 7c41f69's flow, with the second ECO round of c54805d run by hand on
       its 13_eco (1f28614 adds only the bench's fault hook)
     - Electrical rules and slack after the second ECO round, the record's
       layout figures

First synthesis and trial placement
-----------------------------------

Synthesis gave 48,903 cells against 1.2's 46,225; the memory test and its
register-file side add about 2,700 (the sequencer 377 cells alone, an
extrinsic wrapper about 240 more each). The first netlist merged the ten
wrappers' equal pattern logic into one driver, so that u_ext_ram0 and
u_ext_ram1 shared their data drivers across the macro field. The pattern
became a module of its own, which synthesis keeps (d306079).

In 1.2.1's flow the 1.3 netlist placed at 50.43% of the placeable area at
the start and 56.47% placed (plan: about 50.8% and 56%), and routed
globally with no overflow on any layer (met2 44.9% and met3 44.8% used),
so the outline holds the test. The floorplan check's start target became
50.4% (ea4048f). The trial's sign-off showed what was left to do: three
slew misses, the power at 121.68 mW with 1.2.1's tree, and crossings open
on shift, which sign-off now searches with scan_en free.

Sign-off, first pass
--------------------

Whole run on the first-pass build (``signoff run ... --record``, -j 8,
66 min): every check passed but two::

  FAIL  electrical   17 of 19 items passed
        fail slew/func/ss_100C_1v60: 1 pins over; worst load_slew20753/A 0.756 ns (at most 0.75)
  FAIL  gatesim      22 of 24 items passed
        fail final/test=memtest_faults,...: fails from seed1, seed2, seed3, ones:
        BENCH FAIL memtest_faults: fault run, test 0 (full): no record 17 HCLK cycles after clk_dec edge 695
  PASS  mutants      27 of 30 caught, 17 of 20 caught
  PASS  coverage     lines 99.435 %, branches 99.175 %
  PASS  crossings    14 of 14 items passed
  figures: power_mw=120.94 setup_slack_ns=1.4032 hold_slack_ns=0.11256 bench_memtest_cycles=30725

- **Gate-level fault runs.** Sign-off flattens each netlist and names a
  macro ``\u_u_ext_ram0.u_macro``, which the SRAM models' fault hook did not
  match, so the gate-level runs took no fault and found nothing. The hook
  now also takes an underscore before the wrapper's name (1f28614). The
  RTL runs passed in every build. Sign-off's own build and run commands
  (the .cmd files of its gate-level check), repeated by hand with the
  corrected models on the first pass's final netlist, gave BENCH PASS for
  memtest_faults from all ones and from a random start (seed 7), each of
  the ten faults taken by its macro (``sram_fault: u_ext_ram1:stuck:200:22:1
  taken by scppm_decoder_tb.dut.u_u_ext_ram1.u_macro``).
- **Slew.** One net read 0.756 ns after the ECO stage. Keeping 5% and then
  15% of the limit in the ECO's repair did not cure it, because the router
  took some of the repair's new nets about twice as far as the repair had
  estimated them: a buffer 409 um from its load was wired in 904 um and read
  0.82 ns. A second ECO round (14_eco) that repaired again on the extracted
  wiring buffered the same nets once more and read 0.954 ns. The second
  round now only gives the drivers of the slews left within 15% of the
  limit their strongest drive (six drivers, ``eco: slew at load_slew20799
  (sky130_fd_sc_hd__buf_4) cured by sky130_fd_sc_hd__buf_16``), legalized
  in place with eleven nets routed again. Sign-off then read::

    PASS  electrical   19 of 19 items passed
    PASS  slack        48 of 48 items passed
    figures: setup_slack_ns=1.4033 hold_slack_ns=0.1167

Power by part
-------------

Power at the workload (tt_025C_1v80, test idle) is 120.94 mW against the
goal of 121.5 mW: 118.99 mW of 1.2.1 and 1.95 mW more in the Liberty part,
by ``scripts/power_breakdown.py`` on sign-off's instance table of each
release (1.2.1 from a power-only run on its database built from 1939d9c).

.. list-table::
   :header-rows: 1

   * - Part
     - 1.2.1 (mW)
     - 1.3 (mW)
   * - Logic (the test multiplexers on the macros' inputs among it)
     - 20.134
     - 22.868
   * - Registers
     - 23.259
     - 23.501
   * - of which SRAM wrappers (read-data registers, fail bits)
     - 1.842
     - 2.014
   * - of which register file and crossings
     - 1.785
     - 2.056
   * - of which memory test sequencer (139 flops, gate closed)
     - none
     - 0.000
   * - Clock buffers
     - 6.991
     - 5.971
   * - Clock gates (28 and 29)
     - 0.163
     - 0.169
   * - Macros, Liberty part
     - 18.445
     - 18.433
   * - Table total (power.macro_mw's 50 mW aside)
     - 68.991
     - 70.941

The test's clock gate is closed in every cycle of the workload (gate
check), so the sequencer draws nothing there. The logic grows by 2.7 mW,
the multiplexers on the macros' inputs and repair buffers that the new
tree's placement kept, while the new tree saves 1.0 mW.

Clock tree
----------

Insertion at ss is 3.178 ns (registers 3.136 ns) and skew 0.332 ns over
registers and SRAM pins (tt 1.749 / 0.184 ns, ff 1.179 / 0.135 ns), by
``make clock-tree`` on the extracted first-pass database, against the plan's
3.35 ns. Release 1.2 read 3.254 ns. The latest sink is an SRAM clock pin
behind its port gate (``make timing-notes``, ss)::

  latest sink: u_slot_ram0.u_macro/clk0, late arrival 3.178 ns, 7 cells, 4 inverters
  by stage:
    pin to root             1 cells      12.1 um of wire   0.4990 ns
    trunk                   1 cells    1360.0 um of wire   0.4870 ns
    branch                  3 cells    1009.9 um of wire   1.1931 ns
    gate and feed buffer    2 cells    1068.2 um of wire   0.9988 ns
    leaf                    0 cells      11.3 um of wire   0.0002 ns

The branch behind the spine (1.19 ns) and the port gate's feed (1.00 ns,
1,068 um of feed wire to u_slot_ram0's gate) bind. HCLK's tree reads 1.286
ns at ss and 0.215 ns of skew.

Own checks
----------

On the first-pass database: scan shift through the 12 chains (11,046 flops,
920 or 921 each, one lockup latch), the bypass step (1,667 flops behind
u_dec_reset_sync and 208 behind u_hclk_cross_reset reset and then released
with the clocks stopped), four-state reset in every reset case, clock tree
at every corner, the three manufacturability rules (279 trunk nets on met3
and met4, 678 reserved tracks clear, 14,865 padded cells clear), the rule
script, the timing models within 0.02 ns of the flat netlist at every
corner, and the gate check (29 gates; u_memory_test_gate closed in all
151,705 workload cycles and passing each of the 166,293 edges of a claim
and test; the port rules hold in the memory-test run). All passed. ``make
pins-compare`` against 1.2.1's abstract (built from 1939d9c) found the
outline, every pin, each edge's order and the pin tables equal. Spare
groups: 28, the farthest target (u_ext_ram4) 79.5 um from its group.
The SRAMs' early dout change leaves +0.917 ns at ff at worst, from the kit
model's arbitrary 1 ns.

The views differ from 1.2.1's in 219 of 244 arcs at ss by more than 0.05 ns
and have eight more (HWDATA[15:12], which MASK reads); the list is
runs/22_views_diff.txt, generated from the first-pass views.

Bench
-----

Sign-off's design check accepts twelve runs. The memory-test runs were
first written as seventeen, one for each fault, so the three format runs
became one run over all groups and never_pass and late_fail one run, their
checks unchanged, and the memory test took three runs: memtest (clean test
and figure, the START sweep from E0-4 to E0+4 around a codeword's first
word, requests while pending and running), memtest_resets and
memtest_faults (ten faults at once, one a bank: a full test with the masked
bank left out, then each faulty bank alone until its record). The twelve
runs take 74 s in sign-off. The first bench followed the specification as
first written (s_ready low 30,726 cycles, a START taken in the second cycle
after HRESETn) and failed on the RTL; the specification was corrected to
what the RTL does and the review asked for (3623e75, ad2c0eb), and the
bench to it.

Mutants were drawn over the new RTL: 27 of 30 and 17 of 20 caught. The
survivors (24, 25, 29, 94, 98) lie in RTL that 1.3 did not change; no new
test was written for them (README, Known limitations).

Not run
-------

- The gate-level runs with the corrected hook were not repeated in a
  whole sign-off before the release run, apart from the two runs above;
  run 23 has them.
- No power figure with a test running.
