Release 3.2
===========

Release 3.2 mends the record bank rule of the trainer (design review R3-12) and rebuilds both grades in the base layers. This record gives the failing case before the mend, the mend and its checks, the builds and both grades' sign-off. Every build is ``make finish views`` at 8 threads.

The readable record after two aborted records
---------------------------------------------

The locked testbench's ``registers`` run now reads words of both bands of the first record, which was swapped, during each of two aborted records in a row and after the second abort. On release 3.1's RTL (commit 53a125f, with the locked bench and its two pending rows) ``signoff run ... --only bench,mutants`` failed that run in both grades, and the mutants check's run with no mutant on failed with it:

.. code-block:: text

    OPEN  bench        17 of 18 items passed, 183 s
            fail run/test=registers: BENCH FAIL 11325000 read 0x03c: response 10, expected 00, after: 9343000 [13177]
            first record: TRAIN_CYCLES 3948
    OPEN  mutants      0 of 1 items passed, 199 s
            error run: with no mutant on, run test=registers of guanabana_dpd_tb does not pass on the RTL as Yosys reads it

The 1.6 GHz grade failed at 9,983,000 ps with the same message. The bank changed at every start, aborted starts included, so the second aborted record captured into the readable bank: RECORD_DATA was refused while it was busy and then answered OKAY with its words.

The mend (commit 7cf3750): an arm from idle takes the bank that is not readable, and a continuous start at a swap or a rejection takes the bank other than the one that has just ended. The readable bank resets to 1, so the first record after core reset still goes to bank 0. The readable bank is then never the bank in use, so the refusal of a busy bank is gone and RECORD_DATA's SLVERR stays only for no record ended since core reset. An assertion in ``training_control`` holds that a busy trainer's bank is never the readable bank. INFO reads version 7. With the mend the sign-off bench check passed 18 of 18 in both grades, and its only failure was the pending row under which nothing failed any more, so the locked rows were removed.

``make enable-proof`` then stopped in the formal elaboration of the training and control tasks: ``readable_bank`` was used in the bank rule ahead of its declaration, which synthesis, Verilator and the simulator had taken. Commit 7065c4a moved the declaration. Synthesis gives both grades' netlists byte for byte as before that commit, so the layouts built before it stand, and ``make enable-proof`` passed 14 of 14 tasks.

Builds
------

The change reaches both grades, and both were rebuilt in the base layers with the committed flow; no ECO or metal-only change was made. The 1.41 GHz grade keeps release 1.3's outline and pins and the 1.6 GHz grade keeps release 3.1's, both frozen.

The first builds stopped in placement: the island query on the new global placements gave 72 islands in each grade, where the committed lists of release 3.1 held 78 and 77. ``make islands`` wrote the lists anew and each grade's island count follows them (commit bd0a6ee). Every register lies within reach of an island in both grades (own check ``floorplan.spare_cover``).

Synthesis of the 1.6 GHz grade gives 71,959 cells against 75,058 for release 3.1's RTL with the same script, settings and tools (both synthesized here). The cell types show where: 1,164 more full adders (FAx1, SLVT) and about 2,800 fewer XOR2, XNOR2 and majority cells. The trainer's change itself is a few gates. The 1.41 GHz grade gives 70,545 cells against 70,164.

.. list-table::
   :header-rows: 1

   * - grade
     - after global routing
     - final
   * - 1.41 GHz
     - setup +9.4 ps, hold +10.0 ps
     - 0 router violations, 0 wiring faults
   * - 1.6 GHz
     - setup +3.3 ps, hold +10.2 ps
     - 0 router violations, 0 wiring faults

The CI run below rebuilt both grades from an empty build folder in a fresh clone of commit 7065c4a, and its final DEFs are equal byte for byte to those of the working build, so the layouts signed off are those of the RTL at 7065c4a.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - run
     - 1.41 GHz
     - 1.6 GHz
   * - ``signoff run ... --record`` at commit 7065c4a
     - SIGNOFF PASS, 30 checks (antenna, rebuilt and levels not applicable, record being written)
     - SIGNOFF PASS, 30 checks; a first run at commit bd0a6ee, before the declaration moved, gave the same verdict and every figure the same
   * - ``signoff run ... --release``
     - SIGNOFF PASS, 31 checks, lock, frozen and record 18 of 18 included, nothing open
     - SIGNOFF PASS, 31 checks, lock, frozen against ``flow/pins_1600.def`` and record 18 of 18 included, nothing open
   * - own checks (``make checks``)
     - 48 of 48
     - 48 of 48
   * - equivalence of the final netlist (``make equivalence``)
     - equal
     - equal
   * - equivalence fault run (``make equivalence-fault``)
     - no verdict (eqcheck INCONCLUSIVE, exit 2, after about 11 minutes), as on release 3.1's netlist
     - a difference found, as it must (CI step ``equivalence_finds_fault_1600``)

.. code-block:: text

    PASS  frozen       4 of 4 items passed, 153 s
    PASS  slack        42 of 42 items passed, 241 s
    PASS  crossings    5 of 5 items passed, 363 s
    PASS  mutants      2 of 2 items passed, 1308 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS guanabana_dpd: 31 passed; not applicable: antenna, rebuilt, levels

Worst slacks and figures of the ``--record`` runs (setup and hold at SS, FF for hold):

.. list-table::
   :header-rows: 1

   * - figure
     - 1.41 GHz
     - 1.6 GHz
   * - setup at SS, worst path
     - +14.8 ps
     - +7.4 ps, ``u_engine.g_stage[2].u_multiplier.weight_re[9]`` to ``im_re_high[23]``
   * - hold at FF
     - +6.7 ps
     - +9.2 ps
   * - power at SS, workload
     - 90.55 mW
     - 102.96 mW
   * - static drop VDD / VSS
     - 1.33 / 1.84%
     - 1.48 / 2.05%
   * - mutants, all / control
     - 29 of 30 / 19 of 20 (one proved equivalent)
     - 29 of 30 / 18 of 20
   * - lines / branches
     - 99.0% / 97.7%
     - 99.0% / 97.7%

The mutants check passed in both grades. The ``--record`` runs list the survivors of releases 3.0 and 3.1: ``gradient_valid`` stuck at 0, the training count's condition stuck at 1 and a FIFO queue compare stuck at 1, which the 1.41 GHz run proved equivalent. The ``--release`` runs of both grades, which count the design's own bench alone, also list the engine gate's enable ``run | rst`` with the reset stuck at 1, as release 3.1's 1.6 GHz ``--release`` run did (``tb/README.rst``).

Other checks
------------

* ``make enable-proof``: 14 of 14 tasks. ``make enable-proof-faults``: 33 of 33. ``make enable-faults``: 26 of 26 at 1.41 GHz.
* ``make port-traces`` (1.41 GHz): 11 of 12 runs equal to release 2.0's at the ports. The registers run differs as the mend intends: release 2.0's RTL fails the locked registers run (SLVERR during the third record, then the aborted record's words), and the traces part at ``s_axil_awready`` in cfg cycle 7,990, once the two runs' RECORD_DATA answers differ.
* ``make spare-query``: the example fix of 19 cells plans on 19 spares in each grade, the furthest 11.4 um (1.41 GHz) and 11.1 um (1.6 GHz) from its cell, within the 25 um reach.
* CI: ``.ci/run`` in a fresh clone of commit 7065c4a with an empty HOME, beside the second 1.6 GHz ``--record`` run, passed 47 of 47 steps in 1,295 s, hand-off and its bad-input test included.
* Clean clone: ``make signoff`` in a fresh clone of commit de4ee2b beside the working checkout, with an empty build folder, rebuilt both grades and gave SIGNOFF PASS with 31 checks in each (sign-off runs of 1,448 s and 1,472 s), own checks 48 of 48 in each, in 3,922 s; both final DEFs are equal byte for byte to the working build's.
