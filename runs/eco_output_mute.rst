Release 1.1: output mute ECO
============================

Release 1.1 adds OUTPUT_MUTE (0x040) to release 1.0 as a functional ECO on its routed database. The RTL, testbench and document changes are the patch ``eco/output_mute.patch``, which make applies to a copy under ``build/eco/src``. The frozen RTL and scripts are unchanged and still rebuild release 1.0's database. ``flow/eco.tcl`` edits that database (``build/guanabana_dpd/5_route.odb``) into ``build/guanabana_dpd_eco/``, and the finish step then fills it and writes the GDS and views as for release 1.0.

.. note::

   The patches, stages, configurations and make rules named in this record left the main tree with release 2.0. They stand at commit 6c26a8f (release 1.3), whose own ``make signoff`` rebuilds and signs off releases 1.0 to 1.3, and ``make release-1x`` runs it in a clone of that commit under ``build/release_1x/``.

What the stage does
-------------------

The stage finds every object by name or by its connections, never by coordinates:

* The address decode, the two OUTPUT_MUTE registers, their load and reset logic and the read-back terms hang on the register port's own registers (state, access address, access write, access data) and on the cfg reset synchronizer's output. The registers are scan flip-flops on the cfg_clk leaf buffer of the port's state register, inserted at the head of scan chain 0.
* East data: the select net shared by the 24 data gates of a band is found through the buffers, and its loads are sorted by the registers they reach. Loads that reach only east data registers move to a new OR2 of the select and the mute, and the inverter to the band's valid register stays (24 loads moved for the low band, 5 for the high band, where one buffer feeds 20 data gates).
* Trainer enable: the loads of CTRL.enable that reach only trainer registers move to ``enable_n OR mute`` or, below the mixed inverter, to ``NOR`` of the same, and the read-back and the register's own hold stay (4 loads).
* The new cells start at the centre of the cells they connect to and are legalized with every start cell locked, so no start cell moves. Repair then runs with every start cell and every untouched net held, so it buffers and sizes only the new logic.
* Global routing is incremental, the wires of every touched net are removed, and detailed routing wires them again.

The stage stops if anything differs from what it expects: a data register not driven by a NOR2, a band without one select shared by all 24 registers, no east load moved, or a gate that takes CTRL.enable to both the trainer and the register port and is not an inverter or buffer.

Run
---

``make eco`` on the database of release 1.0 (flow log ``build/guanabana_dpd_eco/logs/5_eco.log``):

.. code-block:: text

    eco: band lo select _035295_, 24 loads moved
    eco: band hi select _038286_, 5 loads moved
    eco: 4 trainer loads of CTRL.enable moved
    eco: 30 cells added
    eco: 34 cells after repair
    eco: 63 nets rerouted
    detailed route: 0 violations
    detailed route: 0 wiring faults

The stage takes about 90 s on 8 threads, of which detailed routing takes 2 s. ``make eco-equivalence`` proved the ECO's final netlist equal to the synthesized netlist of the patched RTL in 51 s. The equivalence checker's verdict line is kept with the tools (``tools/README.rst``, Equivalence).

Slack on the touched paths
--------------------------

``make eco-slack`` extracts release 1.0's final database and the ECO's with the flow's own rules and gives the worst slack of each group of touched paths (ps). The sign-off figures are in the next section.

.. list-table::
   :header-rows: 1

   * - paths
     - setup SS, before / after
     - hold SS, before / after
     - hold TT, before / after
     - hold FF, before / after
   * - to the low band's east data
     - 181.9 / 149.3
     - 61.6 / 61.6
     - 39.3 / 39.2
     - 24.8 / 24.7
   * - to the high band's east data
     - 180.6 / 147.2
     - 66.5 / 66.5
     - 43.0 / 43.0
     - 26.9 / 26.9
   * - to rdata bits 0, 1, 8 and 9
     - 252.9 / 215.5
     - 185.4 / 110.0
     - 120.4 / 76.2
     - 80.4 / 53.5
   * - through CTRL.enable into the trainer
     - 106.7 / 80.2
     - 80.6 / 57.2
     - 54.5 / 37.3
     - 36.1 / 23.9
   * - from the OUTPUT_MUTE registers (new)
     - 58.9
     - 96.5
     - 62.9
     - 42.4

Hold in shift mode is the same as in func mode for these groups, except rdata in shift at TT and FF, which rose from 60.6 and 27.1 to 76.2 and 40.6 ps with the new gate ahead of the D pins. The new paths take slack from the touched ones, but none comes near the block's worst paths.

Sign-off
--------

``signoff run signoff/guanabana_dpd_eco.toml --record -j 4`` on the ECO's layout (output folder ``eco_record``) gave SIGNOFF PASS and wrote the ECO's rows of ``runs/signoff.csv``. Its frozen check compares the final layout with ``build/guanabana_dpd/5_route.def``:

.. code-block:: text

    PASS  frozen       7 of 7 items passed, 399 s
            note: clock_tree: frozen.except allows 2 changes
    PASS  equiv        6 of 6 items passed, 1059 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS guanabana_dpd_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals were ``cells_added 34 (at most 50)`` and ``nets_rerouted 71 (at most 100)``, with no start cell moved, removed or resized. The router rerouted 8 nets more than the 63 that the stage touched, beside the new wires. The two changes that ``frozen.except`` allows are the OUTPUT_MUTE registers as new sinks of the cfg_clk leaf buffer ``clknet_leaf_3__016261_``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup, func SS
     - +12.8 ps
     - +12.8 ps
   * - hold SS / TT / FF, func and shift
     - +32.4 / +18.7 / +9.9 ps
     - +32.4 / +18.7 / +9.9 ps
   * - static drop VDD / VSS
     - 1.66 / 2.06%
     - 1.66 / 2.06%
   * - power at SS
     - 137.56 mW
     - 137.57 mW
   * - placed cells
     - 77,308
     - 77,342
   * - synthesized cells
     - 69,754
     - 70,393 (the patched RTL, for the equivalence check)
   * - lines / branches, own bench
     - 99.1 / 97.5%
     - 99.1 / 97.5%
   * - mutants all / control, own bench
     - 96.7 / 85.0%
     - 96.7 / 85.0%

``signoff run signoff/guanabana_dpd_eco.toml --release -j 4`` (output folder ``eco_release``) then gave ``SIGNOFF PASS guanabana_dpd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults``, with the record check's 18 items within their bounds.

The block's worst paths are those of release 1.0, so setup, hold and drop did not move. The own checks (``make eco-checks``) passed 21 of 21. The cfg_clk tree took the two new sinks on one leaf, so its insertion rose from 286.6 to 293.0 ps and its skew from 13.1 to 19.3 ps, within the 380 and 60 ps limits, and the difference of the cfg and core mean arrivals is 24.2 ps against 60. Scan chain 0 shifted 1,305 flip-flops with the two mute registers at its head.

Not run or not checked
----------------------

* The mutant draw does not aim at the new logic. One of its 30 mutants fell there (OUTPUT_MUTE bit 1 inverted in the trainer's enable, mutant 21), and it was caught. Four faults of the mute were tried by hand on the testbench (``tb/README.rst``).
* A mute on the swap edge, and a TRIGGER soon after an unmute with an uncalibrated TRIGGER_OFFSET, have no test.
* Repair in the stage judges the new nets by placement estimates. The extracted slack after routing is in the table above.
