Trial synthesis and the choice of TAPS
======================================

The filter grows with TAPS, and the rest of the block does not, so we synthesized the whole block at two values and took the cost of a tap from the difference. Both runs used the committed RTL at commit d2efb3d, the synthesis script in ``tools/`` with the slow (SS) Liberty of LVT, RVT and SLVT cells, registers kept under their RTL names, and the functional constraints at 709.2 ps.

.. list-table::
   :header-rows: 1

   * - TAPS
     - cells
     - cells without buffers and ties
     - area (um2, with macros)
     - LVT / RVT / SLVT
   * - 8
     - 59,306
     - 59,159
     - 13,205
     - 40.5 / 32.8 / 26.7 %
   * - 12
     - 70,519
     - 70,339
     - 14,798
     - 42.9 / 31.4 / 25.7 %

A tap costs (70,519 - 59,306) / 4 = 2,803 cells, against the 3,800 of the plan, and the block without the filter's taps is about 36,900 cells. At the top of the range, TAPS = 12, the block has about 70,500 cells, so it stays 17% below the planned 85,000. We set TAPS = 12, corrected the planned size in the specification to 70,500 cells, and added nothing to reach the old figure.

The filter alone gave 34,867 cells at TAPS 12 and 24,667 at TAPS 8 (2,550 a tap), and the transform engine 19,031 cells against the 14,000 of the plan, because its four twiddle multipliers form their products in two halves and its feedback delays hold 2,016 registers.

The worst unrepaired slack of about -2.1 ns in both runs comes from unbuffered high-fanout nets (the 64-bit write masks of the correlator's macros among them), which placement buffers. The placed design met timing (next record).
