SCPPM decoder block: ports and registers
========================================

The block has two clocks. clk_dec (78.125 MHz, or 93.75 MHz in the faster
grade) runs the decoder and both streams, and HCLK (50 MHz, asynchronous to
clk_dec) runs the AHB-Lite register file. Each has its own reset.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - clk_dec
     - in
     - 1
     -
     - west
     - Decoder clock, 12.8 ns (10.666 ns in the 93.75 MHz grade)
   * - dec_rst_n
     - in
     - 1
     - async
     - west
     - Decoder reset, active low. Asserts asynchronously, releases
       through a two-flop synchronizer (bypassed when test_mode is high)
   * - s_valid
     - in
     - 1
     - clk_dec
     - west
     - Slot word valid
   * - s_ready
     - out
     - 1
     - clk_dec
     - west
     - Slot word accepted when s_valid and s_ready are high at a rising edge
   * - s_data
     - in
     - 32
     - clk_dec
     - west
     - Slot decisions. Bit j of word w is slot 32w + j of the codeword
   * - s_last
     - in
     - 1
     - clk_dec
     - west
     - Marks the last word of a codeword
   * - m_valid
     - out
     - 1
     - clk_dec
     - east
     - Output word valid
   * - m_ready
     - in
     - 1
     - clk_dec
     - east
     - Output word taken when m_valid and m_ready are high at a rising edge
   * - m_data
     - out
     - 32
     - clk_dec
     - east
     - Decoded information bits. Bit b of word j is information bit 32j + b
   * - m_last
     - out
     - 1
     - clk_dec
     - east
     - Marks the last word of a codeword
   * - m_error
     - out
     - 1
     - clk_dec
     - east
     - With m_last: the CRC of the decisions sent failed. No iteration up
       to ITER_MAX passed, or at rate 2/3 the iteration after a first pass
       later than half of ITER_MAX failed, or a fault stopped a second decode
       or a read-back of the stored decisions from passing again
       (specification, section Iterations and output). Zero on other words
   * - HCLK
     - in
     - 1
     -
     - north
     - Register clock, 20 ns
   * - HRESETn
     - in
     - 1
     - HCLK
     - north
     - Register reset, active low, released in step with HCLK
   * - HSEL, HADDR[11:0], HTRANS[1:0], HWRITE, HSIZE[2:0], HWDATA[31:0], HREADY
     - in
     -
     - HCLK
     - north
     - AHB-Lite subordinate inputs
   * - HRDATA[31:0], HREADYOUT, HRESP
     - out
     -
     - HCLK
     - north
     - AHB-Lite subordinate outputs
   * - irq
     - out
     - 1
     - HCLK
     - north
     - Interrupt, high while any enabled status bit is set
   * - test_mode
     - in
     - 1
     - static
     - west
     - High in scan test. Bypasses both reset synchronizers, the
       dec_rst_n synchronizer and the one that releases the crossings' HCLK
       halves
   * - scan_en
     - in
     - 1
     - static in functional mode
     - west
     - Scan shift enable, also the clock gates' test enable. Held low in
       functional mode. In scan test it falls for capture cycles, timed like
       scan_in
   * - scan_in[11:0]
     - in
     - 12
     -
     - west
     - Scan chain inputs
   * - scan_out[11:0]
     - out
     - 12
     -
     - east
     - Scan chain outputs. Tied low in the RTL, driven by the chains in the
       netlist

Slot input
----------

A codeword is C slot words (945, 1,260 or 1,890 for PPM-4, -8 and -16),
with s_last on the last one.

- The first word that is accepted after the block leaves reset, or after a
  word with s_last, starts a codeword. The block takes the configuration for
  that codeword at that moment (see below).
- A codeword whose s_last comes on word C-1 is decoded.
- A codeword whose s_last comes before word C-1 is short. It is dropped, the
  FRAMING interrupt bit is set and FRAMING_ERRORS counts it.
- A codeword whose word C-1 comes without s_last is long. It is dropped and
  counted in the same way, and every further word is accepted and dropped up
  to and including the next word with s_last.
- No word is ever written above the codeword's count.
- s_ready is low during dec_rst_n and in the first cycles after it, while the
  slot memory holds a codeword that is still being decoded (from its last
  word until the output iteration's outer half or the read-back of its
  stored decisions starts), for a cycle now and then while the decoder's
  edge-metric accesses or the decision store use the slot memory,
  and while a memory test is claimed or runs (section Memory test). The
  source must not expect s_ready to be high in any given cycle.

Data output
-----------

A codeword leaves as ceil(K/32) words (157, 236 or 314 for rates 1/3, 1/2
and 2/3), with m_last on the last word. m_data, m_last and m_error hold
while m_valid is high and m_ready is low. Once m_valid is high it stays
high until its word is taken, unless dec_rst_n falls. While m_valid is low they keep the
values of the last word sent, and they are zero from dec_rst_n until the
first word after it. m_ready may stay low for any time; the decoder then
stalls and loses nothing.

Configuration
-------------

CONFIG is on HCLK. When a codeword starts, the decoder requests the current
CONFIG value across the clock boundary, and the whole value is taken
together, so a codeword never takes half of an update. The value is held
for that codeword alone: a write to CONFIG while earlier codewords are still
being decoded or sent never changes them.

- A CONFIG write that completes before a codeword's first word is accepted
  is taken by that codeword.
- A CONFIG write that completes within 12 HCLK cycles after the first word
  is accepted may or may not be taken by that codeword; the order is free.
  Later writes are taken by the next codeword.
- A request is open from the acceptance of the codeword's first word until
  the codeword has taken the value, at most 12 HCLK cycles later while
  HRESETn stays high.
- If HRESETn falls while a request is open, the request stays open and is
  answered after HRESETn rises, so the codeword takes the reset values of
  CONFIG.

Registers
---------

Every register is 32 bits at a word address. HSIZE is ignored and every
access is a word access. Reads of unlisted addresses return zero, and writes
to them or to read-only registers are ignored. HREADYOUT is always high and
HRESP is always OKAY: no access waits for clk_dec. HRDATA changes only at the
end of a read's address phase, so outside a read data phase it keeps the
value of the last read. It is zero during HRESETn and until the first read
after it.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x5C9D0001
     - Block identifier
   * - 0x004
     - CONFIG
     - RW
     - 0x00100F12
     - [1:0] PPM code (0 PPM-4, 1 PPM-8, 2 PPM-16), [5:4] rate code (0 1/3,
       1 1/2, 2 2/3), [11:8] ITER_MAX - 1, [21:16] slot weight W. A write of 3
       to either code stores 2. W from 6 to 63; with a smaller W even an
       error-free codeword may fail its CRC (run 36). Other bits read zero
   * - 0x008
     - STATUS
     - RO
     - 0x00000001
     - [0] DEC_RESET, 1 while either reset is low and for three HCLK cycles
       after both are high. [1] BUSY, 1 from the start of a loaded
       codeword's first inner half until its last word is sent, and 0 while
       a codeword only loads. [12:8] LAST_ITERATIONS, the iteration whose
       decisions the last codeword sent carries: its first passing
       iteration, at rate 2/3 the iteration after a first pass later than
       half of ITER_MAX, or ITER_MAX. [16] LAST_ERROR, m_error
       of the last codeword sent
   * - 0x00C
     - IRQ_STATUS
     - RW1C
     - 0
     - [0] DONE, a codeword was sent without error. [1] FAILED, a codeword
       was sent with m_error. [2] FRAMING, a codeword was dropped at the input
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 0
     - Enables for the bits of IRQ_STATUS. Bits 2 to 0. Other bits read
       zero
   * - 0x014
     - CODEWORDS
     - RO
     - 0
     - Codewords sent, modulo 2^32
   * - 0x018
     - FAILURES
     - RO
     - 0
     - Codewords sent with m_error
   * - 0x01C
     - LATE_FAILURES
     - RO
     - 0
     - Codewords sent with m_error after an iteration had passed: at rate
       2/3 the iteration after a first pass later than half of ITER_MAX, and
       a second decode or a read-back of the stored decisions whose CRC
       failed, which only a fault of a memory or of the logic can cause
   * - 0x020
     - FRAMING_ERRORS
     - RO
     - 0
     - Codewords dropped at the input
   * - 0x024
     - ITERATION_CYCLES
     - RO
     - 0
     - [15:0] the largest number of clk_dec cycles that one iteration of the
       last codeword sent took, from the start of its inner half to the start
       of the next inner half, the second decode's iterations included. A
       read-back of stored decisions is no iteration and is not counted.
       Zero for a codeword that ran one iteration (ITER_MAX 1)
   * - 0x028
     - MEMTEST_CONTROL
     - RW
     - 0
     - [0] START, write 1 to request a memory test. Reads 0. [17:8] MASK,
       bank i is left out of the test when bit i is 1, as written with the
       START that waits or was served last. Other bits read 0. A write
       with START at 0 changes nothing. A write of START is served unless
       another START is pending (PENDING reads 1), in which case it
       changes nothing (section Memory test)
   * - 0x02C
     - MEMTEST_STATUS
     - RO
     - 0
     - [0] RUNNING, a test holds the memories. [1] DONE, a test ran to its
       end since the last take or clk_dec reset. [2] FAILED, a fail bit below
       is 1. [3] PENDING, a START was served and its test has not yet
       taken the memories (live, not copied). [17:8] PORT0_FAIL, bit 8+i is set when bank i's port 0 failed
       a compare. [29:20] PORT1_FAIL, bit 20+i likewise for port 1. Bits
       20 to 23 (slot banks' port 1) and bit 17 (metric bank's port 0) always
       read 0, and so do bits 7 to 4, 19, 18, 31 and 30
   * - 0x030
     - MEMTEST_FAILURE
     - RO
     - 0
     - The first failure of the last test. [8:0] ADDRESS, [11:9] ELEMENT,
       [14:12] BACKGROUND, [15] PORT, [19:16] BANK, [31] VALID. Bits 30 to
       20 read 0. All zero until a failure is recorded

The counters and STATUS bits 1 to 16 are kept on clk_dec and copied to HCLK
by a handshake. A read returns values at most 16 HCLK cycles older than the
event (the last word of a codeword leaving, or the word with s_last that
ends a dropped codeword). The first copy after either reset arrives within
16 HCLK cycles after the reset ends.

- IRQ_STATUS bits are set when the copied counters change. When a set and a
  write of 1 to the same bit meet in one cycle, the bit stays set.
- irq is high while IRQ_STATUS and IRQ_ENABLE share a set bit.

Memory test
-----------

The block tests its ten SRAM macros on request. The test takes the
memories once the decoder is idle, writes and reads every word of every
bank that MASK does not leave out with the March C- algorithm in six data
backgrounds, and gives the memories back. The specification gives the
algorithm and the order of the operations (section Memory test).

.. list-table::
   :header-rows: 1

   * - Bank
     - Instance
     - Words
     - Ports read by the test
   * - 0 to 3
     - ``u_slot_ram0`` to ``u_slot_ram3``
     - 512
     - Port 0
   * - 4 to 8
     - ``u_ext_ram0`` to ``u_ext_ram4``
     - 512
     - Port 0 in backgrounds 0, 2 and 4, port 1 in backgrounds 1, 3 and 5
   * - 9
     - ``u_metric_ram``
     - 256
     - Port 1

MEMTEST_FAILURE names the failing read in the specification's numbering:
ELEMENT 0 to 5, BACKGROUND 0 to 5, ADDRESS 0 to 511 (0 to 255 in bank 9)
and the PORT that read. The test raises no interrupt.

Register sequence
~~~~~~~~~~~~~~~~~

#. Write MEMTEST_CONTROL with START at 1 and MASK set for the banks to
   leave out. The write may come in the first cycle after either reset or
   both, as at power-up, while dec_rst_n is low, and while a test runs:
   the START then waits in the register file until the crossing can take
   it, or is taken and held until the clk_dec domain leaves reset. A read of
   MEMTEST_STATUS and MEMTEST_CONTROL after the write returns PENDING at 1
   and the MASK written. A different MASK means that another START was
   pending and this one was ignored.
#. Read MEMTEST_STATUS until PENDING is 0. The test then holds the
   memories, unless dec_rst_n has aborted it since, which step 3 reads as
   an abort. A running test, or a codeword that was being loaded, decoded or
   sent, is finished first. PENDING also stays 1 while dec_rst_n is held
   low (DEC_RESET reads 1), so dec_rst_n must be released for the test to
   start.
#. Wait 16 HCLK cycles, so that the status copy is newer than the take, and
   read MEMTEST_STATUS until DONE is 1 or RUNNING is 0. RUNNING and DONE
   both at 0 mean that dec_rst_n aborted the test, and the test must be
   started again.
#. FAILED and the fail bits of that read are the result, and
   MEMTEST_FAILURE holds the first failure, with VALID at 1 when FAILED is
   1. Read both registers a second time and take the result only when both
   reads are equal, since a read in the cycle in which dec_rst_n falls may
   mix the copy with zeros (section Memory test, table *Other cases*).

After HRESETn the sequence starts again at step 1, since the reset clears a
START that waits or is pending.

The fields other than PENDING are kept on clk_dec and copied to HCLK with
the counters, so a read returns values at most 16 HCLK cycles old, and
every field of one read comes from one copy. PENDING is live. Once DONE
reads 1, MEMTEST_STATUS and MEMTEST_FAILURE hold until the next test takes
the memories. While dec_rst_n is low, and until the first copy after it,
the copied fields read 0 like the rest of the copied status.

Run time
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Interval
     - Length
   * - From the HCLK edge that takes the START, or hands a waiting START
       over, to the take, block idle
     - The fifth or sixth clk_dec edge after it
   * - From a START written after HRESETn to the edge that hands it
       over, block idle
     - The third HCLK edge after HRESETn rises. A START written at or
       after that edge is taken at its own edge
   * - From a START written while dec_rst_n is low, or after it, to the
       take, block idle before the reset
     - The START is taken at its own edge. The take is at the fifth or
       sixth clk_dec edge after that edge, or at the seventh clk_dec edge
       after dec_rst_n rises (the eighth when the rise meets the setup and
       hold window of the first clk_dec edge), whichever is later
   * - From the take to PENDING reading 0
     - The third or fourth HCLK edge after it
   * - From the take to the end of the test (RUNNING cleared, DONE set)
     - 30,723 clk_dec cycles (393.3 us at 78.125 MHz, 327.7 us at
       93.75 MHz)
   * - From the end of the test to DONE in the copy
     - At most 16 HCLK cycles
   * - s_ready low, test started from an idle block with no slot word offered
     - 30,725 clk_dec cycles

While a test is claimed or runs, s_ready is low, from the second clk_dec
edge after the request is seen on clk_dec until the edge after the test
ends, apart from the loading of a codeword that came first. m_valid is low
through the test, and m_data, m_last and m_error keep the last word's
values. The memories hold test patterns afterwards, and the next codeword
decodes exactly as after a reset.

Where requests meet
~~~~~~~~~~~~~~~~~~~

A START reaches clk_dec through a two-flop synchronizer. We count clk_dec
edges from E0, the edge at which the request is first seen there
(``request_seen`` high), which is the second or third clk_dec edge after
the HCLK edge that takes the START or hands a waiting START over, and for
a request set while the clk_dec domain is in reset the second clk_dec edge
after the domain leaves reset. The claim starts at E0+1, and the
loader sees load_enable held low only after that edge. s_ready, if it was
high, falls at E0+2. The test takes the memories at E0+3 at the earliest.

.. list-table:: START against a codeword's first word, block idle before
   :header-rows: 1

   * - First word taken at
     - Outcome
   * - E0-4 to E0
     - The codeword is loaded, decoded and sent first. The block is idle
       again, and the test takes the memories, at the second clk_dec edge
       after the edge that takes the frame's last word, however long
       m_ready holds that word back.
   * - E0+1
     - As above. The claim starts at this edge, but the loader saw
       load_enable high in the cycle before it.
   * - E0+2
     - As above. s_ready falls at this edge but was high in the cycle
       before it, so the word is taken.
   * - E0+3 or E0+4 (s_valid first high after E0+2)
     - The word is not taken, since s_ready is low. The test takes the
       memories at E0+3 and runs. s_ready rises 30,724 edges after E0+3,
       and the word is taken at the next edge, so the codeword follows the
       test.

.. list-table:: Other cases
   :header-rows: 1

   * - Case
     - Outcome
   * - START while a codeword is decoded or sent
     - The codeword is finished and sent. A codeword whose first word was
       taken at E0+2 or earlier, for example in the output iteration, is
       loaded, decoded and sent too. No other codeword starts, and the test
       takes the memories once the block is idle.
   * - START while another START is pending (PENDING reads 1)
     - Ignored, START and MASK alike. MASK reads back the pending START's
       mask.
   * - START while a test runs, whether RUNNING shows it yet or not
     - Waits in the register file, with PENDING at 1 and MASK as written.
       It is handed over at the third or fourth HCLK edge after the
       running test ends, and its own test then runs with its own MASK.
       PENDING stays 1 until that test takes the memories, so the
       register sequence returns that test's result, never the running
       one's. s_ready rises at the edge after the running test ends, so a
       codeword offered then is taken first, as in the row above.
   * - MEMTEST_CONTROL written with START at 0
     - Ignored. MASK reads back the mask of the START that waits or was
       served last, or 0 after a reset that cleared it.
   * - MEMTEST_STATUS or MEMTEST_FAILURE read in the HCLK cycle in which
       dec_rst_n falls
     - The reset clears the copy asynchronously, so each copied bit of
       that read may be the copy's or 0, for example DONE at 1 with FAILED
       and the fail bits at 0. Step 4 of the register sequence therefore
       takes a result only from two equal reads.
   * - MEMTEST_STATUS read while the status changes
     - All copied fields come from one copy, so RUNNING, DONE, the fail
       bits and MEMTEST_FAILURE's copy agree with one clk_dec cycle.
       PENDING may be newer. A fail bit is set one clk_dec cycle before the
       record, so a copy made in that cycle shows FAILED at 1 with VALID at
       0. Once DONE reads 1 they agree. Two reads may come from two copies.
   * - START in the first two HCLK cycles after HRESETn rises, before the
       acknowledge synchronizer has sampled the real acknowledge
     - Served. The synchronizer starts at 1 and shows the real acknowledge
       from the second HCLK edge after HRESETn rises. A START written
       before then waits in the register file, with PENDING at 1 and MASK
       as written, and is handed over at the first HCLK edge at which the
       synchronized acknowledge reads 0, the third after HRESETn rises
       when no test runs. The bus is never held. Table *START after a
       reset* gives each cycle.
   * - dec_rst_n alone while a START is pending in the crossing or waits
     - Kept. PENDING stays 1 and MASK keeps its value while dec_rst_n is
       low, and the START is served once, with its own MASK, after the
       clk_dec domain leaves reset (``request_seen`` at the second
       clk_dec edge after the domain's release).
   * - dec_rst_n alone during a claim, or during a test whose acknowledge
       the HCLK half's synchronizer had not taken in when the acknowledge
       fell
     - The claim or test is aborted, and the START's request stays set,
       so its test runs again, once, after the reset, with the same MASK.
   * - dec_rst_n alone during a test whose acknowledge the synchronizer had
       taken in
     - The test is aborted and does not start again. RUNNING, DONE, the
       fail bits and the record are cleared, MASK keeps its value, and the
       register sequence reads an abort. The synchronizer's first flop
       takes the acknowledge in at the first HCLK edge after the take, and
       PENDING falls two HCLK edges later, so PENDING may still read 1
       when the outcome is already an abort. When the acknowledge falls in
       the setup and hold window of that edge, either of the two rows
       applies.
   * - START written while dec_rst_n is low, or in any cycle after it
     - Served once, with its own MASK, unless another START is pending,
       such as the request of a test that the reset ends before the HCLK
       half has taken its acknowledge in (row above): the write is then
       ignored. A START that meets the acknowledge of a test that the
       reset aborted waits and is handed over at the third (or fourth)
       HCLK edge after dec_rst_n falls, whichever edge decided the write.
       Any other is taken at its own edge. Either way its test starts only after the
       clk_dec domain leaves reset. The memories' contents are undefined
       after the reset, and the next codeword decodes exactly as after a
       reset.
   * - dec_rst_n falls in the setup and hold window of the HCLK edge that
       decides a write of START, takes a START or hands a waiting one over
     - No other outcome than above. The write's decision, ``request``,
       ``waiting`` and MASK are taken from registers that dec_rst_n does
       not reset and from the synchronized acknowledge, so MASK always
       holds exactly one write's value (releases 1.3 to 1.4 could lose the
       START or mix two writes' MASK bits here).
   * - dec_rst_n alone, then a START and a codeword's first word, each in
       the first cycle that can take it
     - Both are served, the codeword first. Its first word is taken at the
       second clk_dec edge after the clk_dec domain leaves reset. The START
       can be written in any cycle, also while dec_rst_n is low, and is
       served unless another START is pending. It is taken at once (or, if
       the reset aborted a test, waits until the third or fourth HCLK edge
       after dec_rst_n falls) and is seen on clk_dec at the second clk_dec
       edge after the domain leaves reset, too late for the codeword's first word,
       which the loader has taken by then. The codeword is loaded, decoded
       and sent, and the test runs after it.
   * - HRESETn alone while a test runs
     - The test runs to its end. PENDING and MASK read 0 until a START is
       written. The copied fields read 0 until the first copy after the
       reset, then show the running test and its result. A START written
       in any cycle after the reset waits and is served after the running
       test: PENDING stays 1 until its own test takes the memories, and
       DONE, the fail bits and the record are then its own test's.
   * - HRESETn alone while a START is pending or waits
     - The request, the waiting START and MASK are cleared and no test
       runs. The claim is dropped by the fourth clk_dec edge after HRESETn
       falls, and load_enable is no longer held. If the test would have
       taken the memories at one of the first three clk_dec edges after
       HRESETn falls, it may still start, and it then runs to its end with
       the MASK of its START (a mix of two writes' MASK bits if HRESETn
       fell at the edge that decided a second write of START, a result
       that no register sequence reads); a START written after the reset
       is then served after it, as in the row above. DONE and the fail bits keep
       the values of the last test that ran.
   * - Both resets together
     - As dec_rst_n alone, with the pending or waiting START and MASK
       cleared by HRESETn. The block starts idle with the reset values of
       every register, and no test starts until a START is written.

.. list-table:: START after a reset
   :header-rows: 1

   * - Reset, and when START is written
     - Served
     - PENDING, MASK, RUNNING and DONE meanwhile
   * - HRESETn alone or with dec_rst_n, while it is low
     - No transfer: the bus is in reset
     - All read 0 (RUNNING and DONE until the first copy after the reset)
   * - HRESETn alone, block idle: write in any of the ten cycles after it
       rises, or later
     - Yes. Written before the third HCLK edge after HRESETn rises, it
       waits and is handed over at that edge. From then on it is taken at
       its own edge, as in release 1.3
     - PENDING 1 and MASK as written from the write. RUNNING and DONE 0
       until the first status copy after the reset, then the copy:
       RUNNING 1 once the test runs
   * - HRESETn alone, a test running: write in any of the ten cycles
       after it rises, or later
     - Yes, after the running test. It is handed over at the third or
       fourth HCLK edge after that test ends
     - PENDING 1 and MASK as written until its own test takes the
       memories. RUNNING 0 until the first copy, then 1 for the running
       test and for its own. DONE as the copies show
   * - dec_rst_n alone, block idle: write in any cycle while it is low,
       or after it
     - Yes. Taken at its own edge, and its test starts after the clk_dec
       domain leaves reset (table *Run time*)
     - PENDING 1 and MASK as written from the write. RUNNING and DONE 0
       until the first copy after the reset, then the copy
   * - dec_rst_n alone, falling during a test whose acknowledge the HCLK
       half has taken in: write in any cycle from the fall, while it is
       low, or after it
     - Yes. Written while the synchronized acknowledge still shows the
       aborted test, it waits and is handed over at the third (or fourth)
       HCLK edge after the fall. Later it is taken at its own edge. Its
       test starts after the clk_dec domain leaves reset. If the half had
       not taken the acknowledge in, the test's own request is still
       pending and the write is ignored (row below)
     - As the row above
   * - dec_rst_n alone, falling while a START is pending or waits: a
       further write in any cycle
     - The pending START is kept and served after the reset with its own
       MASK. The further write is ignored while PENDING reads 1, and
       served as above once PENDING reads 0
     - PENDING 1 and MASK of the pending START until its test takes the
       memories
   * - Both together, released in either order: write in any of the ten
       cycles after HRESETn rises
     - Yes. Written before the third HCLK edge after HRESETn rises, it
       waits and is handed over at that edge, and later it is taken at its
       own edge. Its test starts after the clk_dec domain leaves reset
     - As dec_rst_n alone

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
   * - dec_rst_n
     - 60 ns
     - The whole clk_dec domain: loader, decoders, output, counters and
       status. The HCLK copies of status and counters read zero while it is
       low and until the first copy after it, which arrives within 16 HCLK
       cycles after the reset ends. CONFIG and IRQ_STATUS keep their
       values, and no interrupt bit is set by the reset. A memory test that
       is claimed or running is aborted, and its status and record are
       cleared. A START that the register file holds, pending or waiting,
       is kept with its MASK and served after the reset, so a test whose
       take the register file had not yet seen runs again (section Memory
       test).
   * - HRESETn
     - 38.4 ns
     - The register file. A codeword in progress is finished with its own
       configuration, unless its CONFIG request is still open when HRESETn
       falls (section Configuration). The first copy of status after the
       reset sets no interrupt bit. Every event after the reset ends sets
       its bit. A running memory test runs to its end. A START that
       is pending or waits is cleared with MASK, and its claim is dropped.

- dec_rst_n alone in mid-input: the words of the interrupted codeword that
  follow the reset end with s_last before the count, so they form a short
  codeword, which is dropped and counted. The next codeword is aligned.
- dec_rst_n alone in mid-output: m_valid falls at once, and the frame ends
  without m_last. The frame processor must drop a frame that is cut short
  this way (see the integration notes).
- HRESETn alone: AHB accesses in the first cycle after it ends are served
  normally, with the reset values. A START written then waits in the
  register file and is served (section Memory test). An event whose copy is still crossing when
  HRESETn falls (up to 16 HCLK cycles before it) may set its IRQ_STATUS bit
  after the reset. Older events never do.
- dec_rst_n alone within 16 HCLK cycles after an event may lose that event's
  interrupt bit, because the reset clears the counters before their copy
  crosses.
- Both together: the block starts idle, with the reset values of every
  register. A START written in the first cycle after both have ended is
  served.
- The minimum lengths hold with the memory test's request crossing,
  acknowledge and waiting START in them, at either clk_dec frequency
  (releases 1.3.1 to 1.5 leave both figures unchanged; the specification
  gives the reasons). Each reset, alone or with the other, and a START or a
  codeword right after it, has the outcome listed in section Memory test.
