==============================
guanabana-dpd microarchitecture
==============================

This note fixes the boundaries between the units of ``guanabana_dpd``, so that each can be built and tested alone. Signal names are those of the RTL. All core-side units take ``clk`` (core_clk after its clock mux) and ``rst`` (active-high synchronous reset from the core reset_sync). Units and memory wrappers with a clock gate also take ``scan_enable``, which opens their gates in shift mode. The gates and their enables are listed in the specification (Release 2.0 clock gating plan). Buses of coefficients are flattened: coefficient i of the low band is bits ``16 i +: 16`` and of the high band bits ``16 (TAPS + i) +: 16``.

Tags
====

The constants below and the gradient read latency are in ``rtl/guanabana_pkg.sv``. A 3-bit tag travels with every frame through the transform engine, so that the consumers of its output know what each frame is.

.. list-table::
   :header-rows: 1

   * - tag
     - frame
     - consumer
   * - 0
     - X_lo of a block
     - correlator writes reference bits 31:0
   * - 1
     - X_hi of a block
     - correlator writes reference bits 63:32
   * - 2
     - E of a block after the first
     - correlator accumulates
   * - 3
     - E of the first block
     - correlator writes without reading
   * - 4
     - inverse transform of the low-band gradient
     - update, band lo
   * - 5
     - inverse transform of the high-band gradient
     - update, band hi
   * - 7
     - flush (zero input)
     - nobody

precorrection_filter
====================

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - play_in_lo_valid, play_in_lo_data, play_in_hi_valid, play_in_hi_data
     - in
     - 1, 24
     - west ports, registered inside (ignored while rst)
   * - play_out_lo_valid, play_out_lo_data, play_out_hi_valid, play_out_hi_data
     - out
     - 1, 24
     - east registers
   * - west_lo_valid, west_lo_data, west_hi_valid, west_hi_data
     - out
     - 1, 24
     - the west registers (data zero when invalid), for capture
   * - shadow_write, shadow_write_band, shadow_write_index, shadow_write_data
     - in
     - 1, 1, 4, 16
     - write one shadow coefficient (band 0 lo, 1 hi)
   * - mute
     - in
     - 2
     - OUTPUT_MUTE (bit 0 low band, bit 1 high band), a cfg register read directly (timed at one core period); an east data register of a muted band loads zero
   * - swap
     - in
     - 1
     - active takes shadow on this edge
   * - restore
     - in
     - 1
     - shadow takes active on this edge
   * - shadow_coefficients, active_coefficients
     - out
     - 2 x TAPS x 16
     - both sets, flattened

A shadow write and a restore in the same cycle: restore wins. A shadow write and a swap in the same cycle: the swap copies the old shadow value, the write then lands in shadow. A swap and a restore in the same cycle exchange the two sets. Writes to an index of TAPS or above are ignored. The trainer never issues these pairs, and software writes only while the trainer is idle.

The word registered at the west edge n is multiplied with the active set present after edge n + 4, so the first east output computed with a new set leaves 6 edges after the swap edge. The sample delay line has no reset. After core reset its old samples meet only zero coefficients, because the reset clears both sets.

The west and east registers of each band have a gate of their own, which opens on rst, on the valid entering the registers or on the valid they hold. Their data is zero whenever their valid is low, so they hold while the band has no valid word. The delay lines, lanes and valid pipeline run on ``clk``.

transform_engine
================

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - run
     - in
     - 1
     - the engine advances every cycle while run is high; its clock gate opens on run or rst
   * - in_valid, in_tag, in_re, in_im
     - in
     - 1, 3, 16, 16
     - one input point
   * - out_valid, out_tag, out_position, out_re, out_im
     - out
     - 1, 3, 6, 16, 16
     - one output point, position t holds bin bitrev(t)

The engine's position counter is cleared while run is low and counts every cycle while run is high. A frame is 64 consecutive cycles whose first cycle is a multiple of 64 after run rose, and in_valid is the same in all 64 cycles of a slot. A slot with in_valid low feeds zeros, which drains the pipeline. The output of a valid frame leaves in 64 consecutive cycles with out_valid high, out_position 0 to 63 and the frame's tag, a fixed number of cycles after its first input (at most 100). The sequencer does not need that number: it keeps run high until it has seen the last output frame leave. The engine built has a latency of 79 cycles from the input ports to the output register. Its position counter, slot registers and output tags run on the ungated clock and clear while run is low.

bin_correlator
==============

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - run
     - in
     - 1
     - clock gate enable (with rst)
   * - engine_valid, engine_tag, engine_position, engine_re, engine_im
     - in
     - 1, 3, 6, 16, 16
     - the engine output
   * - band_edge, band_width, grad_shift
     - in
     - 6, 6, 5
     - the record's sampled parameters, stable while run
   * - gradient_read, gradient_band, gradient_bin
     - in
     - 1, 1, 6
     - read the gradient of bin k (natural order) of one band
   * - gradient_valid, gradient_re, gradient_im
     - out
     - 1, 16, 16
     - the engine input for that bin, exactly ``GRADIENT_LATENCY`` (2) cycles after the read; gradient_re and gradient_im are scaled without a register from the registered accumulator word
   * - busy
     - out
     - 1
     - an accumulate is still in the pipeline

bin_ram writes complete at most 5 cycles after the E point that causes them, and busy is high until then. The sequencer issues gradient reads only when busy is low. The correlator's clock gate opens on run, rst, a gradient read or a point still in its pipeline. Every E point writes both accumulators, and a bin outside its lane adds zero. A first-block point (tag 3) does not read the accumulators. Behind the unit gate, each clock pin of the three macros has a gate of its own, opened by that pin's read or write enable.

coefficient_update
==================

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - engine_valid, engine_tag, engine_position, engine_re
     - in
     - 1, 3, 6, 16
     - the engine output (tags 4 and 5 are used)
   * - step, skip_lo, skip_hi
     - in
     - 16, 1, 1
     - the record's STEP and band skips
   * - shadow_coefficients
     - in
     - 2 x TAPS x 16
     - current shadow set
   * - shadow_write, shadow_write_band, shadow_write_index, shadow_write_data
     - out
     - 1, 1, 4, 16
     - the updated coefficient
   * - busy
     - out
     - 1
     - an update is still in the pipeline

The update has a clock gate of its own, opened by an accepted point, its busy or rst, and a ``scan_enable`` input like the other gated units. Its write leaves 4 cycles after the engine output. The sequencer passes update writes to the shadow set only during the update phase, so results still in the update pipeline after an abort are dropped. The update works on the engine output as it streams. For an output with tag 4 or 5 at position t, ``n = bitrev(t)``, and the coefficient is ``i = P - n`` when n is at most P, or ``i = P + 64 - n`` when n is at least 64 - F. Other positions are not used.

record_capture
==============

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - start, start_bank, start_offset
     - in
     - 1, 1, 12
     - first capture cycle is the cycle after start
   * - west_lo_valid, west_lo_data, west_hi_valid, west_hi_data
     - in
     - 1, 24
     - from the filter's west registers
   * - adc_valid, adc_missing, adc_count, adc_data
     - in
     - 1, 1, 22, 24
     - the ADC stream from the FIFO (valid high once the elastic start is done)
   * - capturing
     - out
     - 1
     - capture in progress
   * - done, rejected, lo_invalid, hi_invalid, stamp
     - out
     - 1, 1, 1, 1, 22
     - done pulses in the cycle after the last ADC word is written, with the record's flags
   * - train_read, train_bank, train_address
     - in
     - 1, 1, 9
     - read one word of all three streams
   * - train_lo, train_hi, train_adc
     - out
     - 24 each
     - one cycle after train_read
   * - window_read, window_bank, window_stream, window_address
     - in
     - 1, 1, 2, 9
     - software read of one word
   * - window_data
     - out
     - 24
     - one cycle after window_read

Train reads and window reads are never of the same bank in the same cycle. Each record macro's clock passes a gate in its ``record_ram``, opened by the macro's ``macro_enable``, which also drives ce_in.

capture_fifo
============

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - cap_clk, cap_rst, cap_in_valid, cap_in_data
     - in
     - 1, 1, 1, 24
     - write side
   * - clk, rst
     - in
     - 1
     - core side
   * - adc_valid, adc_missing, adc_count, adc_data
     - out
     - 1, 1, 22, 24
     - one stream word each core cycle once started

adc_valid is low from any reset until the elastic start. While adc_valid is high, adc_count is the expected count and adc_missing marks a missing word. The register file's write clock (cap_clk) and read clock each pass a gate opened by the port's enable. On the core side the queue, the probe count and the stream output registers sit behind gates of their own, and the pointers, the phase and the expected count run on ``clk``.

training_control
================

The sequencer and the core side of the register port. It drives the engine input, the correlator's gradient reads, record_capture's start and reads, the filter's swap and restore and the shadow writes from software. It receives the bridge's commands, and merges software shadow writes and update writes onto the filter's single shadow write port.

* A TRIGGER command in cycle c is accepted in c, samples the record parameters there, and raises the capture start in c + 1, which is the arm cycle a. GRAD_SHIFT is clamped to 16 when it is sampled.
* Band word k of a capture is written one cycle after capture cycle k. The capture ends (done) in cycle a + q + 514, plus one for an odd TRIGGER_OFFSET, and the block frames start 4 cycles later.
* After a swap the next capture starts in the swap cycle, so capture cycle 0 is the cycle after the swap. After a rejection it starts one cycle after done.
* STATUS.lo_skipped and hi_skipped are set when a record that is trained ends its capture. ADC_STAMP is written at every done, rejected records included. TRAIN_CYCLES is the swap cycle less the done cycle.
* The first record after core reset goes to bank 0. An arm from idle takes the bank that is not readable, and a continuous start at a swap or a rejection takes the bank other than the one that has just ended, so a capture never writes the readable bank.
* On an abort STATUS shows idle at once. The engine frame in progress runs out as flush frames with zero data, and run stays high until every frame has left the engine.
* Gradient reads go out 3 cycles ahead of their engine slot, because the engine input is registered in the sequencer.
* STATUS.phase is 2 for the block frames and the wait for the correlator, and 3 for the gradient frames, the wait for the update and the swap.
* Core register accesses answer one cycle after the command, or three for RECORD_DATA. A software COEF_SWAP changes neither the counters nor the readable bank.
* Four gates hold register groups between their load cycles: the record settings taken at a start (``u_start_gate``), the issue counters and the training count (``u_training_gate``), the results and counts written at a record end or training end (``u_record_end_gate``), and the response data with the TRIGGER_IGNORED count (``u_response_gate``). The state, the engine input pipeline, the status flags and the response valid run on ``clk``.
* From release 1.3 a two-bit hold-off register runs after a mute clears. It waits for bit 11 of the FIFO's expected count to be high, then low, then high again, stands at its start while a mute bit is set or, once running, while the FIFO does not stream, and is cleared when the core and the cfg resets are seen together. A TRIGGER accepted while it runs sets ``trigger_held_n`` low, and the arm follows in the first cycle with the hold-off clear. Held, the trainer answers TRIGGER, shadow writes and COEF_SWAP as when it is not idle, and STATUS.phase bit 0 reads 1.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - command_valid, command_write, command_address, command_data
     - in
     - 1, 1, 12, 32
     - one core register access (a one-cycle pulse from the bridge)
   * - response_valid, response_error, response_data
     - out
     - 1, 1, 32
     - its answer, one pulse, at least one cycle after the command
   * - enable, continuous, step, band_edge, band_width, trigger_offset, grad_shift, record_word, record_stream
     - in
     - 1, 1, 16, 6, 6, 12, 5, 9, 2
     - cfg registers CTRL, STEP, BAND_EDGE, TRIGGER_OFFSET, GRAD_SHIFT and RECORD_ADDR, read directly (timed at one core period). The top gives ``enable`` as CTRL.enable with no OUTPUT_MUTE bit set
   * - mute, cfg_reset_seen, stream_running, prescale
     - in
     - 2, 1, 1, 1
     - OUTPUT_MUTE (read directly), the bridge's synchronized cfg reset, the FIFO's STREAMING phase and bit 11 of its expected count (release 1.3)

cfg_core_bridge and axil_registers
==================================

axil_registers handles one AXI transaction at a time. Addresses 0x000 to 0x01F and 0x040 (OUTPUT_MUTE) are its own registers, answered without the bridge, so OUTPUT_MUTE is served during a core reset too. Every other mapped address is a core access: it asks the bridge with ``request`` (a one-cfg-cycle pulse with write, address and data) and answers the AXI master when the bridge gives ``reply`` (with error and data). The bridge flips a request toggle in the cfg domain, the core turns the change into ``command_valid``, and training_control's response flips the reply toggle. When the core is in reset, the bridge replies at once with an error, both to a new request and to one that was waiting when the reset began. Each side of the bridge uses its own two-stage synchronized copy of the other domain's reset.

* The register port registers its ready outputs, so a write waits until AW and W are both valid. A cfg register access answers in 2 cfg cycles and a core access in about 5.
* Address bits 1:0 are ignored. Addresses 0x020 to 0x03F and 0x100 to 0x1FF go to the core, which answers indices of TAPS and above itself. 0x044 to 0x0FF and 0x200 and above are unmapped.
* OUTPUT_MUTE has its own two registers on the ungated cfg clock, loaded in ACCEPT at the handshake edge, and its output goes straight to the filter and to the trainer enable.
* Ready and valid outputs are gated with the cfg reset, so they fall as the reset asserts.
* The register port's access address, data and kind, its read data and its responses sit behind ``u_access_gate``, which opens at a handshake in IDLE, in ACCEPT and at a reply in WAIT_CORE. The bridge's held response sits behind ``u_response_gate``, opened by a response while busy. The state, ready and valid registers and the toggles run on the free clocks.
* The command payload is held in the register port from request to reply. A response that arrives for a command that a cfg reset cut off is discarded, and no new command is sent until it has arrived.

The capture FIFO registers the cap inputs, and its cap count starts at all ones so that the first word after reset has count 0. The core side reads ahead into a three-word queue. Missing words carry zero data, and adc_count is zero while adc_valid is low. During a core flush the cap side keeps its pointer at zero and drops words, so the first words after a reset of both sides are lost. The four reset-status bits cross in ``u_sync_core_status`` and ``u_sync_cap_status``, and the pointers in ``u_sync_read_pointer`` and ``u_sync_write_pointer``.
