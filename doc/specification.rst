=====================================
guanabana-dpd specification
=====================================

guanabana-dpd is the band-crossover predistortion trainer and 2x2 precorrection filter of one output channel of a bandwidth-interleaved arbitrary waveform generator. The generator splits its output into a low band and a high band, each with its own DAC on a shared sample clock, and an analog crossover sums them. Every cycle of core_clk the block takes one sample pair of each band on the west edge, adds to each band a cross-band FIR of the other band, and sends both bands east to the DAC interface. Beside that path a trainer records both input bands and the loopback ADC, measures the cross-band error in 64 frequency bins and updates the FIR coefficients, which swap in on one edge.

The block is built flat, as one level named ``guanabana_dpd``, in the ASAP7 PDK at 1.41 GHz. Ports, registers and the outcome of colliding requests are given in the interface description (``doc/interface.rst``). The design review table is ``doc/design_review.rst``.

RTL freeze
==========

The RTL was frozen at commit 3882817, after the first routed layout met timing in both modes at every corner and the testbench reached 99% of lines, 97% of branches and 29 of 30 mutants. The outline is fixed with it: die 198.72 x 124.2 um (24,681 um2, 1.6:1), core 194.4 x 119.88 um (23,305 um2). From then on an RTL change needs a reason from a report, a review or a failing test, recorded in ``runs/``.

The outline first fixed at the freeze had a 1.6:1 core in a die of 198.72 x 125.82 um, which is 1.579:1. The statement of work fixes the outline that the chip floorplan sees, which is the die, so the die was brought to exactly 1.6:1 after the freeze by taking six rows (1.62 um) off the core. The RTL did not change, and the layout was closed again on the new outline (``runs/outline.rst``).

Sizing parameter
================

``TAPS`` is the number of taps of each cross-band term, 4 to 12. We write ``F = floor(TAPS / 2)`` and ``P = TAPS - 1 - F``, so the taps of band b cover lags ``j = -P .. F`` of the other band. Coefficient index ``i = j + P`` runs from 0 (lag -P, the oldest sample) to TAPS - 1 (lag +F, the newest).

TAPS is set to 12 (F = 6, P = 5, 3.8 ns of leakage span at 2.82 GS/s). Trial syntheses of the whole block gave 59,306 cells at TAPS 8 and 70,519 at TAPS 12, so a tap costs about 2,800 cells (``runs/trial_synthesis.rst``). Even at the top of the range the block stays below the 85,000 cells first planned, so the planned size is corrected to 70,500 cells and nothing is added to reach the old figure.

Number formats
==============

* A data word holds two 12-bit two's-complement samples. The earlier sample is in bits 11:0 and the later one in bits 23:12. Samples are numbered at 2.82 GS/s, so the word of cycle c holds samples 2c and 2c + 1.
* Coefficients are 16-bit two's complement with 15 fraction bits (Q1.15).
* ``sat(x, n)`` clips x to the n-bit two's-complement range. ``x >>> k`` is an arithmetic right shift.
* ``rnd(x, k)`` is ``(x + 2^(k-1)) >>> k`` for k > 0 and x for k = 0 (round half up).
* ``bitrev(t)`` reverses the six bits of t.

Precorrection filter
====================

For band b, with o the other band::

    acc     = x_b[m] * 2^15 + sum over i = 0 .. TAPS-1 of h_b[i] * x_o[m + i - P]
    y_b[m]  = sat((acc + 2^14 - (acc < 0 ? 1 : 0)) >>> 15, 12)

The sum is formed at full width, so the only rounding is the final one, to nearest with ties away from zero, followed by saturation to 12 bits.

* A west word whose valid is low enters the filter as zero. Each east valid is its west valid delayed by exactly 10 cycles, and east data is zero while its valid is low.
* The own-band path is exactly 10 cycles from the west input register to the east output register, for every TAPS and across coefficient swaps. A word registered at the west edge at rising edge n leaves the east register at rising edge n + 10.
* The newest operand ``x_o[m + F]`` of the odd sample ``m = 2c + 1`` is in the word of cycle c + 3, so that path has 7 register stages after the west register: operand register, two multiplier stages, two sum stages, round and saturate, east register.
* The filter is direct form. All products of one output pair are formed in the same cycle from the operand delay line and one coefficient set, so every output uses wholly the old or wholly the new set. The filter never stalls.
* Two coefficient sets are held: active (used by the multipliers) and shadow (written by the trainer and by software). A swap copies every shadow coefficient into the active set on one edge. A restore copies every active coefficient into the shadow set on one edge. A core reset clears both sets to zero.

Trainer
=======

A record is 1,024 samples (512 words) of each of three streams: the low band and the high band as they leave the west register (zero where invalid), and the loopback ADC. Records alternate between two banks. Each bank has two 256 x 32 macros per stream, one word in bits 23:0 of each macro word, word address ``a`` in macro ``a[8]`` at row ``a[7:0]``.

Record sequence
---------------

1. Software writes STEP, BAND_EDGE, TRIGGER_OFFSET and GRAD_SHIFT, sets CTRL.enable and writes TRIGGER.
2. TRIGGER reaches the core as a one-cycle arm. It is accepted only when the trainer is idle, CTRL.enable is set and the core is out of reset. Otherwise it is ignored and TRIGGER_IGNORED counts it. An accepted arm in core cycle a samples STEP, BAND_EDGE, TRIGGER_OFFSET and GRAD_SHIFT for this record, selects the bank after the last one used, and starts capture.
3. Capture cycle k is core cycle a + 1 + k. In capture cycles 0 to 511 the band words in the west register are written to band addresses 0 to 511. The ADC stream is recorded from ``q = floor(TRIGGER_OFFSET / 2)`` cycles later: ADC record word k (k = 0 .. 511) is the ADC stream word of capture cycle q + k when TRIGGER_OFFSET is even. When it is odd, ADC record word k takes its earlier sample from the later sample of stream word q + k and its later sample from the earlier sample of stream word q + k + 1, which shifts the pairs by one sample. ADC_STAMP holds the cap count of stream word q.
4. A record is rejected when any ADC stream word it uses is missing (see the capture FIFO below). A rejected record sets STATUS.fifo_error, is counted in RECORD_COUNT.rejected, and is neither trained on nor swapped.
5. The transform engine then reads the bank in overlap-save blocks, the correlator accumulates the gradients, the gradients are inverse transformed and the shadow coefficients updated, and the active set takes the shadow set on one edge (the swap).
6. With CTRL.continuous and CTRL.enable set, the next capture starts in the cycle after the swap, or after the rejection of a record. So every record is played wholly with the newest coefficient set, and a rejected record does not stop continuous training.

The update of band b is skipped, and STATUS.lo_skipped or STATUS.hi_skipped is set, when band b's west valid was low in any of the 512 capture cycles. The cross term of that band then never reached the DAC, so its gradient says nothing about its coefficients.

Clearing CTRL.enable, by software or by a cfg reset, while the trainer is busy aborts the record. The trainer stops the capture, restores the shadow set from the active set in one cycle, sets STATUS.aborted and returns to idle. Frames already inside the transform engine drain out with the engine running, and update results that leave its pipeline after the abort are never written, because the trainer passes update writes to the shadow set only during the update phase. An aborted record therefore leaves the active set unchanged and the shadow set equal to the active set, even when the update had started. Shadow coefficients that software wrote without a swap before the record are discarded with it. No swap follows an abort, and an aborted record does not count as ended for the record window.

Blocks
------

The error segment of a block has ``L = 65 - TAPS`` samples, and the record gives ``B = floor((1024 - (TAPS - 1)) / L)`` blocks (16 at TAPS = 4, 18 at 10, 19 at 12). Block b has the reference window of samples ``n = b L + w``, w = 0 .. 63. For each block the engine transforms three frames, in this order:

* X_lo: input ``4 * lo[n]``, imaginary part zero.
* X_hi: input ``4 * hi[n]``.
* E: input ``4 * (adc[n] - lo[n] - hi[n])`` at window positions P to 63 - F, and zero elsewhere.

The inputs are 16-bit. Placing the error segment at positions P to 63 - F makes the circular correlation exact at lags -F to P.

Transform
---------

The engine computes a 64-point radix-2 decimation-in-frequency FFT with scaling by one half in every stage, one point per cycle, in a single-path delay-feedback pipeline. Its result is defined by this array algorithm, which the reference model implements, on complex values with 16-bit parts::

    for s = 1 .. 6:   h = 64 / 2^s
      for every group base = 0, 2h, 4h, ..:   for k = 0 .. h-1:
        u = a[base + k];  v = a[base + k + h]
        a[base + k]     = rnd(u + v, 1)            (real and imaginary parts)
        a[base + k + h] = twiddle(sat(rnd(u - v, 1), 16), k, h)

``twiddle(d, k, h)`` multiplies d by ``W = exp(-j 2 pi k / (2h))``. It is exact for k = 0 (d) and for k = h / 2 (``(d.im, sat(-d.re, 16))``). Otherwise, with ``wr = sat(round(32768 cos(2 pi k / 2h)), 16)`` and ``wi = sat(round(-32768 sin(2 pi k / 2h)), 16)`` (round to nearest, ties away from zero)::

    re = sat(rnd(d.re * wr - d.im * wi, 15), 16)
    im = sat(rnd(d.re * wi + d.im * wr, 15), 16)

The sum ``rnd(u + v, 1)`` always fits 16 bits. The difference reaches +32768 only when u and v are full scale with opposite signs, which the inverse transform can meet at a small GRAD_SHIFT, so it is saturated. The engine emits the results in position order t = 0 .. 63. Position t holds bin ``k = bitrev(t)`` and approximates ``X[k] / 64``. The inverse transform is the same engine fed with conjugated bins.

Bin correlator
--------------

As X_lo and X_hi of a block leave the engine, position t is written to word t of the reference macro, X_lo in bits 31:0 and X_hi in bits 63:32 (real part in the lower 16 bits of each half), each half by write mask. As E leaves the engine, the correlator reads reference word t and both accumulators at word t and forms, with X_lo and X_hi from that word::

    f       = min(k, 64 - k)                   k = bitrev(t)
    lane_lo = f <  edge + width
    lane_hi = f >= edge - width                (signed comparison)
    p_lo    = E * conj(X_hi)                   33-bit real and imaginary parts
    p_hi    = E * conj(X_lo)
    s       = rnd(p, 5)                         real and imaginary parts
    acc_lo[t] = first block ? (lane_lo ? s_lo : 0) : sat(acc_lo[t] + (lane_lo ? s_lo : 0), 32)

and the same for acc_hi with lane_hi and s_hi. Negative-frequency bins are classed with their positive twins because f uses min(k, 64 - k). The shift by 5 keeps a record of up to 32 blocks of full-scale bins within 32 bits (``2 * 2^30 * 32 / 2^5 = 2^31``), and the accumulate saturates. An accumulator word holds the real part in bits 31:0 and the imaginary part in bits 63:32.

Gradient and update
-------------------

After the last block, each accumulator is inverse transformed, the low band's first. The engine input for bin k is read from accumulator word bitrev(k)::

    in.re = sat(rnd(acc.re, GRAD_SHIFT), 16)
    in.im = sat(-sat(rnd(acc.im, GRAD_SHIFT), 16), 16)

The real part of engine output at position t is the correlation at index ``n = bitrev(t)``. Coefficient i of band b (lag j = i - P) takes the output at index ``n = (P - i) mod 64``, because the gradient of h_b[j] is the sum of ``e[m] x_o[m + j]``, which is correlation index -j (design review finding DR-1)::

    delta   = (STEP * grad + 2^15) >>> 16     STEP unsigned 16-bit, grad signed 16-bit
    h_b[i]  = sat(h_b[i] - delta, 16)          in the shadow set, one coefficient per cycle

The low-band accumulator holds E conj(X_hi), which is the gradient of h_lo, and the high-band accumulator that of h_hi.

Settings and loop gain
----------------------

For white band signals the loop gain of one record is ``mu lambda = STEP * B * L * s / 2^44``, where B L is the number of error samples (1,007 at TAPS = 12) and s is the mean square of the other band in LSB squared. The recommended settings are STEP = 0x7000, GRAD_SHIFT = 0 and BAND_EDGE = 0x0210 (edge 16, width 2, the reset value), which give mu lambda = 0.5 for bands of 554 LSB RMS. Because STEP is at most 65,535, a band below about 516 LSB RMS converges with a gain below one, and each step of GRAD_SHIFT halves the gain again. Leakage patterns that act mainly on the other lane's bins are seen weakly, so part of a single-lag leak converges over several records (``doc/model_study.rst``).

Cycle budget
------------

At TAPS = 12 the engine takes 3 x 64 x 19 = 3,648 input cycles for the blocks, about 70 cycles of engine latency to drain, 2 x 64 input cycles and about 70 cycles of latency for the two inverse transforms, and a few cycles for the correlator, the update and the swap: about 3,950 core cycles from the last ADC word written to the swap, against 7,000. The testbench figure ``train_cycles`` counts from the last ADC sample at cap_in_data to the first east output that uses the new set. That adds the FIFO depth (about 20 cycles) and the 10-cycle playback latency.

Capture FIFO
============

The cap_clk side keeps a 22-bit count of cap_clk cycles since its reset ended. In every cap_clk cycle with cap_in_valid high it writes the word ``{count, cap_in_data}`` (46 bits, data in bits 23:0) into the 32-word FIFO, unless the FIFO is full, in which case the word is lost. The write and read pointers cross as Gray codes through two-stage synchronizers.

The core side waits after any reset until it sees 14 words. It then reads the fourteenth word and, two cycles later, takes its count less 13 as the expected count, and drops older words that are behind it. With no gaps that is the cycle in which 16 words are visible. Starting by count rather than by occupancy keeps the distance between the two sides the same (19.8 core cycles from the sampling cap edge) when cap_in_valid has gaps during the start. A fixed position is read rather than the newest word, because two words can become visible in one cycle, and the older one would then be due before it could be popped. From then on the expected count rises by one every core cycle, and each core cycle gives one ADC stream word:

* the head word, popped, when its count equals the expected count,
* a missing word (data zero) when the FIFO is empty, or when the head word's count is ahead of the expected count (the head word stays),
* a missing word when the head word's count is behind the expected count (the head word is popped and dropped).

Ahead and behind are decided by the sign of ``(head count - expected count) mod 2^22`` read as a 22-bit signed number, so the comparison holds across the wrap of the count. A cap_in_valid low cycle, a word lost to a full FIFO and an empty FIFO all show as missing stream words at the place where the sample belongs, so the alignment of the stream to core cycles never moves, and a record that uses a missing word is rejected. A reset of either side flushes both sides. Each side raises a flush request on its own reset and holds it until the other side acknowledges through the reset-status synchronizers, so even a reset shorter than a synchronizer delay flushes both pointers. The core side then waits for 16 words again.

cap_clk is forwarded from the loopback ADC, which runs from the same reference as core_clk, so the two clocks have the same frequency and an unknown, slowly wandering phase. The FIFO absorbs the phase. A lasting frequency offset is a fault: it fills or empties the FIFO, and the records that meet missing words are rejected. The distance between the two sides is set at the elastic start and can differ by one word from one start to the next, depending on the phase at which the pointers cross, so the ADC stream can move by one pair after a core or cap reset. Software calibrates TRIGGER_OFFSET after such a reset.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - logic
   * - core_clk
     - 709.2 ps
     - chip PLL
     - filter, trainer, FIFO read side
   * - cfg_clk
     - 1,418.4 ps
     - chip divider, rising edges aligned with core_clk
     - AXI4-Lite register port, bridge
   * - cap_clk
     - 709.2 ps nominal, asynchronous
     - forwarded with the capture data
     - FIFO write side
   * - scan_clk
     - 5,000 ps
     - tester
     - every register in shift mode

* Transfers between cfg_clk and core_clk are timed at one core period in both directions, with no synchronizer. cfg commands reach the core as a toggle that the core turns into a one-cycle pulse, and core responses return as a toggle. Both ends of every toggle pair are reset while either domain is in reset.
* The asynchronous crossings are the FIFO's Gray pointers, the reset status between cap_clk and core_clk, and the reset status between cfg_clk and core_clk, each through a two-stage ``sync_cell``. A reset asserts asynchronously, so the bridge uses only its own clock's synchronized copy of the other domain's reset. Otherwise two registers of the bridge could see the assertion on different edges and answer one access twice or never. Each synchronizer copy is itself never reset, so each side sees the other's reset while in reset itself. The core end of the request toggle follows the cfg end whenever no request is open, a reset moves a toggle only while the other side ignores it, the core issues no command after its own reset until the cfg side has seen that reset, and a response to a request that was given up is dropped.
* core_rst_n must stay low for at least one core_clk period, and cfg_clk must run whenever core_clk runs. Core accesses are answered with SLVERR for about 3 cfg cycles after the core reset ends, and are never executed then.
* Each reset input has its own ``reset_sync`` (asynchronous assertion, two-stage synchronous release). All other registers use synchronous reset, because no ASAP7 scan flip-flop has an asynchronous one. Every clock-gate enable is ORed with its domain's reset, so reset reaches the registers behind a closed gate.

Reset of one domain alone
-------------------------

* core reset: the filter clears its valid pipeline, its west and east registers and both coefficient sets, playback inputs are ignored, the trainer returns to idle, and the FIFO is flushed. On the cfg side, every register access that needs the core is answered with SLVERR while the core is in reset, including an access that was waiting for the core when the reset began.
* cfg reset: the registers return to their defaults, so CTRL.enable clears and a running record is aborted without a swap. The AXI ready and valid outputs are low during the reset. The filter keeps its active coefficients.
* cap reset: the FIFO is flushed and the core side waits for 16 words again. A record that was using the ADC stream is rejected.

Floorplan
=========

The outline was fixed from the first synthesis. The standard cells came to about 9,640 um2, and scan flip-flops, the clock trees, hold buffers and repair add about 1,900 um2, so 11,500 um2 at 62% gives 18,550 um2 for the cells. The 16 macros take 5,018 um2 (12 x 8.36 x 42, 3 x 8.36 x 28 and 6.08 x 16.8 um). The die is 1.6:1, as the chip floorplan sees it, and the core is 2.16 um inside the die on every side. A die of 198.72 x 124.2 um (24,681 um2) gives a core of 194.4 x 119.88 um (444 rows, 23,305 um2), and cells and taps then take about 62% of the core less the macros. Sizes are multiples of the 0.27 um row and the 0.054 um site, and the die's width is 1.6 times its height to within one site.

* All 16 macros stand in one row along the south edge, unrotated, in mirrored pairs so that the pins of both macros of a pair (left edge, M4) face the channel between them. From west to east: the eight band record macros beside the west inputs, the four ADC record macros and the FIFO at the cap_clk and cap_in pins, and the reference and two accumulator macros under the transform engine and correlator. The channels are 7.83 um wide, which leaves room for the hold buffers that the macro inputs need (about 50 ps at every corner).
* Every macro has a 1.08 um halo. Macros sit flush with the core edge, because rows shorter than 14 um beside a macro get no tap.
* Pins: playback inputs on the upper part of the west edge, playback outputs on the upper part of the east edge, capture inputs and cap_clk on the south edge at the FIFO's channel, and the register port, the other clocks and resets, and the scan ports on the north edge.
* Signal routing uses M2 to M7.

Power grid
----------

The grid has M1 rails, M5 straps of 0.12 um at a 5.4 um pitch, M6 straps of 0.288 um at 2.7 um, and M7 straps of 0.544 um (the widest that the technology allows) at 5.4 um, which are the block's supply pins. M5 straps of 0.216 um at a 1.08 um pitch over each macro reach its M4 supply pins. The macro row draws about 70% of the block's current within 44 um of the south edge, and the feed points of a rail lie up to 16 um from the bottom of the row, so the M6 and M7 pitches are half those of a grid sized for the cells alone and the macro straps are dense. The sign-off analysis takes each macro's Liberty power as well as the power per macro of the statement of work, 5.4 mW per 256 x 32 macro, 7.5 mW per 64 x 64 register file and 8.8 mW for the FIFO's. The chip's own straps above are taken to cross the M7 straps every 21.6 um, VSS half a pitch from VDD, and each crossing is a feed point of the drop analysis. Static drop is held to 3% of the 0.63 V supply per rail at SS, with 1.5 mW in each 256 x 32 macro and 1.0 mW in each register file.

Clock trees
-----------

* Each functional clock runs from its port through one port buffer to its clock_mux, which is an OA222 held by dont_touch, and on to its tree. The cap_clk mux stands at the cap_clk pin in the south, so the capture registers sit on a short branch and the pin-timed cap_in budget needs little hold delay.
* The trees use LVT BUFx12 and BUFx12f cells with a BUFx24 root, routed with the resistance of M5, with a skew target of 30 ps.
* The macro clock pins are taken off their nets before the tree is built. Afterwards each macro gets a leaf buffer of its own, on the net of the nearest leaf buffer of its branch, so that it sees the arrival of the registers around it.
* cfg_clk has far fewer sinks than core_clk, so buffers are added at its root until its mean arrival is within 10 ps of core_clk's, because the 2:1 transfers see the difference as skew.
* The targets are an insertion delay of at most 380 ps on core_clk and cfg_clk and a skew of at most 60 ps within each domain, macro clock pins included, both at SS.

Timing budgets
--------------

* A core stage has 709.2 ps. The setup uncertainty of 20 ps, the late derate of 5% on about 600 ps of clock-to-data path and the register overheads leave about 550 ps of logic, so a 12 x 16 or 16 x 16 multiply takes two stages and the 13-input sum of the filter two.
* The port registers sit at their edges. West inputs have 709.2 - 285 ps inside the block, east outputs 709.2 - 320 ps, and the register port 1,418.4 - 780 ps in each direction. The capture inputs are timed against the cap_clk pin with 355 ps outside.
* Hold is repaired with 8 ps of uncertainty at SS, TT and FF in both modes. Cells added for hold must stay under 7% of standard-cell area.
* SLVT cells are at most 32% of all cells. Clock, hold and repair buffers are never SLVT.

Test and clock gating
=====================

* Full scan in eight balanced chains. The flow swaps the registers for scan flip-flops after the floorplan and stitches the chains by placement. A chain that crosses clock domains gets a lockup latch at each change. No chain ends on the first stage of a synchronizer.
* In shift mode ``scan_mode`` selects scan_clk at a ``clock_mux`` in front of each functional clock, and ``scan_en`` enables every clock gate. The RTL has the scan ports, with ``scan_out`` tied low until the flow stitches the chains.
* Unit-level clock gates (``clock_gate``, the kit's integrated clock gate) stop the transform engine, the correlator, the update, the capture logic and the register file when idle, and the active and shadow coefficient sets between swaps and writes. Synthesis infers no further gates, because it takes no enable behind a clock mux, so the large enable groups have gates in the RTL.

Units
=====

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - clock
     - function
   * - u_filter
     - precorrection_filter (cross_band_fir, coefficient_bank)
     - core
     - west and east registers, own-band delay, two cross-band FIR lanes, shadow and active coefficients
   * - u_capture
     - record_capture
     - core
     - the 12 record macros, capture of three streams, ADC pair shift, record reads
   * - u_fifo
     - capture_fifo
     - cap, core
     - 32 x 46 two-clock FIFO, cap count, elastic start, ADC stream alignment
   * - u_engine
     - transform_engine
     - core
     - 64-point FFT pipeline
   * - u_correlator
     - bin_correlator
     - core
     - reference and accumulator macros, bin classing, multiply-accumulate, gradient read
   * - u_update
     - coefficient_update
     - core
     - lag selection, STEP multiply, saturating update of the shadow set
   * - u_control
     - training_control
     - core
     - record sequencer, engine input, core register accesses, status and counters
   * - u_registers
     - axil_registers
     - cfg
     - AXI4-Lite slave and cfg registers
   * - u_bridge
     - cfg_core_bridge
     - cfg, core
     - toggle handshake of core register accesses

Wrappers: ``clock_gate``, ``clock_mux``, ``sync_cell``, ``reset_sync``, ``record_ram`` (fakeram7_256x32), ``bin_ram`` (fakeregfile_64x64), ``fifo_ram`` (fakeregfile_32x46). The macro inside each memory wrapper is named ``u_macro``. The record macros are ``u_capture/u_record_<lo|hi|adc>_<bank>_<half>/u_macro``, the correlator's are ``u_reference``, ``u_accumulator_lo`` and ``u_accumulator_hi``, and the FIFO's is ``u_fifo/u_storage``. The platform's fakeregfile models have the wrong ports, so the project keeps its own models of all three macros in ``models/``, written from the LEF and Liberty pins. Every macro reads synchronously and returns the old word when one port reads the row that is written in the same cycle.

The unit boundaries and their handshakes are given in ``doc/microarchitecture.rst``.
