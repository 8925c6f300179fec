SCPPM decoder block: design review
==================================

The architecture was reviewed before any RTL was written. The review worked
concrete cases through it (codeword positions, cycle counts, net and track
counts, reset sequences, delays at the slow corner) and kept only the faults
that it could show with a failing case. R20 to R23 come from a later reading
of the architecture against the specification, and R24 to R28 from the
change of the loader's clock gate in release 1.1 (specification, section
The loader's clock). R29 to R34 come from the review of release 1.2's move
of the interleaver's inner side onto clk_inner, and R35 to R45 from the
review of 1.2's SRAM port and merge-table gates. Both reviewers had no part
in the design and worked from the requirements and the specification's
clocking and memory sections alone (specification, section SRAM and
merge-table clocks). The second review was started with the specification,
before the RTL was written, and reported after the first layout of 1.2 had
been signed off; its three errors were then fixed in the RTL and the
layout built again (run 18). R46 to R50 are the hazards of release 1.2.1's
metal-only ECO on the routed 1.2 database (integration notes, section
Release 1.2.1), and R51 a gap found with it. T1 to T7 come from the review
of release 1.3's plan (memory test and scan capture), and T8 to T15 from a
review of its specification, made before the RTL landed by a reviewer who
had no part in it and worked from the requirements and the specification
alone. The first RTL was written beside that review, and the review's
fixes went into the specification and the RTL before either landed. L1
comes from a reading of release 1.3 as built, and U1 to U5 from the review
of release 1.3.1's plan. V1 to V12 come from two reviews of 1.3.1's
specification, made before its RTL patch landed, each by a reviewer who had
no part in the change and worked from the requirements and the changed
sections alone. Their first finding changed the design: a START that meets
a running test now waits in every case. M1 to M4 come from a reading of
release 1.3.1 as built, W1 to W5 from the review of release 1.4's plan for
the 93.75 MHz grade, and X1 to X7 from a review of 1.4's specification and
its trial at 10.666 ns (run 27), made before the layout was closed by a
reviewer who had no part in either. P1 to P4 come from a reading of
release 1.4 as built, Y1 to Y5 from the review of release 1.4.1's plan, and
Z1 to Z11 from a review of 1.4.1's specification, made before the RTL patch
was written by a reviewer who had no part in it and worked the changed
sections through concrete cases, some of them in a simulation of the
register file with the planned change. S1 to S7 come from two reviews of
release 1.5's specification and RTL change (the second decode), made after
the change landed and before its layout was signed off, each by a reviewer
who had no part in it and worked cases through the changed sections, the
models and simulations of the RTL. Q1 to Q6 come from a review of the
decision store of run 39, made before its layout by a reviewer who had no
part in it, and Q8 to Q13 from a review of release 1.6's rule, its RTL and
its model, made before its layout was signed off by a reviewer who had no
part in it, with a simulation of iteration control alone over every
ITER_MAX and first pass. D1 to D11 come from a review of a first decision
store, made from its specification before its first layout by a reviewer
who had no part in it, and D12 from its layouts. That store was not
released (run 42), so these rows keep the commits where their fixes were
made. F1 to F7 come from a review of release 1.7's decision store, which
is read back by running the outer half again, made from its specification
after its first synthesis and before its layouts by a reviewer who had no
part in it, who worked cases and counts through the changed sections.

Each row gives the failing case, its severity, the change that the
specification now carries (or why there is none), and the run that must show
the fix. Bench runs are named by their test (``+test=NAME``). The status is
planned until that run passes, and then names the run.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 27 18 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R1
     - The backward pass reverses each outer window, so two entries of one
       extrinsic word are issued 8 cycles apart across a window edge at rate
       1/3 (coded bits 400 and 1,145, bank 0, word 258), 12 at rate 2/3 and
       18 at rate 1/2. That is inside the merge latency, and one extrinsic
       is lost.
     - Blocking
     - Every bank keeps a table of its writes in flight, and a merge takes
       the newest contents of its word. The issue-time gaps are enumerated
       for every rate.
     - model/enumerate.py, bench formats (bit-exact at all three rates)
     - Passed: gaps listed by model/enumerate.py; formats bit-exact, merge assertion quiet (release run, run 13)
   * - R2
     - A forward read on port 1 and a merge write on port 0 hit the same
       word in one cycle (PPM-16, rate 1/2, outer cycle 530, bank 1, word
       396), 4 to 19 times an outer half. The macro's read data are then
       undefined.
     - Serious
     - The forward read is held for one cycle.
     - Wrapper assertion in every bench run, bench stalls
     - Passed: no wrapper assertion in any run (release run, run 13)
   * - R3
     - At 8 lanes a codeword that never passes runs 16 iterations of about
       15,740 cycles, 251,840 cycles (3.22 ms) against 208,333.
     - Serious
     - The largest ITER_MAX is tabulated for every format and lane count.
     - model/schedule_model.py, bench never_pass
     - Passed: never_pass left 199,684 cycles after its last word (release run, run 13)
   * - R4
     - At rate 2/3 the 63 inner and 79 outer window edges need 142 words at
       one edge a word, and 128 words are free above the codeword.
     - Minor
     - Inner edges are packed three to a word, 100 words in all.
     - Bench formats at rate 2/3, edge metrics compared with the model
     - Passed: formats and the two error cases bit-exact (release run, run 13)
   * - R5
     - Read as 16 branch metrics a cycle, 16 lanes give an inner half of
       about 15,200 cycles. One PPM-16 symbol a cycle in both recursions
       needs 64.
     - Minor
     - A lane is one slot position and forms both states' branch metrics
       for both recursions.
     - Bench workload (iteration cycles), signoff size
     - Passed: 12,480 cycles an iteration (release run, run 13)
   * - R6
     - The budget held one turnaround an iteration and measured from an
       inner start to an outer end, so one turnaround was never counted.
     - Minor
     - Two turnarounds are budgeted, and the figure runs from one inner-half
       start to the next.
     - Bench workload (``FIGURE iteration_cycles``), signoff goals
     - Passed: FIGURE iteration_cycles 12480, goal met (release run, run 13)
   * - R7
     - With a synchronizer on HRESETn the register file leaves reset one or
       two HCLK cycles after the bus. A write in the first cycle completes
       OKAY and is lost.
     - Serious
     - HRESETn resets the HCLK domain directly. Recovery and removal are
       timed on HCLK.
     - Bench resets (access in the first cycle after HRESETn, alone and
       with dec_rst_n), signoff slack
     - Passed: resets and ahb runs (release run, run 13)
   * - R8
     - dec_rst_n alone clears the clk_dec end of an event toggle, and the
       HCLK edge detector raises a spurious interrupt. HRESETn alone does the
       same from the other side. dec_rst_n alone also resets the clk_dec copy
       of the configuration while the registers keep the old values.
     - Serious
     - Configuration is pulled at each codeword start. The HCLK end of every
       crossing is held while either domain is in reset. The clk_dec end is
       not cleared by HRESETn: the pull request is a level that the HCLK end
       serves again after its reset, and the status handshake resynchronizes
       itself, so a clear there could not be observed. Interrupt bits travel
       with the copied counters, and the first copy after either reset sets
       none. Minimum lengths are 60 ns and 38.4 ns.
     - Bench resets (each reset alone at its minimum length, in mid-traffic
       and in each cycle of a crossing), signoff crossings
     - Passed: resets and pull runs (release run, run 13)
   * - R9
     - A CONFIG write meant for codeword N+1 during N's output iteration
       changes N's step count mid-output (7,560 to 5,040), or bounds N+1 with
       N's format.
     - Serious
     - A load copy is taken with the codeword's first word and a decode copy
       at its first inner half, all fields together.
     - Bench stalls (format and rate changed while the previous codeword
       streams out)
     - Passed: stalls run (release run, run 13)
   * - R10
     - A late or missing s_last at PPM-16 writes word 1,920 (edge metrics)
       and wraps at 2,048. dec_rst_n in mid-input joins the tail to the next
       codeword.
     - Serious
     - The loader ends at s_last or the word count, never writes above the
       count, drops and counts short and long codewords, and realigns at
       the next s_last.
     - Bench framing, bench resets (dec_rst_n in mid-input)
     - Passed: framing and resets runs (release run, run 13)
   * - R11
     - dec_rst_n in mid-output ends a frame without m_last, and the next
       frame joins it downstream.
     - Minor
     - The outcome is specified, and the frame processor must drop the cut
       frame (integration notes, section Frame processor).
     - Bench resets (dec_rst_n in mid-output)
     - Passed: resets run (release run, run 13)
   * - R12
     - A CRC that passes and then fails in the output iteration, when that
       is the iteration after the pass, sends the failing iteration's
       decisions with m_error, so a decoded codeword is lost.
     - Major
     - The codeword is decoded a second time up to the passing iteration,
       which is the output iteration, so the decisions that passed leave
       without m_error (specification, section Iterations and output). The
       ITER_MAX table takes the second decode. LATE_FAILURES counts a second
       decode that fails, which only a fault gives.
     - Bench late_fail (passes in iteration 5, fails in 6: the transmitted
       bits without m_error)
     - Passed: late_fail run at both periods (runs 37 and 38)
   * - R13
     - The channel below the AHB pins had to carry about 203 nets (a port-0
       face, a port-1 face and 89 AHB ports) in 60 um, which holds about
       178 vertical tracks.
     - Blocking
     - That channel is 100 um and faces the port-1 sides of ``u_ext_ram2``
       and ``u_ext_ram3`` (159 nets). Every channel is sized from its own
       nets.
     - Global route (congestion of every channel), floorplan check script
     - Passed: global route 0 overflow (runs/04_strips_and_modes.rst)
   * - R14
     - Counting the channels as placeable hid a logic band at 64 to 69% at
       the start and 77 to 80% after the tree and repair, too dense to
       route.
     - Blocking
     - Channels are keep-outs apart from their capture strips, and the
       outline is solved for 48% of the placeable area.
     - Floorplan check script (utilization), global route overflow
     - Passed: 48% at the start by the floorplan check (make ci)
   * - R15
     - Turned upright, an extrinsic bank's read address lands on three
       faces, one 683 um from the band beside a 5 um strip with no rows or
       taps.
     - Serious
     - Strips of eight rows with taps run along the north and south core
       edges for the outer-face pins. Every macro's orientation and pin
       faces are specified.
     - Floorplan check script, signoff ``--early`` (taps)
     - Passed: floorplan check and early sign-off (make ci)
   * - R16
     - The SRAM views set a 0.04 ns transition limit on address and mask
       pins that no cell meets at the slow corner (buf_16 on a bare pin
       gives 0.046 ns).
     - Serious
     - A max transition in the constraints, a run-time copy of the view
       without the limit for repair, and the pins listed under
       ``[[timing.macro_pin]]`` with the reason.
     - signoff electrical
     - Passed: no slew or capacitance miss (sign-off run ch-1, run 08, and the release run, run 13)
   * - R17
     - Add, compare, select and correct in series with ripple adders take
       about 16 ns at the slow corner, against 12.8 ns.
     - Serious
     - The loop structure is fixed: branch difference formed outside the
       loop, correction looked up in parallel with the select, and prefix
       adders that synthesis keeps.
     - Placed timing at the slow corner, signoff slack
     - Passed: setup met at every corner (release run, run 13)
   * - R18
     - A 1.4:1 core with a 10 um margin made a 1.3955:1 die, and the outline
       is fixed at 1.4:1.
     - Minor
     - The die is 1.4:1 and the core is derived from it.
     - Floorplan check script
     - Passed: floorplan check, 1.4000:1 (make ci)
   * - R19
     - A tree grown from the west corner reaches the north-east banks at
       about 3.3 ns, close to the 3.5 ns insertion limit.
     - Minor
     - A met3 and met4 trunk runs from the west pin to the middle of the
       band, and the tree is built from its end.
     - Skew and insertion script, signoff clocks
     - Passed: insertion 3.16 ns at ss, skew 0.27 ns (make clock-tree on the layout of the release run, run 13; skew 0.135 ns at tt and 0.092 ns at ff)
   * - R20
     - At rate 1/3 coded bits 4 and 749 (entries 3,404 and 3,409, bank 4,
       word 113) are read 8 cycles apart. If the merge uses the word as it
       was read, the second write puts back the first entry's old value.
     - Blocking
     - The merge is made at write time from the newest contents: every
       write updates the other table entries of its word (specification,
       section Read-merge-write).
     - model/enumerate.py (lists the pair), bench formats at rate 1/3,
       interleaver assertion
     - Passed: rate 1/3 formats bit-exact, merge assertion quiet (release run, run 13)
   * - R21
     - During the output iteration's outer half the next codeword's load
       meets the outer decoder's edge-metric accesses on the slot memory's
       single port (edge word 1,941 and slot word 401, both bank 1).
     - Serious
     - Edge accesses come first. The loader holds the blocked word and
       lowers s_ready (specification, section Port scheduling).
     - Bench stalls, bench workload
     - Passed: workload loads during output, bit-exact (release run, run 13)
   * - R22
     - HRESETn alone during a configuration pull clears the request and the
       acknowledge. Nothing repeats the request, and the codeword never gets
       its configuration.
     - Serious
     - The loader keeps its request, cleared only by the clk_dec reset,
       until the pull completes. The codeword then takes CONFIG's reset
       value (ports and registers, section Configuration).
     - Bench resets (HRESETn in each cycle of a pull)
     - Passed: pull run, HRESETn at every offset (release run, run 13)
   * - R23
     - LANES from 10 to 15 can't meet an interpolated bound, because a
       PPM-16 symbol still takes two cycles. At 12 lanes the bound would be
       14,500 cycles against an estimate of 15,770.
     - Minor
     - LANES is 8 or 16, and other values are refused at elaboration.
     - Elaboration with LANES = 12 refused, model/schedule_model.py at 8
       and 16 lanes
     - Passed: LANES = 12 stops elaboration
   * - R24
     - Release 1.1 closes the loader's gate while idle. If the edge that
       samples the first word of a codeword were not clocked, the source
       would see the word taken while the loader missed it, and a gate that
       opened late would take the next word twice.
     - Blocking
     - s_valid enters the gate's enable with no register in between, so the
       sampling edge is always clocked. The path from s_valid to the gate is
       timed as a clock-gating check within the 5.1 ns input budget.
     - Bench workload, formats, stalls and framing (every codeword's first
       word meets a closed gate; frames bit-exact, accepted words counted),
       loader-gate check (closed cycles), sign-off slack of release 1.1
     - Passed: bench runs of the patched copy, loader gate closed in 21.9%
       of the workload (run 15)
   * - R25
     - s_ready is a loader register. If the gate closed before s_ready
       followed a change of load_enable, s_ready would stay high while the
       slot memory holds a decoding codeword (words written over it) or stay
       low (the input stalls for good).
     - Blocking
     - ``loader_active`` holds the term ``s_ready != (load_enable &
       (buffer_count < 4))``, so the gate stays open until s_ready follows.
     - Bench workload and stalls (load_enable falls and rises with every
       codeword; a stale s_ready corrupts a frame or times out)
     - Passed: bench runs of the patched copy (run 15)
   * - R26
     - dec_rst_n or HRESETn asserted while the loader's gate is closed.
       Registers without a reset would keep stale values, and a reset
       without clock edges would not reach them.
     - Serious
     - ``~rst_n`` opens the gate while the clk_dec reset is asserted, as in
       1.0. HRESETn does not reach the loader, and a pull that it cuts keeps
       the loader's request, and so its clock, until served again.
     - Bench resets and pull, four-state reset check on the patched copy;
       the gate probe counts the resets that arrive with the gate closed
     - Passed: resets run with 14 dec_rst_n and 12 HRESETn assertions on a
       closed gate, ahb run with 2 and 3, bench passes; four-state reset
       check passes (run 15)
   * - R27
     - Scan shift through the loader's registers with its gate closed.
     - Serious
     - scan_en stays the gate's test enable; the ECO changes only the
       gate's functional enable and adds no flop, so the chains are those
       of 1.0.
     - Scan shift check on the ECO netlist (12 chains), sign-off equiv and
       rtl in functional mode
     - Passed: 12 chains of 895 or 896 flops shifted (run 15)
   * - R28
     - The ECO copies only the cone of the gate's enable from the synthesis
       of the patched copy. A leaf joined to the wrong net, or a gate swept
       that still drove logic, would change the function outside the cone.
     - Blocking
     - Leaves are found by register name and port in the routed database,
       and only gates that drive nothing are removed.
     - Sign-off equiv (ECO netlist against the synthesis of the patched
       copy) and rtl (against the patched copy), frozen
     - Passed: equiv, rtl and frozen of release 1.1 (run 15)
   * - R29
     - The inner side's clock stops two cycles after both dones. A done
       flag that stayed high while it is stopped would be seen with the
       next ``inner_start``, so the next inner half would end at once or
       never start (first in iteration 2).
     - Serious
     - ``inner_done`` is a clk_dec register of the interleaver, high for
       one cycle; the writer's ``write_last`` is a decode of its stream
       handshake, which the writer's start clears (specification, SRAM and
       merge-table clocks).
     - Bench workload (six iterations a codeword, back to back),
       never_pass (16 iterations), formats, late_fail
     - Passed: every bench run of the second attempt (run 18)
   * - R30
     - The specification gave neither edge of ``inner_active``. Cleared on
       the decoder's done it would drop the writer's last group write; set
       late it would lose the first read; high in the tail it could take an
       outer request as inner.
     - Serious
     - ``inner_active`` is set by the edge that samples ``inner_start`` and
       cleared by the edge after ``inner_done``; the port registers take
       inner requests only while it is high, and an outer half starts only
       after both dones (specification, SRAM and merge-table clocks).
     - Bench runs, bit-exact frames and iteration counts; the
       interleaver's assertion that no bank reads and writes one word in a
       cycle
     - Passed: every bench run of the second attempt (run 18)
   * - R31
     - A register of the readers or writer that has a reset and is not idle
       at the last gated edge keeps its value into the next inner half
       (reads in flight, a partial group, a stream valid, a configuration
       field), and shifts priors silently.
     - Serious
     - None in the RTL: each unit sets its state up at ``start``. The
       gate check holds a bound assertion that the readers' and writer's
       control registers (active, word_valid, pending, the in-flight
       flags, the queue count) are idle at every stop of clk_inner.
       reads_done and the position counters end a half at their last value
       and are loaded at ``start``; they are outside the rule.
     - Gate check in the workload, ahb and framing runs, seen failing on a
       reader that keeps its last word; bench formats, workload and stalls
     - Passed (runs 20 and 21)
   * - R32
     - If the extrinsic macros' address and data came straight from the
       readers' and writer's registers, their launchers would sit on
       clk_inner and the SRAM port gates' balancing might leave them out.
     - Note
     - None needed: the interleaver's port registers, on clk_dec, launch
       every macro input; the flow balances the port gates against every
       register of clk_dec, gated or not.
     - Sign-off slack (hold at the macro pins, an estimate on the typical
       view), own clock-tree check over registers and SRAM pins
     - Passed (run 18)
   * - R33
     - scan_en's fall from shift to capture at the gates' test-enable pins
       is not timed: shift holds it at 1 and func at 0.
     - Note
     - Release 1.3: scan_en is an input with the tester's budget in shift,
       both edges, at every scan mux and clock gate's test enable, and
       capture runs at the shift clock (specification, section Scan).
     - Sign-off slack in shift
     - Passed (run 22)
   * - R34
     - The reviewed excerpt held the section Streams between units twice.
     - Note
     - An error of the excerpt made for the review, not of the
       specification, which holds the section once.
     - None needed
     - Closed
   * - R35
     - An SRAM port stopped after an access keeps that row's wordline on,
       since the macro holds its registered chip select until the next
       rising edge. A write by the other port into the same row can then
       fail at the slow corner: the review's SPICE of one column built from
       the kit's netlist (simplified, not kept in the project) lost the new
       bits at ss and barely wrote them at tt. It happens in every codeword
       (port 1 idle in the first inner half while port 0 writes every word).
     - Blocking
     - Each port gate also passes the edge after every access (enable
       ``cs | port_selected | ~rst_n``), which closes the row with the chip
       select low, as the free-running clock of 1.1 did.
     - Gate check: a bound assertion that each port gate passes the edge
       after every access, seen failing on the second attempt (8955a9c).
       It checks the rule that closes the row, not the wordline, which no
       view of the macro holds; no SPICE of the whole macro was run.
     - Fixed in the RTL (run 18); the rule is checked (runs 20 and 21)
   * - R36
     - Reset and power-up leave a row open: with the port gates closed
       through reset, the macro keeps the state of its last access or of
       power-up.
     - Blocking
     - Every port gate is open during the clk_dec reset, with the chip
       selects low.
     - Gate check: every port gate passes every edge while the clk_dec
       reset is asserted, seen failing on the second attempt; the wordline
       itself is not seen
     - Fixed in the RTL (run 18); the rule is checked (runs 20 and 21)
   * - R37
     - The slot banks' port 1 has had its clock tied low since release 1.0,
       so its registered chip select keeps its power-up value for the
       chip's life; set, it holds one random row open for good.
     - Blocking
     - The unused port is clocked during reset alone, with its chip select
       low (gate enable ``~rst_n``).
     - Gate check: the slot banks' port-1 gates pass edges in reset
       alone (the second attempt has no such gates and fails); the
       wordline itself is not seen
     - Fixed in the RTL (run 18); the rule is checked (runs 20 and 21)
   * - R38
     - The 1.1 tree had 0.33 ns under the 3.5 ns insertion limit, and a port
       gate adds 0.40 ns at ss: fed as the pins were, the macro pins would
       reach 3.57 ns and the read-data registers 3.96 ns.
     - Serious
     - The port gates are fed by buffers from earlier tree nets chosen by
       arrival; the read-data gates were left out (specification, Clock
       distribution).
     - Own clock-tree check over registers and SRAM pins at three corners
     - Passed (run 18)
   * - R39
     - Hold at the macro inputs at ff: a gate left in the macro's branch
       uncompensated leaves 0.00 to 0.02 ns.
     - Serious
     - As R38: the gates' delay is taken out of their branches.
     - Sign-off hold at the macro pins (an estimate on the typical view)
     - Passed (run 18)
   * - R40
     - The specification said the macro changes dout only at a falling edge;
       the kit's netlist and model change it soon after the next rising
       edge too, so a read followed by an access races its own capture.
     - Warning
     - The specification is corrected. The race is release 1.1's: the port
       clock passes the same edges up to the capture.
     - ``make timing-notes``: dout's change 1 ns after the rising edge (the
       kit model's figure) against the read-data registers' late clock and
       hold, each macro port at ff and ss; an estimate on the typical view
     - Measured on 1.2 (run 20): +0.939 ns at ff and +1.008 ns at ss at
       worst, no negative margin; not a sign-off check
   * - R41
     - scan_en's edge at the gates' test enables before the first capture
       is never timed, and there is no capture mode.
     - Warning
     - Release 1.3, as R33.
     - Sign-off slack in shift
     - Passed (run 22)
   * - R42
     - Faults on the SRAM port gates cannot be seen by scan, since the
       macros are black boxes to it.
     - Note
     - Release 1.3 adds a memory test whose accesses pass through the port
       gates, so a gate that never opens fails it (specification, section
       Memory test).
     - Bench memtest_faults (a port-1 clock held off in u_ext_ram3, found
       with its record)
     - Passed (run 22)
   * - R43
     - The port gates' saving rests on the macros' Liberty, which charges
       13.8 pJ on every clock edge whatever the chip select; the kit's
       netlist suggests an idle edge costs less, so the saving is
       overstated by an unknown share.
     - Note
     - None possible with the views at hand; the records say that the SRAM
       part of the power figure is an estimate.
     - None
     - Open as an estimate
   * - R44
     - A merge-table register that changed in a cycle outside the four
       events would be missed, and the table's assertions, on the gated
       clock, could not see it.
     - Note
     - None in the RTL: the specification's four events are every term of
       the table's register logic. The gate check runs a copy of each table
       on clk_dec and asserts that no register would change at an edge
       where the table's gate is closed.
     - Gate check in the workload, ahb and framing runs, seen failing on a
       table word changed without its load
     - Passed (runs 20 and 21)
   * - R45
     - A clk_dec reset asserted during an access can cut the macro's pulse
       short and leave a partial write.
     - Note
     - The specification now says memory contents are undefined after a
       clk_dec reset.
     - None needed
     - Closed
   * - R46
     - The released decoder reset's recovery at ss and removal at ff move
       once the bypass changes. Rebuilt from the nearest spare group's mux
       (about 150 um from the synchronizer), the first build missed
       recovery at ss by 0.076 ns with the spare inverter, and the second
       left 0.12 ns with the mux on the true reset net but its input wire
       at 0.97 ns of slew, over the 0.75 ns limit.
     - Serious
     - The merged gate stays the bypass in its place, with its consensus
       term tied low; no wire of the reset path grows.
     - ECO stage reports at global route and after extraction (reset
       paths at ss and ff); sign-off slack, recovery, removal and
       electrical at every corner
     - Passed (runs 20 and 21)
   * - R47
     - The repaired bypass could have the wrong polarity, or keep a path
       from the raw reset: the merged a222oi gives the inverted reset, and a
       buffer and an inverter restore it.
     - Serious
     - The stage looks for the one pair of the gate's inputs, raw reset and
       released reset, whose tie to 0 leaves exactly the bypass in the
       gate's own polarity over all eight values of the three sources, and
       stops unless there is exactly one.
     - Sign-off equiv against the synthesis of the patched copy and
       crossings; the four-state reset check on the patched copy;
       gate-level bench
     - Passed (runs 20 and 21)
   * - R48
     - A pin taken off a net could be left floating, and a cell could be left
       driving nothing.
     - Serious
     - The two pins go to the low output of the nearest tie cell, which was
       unused; no cell loses its only load. The spare method, kept in the
       script, ties every input of each cell that it cuts off and removes
       the emptied nets.
     - Sign-off structure (undriven and floating pins) and LVS
     - Passed (runs 20 and 21)
   * - R49
     - The router moves neighbours and clock trunks to make way for new
       wires, even when they are marked fixed.
     - Serious
     - The route runs in a scratch session in which every other net's
       wiring is held as special wiring, which the router never moves; only
       the changed nets' wiring is spliced back into the edited DEF.
     - Sign-off frozen (clock tree, placement, base layers) and its
       nets_rerouted figure; the own rule check (trunk layers, reserved
       tracks)
     - Passed (runs 20 and 21)
   * - R50
     - New long wires can break the antenna rule, and a diode would be a
       new cell.
     - Warning
     - The router cures antennas with jumpers to a higher layer alone.
     - Antenna check in the route session and over the whole database;
       sign-off antenna
     - Passed (runs 20 and 21)
   * - R51
     - No bench run raises test_mode, so the bypass's test path (dec_rst_n
       straight to every clk_dec reset pin) is simulated nowhere; 1.2's
       mutant 34, the bypass input stuck at 0, survived for that reason.
     - Note
     - Release 1.3: the scan shift check pulls dec_rst_n with test_mode high
       and sees every flop behind each bypass reset, then released with
       the clocks stopped.
     - Scan shift check, failing on a netlist with the bypass's test input
       or select stuck (scan-shift-bad)
     - Passed (run 22)
   * - T1
     - s_ready is high in every idle cycle. A test that starts at the edge
       that also takes a codeword's first word would let the loader write
       that word into u_slot_ram0 address 0 while the test's first element
       holds the multiplexers, and clearing load_enable alone does not lower
       s_ready once the loader is loading.
     - Serious
     - The request first holds load_enable low. The test takes the memories
       two edges later only if the loader is idle with an empty buffer and
       no pull in flight, and iteration control idle. Otherwise the codeword
       wins and the request waits.
     - Bench memtest (START from four cycles before to four after a
       codeword's first word, each codeword bit-exact, each test passing)
     - Passed (run 22)
   * - T2
     - A test request built as CONFIG's level would start again after
       dec_rst_n aborts it, and one built as CONFIG's pull would never reach
       clk_dec from an idle block.
     - Serious
     - START is write-1 into a crossing of its own, which either reset
       clears. clk_dec acknowledges at the take, and dec_rst_n clears the
       request.
     - Bench memtest_resets (dec_rst_n at its minimum length mid-test, no
       restart, a START and a codeword in the first cycle after)
     - Passed (run 22)
   * - T3
     - u_metric_ram has no port-0 read path, so every port-0 read of the
       March elements would compare against zero and fail on a good die.
     - Serious
     - The metric bank's reads use port 1, and its port 0 only writes.
     - Bench memtest (clean test of every bank)
     - Passed (run 22)
   * - T4
     - A port-1 read after the last element sees one background in every
       word, so a port-1 address bit stuck at 0 would pass all six
       backgrounds.
     - Serious
     - In backgrounds 1, 3 and 5 the extrinsic banks read on port 1 through
       the up and down elements.
     - Bench memtest_faults (port-1 address faults in u_ext_ram2 and
       u_ext_ram4, found with bank, port and address as the model predicts)
     - Passed (run 22)
   * - T5
     - About 3,000 new cells lift the starting utilization in the locked
       outline from 48.1% to about 50.8%, and placed to about 56%, failing
       the floorplan check's targets.
     - Serious
     - The outline stays. The floorplan check's target becomes release 1.3's
       start figure, 50.4%, with that reason, and a trial global route shows
       that the band routes.
     - Floorplan check; global route overflow at the first placement
     - Passed: 50.43% and 56.58%, no overflow (run 22)
   * - T6
     - Expected-data registers in the wrappers on ungated clk_dec would add
       0.7 to 1.1 mW, within the spread between layouts of one RTL.
     - Note
     - Expected data and strobes are delayed in the gated sequencer. The
       power goal is 121.5 mW.
     - Power by part at the workload against release 1.2.1's
     - Passed: 120.94 mW, the sequencer's gate closed at the workload (run
       22)
   * - T7
     - A bypass check of every clk_dec flop fails on a correct netlist,
       since the read-data registers and the loader's buffer have no reset.
     - Note
     - The check covers the flops whose asynchronous reset is on a net
       behind a synchronizer's bypass.
     - Scan shift check with the bypass step, and its bad input with the
       bypass input stuck
     - Passed (run 22)
   * - T8
     - The specification counted 14 tested ports. Four slot ports, ten
       extrinsic ports and the metric bank's port 1 make 15, and a port
       built without a fail bit would pass any fault.
     - Minor
     - 15 in the specification. The fault run reads every kind of port.
     - Bench memtest_faults (faults on port 0 and port 1 of extrinsic banks,
       slot banks and the metric bank)
     - Passed (run 22)
   * - T9
     - With the acknowledge synchronizer restarting from 0 after HRESETn, a
       START in the second or third cycle after the reset near the end of a
       test is taken, and a second test starts after PENDING has fallen.
     - Minor
     - The acknowledge synchronizer resets to 1, so a START is taken only
       once it has seen the real acknowledge. A START in the first three
       cycles after HRESETn is ignored, and none can meet a running test.
     - Bench memtest_resets (HRESETn just before a test's end, STARTs in the
       second and third cycles after it)
     - Passed (run 22)
   * - T10
     - The bypass check by reset alone cannot fail on a broken bypass, since
       the raw reset also clears the synchronizer's second flop, so the net
       falls with the select tied to 0.
     - Minor
     - The check also releases the reset with both clocks stopped and
       requires every reset pin behind the bypass to be released at once.
     - Scan shift check, failing on a netlist with the bypass's select or
       test input stuck
     - Passed (run 22)
   * - T11
     - The record's port, taken from the operation's port field, would read
       0 for the metric bank's failing reads in backgrounds 0, 2 and 4, a
       port that bank never reads.
     - Minor
     - The record's port is the port that the failing read used.
     - Bench memtest_faults (the metric bank's word-255 fault, record port
       1)
     - Passed (run 22)
   * - T12
     - The register sequence polls for DONE, which never comes after
       dec_rst_n aborts a test.
     - Minor
     - The sequence ends when DONE is 1 or RUNNING is 0, and both at 0 mean
       an abort.
     - Bench memtest_resets (status after dec_rst_n mid-test)
     - Passed (run 22)
   * - T13
     - After a claim is dropped, s_ready was said to rise unconditionally,
       but it stays low while iteration control holds load_enable low.
     - Note
     - s_ready rises if load_enable is high.
     - Bench memtest_resets (HRESETn while a request waits)
     - Passed (run 22)
   * - T14
     - Unused bits of MEMTEST_STATUS and MEMTEST_FAILURE had no stated
       value.
     - Note
     - They read 0.
     - Bench memtest runs (every read of the three registers)
     - Passed (run 22)
   * - T15
     - The interface's test_mode row named one bypassed synchronizer, while
       test mode bypasses both.
     - Note
     - Both are named.
     - None needed
     - Fixed in the interface
   * - L1
     - Both resets released, then START in the first HCLK cycle: the write
       completes OKAY, the crossing's acknowledge synchronizer still holds its
       reset value of 1, and the START is dropped. The same happens while
       dec_rst_n is low and until the fifth or sixth HCLK edge after the
       clk_dec domain leaves reset. The register sequence reads RUNNING and
       DONE at 0 as an abort. R7's fault on a new register.
     - Serious
     - Release 1.3.1: a START that the crossing cannot take waits in the
       register file (``waiting``) and is handed over when it can. The
       interface rows of 1.3 that stated the loss are withdrawn.
     - Bench memtest_start: START in each HCLK cycle after each reset at its
       minimum length, alone and together, each served
     - Passed (run 26)
   * - U1
     - A test with MASK 0x00F runs, HRESETn alone falls, and START with MASK 0
       is written in the first cycle after. Ignored once the acknowledge shows
       the old test, the register sequence returns the old test's DONE and fail
       bits, so banks 0 to 3 read as passed but were never tested.
     - Serious
     - A START written after HRESETn is served after the running test, and
       PENDING stays 1 until its own test takes the memories (with V1, in every
       cycle).
     - Bench memtest_start: HRESETn alone during a test, START in each of the
       first cycles after it, each served with its own MASK and result
     - Passed (run 26)
   * - U2
     - The stitch puts every HCLK flop at the end of the last chain behind its
       lockup latch, which holds 920 flops against 921. A flop on another chain
       needs new lockup latches, and two new flops make the spread two.
     - Minor
     - One new HCLK scan flop, joining the end of the last chain.
     - Scan shift check on the ECO database; floorplan check's chain balance
     - Passed (run 26)
   * - U3
     - With every START going through the waiting bit, an idle block's START
       reaches the request one HCLK cycle later, and the run-time and START-
       against-first-word figures move.
     - Minor
     - A START that the crossing can take sets the request directly. Only one
       that it cannot take waits.
     - Bench memtest unchanged (START sweep around a codeword's first word,
       FIGURE memtest_cycles)
     - Passed (run 26)
   * - U4
     - dec_rst_n reaches the crossing's reset in the setup window of the hand-
       over edge, and ``waiting`` may clear while the request stays in reset,
       so a START that never reached the crossing is lost.
     - Minor
     - The interface gives both outcomes at that edge. The register sequence
       reads a lost START as an abort.
     - Bench memtest_start: dec_rst_n at seeded points around the hand-over,
       each outcome one of the two stated
     - Passed (run 26)
   * - U5
     - The sign-off's frozen clock-tree item counts an added flop, and its
       placement item a removed cell, so a frozen table without exceptions
       fails on a correct ECO.
     - Note
     - The new flop and every removed gate are listed as exceptions with their
       reasons.
     - Sign-off of the 1.3.1 configuration (frozen)
     - Passed (run 26)
   * - V1
     - A test with MASK 0x00F runs and HRESETn alone falls. Once the first
       status copy shows RUNNING, a START with MASK 0 was still ignored in the
       first specification of 1.3.1. The read after it gives PENDING 0 and
       RUNNING 1, step 2 of the register sequence passes at once and step 3
       returns the old test's result. The same happens for a START written one
       or two cycles after a test ends while the copy still shows RUNNING.
     - Serious
     - Design: a START that meets ``request`` and ``waiting`` low and the
       synchronized acknowledge high always waits, with no term from the status
       copy. A START is ignored only while another is pending, which PENDING
       shows.
     - Bench memtest_start: HRESETn alone during a MASK 0x00F test with a fault
       in bank 0, START with MASK 0 in every HCLK cycle from the first to the
       fortieth after the reset, and START right after a test ends, each
       reporting its own test
     - Passed (run 26)
   * - V2
     - The integration notes' register sequence and reset list, and row T9's
       fix, still say that a START in the first three cycles after HRESETn is
       ignored, and take RUNNING at 1 as proof that a START was taken.
     - Minor
     - Integration notes rewritten from the interface for release 1.3.1. T9's
       outcome is replaced by L1 for 1.3.1.
     - None needed
     - Fixed in the integration notes
   * - V3
     - MASK after dec_rst_n was stated three ways (cleared, 0 after a reset,
       kept with a waiting START), and the rule for an ignored START named the
       copy's RUNNING.
     - Minor
     - One rule: MASK reads ``mask_hold`` while ``waiting`` is high or once a
       request was set since the half's last reset, and 0 otherwise. A START is
       ignored only while PENDING reads 1.
     - Bench memtest_start: dec_rst_n with a START waiting, MASK read back
       throughout
     - Passed (run 26)
   * - V4
     - Edge statements: a hand-over at the write's own edge cannot happen; with
       both resets the later release must be the clk_dec domain's (fifth to
       seventh HCLK edge after HRESETn when both pins rise together); a write
       at or after the hand-over edge is taken at its own edge.
     - Minor
     - Run time row and table START after a reset corrected.
     - Bench memtest_start: both resets released together and in each order,
       START ending at each edge from the first to the tenth, hand-over edge
       and E0 checked
     - Passed (run 26)
   * - V5
     - Software that writes START and polls PENDING before it releases
       dec_rst_n never returns, since PENDING stays 1 while dec_rst_n is held.
     - Minor
     - Step 2 of the register sequence says that PENDING stays 1 while
       DEC_RESET reads 1 and that dec_rst_n must be released.
     - Bench memtest_start: START with dec_rst_n held low, PENDING 1
       throughout, then served
     - Passed (run 26), with dec_rst_n at its minimum length, not held for long
   * - V6
     - dec_rst_n reaches the HCLK half in the setup window of a write of START
       that meets a pending request. The request clears at once, the write may
       then wait, and the ten ``mask_hold`` bits settle independently, so the
       test may run with a MASK that mixes the two writes.
     - Minor
     - The outcome is stated, and step 1 of the register sequence reads MASK
       back.
     - Bench memtest_start: dec_rst_n at seeded points around a START edge with
       a request pending, the served MASK one that a read returns
     - Not run: no bench case asserts dec_rst_n around a write of START that meets a pending one
   * - V7
     - ``waiting`` and the ``mask_hold`` enables are endpoints of
       ``u_hclk_cross_reset``'s asynchronous assertion, which no crossing text
       named, and a write after the clk_dec domain's reset may change
       ``mask_hold`` while the half is still in reset.
     - Note
     - Specification, section Crossings, states the endpoints and why the
       change is safe (``request_seen`` has been low since the reset began).
     - As V6
     - Not run: no bench case asserts dec_rst_n around a write of START
   * - V8
     - PENDING reads 1 both for a START that waits (kept through dec_rst_n) and
       for one handed to the crossing (cleared by it), and step 2 took PENDING
       at 0 as a take.
     - Note
     - The interface says which START dec_rst_n clears, and step 2 says that
       PENDING at 0 may also mean a START cleared by dec_rst_n, which step 3
       reads as an abort.
     - Bench memtest_start: dec_rst_n at seeded points while a START is pending
       and while one waits
     - Passed (run 26): dec_rst_n alone from start states with a START pending and with one waiting
   * - V9
     - A read right after a write of START loads HRDATA at the edge that
       decides the write, so PENDING read back depends on that decision.
     - Note
     - With V1 every START that is not ignored sets ``request`` or ``waiting``
       at that edge, and the read value is formed from the same decision, so
       the read returns PENDING at 1. An ignored START meets PENDING at 1 too.
     - Bench memtest_start: back-to-back write and read of START in the take,
       wait and ignore cases
     - Passed (run 26) for the take and wait cases; the ignore case is read back in memtest, not back to back
   * - V10
     - A bus master that keeps running across HRESETn alone with a START
       pending gets the last test's DONE and fail bits.
     - Note
     - The register sequence starts again at step 1 after HRESETn.
     - None needed
     - Fixed in the interface
   * - V11
     - After a test ends s_ready rises at the next edge, while a waiting START
       is handed over only at the third or fourth HCLK edge after the end, so a
       codeword offered through the test is taken first and PENDING may stay 1
       for a codeword's decode.
     - Note
     - Stated in the interface's row for a START while a test runs.
     - Bench memtest_start: s_valid held high through a test with a START
       waiting
     - Not run: no bench case holds s_valid through a test with a START waiting
   * - V12
     - In the first specification the choice between waiting and ignoring
       relied on the first status copy after HRESETn coming no earlier than the
       synchronizer's real acknowledge, which section Crossings did not state.
     - Note
     - None needed after V1: the decision no longer reads the status copy.
     - None needed
     - Closed by V1
   * - M1
     - Review rows V6, V7 and V11 have no bench case, and V5 is run only at
       dec_rst_n's minimum length, so dec_rst_n around a START that meets a
       pending one and s_valid held through a test with a START waiting are
       stated outcomes that no run shows.
     - Minor
     - Bench cases in the next functional release. The bench is held
       unchanged for the 93.75 MHz grade.
     - Bench memtest_start with the cases of V5 to V7 and V11
     - Closed (run 33): V5 with dec_rst_n held for 20 times its minimum and V11 in tb/, V6 and V7 at eight seeded points in the ECO bench patch, all passing on 1.4.1 at both periods
   * - M2
     - V6's stated outcome is a MASK that mixes the bits of two writes when
       dec_rst_n's asynchronous assertion reaches the crossing in the setup
       window of a START that meets a pending one, because ``mask_hold`` has
       no reset and its enable reads the reset ``request``. That is neither
       write's value.
     - Minor
     - A reset-qualified enable, or a MASK taken from one write alone, in the
       next functional release.
     - As M1
     - Closed by release 1.4.1 (runs 34 and 35): the crossing half reset by HRESETn alone; the reset-domain check passes on 1.4.1 and fails on 1.4 at waiting and mask_hold
   * - M3
     - Mutant survivors 31 and 109 of 1.3.1's draw have no test, and the
       verdicts of mutants 2 and 31 differed between two runs of one draw, so
       some verdict depends on something that the draw does not fix.
     - Note
     - The cause is analysed for release 1.4 with no bench change; tests for
       the survivors come with the next functional release.
     - Mutant runs of one draw repeated (run 28)
     - Cause found (run 29): mutant 2's proof needs 21 to 24 s of sign-off's 24 s limit and is stopped when it shares a core, and mutant 31 is drawn only when 2 is proved; the score is 27 of 30 either way. Run 32: no input reaches any survivor of 1.4's draw (25, 29, 31, 94, 98, 109), shown by analysis and the survivor probe with its bad inputs; the bench's merge_take tests merge table 2's take, which no drawn mutant removes; the score stays 27 of 30 and 17 of 20
   * - M4
     - CI took 32 min against the aim of about 20, of which release 1.3.1's
       lock, design and bench added about 10.
     - Note
     - CI checks one configuration, and the sources' sign-off runs beside
       the flow to placement.
     - CI time in the runs table
     - Closed (run 35): CI takes 11 min 28 s alone with every check, the bench model's build cut by run 31
   * - W1
     - A stage added to the decoder reset releases the domain one edge later,
       so the first word after dec_rst_n is taken at release + 5, and the
       bench's exact checks (release + 4, in memtest_resets and twice in
       memtest_start) fail. A stage behind the synchronizer's bypass would
       also reset flops in shift.
     - Serious
     - No reset stage. The recovery paths are met by the buffered reset tree
       (+2.870 ns routed in the trial), so the second stage is not copied.
     - Bench memtest_resets and memtest_start at 10.666 ns; scan shift
       check's bypass step
     - Passed (runs 28 and 30): memtest_resets and memtest_start at 10.666 ns; scan shift check's bypass step, 1,667 and 208 flops
   * - W2
     - At 10.666 ns, from 1.3's model arcs and the mean register clock
       arrival, s_ready's output, s_valid's setup at the loader's gate and
       m_error were projected at -0.49, -0.53 and +0.02 ns, paths that no RTL
       change reaches.
     - Serious
     - Measured at the trial's placement and routing against sign-off's
       budgets: every port path has margin with the registers where
       placement puts them (run 27), so no register is copied or placed by
       hand.
     - Sign-off port budgets in func at ss; the trial record's port rows
     - Passed (runs 28 and 30): sign-off slack in func at ss; port paths +0.612 to +5.248 ns against their budgets
   * - W3
     - The functional SDC's clock, the crossings' and dec_rst_n's bounds, the
       own checks' clk_dec period, the integration notes' figures, the
       HRESETn length derivation and the memory test's 393.3 us all read
       the old clock.
     - Minor
     - Each is derived again for 10.666 ns: constraints, one period setting
       for the own checks and probes, the specification, interface and
       integration notes with both grades' figures.
     - Sign-off sdc and constrained checks; the own checks' logs show
       10.666 ns
     - Passed (runs 28 and 30): sign-off sdc and constrained; the four-state reset check reads clk_dec period 10.666 ns, the gate check's bench runs at 10.666 ns
   * - W4
     - The schedule model gave 12,344 cycles where the RTL takes 12,480, so a
       stage costing a cycle per inner window passes the model at 12,407 and
       takes 12,543 on the RTL.
     - Minor
     - The model gains the RTL's pipeline and handshake cycles and matches
       the RTL in every format and lane count, and counts a proposed stage.
     - ``make iteration-probe`` (model against the RTL, every format) and
       its bad inputs
     - Passed: 18 of 18 rows equal, four bad inputs refused (commit f986b67)
   * - W5
     - The 71.5 mW called logic includes the SRAMs' own Liberty energy, and 5%
       of 85.8 mW is 4.29, not 4.2.
     - Note
     - Wording corrected; the 150 mW goal stands, since both parts scale
       with the clock.
     - Power at the workload
     - Passed (runs 28 and 30): 144.89 mW, of which 84.89 mW cells and SRAM Liberty energy
   * - X1
     - The trial's routed tree fails the clk_dec skew limit by the project's
       own check: 0.841 ns at ss between register and SRAM clock pins
       (0.527 ns among registers), against 0.6 ns and 1.3.1's 0.327 ns. Four
       port-1 clock pins arrive 0.6 ns before the registers' mean, and the
       trial record did not say so.
     - Serious
     - Two causes in the clock-tree stage, both fixed there. Four port-gate
       feeds were clkbuf_4 on 1,200 um of wire at 0.83 to 0.88 ns of slew,
       which the second ECO round sized up, taking their pins 0.5 ns early:
       a feed above 0.5 ns of estimated slew is no longer tried. The tree
       builder launched the memory test's 139 registers 0.35 ns early for
       timing: it now builds without looking at the data paths.
     - ``make clock-tree`` at ss, tt and ff on the routed database
     - Passed (runs 28 and 30): 0.550, 0.280 and 0.180 ns at ss, tt and ff, limit 0.6 ns; 1.3.1's 0.327 ns not reached
   * - X2
     - The specification's budget table gave the s_valid row +0.790 ns,
       which is s_valid to the s_ready register; the loader gate's own
       enable check had +1.196 ns.
     - Minor
     - The row gives the gate's enable check, from the path classes' gate
       class.
     - ``make path-classes`` on the routed database
     - Fixed in the specification: +0.975 ns at the gate (run 28)
   * - X3
     - The path-class script had no class for the clock gates' enables or
       the scan ports in functional mode (scan_out[9] +0.811 ns was the
       second tightest port path), and its register-to-register rows took in
       HCLK crossings.
     - Minor
     - Classes for unit, table and SRAM port gates, the loader gate from
       s_valid, and scan ports in func; register rows launched on clk_dec
       alone.
     - ``make path-classes`` on the routed database
     - Passed (run 28): gate classes, scan_out[9] +0.628 ns
   * - X4
     - The specification said s_valid's budget leaves 5.566 ns to reach the
       loader's gate at 93.75 MHz, but the gate is clocked about 2 ns before
       the registers' mean, from which the budget counts, so the room is
       about 3.5 ns before uncertainty and setup.
     - Minor
     - Section Clock gates gives the room from the gate's own clock.
     - Timing of s_valid to the loader gate's enable at ss
     - Fixed in the specification; +0.975 ns at ss (run 28)
   * - X5
     - The trial record read synthesis's worst path (HRESETn into the register
       file) as met by 4.9 ns in layout, but that path runs through the reset
       synchronizer's bypass, which functional mode disables, and the 4.9 ns
       belongs to another path.
     - Note
     - Record corrected.
     - None needed
     - Fixed in run 27
   * - X6
     - The specification cited measurements on RTL copies with a stage put
       in that no record or probe keeps.
     - Note
     - The sentence is removed. The model's stage figures stand on their own.
     - None needed
     - Fixed in the specification
   * - X7
     - The specification quoted the path-class script's +0.707 ns for the
       worst path, where sign-off reads +0.694 ns on the same database.
     - Note
     - The routed column quotes sign-off's figures.
     - Sign-off slack
     - Fixed in the specification: sign-off's +0.637 ns (run 28)
   * - P1
     - The main branch signs off the 93.75 MHz limits alone. The 78.125 MHz
       grade, the requirements' grade, is signed off only at release 1.3.1's
       commit, which keeps M2's mixed MASK, so no release of that grade has
       the fix and ``make signoff`` on the main branch never includes the
       requirements' limits.
     - Serious
     - Release 1.4.1 signs off one database against both grades' limits
       from the main branch, the 78.125 MHz configuration named after the
       block so that the lock requires the requirements' limits.
     - Release run of 1.4.1: SIGNOFF PASS for both configurations
     - Passed (run 35): SIGNOFF PASS for 1.4.1 at 93.75 MHz and for signoff/scppm_decoder.toml at 78.125 MHz with the requirements' limits, from one clone of the main branch
   * - P2
     - The README had 501 lines, seven release sections and a target table
       of ten columns, so a chip integrator read past six superseded
       releases to find the current figures.
     - Minor
     - A short README for the current release of each grade. The history
       of 1.0 to 1.4 and their targets are in *SCPPM decoder block: release
       history*.
     - None needed
     - Fixed: README of release 1.4.1, history in its own document
   * - P3
     - clk_dec skew is 0.550 ns at ss against the 0.6 ns limit, from
       leaf-level spread that three changes of the clock-tree stage did not
       move.
     - Note
     - An ECO holds the tree, so this stays until the next new
       implementation.
     - ``make clock-tree``
     - Closed by release 1.5's new tree: 0.391 ns at ss (run 38)
   * - P4
     - The bench model's build took about 25 of CI's 32 minutes, and the
       twelve bench runs 68 to 78 s against sign-off's 40 s, and neither
       cause had been found.
     - Minor
     - Causes found from the build's and runs' logs and fixed where they lie
       (run 31).
     - CI time and bench time in the runs table
     - Build cause found and fixed (run 31): the bench's main process held every test, compiled as one function of 328,632 lines; each test forked, the build from 33 min to about 1.5 min, CI 11.5 min (run 35). Run time not fixed: 44% of it is the SRAM models' output delays, kept as the macros' timing
   * - Y1
     - A first fix asserted the decoder reset's term of the memory-test
       crossing's HCLK half at an HCLK edge through its synchronizer. With
       the block idle, dec_rst_n falls after HCLK edge e0, a START written in
       the cycle that ends at e1 is taken, PENDING reads 1, and at e2 the
       half's reset clears the request: a START lost after an OKAY response.
       A decision taken from HCLK state alone learns of the reset as late.
     - Serious
     - The memory-test crossing's HCLK half is reset by HRESETn alone, and
       dec_rst_n reaches it only through the acknowledge synchronizer. A
       START held through dec_rst_n is kept and served after it. A test that
       dec_rst_n ends before the half has taken its acknowledge in runs
       again.
     - Bench (ECO patch): START written in each HCLK cycle from dec_rst_n's
       fall to its release and after, idle, with a START pending and with a
       test running, each served once with its own MASK
     - Passed (run 33): START at each HCLK edge through dec_rst_n in three states, each served once with its own MASK on 1.4.1, failing on 1.4
   * - Y2
     - A structural check that names a reset domain by its reset net sees
       the same nets in 1.4's and 1.4.1's netlists, so it cannot fail on
       1.4, and it lists every reset-free datapath register of clk_dec.
     - Minor
     - A flop's reset domain is the set of reset ports that reach its reset
       pin through reset synchronizers, never through a data pin. Reset-free
       flops are listed by group with a reason (specification, section
       Reset domains).
     - ``make reset-domains``: passes on 1.4.1's netlist, fails on 1.4's
     - Passed (run 34): make reset-domains passes on 1.4.1's routed netlist and fails on 1.4's at the memory-test crossing alone
   * - Y3
     - A first plan gave mutant 2's proof more room through a configuration
       setting, which does not lengthen the proof's limit, so its verdict
       would still follow the machine's load (run 29).
     - Minor
     - Dropped. The release run runs alone and its record gives the load.
       Neither the design nor the draw is changed for a mutant.
     - Mutant verdicts of the release run
     - Passed (run 35): the release run ran its three sign-offs one after another at a load average of 9 to 15; mutant 2 was proved in all three
   * - Y4
     - The chains are 921 and 920 flops with HCLK flops at the tail of one
       chain only, so a fix that adds two HCLK flops leaves 922 against 920.
     - Note
     - The fix adds no flop.
     - Scan trace on 1.4.1's database
     - Passed (run 34): 12 chains of 920 and 921 flops, no flop added
   * - Y5
     - Power at 78.125 MHz is expected at 120.8 to 121.2 mW against the
       121.5 mW goal, and new bench cases in the workload run would move it.
     - Note
     - The workload's stimulus stays as it is (specification, section Both
       grades from one database). If the goal is missed, 1.3.1 stays the
       78.125 MHz release.
     - Power of the 78.125 MHz configuration
     - Passed (run 34): 120.99 mW at 78.125 MHz against 121.5 mW
   * - Z1
     - The integration notes still gave 1.4's dec_rst_n outcome (the
       request and MASK cleared, no test after the reset). With 1.4.1 a
       START held behind a codeword is served after a 60 ns dec_rst_n, and
       s_ready then stays low for 30,725 cycles.
     - Minor
     - Integration notes rewritten for 1.4.1, with a warning that s_ready
       may stay low for about 0.33 ms after dec_rst_n when a START was held.
     - Bench (ECO patch): a START held through dec_rst_n is served once
     - Fixed in the integration notes (sections Release 1.4.1 and Resets); bench case of run 33
   * - Z2
     - A read of MEMTEST_STATUS whose HRDATA edge meets dec_rst_n's fall can
       capture DONE at 1 with FAILED and the fail bits at 0, because the
       reset clears the status copy asynchronously, bit by bit. Step 4 of the
       register sequence read that as a pass.
     - Minor
     - The outcome is stated (interface, section Memory test) and step 4
       takes a result only from two equal reads. The status copy keeps its
       reset; the pair is listed as a reset-domain crossing.
     - ``make reset-domains`` lists HRDATA against the status copy
     - Fixed in the interface; make reset-domains lists HRDATA against the status copy (run 34)
   * - Z3
     - ``mask_hold`` has no reset and samples registers that HRESETn clears
       asynchronously, so an HRESETn asserted at the edge that decides a
       second write of START can leave a mix of two writes, which a test
       that the old request still starts may take.
     - Minor
     - Stated in the specification and interface: MASK reads 0 after
       HRESETn, and no register sequence reads that test's result.
     - ``make reset-domains`` (flops without a reset, by group)
     - Fixed in the specification and interface; mask_hold is listed among the flops without a reset (run 34)
   * - Z4
     - The bench's existing memory-test runs expect 1.4's outcomes (MASK 0
       after dec_rst_n, a START behind a codeword cleared by it, the
       hand-over at the fifth HCLK edge after HRESETn), which 1.4.1 changes.
     - Minor
     - The ECO's bench patch changes those checks to 1.4.1's outcomes, and
       fails on 1.4's RTL.
     - Bench on the patched RTL; the bench patch on 1.4's RTL fails
     - Passed (run 33): the bench patch carries 1.4.1's outcomes and fails on 1.4's RTL
   * - Z5
     - PENDING does not mark where a test run again ends and an abort
       begins: the outcome is decided at the edge at which the synchronizer
       takes the acknowledge in, and PENDING falls two HCLK edges later.
     - Minor
     - The interface rows state the decision edge instead.
     - Bench (ECO patch) sweep of dec_rst_n around the take
     - Fixed in the interface
   * - Z6
     - Two rows said that a START written after dec_rst_n is served where
       the test's own pending request makes it ignored, and gave the
       hand-over as two or three edges where it is the third or fourth
       after the fall.
     - Minor
     - Rows qualified.
     - As Z5
     - Fixed in the interface
   * - Z7
     - The Test bypass table, the run time of a take after a reset and the
       acknowledge paragraph still read as before 1.4.1.
     - Minor
     - Mended.
     - None needed
     - Fixed in the specification
   * - Z8
     - The specification cited rows Y1 and M2 before this table held Y1.
     - Note
     - Rows P1 to P4 and Y1 to Y5 added here.
     - None needed
     - Fixed
   * - Z9
     - The race is at the acknowledge, which falls a few nanoseconds after
       dec_rst_n, not at the pin.
     - Note
     - Wording mended. The margins hold (fall to PENDING 0 at most 40 ns).
     - None needed
     - Fixed in the specification
   * - Z10
     - The seventh clk_dec edge after dec_rst_n rises assumes that the
       reset synchronizer releases in two edges. A rise in the window of the
       first edge takes one more.
     - Note
     - Seventh or eighth edge.
     - None needed
     - Fixed in the specification and interface
   * - Z11
     - The crossing's port for the crossing reset becomes unused, and four
       flops leave ``u_hclk_cross_reset`` for HRESETn, so the scan reset
       count and HRESETn's recovery endpoints change.
     - Note
     - The port is removed in the patch. The scan shift check counts the
       flops behind each bypass from the netlist.
     - Scan shift check on 1.4.1's database; sign-off slack
     - Passed (run 34): scan reset count behind u_hclk_cross_reset 204 (208 in 1.4); the port removed; sign-off slack
   * - S1
     - The bench read the locked cases' header as the output iteration, so
       with the second decode it expected LAST_ITERATIONS 3 where 2 was
       read (fmt_ppm4_r13), a late failure in late_fail, and four
       iterations of workload time where six ran.
     - Blocking
     - The bench reads each case's format word: format 1 gives the output
       iteration and the iterations run, and a locked format-0 header is
       read as the model reads it, or fails.
     - Every bench line, both periods
     - Passed (run 37)
   * - S2
     - The table falls from N to N/2 + 1, so codewords that need more
       iterations than the new table allows are lost: at PPM-16, rate 1/2
       on 16 lanes, 42 of 200 at 1.75 signal photons, none before.
     - Major
     - None in the design. Keeping the decisions needs memory that the
       plan does not have at PPM-16, and a second decode only where 2i is
       within ITER_MAX would leave the late failure in the late passes,
       which this change removes. The cost is stated (specification,
       section ITER_MAX). From release 1.6 a second decode is made only
       where 2i is within ITER_MAX and the table is N again (Q7).
     - Model, model/iteration_cost.py
     - Closed (run 40): 0 of 200 lost at 1.75 and at 1.8 signal photons,
       ITER_MAX 16
   * - S3
     - CONFIG's reset value has ITER_MAX 16, above every row of the new
       table. A codeword that takes the reset values, as one does whose
       CONFIG request is open when HRESETn falls, and passes first in
       iteration 10 or later misses the deadline.
     - Major
     - The register map is kept. From release 1.6 the table's top row,
       PPM-16 rate 1/2 on 16 lanes, is 16 again, and every codeword takes
       at most ITER_MAX iterations.
     - Bench pass_late at ITER_MAX 16
     - Closed (run 40) at 16 lanes. At 8 lanes the top row is 12
   * - S4
     - A second decode whose output iteration fails, with m_error and a
       LATE_FAILURES count, can't be reached from the ports without a
       fault, and the SRAM models start every fault at time zero, which
       both decodes see alike.
     - Minor
     - None. The outcome is specified. From release 1.6 a late failure
       without a fault is reached after a first pass later than half of
       ITER_MAX (late_fail_max9), which counts in LATE_FAILURES.
     - Bench late_fail_max9
     - Open for the second decode; LATE_FAILURES tested (run 40)
   * - S5
     - At PPM-4 and PPM-8 the slot words above the codeword could keep the
       passing decisions, so the text that no memory has room held at
       PPM-16 alone.
     - Minor
     - The specification limits the reason to PPM-16 and gives why one
       mechanism serves every format.
     - None needed
     - Fixed in the specification
   * - S6
     - The text said that the first iteration reads no extrinsic memory,
       but its outer half reads every entry that its inner half wrote.
     - Minor
     - The reason is the list of section End of a test. The model's check
       of the second decode is stated as a check of the model alone.
     - None needed
     - Fixed in the specification
   * - S7
     - No case passed first in iteration 1, in ITER_MAX - 1 or in ITER_MAX,
       the three ends of the new control.
     - Minor
     - pass_first, pass_before_last and pass_at_last in tests/vectors.
     - Bench never_pass,late_fail line
     - Passed (run 37)
   * - Q1
     - The decision store's 10,048 scan flops (0.26 mm2) raise the start
       from 50.87% to about 73% of the placeable area and the placed
       cells to about 80%, in the outline locked at RTL freeze.
     - Serious
     - Shown by layout: global routing found 62% of the die above what
       detailed routing can fill, and the tree reached 4.06 ns to the
       store. The store was taken out (Q7).
     - Layout to global routing
     - Shown (run 39); store removed
   * - Q2
     - The store's three clock gates had no ``~rst_n`` term, against the
       rule that every gate is open during the clk_dec reset.
     - Minor
     - None: the store was taken out.
     - None
     - Not applicable
   * - Q3
     - ``cw_late_fail`` was tied low with the store, so LATE_FAILURES
       could never count and a mutant there could not be caught.
     - Minor
     - None: the store was taken out, and LATE_FAILURES counts again.
     - None
     - Not applicable
   * - Q4
     - The loader's clock section still said that the next codeword loads
       in the output iteration's outer half, which the store changed.
     - Minor
     - None: with the store taken out the text holds again.
     - None
     - Not applicable
   * - Q5
     - never_pass and pass_late run PPM-16 rate 1/2 on 16 lanes, 6,763
       cycles within the deadline. The tightest row, PPM-8 rate 1/2, has
       673, so an iteration 30 cycles longer there would pass both runs.
     - Minor
     - never_pass_ppm8 in tests/vectors: a PPM-8 rate 1/2 codeword that
       never passes at ITER_MAX 15, checked against 208,333 - C cycles.
     - Bench never_pass line
     - Passed (run 40): 206,404 cycles against 207,073
   * - Q6
     - A mutant that opened the store's second and third segments at every
       rate could not be seen at the ports.
     - Minor
     - None: the store was taken out.
     - None
     - Not applicable
   * - Q7
     - Release 1.6's rule: a first pass in iteration i later than half of
       ITER_MAX sends iteration i+1, which can fail its CRC where i passed.
       late_fail's codeword at ITER_MAX 9 passes in 5 and leaves with
       m_error and one wrong bit after iteration 6.
     - Major
     - None within the plan's memories and the locked outline (run 39). A
       second decode there would pass ITER_MAX. The codeword is flagged
       and counted, and the model found no such codeword among 400 at
       1.75 and 1.8 signal photons at ITER_MAX 16 (run 40).
     - Bench late_fail_max9, late_fail_max16, readback, late_fail_r23
     - Closed at rates 1/3 and 1/2 by release 1.7's decision store (runs
       43 and 44). Open at rate 2/3, which still sends iteration i+1:
       late_fail_r23 leaves with m_error (D12)
   * - Q8
     - The bench still expected release 1.5's iterations: pass_before_last
       failed on the new RTL and vectors, and a format-1 header with a late
       failure or with i+1 iterations was refused.
     - Major
     - The bench reads headers by the new rule and expects
       pass_before_last's output iteration 3 of 3.
     - Every bench line
     - Passed (run 40)
   * - Q9
     - Three mutants of the changed lines passed every bench line: ``<``
       for ``<=`` in decode_again, a second decode up to ITER_MAX - 2,
       which misses the deadline with pass_late, and ``after_pass`` left
       out of the late-failure count.
     - Serious
     - pass_late, late_fail_max9 and late_fail_max10 (2i equal to ITER_MAX)
       in the never_pass line. Each of the three mutants fails one of them.
     - Bench never_pass line on each mutant
     - Passed (run 40)
   * - Q10
     - The specification named a pass_late run of the bench that did not
       exist yet.
     - Major
     - The run was added (Q9).
     - Bench never_pass line
     - Passed (run 40)
   * - Q11
     - The text gave the first passes that can fail late as 9 to 15 in one
       format, which holds only at ITER_MAX 16, and said that decoding stops
       at the first pass before running iteration i+1.
     - Minor
     - The range is given by ITER_MAX and the first sentence reworded.
     - None needed
     - Fixed in the specification
   * - Q12
     - The integration notes and the README still gave release 1.5's halved
       table and its LATE_FAILURES, so software would give up the
       iterations that the change restores.
     - Major
     - Both describe release 1.6.
     - None needed
     - Fixed in the documents
   * - Q13
     - The bench read a locked format-0 header with a pass before ITER_MAX
       as a second decode, where the model reads a pass later than half of
       ITER_MAX as output iteration i+1.
     - Minor
     - The bench reads format 0 by the model's rule. No locked case passes
       that late.
     - Every bench line
     - Passed (run 40)
   * - D1
     - A store of 100 register words (3,200 scan flops, 84,000 um2) lifts the
       start from 50.96% to about 58% and the placed figure to about 65% in
       the locked outline, past the floorplan check's band, where run 39's
       store had failed to route.
     - Serious
     - Laid out (run 42): at 100 and at 60 register words global routing
       failed. The store was cut to memory words for rates 1/3 and 1/2
       (e33ddc3), which started at 53.09% and did not close either (D12).
     - Floorplan check, global routing
     - Shown (run 42); store not released
   * - D2
     - 3,200 store registers on an ungated clock would add about 12 mW at
       78.125 MHz against 0.43 mW of headroom under the 121.5 mW goal.
     - Serious
     - Gated segments (4bce686), then no store registers (e33ddc3).
     - Sign-off power
     - Not measured: no layout of the store closed (run 42)
   * - D3
     - The slot-memory path of the store words was unspecified, the edge
       port can't reach words 1,890 to 1,919, and no term woke the loader's
       clock gate for a store access, so a read-back with s_valid low would
       stall.
     - Serious
     - A store port after the edge accesses, whose request wakes the
       loader's clock (dae1e50).
     - Bench readback line
     - Passed at 8a0e207 (run 42); store not released
   * - D4
     - The merge tables passed on the written entry only, so a second entry
       of the same word merged eight steps later (bank 2, word 177 at rate
       1/3) would put back the old bit 30.
     - Serious
     - Whole 32-bit words in the tables (dae1e50).
     - Bench readback line, rate 1/3
     - Passed at 8a0e207 (run 42); store not released
   * - D5
     - A read-back that ran the forward generator as in an outer half would
       stop at step 383, where both window records wait for a backward
       generator that does not run.
     - Serious
     - A read-back pushes no window records (dae1e50).
     - Bench readback line
     - Passed at 8a0e207 (run 42); store not released
   * - D6
     - The store's last word is complete only after the final CRC group, so
       a store that stops at the half's end loses it, and one that waits
       adds a cycle to the half.
     - Minor
     - A partial word after step K+31, outside the half's cycles, and a
       read-back that waits for every store word (84d4ee9).
     - Iteration probe, bench readback line
     - Passed at e33ddc3 and 8a0e207 (run 42); store not released
   * - D7
     - Interface rows and specification sections still described release
       1.6.
     - Serious
     - Rewritten with the store (23068de, ac73c47).
     - Bench
     - Returned to release 1.6's text with the design
   * - D8
     - The text stored every outer half, though no read-back can follow an
       output iteration or a second decode.
     - Minor
     - Only first-decode halves that are not the output iteration
       (87c5325).
     - None needed
     - Store not released
   * - D9
     - The model, the vectors and the bench's header rule still followed
       release 1.6.
     - Minor
     - Brought to the store's rule (6cde2a6, 8a0e207), with the vector
       late_fail_max16.
     - Model check of every case, every bench line
     - Passed at 8a0e207 (run 42); returned to release 1.6
   * - D10
     - The clock tree and hold of 3,200 store registers were not planned.
     - Minor
     - Shown in the edge strips: the tree reached an estimated 4.44 ns
       against 3.5 ns (run 42).
     - Clock-tree estimate
     - Shown (run 42); store not released
   * - D11
     - The change buys a case that release 1.6's model had not seen.
     - Note
     - On a channel with pulse slots detected with probability
       1 - e^-1.75 and W 18, six of about 500 seeds at ITER_MAX 16 first
       pass late and fail in the next iteration (run 42).
     - Model
     - Noted (run 42)
   * - D12
     - Rate 2/3 has 10,078 decisions to keep against 8,176 free memory bits,
       so its store needs 60 words of registers, which the band and the edge
       strips could not take. The memory-only store for rates 1/3 and 1/2
       adds about 28,000 um2 of logic to the band: at 10.666 ns the inner
       decoder's paths then missed by 1.31 ns, and at 12.8 ns the ECO's
       repair left router markers that did not resolve.
     - Major
     - Release 1.7 stores rates 1/3 and 1/2 in free slot words and
       extrinsic bits 31 and 30 with about 12,000 um2 of logic and reads
       them back by running the outer half again, which routed and met
       timing (run 43). Rate 2/3 needs at least 60 register words beside
       the memories, so it keeps release 1.6's rule.
     - Layout runs
     - Closed at rates 1/3 and 1/2 (run 43); open at rate 2/3
   * - F1
     - The store adds 1,594 cells to the synthesized netlist (52,652 against
       51,048), which lifts the start past the floorplan check's band of
       50.9% +- 0.5%, and a memory-only store of about 28,000 um2 had not
       closed in the locked outline (run 42). The plan gave no area figure.
     - Serious
     - Measured before release: 52.12% at the floorplan, global routing at
       8.0% of the die above capacity (release 1.6: 10.5%), setup +0.46 ns
       at 10.666 ns after the ECO and no router marker (run 43). The
       floorplan check holds 52.1% +- 0.5%.
     - Layouts, floorplan check
     - Passed (run 43)
   * - F2
     - 78.125 MHz power had 0.43 mW left under its 121.5 mW goal, and the
       store's 128 registers ran on the outer decoder's clock through every
       outer half, storing or not.
     - Moderate
     - The store has a clock gate of its own, open only through the halves
       that write or read it and until its last access (6ea711e). Its
       registers draw nothing at the workload, but the registers that the
       store needs outside it, the larger tree and the new layout's repair
       still add about 0.7 mW. Gates on more registers saved 0.55 mW but
       broke the clock tree's limits (run 43).
     - Sign-off power at both grades, gate check
     - Open at 78.125 MHz: 121.74 mW against 121.5 (run 44);
       93.75 MHz and the gate check pass
   * - F3
     - The specification did not say which copy of the configuration gives
       the store map its rate. A rate-1/2 read-back with a rate-1/3
       codeword loading beside it would read store words 30 on from the
       outer edge words if the map took the load copy.
     - Moderate
     - The map takes the decode copy's rate, which holds through the
       read-back (section Decision store). A bench case loads fmt_ppm16_r13
       during fmt_ppm16_r12's read-back; with the map on the load copy
       141 of 236 words differ.
     - Bench readback
     - Passed in the simulator (run 43)
   * - F4
     - The size table gave 16 slot store words at rate 1/3, where 504
       unplaced decisions fill 15 words and 24 bits.
     - Minor
     - 15 of 97.
     - model/decision_store.py
     - Fixed in the documents
   * - F5
     - The specification stated the store's registers, the fetching unit,
       the loader's clock in an outer half and the rise of load_enable in
       ways that disagreed.
     - Minor
     - Each stated once, as built.
     - None needed
     - Fixed in the documents
   * - F6
     - The integration notes and the README still described release 1.6's
       rule at every rate, so software would misread LAST_ITERATIONS and
       LATE_FAILURES at rates 1/3 and 1/2.
     - Moderate
     - Both describe release 1.7.
     - None needed
     - Fixed in the documents
   * - F7
     - The m_error row gave "no iteration below ITER_MAX passed" as a cause,
       but a pass in iteration ITER_MAX leaves without m_error
       (pass_at_last).
     - Minor
     - "No iteration up to ITER_MAX passed".
     - Bench vector line
     - Fixed in the documents
