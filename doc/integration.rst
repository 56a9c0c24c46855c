=================
Integration notes
=================

guanabana_dpd is one flat hard block, instantiated once per output channel. Its views are built by ``make views`` into ``build/guanabana_dpd/views/``.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``6_final.gds`` (one level above), with the three fake memories as empty cells
   * - abstract
     - ``guanabana_dpd.lef``
   * - timing
     - ``guanabana_dpd_SS.lib``, ``_TT.lib``, ``_FF.lib``, each written in a session with its corner alone
   * - netlist
     - ``guanabana_dpd.v`` (no fill or tap cells)
   * - parasitics
     - ``guanabana_dpd.spef``
   * - constraints
     - ``guanabana_dpd.sdc`` and the mode files in ``constraints/``

The memories are the platform's fake macros, whose timing views are typical only. The block's timing views and the power figures that rest on them are estimates until real memories are placed.

Clocks
======

* core_clk and cfg_clk come from the chip PLL and its divider with aligned rising edges. The block times the transfers between them at one core period, so the chip must keep their edges aligned within the skew the block's own trees leave (core_clk and cfg_clk mean arrivals are balanced inside the block to within 10 ps).
* cap_clk is forwarded with the capture data on the south edge and must have exactly the frequency of core_clk, at any phase. A frequency offset fills or empties the capture FIFO, and records are then rejected until a cap or core reset.
* scan_clk (200 MHz) is used in shift mode only, with scan_mode and scan_en high. scan_mode must be static in each mode.
* Insertion delay inside the block is under 300 ps on core_clk and cfg_clk at SS, which the chip's tree must take into account at the block's pins.

Resets
======

* Each reset is active low with asynchronous assertion, and is released inside the block through its own synchronizer.
* core_rst_n must stay low for at least one core_clk period, and cfg_clk must run whenever core_clk runs.
* Resets of the three domains may be applied in any order and alone. The outcome of each is given in the interface description.

Ports and budgets
=================

The port budgets are those of the interface description and of ``constraints/func.sdc``: 285 ps outside the block on the west inputs, 320 ps on the east outputs, 780 ps each way on the register port (cfg_clk), and 355 ps on the capture inputs against the cap_clk pin. Every port has a buffer at its pin. The block was closed with a BUFx4 driver and a 4 fF load on every port.

Power
=====

The supply pins are the M7 straps (VDD and VSS, 0.544 um wide at a 5.4 um pitch). The drop analysis feeds them where the chip's straps above are taken to cross them, every 21.6 um along each strap with VSS half a pitch from VDD (``build/guanabana_dpd/power_sources.txt``). The chip must connect at least at those points. The block's own static drop is budgeted at 3% per rail, which is shared with the chip's grid above.

Test
====

* Eight scan chains, scan_in[7:0] to scan_out[7:0], each of about 1,300 flip-flops, stitched in placement order (``build/guanabana_dpd/scan_chains.txt``). Every link runs from QN to SI, so each stage inverts.
* A chain that changes clock domain has a lockup latch at each change. Every chain ends in core_clk.
* The reset synchronizers' own flip-flops are not scanned.

Software
========

* Recommended settings are STEP = 0x7000, GRAD_SHIFT = 0 and BAND_EDGE = 0x0210 for bands of about 550 LSB RMS.
* TRIGGER_OFFSET must be calibrated after any core or cap reset, because the capture FIFO can start one word apart from one start to the next.
* Shadow coefficients and COEF_SWAP are accepted only while the trainer is idle.
