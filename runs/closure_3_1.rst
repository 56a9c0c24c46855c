Closure of release 3.1
======================

Release 3.1 builds the 1.6 GHz grade in its own outline (206.496 x 129.06 um) and rebuilds the 1.41 GHz grade in release 2.0's outline, both from the RTL frozen at commit 0d47cac. The trial of release 3.0's RTL in the new outline and the two tree-stage runs on its placement are in ``runs/trial_3_1.rst``. This record covers the builds through detailed routing that decided something, in order, and the final layouts. Every build is ``make finish views`` at 8 threads unless a row says otherwise.

Builds of the 1.6 GHz grade
---------------------------

.. list-table::
   :header-rows: 1

   * - build
     - change
     - result
     - decided
   * - 1
     - Correlator: the 64-bit read word registered, the whole scaling after it (commit 5b5ba8f)
     - -15.7 ps at placement from ``u_correlator.shift[4]`` into ``u_control.engine_in_re``; +2.0 ps after the trees with 35.7% SLVT; not routed
     - The shift amount fans out into every bit of the scaling, so the shift goes ahead of the register.
   * - 2
     - The selected word shifted and registered, clipping and rounding after it, common to both grades (commit 3b65171)
     - routed: setup +6.6 ps, hold +6.9 ps, 62.0%, 30.3% SLVT, 0 router violations
     - The RTL closes the grade in its outline. The same register grew the 1.41 GHz synthesis by 80 um2 (0.44 points), so it became the 1.6 GHz grade's alone (commit f1a02b8).
   * - 3
     - The read register selected by the grade define; first full pass, RTL freeze
     - routed: setup +2.2 ps, hold +8.4 ps, 62.0%, 30.0% SLVT; own checks 48 of 48; sign-off ``--record`` failed ``crossings``
     - Chain 0 had ``u_fifo.u_sync_core_status.first_stage[1]`` at the end of its cap_clk run, ahead of a lockup latch. The stitch now keeps synchronizer first stages off the end of every clock's run (commit 889d0b9).
   * - 4
     - The new stitch
     - routed: setup +4.6 ps, hold +11.0 ps, 62.8%, but 38.1% SLVT against the 32% limit
     - The stitch moved every later step, and setup repair after the trees took SLVT from 29.8% to 38.7%. The repair's power recovery, tried after the trees and after global routing on this placement at 4 threads, changed no cell's threshold. A recovery by slack after detailed routing took 7,139 cells back to LVT in 189 s on this database, to 30.0%, with setup at +4.55 ps.
   * - 5
     - Threshold recovery after detailed routing, in ``flow/route.tcl`` (commit d88b2cc)
     - routed: setup +4.55 ps, hold +10.96 ps, 62.8%, 30.0% SLVT, 7,136 cells to LVT; own checks 48 of 48
     - Final layout.

The 1.41 GHz grade was built once at the freeze. The stitch change and the threshold recovery left it byte for byte the same: its final DEF has the same hash after both, and the recovery swapped no cell at 18.2% SLVT.

After global routing of build 3 the path list (``runs/build_3_1/groups_1600_5_1_grt.txt``) leaves the filter's first sum stage at -5.4 ps, the trainer's engine input at -4.5 ps and the filter's first multiplier stage at -3.4 ps. The correlator's read (+4.9 ps) and the engine (+3.9 ps) meet. Repair on the extracted wires closed the rest in every routed build. The Booth recoding that the plan proposed for the filter's first multiplier stage was tried in synthesis and not taken (``runs/booth_3_1.rst``).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - run
     - 1.41 GHz
     - 1.6 GHz
   * - ``signoff run ... --record``
     - SIGNOFF PASS, 30 checks (antenna, rebuilt and levels not applicable, record being written)
     - SIGNOFF PASS, 30 checks
   * - ``signoff run ... --release``
     - SIGNOFF PASS, 31 checks, lock, frozen and record 18 of 18 included, nothing open
     - SIGNOFF PASS, 31 checks, lock, frozen and record 18 of 18 included, nothing open
   * - own checks (``make checks``)
     - 48 of 48
     - 48 of 48
   * - equivalence of the final netlist (``make equivalence``)
     - equal
     - equal
   * - equivalence fault run (``make equivalence-fault``)
     - no verdict in 1,500 s on the first XOR2 cell of the netlist, with and without the resets named in the job
     - a difference found, as it must

.. code-block:: text

    PASS  slack        42 of 42 items passed, 441 s
    PASS  crossings    5 of 5 items passed, 486 s
    PASS  frozen       4 of 4 items passed, 271 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS guanabana_dpd_1600: 31 passed; not applicable: antenna, rebuilt, levels

The mutants check passed in both grades. The ``--record`` runs list release 3.0's three survivors: ``gradient_valid`` stuck at 0, the training count's condition stuck at 1 and a FIFO queue compare stuck at 1. The ``--release`` run of the 1.6 GHz grade, which counts the design's own bench alone, also lists the engine gate's enable ``run | rst`` with the reset stuck at 1. That gate then stays open while the trainer is idle, which the gate monitor of the second bench catches and the locked bench does not see.
