Release 3.1 RTL: correlator read register and speed grade define
===============================================================

Release 3.1 changes the RTL in two places. The correlator registers the accumulator word of a gradient read before it is scaled, so that the 1.6 GHz grade's setup is fixed where it failed. A define gives each grade its own METAL_REVISION, and INFO's version rises from 5 to 6. Both changes are common to the two grades, and every cycle count stays as it was.

Correlator read register
------------------------

Every 1.6 GHz build of release 3.0 failed at the same path. It runs from the read of an accumulator register file (``u_correlator.u_accumulator_lo`` or ``_hi``, fakeregfile_64x64) through the band select and ``scale()`` to ``u_correlator.gradient_re`` and ``gradient_im``. The register file's clock pin sits behind its own gate and reaches the macro up to 50 ps after the capturing register, and the best routed layout still ended there:

.. code-block:: text

    setup/func/SS  -4.0 ps on 15 of 21,656 endpoints (u_accumulator_hi read to u_correlator.gradient_im[9])

The fix takes ``scale()`` out of the read stage. On the edge that loaded the scaled pair, the correlator now loads the selected 64-bit word (``gradient_word``, after the band mux) into ``gradient_data``. ``gradient_re`` and ``gradient_im`` are ``scale()`` of that register without a register of their own, and the trainer's engine input register takes them on the next edge as before.

.. list-table::
   :header-rows: 1

   * - edge after the request
     - release 3.0
     - release 3.1
   * - 1
     - register file read, ``gradient_pending``
     - the same
   * - 2
     - ``gradient_re``, ``gradient_im`` <= scale(word), ``gradient_valid``
     - ``gradient_data`` <= word, ``gradient_valid``
   * - 3
     - engine input <= ``gradient_re``, ``gradient_im``
     - engine input <= scale(``gradient_data``)

GRADIENT_LATENCY stays 2 and the training count is unchanged. The word register loads on every gated edge, as the scaled pair did, so the gate check ``clock_gate_covers_load`` holds as written. The scaling now reads ``shift`` one edge later. ``shift`` follows the record's GRAD_SHIFT, which changes only at a capture start and never in the update phase, so every gradient that the engine takes is scaled as before. The port traces below confirm it.

Speed grade define
------------------

``rtl/guanabana_pkg.sv`` reads the define ``SPEED_GRADE`` (1410 or 1600) into the constant SPEED_GRADE, which selects ``METAL_REVISION_1410`` or ``METAL_REVISION_1600`` (both 0). A build without the define stops at the package. We saw sign-off's design check, synthesis and the simulator each stop with an error at ``rtl/guanabana_pkg.sv`` line 7 (``tools/README.rst`` has their lines), and sign-off gave:

.. code-block:: text

    error ports: the RTL does not elaborate: %Error: rtl/guanabana_pkg.sv:7:32: Define or directive not defined: '`SPEED_GRADE'

Another value compiles, and the assertion ``known_speed_grade`` of the register port then stops every simulation (``-DSPEED_GRADE=1500`` failed ``filter`` at 500 ps in the simulator). The Makefile refuses any ``SPEED_GRADE`` outside ``GRADES``.

The Makefile derives ``RTL_DEFINES`` from ``SPEED_GRADE`` in one place (``grade_defines``), and each reader takes it from there:

.. list-table::
   :header-rows: 1

   * - reader
     - form
   * - synthesis, equivalence reference, every simulation, proof of the gate checks
     - ``RTL_DEFINES``, through ``tools/``
   * - sign-off
     - ``"defines": ["SPEED_GRADE=1410"]`` in ``design.json`` and ``SPEED_GRADE=1600`` in ``designs/guanabana_dpd_1600.json``, written by ``scripts/grade_design.py``

Sign-off passes the description's ``defines`` to each of its builds of the RTL. The logs of the runs below show ``-DSPEED_GRADE=1600`` on the design build, the bench, the clock gate top, the three coverage builds and the mutants' read of the RTL, so the bench needs no ``defines`` of its own. ``make grade-designs-selftest`` shows the description check failing on another grade's define:

.. code-block:: text

    FAIL grade_design.defines: ["SPEED_GRADE=1600"] where the grade gives ["SPEED_GRADE=1410"]
    selftest grade_design_define_1410: rejected as it must be

It fails in the same way on the 1.6 GHz description with the 1.41 GHz define, on ``design.json`` checked as the 1.6 GHz grade (clocks and defines) and on a missing file.

Runs
----

All runs are on the RTL of commit 251cd22, at 3 to 4 threads a run.

.. list-table::
   :header-rows: 1

   * - command
     - 1.41 GHz
     - 1.6 GHz
   * - ``make port-traces SPEED_GRADE=...``
     - 12 of 12, play_out equal, train_cycles 3,981
     - 12 of 12, play_out equal, train_cycles 3,981
   * - ``make enable-faults SPEED_GRADE=...``
     - 26 of 26 in 27 s
     - 26 of 26 in 27 s
   * - ``make equivalence-synth SPEED_GRADE=...``
     - equal (exit 0)
     - equal (exit 0)
   * - ``signoff run ... --only lock,design,bench,coverage,mutants --out build/so_function_...``
     - 5 of 5 groups pass in 739 s
     - 5 of 5 groups pass in 736 s
   * - bench in sign-off
     - 18 of 18, latency 10, train cycles 3,981
     - 18 of 18, latency 10, train cycles 3,981
   * - coverage, both tops (own bench alone)
     - lines 988 of 998 (99.0%), branches 462 of 473 (97.7%, own 96.2%)
     - the same
   * - mutants, both tops (own bench alone)
     - 29 of 30, control 19 of 20 with 1 proved equivalent (own 18 of 20)
     - the same
   * - ``make check-reset_rtl SPEED_GRADE=...``
     - 0 unknown in 688 samples
     - 0 unknown in 688 samples

The port traces compare release 2.0's RTL with release 3.1's in every bench run, at the grade's period and define. Every port is equal in every sample but the INFO answers, ``0x0000040c`` against ``0x0000060c`` (4 of 4 reads in ``registers``, 6 of 6 in ``bands``). Release 2.0 fails only the five INFO version checks of the bench (``version 4, expected 6``), which the target accepts from it alone. ``make port-traces-selftest`` passes with release 3.1's traces of the bands stretch and rejects each bad input as before.

Every patch of ``tests/faults`` applies unchanged. The correlator's patch narrows the gate enable, which this change leaves alone, and the copy fails at ``u_correlator.clock_gate_covers_load`` in ``train_open`` at both grades. The unchanged copy passes all twelve runs, which is the bench in the simulator at each grade's define.

``make equivalence-synth`` proves each grade's ``synth.v`` against the RTL with its own define, in about 20 s for the proof. The same job on a copy of the 1.41 GHz ``synth.v`` with one XOR2 made XNOR2 ended with a difference (exit 1). ``make enable-proof`` at the 1.41 GHz define proves the ten units as before.

The mutants are the default draw, and their two survivors are release 3.0's. ``u_correlator.gradient_valid`` stuck at 0 closes the correlator's gate one edge earlier, after the engine input has taken the last gradient, and ``train_count`` counting in idle and capture is reloaded at every transform start. Neither reaches a port, as the testbench notes explain, so no test was added.

Synthesis
---------

``make synth SPEED_GRADE=...`` at 3 threads, on release 3.0's RTL (commit 30cc8df) and on release 3.1's:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.41 GHz, 3.0
     - 1.41 GHz, 3.1
     - 1.6 GHz, 3.0
     - 1.6 GHz, 3.1
   * - cells
     - 70,317
     - 70,502
     - 75,385
     - 72,168
   * - registers
     - 10,438
     - 10,470
     - 10,438
     - 10,470
   * - area (um2)
     - 14,757.1
     - 14,808.9
     - 15,256.1
     - 14,955.3
   * - miss estimated by synthesis
     - 17 ps
     - 19 ps
     - 38 ps
     - 40 ps

The correlator gains 64 flip-flops and loses 32, so 32 more registers in both grades. At 1.41 GHz the area rises by 51.8 um2. At 1.6 GHz it falls by 300.8 um2 and 3,217 cells, which points at the sizing of the old read stage, whose scaling followed the register file's clock-to-output. We did not split the area by unit, so this is not shown. The estimated miss of both grades lies on the filter's east outputs, not in the correlator.

Not run
-------

* No layout. Utilization, power and setup after routing at either grade are the layout's figures.
* The sign-off ``rtl``, ``equiv``, ``gatesim`` and ``structure`` checks need a final netlist and were not run. The define reaches them through the same description.
* Equivalence ran on the synthesized netlists only, not on a final netlist with scan chains.
* The port traces ran at seed 1 on the RTL, in the simulator alone.
* The model was not touched. ``tests/test_model.py`` still passes (37 tests).
