Power of release 1.3
====================

Release 1.3 draws 137.58 mW in the sign-off command's power check (``power_mw``, the whole workload run of 33,216 core cycles at SS), and release 2.0 must bring this to 110 mW or less. We split that figure, and the timer's figures of the three activity windows, by unit and by group, and estimated what each proposed clock gate of release 2.0 should save. The layout is release 1.3's signed-off layout (commit 6c26a8f, sign-off run of the clean clone recorded at 03ec796). The split is made by ``scripts/power_breakdown.py``.

How the power is split
----------------------

``scripts/power_breakdown.py`` reads a per-instance power table (the sign-off command's ``power/instances.tsv``, or the timer's per-instance json of a window), the final netlist and the Liberty files. A unit is the top-level instance in a cell's name. Logic cells go with the unit of the nearest register, macro or clock gate that they feed, clock buffers below a gate go with the gate's unit, and the trees above the gates are rows of their own. The three flip-flops of the hold-off fix sit on spares, so they are assigned to ``u_control`` on the command line. The unused spares, whose clocks are tied low, form the row "spares". Logic that feeds no register, macro or gate, which is mostly the output port buffers, is the row "port logic".

The groups are these.

* Macro clock pins is the internal power of the macros' clock pins. Neither table splits a macro's power by pin, so this part is derived as the Liberty energy of the pin (1.345 pJ on each edge of ``clk``, ``rclk`` and ``wclk``) times the pin's transitions per second. The rate comes from the sign-off command's pin activity, or from the window's dump.
* Macro access is the rest of the macros' internal and switching power.
* Clock tree is the internal and switching power of clock buffers, inverters, muxes and gates.
* Sequential and combinational are the internal and switching power of flops and latches, and of other logic.
* Leakage is the leakage of every cell.
* Macro allowance is the fixed figure that the locked limits add to every macro instance (``[power] macro_mw``, 1.5 mW for each record memory and 1.0 mW for each register file, 22.0 mW in all). It is part of ``power_mw`` but stands in no instance row.

The groups must sum to the reference total within 0.1% (``power_mw`` of the sign-off report, or the timer's total of the window), or the script fails. It also fails on a missing column, a line that cannot be parsed, a row whose parts do not sum, a cell that is neither in the Liberty nor a fill, tap or decap cell, a cell that differs from the netlist's, and a macro clock pin without activity.

Sign-off figure by unit and group
---------------------------------

From the sign-off run of release 1.3 (``power/instances.tsv``, ``activity/activity.tcl`` and ``report.json`` of ``guanabana_dpd_holdoff``). The groups sum to 137.580 mW against ``power_mw`` 137.580 mW.

.. list-table:: Sign-off figure, mW
   :header-rows: 1

   * - unit
     - macro clock pins
     - macro access
     - clock tree
     - sequential
     - combinational
     - leakage
     - macro allowance
     - total
   * - u_capture
     - 45.53
     - 0.04
     - 0.03
     - 0.08
     - 0.15
     - 1.56
     - 18.00
     - 65.38
   * - u_correlator
     - 18.93
     - 0.07
     - 0.56
     - 1.87
     - 2.43
     - 0.54
     - 3.00
     - 27.40
   * - u_filter
     -
     -
     - 0.00
     - 9.34
     - 8.93
     - 0.64
     -
     - 18.91
   * - u_engine
     -
     -
     - 1.38
     - 5.79
     - 4.25
     - 0.39
     -
     - 11.81
   * - u_fifo
     - 7.59
     - 0.04
     -
     - 0.64
     - 0.27
     - 0.15
     - 1.00
     - 9.68
   * - core_clk tree above the gates
     -
     -
     - 3.05
     -
     -
     - 0.01
     -
     - 3.05
   * - u_control
     -
     -
     -
     - 0.57
     - 0.14
     - 0.04
     -
     - 0.75
   * - all others
     -
     -
     - 0.25
     - 0.14
     - 0.15
     - 0.05
     -
     - 0.59
   * - total
     - 72.05
     - 0.14
     - 5.27
     - 18.43
     - 16.33
     - 3.37
     - 22.00
     - 137.58

"All others" holds the cap_clk and cfg_clk trees, port logic, the register port, the bridge, update, the reset synchronizers, the lockup latches and the spares. The clock pins of the 16 macros take 72.05 mW, more than half of the figure, and they run on every cycle whether the macro is accessed or not. Their access power is 0.14 mW. The allowance of 22.0 mW does not change with gating and the leakage of 3.37 mW hardly does, so the 110 mW goal leaves 84.6 mW for the dynamic power of the cells, against 112.2 mW now.

Activity windows
----------------

``make power-activity`` ran on release 1.3's layout with the edges of the earlier record (Clock gating and power at SS, section Power at SS). The timer's totals are within 0.02 mW of release 1.0's in every window (122.07, 79.31 and 67.54 mW there). The timer's own figures carry no macro allowance.

.. list-table:: Windows by group, mW
   :header-rows: 1

   * - group
     - sign-off run
     - workload
     - playback
     - quiet
   * - macro clock pins
     - 72.05
     - 73.01
     - 53.12
     - 53.12
   * - macro access
     - 0.14
     - 0.17
     - 0.00
     - 0.00
   * - clock tree
     - 5.27
     - 5.47
     - 3.36
     - 3.36
   * - sequential
     - 18.43
     - 20.13
     - 10.23
     - 7.22
   * - combinational
     - 16.33
     - 19.90
     - 9.08
     - 0.07
   * - leakage
     - 3.37
     - 3.41
     - 3.53
     - 3.78
   * - macro allowance
     - 22.00
     -
     -
     -
   * - total
     - 137.58
     - 122.09
     - 79.33
     - 67.55

.. list-table:: Windows by unit, mW
   :header-rows: 1

   * - unit
     - sign-off run
     - workload
     - playback
     - quiet
   * - u_capture (12 record macros)
     - 65.38
     - 47.39
     - 47.15
     - 47.10
   * - u_correlator (3 macros)
     - 27.40
     - 25.88
     - 0.58
     - 0.58
   * - u_filter
     - 18.91
     - 23.07
     - 18.66
     - 7.02
   * - u_engine
     - 11.81
     - 12.56
     - 0.52
     - 0.51
   * - u_fifo (register file)
     - 9.68
     - 8.69
     - 8.22
     - 8.22
   * - core_clk tree above the gates
     - 3.05
     - 3.11
     - 3.11
     - 3.11
   * - u_control
     - 0.75
     - 0.78
     - 0.54
     - 0.54
   * - all others
     - 0.59
     - 0.61
     - 0.54
     - 0.47

The sign-off column includes the allowance (18.0 mW in u_capture, 3.0 mW in u_correlator, 1.0 mW in u_fifo). The correlator's macros run at 83.2% of the core clock in the sign-off run and 87.4% in the workload window, because the correlator's gate is closed outside training. In playback and quiet the filter test runs no capture and no ADC stream, so the record macros and the FIFO's register file are never enabled but still draw 53.12 mW in their clock pins.

Registers behind a gate
-----------------------

``make clock-gating`` fails on release 1.3's netlist (below), so the counts come from the clock trace of ``scripts/power_breakdown.py``, which follows the same rules and takes a tied clock as no clock. Units and counts equal release 1.0's, with three exceptions. u_control has the three hold-off flip-flops on spares (344 flops), u_registers has two more flops (133), and the 53 unused spare flip-flops are left out.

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
     - 344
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
     - 133
     - 58
     - 43.6%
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
   * - total
     -
     - 10,438
     - 5,470
     - 52.4%
     - 20 (6)

Macro enables
-------------

The sign-off command's activity folder holds every macro pin, so the enables were read from it. The duty of ``ce_in``, ``ren_in`` and ``wen_in`` is the share of time that the pin is high. The simulation has no delays and the enables change on the clock edge, so the duty is the share of cycles in which the macro is enabled.

.. list-table:: Enabled cycles of each macro port
   :header-rows: 1

   * - macros
     - enable
     - sign-off run (of 33,216)
     - workload window (of 4,510)
   * - u_record_adc_0_*, u_record_hi_0_*, u_record_lo_0_* (6)
     - ce_in
     - 8,284 to 8,364 each
     - 0 to 2 each
   * - u_record_adc_1_*, u_record_hi_1_*, u_record_lo_1_* (6)
     - ce_in
     - 6,457 to 6,530 each
     - 2,071 to 2,089 each
   * - u_accumulator_hi, u_accumulator_lo, u_reference (read)
     - ren_in
     - 8,513 each
     - 1,216 each
   * - u_accumulator_hi, u_accumulator_lo (write)
     - wen_in
     - 8,513 each
     - 1,216 each
   * - u_reference (write)
     - wen_in
     - 17,023
     - 2,432
   * - u_storage (read, core_clk)
     - ren_in
     - 33,160
     - 4,510
   * - u_storage (write, cap_clk)
     - wen_in
     - 33,176
     - 4,510

The record macros are enabled on 22.3% of their cycles in the sign-off run and 23.1% in the workload window, as in the earlier record. The FIFO's register file is read and written on nearly every cycle, because the ADC stream arrives at the core rate.

Savings of the release 2.0 measures
-----------------------------------

.. list-table:: Estimated saving, mW
   :header-rows: 1

   * - measure
     - new gates
     - sign-off run
     - workload
     - playback
     - quiet
   * - (a) a gate on each record macro's clock, enabled by its own ce_in
     - 12
     - 35.37
     - 35.03
     - 45.53
     - 45.53
   * - (b) the correlator's macros per port (rclk by ren_in, wclk by wen_in)
     - 6
     - 12.12 or more
     - 12.74 or more
     - 0
     - 0
   * - (c) the FIFO's register file per port (write side on cap_clk)
     - 2
     - 0.01
     - 0.00
     - 7.59
     - 7.59
   * - (d) registers on their RTL enables in the filter, FIFO, control, bridge and register port
     - per register group
     - 0.61 at most
     - 0.61 at most
     - 0.77 at most
     - 0.76 at most
   * - all four
     -
     - 48.1
     - 48.4
     - 53.9
     - 53.9

With all four, ``power_mw`` should fall from 137.58 mW to about 89.5 mW. Measure (a) alone gives about 102.2 mW and (a) with (b) about 90.1 mW, so (a) is the one that the goal rests on.

How each was estimated:

* (a) and (c): a gated clock pin passes two edges in each enabled cycle, so its power is the Liberty energy times twice the clock rate times the enable's duty. The saving is the pin's power now less that figure.
* (b): the correlator's pins already sit behind the unit's gate. The estimate takes each port's enable duty over the whole run, which assumes that no enable is high while the unit's gate is closed. Where one is, the new gate passes fewer edges, so the saving is at least the figure given. The read and write clock of each macro share one clock net now (``macro_clock_12`` to ``macro_clock_14``), so each macro needs two gated branches.
* (d): a flop's clock share is the median internal power of held flops of the same cell in the same run (output changing on under 0.1% of cycles). Only flops that synthesis inferred with an RTL enable (``$_DFFE_``, ``$_SDFFE_`` and the like in their names) can take a gate on that enable. A gate can stop such a register's clock at most in the cycles where none of its bits changes, so the saving is an upper bound. The filter has 4,106 ungated flops with a clock share of 6.01 mW, and none of them has an RTL enable, because its lanes, delay lines and pipeline load on every cycle. Under (d) the filter saves nothing in any window. In the other four units, the flops with an RTL enable have 0.81 mW of clock share, 0.61 mW of it in cycles where their register holds.

.. list-table:: Ungated flops in the sign-off run
   :header-rows: 1

   * - unit
     - flops
     - clock share, mW
     - with an RTL enable
     - their clock share, mW
     - at most saved, mW
   * - u_filter
     - 4,106
     - 6.01
     - 0
     - 0
     - 0
   * - u_fifo
     - 359
     - 0.52
     - 263
     - 0.38
     - 0.23
   * - u_control
     - 344
     - 0.49
     - 221
     - 0.32
     - 0.28
   * - u_bridge
     - 48
     - 0.06
     - 41
     - 0.06
     - 0.06
   * - u_registers
     - 75
     - 0.05
     - 73
     - 0.05
     - 0.05
   * - total
     - 4,932
     - 7.14
     - 598
     - 0.81
     - 0.61

What the estimates leave out:

* The new gates' own power. The eight gates of release 1.3 take 0.6 to 11.6 uW each in the sign-off run (1.3 uW in the median), so twenty more for the macros add about 0.03 to 0.23 mW.
* The macro clock buffers (``macro_clock_buffer_0`` to ``_16``, 0.38 mW together), which keep running if the gates sit below them.
* Changes in the tree above the gates, in skew and insertion, and in the enable logic. None of the measures was timed. Hold at the gated macro pins at FF, the enable's setup from the access pipeline and scan shift through the new gates are open.
* Glitches, which the simulation does not have.

The macro views are placeholders with a typical energy inside an SS report. The estimates hold for ``power_mw`` as the sign-off command computes it, and say nothing about a compiled memory, which gates its own internal clock.

Runs
----

Every run used release 1.3's built layout in a checkout of commit 6c26a8f. ``scripts/power_breakdown.py`` is release 2.0's, run against that checkout's files. ``$OUT`` is a folder outside the checkout, and ``$LIBERTY`` is ``POWER_LIBERTY`` of ``scripts/power.mk`` (the SS Liberty of the three threshold flavours and the three macro views).

The window targets at 6c26a8f list the bench of ``tb/``, which is release 1.0's. Its INFO check fails on release 1.3's netlist (version 3, expected 1), and the first run stopped at the workload window. The runs below take release 1.3's patched bench, as the sign-off command does:

.. code-block:: text

    make power-activity POWER_LAYOUT=build/guanabana_dpd_holdoff POWER=$OUT \
      TB_FILES="build/holdoff/src/tb/guanabana_dpd_tb_pkg.sv build/holdoff/src/tb/axil_checker.sv \
        build/holdoff/src/tb/axil_master.sv build/holdoff/src/tb/capture_driver.sv \
        build/holdoff/src/tb/clock_gate_monitor.sv build/holdoff/src/tb/crossover_plant.sv \
        build/holdoff/src/tb/filter_checker.sv build/holdoff/src/tb/guanabana_dpd_gate_tb.sv \
        build/holdoff/src/tb/guanabana_dpd_tb.sv build/holdoff/src/tb/playback_driver.sv"

    WINDOW workload core cycles 14019 to 18528: 4510 cycles, 3197590 ps
    WINDOW filter core cycles 2001 to 3140: 1140 cycles, 808260 ps
    WINDOW filter core cycles 3201 to 4350: 1150 cycles, 815350 ps

The timer annotated 310,162 of 310,162 pins in each window. The target took 4 min 21 s and then failed in its last step, the clock gating table (below), after every window's report had been written. ``scripts/power.mk`` deletes each dump once the timer has read it, so the three dumps were kept aside for the macro pin activity of the windows.

The split of the sign-off figure:

.. code-block:: text

    python3 scripts/power_breakdown.py --instances build/signoff/guanabana_dpd_holdoff/power/instances.tsv \
      --report build/signoff/guanabana_dpd_holdoff/report.json \
      --activity build/signoff/guanabana_dpd_holdoff/activity/activity.tcl \
      --limits signoff/guanabana_dpd.limits.toml \
      --netlist build/guanabana_dpd_holdoff/views/guanabana_dpd.v --def build/guanabana_dpd_holdoff/6_final.def \
      --liberty $LIBERTY --clocks core_clk cfg_clk cap_clk \
      --units spare_34_sdfhx1_0=u_control spare_46_sdfhx1_0=u_control spare_11_sdfhx1_0=u_control \
        spare_=spares scan_lockup_=scan_lockup \
      --hold-units u_filter u_fifo u_control u_bridge u_registers

    u_capture          12 clock pins   45.529 mW now,   10.154 mW gated per access, saving 35.374 mW
    u_correlator        6 clock pins   18.929 mW now,    6.806 mW gated per access, saving 12.123 mW
    u_fifo              2 clock pins    7.588 mW now,    7.577 mW gated per access, saving 0.011 mW
    8 clock gates take 0.6 to 11.6 uW each, 1.3 uW in the median
    power_breakdown: 137.580 mW, within 0.1% of power_mw of build/signoff/guanabana_dpd_holdoff/report.json

For each window the same command took ``--instances $OUT/windows/NAME.power.instances.json``, ``--report $OUT/windows/NAME.power.json`` and ``--vcd`` with the window's dump and ``--scope activity_tb/bench/dut`` in place of the sign-off files and ``--limits``. The groups summed to 122.095, 79.325 and 67.552 mW against the timer's 122.090, 79.325 and 67.552 mW.

The script was run on bad inputs, and each run ended with exit 1 and no table:

.. list-table::
   :header-rows: 1

   * - input
     - message
   * - ``tests/cases/power_breakdown_bad.tsv`` with ``tests/cases/checks/clock_gating_bad.v``
     - line 6: 3 fields, the header has 6
   * - the sign-off table with the column ``leakage_w`` renamed
     - no column leakage_w
   * - the sign-off table with ``0.0.1`` as one flop's switching power
     - line 284953: '0.0.1' is not a number
   * - the sign-off table with a fill cell's master changed to one that no Liberty has
     - unknown cell SDFMYSTERYx1_ASAP7_75t_L, in no Liberty file and not a physical cell
   * - the sign-off table with one flop's master changed to another cell
     - cell SDFHx2_ASAP7_75t_L in the power table, SDFHx1_ASAP7_75t_L in the netlist
   * - the sign-off table with the FIFO macro's row doubled
     - the groups sum to 145.333 mW, power_mw is 137.580 mW (more than 0.1% apart)
   * - the sign-off table without ``--limits``
     - the groups sum to 115.580 mW, power_mw is 137.580 mW (more than 0.1% apart)
   * - the quiet window's json with one record's leakage removed
     - record 5: no key leakage
   * - the quiet window with the dump's scope one level too high
     - u_fifo.u_storage.u_macro: no activity on clock pin rclk

Failed and unchecked
--------------------

* ``make clock-gating`` fails on release 1.3's netlist: ``FAIL clock_gating not measured, clock net spare_00_low_3 reaches no clock port``. ``scripts/clock_gating.py`` follows every clock pin to a clock port, and the unused spare flip-flops have their clocks on a TIELO. The same stop ends ``make power-activity``, so its power table (``power.txt``) was not written. Release 2.0's base flow places spare islands too, so the check must leave such flops out before it can run on 2.0's netlist.
* The window targets at 6c26a8f take release 1.0's bench, which fails on release 1.3 (above).
* The savings are estimates from activity and Liberty energy. No gated netlist was built, simulated or timed.
* The window edges are those of the earlier record. The workload window still runs from record 3's capture to record 4's (band words from edge 14,020 and 18,530 in the bench log), but the phases inside the filter windows were not traced again.
