Metal-only trial: METAL_REVISION 1
==================================

Release 1.2 is the base of every later metal-only change, and its plan says that such a change raises METAL_REVISION by moving a revision bit's net from one tie cell of its pair to the other. We ran that change once as a dry run, on release 1.2's final database, to see it build and sign off with the base layers unchanged. It is no release: ``make trial`` builds it, ``make trial-checks`` and ``make trial-signoff`` check it, and ``make signoff`` leaves it out, so that the three releases' runs keep the machine's memory.

.. note::

   The patches, stages, configurations and make rules named in this record left the main tree with release 2.0. They stand at commit 6c26a8f (release 1.3), whose own ``make signoff`` rebuilds and signs off releases 1.0 to 1.3, and ``make release-1x`` runs it in a clone of that commit under ``build/release_1x/``.

What the trial does
-------------------

* ``eco/revision_trial.patch`` raises the METAL_REVISION constant of the register port and the testbench's expected value to 1. ``make trial-source`` applies it to a copy of release 1.2's sources under ``build/trial/src``.
* ``flow/eco_revision.tcl`` reads ``build/guanabana_dpd_spares/6_final.odb``, which is filled, and moves the A2 input of each revision gate whose bit differs from the tie net it has to the other tie net of its pair. It clears dont_touch on the pair's tie cells while the input moves and sets it again, destroys the wires of the moved nets alone, and routes them incrementally. It stops when no bit moves or when the cell count changes.
* The finish step then checks and writes the final database (it placed no filler, since the rows were full), and the GDS is merged as for the releases.
* ``signoff/guanabana_dpd_trial.toml`` includes the same locked limits and holds ports, pins, pin order, outline, placement, base layers and clock trees against release 1.2's final DEF, with goals of no cell added, none moved and two nets rerouted.

Run
---

On 2026-12-23, in the clean clone of 84cd21d (beside the working checkout, with the locked limits in its parent folder and release 1.2 built by its ``make signoff``), with the trial's files copied in before they were committed. ``make trial`` took 78 s:

.. code-block:: text

    revision: bit 0 from u_registers.g_metal_revision\[0\].u_bit.low to u_registers.g_metal_revision\[0\].u_bit.high
    revision: 2 nets rerouted
    detailed route: 0 violations
    detailed route: 0 wiring faults
    final: 0 router violations
    final: 0 wiring faults
    worst slack max 9.46
    worst slack min 11.44
    hold_cells 3807, 300.9 um2 (2.64% of cell area)

The flow's slack figures are those of release 1.2's finish step. In the DEF the bit's gate input now reaches the TIEHI over 0.16 um of M2 with two V1 vias, and the TIELO's wire (M2, M3, V1 and V2) is gone, so the change needs new V1, M2, V2 and M3 masks.

From an empty ``build/`` of the working checkout at 20cadec, ``make trial trial-checks`` rebuilt releases 1.0 to 1.2 (without their views) and the trial in 453 s, with the same stage lines and a final DEF equal byte for byte to the clone's. The own and floorplan checks below passed there too.

Checks
------

``make trial-checks`` passed the own checks 21 of 21 on the trial's layout and the floorplan check 24 of 24, with the revision of the plan raised to 1:

.. code-block:: text

    PASS floorplan.metal_revision: METAL_REVISION 1: each of the 8 bits from its tie cell through one gate to its read data register, the other tie cell open beside it

The same check on release 1.2's DEF against the raised plan fails, as it must:

.. code-block:: text

    FAIL floorplan.metal_revision: bit 0's TIELO is loaded; bit 0's TIEHI does not reach u_registers.s_axil_rdata[16]/D through one gate alone (2 faults)

``signoff run signoff/guanabana_dpd_trial.toml -j 8`` (output folder ``trial_full``) passed every check but the record, which had no row yet:

.. code-block:: text

    PASS  frozen       7 of 7 items passed, 234 s
    PASS  equiv        6 of 6 items passed, 415 s
    PASS  bench        18 of 18 items passed, 707 s
    PASS  goals        7 of 7 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for guanabana_dpd_trial: run once with --record, and commit it
    SIGNOFF FAIL guanabana_dpd_trial (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Its figures were ``cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=2``, and the frozen check held the base layers: every cell, filler and tap kept its master and place. The bench ran on the trial's RTL and read METAL_REVISION 1 in INFO, also in the first cfg cycle after a cfg reset, and the equiv check proved the trial's final netlist equal to the synthesized netlist of its RTL. Setup (+12.8 ps), hold (+9.9 ps at FF) and power (137.57 mW) are release 1.2's, and the wire length is 398,862 um against release 1.2's 398,863 um.

``signoff run signoff/guanabana_dpd_trial.toml -j 8 --record`` (output folder ``trial_record``), in the same clone, then wrote the record, which was committed as b629bf4:

.. code-block:: text

    PASS  frozen       7 of 7 items passed, 260 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS guanabana_dpd_trial: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

With the record committed, ``make trial-signoff`` in the clone brought to b629bf4 rebuilt nothing and gave, in 1,132 s:

.. code-block:: text

    PASS  frozen       7 of 7 items passed, 282 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS guanabana_dpd_trial: 30 passed; not applicable: antenna, rebuilt, levels, faults

The DRC deck checks 52 of the 260 windows a draw, and the sign-off runs' draw missed the window of bit 0's gate. ``signoff run signoff/guanabana_dpd_trial.toml --only drc --seed 3`` (output folder ``trial_drc_seed3``, 615 s), whose windows include it as ``scripts/drc_windows.py`` showed with a point at the gate, passed 3 of 3 items with no marker outside the rules that stock blocks break too. Every other wire is release 1.2's, whose 23 draws are in ``runs/drc_draws.rst``.

Not run or not checked
----------------------

* The trial uses no spare cell. A change that takes spare gates or a spare flip-flop from the islands, and the clock leaf, scan and hold steps of the specification's Using a spare flip-flop section, has still not been built.
* No hand-off views were written for the trial, and the project's own equivalence step was not run on it; the sign-off command's equiv check was.

Retired
-------

Release 1.3 superseded the trial. Its stage folds the trial's revision move in (``flow/eco_holdoff.tcl``), and the trial's make targets, patch, configuration and stage were removed with it. This record and the trial's rows of ``runs/signoff.csv`` stay as they were.

