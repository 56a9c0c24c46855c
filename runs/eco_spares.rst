Release 1.2: spare cells and metal revision
===========================================

Release 1.2 adds 56 islands of spare cells and the METAL_REVISION field (INFO[23:16]) to release 1.1 as a second ECO, on release 1.1's routed database (``build/guanabana_dpd_eco/5_route.odb``). The RTL, testbench and document changes are ``eco/metal_revision.patch``, applied after ``eco/output_mute.patch`` to a copy under ``build/spares/src``. ``flow/eco_spares.tcl`` edits the database into ``build/guanabana_dpd_spares/``, and the finish step then fills it and writes the GDS and views as for the earlier releases. The plan is in the sections that the patch adds to the specification (Spare cells, Placement, Using a spare flip-flop, Metal revision), and its review is in the design review table (S-1 to S-10).

.. note::

   The patches, stages, configurations and make rules named in this record left the main tree with release 2.0. They stand at commit 6c26a8f (release 1.3), whose own ``make signoff`` rebuilds and signs off releases 1.0 to 1.3, and ``make release-1x`` runs it in a clone of that commit under ``build/release_1x/``.

What the stage does
-------------------

* The islands come from ``flow/spare_islands.tcl`` and the settings in ``flow/spares.tcl``: a coarse grid over the core, a fine grid over the registers of the control units, and points moved north out of the macro row. Macros, their pin edges, channels and blockages are found by query. The stage compares the islands with the committed list ``flow/spare_islands.txt`` and stops on any difference.
* Each island gets its 25 spare cells and 4 TIELO cells at its point. Every spare input is tied, in blocks of at most 14 loads per TIELO, and every output stays open. The cells are legalized with every start cell locked and then marked dont_touch.
* Each revision bit gets a TIEHI and a TIELO next to its read data register (``u_registers.s_axil_rdata[16 + i]``) and an AO21 ahead of the register's D pin with the INFO read term of release 1.1 (net ``eco_info_read_out``). An OR2 with the same term ahead of ``s_axil_rdata[8]`` makes the version read 3.
* Repair runs on the INFO read nets alone, with every start cell, spare and untouched net held. It added nothing.
* Global routing is incremental, the wires of every touched net are destroyed, and detailed routing wires the new and touched nets.

Run
---

``make spares`` on release 1.1's database, in the clean clone of commit 15485e4 that ``make signoff`` below ran in (flow log ``build/guanabana_dpd_spares/logs/5_spares.log``):

.. code-block:: text

    spares: 56 islands, 14 sites refused
    spares: 1624 island cells, 56 islands of 29
    spares: 16 revision tie cells, 9 gates at INFO's read data
    [WARNING DPL-9537] On the routed layout 11 cell(s) moved over 12 rows, spare_39_xor2x1_0 by 3.9 um, ...
    eco: 1649 cells added
    eco: 1649 cells after repair
    eco: 259 nets rerouted
    detailed route: 0 violations
    detailed route: 0 wiring faults

The stage and the finish step take about 2 minutes on 8 threads. Legalization moved no spare further than 3.9 um from its island's point. In the same clone ``make spares-equivalence`` proved the final netlist equal to the synthesized netlist of the twice-patched RTL in 39 s (its verdict line is in ``tools/README.rst``).

Spares
------

.. list-table::
   :header-rows: 1

   * - cell
     - count
   * - INVx1 / INVx2 (RVT)
     - 168 / 56
   * - BUFx2 / BUFx4 (RVT)
     - 56 / 56
   * - NAND2x1, NOR2x1, AND2x2 (RVT)
     - 112 each
   * - OR2x2, NAND3x1, NOR3x1, OR3x1 (RVT)
     - 56 each
   * - AND3x1 (RVT)
     - 112
   * - AOI21x1, OAI21x1, AOI22x1, OAI22x1, XOR2x1 (RVT)
     - 56 each
   * - SDFHx1 (LVT)
     - 56
   * - TIEHIx1 spare (LVT)
     - 56
   * - TIELOx1 tying the inputs (LVT)
     - 224
   * - METAL_REVISION TIEHIx1 and TIELOx1
     - 8 and 8
   * - INFO read gates (AO21x1, OR2x2)
     - 8 and 1

The 1,624 island cells take 159 um2 (1.4% of the standard-cell area before the change). From ``make spares-checks`` on the final layout:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - utilization, cells and taps over the core less macros
     - 62.1%
     - 63.0%
   * - SLVT share of cells
     - 17.1%
     - 16.7%
   * - hold cells, share of cell area
     - 2.68%
     - 2.64%
   * - scan chains
     - 1,305 / 1,303 / 1,304 ...
     - unchanged, 56 spare flip-flops on none

The spares' leakage at SS, from the timer with their inputs tied low, is 3.05 uW (1.38 uW of it in the 56 flip-flops).

The floorplan check (``make spares-floorplan``) holds the layout to the plan:

.. code-block:: text

    PASS floorplan.spare_islands: 56 islands of 1624 cells, 4 tie cells each
    PASS floorplan.spare_inputs_tied: 1400 spare cells, every input on a tie cell of its island with at most 14 loads
    PASS floorplan.spare_outputs_open: no output of 1400 spare cells is connected
    PASS floorplan.spare_keepouts: no spare in a macro halo or placement blockage, each at most 3.9 um from its island's point (allowed 12.5)
    PASS floorplan.spare_reach_release_1_1: 34 cells from 40 spares, at most 11.7 um and 6.0 um on average from their cells (reach 25 um)
    PASS floorplan.spare_reach_trainer: 34 cells from 40 spares, at most 22.1 um and 7.3 um on average from their cells (reach 25 um)
    PASS floorplan.spare_reach_fifo_core: 34 cells from 40 spares, at most 31.4 um and 23.6 um on average from their cells (reach 40 um)
    PASS floorplan.metal_revision: METAL_REVISION 0: each of the 8 bits from its tie cell through one gate to its read data register, the other tie cell open beside it
    PASS floorplan.scan_chains: 8 chains of 1305 1303 1304 1303 1303 1304 1303 1304 flops, 56 spare scan flip-flops on none

In CI the same check fails on a copy of the final DEF with one spare of the wrong type, one spare input cut from its tie, one spare output joined to a tie net, one revision TIEHI removed and one revision TIELO cut off.

The first versions of the plan placed 49 islands with no spare near the FIFO's core side, which stands in the channel between two ADC record macros. The reach check then found every spare of a rebuilt change more than 25 um away (finding S-1). The fine grid's points among the macros now move to the channel mouths, and the channel reach is 40 um.

Slack on the touched paths
--------------------------

``make spares-slack`` (in the same clone) extracts release 1.1's final database and release 1.2's with the flow's own rules and gives the worst slack of each group of paths into INFO's read data (ps):

.. list-table::
   :header-rows: 1

   * - paths to
     - setup SS, before / after
     - hold SS, before / after
     - hold TT, before / after
     - hold FF, before / after
   * - rdata[8] (version)
     - 242.6 / 204.2
     - 242.8 / 229.1
     - 161.1 / 156.9
     - 107.0 / 110.6
   * - rdata[23:16] (revision)
     - 268.7 / 233.4
     - 118.2 / 143.9
     - 77.6 / 94.5
     - 51.9 / 63.9
   * - the other rdata bits
     - 215.5 / 215.5
     - 109.6 / 109.6
     - 72.0 / 72.0
     - 47.6 / 47.6

In shift mode hold on the revision bits rose from 27.7 to 40.7 ps at FF, with the new gate ahead of the D pins. No touched path comes near the block's worst paths.

Sign-off
--------

``signoff run signoff/guanabana_dpd_spares.toml --record -j 8`` in the clean clone (output folder ``spares_record``) gave SIGNOFF PASS and wrote release 1.2's rows of ``runs/signoff.csv``. Its frozen check compares the final layout with release 1.1's ``build/guanabana_dpd_eco/5_route.def``:

.. code-block:: text

    PASS  frozen       7 of 7 items passed, 193 s
            note: clock_tree: frozen.except allows 56 changes
    PASS  slack        42 of 42 items passed, 214 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS guanabana_dpd_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals were ``cells_added 1593 (at most 1660)``, ``cells_moved 0 (at most 0)`` and ``nets_rerouted 330 (at most 360)``; no start cell was removed or resized either. The sign-off command counts 1,593 added cells where the stage counts 1,649. The difference is the islands' 56 spare TIEHI cells, which have no connected pin. On 2026-12-23, in the clean clone of 65e13d8, the frozen check alone on two scratch copies of the configuration, kept outside the repository, showed it. Without ``frozen.except`` it failed on the 56 flip-flops and still gave ``cells_added=1593``, so the flip-flops are counted. With the final DEF less the 56 TIEHI cells it also gave ``cells_added=1593``, so those cells were never counted. The 56 changes that ``frozen.except`` allows are those flip-flops (``spare_*_sdfhx1_*``), new registers that the clock tree entry counts though their clock pins are tied low and join no tree. The router rerouted 71 nets more than the 259 that the stage touched.

``signoff run signoff/guanabana_dpd_spares.toml --release -j 8`` in the same clone at a5bf181, after the record was committed (output folder ``spares_release``), then gave:

.. code-block:: text

    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS guanabana_dpd_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults

No pending row exists for release 1.2, so nothing is open.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup, func SS
     - +12.8 ps
     - +12.8 ps
   * - hold SS / TT / FF, func and shift
     - +32.4 / +18.7 / +9.9 ps
     - +32.4 / +18.7 / +9.9 ps
   * - static drop VDD / VSS
     - 1.66 / 2.06%
     - 1.66 / 2.06%
   * - power at SS, workload
     - 137.567 mW
     - 137.574 mW
   * - of it leakage
     - 3.3678 mW
     - 3.3707 mW (+2.9 uW, the spares and revision cells)
   * - cell area
     - 11,241 um2
     - 11,402 um2
   * - placed cells
     - 77,342
     - 78,991
   * - wire length
     - 397,368 um
     - 398,863 um
   * - synthesized cells
     - 70,393
     - 70,165 (the twice-patched RTL, for the equivalence check)
   * - lines / branches, own bench
     - 99.1 / 97.5%
     - 99.1 / 97.5%
   * - mutants all / control, own bench
     - 96.7 / 85.0%
     - 96.7 / 85.0%

The block's worst paths are those of release 1.0, so setup, hold and drop did not move. Power is from the sign-off command's workload run at SS, and includes the spares' leakage; the timer's own figure for the spares alone, with their inputs tied low, is 3.05 uW.

``make signoff`` from a clean clone
------------------------------------

The clone stood beside the working checkout, so that the locked limits lay in its parent folder as for the working checkout, and its ``build/`` was an empty folder.

#. Commit 15485e4, ``make signoff``: synthesis, the flow of release 1.0, both ECO stages, fill, GDS and views, then the three sign-off runs side by side at 4 threads each, in 2,505 s. Releases 1.0 and 1.1 gave SIGNOFF PASS, with the lock check passing (2 of 2 and 1 of 1 items). Release 1.2 gave ``SIGNOFF FAIL guanabana_dpd_spares (not signed off): 29 passed; failed: record``, with ``runs/signoff.csv has no row for guanabana_dpd_spares: run once with --record, and commit it``. The own checks passed 21 of 21 on each layout and the floorplan check 24 of 24 on release 1.2's.
#. The ``--record`` run above, in the same clone, wrote the record, which was committed as a5bf181 together with the tools table's release 1.2 rows.
#. a5bf181, ``make signoff``, with a ``--release`` run started beside it: the four runs took the machine's 47 GB, and the kernel stopped release 1.1's sign-off run (``Out of memory: Killed process ... (python3)``). Release 1.0 and release 1.2 gave SIGNOFF PASS (29 and 30 checks) and the own checks passed, but the run failed as a whole. The ``--release`` run was stopped too and run again alone afterwards.
#. a5bf181, ``make signoff`` alone: it rebuilt nothing and gave these verdict lines in 1,899 s:

.. code-block:: text

    SIGNOFF PASS guanabana_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS guanabana_dpd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS guanabana_dpd_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
    21 passed, 0 failed
    21 passed, 0 failed
    21 passed, 0 failed
    24 passed, 0 failed

The lock check passed on each configuration, and each record check passed 18 of 18 items. The own checks on release 1.2's layout give utilization 63.0%, SLVT share 16.7%, hold cells 2.64%, skew 21.1 / 19.3 / 10.0 ps on core_clk, cfg_clk and cap_clk, insertion 289.8 / 292.9 ps and TT hold +19.5 ps in both modes; the README's targets table takes release 1.2's figures from this run.

On 2026-12-23 the work above was repeated on a new machine of the same kind (Debian 13), with the sign-off command at version 1.6d. A fresh clone of 65e13d8 stood again beside the working checkout, with the locked limits in its parent folder and an empty ``build/``, and ``make signoff`` rebuilt the three releases and gave the same verdict lines as above in 2,447 s. The lock check passed on each configuration, each record check passed 18 of 18 items, so every recorded figure came out the same, and the own checks passed 21 of 21 on each layout and the floorplan check 24 of 24. ``.ci/run`` in another fresh clone of 65e13d8, with an empty HOME, passed 30 of 30 steps in 733 s.

Hand-off
--------

``make handoff`` in the clean clone built release 1.2's views into ``build/guanabana_dpd_spares/handoff/`` and read them back, 15 of 15 checks passed, with a manifest of 13 files naming commit 15485e4. The read-back counts 1,571 drivers without parasitics against release 1.1's 163: the 1,408 more are the open outputs of the 1,400 spare cells and of the 8 unused revision tie cells, which load nothing. ``make handoff-1.1`` and ``make handoff-1.0`` then built and read back the earlier releases' views, also passing.

Not run or not checked
----------------------

* No change has been built from the spares yet. The reach figures come from the floorplan check, which rebuilds release 1.1's change, one in the trainer's control and one on the FIFO's core side from the nearest free spares by distance; no such change was placed, routed or timed.
* The FIFO's data queue, the capture and the correlator registers stand in the macro row's channels, up to about 60 um from the nearest island, and the cap_clk registers are outside the 25 um reach. A fix there needs the channel mouths' islands and longer wires.
* The 56 spare flip-flops are unclocked, so the timer does not time them. A used one takes a clock tree leaf as the specification's Using a spare flip-flop section says, and its hold at FF must then be checked by the change's own sign-off.
* The mutant draw does not aim at the new logic. None of its mutants fell in the revision wrappers or the INFO read gates, nor did any of seeds 2 and 3, run later on the same RTL (``runs/mutants.rst``).
* The DRC deck ran on one draw of 52 of the 260 windows in the sign-off runs above. Later draws, 23 in all, checked 224 windows, every one above the macro row but one (``runs/drc_draws.rst``).
* ``.ci/run`` ran once locally, in a fresh clone of a5bf181 with the two-lane ``scripts/ci.sh`` of the next commit, an empty ``build/`` and an empty HOME: 30 of 30 steps passed in 821 s, among them ``spares`` (134 s), ``spares_equivalence`` (26 s), ``spares_signoff_function`` (33 s), ``spares_floorplan`` and ``spares_check_rejects_bad_islands``. CI's own machine took 2,170 s for release 1.1's steps alone, one after another, so its time with release 1.2 is not known until the landing's run.
