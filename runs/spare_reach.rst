Spare reach at 625 ps
=====================

Review finding SG-1 found two reaches in the spare plan. The island cover brought every register within 25 um of an island (``spare_reach``, with a channel reach of 40 um in the floorplan check), while ``make spare-query`` took its reach from make, 8 um. On release 2.0's final layout the query's example fix failed on two FIFO cells, and it had been taken out of CI. An 8 um cover would need far more islands than the outline can hold at the 1.6 GHz grade. We measured what a spare costs in time at 625 ps, counted the islands that each reach needs, and kept 25 um as the one reach of the cover, the check and the query.

Delay of a spare gate
---------------------

``scripts/spare_wire_delay.tcl`` loads a routed database with the SS libraries and the functional constraints, estimates the wires from the placement with the extraction rules, and for each of 14 registers tries free NAND2x1 and INVx1 spares at 2 to 40 um. A trial moves the register's D net onto the spare's input, drives the D pin from the spare on a new net (a NAND2's other input on its island's TIEHI), and reads the setup slack at the D pin. It is undone before the next, and nothing is written. The run took 37 s at 4 threads, on a copy of release 2.0's final database as the 1.41 GHz flow of commit 030650a rebuilt it:

.. code-block:: text

    make spare-delay SPEED_GRADE=1600 SPARE_DELAY_DB=<copy of 6_final.odb> THREADS=4

From ``build/guanabana_dpd_1600/checks/spare_delay.txt``, with the setup slack at 625 ps:

.. code-block:: text

    spare_delay: u_capture.capturing$_SDFFE_PP0P_ at 90.91 48.47, setup slack 180.5 ps
    spare_delay: nand2x1  spare_43_nand2x1_1       5.2 um  slack  136.7 ps  added  43.9 ps
    spare_delay: nand2x1  spare_03_nand2x1_0       8.4 um  slack  125.4 ps  added  55.1 ps
    spare_delay: nand2x1  spare_34_nand2x1_0      16.3 um  slack  102.8 ps  added  77.7 ps
    spare_delay: nand2x1  spare_45_nand2x1_0      20.9 um  slack   77.2 ps  added 103.3 ps
    spare_delay: nand2x1  spare_04_nand2x1_0      24.9 um  slack   67.6 ps  added 113.0 ps
    spare_delay: nand2x1  spare_11_nand2x1_1      29.7 um  slack   63.4 ps  added 117.1 ps
    spare_delay: nand2x1  spare_47_nand2x1_1      40.0 um  slack   11.5 ps  added 169.0 ps
    spare_delay: u_fifo.carry_low$_DFF_P_ at 158.46 19.30, setup slack 276.2 ps
    spare_delay: invx1    spare_58_invx1_2        14.6 um  slack  227.5 ps  added  48.8 ps
    spare_delay: invx1    spare_32_invx1_0        21.5 um  slack  206.1 ps  added  70.2 ps
    spare_delay: invx1    spare_06_invx1_2        39.9 um  slack  138.2 ps  added 138.1 ps
    spare_delay: u_fifo.input_valid$_DFF_P_ at 160.89 4.18, setup slack -3.2 ps
    spare_delay: u_update.shadow_write$_SDFF_PP0_ at 88.75 51.98, setup slack 324.1 ps
    spare_delay: nand2x1  spare_36_nand2x1_0      24.9 um  slack  190.8 ps  added 133.2 ps
    spare_delay: fit invx1 18.3 ps + 2.84 ps/um over 76 trials, at most 50.1 ps above, 89.3 ps at the reach of 25 um
    spare_delay: fit nand2x1 28.7 ps + 2.73 ps/um over 75 trials, at most 50.4 ps above, 97.0 ps at the reach of 25 um

Every register's slack came back to its first value after each trial. The trials furthest above the line are those of ``u_update.shadow_write``, whose D net is driven by a NOR2x1 with a slow input slope (119 ps), so the wire out to the spare slows that driver as well. At 625 ps before any change, the other registers keep 158.6 ps (``u_fifo.fetch_pending``), 94.8 (``u_control.aborted``), 699.5 (``u_registers.enable``), 165.8 (``u_bridge.pending``), 81.1 (``u_engine.out_valid``) and 115.3 ps (``u_filter.west_lo_valid``). ``u_fifo.input_valid`` is the capture port's register and misses by 3.2 ps at the 1.6 GHz grade before any fix.

Timing limit
------------

At 625 ps a stage keeps about 465 ps of logic after 20 ps of uncertainty, the derates and the register overhead. The measured delays carry the 5% late derate, so we divide them by 1.05 before comparing. Release 1.3's fix had five spare gates in series on its longest new path (busy, standing, restart_n, term_1, gate_1, between its two hold-off flip-flops), and we take every gate of it at the full reach, out and back:

.. list-table::
   :header-rows: 1

   * - spare
     - five gates at 25 um, without derate
     - largest reach for five gates in 465 ps
     - one gate at 25 um
   * - NAND2x1
     - 462 ps
     - 25.3 um
     - 97.0 ps, up to 147 ps behind a weak driver
   * - INVx1
     - 425 ps
     - 28.0 um
     - 89.3 ps, up to 139 ps

A gate on an existing path fits where that path keeps the gate's delay as slack. The example fix's registers keep 180 to 276 ps, apart from the FIFO's input register. A spare 40 um away, the old channel reach, adds about 138 ps, so five of them would take 657 ps.

Islands by reach
----------------

The island query (``flow/spare_islands.tcl``) ran in laypnr on the same database, with ``spare_reach`` set in a scratch copy of ``flow/spares.tcl`` outside the repository, 4 threads:

.. code-block:: text

    spares: 10438 registers, 473 beyond 30 um of the grid islands
    reach_trial: reach 30, 61 islands, grid 32 {grid north} 2 u_registers 8 mouth 7 u_control 2 u_update 2 cover 8
    spares: 10438 registers, 624 beyond 25 um of the grid islands
    reach_trial: reach 25, 61 islands, grid 32 {grid north} 2 u_registers 8 mouth 7 u_control 2 u_update 2 cover 8
    reach_trial: reach 20, 80 islands, ... cover 27
    reach_trial: reach 16, 90 islands, ... cover 37
    reach_trial: reach 12, 135 islands, ... cover 82
    reach_trial: reach 8, 256 islands, ... cover 203

The final layout gives 61 at 25 um where its global placement gave the committed 60, because the registers have moved. Against the 180 um2 that release 2.0 leaves below the utilization limit, the islands beyond 60 would take 57 um2 at 20 um, 85 at 16, 213 at 12 and 557 at 8 um, while 30 um saves none. We keep 25 um, the largest reach within the timing limit and the shortest that adds no island.

Before and after
----------------

On release 2.0's final DEF (``CHECK_DEF`` on the make command line):

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - reach of the query
     - 8 um, ``SPARE_REACH`` in make
     - 25 um, ``spare_reach`` in ``flow/spares.tcl``
   * - reach of the check's change at the FIFO's core side
     - 40 um, ``spare_channel_reach``
     - 25 + 2.7 um, as for every change and register
   * - ``make spare-query``
     - FAIL, 2 of 19 not met (flag register 8.3 um, status NOR2 14.6 um)
     - PASS, 19 of 19 within 14.6 um
   * - a second fix at the same places (the first plan as ``--used``)
     - not run
     - PASS, within 23.7 um
   * - ``make spare-query-selftest``
     - fails both bad requests
     - fails both (far point 74.2 um from a NAND2)
   * - ``make check-floorplan SPEED_GRADE=1410``
     - stopped by a NameError after the grade change
     - 25 of 25 passed
   * - CI
     - the query's bad-input test
     - the example fix on each grade's final layout and the bad-input test

.. code-block:: text

    spare_query: 1500 spares, 1500 of them free, 0 listed as used, reach 25 um from flow/spares.tcl
    # worst by kind (um): AND2 4.9, INV 5.0, NAND2 5.7, NOR2 14.6, OAI21 4.2, SDF 8.3
    spare_query: 19 requests on 19 spares, the furthest 14.6 um away (reach 25 um)
    PASS floorplan.spare_reach_fifo_core: 34 cells from 40 spares, at most 26.2 um and 21.6 um on average from their cells (allowed 25 + 2.7 um)
    PASS floorplan.spare_cover: 10438 registers within 24.9 um of an island point (allowed 25 + 2.7 um, ...), the 82 cap_clk registers within 21.9 um

The cover table of the check gives the worst register of each unit within 24.9 um (filter), 24.1 (engine), 23.7 (correlator), 23.5 (FIFO), 21.5 (capture) and 22.1 um (control), and the cap_clk registers within 21.9 um.

Not run or not checked
----------------------

* No flow ran in this tree, and neither did CI. The steps ran on release 2.0's final layout as rebuilt at commit 030650a. The 1.6 GHz query step was not run, because no final layout of that grade exists, and CI counts it as failed until the 1.6 GHz flow runs there and passes.
* The new wires are estimated from the placement with the extraction rules, not routed and extracted.
* The five-gate limit takes each gate at the full reach, out and back, and the fitted line. A fix whose gates sit together in one island pays the detour once.
* Five registers (three in the filter's high lane and two in the correlator) have one to three spare kinds between 25.0 and 25.5 um on the final layout, so a fix there takes that kind from the next island out. A third fix at the example's places finds no free flip-flop within 25 um of the FIFO's flag register (32.4 um).
* The change of release 1.1's size at the FIFO's core side takes four of its 40 spares from beyond 25 um, up to 26.2 um.
* The island counts come from the final layout, not from a global placement of the 1.6 GHz grade.
