Closure on the 1.6:1 outline
============================

The first signed-off layout (commit fdc6c87) had a 1.6:1 core inside a die of 198.72 x 125.82 um, which is 1.579:1. The chip floorplan sees the die, so the die was brought to 198.72 x 124.2 um, exactly 1.6:1, by taking six rows off the core (194.4 x 119.88 um, 444 rows). The RTL, the macro row, the pin regions and the grid's pitches stayed as they were. The feed points of the drop analysis did not move, because the highest point of each strap lies below the new top of the core. The floorplan check now holds the die to 1.6:1 within one site and one row (``floorplan.die_aspect``) and fails on the old outline in CI.

Cause and fix of the worst path
-------------------------------

On the new outline the first routed layout (commit f8f89c4) met timing with less margin, +4.1 ps setup by the router's own timing against +10.3 ps before. Its worst paths ran from the active coefficient registers and from the transform engine's weight registers into the first multiplier stage. Without derates the clock arrivals were balanced (active set 277.0 ps mean, lanes 273.8 and 275.1 ps), so the loss was in the derates on the part of the tree that the launch and capture registers do not share. The active set hung off one gate in the middle of both lanes, and its branch left the tree far above the lane registers:

::

    291.22  clock network delay (propagated)    active_coefficients[82] (launch)
    243.96  clock network delay (propagated)    u_lane_lo ... partial_low[5][19] (capture)
     22.30  clock reconvergence pessimism
      6.04  slack (MET)                          router's timing after routing

Before the tree is built, the flow now clones the active set's gate and gives the upper band's 192 registers to the clone, and each gate stands at the centre of its registers (``flow/cts.tcl``, coefficient set gates). The tree builder then joins each gate to the branch of its own lane. The placement is the same in both runs.

.. list-table::
   :header-rows: 1

   * - figure (router's own timing)
     - one gate (f8f89c4)
     - split gate (393234e)
   * - core_clk setup slack after the tree
     - +7.1 ps
     - +14.4 ps
   * - setup slack on global routes, after repair
     - +7.1 ps
     - +9.3 ps
   * - setup / hold slack after routing
     - +4.1 / +8.8 ps
     - +9.5 / +11.4 ps
   * - hold cells
     - 2.72% of cell area
     - 2.68%
   * - router violations
     - 0
     - 0

The split gate passed the sign-off command's equiv, rtl, structure and crossings checks (run ``--only equiv,rtl,structure,crossings`` on the layout of commit 393234e), so the clone is proved equal to the synthesized gate. Further clones were not tried. At sign-off the five worst setup paths lie within 4.1 ps of each other and in four units, so no single gate holds the worst slack any more:

::

    +12.8 ps  u_correlator.u_accumulator_lo.u_macro -> u_correlator.gradient_im[14]   (through a fake memory, estimate)
    +14.7 ps  u_correlator.error_re[2][14] -> u_correlator.u_product_lo.re_re_low[23]
    +16.0 ps  u_filter.u_coefficients.active_coefficients[19] -> u_filter.u_lane_lo.g_sample[1].partial_low[1][15]
    +16.7 ps  u_engine.g_stage[1].u_butterfly.out_im[0] -> u_engine.g_stage[1].u_multiplier.im_im_low[12]
    +16.9 ps  u_engine.g_stage[2].u_multiplier.weight_re[2] -> u_engine.g_stage[2].u_multiplier.re_re_low[19]

Sign-off figures
----------------

A partial sign-off run (``--only slack,electrical,clocks,goals,placement,ir,power,routing,antenna``) on the layout of commit 393234e gave the figures below. The goals check failed in that run only because the testbench figures were not measured by it. The whole sign-off on this layout is recorded in ``runs/final_signoff.rst``.

.. list-table::
   :header-rows: 1

   * - figure
     - 125.82 um die (fdc6c87, whole run)
     - 124.2 um die (393234e, partial run)
   * - die
     - 198.72 x 125.82 um, 25,003 um2
     - 198.72 x 124.2 um, 24,681 um2
   * - utilization, cells and taps over core less macros (own check)
     - 61.2%
     - 62.1%
   * - setup slack, func SS
     - +13.6 ps
     - +12.8 ps
   * - hold slack, SS / TT / FF, both modes
     - +30.2 / +17.5 / +8.7 ps
     - +32.4 / +18.7 / +9.9 ps
   * - hold cells (own check)
     - 3.07% of cell area
     - 2.68%
   * - SLVT share (own check)
     - 18.2%
     - 17.1%
   * - static drop VDD / VSS
     - 1.61% / 2.01%
     - 1.66% / 2.06%
   * - power on the workload, SS
     - 138 mW
     - 137.6 mW

Not tried: taking the six rows off the margin instead of the core, which would have kept the core at 1.6:1. The margin of 2.16 um is the smallest step on both the row and the M4 grid.
