Trial of release 3.0's RTL in the 1.6 GHz outline
=================================================

Release 3.1 gives the 1.6 GHz grade its own 1.6:1 outline, 206.496 x 129.06 um, sized in the specification's section "1.6 GHz speed grade" for 62% of the core less the macros. Before any RTL change we built release 3.0's RTL at 625 ps in that outline with release 3.0's flow: synthesis, floorplan with the scaled pins, scan swap, placement with scan stitch and 78 spare islands, clock trees, setup and hold repair at SS, TT and FF in both modes (20 ps setup and 8 ps hold uncertainty, 5% OCV), and global routing with repair. The build is ``make route SPEED_GRADE=1600`` at commit e8b55ff, 8 threads. It stopped at the route gate, as the global routes missed setup by more than 10 ps. The path lists come from ``make path-groups SPEED_GRADE=1600`` with ``PATH_GROUPS_STAGE`` set to 4_cts and 5_1_grt, and are in ``runs/trial_3_1``, with the area by group (``scripts/area_table.py``).

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - placed
     - after the trees and hold repair
     - after repair on global routes
   * - utilization of the core less macros
     - 58.0%
     - 61.3%
     - 61.8%
   * - worst setup slack at SS
     - met on ideal clocks
     - -13.3 ps (+12.1 ps before hold repair)
     - -28.9 ps in the flow, -29.6 ps in the path list
   * - worst hold slack
     -
     - +10.0 ps
     - +11.5 ps
   * - SLVT share, hold cells
     -
     - 24.8%, 2.03% of cell area
     - 24.4%, 2.89%

The outline holds the area: the layout stands near 62% before detailed routing, where release 3.0's stood at 67.3% in release 2.0's outline. Setup misses in the same groups as in release 3.0, now without the area squeeze:

.. code-block:: text

    register group under 20.0 ps                                  bits  failing  worst ps
    u_correlator.gradient_re                                        32       16    -29.64
    u_filter.u_lane_lo.g_sample.partial_low                        960       65    -16.37
    u_correlator.gradient_im                                        32       15    -15.73
    u_filter.u_lane_hi.g_sample.partial_high                       957       26    -11.24
    u_filter.u_lane_hi.g_sample.partial_low                        959       40    -10.95
    u_engine.g_stage.u_multiplier.im_im_low                        200       11    -10.05
    u_registers.access_address                                      20        4     -8.79
    u_control.engine_in_re                                          32        1     -6.07

The correlator's worst path is the accumulator register file's read through the band select and the scaling into ``gradient_re``. The filter's is ``u_filter.u_coefficients.active_coefficients[130]`` to ``partial_low[8][16]``: 499 ps of logic from a coefficient register behind the coefficient gate. The engine's is ``weight_im[3]`` to ``im_im_low[19]`` in stage 2's multiplier. Both registers hang on the engine gate's tree and part below its first buffer, 100 ps above the launching register and 82 ps above the capturing one, and the clock reconvergence credit of 35.4 ps shows how much clock the two do not share. The register port's path from s_axil_awvalid carries six hold cells (about 230 ps), which its other loads need. The trainer's is the training error, ADC less both bands, built as a ripple of full adders.

Attempts on the same placement
------------------------------

Two changes to the clock-tree stage were each run from the trial's placement through global routing, at 4 threads, with copies of the flow scripts.

.. list-table::
   :header-rows: 1

   * - attempt
     - after the trees
     - SLVT share
     - on global routes
   * - A. a clone of the engine's gate for each stage's multiplier (266 registers each)
     - -5.3 ps (+6.0 ps before hold repair)
     - 24.2%
     - -2.2 ps
   * - B. setup repair allowed to spend more area for each picosecond (an area-for-period ratio of 10, the repair's own suggestion)
     - -15.4 ps
     - 36.0%
     - not run

Attempt A fixes the engine's group at its cause. With the clones, the groups after global routing are the filter's first sum (-5.9 ps), the filter's first multiplier stage (-3.3 ps), the correlator read (-2.0 ps), the engine (-1.1 ps) and the trainer's error (-1.0 ps), and the register port's address meets with +21.6 ps. Attempt B made no gain and took the SLVT share over the 32% limit, so the repair keeps its defaults. Attempt A goes into the grade's settings, and the correlator and filter groups get their fixes in the RTL (the specification's section "1.6 GHz speed grade").

What was not run: neither attempt was routed in detail. Before commit c2e2df3, ``make path-groups`` timed a database after global routing on placement estimates and without the tree's port budgets, which showed the capture inputs 158 ps short. The lists here come from the corrected script.
