diff --git a/design.json b/design.json
index 03ac4b0..4e860d7 100644
--- a/design.json
+++ b/design.json
@@ -16,6 +16,7 @@
     "rtl/cross_band_fir.sv",
     "rtl/fifo_ram.sv",
     "rtl/guanabana_dpd.sv",
+    "rtl/metal_revision_bit.sv",
     "rtl/precorrection_filter.sv",
     "rtl/record_capture.sv",
     "rtl/record_ram.sv",
diff --git a/doc/interface.rst b/doc/interface.rst
index ce6fefd..057b04c 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -151,7 +151,7 @@ Addresses are byte addresses of 32-bit registers. Unmapped addresses read as zer
      - INFO
      - RO
      - cfg
-     - [7:0] TAPS, [15:8] version 2
+     - [7:0] TAPS, [15:8] version 3, [23:16] METAL_REVISION
    * - 0x004
      - CTRL
      - RW
@@ -248,6 +248,8 @@ Addresses are byte addresses of 32-bit registers. Unmapped addresses read as zer
      - core
      - the same for the high band
 
+INFO identifies the block. Its version is 3, and METAL_REVISION is 0 in the base-layer release and is raised by every later change made in metal and via layers alone, so software can tell such revisions apart. INFO is read like any cfg register, also in the first cfg_clk cycle after a cfg reset.
+
 Coefficient i is lag ``i - P`` with ``P = TAPS - 1 - floor(TAPS / 2)``. Indices i of TAPS and above read as zero and ignore writes. The readable bank is the bank of the last record that was swapped or rejected. It is busy while a new record is captured or trained in it, which never happens while another record is trained, because records alternate banks.
 
 Register accesses
diff --git a/doc/specification.rst b/doc/specification.rst
index 43bcdf0..fa67aae 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -15,6 +15,8 @@ The outline first fixed at the freeze had a 1.6:1 core in a die of 198.72 x 125.
 
 Release 1.1 adds the output mute (OUTPUT_MUTE) as an ECO on the routed database of release 1.0. The frozen RTL and scripts stay as they are, and the change stands as a patch in ``eco/`` that the build applies to a copy. The ECO adds the two mute registers at the head of scan chain 0, their decode and read-back, a gate ahead of the east data gates of each band and a gate pair in the trainer's enable. Everything else in this specification holds for both releases.
 
+Release 1.2 prepares the block for a full-mask tape-out. A second ECO on the routed database of release 1.1 adds islands of spare cells in the base layers, so that a later fix needs new metal and via masks only, and a metal revision field in INFO that such a fix raises. Its RTL change is a second patch in ``eco/``, applied after the first. Release 1.2 is the start of every later metal-only change.
+
 Sizing parameter
 ================
 
@@ -230,6 +232,96 @@ Timing budgets
 * Hold is repaired with 8 ps of uncertainty at SS, TT and FF in both modes. Cells added for hold must stay under 7% of standard-cell area.
 * SLVT cells are at most 32% of all cells. Clock, hold and repair buffers are never SLVT.
 
+Spare cells
+-----------
+
+Spare cells stand in islands in free sites of the standard-cell rows. Every island holds the same mix, its inputs are tied low and its outputs are left open, so a later fix can build logic there by changing metal and vias alone.
+
+The mix follows release 1.1's change, which took 30 cells and 4 repair cells: 7 inverters, 5 AND3, 5 AND2, one AND4, one AND5, 2 AOI22, 2 AO21, 3 OR2, one OR3, one NOR3, 2 scan flip-flops, and 2 BUFx3 and 2 INVx1 from repair. Built from spares, the AND4 and AND5 become NAND-NOR pairs and each AO21 an AOI21 and an inverter, which makes 40 spares. An island therefore carries mostly inverters, two-input gates and AND3, one scan flip-flop and the complex gates once each:
+
+.. list-table::
+   :header-rows: 1
+
+   * - cell
+     - per island
+     - sites
+   * - INVx1, INVx2
+     - 3, 1
+     - 9, 4
+   * - BUFx2, BUFx4
+     - 1, 1
+     - 5, 7
+   * - NAND2x1, NOR2x1, AND2x2, OR2x2
+     - 2, 2, 2, 1
+     - 12, 12, 12, 6
+   * - NAND3x1, NOR3x1, AND3x1, OR3x1
+     - 1, 1, 2, 1
+     - 11, 11, 12, 6
+   * - AOI21x1, OAI21x1, AOI22x1, OAI22x1
+     - 1 each
+     - 8, 8, 10, 10
+   * - XOR2x1
+     - 1
+     - 12
+   * - SDFHx1
+     - 1
+     - 25
+   * - TIEHIx1 (spare)
+     - 1
+     - 3
+   * - TIELOx1 (ties the island's inputs)
+     - 4
+     - 12
+
+The gates are RVT, which leaks least and lowers the SLVT share a little. The scan flip-flop and the tie cells are LVT, as the netlist's scan flip-flops and tie cells are. An island has 25 spare cells and 4 tie cells in 195 sites (2.84 um2). Its 55 spare inputs are spread over the four TIELO cells, at most 14 loads each, on a tie net of a few microns. Spares cannot be resized in metal, so release 1.1's INVx3, OR2x4 and SLVT cells become x1 or x2 RVT spares, with a spare BUFx4 where a net needs more drive.
+
+Placement
+---------
+
+The islands stand on grids, found on the database by query:
+
+* A coarse grid of 27.0 x 21.6 um, centred on the core, so that no point above the macro row is further than 13.5 + 10.8 = 24.3 um from a grid point. A point that falls on a macro moves north to the first free row above it when no island stands within half a pitch there, which gives the rows above the low correlator macros two islands.
+* A fine grid of 13.5 x 10.8 um over the middle 80% of the registers of the control units (u_registers, u_bridge, u_control, u_fifo and u_update), wherever no island stands within half a fine pitch. The register port alone spans 63 um of height, so it gets islands along its length.
+* Where a fine point falls among the macros, it moves north to the mouth of the channel that holds the unit's logic. The mouths are spaced against each other alone, because they are the only spares that logic in the channels can draw from.
+
+A point is refused within 3 um of a macro (its 1.08 um halo and the wires to its pins), within 8 um of a macro's pin edge and 3 um beyond its ends, in a channel under 12 um wide between two macros, on a placement blockage and within 2.16 um of the core's edge. The macro channels carry the memories' pins and their hold buffers, so they hold no spares. On release 1.1's database this gives 56 islands: 34 coarse, 15 fine and 7 at channel mouths, with 1,400 spare cells and 224 tie cells. The islands, their names and points are committed with the flow, and the stage stops if the database gives others, so a later change finds every spare where this release put it.
+
+A change is built from the spares nearest to the places of its cells. The reach is 25 um from a spare to the place of the cell it stands for, and 40 um for logic inside a macro channel, which draws from the mouth. The floorplan check builds three changes of release 1.1's size from the spares of the final layout and requires every spare within reach: release 1.1's change itself, the same cells at the registers of the trainer's control, and the same at the FIFO's core-side control (its pointers, fetch, flags and core-side synchronizers, in the channel between two ADC record macros). The data queue of the FIFO and the capture and correlator registers deep in the macro row lie further from any island, up to about 60 um, and a change there needs longer wires or spares taken from more than one island.
+
+.. list-table::
+   :header-rows: 1
+
+   * - figure
+     - without spares
+     - with spares
+   * - spare and tie cells
+     - 0
+     - 1,624 (56 islands)
+   * - their area
+     - 0
+     - 159 um2, 1.4% of the standard-cell area
+   * - utilization of the core less macros
+     - 62.1%
+     - 63.0%
+
+Spares carry dont_touch in the database, so no later repair removes or resizes them. DEF does not carry the flag, so an ECO that starts from DEF sets it again on every ``spare_*`` cell before any repair. Their names give the island and the cell (``spare_07_nand2x1_1``, ``spare_07_tie_0``), so that an ECO script can find them by query.
+
+Using a spare flip-flop
+-----------------------
+
+A spare scan flip-flop has its clock, D, SI and SE tied low, and is on no clock tree and no scan chain. A fix that uses one as a register first clears its dont_touch, which otherwise refuses every connection change, and then connects:
+
+* CLK to the output net of a leaf buffer, that is a clock buffer whose net drives register clock pins directly, on the same branch as the logic that the register joins: behind the same clock gate, or ungated. Nets are chosen by their loads, never by their names, because some ``clknet_leaf_*`` nets feed buffers and gates. The ungated cfg_clk leaves stand only around the register port. The new sink goes under ``except`` in the fix's frozen clock tree entry.
+* D from its logic, with a spare buffer ahead of D where hold is short. Hold is checked at SS, TT and FF in both modes, SI's shift path included.
+* SE to the scan enable net of its neighbours, and SI between two neighbouring flip-flops of the same clock on one chain: chain 0's cfg_clk part for a cfg_clk register, and any core_clk part of the eight chains for a core_clk register. The scan list then gains the register, and since each SDFHx1 inverts along the chain, the shift test takes the new length and polarity from that list.
+
+The cap-side counters lie 40 to 50 um from the nearest island, so a cap_clk register is out of reach of this procedure.
+
+Metal revision
+--------------
+
+INFO[23:16] is METAL_REVISION. It reads 0 in release 1.2, and every later metal-only change raises it. INFO[15:8], the version, reads 3 from release 1.2 on. Each revision bit comes from its own ``metal_revision_bit`` wrapper, which holds a TIEHIx1 and a TIELOx1 and drives the bit from the one that its VALUE parameter names. Synthesis keeps both cells, like the other wrappers, so a metal-only change flips a bit by moving its net from one tie output to the other, and its RTL patch changes the METAL_REVISION constant of the register port to match. The 16 tie cells stand next to the register port's read data registers. An equivalence check sees only the value, so the floorplan check holds each bit's structure: its tie cell, one gate, its read data register, and the other tie cell open beside it.
+
 Test and clock gating
 =====================
 
diff --git a/rtl/axil_registers.sv b/rtl/axil_registers.sv
index ba3e16e..cce9d89 100644
--- a/rtl/axil_registers.sv
+++ b/rtl/axil_registers.sv
@@ -43,7 +43,8 @@ module axil_registers #(
   output logic [1:0]  output_mute
 );
 
-  localparam logic [7:0] VERSION = 8'd2;
+  localparam logic [7:0] VERSION        = 8'd3;
+  localparam logic [7:0] METAL_REVISION = 8'd0;   // raised by every metal-only change
   localparam logic [1:0] OKAY    = 2'b00;
   localparam logic [1:0] SLVERR  = 2'b10;
 
@@ -254,6 +255,17 @@ module axil_registers #(
     end
   end
 
+  // METAL REVISION
+  logic [7:0] metal_revision;
+
+  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_metal_revision
+    metal_revision_bit #(
+      .VALUE (METAL_REVISION[bit_index])
+    ) u_bit (
+      .value (metal_revision[bit_index])
+    );
+  end
+
   // GRAD_SHIFT reads back as written and acts as 16 above 16.
   assign grad_shift = grad_shift_field > 5'd16 ? 5'd16 : grad_shift_field;
 
@@ -264,6 +276,7 @@ module axil_registers #(
       INFO: begin
         register_value[7:0]  = 8'(TAPS);
         register_value[15:8] = VERSION;
+        register_value[23:16] = metal_revision;
       end
       CTRL: begin
         register_value[0] = enable;
diff --git a/rtl/metal_revision_bit.sv b/rtl/metal_revision_bit.sv
new file mode 100644
index 0000000..c0d2c3b
--- /dev/null
+++ b/rtl/metal_revision_bit.sv
@@ -0,0 +1,26 @@
+// One bit of the metal revision, held by a pair of kit tie cells.
+module metal_revision_bit #(
+  parameter bit VALUE = 1'b0
+) (
+  output logic value
+);
+
+  logic high;
+  logic low;
+
+  // Both tie cells stand in the base layers, and synthesis keeps the unloaded
+  // one. A metal-only change flips the bit by moving its net from one tie
+  // output to the other, and its RTL patch changes VALUE to match.
+  (* keep *)
+  TIEHIx1_ASAP7_75t_L u_high (
+    .H (high)
+  );
+
+  (* keep *)
+  TIELOx1_ASAP7_75t_L u_low (
+    .L (low)
+  );
+
+  assign value = VALUE ? high : low;
+
+endmodule
diff --git a/tb/README.rst b/tb/README.rst
index 1c3c3e1..ca96ce1 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -158,17 +158,17 @@ Runs
    * - ``test=fifo``
      - a cap_in_valid gap of 3 cycles and one of 48, which runs the FIFO empty, with ADC_STAMP matching the cap_in history, then from a fresh elastic start cap_clk moved 4 words earlier in every record until one is rejected, which must be record 3, and from another start 4 words later, which must reject record 4 (see the FIFO steps below): STATUS.fifo_error, rejections going on in continuous training, and swaps again after a cap reset
    * - ``test=registers``
-     - INFO version 2, reset values, field widths, every field cleared, unmapped addresses (0x044 the first above OUTPUT_MUTE), sign extension, indices beyond TAPS, read-only active set, write and read in one cycle, TRIGGER_IGNORED, W1C of STATUS, SLVERR for shadow writes, COEF_SWAP and RECORD_DATA while busy or before any record, and RECORD_DATA of the bank captured after an abort
+     - INFO field by field (TAPS, version 3, METAL_REVISION 0 and bits 31:24 zero) at reset and after a write of all ones, reset values, field widths, every field cleared, unmapped addresses (0x044 the first above OUTPUT_MUTE), sign extension, indices beyond TAPS, read-only active set, write and read in one cycle, TRIGGER_IGNORED, W1C of STATUS, SLVERR for shadow writes, COEF_SWAP and RECORD_DATA while busy or before any record, RECORD_DATA of the bank captured after an abort, and last an INFO read presented during a cfg reset, accepted at exactly the fourth cfg_clk rising edge after cfg_rst_n rises and reading every field as before
    * - ``test=scan``
      - scan_mode set and the functional clocks still: outputs only at scan_clk rising edges, the release of each reset on scan_clk, all three resets pulsed with every clock stopped and then the defaults, a swap under playback and a record with its ADC words against the cap_in history (see Scan mode below)
    * - ``test=bands``
-     - the idle band case and then the output mute case. Idle band: closed loop with each band's valid held low in turn: its skip bit set and both sets unchanged over two records (DR-5). While the first of them trains, RECORD_DATA of the calibration record, in both halves of both band streams, against the west history. Output mute, from a reset of all three domains: INFO version 2, the OUTPUT_MUTE reset value and read-back of bits 1:0 with zero above, 0x044 to 0x05C unmapped, and each band muted alone and both under random playback, at full rate and with valid gaps, every change checked at its east word. A core reset alone mid-mute, after which the mute acts on the first words. Three cfg resets alone mid-mute, each clearing the mute at its first cfg_clk rising edge while the filter keeps its set, with an OUTPUT_MUTE write, a read, and both together presented during the reset and accepted at the fourth cfg_clk rising edge. In closed loop, a record that lowers the error, then a mute in capture, in transform and in update (after the first update write), each after an unswapped shadow write and each aborting the record before the mute write is answered: idle, STATUS.aborted, both sets equal to the active set, RECORD_COUNT and TRIGGER_IGNORED unchanged. TRIGGER while muted, answered and counted as ignored, shadow writes and COEF_SWAP while muted, and a mute in continuous training, after which no record starts while muted or after the unmute until a TRIGGER, whose record lowers the error again. Last, a second mute in continuous training and a TRIGGER as soon as the unmute is answered, whose record also lowers the error, because TRIGGER_OFFSET is calibrated to the loop
+     - the idle band case, the output mute case and the mute at swap case. Idle band: closed loop with each band's valid held low in turn: its skip bit set and both sets unchanged over two records (DR-5). While the first of them trains, RECORD_DATA of the calibration record, in both halves of both band streams, against the west history. Output mute, from a reset of all three domains: INFO field by field, the OUTPUT_MUTE reset value and read-back of bits 1:0 with zero above, 0x044 to 0x05C unmapped, and each band muted alone and both under random playback, at full rate and with valid gaps, every change checked at its east word. A core reset alone mid-mute, after which the mute acts on the first words. Three cfg resets alone mid-mute, each clearing the mute at its first cfg_clk rising edge while the filter keeps its set, with an OUTPUT_MUTE write, a read, and both together presented during the reset and accepted at the fourth cfg_clk rising edge. In closed loop, a record that lowers the error, then a mute in capture, in transform and in update (after the first update write), each after an unswapped shadow write and each aborting the record before the mute write is answered: idle, STATUS.aborted, both sets equal to the active set, RECORD_COUNT and TRIGGER_IGNORED unchanged. TRIGGER while muted, answered and counted as ignored, shadow writes and COEF_SWAP while muted, and a mute in continuous training, after which no record starts while muted or after the unmute until a TRIGGER, whose record lowers the error again. Last, a second mute in continuous training and a TRIGGER as soon as the unmute is answered, whose record also lowers the error, because TRIGGER_OFFSET is calibrated to the loop. Mute at swap, from a reset of all three domains: a COEF_SWAP answered just before a mute write, and one-record trainings whose mute handshake falls at a chosen distance from the swap edge, with the new or the old set at the east of the unmuted band, STATUS.aborted, RECORD_COUNT and both sets as the interface description gives them, for each band muted (see Mute at the swap edge below)
 
-The sign-off command allows twelve bench runs at most, and release 1.1 adds a case to release 1.0's twelve runs, so the idle band and output mute cases share the ``bands`` run. The output mute case resets all three domains before it starts and sets its watchdog from the cycle it starts at, so it checks the same as when it runs alone. Either case can still be run alone as ``test=idle_band`` or ``test=output_mute``.
+The sign-off command allows twelve bench runs at most, and releases 1.1 and 1.2 each add a case to release 1.0's twelve runs, so the idle band, output mute and mute at swap cases share the ``bands`` run. The last two reset all three domains before they start and set their watchdogs from the cycle they start at, so they check the same as when they run alone. Each case can still be run alone as ``test=idle_band``, ``test=output_mute`` or ``test=mute_swap``.
 
-The twelve runs together took 6.1 and 7.6 seconds in Verilator in two sign-off bench checks of this bench on the release 1.1 RTL, 1.3 and 1.6 of them in ``bands``. The twelve runs of release 1.0 also passed on release 1.0's final netlist from one random start, and ``fifo`` on its synthesized netlist, in Verilator with the netlist simulations' own build. Those netlist runs have not been repeated with this bench.
+The twelve runs together took 6.1 and 7.6 seconds in Verilator in two sign-off bench checks of the release 1.1 bench on the release 1.1 RTL, 1.3 and 1.6 of them in ``bands``. With the mute at swap case, ``bands`` runs 172,527 core cycles instead of 89,889. The twelve runs of this bench on the release 1.2 RTL took 8.6 seconds together in a sign-off check of the design and bench alone, on a loaded machine, 2.7 of them in ``bands``, and 5.8 seconds when the same build ran them again one after the other, 2.0 of them in ``bands``. The twelve runs of release 1.0 also passed on release 1.0's final netlist from one random start, and ``fifo`` on its synthesized netlist, in Verilator with the netlist simulations' own build. Those netlist runs have not been repeated with this bench.
 
-``guanabana_dpd_gate_tb`` runs all twelve, because the activity checks hold in every one. The trainer gates are checked while CTRL.enable is clear, so every run checks them from reset until its first enable, and the training runs again after each abort. The ``fifo`` run enables the trainer about 40 cycles after reset and keeps it enabled, so the trainer gates get little checking there. In ``bands`` they are also checked while a mute holds the enabled trainer, for 3,000 cycles of it in continuous mode.
+``guanabana_dpd_gate_tb`` runs all twelve, because the activity checks hold in every one. The trainer gates are checked while CTRL.enable is clear, so every run checks them from reset until its first enable, and the training runs again after each abort. The ``fifo`` run enables the trainer about 40 cycles after reset and keeps it enabled, so the trainer gates get little checking there. In ``bands`` they are also checked while a mute holds the enabled trainer, for 3,000 cycles of it in continuous mode and for about 800 cycles after each abort of the mute at swap case. With that case added, the clock gate top passed all twelve runs on the release 1.2 RTL in Verilator.
 
 Capture FIFO steps
 ------------------
@@ -230,7 +230,7 @@ The run was seen to fail on copies of the RTL outside the repository, and to pas
 Output mute
 -----------
 
-The output mute case was seen to fail on the RTL of release 1.0 and on four faults made in a copy of the release 1.1 RTL outside the repository. The table gives the first failure of the ``bands`` run on each, in Verilator, and the simulator printed the same first line. On release 1.0 the idle band case passes and the output mute case fails at its first check. On the release 1.1 RTL itself the run passes.
+The output mute case of release 1.1's bench was seen to fail on the RTL of release 1.0 and on four faults made in a copy of the release 1.1 RTL outside the repository. The table gives the first failure of the ``bands`` run on each, in Verilator, and the simulator printed the same first line. On release 1.0 the idle band case passes and the output mute case fails at its first check. On the release 1.1 RTL itself the run passes.
 
 .. list-table::
    :header-rows: 1
@@ -250,6 +250,86 @@ The output mute case was seen to fail on the RTL of release 1.0 and on four faul
 
 With the trainer fault the clock gate top also fails, first with ``record capture clock gate passed an edge after 5 idle cycles``.
 
+Mute at the swap edge
+---------------------
+
+The trainer sees a mute set at handshake edge h from core edge h + 1 on. A record whose swap falls on edge h + 1 or earlier is swapped, and in continuous mode the record that this swap starts is aborted. A later record is aborted. The mute at swap case of ``bands`` checks both sides of each rule with one band muted, whose east data is then zero, so the other band shows which set is active.
+
+Each trial trains one record with STEP zero. The update then leaves the shadow set as written, so the swap moves the active set to a known random set, and the filter checker finds the first east word with it under full-rate random playback. A word registered at the west at edge n meets the active set present after edge n + 4 and leaves at n + 10, so the swap edge s is taken as 6 edges before that word.
+
+An aborted record shows no swap, so its swap edge is predicted:
+
+* Two reference records are muted 300 cycles after their swap has been seen, one with TRIGGER_OFFSET 40 and one with 42. They give the distance from the TRIGGER handshake to the swap edge for each offset, 4,491 and 4,492 edges in ``bands`` on the release 1.2 RTL.
+* A handshake falls only on a cfg_clk rising edge, every second core edge. Each trial therefore takes the TRIGGER_OFFSET whose distance puts s - offset on such an edge, and calls the mute write 6 edges before it, which is the delay from the call to the handshake that the first reference record measured with the port idle. The trial fails if the handshake misses the edge it aimed at.
+* Every trial that swaps must show the new set from exactly s + 6, which also checks the prediction.
+
+A trial then reads STATUS, waits for the east words of the swap and checks RECORD_COUNT and both sets, which must equal the set at the east because an abort restores the shadow set. The mute is cleared before the next trial.
+
+.. list-table::
+   :header-rows: 1
+
+   * - s - h
+     - mode
+     - set at the east
+     - STATUS after the mute write
+     - RECORD_COUNT.swapped
+   * - -313, -314 (reference)
+     - continuous
+     - new
+     - 0x80, the record started by the swap aborted in capture
+     - +1
+   * - -1, 0, 1
+     - continuous
+     - new
+     - 0x80, the record started by the swap aborted
+     - +1
+   * - 2, 3
+     - continuous
+     - old
+     - 0x80
+     - +0
+   * - 1
+     - single record
+     - new
+     - 0x00
+     - +1
+   * - 2
+     - single record
+     - old
+     - 0x80
+     - +0
+
+The low band is muted in the reference records and both bands in turn in the continuous trials, and the high band in the single record trials. The rule on swap edges covers records alone, and COEF_SWAP acts as without the mute. The port handles one access at a time, so a COEF_SWAP cannot share an edge with a mute write. In ``bands`` on the release 1.2 RTL, one answered just before a mute write swapped 11 edges before the mute handshake. The case checks that it swaps.
+
+The case was seen to fail on two faults made in a copy of the release 1.2 RTL outside the repository, in Verilator, and the simulator printed the same first line. Both faults pass every other check of ``bands``. The case passes on the release 1.2 RTL, and run alone as ``test=mute_swap`` also on the release 1.1 RTL in the simulator.
+
+.. list-table::
+   :header-rows: 1
+
+   * - change to the copy
+     - first failure of ``bands``
+   * - trainer enable taken through one more core register (mute seen at h + 2)
+     - ``mute 01 with the swap at h+2: new set from east edge 125783, expected the old set (swap edge 125777, h 125775)``
+   * - trainer enable taking the written value in the core cycle before the handshake edge (mute seen at h)
+     - ``mute 01 with the swap at h+1: no east word with the new set, expected from east edge 120044 (swap edge 120038, h 120037)``
+
+INFO
+----
+
+INFO is checked field by field, with TAPS equal to the value that the run took at its start. The indices beyond TAPS in ``registers`` tie that value to the coefficient registers. The check was seen to fail on two further faults in a copy of the release 1.2 RTL:
+
+.. list-table::
+   :header-rows: 1
+
+   * - change to the copy
+     - first failure of ``registers``
+   * - version 2
+     - ``reset value: INFO 0x0000020c, version 2, expected 3``
+   * - bit 0 of METAL_REVISION taken from the tie-high cell
+     - ``reset value: INFO 0x0001030c, METAL_REVISION 1, expected 0``
+
+The simulator, which goes on after a failure, printed the same for the read after the write of all ones and for the first read after the cfg reset. ``bands`` fails on both at the INFO check of its output mute case.
+
 Notes
 =====
 
@@ -258,7 +338,7 @@ Notes
 * A core reset of one core cycle, the shortest allowed, ends before the register side has seen it. A core write issued in that gap is answered with SLVERR, so it must not reach the core afterwards. The reset_core run moves the reset across every phase of the write to meet that gap.
 * A read of TRIGGER or COEF_SWAP returns zero and a write of a read-only register is ignored, both with OKAY. The runs check the single response and that the access has no effect.
 * The bench lowers cfg_rst_n at a core_clk falling edge, half a core period or more before the next cfg_clk rising edge. The reset synchronizer asserts at once, so the mute must clear at that first edge.
-* Only ``registers`` and ``bands`` check the INFO version and OUTPUT_MUTE. The other ten runs check what releases 1.0 and 1.1 share, so they also pass on the RTL of release 1.0.
+* Only ``registers`` and ``bands`` check the INFO version, METAL_REVISION and OUTPUT_MUTE. The other ten runs take TAPS from INFO and require only its bits 31:24 to be zero, so they check what releases 1.0 to 1.2 share and also pass on the RTL of releases 1.0 and 1.1 (seen in the simulator).
 
 Surviving mutants
 =================
diff --git a/tb/guanabana_dpd_tb.sv b/tb/guanabana_dpd_tb.sv
index 2546d9b..6325ed3 100644
--- a/tb/guanabana_dpd_tb.sv
+++ b/tb/guanabana_dpd_tb.sv
@@ -480,7 +480,7 @@ module guanabana_dpd_tb;
   task automatic read_taps();
     logic [31:0] info;
     read_register(INFO_ADDR, info);
-    if (info[31:16] !== '0) fail($sformatf("INFO upper bits 0x%04h, expected zero", info[31:16]));
+    if (info[31:24] !== '0) fail($sformatf("INFO bits 31:24 read 0x%02h, expected zero", info[31:24]));
     taps = int'(info[7:0]);
     if (taps < 4 || taps > MAX_TAPS) begin
       fail($sformatf("INFO.TAPS %0d outside 4 to %0d", taps, MAX_TAPS));
@@ -491,6 +491,25 @@ module guanabana_dpd_tb;
     u_filter_check.set_taps(taps);
   endtask
 
+  // INFO field by field. TAPS must be the value that read_taps took, whose meaning the coefficient
+  // index checks of the registers run confirm.
+  task automatic check_info(input logic [31:0] info, input string what);
+    if (info[7:0] !== 8'(taps))
+      fail($sformatf("%s: INFO 0x%08h, TAPS %0d, expected %0d", what, info, info[7:0], taps));
+    if (info[15:8] !== INFO_VERSION)
+      fail($sformatf("%s: INFO 0x%08h, version %0d, expected %0d", what, info, info[15:8], INFO_VERSION));
+    if (info[23:16] !== INFO_METAL_REVISION)
+      fail($sformatf("%s: INFO 0x%08h, METAL_REVISION %0d, expected %0d", what, info, info[23:16], INFO_METAL_REVISION));
+    if (info[31:24] !== '0)
+      fail($sformatf("%s: INFO 0x%08h, bits 31:24 not zero", what, info));
+  endtask
+
+  task automatic expect_info(input string what);
+    logic [31:0] info;
+    read_register(INFO_ADDR, info);
+    check_info(info, what);
+  endtask
+
   task automatic read_record_word(input int stream, input int word, output logic [31:0] data,
                                   input logic [1:0] expected = OKAY);
     write_register(RECORD_ADDR_ADDR, 32'(stream << 9 | word));
@@ -1880,6 +1899,7 @@ module guanabana_dpd_tb;
     u_axi.response_delay = 2;
 
     // Reset values
+    expect_info("reset value");
     expect_cfg_defaults("reset value");
     expect_core_defaults("reset value");
 
@@ -1899,7 +1919,7 @@ module guanabana_dpd_tb;
     write_register(OUTPUT_MUTE_ADDR, 32'hFFFF_FFFF);
     expect_register(OUTPUT_MUTE_ADDR, 32'h0000_0003, 32'hFFFF_FFFF, "OUTPUT_MUTE width");
     write_register(INFO_ADDR, 32'hFFFF_FFFF);
-    expect_register(INFO_ADDR, 32'h0000_0200 | 32'(taps), 32'hFFFF_FFFF, "INFO after a write");
+    expect_info("after a write of all ones");
 
     // Every field clears, including the bits that are set at reset
     write_register(STEP_ADDR, 32'h0);
@@ -2018,6 +2038,17 @@ module guanabana_dpd_tb;
     wait_phase(PHASE_IDLE, 200, "abort");
     expect_register(RECORD_COUNT_ADDR, 32'h1, 32'hFFFF_FFFF, "RECORD_COUNT after aborts");
 
+    // INFO read presented during a cfg reset, accepted at the first possible edge and served in full
+    cfg_rst_n = 1'b0;
+    core_commands = 0;
+    wait_core(30);
+    fork
+      read_register(INFO_ADDR, data);
+      release_cfg_reset(1'b1);
+    join
+    expect_first_accept("INFO read at the cfg reset release");
+    check_info(data, "first read after cfg reset");
+
     u_axi.response_delay = 0;
     wait_core(100);
     u_play.mode = 0;
@@ -2127,9 +2158,12 @@ module guanabana_dpd_tb;
   logic [1:0] port_mute = '0;
   int         cfg_edges = 0;
   int         mute_write_cfg_edge = -1;
+  int         write_edge = -1;         // core edge of the last AW and W handshake, at any address
 
   always @(posedge cfg_clk) begin
     cfg_edges++;
+    if (s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1 && s_axil_wvalid === 1'b1 && s_axil_wready === 1'b1)
+      write_edge = core_edge;
     if (cfg_rst_n !== 1'b1) begin
       if (port_mute !== 2'b00) u_filter_check.mute_change(core_edge, 2'b00);
       port_mute = 2'b00;
@@ -2257,7 +2291,7 @@ module guanabana_dpd_tb;
     state = 32'h3A7E_0001;
     reset_all();
     read_taps();
-    expect_register(INFO_ADDR, 32'h0000_0200 | 32'(taps), 32'hFFFF_FFFF, "INFO version 2");
+    expect_info("output mute case");
     u_play.valid_percent = '{100, 100};
     u_play.amplitude = 2047;
     u_play.mode = 1;
@@ -2466,6 +2500,177 @@ module guanabana_dpd_tb;
     wait_core(30);
   endtask
 
+  // MUTE AT THE SWAP EDGE
+  // Each trial trains one record with STEP zero, which swaps in the shadow set as written, and places the
+  // handshake edge h of a one-band mute at a chosen distance from the swap edge s. The unmuted band shows
+  // at the east which set is active.
+  int               swap_trigger_offsets [2] = '{40, 42};   // q of 20 and 21
+  int               swap_delays [2] = '{-1, -1};   // TRIGGER handshake edge to swap edge, for each offset
+  int               mute_call_edges = -1;          // write_mute call to its handshake, with the port idle
+  coefficient_set_t trial_set;                     // active set between trials
+  logic [31:0]      trial_state;
+
+  function automatic string edge_text(input int distance);
+    if (distance < 0) return $sformatf("h%0d", distance);
+    return $sformatf("h+%0d", distance);
+  endfunction
+
+  // A reference trial writes the mute 300 cycles after the swap is seen at the east, and measures the swap
+  // edge for its TRIGGER_OFFSET. Every other trial aims its mute handshake at s - offset, and picks the
+  // TRIGGER_OFFSET that puts that edge on a cfg_clk rising edge.
+  task automatic mute_swap_trial(input logic [1:0] value, input bit continuous, input bit reference, input int choice,
+                                 input int offset);
+    coefficient_set_t next_set;
+    coefficient_set_t seen_set;
+    logic [31:0] count;
+    logic [31:0] status;
+    logic [7:0] expected_status;
+    int swaps;
+    int trigger;
+    int swap;
+    int handshake;
+    int distance;
+    int call;
+    int selected;
+    bit swapped;
+    string what;
+
+    // Record setup
+    random_set(trial_state, next_set, 6000);
+    write_shadow(next_set);
+    write_register(STATUS_ADDR, 32'hF0);
+    write_register(CTRL_ADDR, continuous ? (CTRL_ENABLE | CTRL_CONTINUOUS) : CTRL_ENABLE);
+    selected = choice;
+    if (!reference) begin
+      selected = -1;
+      for (int i = 1; i >= 0; i--)
+        if (swap_delays[i] >= 0 && (swap_delays[i] - offset) % 2 == 0) selected = i;
+      if (selected < 0) begin
+        fail($sformatf("mute with the swap at %s: no TRIGGER_OFFSET puts h on a cfg_clk edge (swap delays %0d and %0d)",
+                       edge_text(offset), swap_delays[0], swap_delays[1]));
+        return;
+      end
+    end
+    write_register(TRIGGER_OFFSET_ADDR, 32'(swap_trigger_offsets[selected]));
+    read_register(RECORD_COUNT_ADDR, count);
+    swaps = u_filter_check.swaps_seen;
+    u_filter_check.expect_swap(next_set);
+    write_register(TRIGGER_ADDR, 32'h1);
+    trigger = write_edge;
+
+    // Mute write
+    if (reference) begin
+      u_filter_check.wait_swap(8000, "reference record");
+      swap = u_filter_check.last_first_new - SWAP_LATENCY;
+      swap_delays[selected] = swap - trigger;
+      wait_core(300);
+      while (cfg_clk !== 1'b1) @(negedge core_clk);
+      call = core_edge;
+      write_mute(value);
+      mute_call_edges = write_edge - call;
+      handshake = write_edge;
+    end else begin
+      swap = trigger + swap_delays[selected];
+      handshake = swap - offset;
+      if (handshake - mute_call_edges < core_edge)
+        fail($sformatf("mute aimed at edge %0d, which has passed (edge %0d)", handshake, core_edge));
+      while (core_edge < handshake - mute_call_edges) @(negedge core_clk);
+      write_mute(value);
+      if (write_edge != handshake)
+        fail($sformatf("mute write accepted at edge %0d, aimed at edge %0d", write_edge, handshake));
+      handshake = write_edge;
+    end
+    read_register(STATUS_ADDR, status);
+
+    // Expected outcome
+    distance = swap - handshake;
+    swapped = swap <= handshake + 1;
+    expected_status = (continuous || !swapped) ? STATUS_ABORTED : 8'h00;
+    what = $sformatf("mute %b with the swap at %s", value, edge_text(distance));
+    if (!continuous) what = {what, ", single record"};
+    while (core_edge < swap + SWAP_LATENCY + 4) @(negedge core_clk);
+    if (swapped) begin
+      if (u_filter_check.swaps_seen == swaps) begin
+        fail($sformatf("%s: no east word with the new set, expected from east edge %0d (swap edge %0d, h %0d)", what,
+                       swap + SWAP_LATENCY, swap, handshake));
+        u_filter_check.no_swap();
+      end else if (u_filter_check.last_first_new != swap + SWAP_LATENCY) begin
+        fail($sformatf("%s: new set from east edge %0d, expected from %0d (swap edge %0d, h %0d)", what,
+                       u_filter_check.last_first_new, swap + SWAP_LATENCY, swap, handshake));
+      end
+    end else if (u_filter_check.swaps_seen != swaps) begin
+      fail($sformatf("%s: new set from east edge %0d, expected the old set (swap edge %0d, h %0d)", what,
+                     u_filter_check.last_first_new, swap, handshake));
+    end else begin
+      u_filter_check.no_swap();
+    end
+    seen_set = u_filter_check.swaps_seen != swaps ? next_set : trial_set;
+
+    // Trainer state
+    if (status[7:0] !== expected_status)
+      fail($sformatf("%s: STATUS 0x%02h after the mute write, expected 0x%02h", what, status[7:0], expected_status));
+    expect_register(RECORD_COUNT_ADDR, count + 32'(swapped), 32'hFFFF_FFFF, {what, ": RECORD_COUNT"});
+    expect_sets(seen_set, seen_set, what);
+    note($sformatf("%s: h %0d, swap edge %0d, %s set at the east, STATUS 0x%02h", what, handshake, swap,
+                   u_filter_check.swaps_seen != swaps ? "new" : "old", status[7:0]));
+    write_mute(2'b00);
+    trial_set = seen_set;
+  endtask
+
+  // A COEF_SWAP answered just before a mute write acts as without the mute.
+  task automatic coef_swap_before_mute(input logic [1:0] value);
+    coefficient_set_t next_set;
+    random_set(trial_state, next_set, 6000);
+    write_shadow(next_set);
+    u_filter_check.expect_swap(next_set);
+    write_register(COEF_SWAP_ADDR, 32'h1);
+    write_mute(value);
+    u_filter_check.wait_swap(40, "COEF_SWAP just before a mute");
+    note($sformatf("COEF_SWAP just before a mute: swap edge %0d, mute handshake at edge %0d",
+                   u_filter_check.last_first_new - SWAP_LATENCY, write_edge));
+    expect_sets(next_set, next_set, "COEF_SWAP just before a mute");
+    write_mute(2'b00);
+    trial_set = next_set;
+  endtask
+
+  task automatic run_mute_swap();
+    logic [1:0] values [2] = '{2'b01, 2'b10};
+    int offsets [5] = '{-1, 0, 1, 2, 3};
+
+    // The bands run starts this case after the output mute case, so the limit counts from here.
+    watchdog_cycles = core_edge + 150000;
+    trial_state = 32'h5A7E_0002;
+    reset_all();
+    read_taps();
+    u_play.valid_percent = '{100, 100};
+    u_play.amplitude = 2047;
+    u_play.mode = 1;
+    u_capture.mode = 3;
+    write_register(STEP_ADDR, 32'h0);
+    random_set(trial_state, trial_set, 6000);
+    write_shadow(trial_set);
+    u_filter_check.expect_swap(trial_set);
+    write_register(COEF_SWAP_ADDR, 32'h1);
+    u_filter_check.wait_swap(200, "first set");
+    coef_swap_before_mute(2'b01);
+
+    // Reference records, muted long after the swap
+    mute_swap_trial(2'b01, 1'b1, 1'b1, 0, 0);
+    mute_swap_trial(2'b01, 1'b1, 1'b1, 1, 0);
+    note($sformatf("swap edge %0d and %0d edges after the TRIGGER handshake, mute handshake %0d edges after its call",
+                   swap_delays[0], swap_delays[1], mute_call_edges));
+
+    // Each band muted in turn around the swap edge, in continuous mode, and then in a single record
+    foreach (values[band])
+      foreach (offsets[i]) mute_swap_trial(values[band], 1'b1, 1'b0, 0, offsets[i]);
+    mute_swap_trial(2'b10, 1'b0, 1'b0, 0, 1);
+    mute_swap_trial(2'b10, 1'b0, 1'b0, 0, 2);
+
+    write_register(CTRL_ADDR, 32'h0);
+    u_play.mode = 0;
+    wait_core(30);
+  endtask
+
   // DISPATCH
   initial begin
     if (!$value$plusargs("test=%s", test_name)) test_name = "filter";
@@ -2484,9 +2689,11 @@ module guanabana_dpd_tb;
       "registers":    run_registers();
       "scan":         run_scan();
       "output_mute":  run_output_mute();
+      "mute_swap":    run_mute_swap();
       "bands":        begin
                         run_idle_band();
                         run_output_mute();
+                        run_mute_swap();
                       end
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
diff --git a/tb/guanabana_dpd_tb_pkg.sv b/tb/guanabana_dpd_tb_pkg.sv
index d5d4f2f..8f2a37a 100644
--- a/tb/guanabana_dpd_tb_pkg.sv
+++ b/tb/guanabana_dpd_tb_pkg.sv
@@ -33,6 +33,10 @@ package guanabana_dpd_tb_pkg;
   localparam logic [31:0] STATUS_HI_SKIPPED = 32'h40;
   localparam logic [31:0] STATUS_ABORTED    = 32'h80;
 
+  // INFO fields other than TAPS
+  localparam logic [7:0] INFO_VERSION        = 8'd3;
+  localparam logic [7:0] INFO_METAL_REVISION = 8'd0;
+
   localparam int PHASE_IDLE      = 0;
   localparam int PHASE_CAPTURE   = 1;
   localparam int PHASE_TRANSFORM = 2;
@@ -45,6 +49,7 @@ package guanabana_dpd_tb_pkg;
   // SIZES
   localparam int MAX_TAPS      = 12;
   localparam int LATENCY       = 10;    // west register to east register
+  localparam int SWAP_LATENCY  = 6;     // swap edge to the first east word with the new set
   localparam int RECORD_WORDS  = 512;
   localparam int HISTORY_BITS  = 16;
   localparam int HISTORY_SIZE  = 1 << HISTORY_BITS;
