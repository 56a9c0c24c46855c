First full sign-off
===================

The first full run of the sign-off command was made on the layout built by ``make finish views`` at commit 3882817 (RTL with the coefficient-set clock gates), in 36 minutes on four jobs. It gave SIGNOFF FAIL with 25 checks passed.

::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   13 of 13 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  structure    4 of 6 items passed
            fail latch: 2 latches not listed under [[allow]] what = "latch": scan_lockup_7_1086, scan_lockup_7_1224
            fail unread_input: 24 unread inputs not listed ...: s_axil_araddr[0], s_axil_araddr[1], ...
    OPEN  crossings    4 of 5 items passed
            fail unlisted/func: u_fifo.u_sync_read_pointer.second_stage[1] (cap_clk) to scan_out[7] (core_clk)
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 4.3986 % (at most 3), 27.7 mV at u_fifo.u_storage.u_macro (152.5, 10.704)
            fail drop/VSS: 5.6849 % (at most 3), 35.8 mV at u_fifo.u_storage.u_macro (152.5, 9.936)
    ERROR record       runs/signoff.csv has no row for guanabana_dpd

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func SS
     - +13.1 ps
   * - hold slack, worst (FF, both modes)
     - +11.1 ps
   * - hold slack, TT
     - +19.1 ps
   * - clock latency, core_clk and cfg_clk at SS (mean)
     - 263 and 261 ps
   * - placed cells, cell area
     - 77,311, 11,225 um2
   * - power at SS on the workload
     - 137.9 mW, of which 96.2 mW in the macros
   * - router violations, DRC markers outside stock rules
     - 0, 0
   * - mutants caught
     - 29 of 30, 17 of 20 in control

Causes and fixes:

* structure: the lockup latches and the unused AXI bits are intended, so they are listed under ``[[allow]]`` with their reasons.
* crossings: the scan stitch walked the clock domains in the order of the constraints, so chain 7 ended on cap_clk flops and cap_clk reached scan_out[7] in func mode, where scan_out is timed on core_clk. The stitch now puts core_clk last, so every chain ends in core_clk.
* ir: the drop peaks at the FIFO macro in the middle of the macro row. The sign-off adds each macro's Liberty internal power to the power per macro of the locked limits, so a 256 x 32 macro draws 3.9 mW, a 64 x 64 register file 6.5 mW and the FIFO's 7.8 mW, against the 1.5 and 1.0 mW of the statement of work. The grid over the macro row was reinforced (``ir_drop.rst``).
* record: written by the next full run with ``--record`` (``final_signoff.rst``).
