Run 12: decoding loss of the max trees
======================================

The extrinsic and decision trees use max rather than max* (specification,
section "max* and max"). We measured what that costs with the bit-exact
model, which can now decode with max* in those trees as well
(``Decoder(max_star_trees=True)``; the default is the RTL). Each codeword
from the model's own channel (Poisson signal and background photons, 0.05
background photons a slot, as in the test cases) is decoded both ways.

::

  python3 model/tree_loss.py --processes 8      # 1,753 s on 8 processes

The slot weight W sets how strongly a detected slot counts. max is
insensitive to its scale, but max* is not, and at the weight rule of the test
cases it failed almost every PPM-16 codeword. Each tree kind is therefore
decoded at its own best weight from a scan at one signal level (256
codewords): W 11 for max and 15 for max* at PPM-16, 9 and 13 at PPM-4.

Results
-------

Signal Ks is in photons a pulse. A point with fewer than 10 errors is weak.

.. list-table::
   :header-rows: 1

   * - Format
     - Ks
     - Codewords
     - Codeword error rate, max
     - Codeword error rate, max*
   * - PPM-16, rate 1/2, ITER_MAX 16
     - 1.650
     - 400
     - 1.70e-01 (68 errors)
     - 2.70e-01 (108)
   * -
     - 1.675
     - 700
     - 4.71e-02 (33)
     - 1.30e-01 (91)
   * -
     - 1.700
     - 1,000
     - 8.00e-03 (8, weak)
     - 6.30e-02 (63)
   * -
     - 1.750
     - 1,000
     - 1.00e-03 (1, weak)
     - 3.40e-02 (34)
   * - PPM-4, rate 1/3, ITER_MAX 11
     - 0.875
     - 600
     - 2.53e-01 (152)
     - 1.37e-01 (82)
   * -
     - 0.900
     - 1,000
     - 2.40e-02 (24)
     - 1.20e-02 (12)
   * -
     - 0.925
     - 1,200
     - 1.67e-03 (2, weak)
     - 5.83e-03 (7, weak)

Interpolated in the log domain, the signal that each kind needs:

.. list-table::
   :header-rows: 1

   * - Format
     - Codeword error rate
     - Loss of max against max*
   * - PPM-16, rate 1/2
     - 1e-1
     - -0.062 dB (max needs less)
   * - PPM-16, rate 1/2
     - 1e-2
     - none: max* stays at 3 to 4% up to Ks 1.775
   * - PPM-4, rate 1/3
     - 1e-1
     - +0.033 dB
   * - PPM-4, rate 1/3
     - 1e-2
     - +0.009 dB (weak points)

With the block's 5-bit extrinsics, max in the trees costs at most a few
hundredths of a dB, and at the workload format it does better than max*,
which shows an error floor near 3% at its best weight. We take the floor to
come from the extrinsic saturation at 15, since trial runs on a copy of the
model moved it with the weight and with max* in one tree alone, but this is
not shown. The loss of about 0.4 dB stated earlier for this choice rested on
no committed measurement, and this run replaces it.

Not checked: max* judged at its best weight at every signal level rather
than at one weight, a second run to show the output repeats (the seeds are
fixed), and the formats other than these two.
