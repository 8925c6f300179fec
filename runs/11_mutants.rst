Run 11: mutants, three attempts on the survivors
================================================

The sign-off draws 30 mutants over all modules and 20 more in control
logic, and the bench must catch 26 and 14 of them. The frozen RTL (489cd43,
run 07) had six survivors in the first draw::

  OPEN  mutants      3 of 4 items passed
          fail all: 80.000 % (at least 85), 24 of 30 caught (0 others proved equivalent)

The control draw passed throughout (16 of 20 in run 07, 17 of 20 since).
This record covers the three attempts made on the first draw, each on the
same draw (no other seed) and within the bench's time limit of 40 seconds
for all twelve runs.

Survivors of run 07
-------------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Cause
   * - loader word_index loses its reset (rtl/loader_input.sv)
     - Every codeword's first word sets word_index to 1, and nothing reads it
       in IDLE, so the reset value is never seen.
   * - interleaver step window loses its reset (rtl/interleaver_outer_steps.sv)
     - Every start sets the window again before it is used.
   * - PPM-8 prior mask falls to the PPM-16 mask (rtl/inner_decoder.sv)
     - The fourth prior entry of a PPM-8 symbol is always zero where it is
       read, so the wider mask changes nothing.
   * - max* loop difference bit stuck at 1 (rtl/inner_max_star_loop.sv)
     - The mutant alters the correction only for differences of 504 or more,
       which the 10-bit modulo metrics never span.
   * - inner clock gate enable, tail test inverted (rtl/iteration_control.sv)
     - The inner clock then stays on after the first inner half. No
       register of the inner decoder changes while it is idle, so only
       power changes, which the bench cannot see at the ports.
   * - push of the window-top queue stuck at 0 in the count update
       (rtl/interleaver_fifo.sv)
     - Seen only when a push and a pop meet in one cycle, which no bench run
       provoked.

The sign-off's equivalence proof, which would replace a mutant that changes
no output, did not decide the first five within its time on a design of
this size, so they count as survivors.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Commit
     - Aimed at
     - Outcome
   * - 1. Clock-gate assertions in the RTL: the inner gated clock runs
       while the inner decoder starts, and is stopped four cycles after the
       outer half starts
     - f6656ae
     - inner clock gate enable
     - The assertions fail every bench run on a copy with the mutant put in
       by hand, but the mutant runs read the RTL without its assertions,
       and the bench may not reach inside the block. No change in the count.
   * - 2. Records run (``+test=records +seed=3194``): a stall pattern on
       m_ready that makes the window-top queue push and pop in one cycle,
       checked against the model
     - 3d6f230
     - window-top queue
     - The run catches that mutant on a copy with it put in by hand. The
       RTL change of f6656ae merged the two identical FIFO modules, which
       changed the draw and took this mutant out of it, so the records run
       raised nothing in the new draw.
   * - 3. Every output checked in every cycle: m_data while m_valid is low,
       HRDATA outside a read's data phase, irq, and s_ready while
       dec_rst_n is low, each as doc/interface.rst states it
     - 3d6f230
     - all survivors
     - No survivor changes an output outside its valid phase.

Result
------

.. list-table::
   :header-rows: 1

   * - Item
     - Run 07 (RTL 489cd43)
     - Run 10, final-3 (RTL f6656ae)
   * - Caught over all modules (bar 26)
     - 24 of 30
     - 25 of 30
   * - Caught in control logic (bar 14)
     - 16 of 20
     - 17 of 20
   * - Survivors over all modules
     - 6
     - 5

The five survivors of final-3 are the first five above. Four of them are
beyond the reach of any input, and the fifth changes power alone. The
design is not changed to remove a mutant, so the row stays in
signoff/pending with 25 of 30 and these causes. A test of the fifth needs
a view inside the block, which the sign-off's bench rules do not allow.
