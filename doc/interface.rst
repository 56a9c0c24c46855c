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

Playback ports are sampled on every rising edge of core_clk. A word registered at rising edge n leaves on the east ports after rising edge n + 10, with its valid. Data is zero while valid is low, and an invalid west word enters the filter as zero. There is no back-pressure. While core_rst_n is asserted, and for the cycles that the west word of a reset cycle needs to reach the east, the east ports carry valid low and zero data.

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
     - [7:0] TAPS, [15:8] version 1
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
     - [1:0] phase (0 idle, 1 capture, 2 transform, 3 update), [4] fifo_error, [5] lo_skipped, [6] hi_skipped, [7] aborted; write 1 clears bits 7:4; 0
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
     - [15:0] core cycles from the cycle after the last ADC word was written to the swap, of the last swapped record; 0
   * - 0x03C
     - RECORD_DATA
     - RO
     - core
     - [23:0] word RECORD_ADDR of the readable bank; SLVERR when that bank is busy or no record has ended since core reset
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

Coefficient i is lag ``i - P`` with ``P = TAPS - 1 - floor(TAPS / 2)``. Indices i of TAPS and above read as zero and ignore writes. The readable bank is the bank of the last record that was swapped or rejected. It is busy while a new record is captured or trained in it, which never happens while another record is trained, because records alternate banks.

Register accesses
=================

* The register port handles one transaction at a time. A write needs both AW and W, which are accepted together. When a write and a read are both presented in the same cycle, the write is handled first and the read returns the value after the write.
* An access to a core register takes a few cfg_clk cycles, because it crosses to the core and back. Every accepted access gets exactly one response.
* TRIGGER written while the trainer is not idle, or with CTRL.enable clear, is answered with OKAY, has no other effect and increments TRIGGER_IGNORED.
* Shadow writes and COEF_SWAP are answered with SLVERR, with no effect, while the trainer is capturing, transforming or updating. Software therefore never meets the update engine on a shadow coefficient.
* Register writes during a record apply to the next record, because the trainer samples STEP, BAND_EDGE, TRIGGER_OFFSET and GRAD_SHIFT when capture starts. Clearing CTRL.enable during a record aborts it (see below).
* A RECORD_DATA read of a busy bank is answered with SLVERR and data zero. An aborted record does not end a record for this rule, so RECORD_DATA answers SLVERR until a record has been swapped or rejected since core reset.
* A status bit that the trainer sets in the same core cycle as a STATUS write clears it stays set.
* A read of a write-only register returns zero, and a write to a read-only register is ignored, both with OKAY.
* s_axil_rdata holds the data of the last read response until the next read response.

Resets
======

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
   * - cfg_rst_n
     - cfg registers return to their reset values, so CTRL.enable clears and a busy trainer aborts the record without a swap and restores the shadow set from the active set. AXI ready and valid outputs are low during the reset, and a response that was pending is lost with the reset. The filter and its active coefficients carry on.
   * - core_rst_n
     - east valid and data low, coefficients zero, trainer idle, FIFO flushed, status and counters zero. Core register accesses get SLVERR during the reset, including one that was waiting for the core when it began. Commands in flight are dropped on both sides, so the end of the reset never replays or invents a TRIGGER or COEF_SWAP.
   * - cap_rst_n
     - the FIFO is flushed and the cap count restarts at zero with the end of the reset. A record that needed ADC words during the reset or before the elastic start is rejected.

The first access after a reset ends is served normally: an AXI access in the first cfg_clk cycle after cfg_rst_n is released (as seen by the synchronizer), a playback word in the first core cycle after core reset, and a cap word in the first cap cycle after cap reset.

Figures
=======

The testbench prints ``FIGURE latency_cycles N`` (west register to east register, 10) and ``FIGURE train_cycles N`` (core cycles from the last ADC sample of a record at cap_in_data to the first east output computed with the new set).
