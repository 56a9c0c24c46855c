diff --git a/doc/interface.rst b/doc/interface.rst
index efa9472..ce6fefd 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -120,6 +120,15 @@ Playback
 
 Playback ports are sampled on every rising edge of core_clk. A word registered at rising edge n leaves on the east ports after rising edge n + 10, with its valid. Data is zero while valid is low, and an invalid west word enters the filter as zero. There is no back-pressure. While core_rst_n is asserted, and for the cycles that the west word of a reset cycle needs to reach the east, the east ports carry valid low and zero data.
 
+Output mute
+-----------
+
+While OUTPUT_MUTE[0] is set, play_out_lo_data is zero, and while OUTPUT_MUTE[1] is set, play_out_hi_data is zero. The valid outputs are not muted, so the DAC keeps its sample timing, and data is still zero while valid is low. The mute acts on whole words at the east register. The west registers, the delay lines and the active coefficients are the same as without it, so every word that is not muted leaves exactly 10 cycles after it entered, with the value it would have had without the mute. No record starts while a bit is set (see below), so a band cannot be recorded alone through RECORD_DATA.
+
+A write to OUTPUT_MUTE takes effect one core cycle after the cfg_clk edge at which its AW and W handshake completes. Counting that edge as core edge h, the east words registered at edges up to h carry the old setting and the words from edge h + 1 on carry the new one. The earliest B handshake is at h + 2, so software that waits for the response knows the mute is in force. Two writes are at least 6 core edges apart, so a mute lasts at least 6 words.
+
+Chip integration uses the mute to calibrate one band's DAC path while the other band sends zero codes. Because a muted band never reaches the ADC as it would in playback, the trainer is held while any bit is set (see below).
+
 Capture
 =======
 
@@ -142,7 +151,7 @@ Addresses are byte addresses of 32-bit registers. Unmapped addresses read as zer
      - INFO
      - RO
      - cfg
-     - [7:0] TAPS, [15:8] version 1
+     - [7:0] TAPS, [15:8] version 2
    * - 0x004
      - CTRL
      - RW
@@ -213,6 +222,11 @@ Addresses are byte addresses of 32-bit registers. Unmapped addresses read as zer
      - RO
      - core
      - [23:0] word RECORD_ADDR of the readable bank; SLVERR when that bank is busy or no record has ended since core reset
+   * - 0x040
+     - OUTPUT_MUTE
+     - RW
+     - cfg
+     - [0] mute the low band, [1] mute the high band; 0
    * - 0x100 + 4i
      - SHADOW_LO[i]
      - RW
@@ -243,6 +257,9 @@ Register accesses
 * An access to a core register takes a few cfg_clk cycles, because it crosses to the core and back. Every accepted access gets exactly one response.
 * TRIGGER written while the trainer is not idle, or with CTRL.enable clear, is answered with OKAY, has no other effect and increments TRIGGER_IGNORED.
 * Shadow writes and COEF_SWAP are answered with SLVERR, with no effect, while the trainer is capturing, transforming or updating. Software therefore never meets the update engine on a shadow coefficient.
+* While any bit of OUTPUT_MUTE is set, the trainer acts as if CTRL.enable were clear, and CTRL reads back as written. A TRIGGER is answered with OKAY, has no other effect and increments TRIGGER_IGNORED. A record in flight, in capture, transform or update, is aborted as when CTRL.enable clears: no swap, the shadow set is restored from the active set and STATUS.aborted is set. In continuous mode no further record starts, and after the mute is cleared the trainer stays idle until the next TRIGGER. COEF_SWAP and shadow writes behave as without the mute.
+* The trainer sees a mute set at handshake edge h from core edge h + 1 on, the edge of the first muted east word. A record whose swap falls on edge h + 1 or earlier is swapped, and the record that such a swap starts in continuous mode is aborted. A later record is aborted: STATUS.aborted is set and the trainer is idle at edge h + 1, and the capture stops and the shadow set is restored at edge h + 2.
+* A TRIGGER is accepted only after the write that clears OUTPUT_MUTE has been answered, because the port handles one access at a time, so the first band word of that record leaves the east at least 21 core cycles after the last muted word. The ADC words of a record are the loop's response to east words from about q - L cycles after the arm, where q = floor(TRIGGER_OFFSET / 2) and L is the loop delay from the east register to the ADC stream. With TRIGGER_OFFSET calibrated to the loop (q at least L), no ADC word of the record saw a muted output. Software that triggers with a smaller offset must wait L core cycles after the unmute's response first.
 * Register writes during a record apply to the next record, because the trainer samples STEP, BAND_EDGE, TRIGGER_OFFSET and GRAD_SHIFT when capture starts. Clearing CTRL.enable during a record aborts it (see below).
 * A RECORD_DATA read of a busy bank is answered with SLVERR and data zero. An aborted record does not end a record for this rule, so RECORD_DATA answers SLVERR until a record has been swapped or rejected since core reset.
 * A status bit that the trainer sets in the same core cycle as a STATUS write clears it stays set.
@@ -258,13 +275,13 @@ Resets
    * - reset alone
      - effect
    * - cfg_rst_n
-     - cfg registers return to their reset values, so CTRL.enable clears and a busy trainer aborts the record without a swap and restores the shadow set from the active set. AXI ready and valid outputs are low during the reset, and a response that was pending is lost with the reset. The filter and its active coefficients carry on.
+     - cfg registers return to their reset values, so CTRL.enable clears and a busy trainer aborts the record without a swap and restores the shadow set from the active set. OUTPUT_MUTE clears at the first cfg_clk rising edge at which the synchronized reset is high (the first or second edge after cfg_rst_n falls), and the east words from the next core edge on carry data again, while the reset is still asserted. AXI ready and valid outputs are low during the reset, and a response that was pending is lost with the reset. The filter and its active coefficients carry on.
    * - core_rst_n
-     - east valid and data low, coefficients zero, trainer idle, FIFO flushed, status and counters zero. Core register accesses get SLVERR during the reset, including one that was waiting for the core when it began. Commands in flight are dropped on both sides, so the end of the reset never replays or invents a TRIGGER or COEF_SWAP.
+     - east valid and data low, coefficients zero, trainer idle, FIFO flushed, status and counters zero. OUTPUT_MUTE, a cfg register, keeps its value and applies to the first words after the reset. Core register accesses get SLVERR during the reset, including one that was waiting for the core when it began. Commands in flight are dropped on both sides, so the end of the reset never replays or invents a TRIGGER or COEF_SWAP.
    * - cap_rst_n
      - the FIFO is flushed and the cap count restarts at zero with the end of the reset. A record that needed ADC words during the reset or before the elastic start is rejected.
 
-The first access after a reset ends is served normally: an AXI access in the first cfg_clk cycle after cfg_rst_n is released (as seen by the synchronizer), a playback word in the first core cycle after core reset, and a cap word in the first cap cycle after cap reset.
+The first access after a reset ends is served normally: an AXI access in the first cfg_clk cycle after cfg_rst_n is released (as seen by the synchronizer), an OUTPUT_MUTE write among them, a playback word in the first core cycle after core reset, and a cap word in the first cap cycle after cap reset.
 
 Figures
 =======
diff --git a/doc/microarchitecture.rst b/doc/microarchitecture.rst
index 1896a60..e3bdfd6 100644
--- a/doc/microarchitecture.rst
+++ b/doc/microarchitecture.rst
@@ -63,6 +63,10 @@ precorrection_filter
      - in
      - 1, 1, 4, 16
      - write one shadow coefficient (band 0 lo, 1 hi)
+   * - mute
+     - in
+     - 2
+     - OUTPUT_MUTE (bit 0 low band, bit 1 high band), a cfg register read directly (timed at one core period); an east data register of a muted band loads zero
    * - swap
      - in
      - 1
@@ -282,15 +286,16 @@ The sequencer and the core side of the register port. It drives the engine input
    * - enable, continuous, step, band_edge, band_width, trigger_offset, grad_shift, record_word, record_stream
      - in
      - 1, 1, 16, 6, 6, 12, 5, 9, 2
-     - cfg registers CTRL, STEP, BAND_EDGE, TRIGGER_OFFSET, GRAD_SHIFT and RECORD_ADDR, read directly (timed at one core period)
+     - cfg registers CTRL, STEP, BAND_EDGE, TRIGGER_OFFSET, GRAD_SHIFT and RECORD_ADDR, read directly (timed at one core period). The top gives ``enable`` as CTRL.enable with no OUTPUT_MUTE bit set
 
 cfg_core_bridge and axil_registers
 ==================================
 
-axil_registers handles one AXI transaction at a time. Addresses 0x000 to 0x01F are its own registers. Every other mapped address is a core access: it asks the bridge with ``request`` (a one-cfg-cycle pulse with write, address and data) and answers the AXI master when the bridge gives ``reply`` (with error and data). The bridge flips a request toggle in the cfg domain, the core turns the change into ``command_valid``, and training_control's response flips the reply toggle. When the core is in reset, the bridge replies at once with an error, both to a new request and to one that was waiting when the reset began. Each side of the bridge uses its own two-stage synchronized copy of the other domain's reset.
+axil_registers handles one AXI transaction at a time. Addresses 0x000 to 0x01F and 0x040 (OUTPUT_MUTE) are its own registers, answered without the bridge, so OUTPUT_MUTE is served during a core reset too. Every other mapped address is a core access: it asks the bridge with ``request`` (a one-cfg-cycle pulse with write, address and data) and answers the AXI master when the bridge gives ``reply`` (with error and data). The bridge flips a request toggle in the cfg domain, the core turns the change into ``command_valid``, and training_control's response flips the reply toggle. When the core is in reset, the bridge replies at once with an error, both to a new request and to one that was waiting when the reset began. Each side of the bridge uses its own two-stage synchronized copy of the other domain's reset.
 
 * The register port registers its ready outputs, so a write waits until AW and W are both valid. A cfg register access answers in 2 cfg cycles and a core access in about 5.
-* Address bits 1:0 are ignored. Addresses 0x020 to 0x03F and 0x100 to 0x1FF go to the core, which answers indices of TAPS and above itself.
+* Address bits 1:0 are ignored. Addresses 0x020 to 0x03F and 0x100 to 0x1FF go to the core, which answers indices of TAPS and above itself. 0x044 to 0x0FF and 0x200 and above are unmapped.
+* OUTPUT_MUTE has its own two registers on the ungated cfg clock, loaded in ACCEPT at the handshake edge, and its output goes straight to the filter and to the trainer enable.
 * Ready and valid outputs are gated with the cfg reset, so they fall as the reset asserts.
 * The command payload is held in the register port from request to reply. A response that arrives for a command that a cfg reset cut off is discarded, and no new command is sent until it has arrived.
 
diff --git a/doc/specification.rst b/doc/specification.rst
index bb7548f..43bcdf0 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -13,6 +13,8 @@ The RTL was frozen at commit 3882817, after the first routed layout met timing i
 
 The outline first fixed at the freeze had a 1.6:1 core in a die of 198.72 x 125.82 um, which is 1.579:1. The statement of work fixes the outline that the chip floorplan sees, which is the die, so the die was brought to exactly 1.6:1 after the freeze by taking six rows (1.62 um) off the core. The RTL did not change, and the layout was closed again on the new outline (``runs/outline.rst``).
 
+Release 1.1 adds the output mute (OUTPUT_MUTE) as an ECO on the routed database of release 1.0. The frozen RTL and scripts stay as they are, and the change stands as a patch in ``eco/`` that the build applies to a copy. The ECO adds the two mute registers at the head of scan chain 0, their decode and read-back, a gate ahead of the east data gates of each band and a gate pair in the trainer's enable. Everything else in this specification holds for both releases.
+
 Sizing parameter
 ================
 
@@ -45,6 +47,13 @@ The sum is formed at full width, so the only rounding is the final one, to neare
 * The filter is direct form. All products of one output pair are formed in the same cycle from the operand delay line and one coefficient set, so every output uses wholly the old or wholly the new set. The filter never stalls.
 * Two coefficient sets are held: active (used by the multipliers) and shadow (written by the trainer and by software). A swap copies every shadow coefficient into the active set on one edge. A restore copies every active coefficient into the shadow set on one edge. A core reset clears both sets to zero.
 
+Output mute
+-----------
+
+* OUTPUT_MUTE is a cfg register, reset by cfg reset only. Its bits act on the east data registers of their bands, which load zero while their band's bit is set, in the same way as while the word's valid is low. Valid and everything upstream of the east registers are unchanged, so the latency stays 10 cycles and the swap rule holds for every word that is not muted.
+* The register's output reaches the east registers in the same core cycle, like the other cfg-to-core transfers. A write takes effect at the core edge after the cfg_clk edge of its handshake, so each east word is wholly muted or not.
+* The two OUTPUT_MUTE registers are scan flip-flops at the head of chain 0, which starts in the cfg_clk domain, so that the east data and the trainer enable stay testable. Chain 0 grows by two flip-flops. Shift leaves the mute in a random state, so a cfg reset must follow test, as for every other cfg register.
+
 Trainer
 =======
 
@@ -64,6 +73,8 @@ The update of band b is skipped, and STATUS.lo_skipped or STATUS.hi_skipped is s
 
 Clearing CTRL.enable, by software or by a cfg reset, while the trainer is busy aborts the record. The trainer stops the capture, restores the shadow set from the active set in one cycle, sets STATUS.aborted and returns to idle. Frames already inside the transform engine drain out with the engine running, and update results that leave its pipeline after the abort are never written, because the trainer passes update writes to the shadow set only during the update phase. An aborted record therefore leaves the active set unchanged and the shadow set equal to the active set, even when the update had started. Shadow coefficients that software wrote without a swap before the record are discarded with it. No swap follows an abort, and an aborted record does not count as ended for the record window.
 
+A muted band never reaches the ADC as it would in playback, so a record that sees a muted output would train the coefficients on a wrong error. The trainer therefore takes its enable as CTRL.enable with no OUTPUT_MUTE bit set. Setting a mute bit aborts a busy trainer as clearing CTRL.enable does, in every phase, and makes TRIGGER count as ignored. The trainer sees the mute at the core edge of the first muted east word, and the edges that follow are given in the interface description. The mute does not touch COEF_SWAP and shadow writes, because after the abort the shadow set holds only the active set or what software wrote.
+
 Blocks
 ------
 
@@ -184,7 +195,7 @@ Reset of one domain alone
 -------------------------
 
 * core reset: the filter clears its valid pipeline, its west and east registers and both coefficient sets, playback inputs are ignored, the trainer returns to idle, and the FIFO is flushed. On the cfg side, every register access that needs the core is answered with SLVERR while the core is in reset, including an access that was waiting for the core when the reset began.
-* cfg reset: the registers return to their defaults, so CTRL.enable clears and a running record is aborted without a swap. The AXI ready and valid outputs are low during the reset. The filter keeps its active coefficients.
+* cfg reset: the registers return to their defaults, so CTRL.enable clears and a running record is aborted without a swap. OUTPUT_MUTE clears at the first cfg_clk edge of the reset, so playback carries data in both bands during and after the reset. The AXI ready and valid outputs are low during the reset. The filter keeps its active coefficients.
 * cap reset: the FIFO is flushed and the core side waits for 16 words again. A record that was using the ADC stream is rejected.
 
 Floorplan
diff --git a/rtl/axil_registers.sv b/rtl/axil_registers.sv
index 79f7920..ba3e16e 100644
--- a/rtl/axil_registers.sv
+++ b/rtl/axil_registers.sv
@@ -39,10 +39,11 @@ module axil_registers #(
   output logic [11:0] trigger_offset,
   output logic [4:0]  grad_shift,
   output logic [8:0]  record_word,
-  output logic [1:0]  record_stream
+  output logic [1:0]  record_stream,
+  output logic [1:0]  output_mute
 );
 
-  localparam logic [7:0] VERSION = 8'd1;
+  localparam logic [7:0] VERSION = 8'd2;
   localparam logic [1:0] OKAY    = 2'b00;
   localparam logic [1:0] SLVERR  = 2'b10;
 
@@ -54,6 +55,7 @@ module axil_registers #(
   localparam logic [2:0] TRIGGER_OFFSET = 3'd4;
   localparam logic [2:0] GRAD_SHIFT     = 3'd5;
   localparam logic [2:0] RECORD_ADDR    = 3'd6;
+  localparam logic [9:0] OUTPUT_MUTE    = 10'h010;   // word address of 0x040
 
   typedef enum logic [2:0] {
     IDLE,
@@ -241,6 +243,17 @@ module axil_registers #(
     end
   end
 
+  // OUTPUT MUTE
+  // The mute loads at the edge of the AW and W handshake, as the register file
+  // does, but on the ungated clock with a load enable.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      output_mute <= '0;
+    end else if (state == ACCEPT && access_write && access_address[11:2] == OUTPUT_MUTE) begin
+      output_mute <= access_data[1:0];
+    end
+  end
+
   // GRAD_SHIFT reads back as written and acts as 16 above 16.
   assign grad_shift = grad_shift_field > 5'd16 ? 5'd16 : grad_shift_field;
 
@@ -279,6 +292,9 @@ module axil_registers #(
     if (!is_register(access_address[11:5])) begin
       register_value = '0;
     end
+    if (access_address[11:2] == OUTPUT_MUTE) begin
+      register_value[1:0] = output_mute;
+    end
   end
 
 endmodule
diff --git a/rtl/guanabana_dpd.sv b/rtl/guanabana_dpd.sv
index 0240767..4200de7 100644
--- a/rtl/guanabana_dpd.sv
+++ b/rtl/guanabana_dpd.sv
@@ -167,6 +167,8 @@ module guanabana_dpd #(
   logic [4:0]  grad_shift;
   logic [8:0]  record_word;
   logic [1:0]  record_stream;
+  logic [1:0]  output_mute;
+  logic        trainer_enable;    // CTRL.enable with no band muted
 
   // CLOCK SELECTION
   clock_mux u_core_clock_mux (
@@ -214,6 +216,7 @@ module guanabana_dpd #(
     .clk                 (core_clock),
     .rst                 (core_rst),
     .scan_enable         (scan_en),
+    .mute                (output_mute),
     .play_in_lo_valid    (play_in_lo_valid),
     .play_in_lo_data     (play_in_lo_data),
     .play_in_hi_valid    (play_in_hi_valid),
@@ -344,6 +347,10 @@ module guanabana_dpd #(
   );
 
   // SEQUENCER
+  // A muted band never reaches the ADC as in playback, so the trainer is held
+  // while either band is muted.
+  assign trainer_enable = enable && output_mute == 2'b00;
+
   training_control #(.TAPS(TAPS)) u_control (
     .clk                 (core_clock),
     .rst                 (core_rst),
@@ -354,7 +361,7 @@ module guanabana_dpd #(
     .response_valid      (response_valid),
     .response_error      (response_error),
     .response_data       (response_data),
-    .enable              (enable),
+    .enable              (trainer_enable),
     .continuous          (continuous),
     .step                (step),
     .band_edge           (band_edge),
@@ -456,7 +463,8 @@ module guanabana_dpd #(
     .trigger_offset  (trigger_offset),
     .grad_shift      (grad_shift),
     .record_word     (record_word),
-    .record_stream   (record_stream)
+    .record_stream   (record_stream),
+    .output_mute     (output_mute)
   );
 
   cfg_core_bridge u_bridge (
diff --git a/rtl/precorrection_filter.sv b/rtl/precorrection_filter.sv
index 2b94ab8..f283323 100644
--- a/rtl/precorrection_filter.sv
+++ b/rtl/precorrection_filter.sv
@@ -5,6 +5,7 @@ module precorrection_filter #(
   input  logic                 clk,
   input  logic                 rst,
   input  logic                 scan_enable,
+  input  logic [1:0]           mute,                        // OUTPUT_MUTE, cfg_clk register
 
   // PLAYBACK
   input  logic                 play_in_lo_valid,
@@ -142,8 +143,8 @@ module precorrection_filter #(
     end else begin
       play_out_lo_valid <= valid_lo[LATENCY-1];
       play_out_hi_valid <= valid_hi[LATENCY-1];
-      play_out_lo_data <= valid_lo[LATENCY-1] ? result_lo : '0;
-      play_out_hi_data <= valid_hi[LATENCY-1] ? result_hi : '0;
+      play_out_lo_data <= valid_lo[LATENCY-1] && !mute[0] ? result_lo : '0;
+      play_out_hi_data <= valid_hi[LATENCY-1] && !mute[1] ? result_hi : '0;
     end
   end
 
