SCPPM decoder block: integration notes
======================================

The block ``scppm_decoder`` is a hard macro, placed four times on the chip.
Each copy takes whole codewords from the slot synchronizer on its west edge,
sends the decoded frames to the frame processor on its east edge, and is
configured and watched over AHB-Lite on its north edge. Ports and registers
are specified in *SCPPM decoder block: ports and registers*, and the
floorplan in *SCPPM decoder block: specification*, section Floorplan and
clocking. These notes cover what the chip top must provide and what it
receives.

The views listed under Hand-off views are built by make from the routed
database. Figures name the run that gave them; those of release 1.3.1's
ECO come from its working build (run 25), which its release run 26 rebuilt
byte for byte, and those of release 1.3's layout from run 22. Release 1.4
is the block for the 93.75 MHz grade, and release 1.3.1, a functional ECO
on the routed 1.3 database, stays the release for 78.125 MHz. Their
changes are listed first, the newer first. Release 1.3's views should not
be used for new work.

Release 1.4
-----------

Release 1.4 runs clk_dec at 93.75 MHz, the 3.0 GHz slot rate of a receiver
derivative divided by 32, for four copies that take up to 1,800 codewords
a second. Each copy then has 2.22 ms a codeword, the same 208,333 clk_dec
cycles as at 78.125 MHz (*SCPPM decoder block: specification*, section The
93.75 MHz grade). Its views are those of the 93.75 MHz grade. Release 1.3.1
stays the signed-off release of the 78.125 MHz grade, and its views remain
the ones for a chip that runs clk_dec at that clock. For the chip top:

- **Unchanged.** Function, ports and registers (1.3.1's, with the waiting
  START), outline, pins and their order, the power grid and its met5 feed
  points, the reserved met4 tracks, the 12 scan chains and their ports,
  the rule script's rules, HCLK at 50 MHz, the shift clock at 20 MHz and
  both minimum reset lengths (Resets, below).
- **Clock.** clk_dec is constrained at 10.666 ns, its period of 32/3 ns
  rounded down to the picosecond. The port budgets keep their values in
  ns, so the chip's side of each path has the time that it had with 1.3.1.
- **Constraints.** The crossings and dec_rst_n's assertion are bounded to
  one clk_dec period, 10.666 ns (Timing models, below).
- **Cycle figures.** Every figure in clk_dec cycles is 1.3.1's, among them
  the ITER_MAX table and the memory test's 30,723 cycles, so in time each
  is five sixths of its length at 78.125 MHz. A memory test holds the
  memories for 327.7 us.
- **Power.** The IR-drop analysis takes 6 mW for each SRAM, and the
  workload's power with the memory test idle is held at most 150 mW.

Release 1.3.1
-------------

Release 1.3 accepted a write of START and then dropped it while the memory
test's crossing was in reset or had not yet seen its acknowledge, which is
exactly when boot software starts the test after releasing both resets.
Release 1.3.1 keeps such a START in a new register of the register file
(``waiting``, on HCLK, cleared by HRESETn alone) and hands it over once the
crossing can take it, and a START that meets a running test now waits for
that test to end instead of being ignored (*SCPPM decoder block: ports and
registers*, section Memory test). The interface rows of 1.3 that stated
the loss are withdrawn. For the chip top:

- **Unchanged.** Outline, pins and their order, port budgets, the power
  grid, the 12 scan chains and their ports, the clock tree apart from one
  new HCLK sink, every cell of 1.3 other than the 93 gates that the ECO
  removed, and the behaviour while no START meets a reset or a test.
- **Power-up.** Both resets released, then START in the next cycle, is now
  served (Resets, below).
- **Views.** Take the 1.3.1 views whole. The arcs that move by more than
  0.05 ns against 1.3's are listed in runs/25_views_diff.txt (``make
  eco-views-diff``).
- **Scan.** The new register joins the end of the chain from scan_in[0] to
  scan_out[9], behind 1.3's last HCLK flop, so that chain holds 921 flops
  like six others and the scan_out port is now driven from the new flop.
  The spare groups' flops are on clk_dec and have no scan input, so the
  flop is a new scan cell rather than a spare; the nearest spare group is
  107 um from the register file, and the new gates stand 85 um from its
  middle on average, so no spare gate was nearer than a new cell.
- **Timing.** Setup slack +1.387 ns and hold +0.117 ns at sign-off (1.3:
  +1.403 and +0.117 ns). 35 arcs at ss_100C_1v60 move by more than 0.05 ns:
  scan_out[9]'s clock-to-output by +1.40 ns, since the new register now
  drives it, the AHB inputs' setup arcs by up to +0.63 ns (HWDATA[0]) and
  HRDATA's outputs by up to +0.14 ns, all inside their budgets. HCLK's
  latest sink is now the new register, at 1.336 ns at ss (1.3: 1.286 ns),
  and HCLK's skew 0.263 ns (1.3: 0.214 ns). clk_dec's tree is 1.3's.
- **Power.** 121.00 mW on the workload with the test idle (goal 121.5 mW;
  1.3: 120.96 mW).


Release 1.3 is a new implementation of the block, from the RTL on, within
release 1.2's floorplan. The RTL adds a test of the ten SRAMs that software
starts through three new registers (*SCPPM decoder block: specification*,
section Memory test), and each reset synchronizer's test bypass is now a kit
mux cell in the RTL, so synthesis can no longer merge it with the logic
around it. The layout times scan_en in shift, plans its spare groups by
distance, and writes hand-off SDCs that need no sign-off tool. For the chip
top:

- **Unchanged.** Outline, pins and their order, port budgets, macro places
  and orientations, the power grid and its met5 feed points, the reserved
  met4 tracks, the scan ports and the 12 chains, the rule script's rules,
  the registers up to 0x024, and the behaviour at the ports while no memory
  test is requested.
- **Registers.** MEMTEST_CONTROL, MEMTEST_STATUS and MEMTEST_FAILURE at
  0x028, 0x02C and 0x030 (*SCPPM decoder block: ports and registers*,
  section Registers). Note that a write of 1 to bit 0 of 0x028, which 1.2.1
  ignored, now starts a test.
- **Views.** Every view is new: GDS, LEF abstract, netlist, SPEF, timing
  models and SDCs. Take the 1.3 models whole. 219 of the 244 arcs at ss_100C_1v60 move by more than
  0.05 ns against 1.2.1's (179 at tt, 142 at ff), listed in
  runs/22_views_diff.txt (``make views-diff`` with 1.2.1's views as the
  reference). MASK gives HWDATA[15:12] eight arcs that 1.2.1's models did
  not have. HCLK's tree is later, so the AHB inputs' setup arcs grow by up
  to 1.28 ns, inside their 11 ns budget, and dec_rst_n's recovery arc on
  clk_dec moves from -0.753 to -0.052 ns at ss.
- **Clock tree.** Built again, with a second inverter beside the root for
  the unit and merge-table gates and a clock buffer of its own feeding each
  SRAM port gate. clk_dec's insertion delay is 3.178 / 1.749 / 1.179 ns and its skew over
  registers and SRAM pins 0.332 / 0.184 / 0.135 ns at ss / tt / ff (run
  22), against the specification's unchanged limits of 3.5 ns and 0.6 ns.
- **Power.** The workload draws 120.94 mW with the memory test idle
  (sign-off goal 121.5 mW; 1.2.1: 118.99 mW), and the static IR drop at
  the feed points is 0.83% (run 22).
- **Spare cells.** A group stands within 100 um of each reset synchronizer
  and SRAM wrapper, and every group also holds cells of drive 4 (Spare
  cells, below).
- **Scan.** scan_en is timed in shift at the tester's budget, and so is the
  capture cycle (Scan, below).
- **SDC.** The hand-off SDCs name their reference registers and source
  nothing from the sign-off tool (Hand-off views, below).

Memory test
~~~~~~~~~~~

The test writes and reads every word of the ten SRAMs with March C- in six
data backgrounds and records the first failing read. It runs only while
the decoder is idle, and it raises no interrupt, so software polls for its
end. It is meant for production test and for power-up, once the power-up
sequence under Resets is done and before the first codeword is sent. A
START that meets a codeword being loaded, decoded or sent waits until that
codeword has left, and from then on s_ready stays low until the test ends.

The register sequence is the interface's (*SCPPM decoder block: ports and
registers*, section Memory test):

#. Write MEMTEST_CONTROL with START (bit 0) at 1 and MASK (bits 17:8) set
   for any bank to leave out, normally none. Release 1.3.1 takes the write
   in any cycle after the resets, also in the first one.
#. Read MEMTEST_STATUS and MEMTEST_CONTROL. PENDING reads 1 and MASK the
   value written. Another MASK means that a START from elsewhere was
   pending and this one was ignored.
#. Read MEMTEST_STATUS until PENDING is 0. The test then holds the
   memories, or dec_rst_n cleared the START. PENDING stays 1 while
   dec_rst_n is held low and while a running test or a codeword in
   progress finishes.
#. Wait 16 HCLK cycles, then read MEMTEST_STATUS until DONE is 1 or
   RUNNING is 0. Both at 0 mean that dec_rst_n aborted the test or cleared
   the START, which must then be started again.
#. FAILED and the fail bits of that read are the result. MEMTEST_FAILURE
   holds the first failure, with VALID at 1 when FAILED is 1.

From an idle block the test takes the memories at the fifth or sixth
clk_dec edge after the START, holds them for 30,723 clk_dec cycles
(393.3 us at 78.125 MHz, 327.7 us in release 1.4), and DONE reaches the
status copy at most 16 HCLK cycles later. s_ready is low for 30,725
cycles. A codeword in progress adds its own decode and output time.

FAILED means that some tested port returned a word other than the one
expected. The fail bits name each failing bank and port. MEMTEST_FAILURE
names the first failing read: BANK and PORT the macro and the port that
read (banks 0 to 3 are ``u_slot_ram0`` to ``u_slot_ram3``, 4 to 8
``u_ext_ram0`` to ``u_ext_ram4`` and 9 ``u_metric_ram``), ELEMENT and
BACKGROUND the step of the algorithm, and ADDRESS the word. When banks fail
in the same cycle the lowest is recorded, and later failures set fail bits
alone. A status copy made in the one cycle between a fail bit and the
record shows FAILED at 1 with VALID at 0, so judge the record once DONE
reads 1.

The test finds these faults at each of the 15 tested ports (port 0 of the
slot and extrinsic banks, port 1 of the extrinsic banks and of the metric
bank, whose port 0 only writes):

- stuck-at and transition faults of every cell,
- address decoder faults, since every element runs up or down through the
  addresses and the extrinsic banks read on port 1 in every other
  background,
- coupling between cells that are written with opposite values, which the
  six backgrounds give every pair of bits in a word,
- a port gate that never opens, since the test's accesses pass through the
  same port gates as the decoder's.

It does not test the byte masks, which are tied high, the slot banks' port
1, which is unused, or the port gates' wordline rule (*SCPPM decoder block:
design review*, R35), since read data cannot show whether a row stayed open
after an access. The decoder's own paths into the test multiplexers are
covered by scan.

Afterwards every word of a tested bank holds 0x0000FFFF unless a fault
changed it, and a masked bank keeps its contents. The registers up to
0x024 keep their values, and the next codeword decodes exactly as after a
reset. A test cut short by dec_rst_n leaves the memories undefined, as any
clk_dec reset does.

Release 1.2.1
-------------

Release 1.2.1 is release 1.2 with a metal-only ECO on its routed database.
Synthesis had merged the decoder reset synchronizer's test bypass into one
a222oi cell with a consensus term (dec_rst_n & stage2), through which
dec_rst_n reached the whole clk_dec domain past the synchronizer, and the
1.2 timing models timed dec_rst_n as a synchronous input of both clocks.
1.2.1 ties that term's two inputs low, to an unused low output of a tie
cell 15 um away, so the gate is left as exactly the bypass
(*SCPPM decoder block: specification*, section Test bypass). It also routes
again the two clock trunk nets that had met2 outside their cells. Five nets
change, and no cell is added, moved, removed or resized (run 20; release
run 21). Its build inputs are commit 1939d9c. Its ECO stages, patch and
sign-off configuration are no longer at HEAD, so it builds from that commit
in a worktree of its own.

- **Unchanged against 1.2.** Every cell and its place, the fill, the clock
  tree, outline, pins and their order, port budgets, power grid, reserved
  met4 tracks, scan chains, the rule script, the registers and the
  behaviour at the ports. Power is 118.99 mW on the workload, as 1.2's.
- **New.** The GDS, netlist, SPEF, LEF and timing models, which ``make
  eco-handoff`` at commit 1939d9c builds into build/flow/handoff_1v2v1/. Of
  the 244 arcs of each model one moves by more than 0.05 ns and one is gone
  (``make eco-views-diff`` at that commit, run 20).
- **dec_rst_n.** Its only arc is again a recovery check on clk_dec, written
  in the models as setup_rising: -0.753 ns at ss, -0.444 ns at tt and
  -0.336 ns at ff (1.2: +9.916, +5.294 and +3.369 ns; 1.1: -0.389 ns at ss).
  The arc to HCLK that 1.2's models had is gone. Time dec_rst_n as an
  asynchronous reset, as for 1.1 (Timing models, below).
- **Spare cells.** The ECO used none, so 1.2.1 keeps 1.2's 22 groups. A
  bypass rebuilt from the nearest group's mux2_2 was built first and missed
  the slew limit on its 210 um input wire (run 20).

Release 1.2
-----------

Release 1.2 is a new implementation of the block from synthesis on, made to
lower its power: the SRAM ports, the interleaver's merge tables and its
inner side are clock-gated (*SCPPM decoder block: specification*, section
Clock gates). Its build inputs are commit 24a088e. For the chip top:

- **Unchanged.** Outline, pins and their order (the same shapes as 1.1's,
  ``make pins-compare``), port budgets, macro places and orientations, the
  power grid and its met5 feed points, the reserved met4 tracks, the 12
  scan chains and their ports, the rule script's rules, the registers and
  their behaviour at the ports.
- **New.** Every view: GDS, LEF (its OBS shapes), netlist, SPEF and the
  timing models. 180 of the 244 arcs of the ss model move by more than
  0.05 ns against 1.1's, and one is new (``make views-diff``, run 18). The
  largest are dec_rst_n's setup to clk_dec (-0.39 to +9.92 ns, the 12.8 ns
  bound on the reset taken through a consensus term that synthesis built
  into the reset synchronizer's bypass, which is open in sign-off), a new
  setup arc of dec_rst_n to HCLK, HCLK's minimum period (7.61 to 8.49 ns),
  s_ready's clock to output (9.55 to 8.69 ns) and HRESETn's setup (4.41 to
  3.58 ns). Take the 1.2 models whole, not arc by arc.
- **SRAM contents** are undefined after a clk_dec reset, which may cut an
  access short (specification, SRAM and merge-table clocks).
- **Power.** 118.99 mW on the workload at tt_025C_1v80 (1.1: 137.57 mW),
  of which 50 mW is the allowance of 5 mW for each SRAM that the IR
  analysis and the power figure both take. The drop at the met5 feed
  points is 0.83%.

Release 1.1
-----------

Release 1.1 is release 1.0 with one functional ECO made on its routed
database: the loader's clock gate takes the enable ``loader_active |
s_valid | ~rst_n``, so that it closes while the loader has no work
(*SCPPM decoder block: specification*, section The loader's clock). The
layout had no spare cells, so this is a placement ECO and not a metal-only
one. 38 cells were added and placed in free sites near the gate, 10 gates
of the old enable were removed, and 315 nets were routed again. No other
cell moved or changed size, and the pins, outline, power grid, clock tree,
reserved tracks and rule script are 1.0's. At tag v1.1 (commit e5b0e7a),
``make eco-handoff`` builds the 1.1 views into build/flow/handoff_1v1/,
with the same names as 1.0's.

For the chip top the change shows in five arcs of the timing models, which
move by more than 0.05 ns (``make eco-views-diff`` at tag v1.1, largest table value of
each arc, ss_100C_1v60). Every port budget is still met, and the block's
own slack is unchanged at +1.119 ns.

.. list-table::
   :header-rows: 1

   * - Arc
     - 1.0
     - 1.1
     - Cause
   * - s_valid setup to clk_dec
     - 2.200 ns
     - 2.732 ns
     - s_valid reaches the loader's gate through the new enable
   * - s_valid hold to clk_dec
     - 1.553 ns
     - 1.075 ns
     - The same path
   * - s_ready clock to output
     - 9.230 ns
     - 9.551 ns
     - The s_ready register also drives the new enable
   * - dec_rst_n setup to clk_dec
     - -0.688 ns
     - -0.389 ns
     - The reset bypass of the new enable reads dec_rst_n
   * - clk_dec minimum period
     - 11.823 ns
     - 12.000 ns
     - Within the 12.8 ns period

The power figure at the workload falls from 138.35 to 137.57 mW (run 15).
The IR analysis, the met5 feed points and the SRAM power estimate are
unchanged.

Pins
----

The block is 2,495.26 x 1,782.33 um. Its 188 signal pins lie on three
edges, and every pin position is listed in *SCPPM decoder block: pins of
the LEF abstract*, which is generated from the abstract. The budgets are the
specification's, and every release up to 1.3.1 was closed to them in both
modes and at every corner (release 1.3: sign-off slack, run 22).

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Ports
     - Span along the edge (um)
     - Budget at the chip's side
   * - West
     - met3
     - 51
     - clk_dec, dec_rst_n, ``s_*``, test_mode, scan_en, scan_in[11:0]
     - 726.58 to 1,055.70 from the south end
     - 5.1 ns of the clk_dec cycle for s_valid, s_last and s_data, and
       for s_ready
   * - East
     - met3
     - 48
     - ``m_*``, scan_out[11:0]
     - 759.90 to 896.58 from the south end
     - 5.8 ns for m_ready and the data outputs
   * - North
     - met2
     - 88
     - HRESETn and the other AHB-Lite ports, irq
     - 1,467.63 to 1,512.25 from the west end, over the AHB channel
     - 11 ns of the HCLK cycle, inputs and outputs
   * - North
     - met4
     - 1
     - HCLK
     - 1,503.74, halfway between two reserved tracks
     - none (clock)

The budget is the time that the chip's side of the path may take, counted
from the clock as described under Clocks. The south edge has no pins. In
shift, every port has 10 ns of the 50 ns tester cycle.

Clocks
------

clk_dec runs at 78.125 MHz (93.75 MHz in release 1.4) and HCLK at 50 MHz,
with no phase relation between them. Each copy's clk_dec enters on the
west edge at the logic band, on met3, and HCLK on the north edge over the
AHB channel, on met4 between two reserved tracks. From the pin, clk_dec runs on a met3 trunk at double
spacing to the middle of the band, where its tree starts. The tree was built
and measured on the routed block, with each corner's own cells and
extraction (make clock-tree, release 1.2, run 19):

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion delay, first to last register (ns)
     - Skew over registers and SRAM pins (ns)
   * - clk_dec
     - ss_100C_1v60
     - 2.788 to 3.254
     - 0.466
   * - clk_dec
     - tt_025C_1v80
     - 1.564 to 1.815
     - 0.252
   * - clk_dec
     - ff_n40C_1v95
     - 1.041 to 1.220
     - 0.180
   * - HCLK
     - ss_100C_1v60
     - 0.992 to 1.027
     - 0.035
   * - HCLK
     - tt_025C_1v80
     - 0.568 to 0.586
     - 0.018
   * - HCLK
     - ff_n40C_1v95
     - 0.393 to 0.406
     - 0.013

The specification holds clk_dec to 3.5 ns of insertion delay and 0.6 ns of
skew at every corner. At ss the SRAMs' 20 clock pins, each behind its
port's gate, see clk_dec from 0.050 ns before to 0.175 ns after the
registers' mean. Release 1.3's tree is new: 3.178 ns of insertion and
0.332 ns of skew at ss over registers and SRAM pins (run 22).

- The port budgets (slot input 5.1 ns, data output 5.8 ns, AHB-Lite 11 ns)
  count from the mean arrival of the clock at the block's registers, not
  from its pin. The chip's tree must clock the slot synchronizer, the frame
  processor and the AHB fabric late by about the insertion delay above, or
  the chip top must take that delay off its own side of each budget. The
  Liberty models carry the insertion delay in their arcs, so timing the chip
  against them accounts for it.
- The four copies need no skew between them, since they share no path.
- s_valid must come straight from a register. It also enables the slot
  loader's clock gate with no register in between, so a glitch on it would
  reach a clock.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Timing at the pin
     - Minimum length
     - What it clears
   * - dec_rst_n
     - Asynchronous. The block synchronizes its release to clk_dec, two
       clk_dec edges after the pin rises.
     - 60 ns (three HCLK periods, and 4.7 clk_dec periods at 78.125 MHz or
       5.6 at 93.75 MHz)
     - The whole clk_dec domain (loader, decoders, output, counters and
       status) and, through a synchronizer on HCLK, the HCLK half of every
       crossing. CONFIG and IRQ_STATUS keep their values.
   * - HRESETn
     - Released in step with HCLK, within the 11 ns AHB input budget. It
       reaches the HCLK flops without a synchronizer.
     - 38.4 ns (three clk_dec periods at 78.125 MHz and 3.6 at 93.75 MHz),
       so two HCLK cycles
     - The register file and the HCLK half of every crossing. A codeword in
       progress is finished with its own configuration.

The lengths hold with both clocks running, because each reset must be seen
by a synchronizer of the other clock. Either reset may be applied alone.
What each does to the other domain and to traffic in progress is specified
in *SCPPM decoder block: ports and registers*, section Resets. Note that
s_ready stays low for a few clk_dec cycles after dec_rst_n rises, and that
the first AHB access after HRESETn rises is served normally.

The memory test's request crossing leaves these lengths as they are. A
reset does this to a test:

- dec_rst_n, alone or with HRESETn, aborts a test that is claimed or
  running, clears its request, MASK, status and record, and leaves the
  memories undefined. No test starts when the reset ends.
- HRESETn alone lets a running test run to its end. A START that is still
  pending or waits is cleared with MASK and no test runs. From release
  1.3.1 a START written in any cycle after HRESETn rises is served, after
  the running test if there is one. In release 1.3 a START in the first
  three HCLK cycles after HRESETn rose was ignored.

At power-up:

1. Hold dec_rst_n and HRESETn low, test_mode and scan_en low.
2. Start clk_dec and HCLK, and keep both resets low for at least their
   minimum lengths with both clocks running.
3. Release HRESETn, then write CONFIG and IRQ_ENABLE.
4. Release dec_rst_n. The block raises s_ready when it can take the first
   word.
5. To test the memories, run the memory test (Release 1.3, Memory test)
   before the first codeword is sent. From release 1.3.1 the START may be
   written in the first HCLK cycle after both resets are released, or even
   while dec_rst_n is still low: it waits in the register file and the test
   runs once the clk_dec domain is out of reset. With release 1.3 it had
   to wait until a read of STATUS returned DEC_RESET at 0 and three more
   HCLK cycles had passed after HRESETn.

The two resets may also be released in the other order or together. A
codeword whose first word arrives before CONFIG is written is decoded with
CONFIG's reset value (PPM-16, rate 1/2).

Slot synchronizer
-----------------

- Send exactly one codeword's words (945, 1,260 or 1,890 for PPM-4, -8 and
  -16) with s_last on the last. A codeword with s_last early or late is
  dropped and counted in FRAMING_ERRORS.
- Once s_valid is high, hold it and s_data until s_ready is high at a clock
  edge. s_ready can stay low for a whole decode, from the last word of one
  codeword until the output iteration of that codeword starts, and through
  a memory test, so the synchronizer must hold the next codeword or offer
  it to another copy.
- The block loads the next codeword during the output iteration's outer
  half. Its decode keeps pace only if the codeword is ready by then
  (specification, section ITER_MAX).

Frame processor
---------------

- A frame is ceil(K/32) words (157, 236 or 314 for rates 1/3, 1/2 and 2/3),
  with m_last on the last. m_error is valid only with m_last.
- m_ready may stay low for any time, and the block loses nothing, but every
  cycle of back-pressure lengthens that codeword's decode.
- When dec_rst_n falls during a frame, m_valid falls at once and the frame
  ends without m_last. The frame processor must drop the partial frame,
  because the next word it receives begins a new one. The chip top must
  therefore tell it when it asserts a copy's dec_rst_n.

Configuration
-------------

- Write CONFIG before the first word of the codeword that it is meant for.
  A write that completes within 12 HCLK cycles after that word is accepted
  may apply to that codeword or to the next. Later writes apply to the
  next codeword, and never to one already loading, decoding or sending.
- Format and rate must match what the slot synchronizer sends, because the
  block counts words by the format.
- Program ITER_MAX (CONFIG[11:8] holds ITER_MAX - 1) no higher than the
  specification's ITER_MAX table gives for the format, or a codeword that
  never passes its CRC takes longer than the 208,333 cycles that each copy
  has (2.67 ms at 78.125 MHz, 2.22 ms at 93.75 MHz).

Interrupts
----------

irq is a level on HCLK, high while IRQ_STATUS and IRQ_ENABLE share a set
bit. Software clears a bit by writing 1 to it. Status and counters are
copied from clk_dec and may be up to 16 HCLK cycles older than the event.
Neither reset nor the memory test raises an interrupt.

Scan
----

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Chains
     - 12, balanced to within one flop, with one lockup latch where a chain
       passes from clk_dec to HCLK. Release 1.0 had 895 or 896 flops a chain
       (10,746 in all, run 13). Release 1.3's flops and the wrappers' fail
       bits join the same chains, 920 or 921 flops a chain (11,046 in all, run 22)
   * - Inputs, outputs
     - scan_in[11:0] on the west edge, scan_out[11:0] on the east edge
   * - Controls
     - test_mode, 1 through a scan test and 0 in function. scan_en, 1 to
       shift, 0 in a capture cycle and 0 in function
   * - Shift and capture
     - test_mode = 1, clk_dec and HCLK both at 20 MHz from one tester clock
       and in phase. 10 ns of the 50 ns cycle outside the block for
       scan_in, scan_en and scan_out, with 0 ns as the earliest arrival
   * - Resets in test
     - The reset synchronizers are bypassed. Hold dec_rst_n and HRESETn high
       while shifting

Chains cross between the two clocks through lockup latches, so the tester
must drive both clocks together. scan_en is also the test enable of every
clock gate, so gated clocks run throughout shift. Test patterns are not
part of the hand-off.

From release 1.3 the shift constraints time scan_en like every other input,
with the tester's budget, at every scan mux and at every clock gate's test
enable. Both of its edges are checked, so the step into a capture cycle and
out of it is timed at the shift clock, and there is no separate capture
mode. Releases up to 1.2.1 held scan_en at 1 in shift, and its edges were
never timed.

Each synchronizer's bypass (``u_dec_reset_sync`` and
``u_ahb_registers.u_hclk_cross_reset``) is a kit mux2_2 in the RTL with
test_mode on its select, under dont_touch in synthesis and placement. In
test mode dec_rst_n therefore reaches every reset pin behind a bypass
directly. The scan shift check (``make scan-shift``) shows it on the
netlist: with test_mode high, dec_rst_n low resets every flop behind a
bypass, and dec_rst_n raised with both clocks stopped releases all of
their reset pins at once. The chains are then flushed to show that no flop
is held in reset. In release 1.3 it saw 1,667 flops behind
``u_dec_reset_sync`` and 208 behind ``u_hclk_cross_reset`` reset and
released (run 22).

Power
-----

The block has one supply and one ground net, which also feed the SRAMs'
vccd1 and vssd1 pins. Its supply pins are the met5 straps, 1.6 um wide at a
60 um pitch, which run east and west across the block and end at the
core's west and east edges. The LEF abstract shows them as pins.

.. list-table::
   :header-rows: 1

   * - Net
     - Straps fed
     - Feed points
     - First and last strap centre (y, um)
   * - VDD
     - 30
     - x = 11.12 and 2,484.84 um on each strap, 1 um inside its ends
     - 43.71 to 1,738.27
   * - VSS
     - 30
     - as VDD
     - 40.31 to 1,741.67

The chip's met5 grid must join every one of these straps at both ends, or
over the block at points no farther apart, since the block's figures assume
these 60 points a net and no others.

- The static IR drop of this level on the worse rail was 0.98% (17.6 mV)
  in release 1.0 and 0.83% in releases 1.2, 1.2.1 (run 21) and 1.3 (15 mV,
  run 22). It is taken with 5 mW for each of the ten SRAMs
  and the logic's power from the workload simulation, measured from the
  feed points above as ideal sources, and it is an estimate, because the
  SRAMs have only a typical view.
- The specification's limit of 2% covers the drop from the chip's pads to
  the block's cells, and the drops of the levels add. The chip top therefore
  has what remains of the 2% after release 1.3's drop for its own grid,
  from the pads to these feed points, at the current of four copies.
- The workload drew 118.99 mW at tt_025C_1v80 in releases 1.2 and 1.2.1
  (sign-off power check, run 21), and 120.94 mW in release 1.3 with the
  memory test idle (run 22). The figure holds the SRAMs' own energy as
  well as the 5 mW each that the drop analysis assumes, so the chip's grid
  should be sized for the workload figure.
- A memory test clocks every tested SRAM port in nearly every cycle, and
  no power figure is taken with one running.

Routing over the block
----------------------

- met1 to met3 belong to the block.
- met4 belongs to the block except one track in four. The reserved tracks
  lie on the kit's met4 grid at x = 0.46 + 3.68 j um from the block's west
  edge and are free from the north edge to the south edge, except over the
  macros, where met4 is taken by the macros themselves. The chip may route
  one minimum-width (0.3 um) wire on each. They run through the whole block
  height only where a channel of the north row lies over one of the south
  row, which includes the two edge channels. The LEF abstract shows them
  open.
- met5 belongs to the chip, apart from the block's power straps, which the
  LEF abstract shows as pins and leaves open elsewhere. The straps end at
  the core's edges, 10.12 um inside the block's west edge and 10.34 um
  inside its east edge, so the chip's met5 reaches into the outline to join
  them.

Spare cells
-----------

The placement carries groups of spare cells for a metal-only fix after
hand-off. From release 1.3 they are planned by distance. Groups stand in a
grid of 8 by 2 over the logic band and just outside the mouth of every
channel 40 um wide or more, as before, and a group is added beside every
reset synchronizer (``u_dec_reset_sync``,
``u_ahb_registers.u_hclk_cross_reset``) and every SRAM wrapper that none of
these reaches within 100 um. The distance is Manhattan, from a group's
centre to the nearest cell of the target, and a wrapper counts only its
cells within 30 um of its macro. After legalization the placement measures
every target again and stops if one has no group within 100 um. Its report
build/flow/reports/8_spare_groups.rpt lists each group with its place, what it was
placed for and its nearest target, and each target with its nearest group
and distance. Release 1.3 has 28 groups (run 22):

.. list-table::
   :header-rows: 1

   * - Group
     - x, y (um)
     - Placed for
     - Nearest target, distance (um)
   * - spare_0
     - 164.4, 806.1
     - band
     - u_slot_ram0, 104.0
   * - spare_1
     - 163.2, 973.4
     - band
     - u_ext_ram0, 134.5
   * - spare_2
     - 475.0, 808.2
     - band
     - u_slot_ram0, 144.4
   * - spare_3
     - 476.2, 973.0
     - band
     - u_ext_ram1, 190.4
   * - spare_4
     - 783.2, 807.5
     - band
     - u_slot_ram1, 186.3
   * - spare_5
     - 782.0, 972.0
     - band
     - u_dec_reset_sync, 197.6
   * - spare_6
     - 1093.4, 807.1
     - band
     - u_hclk_cross_reset, 199.0
   * - spare_7
     - 1091.7, 972.0
     - band
     - u_hclk_cross_reset, 33.5
   * - spare_8
     - 1401.9, 807.3
     - band
     - u_slot_ram2, 252.3
   * - spare_9
     - 1400.8, 972.2
     - band
     - u_ext_ram2, 172.5
   * - spare_10
     - 1710.1, 807.7
     - band
     - u_slot_ram2, 188.6
   * - spare_11
     - 1711.1, 972.8
     - band
     - u_ext_ram3, 82.2
   * - spare_12
     - 2020.0, 808.2
     - band
     - u_slot_ram3, 143.7
   * - spare_13
     - 2019.2, 972.2
     - band
     - u_ext_ram3, 107.6
   * - spare_14
     - 2330.3, 807.7
     - band
     - u_slot_ram3, 96.4
   * - spare_15
     - 2329.4, 972.2
     - band
     - u_ext_ram4, 79.5
   * - spare_16
     - 995.5, 749.6
     - channel
     - u_slot_ram1, 102.3
   * - spare_17
     - 1500.4, 750.2
     - channel
     - u_slot_ram2, 96.6
   * - spare_18
     - 512.1, 1029.9
     - channel
     - u_ext_ram1, 97.6
   * - spare_19
     - 997.1, 1029.1
     - channel
     - u_ext_ram1, 18.4
   * - spare_20
     - 1490.3, 1029.3
     - channel
     - u_ext_ram2, 83.2
   * - spare_21
     - 1982.9, 1029.9
     - channel
     - u_ext_ram3, 13.6
   * - spare_22
     - 346.8, 1034.5
     - u_ext_ram0
     - u_ext_ram0, 18.9
   * - spare_23
     - 1400.2, 563.6
     - u_metric_ram
     - u_metric_ram, 16.1
   * - spare_24
     - 388.2, 762.5
     - u_slot_ram0
     - u_slot_ram0, 14.3
   * - spare_25
     - 897.1, 748.9
     - u_slot_ram1
     - u_slot_ram1, 13.8
   * - spare_26
     - 1582.2, 752.5
     - u_slot_ram2
     - u_slot_ram2, 17.2
   * - spare_27
     - 2085.7, 742.0
     - u_slot_ram3
     - u_slot_ram3, 11.9

.. list-table::
   :header-rows: 1

   * - Target
     - Nearest group
     - Distance (um)
   * - u_dec_reset_sync
     - spare_19
     - 60.5
   * - u_ahb_registers.u_hclk_cross_reset
     - spare_7
     - 33.5
   * - u_ext_ram0
     - spare_22
     - 18.9
   * - u_ext_ram1
     - spare_19
     - 18.4
   * - u_ext_ram2
     - spare_7
     - 73.8
   * - u_ext_ram3
     - spare_21
     - 13.6
   * - u_ext_ram4
     - spare_15
     - 79.5
   * - u_metric_ram
     - spare_23
     - 16.1
   * - u_slot_ram0
     - spare_24
     - 14.3
   * - u_slot_ram1
     - spare_25
     - 13.8
   * - u_slot_ram2
     - spare_26
     - 17.2
   * - u_slot_ram3
     - spare_27
     - 11.9

Each group has one each of nand2_2, nor2_2, inv_2, mux2_2, a21oi_2,
o21ai_2, buf_2, buf_4, inv_4 and mux2_4, a dfrtp_1 and a dfxtp_1, and a
conb_1 that ties every input low. The flops' clock pins are on clk_dec, so
they are clocked and timed like the design's registers (their D and reset
held low). The cells are counted apart from the function's cells
(instances ``spare_N_*``). The gates are dont_touch. The flops are not, so
that repair may size them.

Releases 1.2 and 1.2.1 had 22 groups, in the band grid and at the channel
mouths alone, and no gate stronger than drive 2. The nearest group stood
about 150 um from the decoder reset synchronizer, and the bypass that 1.2.1
first rebuilt from it missed the slew limit (run 20).

A metal-only fix uses the groups without moving any cell. The new logic is
drawn from the nearest group, each input is taken off the group's tie net
and wired to its source, the output is wired to its loads, and only the
nets whose pins changed are routed again, on met1 to met4 outside the
reserved tracks. A spare flop is already on clk_dec, and one that must be
reset takes its reset from the clk_dec reset net in place of the tie. The
fix then goes through the sign-off configuration with a [frozen] table
that keeps placement and base layers.

Hand-off views
--------------

``make handoff`` builds the views of release 1.4 into build/flow/handoff/
from a clean checkout, and ``make signoff`` builds them and runs release
1.4's sign-off configuration and the project's own checks on the same
database. The earlier releases build from their commits, each in a
worktree of its own, as the README says: 1.3 and 1.3.1 from 9bf5b36, where
``make handoff`` builds 1.3's views and ``make eco-handoff`` 1.3.1's into
build/flow/handoff_1v3v1/ (runs 22, 23 and 26), 1.2.1 from 1939d9c, where
``make eco-handoff`` builds its views into build/flow/handoff_1v2v1/, 1.2
from 24a088e, 1.1 from e5b0e7a and 1.0 from 9f09d28.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - scppm_decoder.gds
     - The routed block with the SRAM layouts merged
   * - LEF abstract
     - scppm_decoder.lef
     - Outline, pins by edge and layer, the met5 straps as supply pins, met1
       to met4 obstructed apart from the reserved met4 tracks, met5 open
   * - Liberty
     - scppm_decoder_ss_100C_1v60.lib, _tt_025C_1v80.lib, _ff_n40C_1v95.lib
     - One timing model a corner, each written in a session of its own
       with that corner's cells and extracted wires
   * - Netlist
     - scppm_decoder.v
     - The scan-inserted, routed Verilog netlist
   * - SPEF
     - scppm_decoder_<corner>.spef
     - Parasitics of the routed block: the kit's maximum RC at ss, nominal at
       tt and minimum at ff
   * - SDC
     - scppm_decoder_func.sdc, scppm_decoder_shift.sdc
     - The constraints of ``func`` and ``shift`` as sign-off reads them,
       with clocks propagated and each clock's port budgets referred to a
       named register, the one nearest the clock's mean arrival on the
       routed database at the slow and fast corners. They source nothing
       from the sign-off tool, and hold for this netlist alone
   * - Rule script
     - rules.tcl
     - The manufacturability rules (signal and clock layers, the trunk rule
       at double spacing, padding, reserved met4 tracks)

The abstract below is the north edge over the AHB channel (x 1,420 to 1,560
um, y 1,676 um to the edge). All 38 reserved met4 tracks in the window are
open, through the channel and down to the macros on either side (u_ext_ram2
to the west, u_ext_ram3 to the east), whose met4 is their own. The AHB pins
are on met2 and HCLK on met4 (``make abstract-picture``).

.. image:: abstract_corner.png

Rule script
~~~~~~~~~~~

rules.tcl is made from the rules stage's own script. It needs no setting
from this project's flow: each one that it reads has this block's value as a
default, and can be changed in the environment. Source it in an OpenROAD
session that holds the chip's database and the cells' Liberty, before
placement, and again before each legalization, since padding is not kept
in the database. It adds the reserved-track obstructions on met4 across the
die outside the macros, the trunk rule, and the padding of every
combinational master with five or more signal pins. ``make rules-script``
runs it in this way, with an empty environment, on the block's floorplan, and
compares the result with the rules stage (1,803 obstructions and 156 padded
masters, release 1.0, run 13).

Timing models
~~~~~~~~~~~~~

The models carry the clock insertion delay in their arcs: setup and hold
checks hold the capture latency, clock-to-output arcs the launch latency. Read
back into the timer, each model was compared with the flat routed netlist at
its own corner, under the same clocks, uncertainty, port delays and loads
(``make views-check``). Release 1.3's models lie within 0.02 ns of the
flat netlist or below it at every corner, 163 timed ports (run 22). Worst
slack in ns at ss_100C_1v60 for release 1.0's models:

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup, model
     - Setup, flat
     - Hold, model
     - Hold, flat
   * - s_valid, s_last, s_data
     - 4.923
     - 4.923
     - -1.322
     - -1.322
   * - s_ready
     - 1.519
     - 1.522
     - 5.006
     - 5.010
   * - m_ready
     - 5.507
     - 5.507
     - -1.508
     - -1.508
   * - m_valid, m_last, m_error, m_data
     - 2.548
     - 2.550
     - 3.287
     - 3.289
   * - AHB inputs
     - 4.507
     - 4.507
     - -0.442
     - -0.442
   * - AHB outputs
     - 4.863
     - 4.865
     - 1.999
     - 2.001
   * - irq
     - 5.331
     - 5.335
     - 2.908
     - 2.910
   * - scan_out
     - 1.527
     - 1.741
     - 3.212
     - 3.214

The port delays in this comparison count from the clock at the port, not
from the budgets' reference inside the block, so the negative input hold
figures only show the insertion delay and are no miss. At every corner the
model is within 5 ps of the flat netlist or below it, except scan_out, where
it is 0.215 ns pessimistic at ss.

The models cannot carry everything that the block's constraints say. The
chip top must constrain these itself:

- The two clocks are asynchronous. The block's SDC bounds the crossings to
  one clk_dec period with ``set_max_delay -ignore_clock_latency`` (12.8 ns
  in release 1.3.1, 10.666 ns in release 1.4) and cuts their hold checks.
  The models hold no exception. The only crossing seen at a port is
  scan_out[9], which is launched by HCLK and constrained on clk_dec, and
  there the insertion delay inside its arc makes the model pessimistic.
  Set the clocks as asynchronous groups at the chip top.
- dec_rst_n has a recovery arc on clk_dec and no removal arc (1.1 and 1.2.1;
  the 1.2 models were wrong here, see Release 1.2.1). Release 1.3's bypass
  is a kit cell in the RTL, and its recovery arc reads -0.052 ns at ss
  (runs/22_views_diff.txt). The
  block's SDC bounds it to one clk_dec period and cuts its hold check.
  Give the chip's path to each copy's dec_rst_n a maximum delay of one
  clk_dec period (12.8 ns for release 1.3.1, 10.666 ns for release 1.4)
  and no hold check.
- The models hold no uncertainty, and their clock-to-output arcs no derate:
  apply the chip's own to the model instances.
- The models are of ``func`` alone. Hold test_mode and scan_en at 0 by case
  analysis, and time shift from the netlist and SPEF with
  scppm_decoder_shift.sdc, which times scan_en.
- The views' SDC leaves out the port driving cells, so that the driver of
  each input is the chip's own.
- 27 ports had no timing arc up to release 1.2.1, because nothing inside
  reads them or they are constant: HADDR[1:0], HSIZE, HTRANS[0], 17 HWDATA
  bits, HREADYOUT, HRESP, test_mode and scan_en. In release 1.3 MASK reads
  HWDATA[15:12] too, which leaves 13 HWDATA bits and 23 ports.

Estimates
---------

- The SRAMs have only a typical view. Every path through a macro, at every
  corner, and the IR drop rest on it, so those figures are estimates.
- The models are pessimistic only where an arc carries a clock latency that
  the block's exceptions would remove (scan_out[9], 0.215 ns at ss in
  release 1.0). Elsewhere they match the flat netlist.
- The static IR drop takes 5 mW for each SRAM (6 mW in release 1.4) and
  not their own energy, which was 33.49 mW for the ten in release 1.1's
  workload (run 17).

Known limitations
-----------------

- Release 1.0 is not signed off. The sign-off's mutant bar is open at 25 of
  30 caught against 26 (run 11). Four survivors change nothing that an
  input can reach (two resets that every start sets again, a PPM-8 prior
  mask over entries that are always zero, a max* correction for metric
  differences beyond the span), and one, the inner clock gate's enable,
  changes power alone. Longer proofs did not decide them (run 14). At the
  release bars (``signoff run --release``) the same item fails, and every
  other check passes (run 14). Release 1.1 passes its sign-off, and meets
  the mutant bar at 26 of 30 only because the sign-off sets mutant 2 aside
  by rule and redraws it (run 15).
- In release 1.0 the loader's clock gate never closes, since its enable
  holds load_enable (run 14). Release 1.1 closes it in 21.9% of the
  workload's cycles, and so does 1.2, whose loader clock still runs through
  every inner half and while the edge metrics and the next codeword use
  its port.
- Release 1.2's independent review reported on the inner side's move to
  clk_inner but not, by the time 1.2 was built, on the SRAM port and
  merge-table gates (*SCPPM decoder block: design review*, Open).
- The extrinsic and decision trees use max rather than max*. The model
  measured a loss of at most 0.033 dB (PPM-4 rate 1/3) and none at PPM-16
  rate 1/2 (run 12).
- SRAM figures rest on a typical-only view, and the timing models drop the
  exceptions listed under Timing models.
- The memory test leaves out the byte masks, the slot banks' port 1 and the
  port gates' wordline rule (Release 1.3, Memory test).
- No power figure is taken with a memory test running (Power).

