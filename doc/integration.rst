=================
Integration notes
=================

guanabana_dpd is one flat hard block, instantiated once for each output channel. It takes playback on its west edge and sends it east, takes the loopback ADC stream on its south edge, and has its register port, clocks, resets and scan ports on its north edge. Every view that chip integration needs is built by make from the committed sources, and ``make handoff`` gathers them into one folder with a manifest.

Hand-off views
==============

``make handoff`` builds the layout if needed and copies the views of the current release, 1.1, into ``build/guanabana_dpd_eco/handoff/``. ``make handoff-1.0`` does the same for release 1.0 into ``build/guanabana_dpd/handoff/``. Its ``MANIFEST`` gives each file's size and SHA-256 and the commit it was built from, and says so when the checkout had changes.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - written by
   * - layout
     - ``guanabana_dpd.gds``, with the three fake memories as named empty cells
     - ``flow/merge_gds.py`` from the final DEF
   * - routed database
     - ``guanabana_dpd.odb``, and ``guanabana_dpd.def`` for tools that cannot read the router's database
     - ``flow/finish.tcl``
   * - abstract
     - ``guanabana_dpd.lef``: pins, obstructions on every routing layer, and the M7 supply straps as VDD and VSS pins
     - ``flow/views.tcl``
   * - timing models
     - ``guanabana_dpd_SS.lib``, ``_TT.lib`` and ``_FF.lib``, each written in a session with its own corner alone, from constraints without the port driver
     - ``flow/views.tcl``
   * - netlist
     - ``guanabana_dpd.v``, without fill and tap cells, and ``guanabana_dpd_scan_chains.txt``
     - ``flow/views.tcl``, ``flow/scan_stitch.tcl``
   * - parasitics
     - ``guanabana_dpd.spef``
     - ``flow/views.tcl``
   * - constraints
     - ``guanabana_dpd_func.sdc`` and ``guanabana_dpd_shift.sdc``, written from the routed database with the port budgets resolved against its clock arrivals, so that each reads on its own
     - ``flow/views.tcl``

The read-back (``make handoff-readback``, report ``readback.txt`` in the same folder) links the abstract and the netlist in the router against the kit's LEFs, reads each mode's constraints and the SPEF in the timer on the linked netlist and fails on any error, unmatched object or unparsed line, links each timing model as a cell of a small top and times a setup and a hold path through it, checks that the GDS holds each memory cell by name and empty, and compares the routed database with the DEF. It does not compare the GDS's shapes with the database (the sign-off DRC check does), the SPEF's slack with sign-off's, or the timing models' arcs with flat timing, and it does not place or route the abstract at a top.

Outline and pins
================

The die is 198.72 x 124.2 um (1.6:1, long west to east), with the core 2.16 um inside it on every side. It was 198.72 x 125.82 um until the die was brought to 1.6:1 after the RTL freeze (specification, RTL freeze). The 16 memories stand in one row along the south edge. Signal pins are on M4 on the west and east edges and on M5 on the north and south edges. The table gives each group's span along its edge, measured from the south-west corner of the die. It is the output of ``scripts/pin_table.py`` on the final DEF of this layout.

.. list-table::
   :header-rows: 1

   * - group
     - edge
     - pins
     - from (um)
     - to (um)
     - layer
   * - playback inputs
     - west
     - 50
     - 68.36
     - 73.07
     - M4
   * - playback outputs
     - east
     - 50
     - 84.97
     - 93.80
     - M4
   * - capture port and cap_clk
     - south
     - 27
     - 156.68
     - 159.85
     - M5
   * - register port
     - north
     - 106
     - 2.80
     - 196.62
     - M5
   * - core clock and reset
     - north
     - 2
     - 113.58
     - 139.31
     - M5
   * - cfg clock and reset
     - north
     - 2
     - 112.62
     - 139.12
     - M5
   * - scan
     - north
     - 19
     - 2.03
     - 139.40
     - M5

Supply
======

The supply pins are the M7 straps, VDD and VSS alternating, 0.544 um wide at a 5.4 um pitch, which run north to south over the whole core. The block's grid below them reaches the memories through dense M5 straps. The chip's own straps above must connect to the M7 straps at least at the points that the drop analysis assumed: every 21.6 um along each strap, VSS half a pitch from VDD, 216 points on VDD and 180 on VSS. The points are written by the power grid step to ``build/guanabana_dpd/power_sources.txt`` and stand in the sign-off configuration (``signoff/guanabana_dpd.toml``, ``[power]``). The block's own static drop at SS is within 3% per rail, which is shared with the chip's grid above.

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - insertion at SS
   * - core_clk
     - 709.2 ps
     - chip PLL
     - 268.7 to 289.8 ps
   * - cfg_clk
     - 1,418.4 ps
     - chip PLL, divided by 2, rising edges aligned with core_clk
     - 273.5 to 286.6 ps
   * - cap_clk
     - 709.2 ps, same frequency as core_clk, any phase
     - forwarded with the capture data
     - 138.8 to 148.8 ps
   * - scan_clk
     - 5,000 ps
     - tester, shift mode only
     - through the same trees

The insertion figures are the arrivals at every register and memory clock pin of the routed layout, without the derates (own check ``clocks``, ``build/guanabana_dpd/checks/clocks.txt``). The transfers between cfg_clk and core_clk are timed at one core period with no synchronizer, so the block relies on their rising edges being aligned at its pins. Inside the block the mean arrival of cfg_clk is balanced to that of core_clk (285.6 ps against 279.3 ps), and the chip must deliver both clocks to the block's pins with the skew it allows between any two of its own registers. The chip's tree must allow for the block's insertion on each clock, because the port budgets count from the mean clock arrival at the block's registers.

Resets
======

* Each reset (core_rst_n, cfg_rst_n, cap_rst_n) is active low, asserts asynchronously and is released inside the block through its own two-stage synchronizer. All other registers reset synchronously, so each reset must be held low for at least one period of its own clock with that clock running, and cfg_clk must run whenever core_clk runs.
* The resets may be applied in any order and each alone. After power-up the recommended order is all three low together, clocks running, then release in any order. Core register accesses are answered with SLVERR during a core reset and for about 3 cfg cycles after it.
* The outcome of each reset alone is given in the interface description (Resets).

Ports and budgets
=================

Budgets are the delays outside the block, counted from the mean clock arrival at the block's registers. The block was closed with a BUFx4_ASAP7_75t_L driving every input and 4 fF on every output, and every port has a buffer at its pin.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside the block, max
     - min
   * - play_in_* (west)
     - core_clk
     - 285 ps
     - 0 ps
   * - play_out_* (east)
     - core_clk
     - 320 ps
     - 0 ps
   * - cap_in_* (south)
     - cap_clk
     - 355 ps
     - 0 ps
   * - s_axil_* in and out (north)
     - cfg_clk
     - 780 ps
     - 0 ps
   * - scan_out* in func mode
     - core_clk
     - 320 ps
     - 0 ps
   * - scan ports in shift mode
     - scan_clk
     - 1,500 ps
     - 0 ps

The three resets are bounded at 700 ps from their ports to the first stage of their synchronizers. scan_mode, scan_en, scan_clk and scan_in are held low in functional operation.

Test
====

* Eight scan chains, scan_in[7:0] to scan_out[7:0], of 1,303 to 1,305 flip-flops, stitched in placement order. Every link runs from QN to SI, so each stage inverts. The chain list gives each flip-flop's position and clock.
* Chain 0 crosses from cfg_clk to cap_clk and from cap_clk to core_clk, with a DLLx1 lockup latch at each change (scan_lockup_0_138 and scan_lockup_0_218). The other chains are on core_clk alone, and every chain ends in core_clk.
* In shift mode scan_mode and scan_en are high and every register runs on scan_clk through the clock muxes. The clock gates pass the clock while scan_en is high. The reset synchronizers' own flip-flops are not scanned.

Software
========

* Recommended settings are STEP = 0x7000, GRAD_SHIFT = 0 and BAND_EDGE = 0x0210 for bands of about 550 LSB RMS (specification, Settings and loop gain).
* TRIGGER_OFFSET must be calibrated after any core or cap reset, because the capture FIFO can start one word apart from one start to the next.
* Shadow coefficients and COEF_SWAP are accepted only while the trainer is idle.

Memories
========

The 16 memories are the platform's fake macros (fakeram7_256x32, fakeregfile_64x64, fakeregfile_32x46). Their timing views are typical only, they have no layout, and their power is taken from the statement of work. The following therefore rest on estimates until real memories replace them: every path into or out of a memory (timed with a 10% derate on the memory's delays at every corner), the block's timing models where they include those paths, the memories' share of the block's power, and the static drop. The GDS holds each memory as an empty cell of its name, for the chip's merge to fill.

Release 1.1
===========

Release 1.1 is release 1.0 with the output mute added by an ECO on the routed database. Outline, pins, pin order, the placement of every release 1.0 cell and the clock trees stay as they were, so a floorplan or a top-level route made for release 1.0 holds. ``make handoff-1.1`` gathers its views from ``build/guanabana_dpd_eco/`` into ``build/guanabana_dpd_eco/handoff/``, with the same read-back and manifest, and ``make handoff-1.0`` still gives release 1.0's.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields and reset value
   * - 0x000
     - INFO
     - RO
     - [7:0] TAPS, [15:8] version 2
   * - 0x040
     - OUTPUT_MUTE
     - RW
     - [0] mute the low band, [1] mute the high band; 0

* While a band's bit is set its east data is zero and its valid keeps running, so the DAC keeps its sample timing. A write takes effect on the east word registered one core cycle after the write's AW and W handshake, before the write response can be seen.
* The trainer is held while any bit is set. A TRIGGER is ignored and counted, and a record in flight is aborted without a swap, as when CTRL.enable clears. No record can be taken of one band alone.
* A cfg reset clears OUTPUT_MUTE, so both bands carry data again during the reset. A core reset leaves it as it is.
* The two OUTPUT_MUTE registers are at the head of scan chain 0, which has 1,305 flip-flops in release 1.1. A cfg reset must follow scan test, as for every cfg register.

To calibrate one band's DAC path, software:

1. Clears CTRL.enable, or waits for the trainer to be idle, if a record should not be aborted.
2. Writes OUTPUT_MUTE with the other band's bit set (1 to calibrate the high band, 2 to calibrate the low band), and waits for the write response.
3. Runs the calibration with the chip's own capture path.
4. Writes OUTPUT_MUTE to 0 and waits for the response.
5. Writes TRIGGER to train again. With TRIGGER_OFFSET calibrated to the loop, no ADC word of that record saw a muted output. With a smaller offset, software waits the loop delay after the response first. From release 1.3 on the trainer holds the record off by itself, so this wait is no longer needed.

Release 1.2
===========

Release 1.2 is release 1.1 with spare cells and a metal revision field, added by a second ECO on release 1.1's routed database. It is the base-layer release: every later fix that needs new metal and via masks only starts from its database. Outline, pins, pin order, the placement of every release 1.1 cell and the clock trees stay as they were. ``make handoff`` gathers release 1.2's views from ``build/guanabana_dpd_spares/`` into ``build/guanabana_dpd_spares/handoff/``, and ``make handoff-1.1`` and ``make handoff-1.0`` still give the earlier releases'.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields and reset value
   * - 0x000
     - INFO
     - RO
     - [7:0] TAPS, [15:8] version 3, [23:16] METAL_REVISION

* METAL_REVISION is 0 in release 1.2 and 1 in release 1.3. A metal-only change raises it by moving the nets of its bits between the TIEHI and TIELO cells of ``u_registers.g_metal_revision[i].u_bit``, so software tells the revisions apart by it. The version field stays 3.
* The spare cells stand in 56 islands, each of 25 spare cells and 4 TIELO cells that tie their inputs. Their outputs are open. The islands' names and points are in ``flow/spare_islands.txt``, and the cells are named ``spare_<island>_<cell>_<index>``. The database marks them dont_touch, which DEF does not carry.
* The spare scan flip-flops are on no clock tree and no scan chain, so the chains keep their release 1.1 lengths and the timer lists the 56 spare clock pins as unclocked.

The spare inventory, by region: the die splits into thirds from west to east, and the area north of the macro row into a southern and a northern half at y = 84.2 um.

.. Generated by scripts/spare_inventory.py from flow/spares.tcl and flow/spare_islands.txt.

.. list-table::
   :header-rows: 1

   * - cell
     - west, south
     - west, north
     - middle, south
     - middle, north
     - east, south
     - east, north
     - total
   * - islands
     - 6
     - 6
     - 21
     - 8
     - 9
     - 6
     - 56
   * - INVx1_R
     - 18
     - 18
     - 63
     - 24
     - 27
     - 18
     - 168
   * - INVx2_R
     - 6
     - 6
     - 21
     - 8
     - 9
     - 6
     - 56
   * - BUFx2_R
     - 6
     - 6
     - 21
     - 8
     - 9
     - 6
     - 56
   * - BUFx4_R
     - 6
     - 6
     - 21
     - 8
     - 9
     - 6
     - 56
   * - NAND2x1_R
     - 12
     - 12
     - 42
     - 16
     - 18
     - 12
     - 112
   * - NOR2x1_R
     - 12
     - 12
     - 42
     - 16
     - 18
     - 12
     - 112
   * - AND2x2_R
     - 12
     - 12
     - 42
     - 16
     - 18
     - 12
     - 112
   * - OR2x2_R
     - 6
     - 6
     - 21
     - 8
     - 9
     - 6
     - 56
   * - NAND3x1_R
     - 6
     - 6
     - 21
     - 8
     - 9
     - 6
     - 56
   * - NOR3x1_R
     - 6
     - 6
     - 21
     - 8
     - 9
     - 6
     - 56
   * - AND3x1_R
     - 12
     - 12
     - 42
     - 16
     - 18
     - 12
     - 112
   * - OR3x1_R
     - 6
     - 6
     - 21
     - 8
     - 9
     - 6
     - 56
   * - AOI21x1_R
     - 6
     - 6
     - 21
     - 8
     - 9
     - 6
     - 56
   * - OAI21x1_R
     - 6
     - 6
     - 21
     - 8
     - 9
     - 6
     - 56
   * - AOI22x1_R
     - 6
     - 6
     - 21
     - 8
     - 9
     - 6
     - 56
   * - OAI22x1_R
     - 6
     - 6
     - 21
     - 8
     - 9
     - 6
     - 56
   * - XOR2x1_R
     - 6
     - 6
     - 21
     - 8
     - 9
     - 6
     - 56
   * - SDFHx1_L
     - 6
     - 6
     - 21
     - 8
     - 9
     - 6
     - 56
   * - TIEHIx1_L
     - 6
     - 6
     - 21
     - 8
     - 9
     - 6
     - 56
   * - TIELOx1_L (ties)
     - 24
     - 24
     - 84
     - 32
     - 36
     - 24
     - 224

Release 1.3
===========

Release 1.3 is release 1.2 with a hold-off of the trainer after an unmute, made in metal and via layers alone from release 1.2's spare cells. Every cell, filler and tap of release 1.2 keeps its master and place, and outline, pins, pin order and the clock trees stay as they were but for three new sinks on leaves of the core_clk tree, so a floorplan, a top-level route or a base-layer mask set made for release 1.2 holds. ``make handoff`` gathers release 1.3's views from ``build/guanabana_dpd_holdoff/`` into ``build/guanabana_dpd_holdoff/handoff/``, and ``make handoff-1.2``, ``make handoff-1.1`` and ``make handoff-1.0`` still give the earlier releases'.

* INFO's version stays 3.
* Software no longer waits the loop delay after an unmute. After the mute clears, the trainer holds off every record, and the capture of a TRIGGER accepted in that time starts 2,051 to 6,146 core cycles (1.45 to 4.36 us) after the handshake edge, which covers every loop that TRIGGER_OFFSET can calibrate (specification, Hold-off after an unmute). The waiting TRIGGER shows as a capture: STATUS.phase reads 1, a second TRIGGER is ignored and counted, and shadow writes and COEF_SWAP get SLVERR. Software therefore polls STATUS.phase or RECORD_COUNT for the end of a record after an unmute, rather than waiting a fixed time. A mute, a cleared CTRL.enable or a core reset drops the waiting TRIGGER and leaves no trace (STATUS.aborted stays clear), and the TRIGGER waits for as long as the ADC stream does not run.
* A core reset together with a cfg reset is taken as power-up and ends the hold-off. If the cfg reset cleared a mute, the first record after both can take responses to muted words with an uncalibrated TRIGGER_OFFSET, so software calibrates TRIGGER_OFFSET after the core reset, as after every core reset, before it trains.
* A TRIGGER with no unmute in the 6,145 cycles before it, and the first TRIGGER after power-up, arm at once as in release 1.2.
* METAL_REVISION reads 1 in INFO[23:16].
* Scan chains 1, 2 and 3 each gain one flip-flop, so the chains have 1,305, 1,304, 1,305, 1,304, 1,303, 1,304, 1,303 and 1,304 flip-flops. The scan list of the hand-off gives their order and polarity.

The spares that the fix took are listed in ``flow/holdoff_spares.txt``: three SDFHx1, six AND2x2, three OR2x2, two NAND2x1, two NOR3x1, two OAI21x1 and one NOR2x1, from islands 11, 34, 35, 36, 37, 46, 54 and 55 in the middle of the die. The inventory that is left, by region:

.. Generated by scripts/spare_inventory.py from flow/spares.tcl and flow/spare_islands.txt, less the spares in flow/holdoff_spares.txt.

.. list-table::
   :header-rows: 1

   * - cell
     - west, south
     - west, north
     - middle, south
     - middle, north
     - east, south
     - east, north
     - total
   * - islands
     - 6
     - 6
     - 21
     - 8
     - 9
     - 6
     - 56
   * - INVx1_R
     - 18
     - 18
     - 63
     - 24
     - 27
     - 18
     - 168
   * - INVx2_R
     - 6
     - 6
     - 21
     - 8
     - 9
     - 6
     - 56
   * - BUFx2_R
     - 6
     - 6
     - 21
     - 8
     - 9
     - 6
     - 56
   * - BUFx4_R
     - 6
     - 6
     - 21
     - 8
     - 9
     - 6
     - 56
   * - NAND2x1_R
     - 12
     - 12
     - 40
     - 16
     - 18
     - 12
     - 110
   * - NOR2x1_R
     - 12
     - 12
     - 41
     - 16
     - 18
     - 12
     - 111
   * - AND2x2_R
     - 12
     - 12
     - 36
     - 16
     - 18
     - 12
     - 106
   * - OR2x2_R
     - 6
     - 6
     - 18
     - 8
     - 9
     - 6
     - 53
   * - NAND3x1_R
     - 6
     - 6
     - 21
     - 8
     - 9
     - 6
     - 56
   * - NOR3x1_R
     - 6
     - 6
     - 19
     - 8
     - 9
     - 6
     - 54
   * - AND3x1_R
     - 12
     - 12
     - 42
     - 16
     - 18
     - 12
     - 112
   * - OR3x1_R
     - 6
     - 6
     - 21
     - 8
     - 9
     - 6
     - 56
   * - AOI21x1_R
     - 6
     - 6
     - 21
     - 8
     - 9
     - 6
     - 56
   * - OAI21x1_R
     - 6
     - 6
     - 19
     - 8
     - 9
     - 6
     - 54
   * - AOI22x1_R
     - 6
     - 6
     - 21
     - 8
     - 9
     - 6
     - 56
   * - OAI22x1_R
     - 6
     - 6
     - 21
     - 8
     - 9
     - 6
     - 56
   * - XOR2x1_R
     - 6
     - 6
     - 21
     - 8
     - 9
     - 6
     - 56
   * - SDFHx1_L
     - 6
     - 6
     - 18
     - 8
     - 9
     - 6
     - 53
   * - TIEHIx1_L
     - 6
     - 6
     - 21
     - 8
     - 9
     - 6
     - 56
   * - TIELOx1_L (ties)
     - 24
     - 24
     - 84
     - 32
     - 36
     - 24
     - 224
