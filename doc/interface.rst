=============================
guanabana-dpd interface
=============================

This is what is seen at the ports and registers of ``guanabana_dpd``. It is complete enough to verify the block from.

Ports
=====

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - play_in_lo_valid, play_in_lo_data
     - in
     - 1, 24
     - core_clk
     - west
     - low-band sample pair and its valid
   * - play_in_hi_valid, play_in_hi_data
     - in
     - 1, 24
     - core_clk
     - west
     - high-band sample pair and its valid
   * - play_out_lo_valid, play_out_lo_data
     - out
     - 1, 24
     - core_clk
     - east
     - corrected low band
   * - play_out_hi_valid, play_out_hi_data
     - out
     - 1, 24
     - core_clk
     - east
     - corrected high band
   * - cap_clk
     - in
     - 1
     -
     - south
     - forwarded capture clock
   * - cap_rst_n
     - in
     - 1
     - async
     - south
     - capture reset, active low
   * - cap_in_valid, cap_in_data
     - in
     - 1, 24
     - cap_clk
     - south
     - loopback ADC sample pair
   * - core_clk, cfg_clk, scan_clk
     - in
     - 1
     -
     - north
     - clocks
   * - core_rst_n, cfg_rst_n
     - in
     - 1
     - async
     - north
     - resets, active low
   * - s_axil_awaddr, s_axil_awvalid, s_axil_awready
     - in, in, out
     - 12, 1, 1
     - cfg_clk
     - north
     - write address
   * - s_axil_wdata, s_axil_wstrb, s_axil_wvalid, s_axil_wready
     - in, in, in, out
     - 32, 4, 1, 1
     - cfg_clk
     - north
     - write data (wstrb is ignored, every write is a full word)
   * - s_axil_bresp, s_axil_bvalid, s_axil_bready
     - out, out, in
     - 2, 1, 1
     - cfg_clk
     - north
     - write response, OKAY (0) or SLVERR (2)
   * - s_axil_araddr, s_axil_arvalid, s_axil_arready
     - in, in, out
     - 12, 1, 1
     - cfg_clk
     - north
     - read address
   * - s_axil_rdata, s_axil_rresp, s_axil_rvalid, s_axil_rready
     - out, out, out, in
     - 32, 2, 1, 1
     - cfg_clk
     - north
     - read data and response
   * - scan_mode, scan_en
     - in
     - 1
     - static, scan_clk
     - north
     - shift mode select, scan enable
   * - scan_in, scan_out
     - in, out
     - 8, 8
     - scan_clk
     - north
     - scan chains (scan_out is low in the RTL)

A data word holds two 12-bit two's-complement samples, the earlier one in bits 11:0.

Playback
========

Playback ports are sampled on every rising edge of core_clk. A word registered at rising edge n leaves on the east ports after rising edge n + 10, with its valid. Data is zero while valid is low, and an invalid west word enters the filter as zero. There is no back-pressure. From the first core_clk rising edge after core_rst_n falls, and for the cycles that the west word of a reset cycle needs to reach the east, the east ports carry valid low and zero data.

Output mute
-----------

While OUTPUT_MUTE[0] is set, play_out_lo_data is zero, and while OUTPUT_MUTE[1] is set, play_out_hi_data is zero. The valid outputs are not muted, so the DAC keeps its sample timing, and data is still zero while valid is low. The mute acts on whole words at the east register. The west registers, the delay lines and the active coefficients are the same as without it, so every word that is not muted leaves exactly 10 cycles after it entered, with the value it would have had without the mute. No record starts while a bit is set (see below), so a band cannot be recorded alone through RECORD_DATA.

A write to OUTPUT_MUTE takes effect one core cycle after the cfg_clk edge at which its AW and W handshake completes. Counting that edge as core edge h, the east words registered at edges up to h carry the old setting and the words from edge h + 1 on carry the new one. The earliest B handshake is at h + 2, so software that waits for the response knows the mute is in force. Two writes are at least 6 core edges apart, so a mute lasts at least 6 words.

Chip integration uses the mute to calibrate one band's DAC path while the other band sends zero codes. Because a muted band never reaches the ADC as it would in playback, the trainer is held while any bit is set (see below).

Capture
=======

cap_in_valid and cap_in_data are sampled on every rising edge of cap_clk. The block counts cap_clk cycles from the end of cap reset, and a sample pair belongs to the count of the cycle in which it was sampled. A cycle with cap_in_valid low leaves a gap, and a record that needs the gap's word is rejected. cap_clk must have the same frequency as core_clk, with any phase. A lasting frequency offset overflows or underflows the FIFO, and the records that see it are rejected. The alignment of the ADC stream to the band records is fixed between resets, and can move by one pair after a core or cap reset.

Register map
============

Addresses are byte addresses of 32-bit registers. Unmapped addresses read as zero and ignore writes, with OKAY. Fields not listed read as zero.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - side
     - fields and reset value
   * - 0x000
     - INFO
     - RO
     - cfg
     - [7:0] TAPS, [15:8] version 7, [23:16] METAL_REVISION
   * - 0x004
     - CTRL
     - RW
     - cfg
     - [0] enable, [1] continuous; 0
   * - 0x008
     - STEP
     - RW
     - cfg
     - [15:0] step size, unsigned; 0
   * - 0x00C
     - BAND_EDGE
     - RW
     - cfg
     - [5:0] edge bin, [13:8] width; edge 16, width 2
   * - 0x010
     - TRIGGER_OFFSET
     - RW
     - cfg
     - [11:0] ADC offset in samples; 0
   * - 0x014
     - GRAD_SHIFT
     - RW
     - cfg
     - [4:0] gradient shift, values above 16 act as 16; 0
   * - 0x018
     - RECORD_ADDR
     - RW
     - cfg
     - [8:0] word, [10:9] stream (0 low band, 1 high band, 2 ADC, 3 reads zero); 0
   * - 0x020
     - TRIGGER
     - WO
     - core
     - any write arms a record if the trainer is idle and CTRL.enable is set
   * - 0x024
     - COEF_SWAP
     - WO
     - core
     - any write copies the shadow set into the active set; SLVERR unless the trainer is idle
   * - 0x028
     - STATUS
     - RO, W1C
     - core
     - [1:0] phase (0 idle, 1 capture or a TRIGGER waiting for the hold-off, 2 transform, 3 update), [4] fifo_error, [5] lo_skipped, [6] hi_skipped, [7] aborted; write 1 clears bits 7:4; 0
   * - 0x02C
     - TRIGGER_IGNORED
     - RO, clear on write
     - core
     - [15:0] ignored TRIGGER writes, saturating; 0
   * - 0x030
     - RECORD_COUNT
     - RO
     - core
     - [15:0] records swapped, [31:16] records rejected, both wrapping; 0
   * - 0x034
     - ADC_STAMP
     - RO
     - core
     - [21:0] cap count of the first ADC word of the last record; 0
   * - 0x038
     - TRAIN_CYCLES
     - RO
     - core
     - [15:0] core cycles from capture cycle q + 513 (q + 514 for an odd TRIGGER_OFFSET) to the swap cycle, of the last swapped record, with capture cycles and q = floor(TRIGGER_OFFSET / 2) as in the specification (Record sequence); 0
   * - 0x03C
     - RECORD_DATA
     - RO
     - core
     - [23:0] word RECORD_ADDR of the readable bank; SLVERR only while no record has ended since core reset
   * - 0x040
     - OUTPUT_MUTE
     - RW
     - cfg
     - [0] mute the low band, [1] mute the high band; 0
   * - 0x100 + 4i
     - SHADOW_LO[i]
     - RW
     - core
     - shadow coefficient i of the low band, sign-extended; writes SLVERR unless the trainer is idle; 0
   * - 0x140 + 4i
     - SHADOW_HI[i]
     - RW
     - core
     - the same for the high band
   * - 0x180 + 4i
     - ACTIVE_LO[i]
     - RO
     - core
     - active coefficient i of the low band, sign-extended; 0
   * - 0x1C0 + 4i
     - ACTIVE_HI[i]
     - RO
     - core
     - the same for the high band

INFO identifies the block. Its version is 7 in release 3.2, in both speed grades, with METAL_REVISION 0. Release 3.1 reads version 6, release 3.0 version 5 and release 2.0 version 4. Every later change made in metal and via layers alone raises the METAL_REVISION of the grade that it is made on, so software can tell such revisions of one grade apart. Releases 1.2 and 1.3 read version 3 with METAL_REVISION 0 and 1. INFO is read like any cfg register, also in the first cfg_clk cycle after a cfg reset.

Coefficient i is lag ``i - P`` with ``P = TAPS - 1 - floor(TAPS / 2)``. Indices i of TAPS and above read as zero and ignore writes (with SLVERR while the trainer is busy, as for every shadow write). The readable bank is the bank of the last record that was swapped or rejected.

Register accesses
=================

* The register port handles one transaction at a time. A write needs both AW and W, which are accepted together. When a write and a read are both presented in the same cycle, the write is handled first and the read returns the value after the write.
* An access to a core register takes a few cfg_clk cycles, because it crosses to the core and back. Every accepted access gets exactly one response.
* TRIGGER written while the trainer is not idle, while a TRIGGER waits for the hold-off after an unmute, or with CTRL.enable clear, is answered with OKAY, has no other effect and increments TRIGGER_IGNORED.
* Shadow writes and COEF_SWAP are answered with SLVERR, with no effect, while the trainer is capturing, transforming or updating, and while a TRIGGER waits for the hold-off. Software therefore never meets the update engine on a shadow coefficient.
* While any bit of OUTPUT_MUTE is set, the trainer acts as if CTRL.enable were clear, and CTRL reads back as written. A TRIGGER is answered with OKAY, has no other effect and increments TRIGGER_IGNORED. A record in flight, in capture, transform or update, is aborted as when CTRL.enable clears: no swap, the shadow set is restored from the active set and STATUS.aborted is set. In continuous mode no further record starts, and after the mute is cleared the trainer stays idle until the next TRIGGER. COEF_SWAP and shadow writes behave as without the mute.
* The trainer sees a mute set at handshake edge h from core edge h + 1 on, the edge of the first muted east word. A record whose swap falls on edge h + 1 or earlier is swapped, and the record that such a swap starts in continuous mode is aborted. A later record is aborted: STATUS.aborted is set and the trainer is idle at edge h + 1, and the capture stops and the shadow set is restored at edge h + 2.
* After the mute clears, by a write or by a cfg reset, the trainer holds off every record, long enough for the longest loop that TRIGGER_OFFSET can calibrate (specification, Hold-off after an unmute). A TRIGGER accepted in that time waits, and its record's capture starts 2,051 to 6,146 core cycles after the handshake edge h, with the STEP, BAND_EDGE, TRIGGER_OFFSET and GRAD_SHIFT of that time, so writes during the wait apply to the waiting record. While it waits, STATUS.phase reads 1, a further TRIGGER is ignored and counted, and shadow writes and COEF_SWAP get SLVERR. A mute, a cleared CTRL.enable or a core reset drops it and leaves no trace: STATUS returns to idle with aborted clear and RECORD_COUNT unchanged. A waiting TRIGGER also waits while the capture FIFO has not started after a core or cap reset. So software needs no wait after an unmute, and no ADC word of a record saw a muted output, whatever TRIGGER_OFFSET is, but it learns the end of a record from STATUS or RECORD_COUNT and not from a fixed wait.
* Register writes during a record apply to the next record, because the trainer samples STEP, BAND_EDGE, TRIGGER_OFFSET and GRAD_SHIFT when capture starts. Writes while a TRIGGER waits for the hold-off apply to the waiting record. Clearing CTRL.enable during a record aborts it (see below).
* RECORD_DATA is answered with SLVERR and data zero only until a record has been swapped or rejected since core reset. An aborted record does not end a record for this rule. The readable bank is never busy, so from then on every RECORD_DATA read gets OKAY with a word of the last swapped or rejected record.
* A status bit that the trainer sets in the same core cycle as a STATUS write clears it stays set.
* A read of a write-only register returns zero, and a write to a read-only register is ignored, both with OKAY (core registers get SLVERR during a core reset).
* s_axil_rdata holds the data of the last read response until the next read response or a cfg reset, which clears it.

Resets
======

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
   * - cfg_rst_n
     - cfg registers return to their reset values, so CTRL.enable clears and a busy trainer aborts the record without a swap and restores the shadow set from the active set. OUTPUT_MUTE clears at the first cfg_clk rising edge at which the synchronized reset is high (the first or second edge after cfg_rst_n falls), and the east words from the next core edge on carry data again, while the reset is still asserted. AXI ready and valid outputs are low during the reset, and a response that was pending is lost with the reset. The filter and its active coefficients carry on. A TRIGGER that waits for the hold-off is dropped with CTRL.enable, and a mute that the reset clears starts the hold-off.
   * - core_rst_n
     - east valid and data low, coefficients zero, trainer idle, FIFO flushed, status and counters zero. OUTPUT_MUTE, a cfg register, keeps its value and applies to the first words after the reset. Core register accesses get SLVERR during the reset, including one that was waiting for the core when it began. Commands in flight are dropped on both sides, so the end of the reset never replays or invents a TRIGGER or COEF_SWAP. A TRIGGER that waits for the hold-off is dropped, and a running hold-off starts again once the ADC stream runs. With a cfg reset that overlaps it, both seen asserted in one core cycle, as at power-up, the hold-off ends.
   * - cap_rst_n
     - the FIFO is flushed and the cap count restarts: count 0 belongs to the word sampled at the third cap_clk rising edge after cap_rst_n rises. A record that needed ADC words during the reset or before the elastic start is rejected. A running hold-off starts again once the stream runs, and a waiting TRIGGER keeps waiting.

The first access after a reset ends is served normally: an AXI access in the first cfg_clk cycle after cfg_rst_n is released (as seen by the synchronizer), an OUTPUT_MUTE write among them, a playback word in the first core cycle after core reset, and a cap word in the first cap cycle after cap reset.

Figures
=======

The testbench prints ``FIGURE latency_cycles N`` (west register to east register, 10) and ``FIGURE train_cycles N`` (core cycles from the last ADC sample of a record at cap_in_data to the first east output computed with the new set).
