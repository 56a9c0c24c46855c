Clock gating and power at SS
============================

We measured which registers of the routed layout sit behind the clock gates, and what the block draws at the slow corner on the activity of the testbench. The figures below come from the layout of the 1.6:1 outline built from commit 393234e (``make clock-gating power-activity``), on which the final sign-off ran. A first run on the layout of commit fdc6c87 gave the same register counts and power within 0.5 mW in every window. ``make clock-gating`` writes the register count and ``make power-activity`` the power figures, both under ``build/guanabana_dpd/power/``, and ``make power-selftest`` shows that both reject a bad input. The rules are in ``scripts/power.mk``, and ``POWER_LAYOUT`` points them at another layout folder.

Registers behind a gate
-----------------------

The count starts from the final netlist without fill and taps. Every clock pin of a flop, latch or macro is followed up through buffers and inverters. A pin reached from the output of an integrated clock gate counts as gated, and one reached straight from a clock mux or port as ungated. The clock domain is the functional clock port above the mux. A unit is the top-level instance in the register's flattened name, and the two lockup latches of the scan chains stand in a row of their own.

.. list-table::
   :header-rows: 1

   * - unit
     - domain
     - flops
     - gated
     - share
     - macro clock pins (gated)
   * - u_filter
     - core_clk
     - 4,874
     - 768
     - 15.8%
     -
   * - u_engine
     - core_clk
     - 3,360
     - 3,336
     - 99.3%
     -
   * - u_correlator
     - core_clk
     - 998
     - 998
     - 100%
     - 6 (6)
   * - u_control
     - core_clk
     - 341
     - 0
     - 0%
     -
   * - u_fifo
     - core_clk
     - 279
     - 0
     - 0%
     - 1 (0)
   * - u_fifo
     - cap_clk
     - 80
     - 0
     - 0%
     - 1 (0)
   * - u_capture
     - core_clk
     - 171
     - 165
     - 96.5%
     - 12 (0)
   * - u_update
     - core_clk
     - 145
     - 145
     - 100%
     -
   * - u_registers
     - cfg_clk
     - 131
     - 58
     - 44.3%
     -
   * - u_bridge
     - core_clk
     - 41
     - 0
     - 0%
     -
   * - u_bridge
     - cfg_clk
     - 7
     - 0
     - 0%
     -
   * - reset synchronizers
     - one in each domain
     - 6
     - 0
     - 0%
     -
   * - all units
     - core_clk
     - 10,211
     - 5,412
     - 53.0%
     - 19 (6)
   * - all units
     - cfg_clk
     - 140
     - 58
     - 41.4%
     -
   * - all units
     - cap_clk
     - 82
     - 0
     - 0%
     - 1 (0)
   * - total
     -
     - 10,433
     - 5,470
     - 52.4%
     - 20 (6)

The two lockup latches (one on cfg_clk, one on cap_clk) are ungated. The RTL has seven gates, and the layout splits the active coefficient set's gate by band before the clock tree is built (``flow/cts.tcl``), so the netlist has eight. Every gate drives registers:

.. list-table::
   :header-rows: 1

   * - gate
     - flops
     - macro clock pins
   * - u_engine.u_clock_gate
     - 3,336
     - 0
   * - u_correlator.u_clock_gate
     - 998
     - 6
   * - u_filter.u_coefficients.u_active_gate, and its clone for the upper band
     - 192 + 192
     - 0
   * - u_filter.u_coefficients.u_shadow_gate
     - 384
     - 0
   * - u_capture.u_clock_gate
     - 165
     - 0
   * - u_update.u_clock_gate
     - 145
     - 0
   * - u_registers.u_register_gate (cfg_clk)
     - 58
     - 0

The check fails unless there are exactly eight gates, each with registers behind it, and at least this share of flops gated: 98% of u_engine, all of u_correlator, u_update and both coefficient sets, 95% of u_capture and 40% of u_registers. These sit just under the counts above. The engine keeps its position counter, slot registers and output tags on the free clock (24 flops), capture keeps six control flops there, and the register port its 73 handshake and read-data flops.

Power at SS
-----------

The final netlist runs in the testbench with the kit's cell models and without timing, at seed 1, through the wrapper ``scripts/activity_tb.sv``. The wrapper dumps the nets of the block's top level from the falling edge before the first cycle of a window to the falling edge of its last, and fails if the window does not close or the testbench reports a failure inside it. The timer then reads the slow Liberty of the three threshold flavours and the macros' views, the SPEF of the signed-off layout and the functional constraints, with propagated clocks, and takes the activity of each net from the dump. The dump gave activity to all 306,675 pins in every window. A dump that covers less than 99% of the pins stops the run before any figure is written.

.. list-table::
   :header-rows: 1

   * - window
     - run
     - core cycles
     - activity
     - total
   * - workload
     - ``test=workload``
     - 14,019 to 18,528 (4,510)
     - record 3 of continuous training under full-rate playback: capture 559 cycles, transform 3,736, update 215
     - 122.07 mW
   * - playback
     - ``test=filter``
     - 2,001 to 3,140 (1,140)
     - the first pass of the filter vectors with set A, trainer idle
     - 79.31 mW
   * - quiet
     - ``test=filter``
     - 3,201 to 4,350 (1,150)
     - between the two passes: no playback, trainer idle, the shadow writes of set B and the read-back
     - 67.54 mW
   * - vectorless
     - none
     -
     - the timer's default activity on every net, clocks from the constraints
     - 231.33 mW

.. list-table:: Power by the timer's groups, mW
   :header-rows: 1

   * - window
     - sequential
     - combinational
     - clock
     - macro
     - total
   * - workload
     - 20.38
     - 20.97
     - 5.48
     - 75.24
     - 122.07
   * - playback
     - 10.49
     - 10.26
     - 3.37
     - 55.18
     - 79.31
   * - quiet
     - 7.46
     - 1.52
     - 3.38
     - 55.18
     - 67.54
   * - vectorless
     - 28.91
     - 149.51
     - 3.72
     - 49.19
     - 231.33

Synthesis names the logic cells after nothing, so each logic cell is counted with the unit of the nearest register or macro that it feeds. Clock buffers below a gate count with the gate's unit, and the trees above the gates stand in rows of their own. The cells sum to the timer's total in every window.

.. list-table:: Power by unit, mW
   :header-rows: 1

   * - unit
     - workload
     - playback
     - quiet
   * - u_capture (12 record macros 45.53)
     - 47.39
     - 47.15
     - 47.10
   * - u_correlator (3 macros)
     - 25.88
     - 0.58
     - 0.58
   * - u_filter
     - 23.07
     - 18.66
     - 7.02
   * - u_engine
     - 12.56
     - 0.52
     - 0.51
   * - u_fifo (register file 7.7)
     - 8.69
     - 8.23
     - 8.23
   * - core_clk tree above the gates
     - 3.11
     - 3.11
     - 3.11
   * - u_control
     - 0.77
     - 0.54
     - 0.54
   * - all others
     - 0.61
     - 0.53
     - 0.43

The vectorless figure is nearly twice the workload because the default activity puts 150 mW into logic that the simulation runs at 21 mW. It is no estimate of either window.

Findings
--------

The gates of the trainer work as intended: with the trainer idle, the engine, correlator and update draw 1.1 mW together, nearly all of it leakage, against 38.5 mW in the workload. What still runs on the free clock while its unit is idle:

.. list-table::
   :header-rows: 1

   * - group
     - clock sinks
     - clock power while idle
     - gate it?
   * - record memories of u_capture
     - 12 macro clock pins
     - 45.53 mW in every window
     - not on the fake memory's view (below)
   * - filter lanes, delay lines and pipeline
     - 4,106 flops
     - 8.71 mW in the quiet window
     - no, playback is continuous (below)
   * - capture FIFO and its register file
     - 359 flops, 2 macro clock pins
     - 8.37 mW
     - no
   * - sequencer
     - 341 flops
     - 0.71 mW
     - no
   * - register port, bridge, reset synchronizers, lockup latches
     - 127 flops, 2 latches
     - 0.27 mW
     - no

The clock power of a group is the internal power of its flops in the quiet window, where their data stand still, plus their share of the tree above the gates (3.11 mW over 4,819 sinks on core_clk, gate inputs included). For a macro it is the internal power of the macro.

* The record memories take 57% of the playback figure. The kit's macro view charges 1.345 pJ on each clock edge whatever ce_in is, which gives 3.79 mW a macro at 1.41 GHz. Counted on the RTL run of the workload window, each macro is enabled on 0 to 2,089 of the 4,510 cycles, and on 23% of macro cycles overall. An ICG per macro, enabled by the same ``macro_enable`` bit that drives its ce_in, would save 45 mW with the trainer idle and about 35 mW in the workload on this view, for twelve gates of about 1 uW each (the gates in the layout take 0.6 to 13 uW). We do not add them now. The saving rests wholly on a placeholder view, and a compiled memory gates its own internal clock with its chip enable, so a deselected macro costs little there and the external gates would save little. They would also take the macro clock pins off the leaf buffers that now align them with the flip-flops (``flow/cts.tcl``, macros on the leaves), which moves the hold margin that the macro inputs need at every corner, and the gate's enable path would be timed against an earlier clock. The decision is left to the memory's own views, together with the other figures that rest on them.
* The filter has no enable. Its delay lines shift every cycle and take zeros for missing words, so the lanes are needed on every cycle of playback, with valid gaps or not. Once playback stops, the history and the pipeline hold only zeros within 20 cycles, and a unit gate opened by any valid word in that span (or by reset) would then save 8.7 mW, 13% of the quiet figure, for one gate and a five-bit counter. We do not add it. The block plays continuously whenever its channel is in use, where the gate saves nothing, and it would put a gate with a new enable into the lanes' clock, which carry the block's critical paths, after the RTL freeze.
* The FIFO reads its register file on all 4,510 cycles of the workload window, because the ADC stream arrives at the core rate, and its write side runs whenever cap_in does. A gate would save nothing while the stream runs.
* The sequencer's flops fall into two dozen enable groups of 1 to 32 bits and a free-running rest. Gating them all would save at most 0.7 mW (0.9% of playback), and a unit gate would have to open on every command and status change, so it does not pay for its verification.
* The register port and bridge must see every access, the synchronizers must see the clock to release their reset, and the lockup latches hold the scan shift. Together they take 0.27 mW.

Unchecked
---------

* The macros have a typical view only, so their figures are typical energies inside an SS report.
* The simulation has no delays, so glitches in the filter's and engine's multipliers are not counted and their switching power is low by an unknown amount.
* The testbench clock runs at 709 ps against 709.2 ps in the constraints, and the timer takes the activity per time from the dump.
* In the playback window of the first run (layout of commit fdc6c87) 18,474 nets stayed unknown, which was not counted again on this layout, nine in ten of them in the engine and correlator datapaths, which have not been clocked since reset, and most of the rest in the capture and FIFO logic. They make no transitions in the dump, so the timer sees them as quiet.
* The window edges are those of the testbench at seed 1. The wrapper checks that a window closes without a testbench failure, not that the phases inside it are still the ones listed above, so a change of the testbench calls for new edges.
