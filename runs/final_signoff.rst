Sign-off pass
=============

The layout of commit fdc6c87 (flow inputs; the RTL is that of the freeze, 3882817) was built with ``make finish views`` and judged with the whole sign-off command in 34 minutes on four jobs, with ``--record``, which wrote ``runs/signoff.csv``. A clean clone of commit 34bfc67 run through ``.ci/run`` rebuilt the same synthesized netlist and final DEF byte for byte at eight threads.

::

    PASS  structure    7 of 7 items passed
    PASS  crossings    5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  slack        42 of 42 items passed
    PASS  routing      6 of 6 items passed
    PASS  bench        17 of 17 items passed
    PASS  rtl          7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  power        5 of 5 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
            drop/VDD: 1.6111 % (at most 3), 10.1 mV at macro_clock_buffer_13 (181.764, 27.81)
            drop/VSS: 2.0121 % (at most 3), 12.7 mV at u_fifo.u_storage.u_macro (152.5, 9.936)
    PASS  gatesim      22 of 22 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 52 of the die's 260 windows; --seed draws others
    PASS  mutants      2 of 2 items passed
    PASS  goals        3 of 3 items passed
    SIGNOFF PASS guanabana_dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - first sign-off
     - this run
   * - setup slack, func SS
     - +13.1 ps
     - +13.6 ps
   * - hold slack, FF / TT / SS
     - +11.1 / +19.1 / +33.0 ps
     - +8.7 / +17.5 / +30.2 ps
   * - static drop VDD / VSS
     - 4.40 / 5.68 %
     - 1.61 / 2.01 %
   * - hold cells (own check)
     - 2.65 %
     - 3.07 %
   * - placed cells
     - 77,311
     - 77,956
   * - power on the workload at SS
     - 137.9 mW
     - 138.1 mW

The worst setup path at SS runs from an active coefficient into the first multiplier stage of the filter's high lane. The coefficient sits behind its set's clock gate, two buffers deeper than the lane register, which gives the path about 30 ps of the clock (excerpt of ``timing/func/SS/setup.rpt``)::

    Startpoint: u_filter.u_coefficients.active_coefficients[329]$_SDFFE_PP0P_
    Endpoint: u_filter.u_lane_hi.g_sample[0].partial_high[8][16]$_DFF_P_
        0.2065 ^ u_filter.u_coefficients.u_active_gate.u_cell/GCLK (ICGx5_ASAP7_75t_L)
        0.2989 ^ u_filter.u_coefficients.active_coefficients[329]$_SDFFE_PP0P_/CLK (SDFHx2_ASAP7_75t_L)
        0.3765 v u_filter.u_coefficients.active_coefficients[329]$_SDFFE_PP0P_/QN (SDFHx2_ASAP7_75t_L)
        ...    (AO21, XNOR2, AND2 with 19 loads, then seven FAx1 stages of the partial product)
        0.9211 ^ u_filter.u_lane_hi.g_sample[0].partial_high[8][16]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
        slack (MET) 0.0136

The project's own checks (``make checks``) passed on the same layout, 21 of 21::

    PASS utilization 61.2% (limit 62 +/- 3%), 11270.1 um2 of cells and 119.1 um2 of taps in 18601.8 um2 of core less macros
    PASS slvt_share 18.2% (limit at most 32%), 14177 of 77956 cells
    PASS hold_cell_area 3.07% (limit under 7%), 4361 cells, 345.5 of 11270.1 um2
    PASS clock_insertion_core_clk 294.1 ps (limit at most 380 ps)
    PASS clock_skew_core_clk 25.1 ps (limit at most 60 ps), 268.9 to 294.1 ps over 10230 clock pins, 19 of them on macros
    PASS clock_insertion_cfg_clk 278.4 ps (limit at most 380 ps)
    PASS clock_skew_cfg_core 27.1 ps (limit at most 60 ps), over both trees
    PASS tt_hold_func 18.3 ps (limit at least 0 ps)
    PASS scan_chain_0 1303 flops, 698 of 698 bits match, lockup latches: 2
    PASS reset_outputs_synth 0 unknown (limit 0 unknown), 688 samples after the releases

Unchecked or estimated: the macros have typical-only timing views and no layout, so paths through them, their power and the drop figures are estimates. The DRC deck ran on 52 of 260 windows. Four mutants survive, none of which changes a port (``tb/README.rst``).

Confirmation from a clean checkout
----------------------------------

``make signoff`` in a fresh clone of commit 5a45ea9, with an empty ``build/``, rebuilt the flow, ran the whole sign-off command and the own checks, and exited 0 in about 45 minutes::

    PASS  mutants      2 of 2 items passed, 2002 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS guanabana_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    21 passed, 0 failed
