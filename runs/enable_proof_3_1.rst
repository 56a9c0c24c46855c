Proof of the clock gate checks, release 3.1
===========================================

Release 3.0 proved the gate checks of ten units and left three undecided: the transform engine, the bin correlator and the record capture. All three are now proven, so every one of the 40 gates has a proven check. We used two methods that release 3.0 did not try. The capture's check is made inductive by invariants on its own counters. The engine's and the correlator's checks are proven with their run inputs as assumptions, and those inputs are proven on the trainer, the engine, the correlator and the capture together, with the other units cut out and a set of invariants that makes induction succeed.

``make enable-proof`` runs all fourteen tasks (``tools/proof.mk``, which names the formal tools). ``make enable-proof-open`` is gone, since no task is left undecided.

Method
------

The record capture needs its band capture to end before its ADC capture, and the ADC capture waits for the trigger offset before its 512 or 513 words. Two invariants state this (``tools/proof/record_invariants.sv``):

* ``record_in_progress``: the band and ADC captures and their writes are active only while ``capturing`` is high, and ``done`` comes only after all of them have stopped.
* ``band_before_adc``: while the band capture runs, the ADC capture runs too and its word count is not above the band address. The ADC word stays 0 while it waits, never passes its last word, and its write address trails it by one word, or two for an odd offset.

With them the check is inductive, and induction to 4 steps proves the capture alone in 2 s.

The engine's check holds if ``in_valid`` is high only while ``run`` is, and the correlator's if an engine point arrives only while its ``run`` is high. ``tools/proof/input_assumptions.sv`` assumes exactly these two properties in the engine and correlator tasks, and PDR then proves each check in 2 s. The ports are wired straight to the trainer's ``engine_run``, ``engine_in_valid`` and ``correlator_run`` and to the engine's ``out_valid``, on the same clock and reset.

The task ``training`` proves both properties. It reads the whole top and cuts out the filter, the coefficient bank, the FIFO, the update, the register file and the bridge, whose outputs are then free in every step. That only adds behaviour, so a proof there holds for the design. Two ghost registers count the frames issued since the phase began (up to three) and the cycles since the last issued point. A frame's age is the number of cycles since its first point was issued, and every control bit of the trainer's issue pipeline and the engine follows from the ages of the frames in flight:

.. list-table::
   :header-rows: 1

   * - signal
     - high while a frame's age is in
   * - ``in_flight`` (counts the frames)
     - 1 to 145
   * - ``read_valid``, ``sample_valid``, ``engine_in_valid``
     - 1 to 64, 2 to 65, 3 to 66
   * - ``engine_run``
     - 3 to 145
   * - ``slot_valid[0]``, ``slot_valid[1]``
     - 4 to 67, 68 to 131
   * - ``out_valid``
     - 82 to 145

The engine position is the youngest frame's age minus 3, modulo 64, and the output position trails it by 15. These are ``frame_accounting`` and ``engine_alignment`` in ``tools/proof/training_invariants.sv``. They hold only if each phase starts with the engine empty. An abort lets the frame in issue finish, so the trainer can start a new record while the engine still holds frames. The engine is empty once the last frame is 146 cycles old, 83 cycles after its last point, and the record's band capture runs for 512 cycles from its start. ``drain_before_record`` states that while the trainer is in CAPTURE with frames left, the band capture is running with its address at most 61 above the ghost count of cycles after the last issued point, or at least 3 below the issue position while the aborted frame is still in issue. The band address is then at most 142 when the engine empties. ``sequencer_capture`` ties the sequencer states to the capture's start, cancel, ``capturing`` and ``done``. With these invariants, k-induction to 4 steps proves in 5 s both input properties, the invariants and, in place, the gate checks of the engine, the correlator, the capture and the trainer.

Results
-------

.. list-table::
   :header-rows: 1

   * - task
     - gates
     - method
     - outcome
     - time
   * - the ten units of release 3.0
     - 37
     - PDR, each unit alone
     - proven
     - 1 to 2 s each
   * - ``engine``
     - 1
     - PDR, ``in_valid`` only while ``run``
     - proven
     - 2 s
   * - ``correlator``
     - 1
     - PDR, engine points only while ``run``
     - proven
     - 2 s
   * - ``capture``
     - 1
     - k-induction, record invariants
     - proven
     - 2 s
   * - ``training`` (trainer, engine, correlator, capture)
     - the engine's, correlator's, capture's and trainer's in place
     - k-induction, training and record invariants
     - proven, with both input properties
     - 5 s

``make enable-proof`` passed all 14 tasks in 6 to 8 s of wall time at four tasks at a time.

Runs that failed or did not decide
----------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - outcome
   * - capture alone, PDR, invariants sampled at the clock edge
     - proven in 530 s
   * - capture alone, PDR, the same invariants checked in every step
     - no verdict after 600 s
   * - capture alone, k-induction, invariants sampled at the clock edge
     - induction fails, because its trace holds the clock low for every step before the last and the invariants are never checked there
   * - trainer and engine with the capture also cut out, PDR on the two input properties
     - fails at step 171 after 10 s
   * - trainer, engine and capture, PDR on the two input properties, with the capture's invariants but none of the trainer's
     - no verdict after 1,500 s (426 frames after 82 s)

The counterexample at step 171 is not a fault of the design. With the capture cut out, ``capture_done`` is free. After an abort in TRANSFORM with three frames in flight, the trainer armed a new record and at once took ``capture_done``, so a new transform began. The first frame it issued took the two-bit ``in_flight`` from 3 to 0, ``engine_run`` fell at the next edge, and ``engine_out_valid`` stayed high for the frame in the output register while ``correlator_run`` was low. In the design the new record takes at least 512 cycles, and the aborted frames leave within 146 cycles of their first point. That bound is what ``drain_before_record`` states, and the counterexample is why the capture stays in the training task.

Fault copies
------------

``make enable-proof-faults`` now runs 33 patches, 22 of release 3.0 and 11 new, and passed 33 of 33 in 9 min 8 s at four at a time. The 9 new patches in ``tests/faults/proof`` break the invariants and input properties, or the capture's check in a copy that the proof can reach. The training copies also shorten the record to 16 samples, so that the first transform starts within 25 cycles. Because the training faults act up to a few hundred steps in, each of the 9 copies runs a bit-level BMC to 400 steps that keeps only the check its patch names.

.. list-table::
   :header-rows: 1

   * - patch
     - task
     - fails at
     - step
   * - ``engine_gate`` (no reset in the enable)
     - ``engine``
     - ``clock_gate_covers_load``
     - 1
   * - ``correlator_gate`` (no ``run`` in the enable)
     - ``correlator``
     - ``clock_gate_covers_load``
     - 3
   * - ``capture_gate_short`` (no ``done`` in the enable)
     - ``capture``
     - ``clock_gate_covers_load``
     - 39
   * - ``record_cancel`` (the band capture ignores a cancel)
     - ``capture``
     - ``record_in_progress``
     - 3
   * - ``adc_double_step`` (two ADC words a cycle)
     - ``capture``
     - ``band_before_adc``
     - 5
   * - ``frame_count_late`` (a frame counted at its second point)
     - ``training``
     - ``frame_accounting``
     - 43
   * - ``engine_slot_late`` (the engine takes a frame's valid at its second point)
     - ``training``
     - ``engine_alignment``
     - 49
   * - ``cancel_missing`` (no capture cancel on an abort)
     - ``training``
     - ``sequencer_capture``
     - 5
   * - ``record_short`` (records of 16 samples)
     - ``training``
     - ``drain_before_record``
     - 79
   * - ``engine_input_early`` (the engine input a cycle early)
     - ``training``
     - ``engine_input_while_run``
     - 45
   * - ``correlator_run_late`` (``correlator_run`` without ``engine_run``)
     - ``training``
     - ``engine_output_while_run``
     - 205

The bench's patch of the capture gate without ``done`` fails only at the end of a record, about 1,030 steps in, and BMC did not reach it in 1,200 s. Its proof copy therefore also shortens the record. A copy with only a comment changed, run for ``frame_accounting``, reached step 170 without a failure before the 1,200 s time-out, which the target counts as a miss. The 16-sample copy, run for ``engine_output_while_run``, showed no failure through step 225 in 1,200 s. We did not search further, so whether so short a record would let an engine point reach the correlator outside ``run`` is not known.

Release 3.1 correlator
----------------------

Release 3.1 registers the correlator's accumulator read word at the 1.6 GHz grade (commit f1a02b8). We copied its ``bin_correlator.sv``, ``guanabana_pkg.sv`` and ``axil_registers.sv`` into a proof copy and defined ``SPEED_GRADE`` as 1410 and as 1600. At both grades the ``correlator`` and ``training`` tasks were proven, and the ``correlator_gate`` patch failed at ``clock_gate_covers_load`` at step 3. The check reads none of the gradient outputs, and the new register loads on the correlator's own gated clock.

What stays open
---------------

Nothing of the three units stays undecided. The proof model lets the outputs of the cut units change in every step, including between the two edges of a cycle, which the design does not do. That only widens what the proof covers. As in release 3.0, the proof shows that each gate is open wherever release 1.3 loaded its group, but not that the code behind the gate is release 1.3's.
