SCPPM decoder block: specification
==================================

The block decodes serially concatenated pulse-position modulation (SCPPM)
codewords as defined in *Optical Communications Coding and Synchronization*
(CCSDS 142.0-B-1), section 3. One codeword is 15,120 coded bits, carried on
PPM-4, PPM-8 or PPM-16 symbols, with an outer code of rate 1/3, 1/2 or 2/3.
Slot decisions arrive from the slot synchronizer, the decoder iterates an
accumulate-PPM (APPM) BCJR and a four-state convolutional BCJR through the
standard's quadratic permutation polynomial (QPP) interleaver, and the
decoded information bits leave to the frame processor once the CRC-32 passes
or the iteration limit is reached.

The chip carries four blocks that take codewords in turn at up to 1,500
codewords a second, so one block must finish a codeword in 2.67 ms, which is
208,333 cycles of clk_dec at 78.125 MHz. A faster grade runs clk_dec at
93.75 MHz with the same deadline in cycles (section The 93.75 MHz grade).

The block is hardened flat as one level, ``scppm_decoder``.

This document is the reference for the RTL, the reference model in
``model/`` and the testbench. Where the RTL and this document disagree, the
RTL is wrong.

Code
----

The figures below are those of the standard's sections 3.6 to 3.8 and its
tables 3-1 and 3-2. We decode only the coded bits. Slicing,
pseudo-randomization, the codeword synchronization marker, guard slots and
the channel interleaver are handled outside the block, so the block receives
the slots of one codeword in transmission order, without guard slots.

.. list-table:: Code parameters
   :header-rows: 1

   * - Rate
     - Rate code
     - Information bits K
     - Trellis steps T = K + 34
     - Coded bits per two steps
     - Outer windows
   * - 1/3
     - 0
     - 5,006
     - 5,040
     - 6
     - 40
   * - 1/2
     - 1
     - 7,526
     - 7,560
     - 4
     - 60
   * - 2/3
     - 2
     - 10,046
     - 10,080
     - 3
     - 79

.. list-table:: Modulation parameters
   :header-rows: 1

   * - Order M
     - PPM code
     - Bits per symbol m
     - Symbols S = 15,120 / m
     - Slots
     - Slot words C
     - Inner window L (symbols)
   * - 4
     - 0
     - 2
     - 7,560
     - 30,240
     - 945
     - 120
   * - 8
     - 1
     - 3
     - 5,040
     - 40,320
     - 1,260
     - 80
   * - 16
     - 2
     - 4
     - 3,780
     - 60,480
     - 1,890
     - 60

Encoder
~~~~~~~

We state the encoder because the decoder's conventions follow from it.

#. The K information bits are followed by 32 CRC bits. The CRC register R is
   32 bits wide and preset to all ones. For each bit b in order, with
   f = R[31] xor b, R becomes (R shifted left by one) xor (f ? 0x20044009 : 0),
   which is the generator X^32 + X^29 + X^18 + X^14 + X^3 + 1. The CRC bits
   are R[31] down to R[0] after the last information bit. There is no final
   inversion, so the same register run over all K + 32 bits ends at zero.
#. Two zero termination bits follow, giving T input bits u(0) to u(T-1).
#. The outer encoder has the state sigma = 2 u(t-1) + u(t-2), starting at
   zero. It emits c0 = u(t) xor u(t-2) and c1 = c2 = u(t) xor u(t-1) xor
   u(t-2), the generators 5, 7 and 7 in octal. The two termination bits end
   it in state zero.
#. Puncturing takes the six outputs of steps 2j and 2j+1 in the order c0, c1,
   c2 of step 2j, then c0, c1, c2 of step 2j+1, and keeps those marked 1:
   111111 at rate 1/3, 110110 at rate 1/2 and 110010 at rate 2/3. The kept
   bits, in that order, are the coded bits c(n), n = 0 to 15,119.
#. The interleaver places coded bit n at position pi(n) = (11 n + 210 n^2)
   mod 15,120. We call v(i) the bit at position i.
#. The accumulator gives a(i) = a(i-1) xor v(i) with a(-1) = 0, running over
   the whole codeword.
#. Symbol k carries a(km) to a(km+m-1), the first bit most significant, as
   the slot index x. The pulse is in slot kM + x of the codeword.
#. Slot q of the codeword is bit q mod 32 of slot word q div 32.

At rate 1/2 the coded bits of step t are n = 2t (c0) and 2t+1 (c1). At rate
1/3 they are n = 3t, 3t+1 and 3t+2. At rate 2/3 step 2j has n = 3j (c0) and
3j+1 (c1), and step 2j+1 has n = 3j+2 (c1).

Note that pi(n) mod 5 equals n mod 5, because 11 is 1 and 210 is 0 modulo 5.
The coded bits of one outer step are consecutive values of n, so they always
fall in different extrinsic banks. The model checks this by enumeration.

Decoding algorithm
------------------

Number formats
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - Slot likelihood
     - W if the slot was detected, else 0. W is the programmed 6-bit weight.
   * - A priori value, extrinsic value
     - 5-bit two's complement, saturated to -15 to +15. Positive favours a one.
   * - State and branch metrics
     - 10-bit modulo. Two metrics are compared by the sign of their 10-bit
       difference.

The nominal scale is four steps per nat. Every metric that the decoder
compares lies within a span of 512, which the model checks on every run.

max* and max
~~~~~~~~~~~~

max*(a, b) forms d = a - b modulo 1,024, read as a signed number. It takes
a when d is zero or positive, else b, and adds a correction read from the
magnitude of d: 3, 2, 2, 2, 1, 1, 1 and 1 for magnitudes 0 to 7, and 0 for 8
or more. The sum wraps modulo 1,024.

max(a, b) is the same without the correction. The state-metric recursions
and the inner decoder's branch reduction use max*. The extrinsic and
decision trees use max, whose result does not depend on the order of the
tree. We chose this to halve the area of the wide trees.
The bit-exact model measured what this costs (run 12, model/tree_loss.py):
at PPM-4 rate 1/3, 0.033 dB at a codeword error rate of 1e-1 and 0.009 dB at
1e-2. At PPM-16 rate 1/2 max needs 0.062 dB less signal than max* at 1e-1,
and max* does not reach 1e-2 below 2.49 dB, because with 5-bit extrinsics it
shows an error floor near 3%. Both kinds were decoded at their own best
slot weight.

A max* tree over a list pairs neighbours, (0,1), (2,3) and so on, and then
pairs the results in the same way. Its lists always have a power-of-two
length.

Inner decoder (APPM)
~~~~~~~~~~~~~~~~~~~~

The trellis has the two accumulator states. A branch of symbol k is the pair
(s, x) of start state s and slot index x. Its end state is s' = x mod 2. With
a(j) the bits of x, most significant first, the branch carries the input bits
u(0) = a(0) xor s and u(j) = a(j) xor a(j-1) for j = 1 to m-1. Input bit j of
symbol k is interleaved position i = km + j, and A(k, j) is its a priori
value.

- Branch metric: gamma(s, x) = lambda(kM + x) + the sum of A(k, j) over the
  bits j with u(j) = 1.
- Branch reduction: G(s, s') is the max* tree over gamma(s, x) for the x with
  x mod 2 = s', in increasing x (eight leaves at PPM-16, four at PPM-8, two at
  PPM-4).
- Forward: alpha(k+1, s') = max*(alpha(k, 0) + G(0, s'), alpha(k, 1) + G(1, s')),
  from alpha(0) = (0, -128).
- Backward: beta(k, s) = max*(beta(k+1, 0) + G(s, 0), beta(k+1, 1) + G(s, 1)).
- Extrinsic: with Lambda(s, x) = alpha(k, s) + gamma(s, x) + beta(k+1, x mod 2),
  D(j) is the max of Lambda over the branches with u(j) = 1 less the max over
  those with u(j) = 0, read as a signed 10-bit number, and the extrinsic is
  E(k, j) = D(j) - A(k, j), saturated to -15 to +15.

In the first iteration every A(k, j) is zero, whatever the extrinsic memory
holds.

Outer decoder
~~~~~~~~~~~~~

The trellis has the four encoder states. Branch (sigma, u) goes to
sigma' = 2u + (sigma div 2) and carries c0 = u xor (sigma mod 2) and
c1 = c2 = u xor (sigma div 2) xor (sigma mod 2). P(t, i) is the a priori value
of output i of step t, zero where that output is punctured.

- Branch metric: gamma(sigma, u) = the sum of P(t, i) over the outputs with
  c(i) = 1.
- Forward: alpha(t+1, sigma') = max* over the two branches into sigma' of
  alpha(t, sigma) + gamma(sigma, u), from alpha(0) = (0, -128, -128, -128).
- Backward: beta(t, sigma) = max* over u of beta(t+1, sigma') + gamma(sigma, u).
  The trellis is terminated, so beta(T) = (0, -128, -128, -128).
- Extrinsic, for each output that is not punctured: with
  Lambda(sigma, u) = alpha(t, sigma) + gamma(sigma, u) + beta(t+1, sigma'),
  D(i) is the max of Lambda over the branches with c(i) = 1 less the max over
  those with c(i) = 0, and E(t, i) = D(i) - P(t, i), saturated.
- Decision: the information bit of step t is 1 when the max of Lambda over
  u = 1 less the max over u = 0 is above zero, read as a signed 10-bit number.

Sliding windows
~~~~~~~~~~~~~~~

Each half runs one forward recursion over the whole codeword and a backward
recursion for each window. The backward recursion of a window starts from the
metrics that the same window edge gave in the previous iteration.

- Inner windows are L symbols (240 interleaved positions), 63 of them. Outer
  windows are 128 steps; the last is shorter (48, 8 or 96 steps).
- The forward recursion writes alpha(k) for each symbol or step of a window
  into the metric memory. Only differences are kept: alpha(k, 1) - alpha(k, 0)
  for the inner decoder, and alpha(t, sigma) - alpha(t, 0) for sigma = 1 to 3
  for the outer decoder. The extrinsic and decision trees give the same result
  from the differences, because max is unchanged by a common offset.
- The backward recursion of window w starts at the window's upper edge. For
  the last window it starts from (0, 0) in the inner decoder and from the
  terminated state in the outer decoder. For every other window it starts from
  edge metric w+1 of the previous iteration, or from all zeros in the first
  iteration.
- When the backward recursion of window w reaches the window's lower edge, it
  stores edge metric w: beta(wL, 1) - beta(wL, 0) in the inner decoder, and
  beta(128w, sigma) - beta(128w, 0) for sigma = 1 to 3 in the outer decoder. A
  stored edge is restored with zero for state 0.
- Windows are processed in increasing order, so window w reads edge w+1 before
  window w+1 overwrites it.

Iterations and output
~~~~~~~~~~~~~~~~~~~~~

One iteration is an inner half followed by an outer half. After each outer
half the CRC register is run over the decisions of steps 0 to K+31 in natural
order, and the iteration passes if it ends at zero. The first iteration
that passes, iteration i, and ``ITER_MAX`` decide the output:

- If 2i is at most ``ITER_MAX``, the decoder decodes the codeword a second
  time from its first iteration, and iteration i of the second decode is
  the output iteration.
- If i is below ``ITER_MAX`` and 2i is above it, at rates 1/3 and 1/2 the
  decisions of iteration i are read back from the decision store and sent,
  and no further iteration runs. At rate 2/3 iteration i+1 is the output
  iteration.
- If no iteration below ``ITER_MAX`` passes, iteration ``ITER_MAX`` is the
  output iteration.

The output iteration's outer half, or the read-back, streams the K
information decisions out. Decision t is bit t mod 32 of output word
t div 32. The last word is filled with zeros above K, and carries m_last.
m_error is high on the last word when the CRC of the decisions sent failed:
the output iteration's own CRC, or for a read-back the CRC run again over
the K+32 decisions read back. ``ITER_MAX`` is programmed from 1 to 16, and
at 1 the first iteration is the output iteration.

A codeword runs 2i, i, i+1 or ``ITER_MAX`` iterations by these rules, never
more than ``ITER_MAX``. A read-back follows an iteration below ``ITER_MAX``
and takes fewer cycles than an iteration, so the table of section ITER_MAX
keeps the rate for every first pass.

The second decode and the read-back send the decisions that passed, bit for
bit. The second decode repeats them because what the memories and the
decoder's registers hold before a codeword's first iteration can't reach
its decoding (section End of a test lists the reasons), so its iteration i
passes again. The read-back returns the copy that iteration i wrote. Only a
fault of a memory or of the logic can make either fail its CRC.

At rate 2/3 a first pass later than half of ``ITER_MAX`` still sends
iteration i+1, which can fail its CRC where iteration i passed, and the
codeword then leaves with m_error and wrong bits (the vector
late_fail_r23). This is an open fault of the block: the memories have no room for rate 2/3's decisions (section
Decision store). LATE_FAILURES counts every codeword sent with m_error
after an iteration passed.

Decision store
~~~~~~~~~~~~~~

An outer half of the first decode at rate 1/3 or 1/2 keeps its decisions
when a pass in it would be read back: its iteration i is below
``ITER_MAX`` and 2i is above it. The store uses memory bits and words that
no later half of the codeword reads before the read-back, and registers.

- Extrinsic memory bits 31 and 30. Entry i's slot s = (i div 5) mod 6 is
  (11 n mod 30) div 5 for the coded bit n at i = pi(n), because 30 divides
  15,120 and 210. When the outer half merges the extrinsic of a coded bit
  with s equal to 0 or 1, the merged word also takes the decision of that
  coded bit's step in bit 30 + s. A step with a coded bit at s 0 or 1 is
  placed. Every entry is merged once in an outer half, so after the half
  each such bit holds its step's decision.
- The decisions of the other steps, the unplaced ones, in the order in
  which the outer decoder sends its decisions (window 0 from its last step
  down, then window 1, and so on), 32 to a store word: unplaced decision u,
  counted from 0 in that order, is bit u mod 32 of store word u div 32.
  Store words 0 to 29 are slot words 1,890 to 1,919. Store word j from 30
  on is slot word 1,951 + j at rate 1/3 and 1,971 + j at rate 1/2, the
  words above the rate's outer edge metrics, up to word 2,047. The store
  word after the last slot store word and the word being filled stay in
  registers. The rate is the decode copy's, which holds through the
  read-back while the next codeword loads with its own configuration.

Whether a step is placed depends only on n mod 30, so the pattern repeats
every 10, 15 and 20 steps at rates 1/3, 1/2 and 2/3. model/decision_store.py
enumerates it:

.. list-table:: Decision store sizes, all T steps
   :header-rows: 1

   * - Rate
     - Steps
     - Placed
     - Unplaced
     - Slot store words
     - Registers
   * - 1/3
     - 5,040
     - 4,536
     - 504
     - 15 of 97
     - the last 24 bits
   * - 1/2
     - 7,560
     - 5,040
     - 2,520
     - 77 of 77
     - one word and the last 24 bits
   * - 2/3
     - 10,080
     - 5,040
     - 5,040
     - 58 free
     - none, not stored

The memories' free bits and words, the 40 free extrinsic words included,
come to 8,176 bits at rate 2/3 against 10,080 decisions, so that rate would
need at least 60 words of registers beside them, which did not fit the
locked outline (run 42). This store leaves the extrinsic words 504 to 511
unused, because rates 1/3 and 1/2 fit without them.

The store is written as the decisions reach iteration control. A store
word that completes is written through the loader's store port (section
Port scheduling), within a few cycles, long before the next word
completes. The inner half writes whole extrinsic words with bits 31 and 30
zero, so a store lasts only until the next inner half.

The read-back is an outer half run again over the same memories with the
decisions taken from the store. The interleaver's merge reads return, with
each step's priors, whether the step is placed and the bit 30 + s of its
coded bit at s 0 or 1 (at rate 1/3, 504 steps have two such bits, which
hold the same decision). The outer decoder carries both with the step and
sends them beside its own decision. For a placed step the decision store
passes the stored bit, and for an unplaced one the next bit of the store
words, which it fetches in order through the loader's store port, each
when the one before it is used up, holding the decisions while a word is
on its way. A third register holds the word being read back. The outer decoder's own decisions, extrinsics and edge metrics
of this half are discarded or land in memory that the codeword no longer
needs, and each bit 30 + s is rewritten only after its own step has read
it. The decisions enter the window buffers in the same order as in an
outer half, and the CRC, the output words and m_error follow as in an
output iteration. load_enable rises when the read-back starts, as it does
in an output iteration's outer half, because no store word lies below slot
word 1,890.

Memories
--------

Every SRAM is reached through a wrapper (``sram_512x32``, ``sram_256x32``).

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Contents
     - Ports
   * - ``u_slot_ram0`` to ``u_slot_ram3``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - Slot word w at address w div 4 of bank w mod 4. Edge metrics in words
       1,920 to 2,019 (addresses 480 to 504), decision store words in 1,890
       to 1,919 and from the word above the outer edges of the rate to 2,047.
     - Port 0 only. Port 1 is deselected.
   * - ``u_ext_ram0`` to ``u_ext_ram4``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - Extrinsic entry i at bank i mod 5, address i div 30, bits 5s+4 to 5s
       with s = (i div 5) mod 6. Bits 31 and 30 hold decisions of the last
       outer half (section Decision store).
     - Port 0 writes, and reads when it does not write. Port 1 reads.
   * - ``u_metric_ram``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - Forward metrics of two windows, address 128 (w mod 2) + position in the
       window.
     - Port 0 writes, port 1 reads.

Edge metrics use the slot words above every codeword's last word:

- Inner edge w (w = 0 to 62) is bits 10f+9 to 10f of word 1,920 + (w div 3),
  with f = w mod 3. Words 1,920 to 1,940.
- Outer edge w (w = 0 to 78) is word 1,941 + w, holding the differences for
  states 1, 2 and 3 in bits 9 to 0, 19 to 10 and 29 to 20. Words 1,941 to
  2,019.

The extrinsic memory is kept in interleaved order. The inner decoder reads
and writes whole words in sequence, since a 240-position window is exactly
eight words of every bank. The outer decoder works in codeword order and
writes one five-bit entry at a time, which the byte write mask can't express,
so it reads, merges and writes whole words.

SRAM read data arrive after the falling edge, and the macro has only a
typical Liberty view. Every read is captured in a register before any logic.

Unit structure
--------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - Slot loader
     - ``slot_loader``
     - Owns the slot memory. Writes the slot stream, reads it back as two
       symbol streams (forward and backward order) of slot likelihoods for
       the inner decoder, and serves the edge-metric reads and writes of both
       decoders.
   * - Inner BCJR
     - ``inner_decoder``
     - Branch metrics over ``LANES`` lanes, branch reduction, forward and
       backward recursions, extrinsics.
   * - Interleaver and crossbar
     - ``interleaver``
     - Owns the extrinsic memory. QPP address generators, the five-bank
       crossbar, the read-merge-write path and its table of writes in flight.
       Delivers a priori streams to both decoders and takes their extrinsics.
   * - Outer BCJR
     - ``outer_decoder``
     - Four-state forward and backward recursions, extrinsics of the coded
       bits and decisions of the information bits.
   * - Iteration control
     - ``iteration_control``
     - Half-iteration sequencing, clock-gate enables, the metric memory
       multiplexer, decision reordering, CRC-32, early stop and the output
       stream.
   * - Decision store
     - ``decision_store``
     - Packs the unplaced decisions of a storing outer half into store
       words and writes them through the loader's store port, and in a
       read-back sends each step's stored decision in place of the outer
       decoder's. It runs on the outer decoder's clock, and iteration
       control ends a half only once its last store word is written.
   * - AHB-Lite registers
     - ``ahb_registers``
     - Configuration, status and counters on HCLK, with both halves of every
       crossing to clk_dec.

Release 1.3 adds the memory test sequencer ``memory_test``
(``u_memory_test``), which is not a decoding unit. It sits in the band
beside the register file's clk_dec side, drives the test multiplexers in
every SRAM wrapper while a test runs, and is stopped otherwise (section
Memory test).

A lane serves one slot position of a PPM symbol and forms the branch metrics
of both start states, for the forward and the backward recursion. At 16
lanes one PPM-16 symbol is taken each cycle by each recursion.

``LANES`` is 16 or 8. Other values are refused at elaboration: a PPM-16
symbol has 16 slot positions, so any count from 9 to 15 still needs two
cycles a symbol and costs area for no speed. At 8 lanes a PPM-16 symbol takes
two cycles in each recursion, and the iteration bound becomes 16,500 cycles
in place of 12,500.

The first estimate was about 36,000 placed cells for the whole block. The
first synthesis at 16 lanes (run 01, RTL f42beb5) gave 45,348 cells, 10,747
of them registers, before scan, taps, the clock tree and repair, and the
planned size is now the measured one:

.. list-table::
   :header-rows: 1

   * - Measure
     - Cells
     - Source
   * - First synthesis, RTL f42beb5
     - 45,348 (10,747 registers)
     - run 01
   * - Synthesis of release 1.7's RTL, 6ea711e
     - 52,860 (11,290 registers)
     - sign-off's size check and the synthesis log, run 44
   * - Placed cells of release 1.7's routed block, taps, fill and macros
       aside
     - 66,758
     - 14_eco.def of run 44
   * - Ceiling
     - 72,000
     - this specification

The excess over the first estimate lies in two places. The interleaver took
15,281 cells at the first synthesis against 4,000 planned, mostly for its
five read-merge-write tables and the two inner prior readers. The pipeline
registers of every unit come next: 3,991 registers in the inner decoder,
3,275 in the interleaver and 1,251 in the outer decoder. Eight lanes would
save 3.4% of the cells, since the registers do not scale with the lanes, so
``LANES`` stays 16 (run record *Lane count from the first synthesis*).
Nothing is padded or cut to meet the first estimate.

Streams between units
~~~~~~~~~~~~~~~~~~~~~

Units pass data on valid/ready streams inside clk_dec. A transfer happens in
a cycle where both are high. Once valid is high, it and the data hold until
the transfer. Every producer generates its own sequence of addresses in the
same order as its consumer, so no stream carries an address.

.. list-table::
   :header-rows: 1

   * - Stream
     - From, to
     - Item
     - Order within a half
   * - Forward slots
     - loader, inner
     - 16 slot likelihoods of 6 bits, lanes at M and above zero
     - Symbols 0 to S-1
   * - Backward slots
     - loader, inner
     - As above
     - Window 0 from its last symbol down, then window 1, and so on
   * - Inner forward priors
     - interleaver, inner
     - 4 a priori values, entries at m and above zero
     - As the forward slots
   * - Inner backward priors
     - interleaver, inner
     - As above
     - As the backward slots
   * - Inner extrinsics
     - inner, interleaver
     - 4 extrinsic values
     - As the backward slots
   * - Outer forward priors
     - interleaver, outer
     - 3 a priori values, zero where punctured
     - Steps 0 to T-1
   * - Outer backward priors
     - interleaver, outer
     - As above, with whether the step is placed and its stored decision
       (section Decision store)
     - Window 0 from its last step down, then window 1, and so on
   * - Outer extrinsics
     - outer, interleaver
     - 3 extrinsic values, punctured entries ignored, and the step's
       decision
     - As the outer backward priors
   * - Decisions
     - outer, iteration control
     - Step number, decision bit, and the placed flag and stored decision
       that came with the step's priors
     - As the outer backward priors, for every step

In the first iteration the interleaver delivers zeros on the inner prior
streams without reading the memory.

Edge metrics
~~~~~~~~~~~~

The loader serves one edge read port and one edge write port, each a
request that holds until its acknowledge, with a word index from 0 to 127
(slot word 1,920 + index). Iteration control connects them to the decoder
that runs the current half. The inner decoder gathers the three edges of a
word and writes the word once its third edge, or the 63rd, is known.

Port scheduling
~~~~~~~~~~~~~~~

Slot memory, port 0 of each bank, in order of priority:

#. Edge-metric reads and writes.
#. A decision store word's write or read, one at a time.
#. The forward and backward slot streams, which alternate cycle by cycle.
#. Writes of the slot stream.

The loader holds a slot word that finds its bank busy in a buffer, and
lowers s_ready before the buffer can overflow. Every accepted word is
written.

Extrinsic memory, inner half: port 1 serves the forward prior stream, and
port 0 serves the extrinsic writes ahead of the backward prior stream. Every
access is a whole word.

Extrinsic memory, outer half:

- Port 1 serves the forward prior stream. A step's reads are issued
  together, one to each bank that it needs.
- Port 0 serves the writes of merged words ahead of the backward reads. A
  step's backward reads are issued together, in a cycle where none of their
  banks is written.
- A forward read of a word that port 0 writes in the same cycle is held for
  one cycle. No bank ever reads and writes one word in one cycle, and an
  assertion in the interleaver checks this.

Read-merge-write
~~~~~~~~~~~~~~~~

The backward read of an outer step is also the merge read of its entries.
The interleaver keeps every word that it has read this way, with its bank,
address and entry, in a table until the word is written. When a merged word
is written, every other table entry for the same bank and address takes the
whole written word, bits 31 and 30 included. A merged word is therefore
built from the newest contents of its word, and replaces only its own entry
and, for an entry in slot 0 or 1, its decision bit. Two entries of one word can be
read as few as eight cycles apart, across a window edge at rate 1/3, so this
table is required, not an optimization.

Iteration schedule and cycle budget
-----------------------------------

Iteration control starts each half when every unit of the half before has
finished. Within a half the forward recursion runs once over the codeword,
and the backward recursion of window w runs while the forward recursion
fills window w+1. A half therefore lasts its forward pass, one window more,
the fill and drain of the pipeline, and its stalls.

Every coded bit of an outer step costs one forward read on port 1 of its
bank, and one merge read and one write on port 0. The bits of one step lie
in different banks, and a step's backward reads wait for a cycle in which
none of their banks is written. At rate 1/3 a step's three reads and the
three writes of an earlier step always share a bank among five, so the
backward recursion takes two cycles a step. At rate 1/2 the reads and writes
of two steps miss each other in most cycles, and the stalls come where the
backward recursion crosses a window edge. In the inner half every access is
a whole word, and no bank is busy on either port for more than a fifth of
the cycles.

The schedule model (model/schedule_model.py) counts this schedule cycle by
cycle, unit by unit as the RTL is built: the loader's two slot streams with
their one shared read a cycle, the inner decoder's input registers and window
gates, the interleaver's permutation generators, prior queues and merge
tables, the outer decoder's alpha reader and output queue, and iteration
control's handshakes. A half is counted from the cycle of its start pulse to
the cycle in which iteration control sees it complete, and a turnaround from
there to the next start pulse. The latencies that it takes from the RTL are
these:

.. list-table:: Latencies of the schedule model
   :header-rows: 1

   * - Item
     - Cycles
     - Cause in the RTL
   * - Turnaround
     - 2
     - iteration_control moves to TO_OUTER or TO_INNER when it sees the
       last done pulse and raises the start pulse one cycle later
   * - End of a half
     - 2
     - The interleaver raises inner_done or outer_done two cycles after its
       last extrinsic write (inner_last_written, outer_last_written), and the
       inner decoder's done follows its last extrinsic pop by as much
   * - Slot streams start
     - 1
     - loader_stream sets running at inner_start, so the first read is granted
       in the next cycle
   * - Slot read
     - 3, then 3 more to the recursion
     - Grant to read_return through slot_cs, the macro and its read-data
       register; then the word buffer, the item register and the inner
       decoder's input register. A stream holds 4 words granted and not yet
       passed to the item register
   * - Forward window ready
     - 5
     - A window's last forward symbol counts in fwd_ready_windows at stage 4
       of inner_recursion, so its first backward symbol can be taken 5 cycles
       after it
   * - Inner extrinsic
     - 11 (13 on 8 lanes)
     - Backward take to the extrinsic pop: the step at stage 6, the
       extrinsic pipeline of inner_extrinsic (4 stages after the step, 6 on
       8 lanes) and the extrinsic queue
   * - Outer prior read
     - 3, then 3 more to the step
     - Read decision to the capture register through ext_cs and the macro;
       then the interleaver's queue of 7 steps, the outer decoder's input
       queue of 2 and its branch stage
   * - Outer window ready
     - 2, then 4 to the alpha queue
     - metric_we and windows_written after the forward step that closes a
       window; then metric_re, the metric memory and the alpha queue of 6
   * - Outer extrinsic
     - 4
     - Backward step to the merged write: 3 stages of outer_extrinsic and the
       output queue of 8
   * - Merge tables
     - 6 words a bank
     - A merge read waits while its bank's table is full or the bank is
       written in that cycle
   * - Window records
     - 2
     - The forward permutation generator holds at a window top while both
       records are waiting for the backward generator
   * - CRC
     - 1 + one a 16-step group
     - The outer half is complete when the CRC has read the last window's
       groups up to step K + 31, one group a cycle from the cycle after the
       last decision (3, 1 and 6 groups at rates 1/3, 1/2 and 2/3)

The model also counts the inner decoder's edge-metric reads and writes. It
leaves out the outer decoder's start values and edge writes, which come once
in a window of at least 48 steps and take a few cycles each. The inner edge
metrics, the extrinsic, alpha and output queues and the window records have
slack in every format, so a change of one cycle or one entry there leaves
every figure as it is. The model's figures and the RTL's are equal for
every format and lane count. The RTL figures come from the iteration probe
(tests/probes/iteration_probe.svh), which runs the testbench's formats run in
the simulator at 16 and at 8 lanes and times each half from iteration
control. Both are from the run at commit 0e6cfe9, where every iteration of a
codeword, the first included, took the same number of cycles:

.. list-table:: Cycles of one iteration, schedule model
   :header-rows: 1

   * - Format
     - Inner half, 16 lanes
     - Inner half, 8 lanes
     - Outer half
     - Iteration, 16 lanes, model
     - Iteration, 16 lanes, RTL
     - Iteration, 8 lanes, model
     - Iteration, 8 lanes, RTL
   * - PPM-16, rate 1/3
     - 3,987
     - 7,829
     - 10,248
     - 14,239
     - 14,239
     - 18,081
     - 18,081
   * - PPM-16, rate 1/2
     - 3,987
     - 7,829
     - 8,489
     - 12,480
     - 12,480
     - 16,322
     - 16,322
   * - PPM-16, rate 2/3
     - 3,987
     - 7,829
     - 10,279
     - 14,270
     - 14,270
     - 18,112
     - 18,112
   * - PPM-8, rate 1/3
     - 5,267
     - 5,269
     - 10,248
     - 15,519
     - 15,519
     - 15,521
     - 15,521
   * - PPM-8, rate 1/2
     - 5,267
     - 5,269
     - 8,489
     - 13,760
     - 13,760
     - 13,762
     - 13,762
   * - PPM-8, rate 2/3
     - 5,267
     - 5,269
     - 10,279
     - 15,550
     - 15,550
     - 15,552
     - 15,552
   * - PPM-4, rate 1/3
     - 7,827
     - 7,829
     - 10,248
     - 18,079
     - 18,079
     - 18,081
     - 18,081
   * - PPM-4, rate 1/2
     - 7,827
     - 7,829
     - 8,489
     - 16,320
     - 16,320
     - 16,322
     - 16,322
   * - PPM-4, rate 2/3
     - 7,827
     - 7,829
     - 10,279
     - 18,110
     - 18,110
     - 18,112
     - 18,112

At PPM-4 and PPM-8 a symbol fits in 8 lanes, so the lane count adds only the
two extra extrinsic stages of the 8-lane build. The outer half does not depend
on the PPM order. At rate 1/2 a merge read is held in 785 cycles, on a
written or full bank, and a forward read in 9. The iteration meets the bound
of 12,500 cycles at 16 lanes by 20 cycles (0.16%), and of 16,500 at 8 lanes
by 178.

With 20 cycles left, a pipeline stage is judged in the model before it goes
into the RTL. Four options add a stage of N cycles, and the model then prints
every format with the cycles that the stage adds:

.. list-table:: Cost of a one-cycle stage, schedule model
   :header-rows: 1

   * - Option
     - Where the stage lies
     - Cycles added
     - PPM-16, rate 1/2, 16 lanes
   * - ``--inner-window 1``
     - Between a window's last forward symbol and its first backward symbol,
       such as the metric memory read or the forward window count
     - 32 in every format
     - 12,512, misses the bound by 12
   * - ``--outer-window 1``
     - Between the metric write that closes an outer window and its first
       alpha read
     - 1 at rates 1/3 and 1/2, 39 at rate 2/3
     - 12,481
   * - ``--inner-half 1``
     - Once in the inner half, such as an extrinsic pipeline stage
     - 1
     - 12,481
   * - ``--outer-half 1``
     - Once in the outer half
     - 1
     - 12,481

A stage on the inner window path costs a cycle in every second window rather
than every window, because the forward recursion may run one window ahead of
the backward recursion's last one, so half the delay is hidden. An outer
window stage is hidden where the bank stalls already hold the backward
recursion, which is not the case at rate 2/3.

ITER_MAX
--------

A block must finish a codeword every 208,333 cycles. A codeword may take
N = (208,333 - C) / I iterations, rounded down and at most 16, where C is
the codeword's slot word count (its load can't overlap a decoding when the
slot synchronizer delivers it late) and I the iteration's cycles from the
table above. A codeword takes at most ``ITER_MAX`` iterations, whichever
iteration passes first, so the largest ``ITER_MAX`` that keeps the rate is
N. A read-back follows an iteration below ``ITER_MAX``, and from the end of
the passing iteration to m_last it takes 10,250 cycles at rate 1/3 and
7,994 at rate 1/2 with m_ready high (the simulator, run 43), less than any
iteration of its rate, so it never takes a codeword past N iterations'
time. The block does not enforce N: software programs ``ITER_MAX`` from this
table. An output that m_ready holds back lengthens the output iteration,
and the table assumes that it does not.

.. list-table:: Largest ITER_MAX, schedule model
   :header-rows: 1

   * - Format
     - ITER_MAX, 16 lanes
     - ITER_MAX, 8 lanes
   * - PPM-16, rate 1/3
     - 14
     - 11
   * - PPM-16, rate 1/2
     - 16
     - 12
   * - PPM-16, rate 2/3
     - 14
     - 11
   * - PPM-8, rate 1/3
     - 13
     - 13
   * - PPM-8, rate 1/2
     - 15
     - 15
   * - PPM-8, rate 2/3
     - 13
     - 13
   * - PPM-4, rate 1/3
     - 11
     - 11
   * - PPM-4, rate 1/2
     - 12
     - 12
   * - PPM-4, rate 2/3
     - 11
     - 11

CONFIG's reset value, ``ITER_MAX`` 16, is the row of PPM-16, rate 1/2 on 16
lanes, and lies above every other row.

The testbench's never_pass run decodes a PPM-16, rate 1/2 codeword that
never passes at ``ITER_MAX`` 16, and its pass_late run one whose CRC first
passes in iteration 9 at ``ITER_MAX`` 16. Each checks that the last word
leaves within 208,333 cycles of the last slot word. never_pass_ppm8 decodes
a PPM-8, rate 1/2 codeword that never passes at ``ITER_MAX`` 15, the row
with the least to spare, and checks the last word against 208,333 - C =
207,073 cycles.

Memory test
-----------

Release 1.3 adds a test of the ten SRAM macros, which software starts
through the register file (*SCPPM decoder block: ports and registers*,
section Memory test). The sequencer ``memory_test`` (``u_memory_test``)
takes the memories from an idle decoder, runs March C- over every bank at
once in six data backgrounds, and gives the memories back. The wrappers
compare the read data and keep a fail bit for each tested port, and the
sequencer records the first failure.

The sequencer runs on clk_dec behind its own gate, ``u_memory_test_gate``
in the top, which is closed while no test is requested or running
(section Clock gates). Its states are IDLE, CLAIM (the request is seen and
the decoder is being stopped) and RUN (the test holds the memories).
``test_claim`` is high in CLAIM and RUN.

Algorithm
~~~~~~~~~

Each background B has a pattern P(B). Data 0 is P(B) and data 1 is its
complement. For B above 0, bit j of P(B) is the complement of bit B-1 of
the bit number j (at B = 1, bit j is 1 where j is even). Any two bits of a
word differ in some bit of their bit numbers, so in some background they
are written with opposite values.

.. list-table::
   :header-rows: 1

   * - Background B
     - P(B), data 0
     - Bit j of P(B)
   * - 0
     - 0x00000000
     - 0
   * - 1
     - 0x55555555
     - not j[0]
   * - 2
     - 0x33333333
     - not j[1]
   * - 3
     - 0x0F0F0F0F
     - not j[2]
   * - 4
     - 0x00FF00FF
     - not j[3]
   * - 5
     - 0x0000FFFF
     - not j[4]

.. list-table::
   :header-rows: 1

   * - Element E
     - Address order
     - Operations at each address
     - Cycles
   * - 0
     - up
     - w0
     - 512
   * - 1
     - up
     - r0, w1
     - 1,024
   * - 2
     - up
     - r1, w0
     - 1,024
   * - 3
     - down
     - r0, w1
     - 1,024
   * - 4
     - down
     - r1, w0
     - 1,024
   * - 5
     - up
     - r0
     - 512

Up is address 0 to 511 and down is 511 to 0. March C- lets elements 0 and
5 run in either order, and we run both up. The test runs backgrounds 0 to
5, and in each background elements 0 to 5, with no idle cycle between
elements or backgrounds. Every operation takes one cycle and goes to every
tested bank at once, so a background takes 5,120 cycles and the test
30,720. A read expects data 0 (r0) or data 1 (r1) of the current
background.

Banks and ports
~~~~~~~~~~~~~~~

The bank number is the bit number in MASK, in the fail bits and in the
record.

.. list-table::
   :header-rows: 1

   * - Bank
     - Instance
     - Words
     - Writes
     - Reads in backgrounds 0, 2, 4
     - Reads in backgrounds 1, 3, 5
   * - 0 to 3
     - ``u_slot_ram0`` to ``u_slot_ram3``
     - 512
     - Port 0
     - Port 0
     - Port 0
   * - 4 to 8
     - ``u_ext_ram0`` to ``u_ext_ram4``
     - 512
     - Port 0
     - Port 0
     - Port 1
   * - 9
     - ``u_metric_ram``
     - 256
     - Port 0
     - Port 1
     - Port 1

The extrinsic banks read on port 1 in every other background, so that port
1's own address decoder runs through the up and down elements and an
address fault of that port is found. The metric bank has no read path on
port 0 (``PORT0_READS`` = 0), so its port 0 only writes and all its reads
use port 1. The slot banks' port 1 is unused, and no test reads it.

The metric bank takes the low eight bits of the address. It takes no
access at addresses 256 to 511: its chip selects stay low and it gets no
compare strobe in those cycles.

Operations and test multiplexers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In every cycle of a test the sequencer drives one operation from its
registers to all ten wrappers.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - Operation
     - 1
     - An operation is issued in this cycle
   * - Write
     - 1
     - Write when high, read when low
   * - Address
     - 9
     - Word address, of which the metric bank takes bits 7 to 0
   * - Port
     - 1
     - High in backgrounds 1, 3 and 5, where the extrinsic banks read on
       port 1
   * - Background
     - 3
     - B, from which the wrapper forms P(B)
   * - Inversion
     - 1
     - Data 1 when high, data 0 when low

Each wrapper forms its write data from the background and the inversion
in a small pattern module of its own, and its expected word likewise.
Synthesis keeps that module's boundary, since flat synthesis would merge
the ten wrappers' equal pattern logic into one driver and run 32-bit
buses across the macro field. Each wrapper forms its chip selects from
the operation, the write bit, its bank's port rule from the table above,
its own mask bit and, in the metric bank, the address range. A masked bank gets no chip select and no compare strobe, so
it is neither written nor compared and its fail bits stay 0. The mask is
taken from the register file at the edge at which the test takes the
memories and is held in the sequencer until the next take.

The test multiplexers sit in each wrapper beside the macro's pins and the
read-data registers, in front of cs0, we0, addr0, din0, cs1 and addr1. The
sequencer's select holds them on the test's inputs from the edge at which
the test takes the memories to the edge at which it releases them, in
every wrapper, masked or not, so no decoder unit reaches a memory while a
test runs. The byte masks stay tied high. The port gates' enables take the
multiplexed chip selects, so the test's accesses pass through the same
port gates as the decoder's, and a gate that never opens fails the test.
The multiplexers add one cell level to every macro input path.

A read is followed by the write of the same address in the next cycle, on
port 0, so no bank reads and writes one word in one cycle during a test
either.

Compare and first failure
~~~~~~~~~~~~~~~~~~~~~~~~~

A read issued in cycle t is compared as follows:

#. Cycle t: the controls are at the macro pins, and the macro samples them
   at the edge that ends the cycle.
#. Cycle t+1: the macro drives dout after the falling edge, and the
   read-data register loads it at the edge that ends the cycle, as for
   every read (section SRAM and merge-table clocks).
#. Cycle t+2: the wrapper compares the read-data register with the expected
   word. At the edge that ends the cycle it loads the result into the
   port's fail pulse and sets the port's sticky fail bit if the result is a
   mismatch.
#. Cycle t+3: the fail pulse is high. At the edge that ends the cycle the
   sequencer loads its record.

The sequencer delays the expected background, the inversion and the
compare strobe of each bank and port by two cycles in its own gated
registers, so they reach the wrapper in cycle t+2 with the read data. The
wrapper keeps no expected data, and no 32-bit test bus crosses the macro
field. Read data are compared only from the read-data register, never on
dout.

Each wrapper holds a fail pulse and a sticky fail bit for each port that a
test reads: port 0 of a slot bank, both ports of an extrinsic bank and
port 1 of the metric bank, 15 ports in all. They run on clk_dec itself
beside the read-data registers and reset asynchronously on the clk_dec
reset net. The sticky bits are cleared at the edge at which a test takes
the memories and by the clk_dec reset, and otherwise only ever set.

The record holds the bank, port, element, background and address of the
first failing read. Its port is the port that the failing read used: 0 for
a slot bank, 1 for the metric bank, and the operation's port field for an
extrinsic bank. The sequencer carries these fields three cycles to
line up with the fail pulses, and loads the record at the end of the
first cycle in which any fail pulse is high. When several banks fail in
that cycle, the lowest bank number is recorded. A bank reads one port in a
cycle, so its two ports never fail in the same cycle. Later failures set
their sticky bits and leave the record. The record is cleared at the take
edge and by the clk_dec reset. Because a sticky bit is set one edge before
the record, a status copy made in that one cycle shows the fail bit
without the record.

Hand-over from the decoder
~~~~~~~~~~~~~~~~~~~~~~~~~~

A START reaches clk_dec as ``request_seen``, the output of a two-flop
synchronizer (section Crossings). We count edges from E0, the clk_dec edge
at which ``request_seen`` is first high:

#. E0+1: the sequencer passes from IDLE to CLAIM, since ``request_seen`` is
   high and its acknowledge is low. ``test_claim`` rises, and the top gives
   the loader ``load_enable & ~test_claim`` in place of iteration control's
   load_enable.
#. E0+2: the loader's activity term (s_ready differs from its load_enable)
   opens its clock, and s_ready falls if it was high. A first word with
   s_valid high at this edge is still taken, since s_ready was high in the
   cycle before it.
#. E0+3 or later: the test takes the memories at the first edge at which
   ``request_seen`` is high, the loader's activity term is low (state IDLE,
   no configuration pull in flight, no framing-error pulse, an empty write
   buffer and s_ready low) and iteration control is IDLE with m_valid low.
   At that edge (the take edge) the sequencer enters RUN, raises the
   acknowledge, takes the mask, clears DONE, the fail bits and the record,
   switches the multiplexers to the test, and issues the first operation in
   the cycle that follows.

If a codeword's first word was taken at E0+2 or earlier, the loader is not
idle at E0+3. The codeword is loaded, decoded and sent first, and the test
takes the memories at the first edge at which the block is idle again. No
further codeword starts in between, because the held load_enable keeps
s_ready low once the loader is back in IDLE. While the loader is loading,
its s_ready follows its buffer as before, so the codeword that won is
loaded whole.

From E0+2 s_ready stays low until the edge after the test ends, apart from
the loading of a codeword that won. m_valid stays low through the test,
since iteration control holds no codeword. If ``request_seen`` is low at an
edge in CLAIM (HRESETn alone cleared the request before the take), the
sequencer returns to IDLE with no test run, the claim ends at that edge,
and s_ready rises at the next if iteration control's load_enable is high.

End of a test
~~~~~~~~~~~~~

The last read (background 5, element 5, address 511) is issued in the
cycle that ends 30,720 edges after the take edge, and it is recorded three
edges later. At that edge the test ends: the sequencer returns to
IDLE, the multiplexers and load_enable are released, DONE is set and
RUNNING is cleared. The acknowledge falls at the same edge, or at the first
later edge at which ``request_seen`` is low. s_ready rises at the next edge
when the loader has buffer space, which it always has after a test.

Every word of a tested bank then holds data 0 of background 5,
0x0000FFFF (words 0 to 255 in the metric bank), unless a fault changed it.
A masked bank keeps what it held before the test. A test that dec_rst_n
cuts short leaves undefined contents, as any clk_dec reset does.

The next codeword decodes exactly as after a reset, because the decoder
never reads a memory word that the same codeword has not written first.
We rely on these facts from the sections above:

- Slot memory (sections Memories and Port scheduling). The loader writes
  every word 0 to C-1 of a codeword before iteration control takes it,
  since a codeword counts as loaded only once its write buffer is empty,
  and the inner decoder's symbol streams read no other word. Words C to
  1,889 are never read, and a read-back reads only the store words that the
  outer half before it wrote.
- Edge metrics (sections Sliding windows and Edge metrics). The first
  iteration starts every window from all zeros and reads no edge. In a
  later iteration window w reads edge w+1, which window w+1 wrote in the
  iteration before, and an inner edge word is always written whole.
- Extrinsic memory (sections Streams between units and Read-merge-write).
  In the first iteration the interleaver delivers zero priors without
  reading the memory, and the inner half writes every word 0 to 503 of
  every bank whole before the outer half reads any. A merged word takes
  its other entries from that word. Words 504 to 511 are never read, and a
  read-back reads bits 31 and 30 only of the entries that the outer half
  before it merged.
- Metric memory (section Sliding windows). The backward recursion of a
  window reads only the metrics that the forward recursion wrote for that
  window in the same half.
- The merge tables are cleared at every outer start, and every decoder
  unit tracks its own reads and takes a read-data register only in the
  cycle in which its own read arrives, never one of the test's.

No decoder register changes during the test apart from the loader's
s_ready, so the decoder's registers are those of an idle block between two
codewords. What the memories held before a codeword, whether an earlier
codeword, a test pattern or the undefined contents after a reset, cannot
reach its decoding.

Run time
~~~~~~~~

We count from the take edge T. The operations fill the 30,720 cycles that
follow the edges T to T+30,719. The last read's data are in the read-data
register after T+30,721, its compare after T+30,722 and its record after
T+30,723, and the test ends at that edge. The test therefore holds the
memories for 30,720 + P cycles, where P is the test's drain: the
read-data register, the compare register and the record. P is 3, so a test
holds the memories for 30,723 cycles (393.3 us at 78.125 MHz, 327.7 us at
93.75 MHz).

From an idle block, with no slot word offered, s_ready falls at E0+2 = T-1
and rises at T+30,724, so it is low for 30,720 + P + 2 = 30,725 cycles. The
testbench prints this count as ``FIGURE memtest_cycles`` for such a test,
and it must not exceed 30,725. The claim's first edge (E0+1) does not
count, because the hold reaches the loader only after it.

From the HCLK edge that takes the START, or hands a waiting one over,
``request_seen`` rises at the second or third clk_dec edge (E0), so an
idle block is taken at the fifth or sixth clk_dec edge after that HCLK
edge. A request that is high while the clk_dec domain is in reset is seen
at the second clk_dec edge after the domain leaves reset, and taken three
edges later, at the seventh clk_dec edge after dec_rst_n rises (the eighth
when the rise meets the setup and hold window of the first edge). A
codeword in progress delays the take until it has been sent.

What the test leaves out
~~~~~~~~~~~~~~~~~~~~~~~~

- The byte masks, which are tied high, so the macros' mask logic is only
  ever seen with every lane written.
- The slot banks' port 1, which is unused, and the metric bank's port-0
  read path, which does not exist.
- The port gates' wordline rule (design review R35). Read data cannot show
  whether a row stayed open after an access.
- The decoder's own paths into the test multiplexers, which scan covers.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Enters
     - Clocks
   * - clk_dec
     - 12.8 ns (78.125 MHz, the 2.5 GHz slot rate divided by 32), or
       10.666 ns in the 93.75 MHz grade
     - West edge
     - Every unit but the register file, all ten SRAMs, and the clk_dec half
       of every crossing
   * - HCLK
     - 20 ns (50 MHz), asynchronous to clk_dec
     - North edge
     - The register file and the HCLK half of every crossing

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - Clocks
   * - ``func``
     - 0
     - 0
     - Both at speed, asynchronous
   * - ``shift``
     - 1
     - 1 to shift, 0 in a capture cycle (section Scan)
     - Both at 50 ns (20 MHz), from one tester clock and in phase

In ``shift`` the two clocks are timed as one, so a chain can pass from one
domain to the other through a lockup latch. scan_in and scan_out have 10 ns
outside the block in that mode. In ``func``, test_mode and scan_en are held
at zero.

The 93.75 MHz grade
~~~~~~~~~~~~~~~~~~~

A receiver derivative runs its slot synchronizer at 3.0 GHz, and its
clk_dec is that slot rate divided by 32, 93.75 MHz. The period is
32 / 3.0 GHz = 10.667 ns, which the constraints give as 10.666 ns, rounded
down to the picosecond so that they are never looser than the clock. The four blocks
then take up to 1,800 codewords a second, so each must finish a codeword
in 4/1,800 s = 2.22 ms. At 93.75 MHz that is 208,333 cycles (208,333.3,
rounded down), the same deadline in cycles as at 78.125 MHz, because the
slot rate and the codeword rate both grow by 1.2. Every cycle figure of
this document therefore holds in both grades, among them the bound of
12,500 cycles an iteration at PPM-16 and rate 1/2 with 16 lanes, the
``ITER_MAX`` table and the memory test's 30,723 cycles. Where a figure in
time differs between the grades, both are given.

.. list-table::
   :header-rows: 1

   * - Grade
     - clk_dec period
     - Codewords a second, four blocks
     - Deadline of a codeword
     - Release
   * - 78.125 MHz
     - 12.8 ns
     - 1,500
     - 2.67 ms, 208,333 cycles
     - 1.6
   * - 93.75 MHz
     - 10.666 ns
     - 1,800
     - 2.22 ms, 208,333 cycles
     - 1.6

Release 1.6 serves both grades (section Both grades from one database).
Release 1.4 was a new implementation for the 93.75 MHz grade with 1.3.1's
function, ports, registers, pins, outline, macro places and orientations,
power grid, reserved tracks and 12 chains.
HCLK stays at 50 MHz and the shift clock at 20 MHz. The port budgets keep
their values in ns (5.1 ns for ``s_*``, 5.8 ns for ``m_*``, 11 ns for
AHB-Lite), so the stream ports leave the block 2.134 ns less of each
clk_dec period.

Timing budget
^^^^^^^^^^^^^

The table gives each path class's slack at ss at 12.8 ns, the part of the
period that the path needs, and what that leaves at 10.666 ns. The first
row is release 1.3.1's worst slack at sign-off (run 26). The runs of
releases 1.3 and 1.3.1 record only that figure, so the recovery and SRAM
rows come from release 1.2's five worst paths (run 18, rebuilt in release
run 19), whose worst ran from stage 7 of the inner extrinsic to the
pattern maxima of stage 8. The port rows use release 1.3's timing models
at ss (run 22, the largest table value of each arc, so pessimistic), with
each budget counted from the mean clock arrival at the registers (2.85 to
3.18 ns) and 0.38 ns of uncertainty, and they take the favourable end of
that range. All port figures are therefore projections, not layout
results. The last column is release 1.4's routed database: its first row
is sign-off's worst setup slack, and the others are the worst paths of
their class on the same database with its slow extraction, the s_valid
row at the loader gate's own enable check.

.. list-table:: Setup and recovery by path class, ss
   :header-rows: 1

   * - Path class
     - Slack at 12.8 ns
     - Period needed
     - Slack at 10.666 ns, projected
     - Slack at 10.666 ns, release 1.4 routed (run 28)
   * - Register to register, worst
     - +1.387 ns
     - 11.413 ns
     - -0.747 ns
     - +0.637 ns
   * - Reset recovery from ``u_dec_reset_sync`` to the interleaver's port
       registers
     - +1.463 ns
     - 11.337 ns
     - -0.671 ns
     - +2.850 ns
   * - SRAM read from the falling edge to the read-data register, against
       the half period (6.4 ns, 5.333 ns), estimate
     - +1.461 ns
     - 4.939 ns of the half period
     - +0.394 ns
     - +1.159 ns
   * - s_ready output, 5.1 ns budget (model arc 8.860 ns from the clock
       port, 5.68 ns after the latest mean arrival)
     - +1.640 ns
     - 11.160 ns
     - -0.494 ns
     - +2.473 ns
   * - s_valid setup at the loader's clock gate, 5.1 ns budget (model arc
       2.864 ns)
     - +1.606 ns
     - 11.194 ns
     - -0.528 ns
     - +0.975 ns
   * - Data outputs m_valid, m_last and m_error, 5.8 ns budget (model
       arcs 7.585 to 7.652 ns)
     - +2.148 ns
     - 10.652 ns
     - +0.014 ns, before derates
     - +2.873 ns

- The trial of release 1.3.1's RTL at 10.666 ns (run 27) met every class
  through placement and routing with no RTL or floorplan change. Synthesis
  maps the RTL for the shorter clock and the flow's repair sizes the rest,
  so the projection from paths built for 12.8 ns does not hold. In release
  1.4 the worst path runs into the outer decoder's forward recursion
  (+0.637 ns at sign-off), and 645 endpoints lie within 0.75 ns of the
  worst (run 28).
- The port paths have their budgets with margin where placement puts
  their registers (s_valid +0.612 ns to the s_ready register and +0.975 ns
  to the loader gate, s_ready +2.473 ns, ``m_*`` +2.873 ns, run 28), so no port register is copied or placed by hand and the
  loader's clock gate stays on the tree as the clock-tree stage puts it.
  The layout measures the port paths against the budgets, counted from the
  mean register clock arrival, not against the models.
- No stage is added to the decoder reset. ``u_dec_reset_sync`` keeps its
  two flops, so the clk_dec domain leaves reset at the second clk_dec edge
  after dec_rst_n rises and a codeword's first word can be taken at the
  fourth, as the testbench checks. Its recovery paths are met by the
  buffered reset tree that repair builds (+2.850 ns routed, run 28), so
  the second flop is not copied.
- The half-cycle SRAM read is the grade's floor. It needs 4.939 ns of the
  half period on the typical-only view, so a clock above about 101 MHz
  (2 x 4.939 = 9.878 ns) would need the read captured a cycle later. Its
  figures remain estimates.
- Each decoder's state-metric recursion stays one cycle, because a
  two-cycle recursion would halve the rate of every half. At 10.666 ns the
  four recursions have +0.654 to +0.954 ns routed (run 28), so none is
  restructured.
- The limits of 0.6 ns of skew and 3.5 ns of insertion delay stand. The
  skew limit is now 5.6% of the period, so the tree aims at release
  1.3.1's 0.327 ns at ss (run 26). Release 1.4's tree reaches 0.550 ns at
  ss with a latest arrival of 3.153 ns (run 28), within the limits but
  not at the aim.

Power and IR drop
^^^^^^^^^^^^^^^^^

An SRAM's power grows with its access rate, which grows with the clock by
93.75 / 78.125 = 1.2. The allowance for each SRAM, in the IR-drop analysis
and in the power figure alike, is therefore 5 x 1.2 = 6 mW, 60 mW for the
ten, and the static IR-drop limit of 2% on each rail is checked with it.

Power at the workload with the memory test idle is held at most 150 mW.
The goal of releases 1.3 and 1.3.1, 121.5 mW, is 71.5 mW of cells (the
SRAMs' own Liberty energy included) and 50 mW of SRAM allowance. Both
scale with the clock, to 85.8 mW and 60 mW, and the 4.2 mW left (4.9% of
the 85.8 mW) is for the pipeline registers and the stronger drivers of the
shorter period. Release 1.4 draws 144.89 mW at the workload: 84.89 mW of
cells and SRAM Liberty energy (22.08 mW of it the SRAMs') and the 60 mW
allowance. Its static drop is 0.996% on VDD and 0.993% on VSS, both worst
at u_ext_ram2 (run 28).

Both grades from one database
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

From release 1.4.1 on, one routed database, one netlist and one GDS serve
both grades. Release 1.6 is laid out from the RTL and closed at 10.666 ns.
A block closed at 10.666 ns meets the 12.8 ns limits on the same wires.
Every setup path gains 2.134 ns, hold does not depend on the period, the
port budgets are the same in nanoseconds, and the bounds of one decoder
period (dec_rst_n's assertion and the crossings) grow to 12.8 ns. Each
grade is signed off with its own functional constraints, which differ in
the clock and in those bounds alone, and runs the testbench at its own
period. Shift is one mode for both grades.

At 78.125 MHz the SRAM allowance is the requirements' 5 mW a macro, 50 mW
for the ten, and the power goal is the 121.5 mW that releases 1.3 and
1.3.1 were held to. Release 1.4's 84.89 mW of cells and SRAM Liberty energy
scale with the clock to 84.89 x 78.125 / 93.75 = 70.74 mW. The HCLK domain
does not scale, so we expect 120.8 to 121.2 mW with the allowance. The
workload's stimulus stays as it is, so that the figure is comparable with
1.3.1's 121.00 mW. Release 1.6 draws 121.07 mW at 78.125 MHz and
144.98 mW at 93.75 MHz (run 41).

Added pipeline stages
^^^^^^^^^^^^^^^^^^^^^

No pipeline stage has been added for release 1.4. The RTL leaves 20
cycles of an iteration to the bound (section Iteration schedule and cycle
budget), so any stage that is added is listed here with its unit and its
cost in cycles of one iteration at PPM-16 and rate 1/2.

Clock gates
~~~~~~~~~~~

Every clock gate is a ``clock_gate`` wrapper around
sky130_fd_sc_hd__sdlclkp_4. Its latch is open while clk_dec is low, so the
enable that a gate holds in the second half of cycle t decides whether the
edge that ends cycle t passes. The test enable of every gate is scan_en, so
every gated clock runs in every ``shift`` cycle. Release 1.0 had the three
unit gates. Release 1.2 adds one gate for each SRAM port and one for each
merge table of the interleaver, 28 in all, because the workload's power in
release 1.1 went mostly to clock edges that did no work (run 17). Release
1.3 adds the memory test's gate, and release 1.7 the decision store's, 30
in all.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clocks
     - Enable
     - Opens
   * - ``u_loader_gate``
     - ``slot_loader``
     - ``loader_active | s_valid | ~rst_n``
     - For the edge after the cycle in which the loader has work in hand or
       s_valid is high (section The loader's clock)
   * - ``u_inner_gate``
     - ``inner_decoder``, and the interleaver's inner prior readers and
       extrinsic writer (release 1.2)
     - ``inner_clock_enable | ~rst_n``
     - Through inner halves
   * - ``u_outer_gate``
     - ``outer_decoder``
     - ``outer_clock_enable | ~rst_n``
     - Through outer halves
   * - ``u_store_gate`` (release 1.7)
     - ``decision_store``
     - ``store_keep | store_read_back | store_busy | ~rst_n``
     - Through an outer half that writes or reads the store, until its last
       store word access is done, and during reset
   * - ``u_port0_gate`` in each SRAM wrapper (10)
     - The macro's clk0
     - ``cs0 | port0_selected | ~rst_n``
     - For the edge that ends the cycle in which the access is issued, and
       for the edge after it
   * - ``g_port1.u_port1_gate`` in each extrinsic bank's wrapper (5),
       ``u_port1_gate`` in the metric memory's wrapper (1)
     - The macro's clk1
     - ``cs1 | port1_selected | ~rst_n``
     - As port 0
   * - ``g_port1.u_port1_gate`` in each slot bank's wrapper (4)
     - The unused port's clk1
     - ``~rst_n``
     - During reset alone
   * - ``g_table[b].u_table_gate`` in the interleaver (5)
     - Merge table b
     - ``allocate | load | merge | clear | ~rst_n`` of that table
     - For the edge that ends a cycle in which one of the table's registers
       changes
   * - ``u_memory_test_gate`` in the top (release 1.3)
     - ``memory_test``
     - ``request_seen | acknowledge | (state != IDLE) | ~rst_n``
     - From the edge after request_seen rises through the claim and the
       test, until the sequencer is in IDLE with its acknowledge low, and
       during reset

``port0_selected`` and ``port1_selected`` are the chip selects registered
on clk_dec, so each port also sees the edge after every access, with its
chip select low. The macro registers its chip select at the rising edge and
keeps the accessed row's wordline on while the clock is low until the next
rising edge. Stopped after an access, a port would hold its row open, and a
write by the other port into that row could fail at the slow corner (design
review R35). The edge after the access closes the row. For the same reason
every port gate is open during the clk_dec reset, and the slot banks' unused
port 1, tied low in releases 1.0 and 1.1, is clocked during reset with its
chip select low, so that no row stays open from power-up. The wrappers' read-data
registers and their ``read_pending`` flags, the interleaver outside its
tables and its inner side, and iteration control run on clk_dec itself, and
so do, from release 1.3, the wrappers' fail pulses and sticky fail bits and
the memory test's request synchronizer. Gates on the read-data
registers were tried and left out: each drives registers spread along a
macro's 683 um data face, and the clock tree could not balance them within
the insertion limit (run 18).
Note that s_valid enters the loader's gate enable with no register in
between. Its 5.1 ns input budget counts from the registers' mean clock
arrival, while the loader's gate hangs near the root of the tree and is
clocked about 2.0 ns earlier at ss (run 27), so the enable has about 5.7 ns
at 78.125 MHz and 3.5 ns at 93.75 MHz, less uncertainty and the gate's
setup, to reach the gate.

Every gate is open while the clk_dec reset is asserted. A reset that is
already low at power-up has no falling edge, and a register behind a stopped
clock would then keep its power-up state until the gate first opens. The
macros' own input registers are such registers too.

SRAM and merge-table clocks (release 1.2)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A port's chip select is its own clock enable. The macro samples its inputs
at the rising edge and reads or writes at the falling edge after it, so a
port whose chip select is high in cycle t sees a whole pulse: the edge that
ends cycle t and the falling edge in the middle of cycle t+1. A read issued
in cycle t is still seen in cycle t+2 as follows:

#. Cycle t: cs is high. The port gate's latch takes cs while clk_dec is low.
#. Edge t/t+1: the pulse reaches the macro, which samples the address.
   ``read_pending`` is loaded with ``cs & ~we`` at the same edge.
#. Cycle t+1: the macro drives dout after the falling edge.
#. Edge t+1/t+2: the read-data register, enabled by ``read_pending``, loads
   dout. The port's gate passes this edge too (``port_selected``), with the
   chip select high again for a new access or low, which closes the row. The
   macro's model drives dout unknown a short time after every rising edge,
   as in release 1.1, so the register takes dout at that edge before it
   changes.

So a read whose data are in flight when the port's gate closes is not
disturbed: the port's clock passes exactly the edges that it passed in
release 1.1 up to the capture, and stops only after it. The read-data
register and its enable are those of release 1.1.

The two ports of a bank have their own gates and clock pins. The macro has
no timing arc between clk0 and clk1, and the interleaver never reads a word
on one port that the other port writes in the same cycle (section Port
scheduling), so the two clocks may arrive at different times. The clock
tree balances both clock pins of every macro with the registers that launch
its address and capture its data, within the skew limit below.

What a macro sees in the special cases:

- **Reset.** The ports' chip selects are registers or decodes of registers
  that reset to zero, and every port gate is open while the clk_dec reset
  is asserted, so each macro sees edges with its chip selects low and
  closes any row that an access or power-up left open. The latch takes the
  enable in every low phase, so its power-up state lasts half a cycle at
  most. Memory contents are undefined after a clk_dec reset: a reset that
  asserts during an access may cut it short.
- **First access after reset.** The first cycle with cs high opens the gate
  for the edge that ends it. The macro's clock was low since the last pulse
  of the reset, so the first pulse is whole and the access proceeds as any
  other.
- **Shift.** scan_en opens every gate, so the macros are clocked in every
  shift cycle with whatever the chains drive onto their chip selects, as in
  release 1.1. Contents of the SRAMs are therefore not kept through a scan
  test.
- **After shift.** With scan_en low again, each gate follows its enable from
  the next low phase. The first capture cycle accesses a macro only where
  the shifted state raises its chip select.
- **Reset of one domain with a gate closed.** HRESETn does not reach the
  SRAM wrappers or the interleaver. A clk_dec reset opens every table gate
  and the unit gates, clears the tables' flags through their asynchronous
  reset and holds every chip select low.

The interleaver's inner side, its two inner prior readers
(``u_inner_forward``, ``u_inner_backward``) and its extrinsic writer
(``u_inner_writer``), runs on clk_inner with the inner decoder. Their
registers change only between ``inner_start`` and the interleaver's
``inner_done``: ``inner_start`` sets each of them up, their streams run
only while the inner decoder takes priors and gives extrinsics, and the
writer's last group write raises ``inner_done``. Iteration control raises
``inner_clock_enable`` in the cycle in which it raises ``inner_start``, so
the edge that samples ``inner_start`` passes, and lowers it two cycles after
both the decoder's and the interleaver's done have been seen, so every
edge up to ``inner_done`` passes. ``inner_active`` and ``inner_done`` are
clk_dec registers of the interleaver: ``inner_active`` is set by the edge
that samples ``inner_start`` and cleared by the edge after ``inner_done``,
which is high for one cycle, the cycle after the edge that takes the
writer's last group write. Outside inner halves the readers' and writer's
outputs hold, and the interleaver takes their requests, and the port
registers their addresses, only while ``inner_active`` is high. An outer
half starts only after iteration control has seen both dones, so never in a
cycle with ``inner_active`` high. The clk_dec reset opens the gate, and the readers' and writer's
registers without a reset are set up at each ``inner_start``.

A merge table's registers change only when an entry is allocated, its read
data arrive, its head is merged, or the table is cleared at an outer start,
so the gate opens for exactly those cycles. Between outer steps, in inner
halves and while the block is idle, the tables' clock is stopped. The
table's assertions are checked at every edge that passes, and each of their
conditions needs an allocation or a merge, which opens the gate.

The loader's clock (release 1.1)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.0 gave ``u_loader_gate`` the enable ``loader_clock_enable |
loader_active | s_valid | ~rst_n``, where iteration control's
``loader_clock_enable`` was ``inner_clock_enable | outer_clock_enable |
load_enable``. load_enable is high whenever no codeword decodes, so the
loader's clock ran in every cycle. Release 1.1 drops ``loader_clock_enable``
(the patch eco/loader_clock_gate.patch), and the enable is::

    loader_active | s_valid | ~rst_n

The gate latches its enable while clk_dec is low, so a term that rises
after one edge clocks the loader at the next. ``loader_active`` is the OR
of the loader's work in hand:

- in ``loader_input``: a state other than IDLE, a configuration pull in
  flight (``cfg_pull_request``), the one-cycle ``frame_error``, a word in
  the write buffer, and ``s_ready != (load_enable & (buffer_count < 4))``;
- in ``slot_loader``: either symbol stream running, ``inner_start``, an
  edge-metric read or write request, an edge-metric read or write in
  flight, a decision store request or access in flight, a stream read in
  flight, and any slot-memory select.

Which registers change, and when the clock must run:

- **In an inner half.** The two symbol streams, the port arbitration, the
  slot memory's port 0 controls and the read stages. ``inner_start`` from
  iteration control opens the gate for the edge at which the streams
  start, and ``running`` of each stream holds it open until every word is
  issued, read and handed on. The rest of the inner half needs no loader
  clock.
- **In an outer half.** Only the edge-metric port (``edge_rd_stage``,
  ``edge_wr_stage``, the port 0 controls, ``edge_wdata``) and the decision
  store port (``store_stage``, ``store_write_stage``, the port 0 controls,
  ``fill_wdata``), while a decoder's edge-metric request, a store request
  or its access is in flight; each request is a register of its unit, so
  the gate opens for the edge that issues the access. In the output
  iteration's outer half and in a read-back the next codeword may also
  load (below). Otherwise the clock is stopped.
- **While idle.** No loader register changes, except s_ready following a
  change of load_enable. The gate is closed.
- **At the first cycle of s_valid.** s_valid enters the enable with no
  register in between, so the edge at which the loader samples s_valid is
  clocked. In IDLE with s_ready high that edge takes the first word (write
  buffer, configuration pull, state LOADING), and from then on the state,
  the pull and the write buffer keep the clock running until the codeword
  is loaded and taken, or dropped.
- **When s_ready must follow load_enable.** s_ready is a loader register;
  in IDLE its next value is load_enable with room in the write buffer.
  load_enable rises at the end of the output iteration's inner half or at
  the start of a read-back, and falls when iteration control takes a
  loaded codeword. Either change makes the term
  ``s_ready != (load_enable & (buffer_count < 4))`` true, which opens the
  gate for the next edge; s_ready takes its new value there, one cycle
  after load_enable as in release 1.0, and the term falls again. While the
  gate is closed, s_ready therefore always equals load_enable with room in
  the buffer: it is never stale.
- **In reset.** ``~rst_n`` opens the gate while the clk_dec reset is
  asserted, as for the other gates; the loader's registers with an
  asynchronous reset clear at once, and those without one see clock edges
  during the reset. HRESETn does not reach the loader: a pull that it cuts
  keeps ``cfg_pull_request`` high, and with it the loader's clock, until
  the HCLK half serves the pull again.
- **In shift.** scan_en is the gate's test enable, so the loader's clock
  runs in every shift cycle, as before.

What wakes the clock, then, is s_valid, ``inner_start``, a decoder's
edge-metric request, a decision store request, a change of load_enable
(through the s_ready term),
the clk_dec reset and scan_en. The gate probe (``make eco-gate-check`` at
tag v1.1, ``make gate-check`` for every gate since 1.2)
counts the closed cycles in five bench runs; run 15 gives the figures.

Resets
~~~~~~

dec_rst_n resets the clk_dec domain. It asserts asynchronously, and
``u_dec_reset_sync`` releases it two clk_dec edges after the pin rises.
HRESETn resets the HCLK domain directly, because the AHB system already
releases it in step with HCLK. Its recovery and removal are timed on HCLK
within the AHB input budget. A synchronizer there would release the register
file one or two cycles after the bus and lose the first access.

The HCLK halves of the configuration and status crossings are held in reset
while either domain is: they take the clk_dec domain's reset through a
reset synchronizer on HCLK (``u_hclk_cross_reset``). The memory test's HCLK
half is the exception from release 1.4.1 on. It is reset by HRESETn alone,
like the rest of the register file, and learns of dec_rst_n only as data,
through its acknowledge synchronizer (section Crossings). The
clk_dec half is not cleared by HRESETn. Its only state is the loader's
configuration request, a level that the HCLK half serves again once its
reset ends, and the status handshake's request, which the HCLK half answers
again after its reset, so a clear there could not change what either side
sees. The memory test's clk_dec half, the request synchronizer and the
acknowledge, is not cleared by HRESETn either: the synchronizer follows the
cleared request, and the acknowledge belongs to a test that HRESETn lets
finish. A two-flop synchronizer is certain to see a level only if it lasts
three periods of its clock, so each reset lasts at least three periods of
the other domain's clock: 3 x 20 = 60 ns for dec_rst_n and 3 x 12.8 = 38.4 ns
for HRESETn. Its own domain needs less, because both resets assert
asynchronously. The figures are the same in both grades. The 60 ns of
dec_rst_n count HCLK periods, which do not change. At 93.75 MHz three
clk_dec periods are 3 x 10.666 = 31.998 ns, about 32.0 ns, but HRESETn
keeps 38.4 ns, which is 3.6 clk_dec periods there and so still enough. We
keep the longer figure because the testbench applies HRESETn for exactly
38.4 ns, so a shorter minimum would stand untested, and because the chip
top then needs one figure for either grade. What a reset of one domain
alone does is specified in *SCPPM decoder block: ports and registers*,
section Resets.

The memory test leaves both figures as they are. We checked them again for
release 1.4.1, whose HCLK half no longer takes the clk_dec domain's reset:

- dec_rst_n clears asynchronously every register of the sequencer, its
  acknowledge, delayed strobes and fields, status and record among them,
  the request synchronizer, and the wrappers' fail pulses and sticky bits,
  so the test needs no clk_dec edge in reset.
- The HCLK half sees a test's acknowledge through its synchronizer. If
  the synchronizer's first flop took the acknowledge in at the last HCLK
  edge before the acknowledge falls, or at the first edge after it when the
  fall meets that edge's setup and hold window, ``request`` clears two HCLK
  edges later, so within 60 ns of dec_rst_n's fall (the acknowledge falls
  a few nanoseconds after the pin). The clk_dec domain samples the
  request again only from the third clk_dec edge after dec_rst_n rises, at
  least 60 + 2 x 10.666 = 81.3 ns after the fall, so such a test is never
  started again. A test whose acknowledge the half has not taken in keeps
  its request and is served again after the reset. dec_rst_n at 60 ns
  therefore gives each test exactly one of the two outcomes.
- HRESETn clears ``request``, ``mask_valid``, ``waiting`` and the
  acknowledge synchronizer (to 1) at once. A START can set the request
  again only at the third HCLK edge after HRESETn rises, so the request
  stays low for HRESETn's length and at least two HCLK periods more. With
  HRESETn at 38.4 ns, that is more than three clk_dec periods in either
  grade, so ``request_seen`` is certain to fall before the request can rise
  again. The synchronizer's reset value of 1 holds back every START until
  it has sampled the real acknowledge, at the second HCLK edge after
  HRESETn rises, since a test that HRESETn alone left running still holds
  the acknowledge. A START written before then waits in the register file
  (section Crossings) and is handed over afterwards.
- ``mask_hold`` changes only at a write of START that meets ``request`` and
  ``waiting`` low. After HRESETn alone the first such write is decided at
  the second HCLK edge after HRESETn rises at the earliest (apart from a
  write that HRESETn's assertion cuts, section Crossings), that is at
  least 38.4 + 20 = 58.4 ns after it fell, while ``request_seen`` has
  fallen within three clk_dec periods of the fall (38.4 ns, or 32.0 ns at
  93.75 MHz), and the last take that the old request can cause is at the
  third clk_dec edge after it. dec_rst_n no longer clears the request, so
  it opens no such window.
- Both together need the longer figure, 60 ns.

What a reset does to a test:

- dec_rst_n, alone or with HRESETn, aborts a claim or a test. The sequencer
  returns to IDLE, which releases the multiplexers and load_enable. The
  acknowledge, RUNNING, DONE, the fail bits and the record are cleared.
  From release 1.4.1 on, dec_rst_n alone leaves the HCLK half as it is: a
  START that the crossing holds (``request`` high, or ``waiting``) is kept
  and served after the reset, with its own MASK, and so is a START written
  while dec_rst_n is low. A test that the reset ends before the HCLK half
  has seen its acknowledge is run again after the reset. A test that the
  half has seen taken ends as an abort. MASK keeps its value. The
  memories' contents are undefined, as after any clk_dec reset.
- HRESETn alone while a test runs: the test runs to its end and releases
  the memories as usual. The HCLK copies read 0 until the first copy after
  the reset and then show the test's status. A START written after the
  reset waits and is handed over after that test.
- HRESETn alone while a request is pending: the request and MASK are cleared,
  ``request_seen`` falls at the second or third clk_dec edge after HRESETn
  falls, and a claim is dropped at the first edge that sees it low. If the
  take falls on one of the first three clk_dec edges after HRESETn falls,
  the test may still start, with the mask written with its START, and it
  then runs to its end.

In releases 1.3 to 1.4 the memory test's ``request`` and acknowledge
synchronizer were cleared through ``u_hclk_cross_reset``, so dec_rst_n
cleared a START that the crossing held, and its asynchronous assertion
could reach the decision of a write of START inside the setup window of
the deciding edge (design review, rows M2 and Y1).

In test mode every reset synchronizer is bypassed, so that shift never
resets a flop. The tester holds both resets high while it shifts.

Test bypass
~~~~~~~~~~~

The bypass is a kit mux cell (sky130_fd_sc_hd__mux2_2) inside the
synchronizer's wrapper, with test_mode on its select, the raw reset on A1
and the second flop on A0. It is under dont_touch, so synthesis keeps it as
one cell in every instance of the wrapper. From release 1.3 the cell
stands in the RTL of rtl/ for every instance. Written as a plain
conditional assignment, as in release 1.2, synthesis may merge it with the
logic around it.

.. list-table::
   :header-rows: 1

   * - Instance
     - Raw reset
     - Functional mode (test_mode = 0)
     - Test mode (test_mode = 1)
   * - ``u_dec_reset_sync``
     - dec_rst_n
     - RESET_B of the two synchronizer flops, and the mux's A1, which the
       select holds off
     - Every clk_dec reset pin, through the mux, and the raw reset of
       ``u_hclk_cross_reset``
   * - ``u_ahb_registers.u_hclk_cross_reset``
     - dec_rst_n & HRESETn, the first taken from ``u_dec_reset_sync``'s
       output
     - RESET_B of the two synchronizer flops, and the mux's A1
     - The reset pins of the configuration and status crossings' HCLK
       halves and of ``dec_in_reset``, through the mux

HRESETn also reaches the register file's HCLK flops directly in both modes,
as stated above.

In the 1.2 netlist synthesis merged the bypass of ``u_dec_reset_sync``
into one a222oi cell that also held the consensus term dec_rst_n & stage2,
so the pin reached the whole clk_dec domain past the flops with test_mode
at 0. Release 1.2.1 repaired the built database by a metal-only ECO that
tied that term low (see the integration notes, section Release 1.2.1), and
kept the RTL change as a patch outside rtl/. Release 1.3 is built from RTL
that holds the kit cell, so neither the ECO nor the patch applies to it.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Crossing
     - From, to
     - Scheme
   * - dec_rst_n release
     - pin, clk_dec
     - Reset synchronizer, bypassed in test mode
   * - clk_dec domain reset
     - clk_dec, HCLK halves of the configuration and status crossings
     - Reset synchronizer (``u_hclk_cross_reset``)
   * - Configuration request
     - clk_dec, HCLK
     - Two-flop synchronizer
   * - Configuration acknowledge and the 14-bit value
     - HCLK, clk_dec
     - Two-flop synchronizer on the acknowledge. The value is held from
       before the acknowledge until the request falls
   * - Status and counters
     - clk_dec, HCLK
     - Request and acknowledge through two-flop synchronizers, with the
       data held while they cross
   * - Memory test request (release 1.3)
     - HCLK, clk_dec
     - Two-flop synchronizer on clk_dec itself (``request_seen``)
   * - Memory test acknowledge
     - clk_dec, HCLK
     - Two-flop synchronizer on HCLK
   * - Memory test bank mask, 10 bits
     - HCLK, clk_dec
     - Qualified by the request. ``mask_hold`` is stable while the request is
       high, and the sequencer takes it only at the take edge, at which
       ``request_seen`` is high
   * - Memory test status
     - clk_dec, HCLK
     - In the status and counters copy: RUNNING, DONE, the 15 used fail bits
       and the record, all from one copy

The loader raises the configuration request with the first accepted word of
a codeword and holds it until the acknowledge returns. The register file
copies CONFIG into a holding register when it sees the request, and then
acknowledges. The loader takes the held value as the codeword's load copy,
all fields in one cycle, and iteration control moves it to the decode copy
when that codeword's first inner half starts. The request is cleared only by
the clk_dec domain's reset. HRESETn alone clears the HCLK half, which sees
the request again once its reset ends and answers with CONFIG's reset value.

Status and counters are copied to HCLK by the same kind of handshake. The
clk_dec side marks which counters changed since the last copy, and the
register file sets the matching IRQ_STATUS bits when the copy arrives.
There is no separate event toggle. The first copy after either reset sets
no interrupt bit.

The memory test has a request crossing of its own, because CONFIG's
crossing is pulled by clk_dec only at a codeword's first word and would
serve a held request again after dec_rst_n. Its HCLK half lies in the
register file. From release 1.4.1 on, ``request``, ``mask_valid`` and the
acknowledge synchronizer are reset by HRESETn alone, like ``waiting`` and
every other register of the register file, and ``mask_hold`` has no
reset. dec_rst_n reaches the half only as data: it clears the memory
test's acknowledge, which the synchronizer follows. Every decision of the
half is therefore taken from registers of one reset domain and from the
synchronizer's output:

- A write of MEMTEST_CONTROL with START at 1 is taken when ``request``
  and ``waiting`` are low and the synchronized acknowledge is low. It sets
  ``request`` and ``mask_valid`` and loads ``mask_hold`` with its MASK.
- A write of START that meets ``request`` and ``waiting`` low and the
  synchronized acknowledge high sets ``waiting`` and loads ``mask_hold``.
  The synchronized acknowledge is high for two HCLK edges after HRESETn
  rises (it resets to 1), while a test holds the acknowledge, and for two
  or three HCLK edges after the acknowledge falls, so such a START is one
  that the half cannot take yet.
- Any other write of START changes nothing, START and MASK alike: one that
  meets ``request`` or ``waiting`` high, which PENDING shows.
- ``waiting`` hands over at the first HCLK edge at which it is high and
  ``request`` and the synchronized acknowledge are low: that edge sets
  ``request`` and clears ``waiting``. No test holds the memories then, so
  the request is served like a taken START. A START that the half can
  take sets ``request`` directly, never through ``waiting``, so an idle
  block's START reaches clk_dec at release 1.3's edges.
- ``request`` falls at the HCLK edge after the synchronized acknowledge is
  first seen high. PENDING in MEMTEST_STATUS is ``request`` or
  ``waiting``, and a read right after a served write of START returns it
  at 1, as every register reads back a write at once.
- The clk_dec domain's reset leaves ``request`` and ``waiting`` as they
  are. A request that is high when dec_rst_n falls is served once the
  clk_dec domain has left reset: the request synchronizer on clk_dec is
  held low in reset and sees the request at the second clk_dec edge after
  the domain's release. A START written while dec_rst_n is low is taken or
  waits as above, and is served in the same way.
- MASK reads ``mask_hold`` while ``waiting`` or ``mask_valid`` is high, and
  0 after HRESETn until the first START that is taken or waits.
  ``mask_hold`` changes only at a write of START that is taken or waits,
  that is only with ``request`` low, so it never changes while
  ``request_seen`` can still be high before a take (section Resets). Its
  enable is decided from ``request``, ``waiting``, the register file's
  write decode and the synchronized acknowledge, none of which dec_rst_n
  can change in the setup window of the deciding edge, so the ten bits take
  one write's value. The one exception is HRESETn asserted in that window,
  which clears the register file with ``mask_valid``, so that MASK reads 0
  afterwards. A test that the old request still starts (section Resets)
  may then take a mix of two writes' MASK bits, and no register sequence
  reads its result, since HRESETn restarts the sequence.

In releases 1.3 to 1.4 ``request``, ``mask_valid`` and the acknowledge
synchronizer were cleared through ``u_hclk_cross_reset``. A dec_rst_n that
fell in the setup window of a write of START that met a pending request
could leave ``mask_hold`` with the bits of two writes, and a START that the
crossing held was lost to the reset.

The clk_dec half is ``request_seen``, synchronized on clk_dec itself since
the sequencer's own clock is stopped while no test is requested, and the
acknowledge, a register of the sequencer. The acknowledge rises at the take
edge and falls at the edge that ends the test, or at the first later edge
at which ``request_seen`` is low. dec_rst_n clears it asynchronously, a
few nanoseconds after the pin falls, through ``u_dec_reset_sync``. No request is therefore set from the
write that was taken until two or three HCLK edges after the test ends,
and no request can meet a running test. A START written meanwhile waits
(above), unless another one is pending.

The test's status is kept on clk_dec and joins the status copy: RUNNING,
DONE, the fail bits and the record from the sequencer and the wrappers. A
read of MEMTEST_STATUS or MEMTEST_FAILURE returns the fields of one copy,
apart from PENDING, which is live.

Every crossing counts edges of the clock on each side, so its figures in
edges and cycles hold in both grades. An HCLK period is 1.5625 clk_dec
periods at 78.125 MHz and 1.875 at 93.75 MHz, so an interval that also
counts clk_dec edges is shorter in the faster grade. The table gives the
longest that each interval can be, rounded to 0.1 ns. The constraints
bound every path between the clocks to one clk_dec period, the shorter of
the two, 12.8 ns or 10.666 ns.

.. list-table:: Crossing intervals, upper bounds
   :header-rows: 1

   * - Interval
     - Edges
     - 78.125 MHz
     - 93.75 MHz
   * - HCLK edge that sets the memory test's request to the take, block idle
       and out of reset
     - Fifth or sixth clk_dec edge
     - 76.8 ns
     - 64.0 ns
   * - First slot word to the HCLK edge that copies CONFIG
     - One clk_dec edge to the crossing's request, then the fourth or
       fifth HCLK edge
     - 112.8 ns
     - 110.7 ns
   * - First slot word to the codeword's load copy
     - As above, the acknowledge at the fifth or sixth HCLK edge after the
       request, then the fourth or fifth clk_dec edge after it
     - 196.8 ns
     - 184.0 ns
   * - Event on clk_dec to the status copy that shows it
     - The snapshot taken at the event's own edge, which misses it,
       arrives at the third or fourth HCLK edge. The next is taken at the
       third or fourth clk_dec edge after that and arrives at the third or
       fourth HCLK edge after it
     - 211.2 ns
     - 202.7 ns

Both grades therefore stay within the interface's figures of 12 HCLK
cycles (240 ns) for a CONFIG write that a codeword may or may not take and
16 HCLK cycles (320 ns) for the age of the status copy.

Reset domains
~~~~~~~~~~~~~

A flop's reset domain is the set of reset ports that clear it
asynchronously. It is traced from the flop's reset or set pin back through
logic, with test_mode and scan_en at 0, and through reset synchronizers. At
a synchronizer's flop the trace goes on from that flop's own reset pin,
never from its data pin. The block has three reset domains, and some flops
have no reset:

.. list-table::
   :header-rows: 1

   * - Domain
     - Flops
   * - dec_rst_n
     - Every clk_dec flop with a reset, through ``u_dec_reset_sync``
   * - dec_rst_n, HRESETn
     - ``u_hclk_cross_reset`` and what its output clears: the HCLK halves
       of the configuration and status crossings, and ``dec_in_reset``
   * - HRESETn
     - The rest of the register file, and from release 1.4.1 the HCLK half
       of the memory-test crossing (``request``, ``mask_valid`` and
       ``u_acknowledge_sync``) beside ``waiting``
   * - none
     - Data registers of clk_dec, and ``hold`` and ``mask_hold`` on HCLK

A reset-domain crossing is a flop that samples, through the logic of its
data or enable, a flop of the same clock that a reset not its own clears.
That reset may arrive in the setup window of the receiving flop's edge, and
no synchronizer or timing check covers a race inside one clock, so each
crossing is listed with its outcome. A flop of the other clock is a
clock-domain crossing (section Crossings) and is not listed here.

A flop without a reset has no domain of its own. Where its cone holds flops
of one domain alone, the reset that can disturb it also clears the state
that would use its value, so it is a crossing only where its cone holds
flops of two different domains. It is then listed with each flop of the
cone that a reset can clear while another flop of the cone keeps its value.
The data registers of clk_dec sample flops of the dec_rst_n domain alone,
so none of them is a crossing.

In release 1.4 the memory-test crossing's ``request`` and acknowledge
synchronizer were on ``u_hclk_cross_reset``, and ``waiting`` and the
enable of ``mask_hold`` sampled them, which is how MASK could mix the bits
of two writes (design review M2). From release 1.4.1 they are in the
HRESETn domain with ``waiting``, so neither is a crossing, and the tables
below describe release 1.4.1.

The check ``make reset-domains`` traces every flop and latch of a
netlist in this way and compares what it finds with the two tables below,
whose cells give flop names as glob patterns that match the synthesized and
the routed netlist. It fails on a crossing that no row lists, a row that
matches no crossing, a receiving flop whose domain differs from its row,
a flop without a reset that no group holds, and a group that matches no
flop. Flops and latches whose output no pin reads in functional mode (the
spare cells and the scan lock-up latches, which drive a scan data input
alone) take part in no crossing and are left out.

.. list-table:: Reset-domain crossings
   :header-rows: 1

   * - Receiving flops
     - Reset domain
     - Samples
     - Outcome
   * - ``u_ahb_registers.HRDATA*``
     - HRESETn
     - ``u_ahb_registers.u_status_crossing.copy[*``
     - A read whose address phase ends at the HCLK edge at which dec_rst_n
       clears the status copy may return each copied bit as its old value
       or 0. Later reads return 0 until the first copy after the reset.
   * - ``u_ahb_registers.HRDATA*``
     - HRESETn
     - ``u_ahb_registers.dec_in_reset*``
     - A read of STATUS at the HCLK edge at which dec_rst_n reaches
       ``u_hclk_cross_reset`` may return DEC_RESET as 0 or 1. Later reads
       return 1 while the HCLK halves are held in reset.
   * - ``u_ahb_registers.HRDATA*``
     - HRESETn
     - ``u_ahb_registers.u_status_crossing.counted_capture*``,
       ``u_ahb_registers.u_status_crossing.copy_events*``
     - A read of IRQ_STATUS at the edge at which a copy arrives and
       dec_rst_n clears it may return each interrupt bit of that copy as
       set or clear.
   * - ``u_ahb_registers.irq_status*``
     - HRESETn
     - ``u_ahb_registers.u_status_crossing.counted_capture*``,
       ``u_ahb_registers.u_status_crossing.copy_events*``
     - Each interrupt bit that such a copy would set may be set or lost, as
       the interface allows for an event shortly before dec_rst_n.
   * - ``u_ahb_registers.irq$*``
     - HRESETn
     - ``u_ahb_registers.u_status_crossing.counted_capture*``,
       ``u_ahb_registers.u_status_crossing.copy_events*``
     - irq may then rise one HCLK cycle after the IRQ_STATUS bit, or pulse
       for one cycle with no bit set.
   * - ``u_ahb_registers.u_config_crossing.hold*``
     - none
     - ``u_ahb_registers.u_config_crossing.load_hold*``
     - A reset at the load edge may leave ``hold`` with a mix of the old
       and new CONFIG. The same reset clears ``hold_loaded``, so that value
       is never acknowledged, and the next pull loads ``hold`` again.

.. list-table:: Flops without a reset
   :header-rows: 1

   * - Flops
     - Reason
   * - ``u_ahb_registers.u_config_crossing.hold*``
     - CONFIG held for the loader's pull. It loads one cycle before
       ``hold_loaded`` rises, and clk_dec takes it only after the
       acknowledge that follows.
   * - ``u_ahb_registers.u_memtest_crossing.mask_hold*``
     - MASK as written with a START that is taken or waits. Its enable
       samples flops of the HRESETn domain alone, and MASK reads it only
       while ``waiting`` or ``mask_valid`` is set, so it reads 0 after
       HRESETn.
   * - ``u_ext_ram*``, ``u_slot_ram*``, ``u_metric_ram.*``
     - Read data and access flags of the SRAM wrappers. The flags take the
       chip selects at every clk_dec edge, and the read data are used only
       by the unit that issued the read, in the cycle its own reset
       pipeline expects them.
   * - ``u_slot_loader.*``
     - Entries of the loader's input and stream buffers and its write data,
       read only under counts and valid bits that dec_rst_n clears.
   * - ``u_inner_decoder.*``
     - Pipeline data, metrics and queue entries of the inner decoder, used
       only under the stages' valid bits and the queue's count, which
       dec_rst_n clears.
   * - ``u_interleaver.*``
     - Address steps, queue entries, merge-table entries and the readers'
       and writer's words, used only under valid bits, counts and table
       pointers that dec_rst_n clears. The readers and writer set theirs up
       at each inner_start.
   * - ``u_outer_decoder.*``
     - Metrics, branch metrics, pipeline data and queue entries of the outer
       decoder, used only under valid bits and counts that dec_rst_n clears.
   * - ``u_iteration_control.*``
     - Decision bits of the two output windows, read only while the
       window's full bit, which dec_rst_n clears, is set.
   * - ``u_decision_store.*``
     - The word being filled, the held word and the word being read back,
       used only under the counts and valid bits that dec_rst_n clears and
       that the outer start of a storing half or a read-back sets up.

Edge-metric port
~~~~~~~~~~~~~~~~

A read's done pulse and data come three cycles after a request that finds
the slot memory free, and a write's done pulse the cycle after its request.
A request may change in the cycle after its done pulse. When a read and a
write of one edge word are requested in the same cycle, the read goes first
and returns the old word. The two symbol streams alternate on the slot
memory, and either takes a cycle that the other does not need. The slot
write buffer holds four words.

Scan
~~~~

The netlist has full scan in 12 chains, balanced to within one flop and
stitched by placement after the first global placement. Chains start at
scan_in on the west edge and end at scan_out on the east edge. A lockup
latch sits wherever a chain passes from one clock to the other, and no chain
ends on the first stage of a synchronizer. The RTL ties scan_out low until
the chains are stitched.

Each chain takes its flops from west to east. Flops in a channel's capture
strips, and those of the edge strips with the nearest channel, are taken
together, from the band outward, so that a chain enters and leaves each
channel once.

The memory test's flops and the wrappers' new fail pulses and sticky bits
(release 1.3) join the 12 chains, which stay balanced to within one flop.

From release 1.3 the step from shift to capture is timed. In ``shift``
scan_en is no longer held at 1. It is an input like every other port in
that mode, with 10 ns outside the block (a fifth of the 50 ns tester
period) as its latest and 0 ns as its earliest arrival, for its rise and
its fall, timed to every scan flop's scan enable
and to every clock gate's test enable (SCE). Capture cycles run at the
shift clock, 50 ns on both clocks from the tester's one source, so the
same mode times the capture cycle and the edges into and out of it, and
there is no separate capture mode. ``func`` holds scan_en at 0 as before,
and test_mode stays at 1 through a scan test.

The scan shift simulation also checks both bypasses with test_mode high.
It pulls dec_rst_n low and checks that every flop whose asynchronous reset
is on a net behind a synchronizer's bypass goes to its reset value. It then
raises dec_rst_n with both clocks stopped and checks that every one of
those reset pins is released at once, with no clock edge. Only the bypass
does that, since the synchronizer's second flop, which the raw reset also
clears, would hold the net low until two clock edges had passed. A flush
of every chain after the release shows that no flop is held in reset.
Flops with no reset, such as the wrappers' read-data registers and the
loader's write buffer, are not part of that check.

Floorplan and clocking
----------------------

The RTL was frozen at commit 489cd43, and with it the outline: the die is
2,495.26 x 1,782.33 um (1.4000:1) and the core 2,475.26 um wide, the width
that the floorplan solved for 48% of the placeable area on the frozen
netlist. flow/settings.mk holds that width, and the floorplan reports the
width it would solve, so that a netlist that grows shows against it. A
later RTL change needs a reason from a report, a review or a failing test,
named in its commit. One has been made since, at commit f6656ae after run
07: the two identical register FIFO modules became one, and the top gained
assertions for the clock-gate rule. Synthesis gave the same netlist, and the
iteration figure stayed at 12,480 cycles. Release 1.3's RTL froze at commit
4d30a6b, after its first full pass through layout and sign-off (run 22).
Release 1.3.1 changed it as a patch on the routed database, and release
1.4 takes that patch into the RTL (commit 0e6cfe9) with no other change,
since its trial at 10.666 ns asked for none (run 27).

Figures in this section were computed from the kit's views: macro sizes and
pin positions from the SRAM LEF files, and track pitches and layer
directions from the technology LEF. They rest on the estimate of 0.55 mm2
of placed cells, taps included, until the first synthesis gives the real
area. The outline is fixed at RTL freeze and then joins the locked limits.

Macros
~~~~~~

Macro area is 9 x 683.10 x 416.54 + 479.78 x 397.50 um2 = 2.75 mm2. Both
views block almost all of met1 to met4, so every macro pin reaches the logic
through a channel. The macros are turned a quarter turn, so that they stand
683.10 um (1 kB: 479.78 um) high and their data pins face east and west. They
are placed in two rows of five, one at the north and one at the south of
the core, with the logic band between them.

Each 2 kB macro has four pin faces. The 1 kB macro has the same faces with
slightly different counts (74, 34, 9 and 4 pins).

.. list-table::
   :header-rows: 1

   * - Face
     - Pins
     - Count
   * - Port-0 data
     - din0, dout0, wmask0, 2 bits of addr0, 2 bits of addr1
     - 72
   * - Port-1 data
     - dout1, 2 bits of addr1, clk1
     - 35
   * - Port-0 control
     - 7 bits of addr0, clk0, csb0, web0
     - 10
   * - Port-1 control
     - 5 bits of addr1, csb1
     - 6

Every macro turns its port-0 control face to the band. The port-1 control
face then faces the core edge, where the edge strip holds its registers (or,
for the idle read port of the slot banks, its tie cells). Orientations are
named as in OpenDB.

.. list-table::
   :header-rows: 1

   * - Row, west to east
     - Instance
     - Orientation
     - Port-0 data face
     - Port-1 data face
   * - North 1
     - ``u_ext_ram0``
     - MXR90
     - West
     - East
   * - North 2
     - ``u_ext_ram1``
     - MXR90
     - West
     - East
   * - North 3
     - ``u_ext_ram2``
     - MXR90
     - West
     - East
   * - North 4
     - ``u_ext_ram3``
     - R90
     - East
     - West
   * - North 5
     - ``u_ext_ram4``
     - R90
     - East
     - West
   * - South 1
     - ``u_slot_ram0``
     - R270
     - West
     - East
   * - South 2
     - ``u_slot_ram1``
     - MYR90
     - East
     - West
   * - South 3
     - ``u_metric_ram``
     - R270
     - West
     - East
   * - South 4
     - ``u_slot_ram2``
     - R270
     - West
     - East
   * - South 5
     - ``u_slot_ram3``
     - MYR90
     - East
     - West

The extrinsic banks are mirrored about the channel between ``u_ext_ram2``
and ``u_ext_ram3``, which both turn their lighter port-1 faces to it. Every
other channel of the north row then faces one port-0 and one port-1 face.
The slot banks use port 0 alone, so they stand in pairs back to back on
their port-1 faces. The macros of a row share the edge toward the core
edge, so the shorter metric memory leaves a pocket 203 um high between its
north halo and the band, which joins the band.

Channels
~~~~~~~~

A channel carries its nets north and south on the vertical layers, met2
(pitch 0.46 um) and the three met4 tracks in four that the block may use
(pitch 0.92 um). That is 1/0.46 + 0.75/0.92 = 2.99 tracks per micron. We
size each channel so that its nets use at most 55% of those tracks, leaving
the rest to the capture strips' own wiring, the clock at double spacing and
the met4 straps. Counted nets leave out the tied write masks, the idle read
port of the slot banks, and the metric memory's unused dout0.

.. list-table::
   :header-rows: 1

   * - Channel, west to east
     - Faces
     - Nets
     - Width from tracks (um)
     - Width (um)
   * - North, west edge
     - ``u_ext_ram0`` port 0
     - 68
     - 42
     - 50
   * - ``u_ext_ram0``, ``u_ext_ram1``
     - Port 1, port 0
     - 103
     - 63
     - 69
   * - ``u_ext_ram1``, ``u_ext_ram2``
     - Port 1, port 0
     - 103
     - 63
     - 69
   * - ``u_ext_ram2``, ``u_ext_ram3`` (AHB)
     - Port 1, port 1, 89 AHB ports
     - 159
     - 76 (at 70%)
     - 85
   * - ``u_ext_ram3``, ``u_ext_ram4``
     - Port 0, port 1
     - 103
     - 63
     - 69
   * - North, east edge
     - ``u_ext_ram4`` port 0
     - 68
     - 42
     - 50
   * - South, west edge
     - ``u_slot_ram0`` port 0
     - 66
     - 41
     - 50
   * - ``u_slot_ram0``, ``u_slot_ram1``
     - Port 1, port 1, back to back
     - 2 clocks and ties
     -
     - 10
   * - ``u_slot_ram1``, ``u_metric_ram``
     - Port 0, port 0
     - 104
     - 64
     - 64
   * - ``u_metric_ram``, ``u_slot_ram2``
     - Port 1, port 0
     - 100
     - 61
     - 61
   * - ``u_slot_ram2``, ``u_slot_ram3``
     - Port 1, port 1, back to back
     - 2 clocks and ties
     -
     - 10
   * - South, east edge
     - ``u_slot_ram3`` port 0
     - 66
     - 41
     - 50

Channels are at least 50 um, those between extrinsic banks at least 69 um,
and the AHB channel 85 um, so that its 89 pins (40.9 um at one pin a met2
track) sit over its middle 45 um. The north row needs 5 x 416.54 + 392 =
2,474.7 um and the south row 2,063.66 + 245 = 2,308.7 um. Width beyond
that is shared among a row's data channels in proportion to their widths.

The first layouts had 63 um between extrinsic banks and 100 um for the AHB
channel. At global route (run 07, ``make channels``) the three channels
between extrinsic banks then used 89 to 99% of their met2 and met4 tracks
at the band, because each carries two capture strips' clocks, enables and
scan, against 63% in the AHB channel, whose port nets run straight. The AHB
channel is therefore sized at 70% of its tracks, and the 31 um that it gave
up went to the three channels between extrinsic banks, within the outline
frozen at RTL freeze. Scan chains enter each channel once (section Scan).

Every channel is a placement keep-out apart from a capture strip 15 um wide
beside each data face, outside the 5 um macro halo. The wrappers' read
registers and the registers that drive the data face are placed there. The
strip is 15 um, room in each row for a scan flop (9.66 um), a buffer and a
tap. The back-to-back gaps hold no rows.

Outline and band
~~~~~~~~~~~~~~~~

The die is 1.4:1, and the core lies 10 um inside it on every side. The core
height is fixed by the rows and the band height B:

  H = 2 x 21.76 (edge strips) + 4 x 5 (halos) + 2 x 683.10 (rows) + B
  = 1,429.72 + B um

The die is H + 20 um high and 1.4 times that wide, and the core is the die
width less 20 um. The floorplan script rounds the die height to 5 nm and
puts the rows and sites inside the core.

Utilization is standard-cell area, taps included and fill and decap
excluded, over the placeable area. Placeable is the band, the two edge
strips, the pocket above the metric memory and the capture strips. Macros,
their halos, the channels outside the capture strips and the back-to-back
gaps are not. The outline is solved so that the scan-inserted netlist starts
at 48% of the placeable area. Release 1.3 added the memory test inside the
outline locked at RTL freeze, so the floorplan check holds the start to
50.4% with 0.5% either way. Release 1.6's netlist has 483 cells more than
1.5's and starts at 50.96% (CI on 2095386), so from 1.6 the check holds it to
50.9% with 0.5% either way.

The north row sets the least core width, 2,471.7 um, at which the 1.4:1 die
gives B = 330.3 um:

.. list-table::
   :header-rows: 1

   * - Placeable part
     - Area (mm2)
   * - Band, 2,472.0 x 330.3 um
     - 0.817
   * - Edge strips, 2 x 2,472.0 x 21.76 um
     - 0.108
   * - Pocket above the metric memory, 407.5 x 203.3 um
     - 0.083
   * - Capture strips, 16 x 15 x 693.1 um
     - 0.166
   * - Total
     - 1.173

48% of that is 0.563 mm2. A netlist of more cell area widens the die and
raises B, about 35 um of band for each further 0.05 mm2. Below 0.563 mm2 the
north row sets the outline, the band stays at 330 um, and the starting
utilization falls under 48% (46.9% at the estimate of 0.55 mm2). The
outline at this point is about 2,492 x 1,780 um for the die and 2,472 x
1,760 um for the core.

The band holds, west to east, the slot loader, the inner decoder, the
address generators and crossbar under the middle extrinsic banks, the outer
decoder, and iteration control with the output. The register file sits at
the north side of the band, below the AHB channel.

Edge strips
~~~~~~~~~~~

A strip of eight rows (21.76 um) with taps runs along the north and south
core edges, outside the macro halos. The north strip holds the registers
that drive the read address and select on the extrinsic banks' port-1
control faces, 683 um from the band. The south strip holds the tie cells of
the slot banks' idle read port and the read address registers of the metric
memory.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
     - Place
   * - West
     - clk_dec, dec_rst_n, ``s_*``, test_mode, scan_en, scan_in[11:0]
     - 51
     - met3 (pitch 0.68 um)
     - Along the band
   * - East
     - ``m_*``, scan_out[11:0]
     - 48
     - met3
     - Along the band
   * - North
     - HCLK, HRESETn, HSEL, HADDR, HTRANS, HWRITE, HSIZE, HWDATA, HREADY,
       HRDATA, HREADYOUT, HRESP, irq
     - 89
     - met2 (pitch 0.46 um), HCLK on met4
     - Over the AHB channel, between its capture strips

The clock rule below holds a clock from its port on, so HCLK's pin moves to
met4, the trunk layer that runs north and south, onto the free track nearest
its place, halfway between two reserved tracks. No other pin is on met4.

Clock distribution
~~~~~~~~~~~~~~~~~~

clk_dec enters on the west edge at the band. A trunk on met3, using met4
only to change direction, runs at double spacing along the middle of the
band to its centre, about 1,236 um, and the tree is built from the trunk's
end. From there the farthest registers, in the eastern corners of the edge
strips, are about 2,120 um away, against 3,350 um from the pin, and the
tree is balanced about the centre of the block. The trunk wire is about
190 ohm (met3 at 0.047 ohm per square and 0.3 um wide) and 0.1 to 0.27 pF
(the technology LEF's area and edge capacitance, up to the platform's
coupled figure), an Elmore delay of 10 to 26 ps, so the trunk costs little
more than its buffers. The tree must keep clk_dec skew within 0.6 ns and
insertion delay within 3.5 ns at every corner, over the registers and the
SRAM clock pins together.

The unit and merge-table gates hang on the trunk's end, since the trees
behind them are the deepest. Each SRAM port gate stands just outside the
macro's halo at the clock pin that it drives, so the gated net is a few
microns long. The tree builder balances such one-pin branches poorly, so the
port gates are taken off while the tree is built. Each is then fed by a
clock buffer of its own, placed at the driver of a tree net two, four or six
inverters above the registers (which keeps the clock's polarity), the net
that brings its macro pin nearest the registers' mean arrival on both edges.
The falling edge counts too, because the SRAM's read starts there, and the
buffer keeps the long wire to the macro off the tree's net.

HCLK enters on the north edge in the AHB channel, and its tree serves the
register file below it.

Power grid
~~~~~~~~~~

- Every row has met1 rails.
- met4 straps, 1.6 um wide, run north and south in the band, the strips and
  the channels. Each is centred between two reserved tracks, 3.68 um apart,
  so it keeps 0.89 um from the 0.3 um wires that the chip may route there.
  A strap takes the three block tracks between its reserved tracks. Straps
  repeat every 12 reserved-track periods (44.16 um).
- met5 straps run east and west across the whole block at a pitch of 60 um,
  and end at the block's west and east edges, where the chip's met5 joins
  them. Over each macro, straps lie on its supply stripes. Turned upright, a
  macro's met4 supply stripes run east and west along its north and south
  edges, vssd1 1.36 to 3.10 um and vccd1 4.76 to 6.50 um in from the edge.
  Their centres are 3.40 um apart, exactly one met5 pitch, so a 1.6 um met5
  strap lands on each. A row's macros share these edges, apart from the
  metric memory's north edge, which gets a short pair of its own.
- The static IR drop must stay within 2% of the supply on each rail, with
  5 mW for each SRAM at 78.125 MHz and 6 mW at 93.75 MHz (section The
  93.75 MHz grade). The drops of the levels add, so the block is measured
  from its met5 straps as ideal sources, and the chip top's grid has what
  the block leaves of the 2%.

Manufacturability rules
~~~~~~~~~~~~~~~~~~~~~~~

One script applies the product's rules. It reads the installed kit and only
tightens it, and the chip top receives it with the views.

- Clock nets from the root to the last buffer before the flops route on met3
  and met4 only, with twice the minimum spacing (0.6 um on both layers).
  Only the via stacks down to a cell pin use lower layers, inside the cell.
  While the detailed router runs, every cell on a trunk net has a frame of
  thin met1 and met2 obstructions just outside its outline, stopped where it
  meets a supply shape, and a site of padding on each side, so that the via
  stack can't leave the cell. The frames are gone before the database is
  saved. Clock nets are kept from the antenna repair, which would otherwise
  hang a gate on a leaf net and make it a trunk after routing. On met4 a
  double-spaced 0.3 um wire still fits its own track, because 0.15 + 0.6 +
  0.15 = 0.9 um is within the 0.92 um pitch. On met3 (pitch 0.68 um) it
  takes its own track and the one on each side.
- Combinational cells with five or more signal pins, the output counted (a
  four-input NAND has five), get one site (0.46 um) of padding on each side,
  in every legalization. On the routed database no such cell has a cell
  other than fill within one site on either side in its row.
- Every fourth met4 track of the kit's grid stays free of block wiring and
  power straps across the block. The grid starts 0.46 um from the die's
  west edge at a pitch of 0.92 um, so the reserved tracks lie at
  x = 0.46 + 3.68 j um. No block met4 shape comes within 0.45 um of a
  reserved track's centre line, which leaves room for a 0.3 um chip wire at
  minimum spacing. Over the macros met4 belongs to the macros, so the chip
  can use these tracks in the channels, the strips and the band, and the LEF
  abstract shows them open there.

Signals route on met1 to met4 only. The routed database must show zero
clock-tree wire outside met3 and met4, zero block wiring on reserved tracks
and zero padding violations.

Some of the kit's cells hold a li1-to-met1 contact in their GDS that their
LEF leaves out (41 contacts in 24 masters, such as one on the li1 port of
SET_B in sdfstp), so the router can't see it. A
router contact placed across one merges with it into a contact longer than
the kit's 0.17 um (DRC rule ct.1_b). After each ECO route the flow lists
the router's contacts that overlap such a contact without matching it,
blocks the contact layer 0.2 um around each, routes those nets again and
stops if one is left. The list comes from the kit's GDS and LEF at build
time (flow/hidden_contacts.py). Run 40's first layout had four, on two
reset nets at SET_B of sdfstp cells, which the kit's deck found.
