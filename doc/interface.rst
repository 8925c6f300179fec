SCPPM decoder block: ports and registers
========================================

The block has two clocks. clk_dec (78.125 MHz) runs the decoder and both
streams, and HCLK (50 MHz, asynchronous to clk_dec) runs the AHB-Lite
register file. Each has its own reset.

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
     - Decoder clock, 12.8 ns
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
     - With m_last: the output iteration's CRC failed. Zero on other words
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
     - High in scan test. Bypasses the dec_rst_n synchronizer
   * - scan_en
     - in
     - 1
     - static
     - west
     - Scan shift enable, also the clock gates' test enable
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
  word until the output iteration's outer half starts), and for a cycle now
  and then while the decoder's edge-metric accesses use the slot memory. The
  source must not expect s_ready to be high in any given cycle.

Data output
-----------

A codeword leaves as ceil(K/32) words (157, 236 or 314 for rates 1/3, 1/2
and 2/3), with m_last on the last word. m_data, m_last and m_error hold
while m_valid is high and m_ready is low. While m_valid is low they keep the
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
       to either code stores 2. Other bits read zero
   * - 0x008
     - STATUS
     - RO
     - 0x00000001
     - [0] DEC_RESET, the clk_dec domain is in reset. [1] BUSY, a codeword is
       being decoded or sent. [12:8] LAST_ITERATIONS, iterations of the last
       codeword sent, the output iteration included. [16] LAST_ERROR, m_error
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
     - Enables for the bits of IRQ_STATUS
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
     - Codewords whose CRC passed in the iteration before the output
       iteration and failed in the output iteration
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
       of the next inner half. Zero for a codeword of one iteration

The counters and STATUS bits 1 to 16 are kept on clk_dec and copied to HCLK
by a handshake. A read returns values at most 16 HCLK cycles older than the
event (the last word of a codeword leaving, or the dropped codeword's last
word).

- IRQ_STATUS bits are set when the copied counters change. When a set and a
  write of 1 to the same bit meet in one cycle, the bit stays set.
- irq is high while IRQ_STATUS and IRQ_ENABLE share a set bit.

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
       low and until the first copy after it. CONFIG and IRQ_STATUS keep their
       values, and no interrupt bit is set by the reset.
   * - HRESETn
     - 38.4 ns
     - The register file. A codeword in progress is finished with its own
       configuration. The first copy of status after the reset sets no
       interrupt bit.

- dec_rst_n alone in mid-input: the words of the interrupted codeword that
  follow the reset end with s_last before the count, so they form a short
  codeword, which is dropped and counted. The next codeword is aligned.
- dec_rst_n alone in mid-output: m_valid falls at once, and the frame ends
  without m_last. The frame processor must drop a frame that is cut short
  this way (see the integration notes).
- HRESETn alone: AHB accesses in the first cycle after it ends are served
  normally, with the reset values. An event whose copy is still crossing when
  HRESETn falls (up to 16 HCLK cycles before it) may set its IRQ_STATUS bit
  after the reset. Older events never do.
- dec_rst_n alone within 16 HCLK cycles after an event may lose that event's
  interrupt bit, because the reset clears the counters before their copy
  crosses.
- Both together: the block starts idle, with the reset values of every
  register.
