Release 2.0: spare islands in the base flow
===========================================

From release 2.0 on, the base flow places the spare islands itself, before the tree and routing, where releases 1.2 and 1.3 added them by an ECO on a routed database. The query and the cells are made in the placement step (``flow/place.tcl``, which sources ``flow/spare_cells.tcl``) right after the timing-driven global placement, ahead of repair and detailed placement. Every island holds release 1.2's mix of 25 spare cells and 4 TIELO cells (specification, Spare cells). The gates and tie cells are dont_touch, and so are the tie nets. The spare flip-flops stay free, because a dont_touch register stops the tree builder. Detailed placement then spreads each island into the free sites around its point.

The query keeps release 1.2's three steps (a coarse grid, a fine grid over the control units' registers and points moved north to the channel mouths) and adds a fourth, which covers every register. Its result is committed in ``flow/spare_islands.txt``, and the placement step stops when the query gives other islands. ``make islands`` runs the placement step up to the query and writes the list anew, to be committed. The spare plan, its keep-outs and the reach are in ``flow/spares.tcl``.

Rule
----

Every register (flip-flop other than a spare) must lie within 25 um of an island point, measured as the sum of the x and y distances from the register's centre. This is the reach of the specification's Placement section, so a register's own island is close enough to build a change from.

* Above the macro row the coarse grid of 27.0 x 21.6 um already meets it, since no point is further than 13.5 + 10.8 = 24.3 um from its grid point.
* The channels are 7.83 um wide (194.4 um of core less 131.48 um of macros, over eight pairs, in whole sites) and up to 42 um deep. Release 1.2's keep-outs refuse them (a pin edge within 8 um, a channel under 12 um), which left the capture, FIFO and correlator registers up to 60 um from the nearest island.
* A cover island may now stand in a channel, on its centre line alone. That keeps the 3 um macro clearance on both sides (2 x 3.0 = 6.0 um of the 7.83 um), so the strips along the macro pins stay with the logic that serves them. An island there reaches the whole width of its channel (2.8 um each way outside the halos) and 22 um up and down, so one island covers a channel up to 44 um deep.
* The cover step takes the registers that are still out of reach and puts an island at the point that brings the most of them within reach, until none is left. The candidate points are the registers' own, rounded to a 1.35 um lattice (5 rows, 25 sites), and moved onto the centre line inside a channel. Ties go to the lowest, then the westernmost point.

The query sees the global placement. Detailed placement and repair then move registers, 99% of them by less than 2.6 um in this run (median 0.25 um, one by 13.6 um). The floorplan check therefore holds the final layout to 25 + 2.7 um, ten rows more. This run needs none of that allowance.

Run
---

The flow ran in a working checkout of commit 8687913 with this change, not yet committed, on release 1.3's RTL, at 4 threads: ``make islands``, ``make``, then ``make finish views``. The floorplan and placement took 30 s together, and the tree, routing, fill, GDS and views 6 min 39 s. From ``build/guanabana_dpd/logs/3_place.log``:

.. code-block:: text

    spares: 10438 registers, 623 beyond 25.0 um of the grid islands
    spares: 60 islands, 14 sites refused
    spares: 60 islands found, spare_island_count is 60
    spares: 60 islands, 1500 spare cells and 240 tie cells
    spares: 8 revision tie pairs side by side

Repair warns that it leaves 241 tie cells with many loads as they are. They are the 240 island ties and one revision tie, all dont_touch, which is what we want. The query also ran at 2 threads on the same floorplan, and gave the same register positions and the same 60 islands. After the last edits to the spare settings, ``make islands`` wrote the same list again, and ``make`` rebuilt the placement into a byte-identical ``3_place.def``, so nothing after it ran again and the figures below stand for the files of this change.

The revision tie pairs needed one more step. Synthesis keeps both tie cells of each INFO revision bit, but the placer put the open one of each pair 40 to 50 um away from the loaded one. The placement step now moves it beside its partner and marks both dont_touch, so that a metal-only change can swap the bit's net between them.

For comparison, the same commit without this change was built in a scratch copy (``make finish``, then ``make checks``). Its synthesized netlist is the same file.

.. list-table::
   :header-rows: 1

   * - figure
     - without spares
     - with spares
   * - standard cells, without fill and taps
     - 77,789
     - 79,572
   * - cell area
     - 11,312.8 um2
     - 11,510.6 um2
   * - utilization, cells and taps over the core less macros
     - 62.5%
     - 63.6%
   * - SLVT share
     - 16.8%
     - 17.7%
   * - worst setup after placement (SS)
     - +7.30 ps
     - +6.58 ps
   * - worst setup / hold after the tree
     - +19.48 / +10.04 ps
     - +12.90 / +10.06 ps
   * - worst setup / hold on global routes, after repair
     - +10.0 / +10.1 ps
     - +10.8 / +10.1 ps
   * - worst setup / hold after routing, extracted
     - +7.75 / +7.49 ps
     - +13.06 / +7.16 ps
   * - tns and wns (setup) at each of these steps
     - 0.00
     - 0.00
   * - router violations, wiring faults
     - 0, 0
     - 0, 0
   * - hold cells
     - 3,672 (2.55% of cell area)
     - 3,766 (2.56%)
   * - wire length
     - 406,237 um
     - 406,877 um
   * - core_clk skew / insertion
     - 20.7 / 281.4 ps
     - 23.7 / 285.9 ps
   * - TT hold, func / shift
     - +17.6 / +17.6 ps
     - +17.9 / +16.2 ps

The placement step times the slow corner alone, and from the tree on the flow's figures take every corner and mode. The slacks move by a few picoseconds either way between the two runs, and every figure stays within its limit. The islands take 60 x 2.84 = 170.6 um2, 0.9 points of utilization, and the rest of the 1.1 points is repair.

Spares
------

Sixty islands, each of the same 29 cells, 1,740 cells in all. The floorplan check found every one at its island, with legalization moving none more than 6.2 um from its island's point (the FIFO channel's island, spare_59).

.. list-table::
   :header-rows: 1

   * - islands
     - step
   * - 32
     - coarse grid
   * - 2
     - coarse grid, moved north of the correlator macros
   * - 3, 5, 3
     - fine grid over u_registers, u_control and u_update
   * - 7
     - channel mouths
   * - 8
     - cover, one in each of the eight channels (spare_52 to spare_59)

.. list-table::
   :header-rows: 1

   * - cell
     - per island
     - total
   * - INVx1, INVx2 (RVT)
     - 3, 1
     - 180, 60
   * - BUFx2, BUFx4 (RVT)
     - 1, 1
     - 60, 60
   * - NAND2x1, NOR2x1, AND2x2, AND3x1 (RVT)
     - 2 each
     - 120 each
   * - OR2x2, NAND3x1, NOR3x1, OR3x1, AOI21x1, OAI21x1, AOI22x1, OAI22x1, XOR2x1 (RVT)
     - 1 each
     - 60 each
   * - SDFHx1 (LVT)
     - 1
     - 60
   * - TIEHIx1, spare (LVT)
     - 1
     - 60
   * - TIELOx1, tying the inputs (LVT)
     - 4
     - 240

``make spare-inventory`` counts these on the final layout by region and fails when a planned spare is missing or another stands in its place. ``make spare-picture`` draws them (``build/guanabana_dpd/spares.png``).

Distance to the islands
-----------------------

``make check-floorplan`` writes each unit's worst and mean distance from a register to its nearest island point on the final layout. The first column is the same layout measured against the first three steps alone, which is release 1.2's rule.

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - without cover, worst / mean
     - with cover, worst / mean
   * - u_capture
     - 171
     - 59.7 / 21.4 um
     - 20.4 / 8.7 um
   * - u_control
     - 344
     - 51.2 / 13.9 um
     - 20.3 / 7.0 um
   * - u_filter
     - 4,874
     - 51.0 / 11.2 um
     - 24.2 / 10.4 um
   * - u_fifo
     - 359
     - 50.7 / 32.6 um
     - 24.1 / 10.0 um
   * - u_correlator
     - 998
     - 42.6 / 12.7 um
     - 23.6 / 10.8 um
   * - u_engine
     - 3,360
     - 24.0 / 10.8 um
     - 24.0 / 10.8 um
   * - u_cap_reset_sync
     - 2
     - 17.5 / 17.0 um
     - 10.5 / 10.1 um
   * - u_update, u_registers, u_bridge
     - 145, 133, 48
     - 13.3, 12.9, 10.6 um worst
     - unchanged
   * - cap_clk registers (80 of u_fifo's write side, 2 of u_cap_reset_sync)
     - 82
     - 33.4 / 24.7 um
     - 23.9 / 10.9 um
   * - every register
     - 10,438
     - 59.7 / 12.0 um, 609 beyond 25 um
     - 24.2 / 10.3 um

A register counts as cap_clk when its clock pin traces back to the cap_clk port alone, through the tree, clock gates and the clock mux. Every register of the layout traced back to exactly one of the three functional clocks.

Checks
------

``make checks`` ran the own checks on the final layout. It now includes the floorplan check with the spare plan, and passed 45 of 46:

.. code-block:: text

    PASS floorplan.spare_islands: 60 islands of 1740 cells, 4 tie cells each
    PASS floorplan.spare_inputs_tied: 1500 spare cells, every input on a tie cell of its island with at most 14 loads
    PASS floorplan.spare_outputs_open: no output of 1500 spare cells is connected
    PASS floorplan.spare_keepouts: no spare in a macro halo or placement blockage, each at most 6.2 um from its island's point (allowed 12.5)
    PASS floorplan.spare_reach_registers: 34 cells from 40 spares, at most 12.7 um and 6.5 um on average from their cells (reach 25 um)
    PASS floorplan.spare_reach_trainer: 34 cells from 40 spares, at most 10.9 um and 5.9 um on average from their cells (reach 25 um)
    PASS floorplan.spare_reach_fifo_core: 34 cells from 40 spares, at most 28.4 um and 21.4 um on average from their cells (reach 40 um)
    PASS floorplan.spare_cover: 10438 registers within 24.2 um of an island point (allowed 25 + 2.7 um, ...), the 82 cap_clk registers within 23.9 um
    FAIL floorplan.metal_revision: bit 0's TIEHI is loaded; bit 0's TIELO does not reach u_registers.s_axil_rdata[16]/D within 6 gates (2 faults)
    PASS floorplan.scan_chains: 8 chains of 1304 1304 1304 1304 1304 1304 1304 1304 flops, 60 spare scan flip-flops on none

The one failure is expected on this checkout. The plan holds METAL_REVISION at 0, release 2.0's value, while this checkout's RTL is release 1.3's, whose bit 0 comes from its TIEHI. With a copy of the plan at METAL_REVISION 1 the same layout passed all 25 floorplan items. Release 1.1's change no longer stands in the layout, so the check now builds its 34 cells from the spares at the register port's registers, as it does at the trainer and the FIFO's core side. The revision rule follows the RTL's tie pairs: the tie cell of the bit's value reaches its read data register through at most 6 gates (the synthesized read mux takes 1 or 2, and hold buffers count as wire), and the other stands open beside it.

``make floorplan-selftest`` showed the check failing on bad inputs. On a copy of the final DEF with one spare of the wrong type, one spare input cut from its tie, one spare output joined to a tie net and revision bit 1's TIELO cut off, it failed ``spare_islands``, ``spare_inputs_tied``, ``spare_outputs_open`` and ``metal_revision``. With the island list less its eight cover islands it failed ``spare_islands`` and ``spare_cover`` (609 registers beyond reach). It failed ``tests/cases/floorplan_bad.def`` as before. Without the spare plan, as CI runs it on the placed and routed layouts, the check passes 16 of 16 and knows the spare flip-flops by their names.

``signoff run signoff/guanabana_dpd.toml --only timing -j 4`` on the final layout (in an output folder outside the checkout, 14 minutes beside other sign-off runs) passed every timing check:

.. code-block:: text

    PASS  parasitics   3 of 3 items passed, 344 s
    PASS  electrical   13 of 13 items passed, 345 s
    PASS  slack        42 of 42 items passed, 346 s
    PASS  corners      11 of 11 items passed, 346 s
    PASS  exceptions   3 of 3 items passed, 838 s
    PASS  constrained  19 of 19 items passed, 839 s
    PASS  clocks       16 of 16 items passed, 839 s
    PASS  sdc          25 of 25 items passed, 839 s
    figures: period_ns=0.7092 setup_slack_ns=0.02013 hold_slack_ns=0.008269 timed_endpoints=43464 exceptions=13 excepted_endpoints=56 max_delays_ns=0.7

Its verdict is SIGNOFF PARTIAL, since the other checks were not run.

Not run or not checked
----------------------

* The flow ran on release 1.3's RTL, without the clock gates of release 2.0. The island list must be written again with ``make islands`` on release 2.0's RTL and committed, and ``spare_island_count`` set to what it reports.
* The query at 8 threads, the Makefile's default, was not run. At 2 and 4 threads the global placement and the islands came out the same, but a list written at one thread count may differ from a build at another.
* The cover allowance of 2.7 um is taken from this run's register moves. A later placement can move a register near a coarse grid corner (24.3 um) further, and the check would then fail with no change of the list that mends it.
* A change of release 1.1's size in a channel still needs the mouth islands, since one island holds 4 inverters and the change takes 11. It was built only at the FIFO's core side, at the channel reach of 40 um. No change was built at the capture or correlator registers.
* The channel islands share the channels with the memories' pin logic and hold buffers. Routing gave no violation here, but their effect on the congestion of the 2.0 RTL is not known.
* The specification's Placement and Spare cells sections still describe release 1.2's rule and 56 islands, and the ECO stages of releases 1.2 and 1.3 compare with the new list and fail until they leave the tree.
* No full sign-off run, power, DRC, equivalence or CI run was made on this layout.
