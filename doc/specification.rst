=====================================
guanabana-dpd specification
=====================================

guanabana-dpd is the band-crossover predistortion trainer and 2x2 precorrection filter of one output channel of a bandwidth-interleaved arbitrary waveform generator. The generator splits its output into a low band and a high band, each with its own DAC on a shared sample clock, and an analog crossover sums them. Every cycle of core_clk the block takes one sample pair of each band on the west edge, adds to each band a cross-band FIR of the other band, and sends both bands east to the DAC interface. Beside that path a trainer records both input bands and the loopback ADC, measures the cross-band error in 64 frequency bins and updates the FIR coefficients, which swap in on one edge.

The block is built flat, as one level named ``guanabana_dpd``, in the ASAP7 PDK at 1.41 GHz, and from release 3.0 also at 1.6 GHz. Ports, registers and the outcome of colliding requests are given in the interface description (``doc/interface.rst``). The design review table is ``doc/design_review.rst``.

RTL freeze
==========

The RTL was frozen at commit 3882817, after the first routed layout met timing in both modes at every corner and the testbench reached 99% of lines, 97% of branches and 29 of 30 mutants. The outline is fixed with it: die 198.72 x 124.2 um (24,681 um2, 1.6:1), core 194.4 x 119.88 um (23,305 um2). From then on an RTL change needs a reason from a report, a review or a failing test, recorded in ``runs/``.

The outline first fixed at the freeze had a 1.6:1 core in a die of 198.72 x 125.82 um, which is 1.579:1. The statement of work fixes the outline that the chip floorplan sees, which is the die, so the die was brought to exactly 1.6:1 after the freeze by taking six rows (1.62 um) off the core. The RTL did not change, and the layout was closed again on the new outline (``runs/outline.rst``).

Release 1.1 added the output mute (OUTPUT_MUTE) as an ECO on the routed database of release 1.0, with the two mute registers, their decode and read-back, a gate ahead of the east data gates of each band and a gate pair in the trainer's enable. Release 1.2 prepared the block for a full-mask tape-out. A second ECO on the routed database of release 1.1 added islands of spare cells in the base layers, so that a later fix needs new metal and via masks only, and a metal revision field in INFO that such a fix raises. Release 1.3 added the trainer's hold-off after an unmute in metal and via layers alone, built from release 1.2's spares. The RTL, testbench and document changes of the three releases stood as patches that the build applied to a copy of the frozen sources.

Release 2.0 is the next base-layer revision. It folds the three patches into the sources, adds clock gates to the macro clocks and to the register groups that hold a value (Release 2.0 clock gating plan), and places the spare islands in the base flow (Spare cells). Ports, pins, pin order, outline, clocks, modes, function and memories are those of release 1.3. The sections that describe how a 1.x release was built are kept as the record of those releases.

Release 3.0 builds the same function in two speed grades, 1.41 GHz and 1.6 GHz, from one RTL (1.6 GHz speed grade). Its RTL differs from release 2.0's by INFO's version, 5, and by the checks of the clock gate enables of review finding P-7, and it was frozen at commit 6025a19, after both grades' first full pass.

Release 3.2 changes the record bank rule (Record sequence, step 2) and rebuilds both grades in the base layers, in release 3.1's outlines. Its RTL differs from release 3.1's by that rule, an assertion on it and INFO's version, 7, and stands at commit 7065c4a.

Sizing parameter
================

``TAPS`` is the number of taps of each cross-band term, 4 to 12. We write ``F = floor(TAPS / 2)`` and ``P = TAPS - 1 - F``, so the taps of band b cover lags ``j = -P .. F`` of the other band. Coefficient index ``i = j + P`` runs from 0 (lag -P, the oldest sample) to TAPS - 1 (lag +F, the newest).

TAPS is set to 12 (F = 6, P = 5, 4.3 ns of leakage span at 2.82 GS/s). Trial syntheses of the whole block gave 59,306 cells at TAPS 8 and 70,519 at TAPS 12, so a tap costs about 2,800 cells (``runs/trial_synthesis.rst``). Even at the top of the range the block stays below the 85,000 cells first planned, so the planned size is corrected to 70,500 cells and nothing is added to reach the old figure.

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

Output mute
-----------

* OUTPUT_MUTE is a cfg register, reset by cfg reset only. Its bits act on the east data registers of their bands, which load zero while their band's bit is set, in the same way as while the word's valid is low. Valid and everything upstream of the east registers are unchanged, so the latency stays 10 cycles and the swap rule holds for every word that is not muted.
* The register's output reaches the east registers in the same core cycle, like the other cfg-to-core transfers. A write takes effect at the core edge after the cfg_clk edge of its handshake, so each east word is wholly muted or not.
* The two OUTPUT_MUTE registers are scan flip-flops in the cfg_clk part of chain 0, so that the east data and the trainer enable stay testable. Release 1.1 put them at the head of chain 0, and from release 2.0 the chains are stitched by placement with every other register. Shift leaves the mute in a random state, so a cfg reset must follow test, as for every other cfg register. A core reset must follow test as well. From release 2.0 the filter's west and east port registers of a band stand behind that band's gate, which opens only for a valid word or a core reset, so after shift they keep the shifted data until then, and a stale west word would feed the other band's cross term (review finding P-9).

Trainer
=======

A record is 1,024 samples (512 words) of each of three streams: the low band and the high band as they leave the west register (zero where invalid), and the loopback ADC. Records alternate between two banks. Each bank has two 256 x 32 macros per stream, one word in bits 23:0 of each macro word, word address ``a`` in macro ``a[8]`` at row ``a[7:0]``.

Record sequence
---------------

1. Software writes STEP, BAND_EDGE, TRIGGER_OFFSET and GRAD_SHIFT, sets CTRL.enable and writes TRIGGER.
2. TRIGGER reaches the core as a one-cycle arm. It is accepted only when the trainer is idle, CTRL.enable is set and the core is out of reset. Otherwise it is ignored and TRIGGER_IGNORED counts it. An accepted arm in core cycle a samples STEP, BAND_EDGE, TRIGGER_OFFSET and GRAD_SHIFT for this record, selects the bank that is not readable, and starts capture.
3. Capture cycle k is core cycle a + 1 + k. In capture cycles 0 to 511 the band words in the west register are written to band addresses 0 to 511. The ADC stream is recorded from ``q = floor(TRIGGER_OFFSET / 2)`` cycles later: ADC record word k (k = 0 .. 511) is the ADC stream word of capture cycle q + k when TRIGGER_OFFSET is even. When it is odd, ADC record word k takes its earlier sample from the later sample of stream word q + k and its later sample from the earlier sample of stream word q + k + 1, which shifts the pairs by one sample. ADC_STAMP holds the cap count of stream word q.
4. A record is rejected when any ADC stream word it uses is missing (see the capture FIFO below). A rejected record sets STATUS.fifo_error, is counted in RECORD_COUNT.rejected, and is neither trained on nor swapped.
5. The transform engine then reads the bank in overlap-save blocks, the correlator accumulates the gradients, the gradients are inverse transformed and the shadow coefficients updated, and the active set takes the shadow set on one edge (the swap).
6. With CTRL.continuous and CTRL.enable set, the next capture starts in the swap cycle, the cycle at whose end the active set changes, or in the cycle after a rejection. So every record is played wholly with the newest coefficient set, and a rejected record does not stop continuous training.

The update of band b is skipped, and STATUS.lo_skipped or STATUS.hi_skipped is set, when band b's west valid was low in any of the 512 capture cycles. The cross term of that band then never reached the DAC, so its gradient says nothing about its coefficients.

Clearing CTRL.enable, by software or by a cfg reset, while the trainer is busy aborts the record. The trainer stops the capture, restores the shadow set from the active set in one cycle, sets STATUS.aborted and returns to idle. Frames already inside the transform engine drain out with the engine running, and update results that leave its pipeline after the abort are never written, because the trainer passes update writes to the shadow set only during the update phase. An aborted record therefore leaves the active set unchanged and the shadow set equal to the active set, even when the update had started. Shadow coefficients that software wrote without a swap before the record are discarded with it. No swap follows an abort, and an aborted record does not count as ended for the record window.

A muted band never reaches the ADC as it would in playback, so a record that sees a muted output would train the coefficients on a wrong error. The trainer therefore takes its enable as CTRL.enable with no OUTPUT_MUTE bit set. Setting a mute bit aborts a busy trainer as clearing CTRL.enable does, in every phase, and makes TRIGGER count as ignored. The trainer sees the mute at the core edge of the first muted east word, and the edges that follow are given in the interface description. The mute does not touch COEF_SWAP and shadow writes, because after the abort the shadow set holds only the active set or what software wrote.

Hold-off after an unmute
------------------------

A record's ADC words are the loop's response to earlier east words: the DACs, the analog crossover, the ADC and the capture FIFO lie between the east register and the ADC stream. A record that starts soon after a mute clears can therefore take ADC words that respond to muted east words, whatever its band words are. From release 1.3 on the trainer arms no record until every ADC word that the record can take responds to unmuted east words, for every TRIGGER_OFFSET and every loop that software can calibrate.

*Bound.* Let L be the delay, in core cycles, from an east word in the east register to the last ADC stream word that it moves. A calibrated TRIGGER_OFFSET makes ADC record word k the response to band record word k. Band word k is in the west register in capture cycle k and reaches the east register 10 cycles later, and ADC record word k is the stream word of capture cycle q + k, and of q + k + 1 too for an odd offset. TRIGGER_OFFSET is at most 4,095, so q is at most 2,047, and the longest loop path that software can calibrate is 2,047 + 1 - 10 = 2,038 cycles. Let a be a record's arm cycle, the cycle of its capture start, so that capture cycle k is core cycle a + 1 + k. The earliest ADC word that any record takes is the stream word of capture cycle 0 (TRIGGER_OFFSET 0), in core cycle a + 1. With the mute cleared at edge h, so that east words from edge h + 1 on are unmuted, that word and every later one respond to unmuted words when a + 1 - L >= h + 1, that is a >= h + L. The earliest arm after a hold-off is h + 2,051, so the hold-off covers every loop whose response ends within 2,051 cycles of the east word: the longest calibrated path of 2,038 cycles and 13 cycles (26 samples) more. The trained lags reach P = 5 samples, three words, behind the aligned sample at TAPS = 12, so the 13 cycles leave the loop's response more than four times the span that the trainer uses.

*Length.* The hold-off counts with bit 11 of the capture FIFO's expected count, the count of the ADC stream word that the FIFO gives in the next cycle. The count rises by one in every core cycle and is loaded only at the FIFO's start, so while the stream runs the bit toggles every 2,048 cycles. The trainer sees the mute clear at edge h + 1, as it sees a mute set, and the hold-off then waits for the bit to be high, then for it to be low, then for it to be high again, which takes at least one whole low half period. It ends at the edge e that follows the first cycle, after that low half period, in which the expected count reads 2,048 modulo 4,096, and e lies 2,050 to 6,145 core cycles after h, as the count's phase falls. A TRIGGER command in the cycle after e or later is taken at once. A TRIGGER that waits is taken in the cycle after e too, so its arm cycle, the capture start, is e + 1, 2,051 to 6,146 cycles (1.45 to 4.36 us) after h. With TRIGGER_OFFSET 0 such a record's ADC_STAMP reads 2,050 modulo 4,096.

* A mute bit set again starts the hold-off again.
* While the ADC stream does not run, after a core reset or a cap reset until the FIFO's start, a running hold-off stands at its beginning, and it counts in full once the stream runs. The start reloads the count, so the hold-off never counts across it.
* A core reset and a cfg reset that overlap, both seen asserted in one core cycle, as at power-up, end it, so the first record after power-up needs none. Resets one after the other do not.

*TRIGGER during the hold-off.* A TRIGGER that the trainer accepts (idle, CTRL.enable set, no mute bit set) during the hold-off waits, and its record starts at e + 1, with STEP, BAND_EDGE, TRIGGER_OFFSET and GRAD_SHIFT as they are in the cycle after e, so writes during the wait apply to the waiting record. While it waits, the trainer answers as in capture: STATUS.phase reads 1, a further TRIGGER is ignored and counted in TRIGGER_IGNORED, and shadow writes and COEF_SWAP get SLVERR without effect. A mute, a cleared CTRL.enable (by a write or by a cfg reset) or a core reset drops the waiting TRIGGER, and the trainer returns to idle with STATUS.aborted unchanged, because no record had started and no shadow coefficient had changed. A TRIGGER outside a hold-off is armed at once, as in release 1.2. A TRIGGER after an unmute is still accepted, but its record may start up to 6,146 cycles after the clearing edge, later than in release 1.2, so software learns the end of a record from STATUS.phase or RECORD_COUNT rather than from a fixed wait, and a further TRIGGER that such a wait times falls into the waiting TRIGGER and is ignored. A waiting TRIGGER that a mute, a cleared CTRL.enable or a core reset drops leaves no trace: STATUS returns to idle with aborted clear, and RECORD_COUNT and the shadow set are unchanged. It also waits while the ADC stream has not started, with cap_rst_n held or after a core or cap reset until the FIFO's start. A stopped cap_clk is not seen, so the record arms when the hold-off ends and is rejected. In continuous mode every capture after the first starts from a swap or a rejection, never from idle, so the hold-off bears only on the TRIGGER that starts the training.

*Each reset alone.*

* cfg reset: CTRL.enable clears, so a waiting TRIGGER is dropped. A mute that was set clears at the reset, and the hold-off runs from that edge, as after a write that clears it.
* core reset: a waiting TRIGGER is dropped and the trainer is idle. The FIFO restarts, so a running hold-off stands at its beginning until the stream runs again and then counts in full. A hold-off that was not running stays so, and a TRIGGER after the reset is armed at once.
* cap reset: the FIFO restarts. A running hold-off stands at its beginning until the stream runs again and then counts in full, and a waiting TRIGGER keeps waiting.

A core and a cfg reset that overlap are taken as power-up and end the hold-off, so that the first TRIGGER after power-up arms at once, as in release 1.2. If OUTPUT_MUTE was set, the cfg reset clears it, and a record after both resets can take responses to muted words when TRIGGER_OFFSET is below the loop. The core reset moves the ADC stream's alignment too, so software calibrates TRIGGER_OFFSET after it before it trains, and a calibrated offset takes no such response.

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

The trainer requests one bin a cycle. The register file reads the word on the next edge, and the band's word is registered whole (64 bits) on the edge after that, with gradient_valid. The rounding, clipping and negation act between that register and the trainer's engine input register, which takes the bin on the third edge after the request. The register file's clock pin sits behind its own gate, so its read data arrives late, and in release 3.0 the scaling after it failed setup at 625 ps. Release 3.1 registers the word in place of the scaled pair on the same edge, so the read keeps its latency of two cycles to gradient_valid (GRADIENT_LATENCY) and a record trains in the same number of cycles.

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

The core side waits after any reset until it sees 14 words. It then reads the fourteenth word and, two cycles later, takes its count less 13 as the expected count, and drops older words that are behind it. With no gaps that is the cycle in which 16 words are visible. Starting by count rather than by occupancy keeps the distance between the two sides the same (19 to 20 core cycles from the sampling cap edge, by the phase of cap_clk) when cap_in_valid has gaps during the start. A fixed position is read rather than the newest word, because two words can become visible in one cycle, and the older one would then be due before it could be popped. From then on the expected count rises by one every core cycle, and each core cycle gives one ADC stream word:

* the head word, popped, when its count equals the expected count,
* a missing word (data zero) when the FIFO is empty, or when the head word's count is ahead of the expected count (the head word stays),
* a missing word when the head word's count is behind the expected count (the head word is popped and dropped).

Ahead and behind are decided by the sign of ``(head count - expected count) mod 2^22`` read as a 22-bit signed number, so the comparison holds across the wrap of the count. A cap_in_valid low cycle, a word lost to a full FIFO and an empty FIFO all show as missing stream words at the place where the sample belongs, so the alignment of the stream to core cycles never moves, and a record that uses a missing word is rejected. A reset of either side flushes both sides. Each side raises a flush request on its own reset and holds it until the other side acknowledges through the reset-status synchronizers, so even a reset shorter than a synchronizer delay flushes both pointers. The core side then waits for 16 words again.

cap_clk is forwarded from the loopback ADC, which runs from the same reference as core_clk, so the two clocks have the same frequency and an unknown, slowly wandering phase. The FIFO absorbs the phase: from the phase at the FIFO's start it takes a wander of up to 11 cap_clk periods earlier, which fills it, and 14 periods later, which empties it, without a missing word. These are the margins at the testbench's cap_clk phase, where a run that moved cap_clk by one period a record lost its first words at 12 and at 15 (testbench notes, Capture FIFO steps); over the phases the distance of 19 to 20 cycles can move each by one period. A larger wander behaves as a frequency offset. A lasting frequency offset is a fault: it fills or empties the FIFO, and the records that meet missing words are rejected. The distance between the two sides is set at the elastic start and can differ by one word from one start to the next, depending on the phase at which the pointers cross, so the ADC stream can move by one pair after a core or cap reset. Software calibrates TRIGGER_OFFSET after such a reset.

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
* Each reset input has its own ``reset_sync`` (asynchronous assertion, two-stage synchronous release). All other registers use synchronous reset, because no ASAP7 scan flip-flop has an asynchronous one. Every gate in front of registers with a reset has its enable ORed with its domain's reset, so reset reaches the registers behind a closed gate. The macro gates and the gates of the FIFO's queue and probe count and of the bridge's held response take no reset, because nothing behind them is reset.

Reset of one domain alone
-------------------------

* core reset: the filter clears its valid pipeline, its west and east registers and both coefficient sets, playback inputs are ignored, the trainer returns to idle, and the FIFO is flushed. On the cfg side, every register access that needs the core is answered with SLVERR while the core is in reset, including an access that was waiting for the core when the reset began.
* cfg reset: the registers return to their defaults, so CTRL.enable clears and a running record is aborted without a swap. OUTPUT_MUTE clears at the first cfg_clk edge of the reset, so playback carries data in both bands during and after the reset. The AXI ready and valid outputs are low during the reset. The filter keeps its active coefficients.
* cap reset: the FIFO is flushed and the core side waits for 16 words again. A record that was using the ADC stream is rejected.

Floorplan
=========

The outline was fixed from the first synthesis. The standard cells came to about 9,640 um2, and scan flip-flops, the clock trees, hold buffers and repair add about 1,900 um2, so 11,500 um2 at 62% gives 18,550 um2 for the cells. The 16 macros take 5,018 um2 (12 x 8.36 x 42, 3 x 8.36 x 28 and 6.08 x 16.8 um). The die is 1.6:1, as the chip floorplan sees it, and the core is 2.16 um inside the die on every side. A die of 198.72 x 124.2 um (24,681 um2) gives a core of 194.4 x 119.88 um (444 rows, 23,305 um2), and cells and taps then take about 62% of the core less the macros. Sizes are multiples of the 0.27 um row and the 0.054 um site, and the die's width is 1.6 times its height to within one site.

* All 16 macros stand in one row along the south edge, unrotated, in mirrored pairs so that the pins of both macros of a pair (left edge, M4) face the channel between them. From west to east: the eight band record macros beside the west inputs, the four ADC record macros and the FIFO at the cap_clk and cap_in pins, and the reference and two accumulator macros under the transform engine and correlator. The channels are 7.83 um wide, which leaves room for the hold buffers that the macro inputs need (about 50 ps at every corner).
* Every macro has a 1.08 um halo. Macros sit flush with the core edge, because rows shorter than 14 um beside a macro get no tap.
* Pins: playback inputs on the upper part of the west edge, playback outputs on the upper part of the east edge, capture inputs and cap_clk on the south edge at the FIFO's channel, and the register port, the other clocks and resets, and the scan ports on the north edge.
* From release 2.0 the floorplan does not place the pins itself. It reads ``flow/pins.def``, which ``scripts/pin_list.py`` generated from release 1.3's final DEF, and gives every signal pin the shape, layer and place that it has there. It stops when a pin of that file is no port of the netlist or a port has no pin in it. The sign-off configuration holds the ports, the pins, the pin order and the outline against the same file, so release 2.0 keeps release 1.3's pins.
* Signal routing uses M2 to M7.

Power grid
----------

The grid has M1 rails, M5 straps of 0.12 um at a 5.4 um pitch, M6 straps of 0.288 um at 2.7 um, and M7 straps of 0.544 um (the widest that the technology allows) at 5.4 um, which are the block's supply pins. M5 straps of 0.216 um at a 1.08 um pitch over each macro reach its M4 supply pins. The macro row draws about 70% of the block's current within 44 um of the south edge, and the feed points of a rail lie up to 16 um from the bottom of the row, so the M6 and M7 pitches are half those of a grid sized for the cells alone and the macro straps are dense. The sign-off analysis takes each macro's Liberty power as well as the power per macro of the statement of work, 5.4 mW per 256 x 32 macro, 7.5 mW per 64 x 64 register file and 8.8 mW for the FIFO's. The chip's own straps above are taken to cross the M7 straps every 21.6 um, VSS half a pitch from VDD, and each crossing is a feed point of the drop analysis. Static drop is held to 3% of the 0.63 V supply per rail at SS, with 1.5 mW in each 256 x 32 macro and 1.0 mW in each register file.

Clock trees
-----------

* Each functional clock runs from its port through one port buffer to its clock_mux, which is an OA222 held by dont_touch, and on to its tree. The cap_clk mux stands at the cap_clk pin in the south, so the capture registers sit on a short branch and the pin-timed cap_in budget needs little hold delay.
* The trees use LVT BUFx12 and BUFx12f cells with a BUFx24 root, routed with the resistance of M5, with a skew target of 30 ps.
* From release 2.0 every macro clock pin is behind a clock gate of its own, the ``u_clock_gate``, ``u_read_gate`` or ``u_write_gate`` of its memory wrapper (20 pins, 19 on core_clk and the FIFO's write clock on cap_clk). Before the tree is built, each such pin stays on its gate's output net, and the gate is moved beside the pin, just outside the macro's halo on the pin's side and at the pin's height, and legalized there. The tree builder then takes the gate's clock pin as a sink, like a register's, and puts one buffer of its own between the gate and the macro pin. The macro pins count in the skew and insertion of their domain.
* A macro clock pin without a gate of its own is taken off its net before the tree is built, and afterwards gets a leaf buffer of its own on the net of the nearest leaf buffer of its branch, so that it sees the arrival of the registers around it. This was the method of releases 1.0 to 1.3, and the tree step keeps it for any such pin, although release 2.0 has none.
* cfg_clk has far fewer sinks than core_clk, so buffers are added at its root until its mean arrival is within 10 ps of core_clk's, because the 2:1 transfers see the difference as skew.
* The targets are an insertion delay of at most 380 ps on core_clk and cfg_clk and a skew of at most 60 ps within each domain, macro clock pins included, both at SS.

Timing budgets
--------------

* A core stage has 709.2 ps. The setup uncertainty of 20 ps, the late derate of 5% on about 600 ps of clock-to-data path and the register overheads leave about 550 ps of logic, so a 12 x 16 or 16 x 16 multiply takes two stages and the 13-input sum of the filter two.
* The port registers sit at their edges. West inputs have 709.2 - 285 ps inside the block, east outputs 709.2 - 320 ps, and the register port 1,418.4 - 780 ps in each direction. The capture inputs are timed against the cap_clk pin with 355 ps outside.
* Hold is repaired with 8 ps of uncertainty at SS, TT and FF in both modes. Cells added for hold must stay under 7% of standard-cell area.
* SLVT cells are at most 32% of all cells. Clock, hold and repair buffers are never SLVT.

Spare cells
-----------

Spare cells stand in islands in free sites of the standard-cell rows. Every island holds the same mix, its inputs are tied low and its outputs are left open, so a later fix can build logic there by changing metal and vias alone. From release 2.0 the base flow places the islands in its placement step, ahead of the clock trees and routing. Releases 1.2 and 1.3 had them from an ECO on release 1.1's routed database.

The mix follows release 1.1's change, which took 30 cells and 4 repair cells: 7 inverters, 5 AND3, 5 AND2, one AND4, one AND5, 2 AOI22, 2 AO21, 3 OR2, one OR3, one NOR3, 2 scan flip-flops, and 2 BUFx3 and 2 INVx1 from repair. Built from spares, the AND4 and AND5 become NAND-NOR pairs and each AO21 an AOI21 and an inverter, which makes 40 spares. An island therefore carries mostly inverters, two-input gates and AND3, one scan flip-flop and the complex gates once each:

.. list-table::
   :header-rows: 1

   * - cell
     - per island
     - sites
   * - INVx1, INVx2
     - 3, 1
     - 9, 4
   * - BUFx2, BUFx4
     - 1, 1
     - 5, 7
   * - NAND2x1, NOR2x1, AND2x2, OR2x2
     - 2, 2, 2, 1
     - 12, 12, 12, 6
   * - NAND3x1, NOR3x1, AND3x1, OR3x1
     - 1, 1, 2, 1
     - 11, 11, 12, 6
   * - AOI21x1, OAI21x1, AOI22x1, OAI22x1
     - 1 each
     - 8, 8, 10, 10
   * - XOR2x1
     - 1
     - 12
   * - SDFHx1
     - 1
     - 25
   * - TIEHIx1 (spare)
     - 1
     - 3
   * - TIELOx1 (ties the island's inputs)
     - 4
     - 12

The gates are RVT, which leaks least and lowers the SLVT share a little. The scan flip-flop and the tie cells are LVT, as the netlist's scan flip-flops and tie cells are. An island has 25 spare cells and 4 tie cells in 195 sites (2.84 um2). Its 55 spare inputs are spread over the four TIELO cells, at most 14 loads each, on a tie net of a few microns. Spares cannot be resized in metal, so release 1.1's INVx3, OR2x4 and SLVT cells become x1 or x2 RVT spares, with a spare BUFx4 where a net needs more drive.

A fix takes its spares within a reach, the distance (x plus y) from a spare to the place of the cell that it stands for. One reach, ``spare_reach`` in ``flow/spares.tcl``, serves the island query's cover step, the floorplan check and ``make spare-query``, in the macro channels as elsewhere. It is 25 um, set by timing at the 1.6 GHz grade's 625 ps and by the area that the outline leaves.

A spare gate costs time in proportion to its distance, because the wire runs from the path out to the spare and back. ``make spare-delay`` (``scripts/spare_wire_delay.tcl``) measures this on a routed database at SS. It moves a register's D net onto a free spare's input, drives the D pin from the spare's output, and takes the loss of setup slack, which includes the 5% late derate. We ran it on release 2.0's final layout at 625 ps, with 14 registers (seven at which the example fix below stands, one on the FIFO's core side and one of each other unit) and spares 1 to 41 um away, and fitted a straight line to the trials of each kind (run record Spare reach at 625 ps):

.. list-table::
   :header-rows: 1

   * - spare
     - added delay at SS
     - at 8 um
     - at 25 um
     - furthest trial above the line
   * - NAND2x1
     - 28.7 ps + 2.73 ps per um (75 trials)
     - 50.5 ps
     - 97.0 ps
     - 50.4 ps
   * - INVx1
     - 18.3 ps + 2.84 ps per um (76 trials)
     - 41.0 ps
     - 89.3 ps
     - 50.1 ps

The trials above the line are registers whose D net has a weak driver or other loads, because the wire out to the spare loads that driver too.

Release 1.3's fix (Hold-off in spare cells) put one spare gate into each existing path that it joined, and its longest new path ran through five spare gates between two of its flip-flops (busy, standing, restart_n, term_1 and gate_1). At 625 ps a stage keeps about 455 ps of logic after the uncertainty, the derates and the register overhead (1.6 GHz speed grade, Stage budget at 625 ps). Without the derate, five NAND2x1 spares at reach r take 5 (28.7 + 2.73 r) / 1.05 ps, which stays within 455 ps up to r = 24.5 um (27.2 um with INVx1 spares). At 25 um they take 462 ps, 7 ps more than the stage, so a fix of five spare gates in series at the full reach takes one of them nearer, or four at most at 25 um (370 ps). A single spare gate at 25 um adds 97 ps, and up to about 147 ps behind a weak driver, so a fix joins an existing path at that distance only where the path keeps that much slack, and otherwise takes a nearer spare. On release 2.0's layout at 625 ps the registers of the example fix that the script times keep 180 to 276 ps, except the FIFO's input register (``u_fifo.input_valid``), a capture port path that misses by 3.2 ps before any fix.

A shorter reach needs more islands, at 2.84 um2 each. Release 2.0 stands at 64.0% of the core less the macros, so about 180 um2 remain below the utilization limit of 62 +/- 3% for all that the 1.6 GHz grade adds. The island query on release 2.0's final layout gives these counts, against the 60 islands of the committed list, which came from the global placement:

.. list-table::
   :header-rows: 1

   * - reach
     - islands
     - area beyond release 2.0's islands
   * - 25 and 30 um
     - 61
     - none
   * - 20 um
     - 80
     - 57 um2
   * - 16 um
     - 90
     - 85 um2
   * - 12 um
     - 135
     - 213 um2
   * - 8 um
     - 256
     - 557 um2

From 25 um up the count no longer falls, because the two grids, the channel mouths and one island on each of the eight channels' centre lines set it. So 25 um is the largest reach that the timing allows and the shortest that adds no island. The query's earlier 8 um would keep a gate within about 50 ps, but its islands would take three times the area that is left.

The example fix of release 1.3's size (``tests/cases/spare_query_needs.txt``: 3 flip-flops and 16 gates at the capture, FIFO cap_clk and correlator registers) takes its spares within 14.6 um on release 2.0's final layout, and a second fix at the same places within 23.7 um. A third finds no free flip-flop within 25 um of the FIFO's flag register.

Placement
---------

The placement step finds the islands by query on the timing-driven global placement and creates their cells at the island points. Repair and detailed placement follow, and detailed placement spreads each island into the free sites around its point. The query has four steps:

* A coarse grid of 27.0 x 21.6 um, centred on the core, so that no point above the macro row is further than 13.5 + 10.8 = 24.3 um from a grid point. A point that falls on a macro moves north to the first free row above it when no island stands within half a pitch there, which gives the rows above the low correlator macros two islands.
* A fine grid of 13.5 x 10.8 um over the middle 80% of the registers of the control units (u_registers, u_bridge, u_control, u_fifo and u_update), wherever no island stands within half a fine pitch. The register port is tall and narrow (the middle 80% of its registers span 52 um of height in release 2.0), so it gets islands along its length.
* Where a fine point falls among the macros, it moves north to the mouth of the channel that holds the unit's logic. The mouths are spaced against each other alone, because logic in the channels draws from them.
* A cover step brings every register within 25 um of an island point, measured as the sum of the x and y distances. While registers are out of reach, the candidate point that brings the most of them within reach becomes an island. The candidates are the registers' own points, rounded to a 1.35 um lattice (5 rows, 25 sites), or moved onto the centre line inside a macro channel. Where that point is refused, for a register beside a macro's halo, in front of a pin edge or near the core's edge, the candidate is the nearest free lattice point within 10.8 um, searched ring by ring in a fixed order, and inside a channel the nearest point up or down its centre line. Ties go to the lowest, then the westernmost point.

A point is refused within 3 um of a macro (its 1.08 um halo and the wires to its pins), within 8 um of a macro's pin edge and 3 um beyond its ends, in a channel under 12 um wide between two macros, on a placement blockage and within 2.16 um of the core's edge. The channels are 7.83 um wide, so the first three steps put no island in them. A cover island is the one exception. It may stand in a channel on the centre line alone, which keeps 3 um from both macros (6.0 of the 7.83 um) and leaves the strips along the macro pins to the memories' pin logic and hold buffers. From there it reaches the whole width of the channel and 22 um up and down.

On release 2.0's global placement, 652 of the 10,438 registers lay beyond 25 um of the islands of the first three steps, and the query gave 60 islands. Fourteen coarse points in the macro row were refused, ten on macros and four in front of pin edges.

.. list-table::
   :header-rows: 1

   * - step
     - islands
   * - coarse grid
     - 34, two of them moved north of the correlator macros
   * - fine grid
     - 11 (8 over u_registers, 2 over u_update, one over u_control)
   * - channel mouths
     - 6
   * - cover
     - 9 (``spare_51`` to ``spare_59``), on the centre lines of the eight channels, two of them in the channel between the low band's bank 1 macros

The islands hold 1,500 spare cells and 240 tie cells. Their list is committed with the flow, and the placement step stops when the query gives other islands, so a later change finds every spare where this release put it. ``make islands`` runs the placement step up to the query and writes the list anew.

A change is built from the spares nearest to the places of its cells, within the 25 um reach. The query sees the global placement, and repair and detailed placement then move registers, so the floorplan check holds the final layout to 25 + 2.7 um. The allowance comes from the first run of the query, where 99% of the registers moved by less than 2.6 um (run record Release 2.0: spare islands in the base flow). The check also builds three changes of release 1.1's size (34 cells from 40 spares) from the spares of the final layout and requires every spare within the same 25 + 2.7 um. They stand at the register port's registers, at the registers of the trainer's control, and at the FIFO's core-side control (its pointers, fetch, flags and core-side synchronizers, in the channel between two ADC record macros). One island holds 4 inverters and such a change takes 11, so in a channel it also draws from the channel's mouth.

Release 2.0's final layout gives these figures in the floorplan check:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
   * - registers within reach
     - all 10,438 within 24.9 um of an island point, the worst in the filter's high lane
   * - cap_clk registers
     - all 82 within 21.9 um
   * - worst capture, correlator and FIFO register
     - 21.5, 23.7 and 23.5 um
   * - change at the register port
     - spares at most 13.0 um from their cells, 8.9 um on average
   * - change at the trainer's control
     - at most 14.4 um, 8.2 um on average
   * - change at the FIFO's core side
     - at most 26.2 um, 21.6 um on average
   * - spare and tie cells
     - 1,740 in 60 islands
   * - their area
     - 170.6 um2, 1.5% of the standard-cell area
   * - utilization of the core less macros
     - 64.0%, of which the islands take 0.9 points

Release 1.2's rule, the first three steps alone, left the registers deep in the macro channels up to about 60 um from an island and every cap_clk register out of reach. On one layout of release 1.3's RTL the cover islands brought the worst capture register from 59.7 to 20.4 um and the worst cap_clk register from 33.4 to 23.9 um (run record Release 2.0: spare islands in the base flow). No change has yet been built at the capture or correlator registers.

The spare gates, the tie cells and the tie nets carry dont_touch in the database, so no later repair removes or resizes them. The spare flip-flops carry none, because a dont_touch register stops the tree builder. They have no timed path, and the floorplan check finds each of them in its island on the final layout. DEF does not carry the flag, so an ECO that starts from DEF sets it again on every spare gate, tie cell and tie net before any repair. The names give the island and the cell (``spare_07_nand2x1_1``, ``spare_07_tie_0``), so that an ECO script can find them by query.

Using a spare flip-flop
-----------------------

A spare scan flip-flop has its clock, D, SI and SE tied low, and is on no clock tree and no scan chain. A fix that uses one as a register connects the pins below. The spare gates and tie nets that the fix reconnects have their dont_touch cleared first, because it refuses every connection change, and set again afterwards.

* CLK to the output net of a leaf buffer, that is a clock buffer whose net drives register clock pins directly, on the same branch as the logic that the register joins: behind the same clock gate, or ungated. Nets are chosen by their loads, never by their names, because some ``clknet_leaf_*`` nets feed buffers and gates. The ungated cfg_clk leaves stand only around the register port. Every cap_clk leaf is ungated. In release 2.0 seven cap_clk leaf nets drive the 82 cap_clk registers, in and above the FIFO's channel and in the channel between the second pair of ADC record macros, and an eighth drives chain 0's second lockup latch alone. The FIFO's write gate takes its clock from the net of the tree's root buffer, which is no leaf. The new sink goes under ``except`` in the fix's frozen clock tree entry.
* D from its logic, with a spare buffer ahead of D where hold is short. Hold is checked at SS, TT and FF in both modes, SI's shift path included.
* SE to the scan enable net of its neighbours, and SI between two neighbouring flip-flops of the same clock on one chain: chain 0's cfg_clk part for a cfg_clk register, chain 0's cap_clk part (80 flip-flops between its two lockup latches) for a cap_clk register, and any core_clk part of the eight chains for a core_clk register. The scan list then gains the register, and since each SDFHx1 inverts along the chain, the shift test takes the new length and polarity from that list.

From release 2.0 a cap_clk register is within reach of this procedure. The cover islands ``spare_58`` and ``spare_51`` stand on the centre lines of those two channels, and the floorplan check finds every cap_clk register within 21.9 um of an island point. No fix has yet built a cap_clk register from a spare.

Hold-off in spare cells
-----------------------

Release 1.3 built the hold-off from release 1.2's spares, in metal and via layers alone, and this section records how. From release 2.0 the hold-off is part of the trainer's RTL and is synthesized and placed with it, so every spare of release 2.0's islands is free. The fix took three spare flip-flops and 16 spare gates, and moved seven loads of release 1.2 to the fix and bit 0 of METAL_REVISION to its TIEHI. No cell was added, removed, resized or moved.

Each flip-flop holds its register as its D pin takes it and gives the complement at QN, so the logic reads the registers inverted:

.. list-table::
   :header-rows: 1

   * - register
     - D
     - QN
   * - holdoff[1], set until the prescaler's low half period starts (states 11 and 10)
     - clear_n and (restart or (holdoff[1] and (holdoff[0] or prescale)))
     - not holdoff[1]
   * - holdoff[0], set while the hold-off waits for the prescaler high (states 11 and 01)
     - clear_n and (restart or (not prescale and busy))
     - not holdoff[0]
   * - trigger_held_n, low while a TRIGGER waits
     - not (not free and not rst and enable and (held or TRIGGER))
     - held

with free = not holdoff[1] and not holdoff[0], busy = not free, restart = mute[0] or mute[1] or (not streaming and busy), and clear_n = not rst or not cfg_reset_seen. Three nets of release 1.2 move to the fix:

* The trainer's arm gate, an AND3 of the TRIGGER decode, the trainer enable and the idle term, takes (TRIGGER or held) and (free and idle) in place of the decode and the idle term. Its output is then the arm, with one gate more on the TRIGGER decode's path. The arm keeps the idle term, because release 1.2's state logic takes an arm in idle alone.
* The idle term's other loads (shadow write, COEF_SWAP, their SLVERR and the TRIGGER_IGNORED count) take idle and not held.
* The STATUS read's phase bit 0 takes the phase bit or held.

The inputs come from release 1.2's nets: the two mute bits (``eco_mute_0_out``, ``eco_mute_1_out``), the trainer enable and its complement, the QN of ``u_fifo.expected_count[11]`` and its inverter, the QN of ``u_fifo.phase[2]`` (STREAMING is the only phase with bit 2 set), the QN of the cfg reset synchronizer on core_clk, and the core reset tree in both polarities, taken at the net nearest the cell. The stage finds each spare by query, the nearest free one of its kind to the mean of the pins that it joins, and holds the result to a committed list. On release 1.2's layout that gives, from ``scripts/holdoff_plan.py``:

.. list-table::
   :header-rows: 1

   * - cell
     - spare
     - distance (um)
   * - holdoff[1], holdoff[0], trigger_held_n
     - spare_34, spare_46, spare_11 SDFHx1
     - 7.5, 5.2, 5.7
   * - free, gate_0, held_window, trigger_or
     - spare_34 AND2, AND2, NOR3, OR2
     - 4.9, 7.0, 5.5, 7.3
   * - busy, standing, low_count, term_0
     - spare_46 NAND2, AND2, AND2, OAI21
     - 4.6, 4.9, 6.9, 3.3
   * - restart_n, term_1
     - spare_35 NOR3, OAI21
     - 3.5, 6.6
   * - clear_n
     - spare_37 OR2
     - 4.0
   * - gate_1
     - spare_55 AND2
     - 5.8
   * - held_gate, ready, arm_window
     - spare_36 NAND2, NOR2, AND2
     - 6.9, 6.8, 7.4
   * - phase
     - spare_54 OR2
     - 1.5

Every spare lies within 8 um of its place, well inside the 25 um reach. The registers take their clocks from the ungated core_clk leaves nearest them (``clknet_leaf_103``, ``_107`` and ``_97`` of the core tree, chosen by their loads), their scan enable from the flip-flop that follows them, and join the core_clk parts of chains 2, 1 and 3 between two neighbouring flip-flops, so those chains grow by one flip-flop and one inversion each. The FIFO's count and phase bits come from the macro channel, about 35 um south of the islands.

Metal revision
--------------

INFO[23:16] is METAL_REVISION. It read 0 in release 1.2 and 1 in release 1.3, with version 3 in INFO[15:8]. Release 2.0 changes the base layers, so the version reads 4 and METAL_REVISION restarts at 0. Release 3.0 reads version 5, release 3.1, which changes the base layers of both grades again, reads version 6, and release 3.2, which changes them once more for the record bank rule, reads version 7. Every later metal-only change raises METAL_REVISION. Each revision bit comes from its own ``metal_revision_bit`` wrapper, which holds a TIEHIx1 and a TIELOx1 and drives the bit from the one that its VALUE parameter names. Synthesis keeps both cells, like the other wrappers, so a metal-only change flips a bit by moving its net from one tie output to the other. Its RTL change sets the grade's METAL_REVISION constant in ``guanabana_pkg`` to match, and the spare plan's ``metal_revision`` with it, which the floorplan check reads.

.. list-table::
   :header-rows: 1

   * - INFO bits
     - field
     - 1.41 GHz
     - 1.6 GHz
   * - 7:0
     - TAPS
     - 12
     - 12
   * - 15:8
     - version
     - 6
     - 6
   * - 23:16
     - METAL_REVISION
     - 0 (``METAL_REVISION_1410``)
     - 0 (``METAL_REVISION_1600``)
   * - 31:24
     - zero
     - 0
     - 0

Each grade has masks of its own, so from release 3.1 each has its own METAL_REVISION, and a metal-only fix on one grade raises only that grade's constant. The grade comes from the define ``SPEED_GRADE`` (1410 or 1600), which ``guanabana_pkg`` reads into its constant SPEED_GRADE, and that constant selects the grade's revision. A build without the define stops at the package with an undefined macro, so no build falls back to a grade, and an assertion of the register port stops every simulation of any other value. The Makefile derives the define from its ``SPEED_GRADE`` and gives it to synthesis, the equivalence reference, every simulation and the proof of the clock gate checks, and each grade's design description carries it for sign-off (``designs/README.rst``). INFO[31:24] stays zero, so software tells the grades apart by the part it runs on, not by INFO.

The placer puts the open tie cell of a bit wherever there is room, and in the first run of the base flow with spares it stood 40 to 50 um from the loaded one (run record Release 2.0: spare islands in the base flow). The placement step therefore moves it beside the loaded one and sets dont_touch on both, and the 16 tie cells stand next to the register port's read data registers. An equivalence check sees only the value, so the floorplan check holds each bit's structure: the tie cell of the bit's value reaches its read data register through at most 6 gates (the synthesized read mux takes one or two, and hold buffers count as wire), and the other tie cell stands open beside it.

Test and clock gating
=====================

* Full scan in eight balanced chains. The flow swaps the registers for scan flip-flops after the floorplan and stitches the chains by placement. A chain that crosses clock domains gets a lockup latch at each change. No chain ends on the first stage of a synchronizer.
* In shift mode ``scan_mode`` selects scan_clk at a ``clock_mux`` in front of each functional clock, and ``scan_en`` enables every clock gate. The RTL has the scan ports, with ``scan_out`` tied low until the flow stitches the chains.
* Unit-level clock gates (``clock_gate``, the kit's integrated clock gate) stop the transform engine, the correlator, the update, the capture logic and the register file when idle, and the active and shadow coefficient sets between swaps and writes. Synthesis infers no further gates, because it takes no enable behind a clock mux, so the large enable groups have gates in the RTL.
* From release 2.0 every macro clock pin has a gate of its own, enabled by that pin's access, and 13 gates on register groups of the filter, FIFO, trainer, bridge and register port are enabled by their load conditions. The RTL holds 40 gates, and the plan below gives each one.

Release 2.0 clock gating plan
-----------------------------

Release 2.0 must bring power_mw, the sign-off figure on the whole workload run at SS, from 137.6 mW in release 1.3 to at most 110 mW, with the same ports, pins, function, clocks, modes and memories. The sign-off configuration adds a fixed 22 mW for the 16 macros, so the instances must fall from 115.6 mW to 88 mW, a saving of at least 27.6 mW. In release 1.3's per-instance power of that run (23,551 ns), each of the 12 record macros draws 3.93 mW, 3.79 mW of it on its clock pin, which the macro view charges with 1.345 pJ at every edge whatever ce_in is. Each correlator macro draws 6.46 mW, 6.31 mW of it on its two clock pins behind the correlator's unit gate, and the FIFO's register file 7.75 mW. The registers draw 18.7 mW, 9.5 mW of it in the filter, which is 15.8% gated.

We counted the macro accesses in the RTL run of ``test=workload`` at seed 1 (33,217 core cycles). Each record macro is enabled on 19.4% to 25.2% of the cycles. The reference macro reads on 8,512 cycles and writes on 17,024, each accumulator reads and writes on 8,512, and the correlator's unit gate is open on 27,620. The FIFO reads on 33,161 core cycles and writes on 33,176 cap cycles, because the ADC stream runs through the whole workload.

.. list-table::
   :header-rows: 1

   * - measure
     - unit
     - enable
     - expected saving in the workload
   * - a gate on the clock of each record macro (12)
     - u_capture
     - the macro's own ``macro_enable``, the bit that drives its ce_in
     - 35.4 mW
   * - a gate on each clock pin of the reference and accumulator macros (6), behind the correlator's unit gate
     - u_correlator
     - the pin's read or write enable
     - 12.1 mW
   * - a gate on the FIFO's write clock (cap_clk) and one on its read clock (core_clk)
     - u_fifo
     - the write enable, and the read enable (fetch or probe)
     - 0.01 mW, and 7.6 mW whenever the ADC stream stops
   * - register gates (list below)
     - u_filter, u_fifo, u_control, u_bridge, u_registers
     - each group's load condition, ORed with the reset where the group has one
     - about 0.5 mW

The macro savings are 3.79 mW a clock pin times the share of cycles with no access. Together the measures should save about 48 mW, so power_mw should come to about 90 mW. A macro's enable is the same signal that drives its ce_in, ren_in or wen_in, and the models hold rd_out while deselected, so a stopped clock changes nothing at the macro. Every new gate is a ``clock_gate`` with ``scan_en`` on its test enable, so shift passes scan_clk through it as through the existing gates.

A register group gets a gate of its own when all of the following hold:

* its RTL already leaves it unchanged under a known condition, either a load condition or data that stays zero while the valid that travels with it is low,
* it has at least 16 flip-flops, because a gate and its enable draw about the clock power of four to six idle flip-flops (the gates of release 1.0's layout took 0.6 to 13 uW, and an idle flip-flop takes about 2.1 uW at 1.41 GHz),
* its enable comes from registers, or from a port, through a few gates.

The enable covers every cycle in which a register behind the gate can change, so each register follows the same sequence as in release 1.3. Groups that load on every cycle stay on their unit's clock: the filter's operand delay lines, lanes and valid pipeline, the FIFO's input register, cap count and expected count, and the trainer's engine input pipeline. The operand delay lines also have no reset, so a gate that closed while playback is idle would leave samples from before a core reset in the window of the first words after it.

.. list-table::
   :header-rows: 1

   * - unit
     - group
     - flip-flops
     - enable
   * - u_filter
     - west valid and data, one gate a band
     - 2 x 25
     - rst, play_in valid or west valid of the band
   * - u_filter
     - east valid and data, one gate a band
     - 2 x 25
     - rst, the last valid stage or east valid of the band
   * - u_fifo
     - read-ahead queue
     - 138
     - a fetched word arriving or a pop
   * - u_fifo
     - probe count
     - 22
     - phase PROBING
   * - u_fifo
     - ADC stream output
     - 48
     - rst, hold, phase ALIGNING or STREAMING
   * - u_control
     - record settings at the start (bank, offset, step, band edge and width, gradient shift)
     - 46
     - rst or a record start
   * - u_control
     - issue counters and training cycle count
     - 49
     - rst, a transform start, issuing, or a state past CAPTURE
   * - u_control
     - ADC stamp, record counts, training cycles, readable bank and skips
     - 74
     - rst, a record end or a training end
   * - u_control
     - response data and TRIGGER_IGNORED count
     - 48
     - rst, a command or a record read return
   * - u_bridge
     - held response (core_clk)
     - 33
     - a response while busy
   * - u_registers
     - access address, write data and kind, read data, responses
     - 81
     - rst, a handshake in IDLE, ACCEPT, or a reply in WAIT_CORE

The filter's west and east gates save nothing in the workload, where playback runs at full rate, and act only while a band has no valid words. Their data registers hold zero whenever their valid is low, from reset on, so they hold while the valid stays low.

The gates move timing in these ways, which the layout must meet:

* Every gated macro clock pin is one gate deeper than in release 1.3, and the correlator's are two (the unit gate, then the pin's gate). The pins were on leaf buffers beside their registers. The tree must now bring each gated pin to the arrival of the registers that launch its address, data and enables, because any difference moves the hold margin at the macro inputs (50 ps in the view) at FF and the setup of the read data (218 ps after the clock in the view) by the same amount. Skew and insertion of core_clk and cap_clk include the gated macro pins, within the targets of the clock tree section.
* Each enable must meet setup at its gate's clock pin, which lies ahead of the buffers below the gate, so an enable has that much less time than a register's data input. The record macro enables come from the trainer's issue registers, the capture's write registers and, for a RECORD_DATA read, from the cfg registers RECORD_ADDR, timed at one core period like every cfg-to-core transfer. The FIFO's write enable passes the Gray decode of the synchronized read pointer and the full compare on cap_clk, and its read enable the Gray compare and the queue count on core_clk. The filter's west gates take play_in valid, with 709.2 - 285 ps inside the block.
* scan_en reaches 33 more gates, and its buffer tree grows with them.

*As built.* The RTL follows the plan with one difference in an enable. The FIFO's queue gate opens for a fetched word arriving or for any head word in ALIGNING or STREAMING, which covers every pop without the head compare, so the count difference stays off the enable. Synthesis keeps 63 of the 81 flip-flops behind the register port's access gate, because only bits 15:0 of the held write data are read, by the core and the register file, and the responses never set bit 0. The register gates are, in the order of the table, ``u_filter.u_west_lo_gate`` and ``u_west_hi_gate``, ``u_east_lo_gate`` and ``u_east_hi_gate``, ``u_fifo.u_queue_gate``, ``u_probe_gate`` and ``u_stream_gate``, ``u_control.u_start_gate``, ``u_training_gate``, ``u_record_end_gate`` and ``u_response_gate``, ``u_bridge.u_response_gate`` and ``u_registers.u_access_gate``. The macro gates are ``u_clock_gate`` in each record macro's wrapper, and ``u_read_gate`` and ``u_write_gate`` in the wrappers of the reference, the two accumulators and the FIFO's register file (Units). Synthesis keeps all 40 gates, and the clock tree step gives the active coefficient set's gate a clone for the upper half of its registers, so the layout has 41. On release 2.0's layout the clock gating check finds 6,091 of the 10,438 flip-flops (58.4%) behind a gate and all 20 macro clock pins gated.

1.6 GHz speed grade
===================

The block is hardened in two speed grades from one RTL. The 1.41 GHz grade keeps release 2.0's outline, pins, pin order, layers and macro positions, so it drops into the chip floorplan of releases 1.3 and 2.0. From release 3.1 the 1.6 GHz grade is a derivative for a new chip floorplan, with an outline of its own that is 1.6:1 like the first and larger by the area that its faster logic takes. Both grades keep the ports, modes, clock names, the 16 memories, TAPS of 12 and the function at the ports, and every target of the statement of work holds in both with the same figures. The periods and the bound on the crossings and reset inputs stand in ``constraints/speed_grades.sdc``, and each grade's outline, pin placement and flow settings in ``flow/grades``.

.. list-table::
   :header-rows: 1

   * - grade
     - core_clk, cap_clk
     - cfg_clk
     - crossing and reset bound
     - die
     - sign-off configuration
     - build folder
     - power goal
   * - 1.41 GHz
     - 709.2 ps
     - 1,418.4 ps
     - 700 ps
     - 198.72 x 124.2 um
     - ``signoff/guanabana_dpd.toml``
     - ``build/guanabana_dpd``
     - 110 mW
   * - 1.6 GHz
     - 625 ps
     - 1,250 ps
     - 625 ps
     - 206.496 x 129.06 um
     - ``signoff/guanabana_dpd_1600.toml``
     - ``build/guanabana_dpd_1600``
     - 125 mW

``make SPEED_GRADE=1600`` builds the faster grade with the same scripts. The 1.6 GHz power goal keeps the 1.41 GHz grade's energy per core cycle.

Grade setting
-------------

Each grade's design description defines ``SPEED_GRADE`` (1410 or 1600), and ``scripts/grade_design.py`` writes it together with the periods, so that synthesis, equivalence, the simulator and the sign-off build all read the same grade. The package turns it into a constant, and a build without the define stops in elaboration. The constant selects anything that only one grade needs: the correlator's read register, which only the 1.6 GHz grade has, and the metal revision. Each grade has its own METAL_REVISION, 0 in both, so that a metal-only fix of one grade raises its own revision alone, and the testbench package expects each grade's own. INFO[31:24] stays zero in both grades, as the locked testbench reads it, so software tells the grade from the chip's part number.

Outline
-------

The outline is sized so that the routed layout stands at 62% of the core less the macros. The area of each item comes from release 3.0's routed 1.6 GHz layout, which was built from the same synthesis settings and flow in release 2.0's outline (``runs/trial_3_1/area_release_30.txt``, written by ``scripts/area_table.py``).

.. list-table::
   :header-rows: 1

   * - item
     - placed
     - after the trees
     - routed
   * - registers (10,438 from the RTL, with the clock gates)
     - 3,824.4 um2
     - 3,831.7 um2
     - 3,831.7 um2
   * - logic
     - 7,183.2 um2
     - 7,260.1 um2
     - 7,231.1 um2
   * - repair and port buffers
     - 405.0 um2
     - 571.8 um2
     - 556.3 um2
   * - clock tree
     - 0
     - 151.6 um2
     - 151.6 um2
   * - hold cells (3.42% of cell area when routed)
     - 0
     - 152.1 um2
     - 424.7 um2
   * - spare islands (75)
     - 213.2 um2
     - 213.2 um2
     - 213.2 um2
   * - taps and end caps
     - 118.1 um2
     - 118.1 um2
     - 118.1 um2
   * - all
     - 11,744.0 um2
     - 12,298.7 um2
     - 12,526.8 um2

Placement to route adds 782.8 um2 (6.7%), most of it hold cells. For 62% the core less the macros must be 20,205 um2, so with the macros' 5,017.8 um2 the core is 25,223 um2. At 1.6:1 with the 2.16 um margin of the first grade that is a die of about 206.6 x 129.1 um. On the row (0.27 um) and site (0.054 um) grid we take a core of 202.176 x 124.74 um (462 rows) and a die of 206.496 x 129.06 um, 26,650 um2, under the 27,000 um2 ceiling. The taps grow with the core to 125.4 um2. The correlator read register replaces 32 result flip-flops by 66, about 12 um2 more, and the spare query gives 75 to 82 islands as the placement moves (77 on the final layout).

The macro row stays along the south edge in release 2.0's order and pairs, placed by the same query, and the channel inside each of the eight pairs widens from 7.83 to 8.80 um. The pins stay on release 2.0's edges, layers, groups and order: playback in the upper 55 to 95% of the west and east edges, capture on the south edge in the FIFO's channel, the register port and the test pins along the north edge. Each pin's place along its edge region in ``flow/pins.def`` is scaled onto the same region of the larger outline and set on the nearest track, and the floorplan stops if the order along any edge changes. The grade's pins are frozen against ``flow/pins_1600.def``, written from its layout at release 3.1's RTL freeze.

Stage budget at 625 ps
----------------------

A scan flip-flop's clock-to-output is 84 ps late and its setup 16 to 25 ps. The uncertainty takes 20 ps. The late and early derates apply to the clock branches below the last common buffer, about 130 ps deep below a unit gate, which costs about 13 ps, and the registers of one group lie up to 10 ps apart. The 5% late derate on about 500 ps of logic and wire costs another 25 ps. That leaves about 455 ps of logic in a 625 ps stage, against about 550 ps at 709.2 ps.

A memory read stage has the register file's clock-to-output of 239.8 ps with its 10% derate, plus the clock of a gated memory pin arriving up to 50 ps after the registers it feeds, so about 300 ps remain for logic after the read.

Port budgets
------------

The port budgets stay in picoseconds. Inside the block each port has what the period leaves, measured from the mean clock arrival, and the capture inputs from the cap_clk pin. The trial column is the slack after global routing of release 3.0's RTL in the grade's outline (``runs/trial_3_1.rst``).

.. list-table::
   :header-rows: 1

   * - ports
     - outside
     - inside at 709.2 / 1,418.4 ps
     - inside at 625 / 1,250 ps
     - trial slack
   * - play_in (west)
     - 285 ps
     - 424.2 ps
     - 340 ps
     - +80.3 and +27.2 ps (low and high gate enables), +9.5 ps (data)
   * - cap_in (against the cap_clk pin)
     - 355 ps
     - 354.2 ps
     - 270 ps
     - +0.2 ps
   * - play_out (east)
     - 320 ps
     - 389.2 ps
     - 305 ps
     - +34.7 ps
   * - s_axil in and out
     - 780 ps
     - 638.4 ps
     - 470 ps
     - -8.8 ps in, +244.1 ps out

Every port register stays at its edge. The west gates' clock pins stand one buffer ahead of the west registers, and the own clock check holds that on each routed layout, with the enables' slack at SS.

Trial in the outline and fixes
------------------------------

Release 3.0's RTL at 625 ps in this outline placed at 58.0%, stood at 61.3% after the clock trees and 61.8% after repair on global routes, with 24.8% SLVT cells and 2.03% hold cells. Setup repair reached +12.1 ps after the trees, and hold repair took it to -13.3 ps. On global routes the worst setup slack was -29.6 ps. Each failing group after global routing and its fix:

.. list-table::
   :header-rows: 1

   * - group
     - worst, endpoints
     - cause
     - fix
   * - ``u_correlator.gradient_re`` and ``gradient_im``
     - -29.6 ps, 31
     - The accumulator register file's read, whose clock pin stands behind its own gate, feeds the band select and the scaling in one stage.
     - The selected word is shifted and registered, and the clipping and rounding move into the next cycle, ahead of the trainer's engine input register. No cycle is added.
   * - ``u_filter`` first multiplier stage (``partial_low``, ``partial_high``)
     - -16.4 ps, 163
     - Twelve-bit operand times a coefficient byte in one stage, about 500 ps of logic launched from the coefficient registers behind their own gate.
     - Radix-4 Booth recoding of the coefficient bytes, with bit-equal 20-bit outputs.
   * - ``u_engine`` multipliers
     - -10.0 ps, 37
     - Launch and capture registers of one multiplier branch off just below the engine's gate, about 100 ps above each register, and the derates on that clock cost about 10 ps.
     - The engine's gate gets a clone for each stage's multiplier, in the grade's settings.
   * - ``u_registers.access_address``
     - -8.8 ps, 5
     - Hold cells on s_axil_awvalid, shared by registers whose clocks arrive up to 50 ps apart.
     - None of its own. With the engine's clones the tree changes and the group meets with +21.6 ps.
   * - ``u_control.engine_in_re``
     - -6.1 ps, 2
     - The training error (ADC less both bands) as one 14-bit subtraction of three operands.
     - Repair.

With the engine's gate clones alone, release 3.0's RTL reached -5.3 ps after the trees and -2.2 ps on global routes in the flow's own timing. The path list, which routes the database again, left the filter's first sum stage at -5.9 ps, the correlator's read at -2.0 ps, the engine at -1.1 ps and the trainer at -1.0 ps.

Correlator read register
------------------------

The gradient read issues the address in one cycle, and the register file answers in the next. At 1.41 GHz the band's word is selected, shifted, clipped and rounded, and the 16-bit results are registered at the end of that cycle, as in release 3.0. At 1.6 GHz the selected word is shifted and its two 33-bit halves are registered at that edge, and the clipping and rounding run in the following cycle, in front of the trainer's engine input register, which takes the result in that cycle in both grades. A first form that registered the 64-bit word and shifted it after the register missed 625 ps by 15.7 ps at placement, from the shift amount's fan-out into the scaling, so the shift stays ahead of the register. GRADIENT_LATENCY stays 2 and a record trains in the same number of cycles in both grades. The grade constant selects the form: in the 1.41 GHz grade the register grew the synthesized area by 80 um2 (0.44 points of utilization), more than the 0.2 points that a change common to both grades may take.

Spare islands
-------------

The same query and the one 25 um reach serve the larger outline. The query gives 72 islands on the grade's placement of release 3.2 (75 to 82 over the builds of release 3.1), and ``make spare-query`` plans the example fix on both grades' final layouts.

Clock trees
-----------

Both grades use the trees of release 2.0, with the memory gates beside their pins and cfg_clk balanced to core_clk. The 1.6 GHz grade adds the engine's gate clones. In the trial with the clones the mean arrivals at SS were 315.7 ps on core_clk and 326.7 ps on cfg_clk, within the 380 ps insertion target.

Estimates
---------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.41 GHz
     - 1.6 GHz
   * - utilization, routed
     - 63.5% (release 3.0)
     - about 62%
   * - SLVT share
     - 18.3% (release 3.0)
     - about 25%
   * - hold cells
     - 2.65% of cell area (release 3.0)
     - about 3%
   * - power at SS on the workload
     - 90.5 mW (release 3.0)
     - about 105 mW (release 3.0's layout in the smaller outline: 105.1 mW), against the 125 mW goal
   * - static drop, worst rail
     - 1.84% (release 3.0)
     - about 2%, against 3% (release 3.0's layout: 2.05%)

The larger outline keeps the grid's pitches, so the feed points are 21.6 um apart along every M7 strap, as in the first grade, and the drop per rail stays near release 3.0's.

Chip floorplan of the 1.6 GHz product
-------------------------------------

The chip that takes the 1.6 GHz grade must give it a site of 206.496 x 129.06 um, with the macro row along its south edge, and route to its pins at the places of ``flow/pins_1600.def``, which keep release 2.0's edges, layers and order but not its coordinates. Its own straps must cross the block's M7 straps at the feed points of ``signoff/guanabana_dpd_1600.toml``. The clock arrivals, the training cycles and the software view are those of the integration notes.

Risk
----

If the 1.6 GHz grade still misses a target after three different, well-founded attempts in its outline, it stays open with its best figure and cause, and the 1.41 GHz grade is signed off regardless. An attempt is a build through detailed routing with a cause and a fix of its own, recorded in ``runs/``. The tree-stage runs of the trial are steps of the trial.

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

Wrappers: ``clock_gate``, ``clock_mux``, ``sync_cell``, ``reset_sync``, ``record_ram`` (fakeram7_256x32), ``bin_ram`` (fakeregfile_64x64), ``fifo_ram`` (fakeregfile_32x46). The macro inside each memory wrapper is named ``u_macro``, and the wrapper also holds the gates of its clock pins: ``u_clock_gate`` in record_ram, and ``u_read_gate`` and ``u_write_gate`` in bin_ram and fifo_ram. The record macros are ``u_capture/u_record_<lo|hi|adc>_<bank>_<half>/u_macro``, the correlator's are ``u_reference``, ``u_accumulator_lo`` and ``u_accumulator_hi``, and the FIFO's is ``u_fifo/u_storage``. The platform's fakeregfile models have the wrong ports, so the project keeps its own models of all three macros in ``models/``, written from the LEF and Liberty pins. Every macro reads synchronously and returns the old word when one port reads the row that is written in the same cycle.

The unit boundaries and their handshakes are given in ``doc/microarchitecture.rst``.
