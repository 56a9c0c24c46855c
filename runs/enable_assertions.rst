Clock gate enables against release 1.3
======================================

Release 2.0 puts 33 register groups and memory pins of release 1.3 behind clock gates. An enable that is too wide only costs power, but one that is too narrow drops a load that release 1.3 made. The bench did not see two such copies (review finding P-7): the stream gate without its ALIGNING term lost the first ADC word at every FIFO start, and the training gate without the states past CAPTURE stopped the training count between issue frames (TRAIN_CYCLES 3,779 in place of 3,952), and all twelve runs passed on both.

Checks
------

Each gated unit now has a check for every gate in its CHECKS section, sampled on the gate's ungated clock: the condition under which release 1.3 loads the gate's register group, or accesses the memory, implies the enable at the gate's own input (``u_stream_gate.enable`` and the like). The check reads the gate's input port, so a narrowed connection fails it even where the RTL spells the enable out in the port list. The RTL change is assertions only.

.. list-table::
   :header-rows: 1

   * - unit
     - checks
     - gates
     - release 1.3 condition
   * - ``record_ram``, ``bin_ram``, ``fifo_ram``
     - 1, 2, 2
     - 12, 6, 2
     - the chip, read or write enable of the memory
   * - ``precorrection_filter``
     - 4
     - 4
     - reset, the band's valid in or out, or non-zero data held (release 1.3 loads these registers on every edge, so every change counts)
   * - ``capture_fifo``
     - 3
     - 3
     - a fetched word or a pop; PROBING; reset, hold, STREAMING or the start
   * - ``training_control``
     - 4
     - 4
     - the if-conditions of the record settings, record end, issue counters with the training count, and response groups
   * - ``cfg_core_bridge``, ``axil_registers``
     - 1, 2
     - 1, 2
     - a response while busy; the handshake in IDLE, ACCEPT of a register access or the reply in WAIT_CORE; a register write
   * - ``coefficient_bank``, ``coefficient_update``, ``record_capture``, ``bin_correlator``, ``transform_engine``
     - 2, 1, 1, 1, 1
     - 2, 1, 1, 1, 1
     - for the seven unit gates of release 1.0, whose groups load on every gated edge: the unit's own work (a swap, a restore or a shadow write, a gradient taken or in the pipeline, a record in progress, an engine point or a gradient read or the pipelines busy, an input word)

The 25 checks cover all 40 gates. Verilator lint of the RTL stays clean with the default warnings, and with ``-Wall`` it gives the same 10 warnings as before, none of them in a check.

Runs on the RTL
---------------

* ``signoff run signoff/guanabana_dpd.toml --only design,bench --out build/p7_signoff`` at commit 11f51f6: design 14 of 14 (no system task, no tool switch), bench 18 of 18, all twelve runs BENCH PASS, train cycles 3,981, latency 10.
* ``signoff run ... --only coverage,mutants --out build/p7_covmut`` on the same RTL: coverage 3 of 3 (lines 989 of 999, branches 462 of 473), mutants 2 of 2 (29 of 30 caught, control 18 of 20).
* The twelve runs in the simulator (the command of ``tools/checks.mk``, with the sign-off build's time unit) pass with no failed assertion, and so do the twelve runs of ``guanabana_dpd_gate_tb`` in the simulator and in Verilator with the sign-off build's options, with no gate ``never checked idle``.
* A failed check stops a sign-off bench run. On copies of the project with one of the two patches below, ``signoff run ... --only bench`` failed 10 of the 12 runs for the stream gate (``filter`` and ``swap`` never start the FIFO) and 9 for the training gate (``filter``, ``swap`` and ``reset_cfg`` passed), each with lines such as

.. code-block:: text

    fail run/test=train_open: %Error: capture_fifo.sv:400: Assertion failed in guanabana_dpd_tb.dut.u_fifo.stream_gate_covers_load: 'assert' failed.
    fail run/test=train_open: %Error: training_control.sv:733: Assertion failed in guanabana_dpd_tb.dut.u_control.training_gate_covers_load: 'assert' failed.

Fault copies
------------

``tests/faults`` holds one patch for each of the 25 checks. Each narrows one enable, most by dropping a term: the stream gate without ALIGNING, the training gate without the states past CAPTURE, the start gate without the continuous starts, the west and east gates without their own valid, the unit gates of release 1.0 without their reset, their pipeline, ``run``, ``done`` or the restore, and the memory gates opened for half of their addresses only. ``make enable-faults`` runs the bench in the simulator on an unchanged copy and on a copy for each patch under ``build/enable_faults``. It passed, 26 of 26 in 26 s at four copies at a time, and every copy failed with its own check, first in these runs:

.. list-table::
   :header-rows: 1

   * - first failing run
     - patches
   * - ``filter``
     - access gate, active set, engine, register file (each at the first reset edge or the first access), west and east of both bands
   * - ``train_open``
     - every other patch, among them ``stream_gate`` (``Scope: guanabana_dpd_tb.dut.u_fifo.stream_gate_covers_load`` at 1,030,677 ps) and ``training_gate`` (``u_control.training_gate_covers_load`` at 8,016,454 ps)
   * - ``workload``
     - start gate, whose continuous term acts only in continuous training

The target fails on a copy that passes and on a patch that does not apply, which we saw with a copy of the correlator gate without ``active`` (``missed, all 12 runs passed``) and with a patch of wrong context. That copy is not in the set: ``run`` already holds ``correlator_busy``, and the engine runs through every frame that feeds the gradient pipeline, so ``active`` never opens the gate alone in the bench. Its patch drops ``run`` instead. A configuration in ``build/`` that gave all 25 patches as ``[[fault]]`` entries with ``fails = "bench"`` passed ``--only faults``, 25 of 25 in 1,020 s at two cores. Because that takes 17 minutes, each sign-off configuration plants only the two copies that passed release 2.0's bench, the stream gate and the training gate, and ``make enable-faults`` runs all 25 in the simulator.

Proof
-----

``make enable-proof`` proves the checks of ten units by PDR with no bound (``tools/proof.mk``, which names the formal tools). The kit's clock gate is modelled as a latch and an AND, the memories are cut points, and each reset is held up to the first edge of its clock and free after it.

.. list-table::
   :header-rows: 1

   * - units
     - gates
     - outcome
   * - ``record_ram``, ``bin_ram``, ``fifo_ram``, ``precorrection_filter`` (``coefficient_bank`` inside), ``capture_fifo``, ``cfg_core_bridge``, ``axil_registers``, ``training_control``, ``coefficient_update``, ``coefficient_bank``
     - 37
     - proven, 1 to 2 s each
   * - ``transform_engine``, ``bin_correlator`` alone
     - 2
     - fail at step 3, because their conditions rest on inputs (``in_valid`` against ``run``, the engine's points against ``run``) that only the trainer and the engine relate
   * - the same two checks in ``guanabana_dpd``
     - 2
     - undecided, no verdict after 1,200 s (and 1,500 s in an earlier run)
   * - ``record_capture``
     - 1
     - undecided, no verdict after 1,200 s (and 900 s before); its condition needs the band capture to end before the ADC capture, which spans a whole record

The memory checks and some others read the same net as the gate's enable once the design is flattened, so their proof shows only the connection. The filter's lane results are cut points in the proof, which is sound for these checks and keeps the multipliers out. ``make enable-proof-faults`` ran each of 22 patches against its unit and every one failed at the check that the patch names (BMC to 40 steps, or PDR for the four trainer patches, whose faults act only after a capture), in 6 minutes. ``make enable-proof-open`` runs the four undecided or failing tasks above and fails.

The proof and the bench show that each gate is open wherever release 1.3 loads its group. That the code under each gate is release 1.3's code was read from the diff of commit 14171b1, not proven. The sequential equivalence of release 2.0's RTL with release 1.3's, which P-7 also proposed, was not attempted.

Netlist
-------

We synthesized the RTL of commit 89e0a28 (from ``git archive``) and of commit 11f51f6 with ``make synth THREADS=4``, into ``build/p7_before`` and ``build/p7_after``.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - cells
     - 70,229
     - 70,229
   * - registers
     - 10,438
     - 10,438
   * - area (um2)
     - 14,754.9
     - 14,754.9
   * - clock gates (ICGx1)
     - 40
     - 40
   * - synth.v
     - 9,390,117 bytes
     - byte for byte the same (sha256 c634f051...3791)

Not run here: the layout and the sign-off checks after the bench, and the equivalence job, on this RTL. With the netlist unchanged, their results on release 2.0 stand.
