==============================
guanabana-dpd microarchitecture
==============================

This note fixes the boundaries between the units of ``guanabana_dpd``, so that each can be built and tested alone. Signal names are those of the RTL. All core-side units take ``clk`` (core_clk after its clock mux) and ``rst`` (active-high synchronous reset from the core reset_sync). Units with a unit-level clock gate also take ``scan_enable``, which opens the gate in shift mode. Buses of coefficients are flattened: coefficient i of the low band is bits ``16 i +: 16`` and of the high band bits ``16 (TAPS + i) +: 16``.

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

A shadow write and a restore in the same cycle: restore wins. A shadow write and a swap in the same cycle: the swap copies the old shadow value, the write then lands in shadow. The trainer never issues these pairs, and software writes only while the trainer is idle.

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

The engine's position counter is cleared while run is low and counts every cycle while run is high. A frame is 64 consecutive cycles whose first cycle is a multiple of 64 after run rose, and in_valid is the same in all 64 cycles of a slot. A slot with in_valid low feeds zeros, which drains the pipeline. The output of a valid frame leaves in 64 consecutive cycles with out_valid high, out_position 0 to 63 and the frame's tag, a fixed number of cycles after its first input (at most 100). The sequencer does not need that number: it keeps run high until it has seen the last output frame leave.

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
     - the engine input for that bin, exactly ``GRADIENT_LATENCY`` (2) cycles after the read
   * - busy
     - out
     - 1
     - an accumulate is still in the pipeline

bin_ram writes complete at most ``CORRELATOR_DEPTH`` cycles after the E point that causes them, and busy is high until then. The sequencer issues gradient reads only when busy is low.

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

The update works on the engine output as it streams. For an output with tag 4 or 5 at position t, ``n = bitrev(t)``, and the coefficient is ``i = P - n`` when n is at most P, or ``i = P + 64 - n`` when n is at least 64 - F. Other positions are not used.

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

Train reads and window reads are never of the same bank in the same cycle.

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

adc_valid is low from any reset until the elastic start. While adc_valid is high, adc_count is the expected count and adc_missing marks a missing word.

training_control
================

The sequencer and the core side of the register port. It drives the engine input, the correlator's gradient reads, record_capture's start and reads, the filter's swap and restore and the shadow writes from software. It receives the bridge's commands.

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
     - cfg registers CTRL, STEP, BAND_EDGE, TRIGGER_OFFSET, GRAD_SHIFT and RECORD_ADDR, read directly (timed at one core period)

cfg_core_bridge and axil_registers
==================================

axil_registers handles one AXI transaction at a time. Addresses 0x000 to 0x01F are its own registers. Every other mapped address is a core access: it asks the bridge with ``request`` (a one-cfg-cycle pulse with write, address and data) and answers the AXI master when the bridge gives ``reply`` (with error and data). The bridge flips a request toggle in the cfg domain, the core turns the change into ``command_valid``, and training_control's response flips the reply toggle. When the core is in reset, the bridge replies at once with an error, both to a new request and to one that was waiting when the reset began.
