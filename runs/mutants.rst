Mutant draws
============

We ran the mutants check of the sign-off command in three draws on 2026-12-22, on the RTL frozen at commit 3882817, with ``--only mutants -j 4``. The configuration held the clock gate top ``guanabana_dpd_gate_tb`` as an extra bench next to the design's own bench, and the testbench included the RECORD_DATA check of ``idle_band`` and the cleared fields of ``registers``. Each draw has 30 mutants over all modules (bar 85%) and 20 in control logic (bar 70%). A figure "by the own bench" is the one that binds at a release, where extra benches do not count.

.. list-table::
   :header-rows: 1

   * - draw
     - all
     - control
     - all, own bench
     - control, own bench
     - check time
   * - default
     - 29 of 30
     - 18 of 20
     - 96.7%
     - 85.0%
     - 319 s
   * - seed 2
     - 28 of 30
     - 20 of 20
     - 90.0%
     - 100.0%
     - 253 s
   * - seed 3
     - 29 of 30
     - 16 of 20
     - 96.7%
     - 75.0%
     - 369 s
   * - seed 2, FIFO steps
     - 29 of 30
     - 20 of 20
     - 93.3%
     - 100.0%
     - 403 s
   * - seed 3, scan run
     - 30 of 30
     - 16 of 20
     - 100.0%
     - 75.0%
     - 489 s

Earlier the same day, with the clock gate checks alone and before the two bench additions, seed 2 gave 26 of 30 and seed 3 gave 13 of 20 in control, which failed the 70% bar. Why each mutant below survives is given in ``tb/README.rst``.

Default draw
------------

Run with no ``--seed``, output folder ``mutants_default``. The transform engine's clock-gate enable stuck open (mutant 92, the reset term of ``run | rst`` stuck at 1) is now caught by the clock gate top, first in its ``filter`` run.

::

    PASS  mutants      2 of 2 items passed, 319 s
            note: all: 96.7% by the design's own bench alone, which is what binds at a release
            note: survivor 7 (all): rtl/bin_correlator.sv:248: u_correlator.gradient_valid stuck at 0
            note: control: 85.0% by the design's own bench alone, which is what binds at a release

Survivors:

* all: ``u_correlator.gradient_valid stuck at 0``
* control: ``'!idle && state != CAPTURE' stuck at 1 as the condition of 'train_count <= train_count + 16'd1;', in the logic of u_control.train_count``
* control: ``'2'(i) == queue_count - {1'b0, pop}' stuck at 1, in the logic of u_fifo.queue``

Seed 2
------

Run with ``--seed 2``, output folder ``mutants_seed2``. The reset value of BAND_EDGE with bit 4 stuck at 1 (mutant 3) is caught by ``registers``, the window read of the high band's bank 0, lower half, stuck at 0 (mutant 8) by ``idle_band``, and the engine gate's test enable inverted (mutant 14) by the clock gate top.

::

    PASS  mutants      2 of 2 items passed, 253 s
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
            note: control: 100.0% by the design's own bench alone, which is what binds at a release

Survivors, both in the draw over all modules:

* ``u_fifo.free_read_pointer[3] stuck at 0 in 'write_pointer ^ free_read_pointer', in the logic of u_fifo.full``
* ``bit 0 of a constant inverted in 'end else if (core_reset_seen) begin', in the logic of u_bridge.pending``

Seed 2 with the FIFO steps
--------------------------

The ``fifo`` run then replaced its 5 ps frequency errors with cap_clk steps of 4 words per record and a predicted first rejected record (Capture FIFO steps in the testbench notes). We ran seed 2 again on the same RTL with ``--only mutants -j 4 --seed 2``, output folder ``mut_seed2``. Bit 3 of the FIFO's free read pointer stuck at 0 in the full flag (mutant 4) is now caught by ``fifo``, which sees record 1 rejected where it predicts record 3. The mutant moved from survivor to caught in the design's own bench, so that figure rose from 90.0% to 93.3%.

::

    PASS  mutants      2 of 2 items passed, 403 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: survivor 6 (all): rtl/cfg_core_bridge.sv:69: bit 0 of a constant inverted in 'end else if (core_reset_seen) begin', in the logic of u_bridge.pending
            note: control: 100.0% by the design's own bench alone, which is what binds at a release

The items were ``all: 96.667 % (at least 85), 29 of 30 caught`` and ``control: 100 % (at least 70), 20 of 20 caught``. The one survivor is the bridge's ``pending`` set instead of cleared during a core reset, as before. The check took 150 s longer than the first seed 2 draw, because the ``fifo`` run grew from 44,531 to 71,793 core cycles.

Seed 3
------

Run with ``--seed 3``, output folder ``mutants_seed3``. The train enable of the low band's bank 0, upper half, with its bank term or its whole read term stuck at 1 (mutants 90 and 100) is caught by ``idle_band``, and ``read_valid`` reset to 1 (mutant 95) by the clock gate top. One mutant of the draw over all modules was proved equivalent and one control mutant was set aside by rule, and both were redrawn.

::

    PASS  mutants      2 of 2 items passed, 369 s
            note: control: set aside by rule, without proof, and redrawn: 92. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: control: 75.0% by the design's own bench alone, which is what binds at a release

Survivors:

* all: ``u_cap_clock_mux.clk_test inverted in 'select_test ? clk_test : clk_functional', in the logic of u_cfg_clock_mux.clk_out``
* control: ``the value after 'if (rst) begin' inverted, in the logic of u_capture.lo_invalid``
* control: ``u_capture.window_bank stuck at 0 in 'window_bank == BANK', in the logic of u_capture.g_port[0].window``
* control: ``'rst && !pending && !request' stuck at 0 in 'cfg_reset_seen || (rst && !pending && !request)', in the logic of u_bridge.response_toggle``
* control: ``u_fifo.hold stuck at 0 in '!hold', in the logic of u_fifo.probe``

Seed 3 with the scan run
------------------------

The bench then gained the ``scan`` run, with scan_mode set and the functional clocks still (Scan mode in the testbench notes), and the clock gate top a stretch of it with scan_en high. We ran seed 3 again on the same RTL with ``--only mutants -j 4 --seed 3``, output folder ``mut_seed3``. The draw was the same as before. scan_clk inverted at the cfg_clk mux (mutant 19) is now caught by ``scan``, which took the first failure of most mutants because it is the shortest run.

::

    PASS  mutants      2 of 2 items passed, 489 s
            note: all: 100.0% by the design's own bench alone, which is what binds at a release
            note: control: set aside by rule, without proof, and redrawn: 92. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: control: 75.0% by the design's own bench alone, which is what binds at a release

The items were ``all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)`` and ``control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent, 1 set aside)``. The four control survivors are those listed above for seed 3, and ``read_valid`` reset to 1 (mutant 95) is still caught only by the clock gate top.

Default draw with the FIFO steps and the scan run
--------------------------------------------------

The default draw ran again with the twelve runs, in ``signoff run signoff/guanabana_dpd.toml --only function --record -j 4`` (output folder ``r10_function``), which also passed design, bench, coverage and gatesim. The draw was the same as the first, and its survivors are those listed above for it.

::

    PASS  mutants      2 of 2 items passed, 1245 s
            note: all: 96.7% by the design's own bench alone, which is what binds at a release
            note: survivor 7 (all): rtl/bin_correlator.sv:248: u_correlator.gradient_valid stuck at 0
            note: control: 85.0% by the design's own bench alone, which is what binds at a release

Release 1.2, seeds 2 and 3
--------------------------

On 2026-12-23 we ran seeds 2 and 3 on release 1.2's RTL and bench (``build/spares/src``, the frozen sources with both patches), with ``signoff run signoff/guanabana_dpd_spares.toml --only mutants --seed N -j 4`` in the clean clone of 65e13d8 and output folders ``spares_mut_seed2`` and ``spares_mut_seed3``. The default draw had run inside the configuration's ``--release`` run (``runs/eco_spares.rst``). The aim was a draw that reaches the METAL_REVISION wrappers or INFO's read gates, and neither seed drew one there. The register port drew 5 and 4 mutants, all caught, and seed 2 drew the east data's mute term (``'output_mute == 2'b00' stuck at 0``), caught by ``scan``.

.. list-table::
   :header-rows: 1

   * - draw
     - all
     - control
     - all, own bench
     - control, own bench
     - check time
   * - seed 2
     - 29 of 30
     - 20 of 20
     - 93.3%
     - 100.0%
     - 362 s
   * - seed 3
     - 30 of 30
     - 17 of 20
     - 100.0%
     - 80.0%
     - 394 s

The survivors are those of release 1.0's draws with the same seeds: the bridge's ``pending`` set during a core reset (seed 2), and ``window_bank`` stuck at 0, the reset term of ``response_toggle`` and the FIFO probe's ``hold`` (seed 3). The capture's ``lo_invalid`` reset inverted, a seed 3 survivor on release 1.0, is now caught by ``bands``, and the skip bit's reset constant (mutant 92), set aside by rule before, was proved equivalent. As before, the engine gate's test enable (seed 2) and ``read_valid`` reset to 1 (seed 3) are caught only by the clock gate top.

Unchecked
---------

The clock gate top does not run in the netlist simulations, and at a release only the own bench counts, which leaves the default draw at 85.0% and seed 3 at 75.0% in control.
