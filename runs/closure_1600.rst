Closure attempts at 1.6 GHz
===========================

The trial (``runs/trial_1600.rst``) showed that release 2.0's RTL nearly meets 625 ps after the clock trees, at 66.3% utilization, where the outline allows 65%. Review finding V-1 asked for area, setup and SLVT to be met on one layout. We made the attempts below on the same RTL, each a build of ``make cts SPEED_GRADE=1600`` (the higher-effort one also through global routing) at 4 threads, with a trial island list of its own (``SPARE_ISLAND_LIST``), and read each with ``make path-groups`` and the own layout check. The figures are after the clock trees and hold repair at SS unless a row says otherwise.

.. list-table::
   :header-rows: 1

   * - attempt
     - cell area, utilization
     - SLVT
     - hold cells
     - setup at SS, endpoints failing
   * - 1. release 2.0's flow (the trial)
     - 12,010.9 um2, 66.3%
     - 30.4%
     - 123.1 um2
     - -4.43 ps, 14
   * - 2. synthesis at high effort
     - 11,681.5 um2, 64.5%
     - 30.0%
     - 217.4 um2
     - -21.66 ps, 308
   * - 2, after repair on global routes
     - 11,790.5 um2, 65.1%
     - 29.5%
     - 326.8 um2
     - -33.52 ps
   * - 2a. synthesis at maximum effort
     - 11,705.5 um2, 64.7%
     - 38.3%
     - 228.0 um2
     - -12.40 ps
   * - 3a. high effort, setup repair again after hold repair
     - 11,681.4 um2, 64.5%
     - 29.7%
     - 234.7 um2
     - -20.44 ps, 355
   * - 3b. high effort, placement density 0.60 in place of 0.68
     - 11,650.8 um2, 64.4%
     - 30.4%
     - 143.2 um2
     - -31.52 ps
   * - 3c. high effort, hold repair before setup repair
     - 11,694.5 um2, 64.6%
     - 37.4%
     - 237.2 um2
     - -1.86 ps

Attempt 1 is the flow of the 1.41 GHz grade. Synthesis at 625 ps builds the datapaths with larger and faster cells, 621 um2 more logic than at 709.2 ps, and the layout is 1.3 points over the utilization limit before routing, which adds about 90 um2 more.

Attempt 2 recovers that area in synthesis. At high effort synthesis builds the logic in 14,758 um2 (74,824 cells at medium, 69,383 at high), the same as release 2.0 at 709.2 ps. Setup repair after the clock trees reached -0.045 ps, and hold repair then took it to -21.7 ps:

.. code-block:: text

    [WARNING RSZ-9483] The rows are packed in places, so cells made way for hold cells, which also
    took setup slack. 59 endpoints missed hold, 0 still do. The worst setup slack went from -0.045
    to -21.655.

The failing groups are the correlator's gradient read (-21.7 ps), the engine's twiddle multiplier outputs (-18.4 ps), the filter's first multiplier stage and its 13-input sum (-15.2 and -12.6 ps). On the engine's worst path the launching and capturing registers hang on different branches below the engine's unit gate, about 130 ps of unshared clock path, whose 5% derates cost about 13 ps beside 6 ps of skew. Repair on global routes ended at -33.5 ps and 65.1%, so the flow stopped before detailed routing. At maximum effort (2a) the setup came closer (-12.4 ps), but repair took SLVT to 38.3%, over the 32% limit.

Attempt 3 keeps attempt 2's netlist and aims at the setup that hold repair takes. Setup repair again after hold repair (3a) recovered 1.2 ps. A lower placement density (3b), which the repair's message suggests, left setup at -8.2 ps before hold repair and -31.5 ps after it. Hold repair first (3c) came closest on setup: the setup repair after it ended at -23.2 ps, and the last hold and setup passes reached -1.86 ps, but only by taking SLVT to 37.4%, over the 32% limit. The hold fixes and the setup misses lie on the same wide datapath cones, where launch and capture hang on different branches, so once the area is held the setup is won only with SLVT.

Retiming the datapath stages in synthesis was tried beside attempt 3, with the filter lanes, the engine's multipliers and the correlator's products allowed to move. Synthesis moved no register, because the registers keep their names for the equivalence and RTL checks (RETIME-002, 0 of 10,438 registers may move).

Conclusion
----------

On this RTL each build of the 1.6 GHz grade meets two of utilization, setup and the SLVT share, never all three: attempt 1 misses utilization, attempts 2 and 3a and 3b miss setup, and attempts 2a and 3c miss the SLVT share. Closing it needs datapath stages that are fast at the area of the 1.41 GHz grade's (carry-save sums and Booth products in the filter's and engine's multipliers, a register after the correlator's accumulator read), with the engine's and filter's launch and capture registers on shared clock branches, as review finding V-1 proposes. That is RTL work that was not done in release 3.0. The grade is built with the 1.41 GHz grade's settings, as attempt 1, and stays open with the figures of its routed layout (README, ``signoff/pending``).

Best routed layout
------------------

Release 3.0's RTL (INFO version 5), with the spare plan of 75 islands, built by ``make finish views SPEED_GRADE=1600`` at commit 42ff1f6 with the 1.41 GHz grade's settings (only the route gate differs, -30 ps in place of -10 ps, so that the best layout is routed):

.. list-table::
   :header-rows: 1

   * - figure
     - flow
     - sign-off ``--record``
   * - setup at SS
     - -7.25 ps
     - -4.0 ps on 15 of 21,656 endpoints (``u_accumulator_hi`` read to ``u_correlator.gradient_im[9]``), 33.4 ps in all
   * - hold (worst of SS, TT, FF, both modes)
     - +8.57 ps
     - +8.9 ps
   * - router violations
     - 0
     - DRC, LVS and routing pass
   * - utilization, SLVT share, hold cells (own checks)
     - 68.5%, 32.2%, 3.42%
     -
   * - power_mw
     -
     - 105.1 mW (goal 125 mW)

.. code-block:: text

    OPEN  slack        41 of 42 items passed, 230 s
    SIGNOFF OPEN guanabana_dpd_1600 (not signed off): 29 passed; open: slack; not applicable: antenna, rebuilt, levels, record

Two builds of this layout on the way show how narrowly it sits. With hold repair after the clock trees allowed to take setup slack, and 63 islands, the repair met hold and the layout routed at -14.7 ps in sign-off. With 75 islands the same repair padded the register port's inputs by about 400 ps and left -131 ps after the clock trees, so that setting was dropped. With the plain repair at 63 islands, the repair took its hold cells back and left the capture inputs 163.5 ps short of hold.

What was not run: none of these builds was routed in detail or signed off, and the retiming build was only taken through the clock trees.
