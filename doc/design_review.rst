=============
Design review
=============

The plan was reviewed against the statement of work before design work began, by reading only, in three directions: ordinary operation, limits and mode changes, and budgets. A second reading of the plan added four cases (R2-1 to R2-4). The specification departs from the plan in its transform (radix 2), its capture alignment (by cap count), its re-arming and its abort, so it was reviewed again in the same way, which added the cases R3-1 to R3-11. R3-12 is a case met in release 3.1's RTL after its sign-off and mended in release 3.2. Each row gives the failing case, its severity (S serious, M minor), the fix now in the specification, and the test or run that covers it. The test names are runs of the top-level testbench (``tb/README.rst``) and cases of the reference model (``model/study.py``, ``tests/test_model.py``).

.. list-table::
   :header-rows: 1
   :widths: 8 4 30 30 28

   * - name
     - sev
     - failing case
     - fix
     - test or run
   * - DR-1 gradient lag order
     - S
     - TAPS 10 with a leak of 0.1 x_hi[m+3] into the low band. The inverse transform of E conj(X_hi) peaks at index -3, but index k fed h[k], so h[-3] moved and h[+3] did not, and the loop diverged. Lag -F was never kept.
     - h_b[j] takes inverse-transform index (-j mod 64), and the error segment sits at window positions P to 63 - F, so lags -F to P are exact.
     - Model study DR-1 (single-lag leak at +F and at -P: after one record that tap moves most, against the leak, and the loop converges over eight records). With the bin lanes the neighbouring taps move by about 60% of it, so the review's wording, that only that tap moves, does not hold. Bench run ``train_open`` compares the coefficients bit for bit with the model.
   * - DR-2 TRIGGER during training
     - S
     - A TRIGGER just after a record was accepted, so the next record waited for the engine and swapped 7,500 cycles after its last sample, and a third TRIGGER refilled the bank the engine was reading.
     - A TRIGGER is accepted only while the trainer is idle, and is otherwise ignored and counted in TRIGGER_IGNORED.
     - Bench run ``train_open``: TRIGGER 10 and 600 cycles after a record ends. TRIGGER_IGNORED rises by 2, the coefficients equal the model's, and train_cycles stays within 7,000.
   * - DR-3 stale continuous training
     - S
     - Continuous mode overlapped the next capture with training, so each update rested on a gradient measured with the set before last, which rings at mu lambda = 1.
     - The next capture starts at the swap. Banks alternate so the last record stays readable.
     - Model study DR-3 at mu lambda near 1. Bench run ``workload``: an assertion that no capture starts before the previous swap, and the leak residue falls record by record.
   * - DR-4 accumulator overflow
     - S
     - 16-bit bins give products up to 2^31, and 19 blocks need 37 bits. A full-scale crossover tone wrapped the sum near block 11 and reversed the gradient.
     - Products are scaled by 2^-5 with rounding, so 32 blocks of full-scale bins fit 32 bits, and the accumulate saturates.
     - Model test of the accumulator against a 64-bit sum on a full-scale tone with h = 0. Bench run ``train_cases`` (case fullscale) bit for bit.
   * - DR-5 idle band drift
     - S
     - With play_in_lo_valid low the low band's cross term never reaches the DAC, yet each record gave the same gradient and h_lo ramped to saturation.
     - The update of band b is skipped, with a sticky status bit, when band b's valid was low in any capture cycle.
     - Model study DR-5. Bench run ``idle_band``: continuous run with one valid low. That band's coefficients stay and its skip bit is set.
   * - DR-6 toggle replay after a lone reset
     - S
     - After one TRIGGER, a core reset alone cleared the core's copy of the toggle, and on release the core armed with no TRIGGER. A cfg reset alone after a swap command swapped mid-playback.
     - Both ends of every toggle pair are reset while either domain is in reset.
     - Bench runs ``reset_core`` and ``reset_cfg``: an odd number of commands before each lone reset, then 10,000 cycles with no capture, swap or STATUS change.
   * - DR-7 reset behind closed clock gates
     - S
     - With synchronous reset behind a register-file gate opened only by writes, CTRL.enable kept 1 through a cfg reset and a record was not aborted. At power-up the engine's state behind its closed gate stayed unknown.
     - Every clock-gate enable is ORed with its domain's reset.
     - Four-state simulation from unknown state (no control output unknown after reset). Bench run ``reset_cfg``: cfg_rst_n alone mid-capture, after which CTRL reads its default and no swap follows.
   * - DR-8 negative-frequency bins
     - M
     - BAND_EDGE 16 by natural bin index put bins 49 to 63, the mirror of low bins 1 to 15, in the high lane, and a low-path gain error drove h_hi to saturation.
     - Bins are classed by min(k, 64 - k) after the bit-reversed position is undone.
     - Model study DR-8: a low-band gain error with no leak leaves h_hi at zero.
   * - DR-9 max-delay bound
     - M
     - Bounding the Gray pointers at one core period, 709.2 ps, fails the locked bound of 0.709 ns by 0.2 ps.
     - set_max_delay of 700 ps.
     - ``signoff run --early`` (sdc check) in CI.
   * - DR-10 cell estimates
     - M
     - Two estimates of the filter disagreed by about 20,000 cells, which moves TAPS and the outline.
     - The per-tap cost is taken from trial syntheses at two TAPS values.
     - Trial syntheses recorded in ``runs/``.
   * - DR-11 cells ceiling
     - M
     - The locked cells value of 170,000 lets the size check pass up to 255,000, above what sign-off fits on this machine.
     - No change to the locked value. The planned 85,000 cells and the machine's 110,000 are tracked in the project's own size figure.
     - Size figure of every synthesis in ``runs/``.
   * - R2-1 AXI access hung by a lone core reset
     - S
     - A RECORD_DATA read is forwarded to the core and core_rst_n falls before the core answers. Both toggles are cleared, no answer comes, and the master hangs. A read during core reset meets the same end.
     - While the core is in reset the bridge answers every core access with SLVERR at once, including one that was waiting when the reset began. Every accepted access gets exactly one response.
     - Bench run ``reset_core``: a core access pending at the reset and one during it, each answered once with SLVERR.
   * - R2-2 a missing ADC word shifts the alignment
     - S
     - One cap cycle with cap_in_valid low writes nothing, the FIFO level drops by one without underflow, and every later ADC word is recorded one pair early, for good. A word lost to a full FIFO does the same, and only the cap side knows of it.
     - The FIFO word carries the count of cap_clk cycles, not of words. The core side expects one count per core cycle from its elastic start, so a gap, a lost word or an empty FIFO gives a missing word in its own place, and a record that uses one is rejected. The alignment never moves.
     - Bench run ``fifo``: a cap_in_valid gap and cap_clk a few ps fast and slow. The records that see it are rejected, later records train, and ADC_STAMP keeps its relation to the band records.
   * - R2-3 continuous training stops after a rejected record
     - S
     - With CTRL.continuous set, one FIFO error rejects a record, no swap follows, and re-arming only after a swap stops training for good.
     - In continuous mode the next capture starts after a swap or after a rejection.
     - Bench run ``fifo``: continuous mode with one rejected record, after which RECORD_COUNT.swapped keeps rising.
   * - R2-4 partial update applied after an abort
     - S
     - CTRL.enable is cleared after 7 of 20 shadow coefficients were updated. The record is aborted without a swap, the next record updates from the mixed shadow set, and its swap applies two steps to 7 coefficients.
     - On an abort the shadow set is restored from the active set in one cycle before the trainer reports idle.
     - Bench run ``train_open``: CTRL.enable cleared while STATUS shows the update phase, after which every SHADOW_* equals its ACTIVE_*.
   * - R3-1 elastic start by occupancy
     - S
     - After cap reset cap_in_valid alternates for 40 cycles. The 16th word carries count 30, so the sides start 34 words apart, more than the 32 entries, and about 16% of stream words stay missing until the next reset, so every record is rejected.
     - The start takes the newest visible count less 15 as the expected count and drops older words, so the distance is the same whatever the gaps.
     - Unit test of the capture FIFO with gaps during the start. Bench run ``fifo``.
   * - R3-2 abort with frames in the pipeline
     - S
     - CTRL.enable cleared while the high-band gradient frame is inside the engine. Its remaining points could leave after the restore and write shadow coefficients from the aborted gradient.
     - The engine drains with run high after an abort, and update writes reach the shadow set only in the update phase.
     - Bench run ``train_open``: abort in the update phase, then SHADOW equals ACTIVE and a second record trains normally.
   * - R3-3 abort against software shadow writes
     - M
     - Software writes a shadow coefficient without a swap, triggers, and aborts. The restore overwrites the written value, which the text called no effect.
     - The specification states that an abort leaves the shadow set equal to the active set and discards unswapped shadow writes.
     - Bench run ``train_open``.
   * - R3-4 clock tolerance of the FIFO
     - M
     - With no re-centring, a cap_clk 200 ppm off fills the FIFO after 50,000 cycles and then loses a word every 5,000, so the text's promise of a few hundred ppm is false.
     - cap_clk is stated to be frequency-locked to core_clk with any phase. A frequency offset is a fault that rejects records.
     - Bench run ``fifo`` with cap_clk a few ps fast and slow: the records that meet missing words are rejected.
   * - R3-5 count wrap
     - M
     - Expected count 0x3FFFFF missing and head 0x000000: a plain comparison calls the head behind and drops a good word.
     - Ahead and behind are decided by the sign of the 22-bit difference.
     - Unit test of the capture FIFO with a gap at the wrap.
   * - R3-6 short reset between cap and core
     - M
     - A core reset of 20 ps is missed by the cap-side synchronizer, so the read pointer clears and the write pointer does not.
     - Each side holds a flush request until the other side acknowledges it through the reset-status synchronizers.
     - Unit test of the capture FIFO with short resets of each side.
   * - R3-7 asynchronous reset assertion at the bridge
     - M
     - core_rst_n falls just before a cfg_clk edge while a core write waits. One bridge register sees the reset and another does not, so the write gets two responses or none.
     - Each side of the bridge uses its own synchronized copy of the other domain's reset, listed as an asynchronous crossing.
     - Unit test of the bridge with resets at random phases. Bench run ``reset_core``.
   * - R3-8 elastic start latency
     - M
     - The distance set at the start can differ by one word after a reset, depending on the phase of the crossing, so a TRIGGER_OFFSET measured before the reset moves the gradient by two lags.
     - None in the logic, because the phase of an asynchronous crossing decides it. The specification tells software to calibrate TRIGGER_OFFSET after a core or cap reset.
     - None.
   * - R3-9 difference overflow in the transform
     - M
     - In the inverse transform full-scale bins of opposite sign give rnd(u - v, 1) = 32768, which 16-bit logic wraps.
     - The halved difference is saturated to 16 bits in the specification, the model and the engine.
     - Engine unit test with the clipping case. Model test.
   * - R3-10 STATUS write against a hardware set
     - M
     - A record is rejected in the cycle in which software clears fifo_error.
     - The hardware set wins.
     - Bench run ``registers``.
   * - R3-11 record window after an abort only
     - M
     - Core reset, TRIGGER, abort during capture, RECORD_DATA read: neither the answer nor the bank was given.
     - An aborted record does not end a record for the window, so the read is answered with SLVERR.
     - Bench run ``train_open``.
   * - R3-12 two aborted records in a row
     - S
     - Record X swapped, record Y aborted in capture, record Z armed and aborted after all 512 band words were written. The bank changed at every start, aborted starts included, so Z captured into X's bank, and RECORD_DATA then answered OKAY with Z's words where X's were due.
     - An arm from idle takes the bank that is not readable, and a continuous start at a swap or a rejection the bank other than the one that has just ended, so a capture never writes the readable bank, and RECORD_DATA's SLVERR stays only for no record ended since core reset.
     - Bench run ``registers``: words of both bands of the first record read during each of two aborted captures in a row and after the second abort. An assertion in ``training_control`` that a busy trainer's bank is never the readable bank.

Review of the first hand-off
============================

The first signed-off hand-off (layout of commit fdc6c87) was read against the statement of work as an integrating chip team reads it: constraints, floorplan, flow scripts, run records, the layout picture and the worst paths. Nothing was run for that reading. Its findings are H-1 to H-6, with their severity in words, each closed on the layout of the 1.6:1 outline.

.. list-table::
   :header-rows: 1
   :widths: 8 4 30 30 28

   * - name
     - sev
     - finding
     - fix
     - test or run
   * - H-1 outline
     - serious
     - The die was 198.72 x 125.82 um, 1.579:1. The statement of work fixes the outline that the chip sees as 1.6:1, and only the core was.
     - Die 198.72 x 124.2 um, exactly 1.6:1, with the core six rows lower (194.4 x 119.88 um). The floorplan check holds the die to 1.6:1 within one site and one row.
     - ``runs/outline.rst``. CI step ``floorplan_rejects_wrong_outline``. Sign-off goal ``die_area_um2`` (at most 24,682 um2) in ``runs/final_signoff.rst``.
   * - H-2 one draw of DRC windows and mutants
     - serious
     - The final run checked 52 of the die's 260 DRC windows and one draw of 30 + 20 mutants.
     - Two more draws of each on the final layout and bench, each with its own output folder.
     - ``runs/drc_draws.rst``, ``runs/mutants.rst``.
   * - H-3 mutants that only clock gating sees
     - serious
     - "Transform engine clock-gate enable stuck open" and "gradient_valid stuck at 0" change only the activity of a gated clock, which no test looked at.
     - The testbench asserts that each unit's gated clock stays quiet while the unit is idle, after its pipeline drains.
     - ``tb/README.rst`` (gated clocks, survivors), ``runs/mutants.rst``.
   * - H-4 clock gating has no figure
     - moderate
     - The documents named seven gates and no measure of gating throughout.
     - Registers behind a gate by unit from the final netlist, and power at SS from the testbench's activity on the workload and on playback alone. The ungated record memories and filter lanes stay ungated, with the reasons.
     - ``runs/clock_gating.rst`` (``make clock-gating power-activity``). CI steps ``clock_gating`` and ``clock_gating_rejects_bad_inputs``.
   * - H-5 the build edited a committed file
     - moderate
     - The floorplan step rewrote the feed points in the sign-off configuration, so a clean clone signed off a file that no commit held.
     - make compares the grid's feed points with the committed ones and fails, naming ``make power-sources``, when they differ.
     - CI steps ``power_sources`` and ``power_sources_rejects_moved_point``.
   * - H-6 hand-off figures
     - minor
     - The README gave TT hold as one figure for both modes from the sign-off run, where the own check gave another.
     - The README gives TT hold for func and for shift and the hold-cell figure separately, each with its run, and says why the own check's figure differs.
     - README, targets table.

Review of release 1.1
=====================

Release 1.1 adds the output mute (OUTPUT_MUTE) as an ECO on release 1.0's routed database. Before the RTL patch, the specification change and the ECO plan were reviewed by a reviewer who had no part in them and got the statement of work, the change, the plan and the release 1.0 RTL and netlist. The cases worked through were a mute at a word boundary, a mute in every trainer phase and in continuous training, TRIGGER, COEF_SWAP and shadow writes while muted, an unmute followed by TRIGGER, a cfg, core or cap reset alone mid-mute, and an access in the first cycle after each reset. Its findings are M-1 to M-11.

.. list-table::
   :header-rows: 1
   :widths: 8 4 30 30 28

   * - name
     - sev
     - finding
     - fix
     - test or run
   * - M-1 trainer enable
     - high
     - The enable register's output reaches the trainer's arm logic through an inverter that also feeds the CTRL read-back and the register's own hold. Moving only the loads whose fan-out lies wholly in the trainer would leave the arm on the raw enable, so a TRIGGER while muted would start a capture.
     - The ECO script sorts the loads of the enable net by their fan-out registers and descends through a mixed inverter or buffer, so the arm gate moves to the held enable of the other polarity and the read-back stays. A load that mixes both and is not an inverter or buffer stops the script.
     - ECO equivalence with the patched RTL (``make eco-equivalence``). Bench run ``output_mute`` (TRIGGER while muted is ignored and counted).
   * - M-2 east data select
     - high
     - The east data gates of a band hang on the select root and on a buffered copy of it, and the band's valid register hangs on the same nets through an inverter. Muting one net would mute only part of the word, and muting the root would also drop valid.
     - The select root is found as the net shared by all 24 data gates through buffers. Its loads are sorted by fan-out as for M-1, so the data gates and the buffer that feeds only data gates move to the muted select, and the valid register's inverter stays.
     - ECO equivalence. Bench run ``output_mute`` (whole words, valid unchanged).
   * - M-3 testbench
     - high
     - The plan had no testbench change, and the release 1.0 bench fails on the patched RTL (INFO version 1, 0x040 as an unmapped address).
     - The patch holds the testbench change: the ``output_mute`` run, the filter checker's mute rule, the ``registers`` run with version 2 and 0x044 as the unmapped example, and the clock gate top counting a mute as a held trainer.
     - Bench runs on the patched RTL, ``tb/README.rst``. The ``output_mute`` run fails on release 1.0's RTL and on four faults made in a copy (mute a word late, two words early, cleared a cfg edge late, trainer not held).
   * - M-4 reset of the new logic
     - medium
     - The mute registers and the new read-back terms had no cfg reset term, so a cfg reset in the read cycle of 0x040 or INFO would load the mute bits or the version into rdata.
     - The mute registers load ``!cfg_rst & (load ? data : mute)``, and the read terms are ANDed with the synchronizer's inverted output.
     - ECO equivalence. Bench run ``output_mute`` (cfg reset mid-mute).
   * - M-5 mute registers off the scan chains
     - medium
     - Unscanned mute registers would make the east data and the trainer enable untestable in scan capture.
     - The two registers are scan flip-flops at the head of chain 0, which starts in the cfg_clk domain. Chain 0 grows from 1,303 to 1,305 flip-flops.
     - The own scan shift check on the ECO layout (``make eco-checks``).
   * - M-6 unmute followed by TRIGGER
     - medium
     - With a small TRIGGER_OFFSET, the ADC words of a record started right after an unmute are the response to muted east words, so the claim that no coefficient learns from a muted output did not hold.
     - Releases 1.1 and 1.2 stated the condition as a software rule (with TRIGGER_OFFSET calibrated to the loop no ADC word of the record saw a muted output, and software with a smaller offset waits the loop delay). Release 1.3 removes the rule in hardware: the trainer holds off every record after an unmute for the longest loop that TRIGGER_OFFSET can calibrate (specification, Hold-off after an unmute), built in metal from release 1.2's spares.
     - Bench run ``bands``, release 1.3's hold-off case: TRIGGER as soon as the unmute is answered with TRIGGER_OFFSET 0, 65 (q one cycle below the bench plant's loop) and 87 (calibrated), each record swapped and none of its ADC samples traced to a muted east word. The offset-0 record fails that trace on release 1.2's RTL. Releases 1.1 and 1.2 cover only the calibrated case (run ``output_mute``).
   * - M-7 abort edges
     - medium
     - The abort was said to happen at the edge of the first muted word, which holds for the trainer state but not for the restore and the capture stop, and a swap at the mute was not covered.
     - The interface gives the edges: trainer idle and STATUS.aborted at h + 1, capture stop and restore at h + 2, and a swap at h + 1 or earlier kept.
     - Bench run ``output_mute`` (mute in capture, transform and update). A mute on the swap edge has no test, because the ports do not show the edge.
   * - M-8 capture wording
     - medium
     - "The capture is the same as without the mute" contradicted "TRIGGER has no other effect".
     - The capture sentence now says that no record starts while a bit is set, so a band cannot be recorded alone.
     - Document change.
   * - M-9 unit notes
     - medium
     - The microarchitecture note still sent every address outside 0x000 to 0x01F to the core and had no mute port.
     - The note gives 0x040 as a cfg register served without the bridge, the filter's ``mute`` port and the trainer's enable.
     - Document change.
   * - M-10 cfg reset edge
     - low
     - The mute clears at the first cfg edge at which the synchronized reset is high, which can be the second edge after cfg_rst_n falls.
     - The interface says so.
     - Bench run ``output_mute`` (the bench requires the first edge, which its reset timing gives).
   * - M-11 wording
     - low
     - "One gate" in each path, and a response "at h + 1", were not exact.
     - The specification names the gates, and the interface gives h + 2 as the earliest B handshake.
     - Document change.

Review of release 1.2
=====================

Release 1.2 adds spare cell islands and a metal revision field as a second ECO, on release 1.1's routed database. The specification change, the RTL change and the plan (with the island finder and its output on release 1.1's database) were reviewed by a reviewer who had no part in them and got the statement of work. A first draft of the stage ran on a scratch copy while the review was under way, and everything that the findings called for went into the stage, the settings and the specification afterwards. The cases worked through were release 1.1's change rebuilt from the nearest spares, a spare flip-flop used as a cfg_clk and as a core_clk register, the fan-out of the tie cells, islands against macro pins and strap vias, the revision field under equivalence and constant propagation, and the figures after the change. The reviewer loaded release 1.1's database with the planned islands in memory and timed them with placement estimates. Its findings are S-1 to S-10.

.. list-table::
   :header-rows: 1
   :widths: 8 4 30 30 28

   * - name
     - sev
     - finding
     - fix
     - test or run
   * - S-1 macro row
     - high
     - The plan put no island in the macro row. About 10,000 cells lie below the macro tops, 6,182 of them more than 25 um from any island, and the FIFO's core side, which the plan said was within reach, had every spare of a rebuilt change beyond 25 um.
     - The channels carry the memories' pins and hold buffers and stay free of spares. Points among the macros move north to the channel mouths, which get fine-grid islands of their own (7), and the rows over the low correlator macros get two. Logic inside a channel has a reach of 40 um to the mouth. The specification states which logic lies further (FIFO data queue, capture and correlator registers, up to about 60 um).
     - Floorplan check ``spare_reach_fifo_core`` on the final layout (``make spares-floorplan``).
   * - S-2 clock leaf
     - high
     - "The nearest leaf buffer of the wanted tree" picks a gated branch for about a third of the islands, and some ``clknet_leaf_*`` nets feed buffers and gates, not registers. The procedure also lacked the chain segment to join and the frozen entry for a new sink.
     - The specification defines a leaf by its loads and branch, names chain 0's cfg_clk part and the core_clk parts, requires a frozen ``except`` for the new sink and says that cap_clk registers are out of reach.
     - Reviewer's trial in memory (a spare joined to a cfg_clk and a core_clk leaf, hold +42.4 and +44.3 ps at FF). No run of this project uses a spare flop yet.
   * - S-3 hold and dont_touch
     - medium
     - The procedure checked hold at FF only, and a dont_touch spare refuses every connection change (ODB-0370, ODB-0369). DEF does not carry the flag.
     - The specification requires hold at SS, TT and FF in both modes, clearing dont_touch on the spares a fix uses, and setting it again on every spare when a fix starts from DEF.
     - Reviewer's trial (the refusal seen, and shift-mode hold +39.3 to +43.5 ps at FF).
   * - S-4 goals
     - medium
     - The planned bound on rerouted nets was below the nets the stage touches, and the cell bound was not a number.
     - Both goals were set from the first routed result of the stage, with room for the router's own reroutes.
     - Sign-off goals ``cells_added``, ``cells_moved``, ``nets_rerouted`` (``signoff/guanabana_dpd_spares.toml``).
   * - S-5 revision structure
     - medium
     - Equivalence sees only the value 0, so a bit tied to a constant, a missing TIEHI, an undriven gate or crossed bits all pass it, and so does the bench. The wrapper had no way to state a raised revision in RTL.
     - The floorplan check holds each bit's tie cell, its one gate to its read data register and the open tie cell beside it, against the revision in the flow settings. The wrapper takes a VALUE parameter from the register port's METAL_REVISION constant. The revision tie cells carry dont_touch.
     - Floorplan check ``metal_revision``, and its failure in CI on a layout with one bit moved to a fresh tie and one TIEHI removed.
   * - S-6 island names
     - medium
     - Island points came from register percentiles and their names from their order, so a rebuild that differed at all would rename or move islands that later fixes find by name.
     - The island list is committed (``flow/spare_islands.txt``), and the stage stops when the database gives other islands.
     - The stage's comparison (``make spares``), and ``make spare-islands`` to write the list.
   * - S-7 mix against the change
     - low
     - Release 1.1's repaired cells include INVx3, OR2x4 and SLVT gates, which x1 and x2 RVT spares cannot match, and its four repair cells are two BUFx3 and two INVx1. The greedy rebuild found every type, the furthest spare 11.9 um away.
     - The specification names the repair cells correctly and says that more drive comes from a spare BUFx4.
     - Floorplan check ``spare_reach_release_1_1``.
   * - S-8 reach wording
     - low
     - The 25 um reach was worded as a distance to every cell that a change joins, which release 1.1's own cells exceed (up to 74 um).
     - The reach is measured from a spare to the place of the cell it stands for, as the check does.
     - Floorplan check ``spare_reach_*``.
   * - S-9 unclocked spares
     - low
     - The timer reports the spare flip-flops' clock pins as unclocked. The sign-off effect was not known.
     - Left as is: the spare flops are tied and on no tree.
     - The release 1.2 sign-off run (constrained, clocks, frozen and equiv checks).
   * - S-10 mouths and flavours
     - low
     - Three coarse islands stood 7 um above channel mouths, and the specification called every register and tie cell LVT, which one SLVT flop and two RVT lockup latches are not.
     - The pin-edge and channel keep-outs reach 3 um beyond the macro tops, and the specification speaks of the scan flip-flops and tie cells only.
     - Island list and ``spare_keepouts`` in the floorplan check.

The covering checks ran on release 1.2's final layout in ``make signoff`` from the clean clone (commit a5bf181, layouts built from 15485e4, ``runs/eco_spares.rst``): the floorplan check passed 24 of 24, including ``spare_reach_release_1_1``, ``spare_reach_trainer``, ``spare_reach_fifo_core``, ``spare_keepouts`` and ``metal_revision`` (S-1, S-5, S-7, S-8, S-10); the stage matched the committed island list (S-6); and the sign-off command passed the goals, frozen, constrained, clocks and equiv checks (S-4, S-9), with the spare flip-flops as the frozen table's one written exception. S-2 and S-3 rest on the reviewer's trials alone: no change of this project uses a spare yet. The metal-only trial (``runs/revision_trial.rst``) raised METAL_REVISION to 1 on release 1.2's final database with the base layers frozen, and the floorplan check with the raised revision passed on its layout and failed on release 1.2's (S-5).

Release 1.3
-----------

Release 1.3 fixes M-6 in metal and via layers alone, from release 1.2's spares: a two-bit hold-off on bit 11 of the FIFO's expected count and a register for a waiting TRIGGER, on three spare flip-flops and 16 spare gates. The statement of work, the specification change, the RTL change and the plan (the spares chosen by query on release 1.2's final database, their clock leaves and scan links, and the slack of a first run of the stage on a scratch copy) went to a reviewer who had no part in them. That first run of the stage had been made to give the plan its spares and slack figures, and the stage was changed afterwards for what the findings called for. The reviewer wrote a unit testbench of the trainer, swept 123 phases of the prescaler, ran the project's ``output_mute`` case on both RTLs and compared the connections of the two layouts. Its findings are T-1 to T-18, each below with what we did.

.. list-table::
   :header-rows: 1
   :widths: 8 4 30 30 28

   * - name
     - sev
     - finding
     - fix
     - test or run
   * - T-1 bound
     - note
     - The bound holds with one cycle to spare: the first ADC word of a record armed at the end is registered at e + 2, so loops up to 2,051 cycles are covered against the 2,038-cycle longest calibrated path. The specification gave the tail of 12 cycles no reason.
     - The Bound paragraph defines a as the capture start, gives 2,051 cycles and 13 more than the calibrated path, and sets the tail against the trained span (P = 5 samples).
     - The reviewer's unit testbench over 123 prescaler phases (arms from h + 2,051 to h + 6,146). Bench hold-off case, longest and shortest hold-off (arms 6,146 and 2,051 cycles after h).
   * - T-2 edges of the end
     - note
     - A TRIGGER at e - 2 or e - 1 waits and arms at e + 1, one at e or later arms at once, and none is counted as ignored.
     - None.
     - Bench hold-off case, edge trials on both sides of the end (ADC_STAMP 0x802 in bits 11:0).
   * - T-3 drops and single resets
     - note
     - A second mute, a cleared CTRL.enable, a core reset and a cfg reset each drop the waiting TRIGGER with STATUS.aborted clear. A core or cap reset holds a running hold-off until the stream runs, and it then counts in full.
     - None.
     - Bench hold-off case, each reset alone with a TRIGGER waiting and an access in the first cycle after each reset.
   * - T-4 both resets together
     - medium
     - A core and a cfg reset together end the hold-off, also when the cfg reset is what clears a set mute, and a record can then arm 26 cycles after the mute clears and take muted responses. A core reset alone zeroes the east words for its length, and neither release covers the response to them.
     - Not changed. The proposed fix, a core reset that starts the hold-off, would also hold off the first record after every power-up and core reset, which release 1.2's software and its bit-exact training cases (TRIGGER at a set line after the reset) do not expect. The specification and the integration notes state the case: after a core reset software calibrates TRIGGER_OFFSET, as the specification already asks, and a calibrated offset takes no muted response. The zeroed east words of a core reset are as in release 1.2.
     - The reviewer's unit testbench, both resets while muted (arm at h + 26). No bench case; this remains a listed weakness.
   * - T-5 dropped TRIGGER
     - low
     - A dropped waiting TRIGGER leaves no trace, where release 1.2's aborted capture set STATUS.aborted.
     - Stated in the specification, the interface description and the integration notes.
     - Bench hold-off case, drops by a mute and by a cleared CTRL.enable, STATUS.aborted checked both set and clear beforehand.
   * - T-6 stream standing
     - low
     - A waiting TRIGGER waits for as long as the ADC stream does not run, where release 1.2 armed and rejected the record.
     - Stated in the specification, the interface description and the integration notes.
     - The reviewer's unit testbench with the stream held. No bench case at the ports.
   * - T-7 continuous mode
     - note
     - The waiting TRIGGER starts continuous training at the end, later captures follow swaps or rejections, and a mute stops the training.
     - None.
     - The reviewer's unit testbench, continuous case.
   * - T-8 bench
     - high
     - The project's ``output_mute`` case failed on the 1.3 RTL (a TRIGGER after an unmute now waits past the case's 5,000-cycle limit), and the bench had no hold-off case.
     - The 1.2 cases wait out the hold-off before their timed TRIGGERs, with no check dropped, and a hold-off case runs inside ``bands``.
     - All twelve bench runs pass on the 1.3 RTL (``tb/README.rst`` in the patch).
   * - T-9 compatibility wording
     - medium
     - Software that waited the loop delay after an unmute does not see the same records: its record can start up to 6,146 cycles after the clearing edge, and a TRIGGER timed by release 1.2's record length can fall into the wait and be ignored.
     - The specification, the interface description and the integration notes say so, and tell software to poll STATUS.phase or RECORD_COUNT.
     - Bench run ``bands``: the release 1.2 mute cases, which timed their TRIGGERs so, failed until they waited out the hold-off.
   * - T-10 writes during the wait
     - low
     - STEP, BAND_EDGE, TRIGGER_OFFSET and GRAD_SHIFT written during the wait apply to the waiting record, which the interface description did not say.
     - The interface description and the specification say so.
     - Bench hold-off case, parameters written during the wait, the record matching the reference model bit for bit.
   * - T-11 tapped nets
     - low
     - The FIFO count bit, its inverter, the FIFO phase bit and the cfg reset synchronizer gain branches of 29 to 38 um, and their existing paths were not in the slack record.
     - The slack record has groups through each tapped net's driver (``fifo_count``, ``fifo_phase``, ``cfg_seen``, ``mute_enable``, ``trigger``). No spare buffer was added: the ``fifo_count`` group lost 47 ps of setup at SS, above the 20 ps the finding proposed as a bound, but keeps +72.5 ps, and every group keeps positive slack at every corner (``runs/eco_holdoff.rst``).
     - ``make holdoff-slack``, before and after, SS, TT and FF in both modes.
   * - T-12 hold
     - note
     - Hold meets without a spare buffer: 60.9 ps on the new D paths and 20.7 ps on the SI links at FF.
     - None.
     - ``make holdoff-slack``.
   * - T-13 chains and leaves
     - note
     - Clock leaves, chains and polarity follow the Using a spare flip-flop section. The leaves drive mostly filter registers, so "the trainer's branch" described them loosely, and the scan shift simulation of the 1.3 netlist had not run.
     - The specification and the frozen entry say "ungated core_clk leaves". The scan shift test runs on the 1.3 netlist with the new scan list.
     - ``make holdoff-checks`` (scan shift through every chain with the new lengths and polarity).
   * - T-14 equivalence
     - high
     - The equivalence job of the 1.3 netlist ended with no proof, where release 1.2's passed.
     - Two causes were found. The first stage gave the arm gate (free and (idle or held)), equal to the RTL only where a held TRIGGER implies idle, while release 1.2's state logic takes an arm only in idle: the arm gate now takes (free and idle), and the sign-off command's equivalence check, which had failed on the state registers, passes. The checks pair registers by name, so the netlist copies name the three registers from the committed list. A fault run (held_gate's A moved to the hold-off's end) was added to the project's job.
     - Sign-off checks ``equiv`` and ``rtl`` passed (``runs/eco_holdoff.rst``). The project's equivalence job still ends without a proof on release 1.3 in every form tried, and its fault run gives no verdict either, so both remain listed misses.
   * - T-15 comment and roles
     - low
     - The RTL comment gave 2,049 cycles, and the comment, the specification's table and the plan's role names had the two bits' roles the wrong way round.
     - Corrected. The roles are ``holdoff_1`` and ``holdoff_0``.
     - Reading.
   * - T-16 documents
     - low
     - The M-6 row, the integration notes' calibration step and INFO text still described release 1.2.
     - Updated, with a Release 1.3 section in the integration notes.
     - Reading.
   * - T-17 X and power-up
     - note
     - If the core reset ends before the core sees the cfg reset, the hold-off stays unknown in a four-state simulation until the prescaler has gone high, low and high. In silicon that costs at most one hold-off.
     - None. Power-up asserts both resets together for longer than the synchronizer's two cycles, as the bench does.
     - Every bench run starts from both resets together.
   * - T-18 metal only
     - note
     - Every metal and via layer from M1 to M7 changes (58 nets rewired in the final layout), the base layers of 295,253 cells stay, and three flip-flops are the fewest that meet the request.
     - None.
     - ``make holdoff-masks`` and the sign-off command's ``frozen`` check (base layers).


Review of release 2.0
=====================

Release 2.0 adds 33 clock gates to bring power_mw to at most 110 mW with the function of release 1.3. There is one on each of the 20 macro clock pins and one on each of 13 register groups (specification, Release 2.0 clock gating plan). The statement of work, the plan and the RTL of commit 14171b1 went to a reviewer who had no part in them. The cases worked were hold at the gated macro pins at FF, skew and insertion with the gates, the setup of each enable, scan shift and capture, RECORD_DATA reads and captures after each reset and in mid-traffic, latency, mute and hold-off, the budgets, and whether the bench sees a wrong enable.

Hold and skew were first worked from the views alone. The kit's ICG delays with a 25 fF macro clock pin and 3 fF of wire at SS and FF were added to the macro arrivals and hold slacks of release 1.3's RTL through the 2.0 flow (re-timed with OpenROAD's extraction in func mode at SS and FF with the OCV derates). A first release 2.0 layout with spares (flow of commit 250e48e, RTL of 14171b1) then came out, and the same re-timing and the project's own checks on it give the layout figures below. The enables were read against the state machines and timed on the synthesized netlist and on that layout. The bench ran on copies of the RTL outside the repository, one unchanged and five each with one enable narrowed, and the port trace of two runs of one copy was compared with release 1.3's RTL. Not run here: the sign-off command on the 2.0 layout (the figures of its first full pass, commit 6f3511e, are quoted), shift-mode timing, netlist simulation and the gated-clock top of commit b73bb8b. The findings are P-1 to P-10. The fix column proposes a fix, and its outcome is added when the fix is made.

.. list-table::
   :header-rows: 1
   :widths: 8 4 30 30 28

   * - name
     - sev
     - finding
     - fix
     - test or run
   * - P-1 hold at the gated macro pins
     - low
     - A gate adds its own delay at the macro pin. Into the 25 fF clock pin, the wrapper's ICGx1 RVT takes 84.8 ps at FF and 199.5 ps at SS with a 399 ps slew (the limit is 320 ps), ICGx3 LVT 34.5 and 68.6 ps, ICGx8DC LVT 19.1 and 35.9 ps. Release 1.3's RTL through the 2.0 flow holds its 764 timed macro inputs by at least 10.4 ps at FF. A gate reached like a register would leave all 764 short with ICGx1 RVT (worst -74.4 ps, about 4,400 more hold buffers, hold cells 5.4% and utilization 65.5% against 62 +/- 3%) and 568 with ICGx3 LVT. The first 2.0 layout avoids this without being asked to. The tree builder put a clock buffer after each macro gate and fed the gate from an earlier branch, so the clock pins of the 19 core_clk macro gates are at 233.2 to 251.5 ps at SS without derates (re-timed) and the macro pins at 295.3 to 309.0 ps among registers at 292.7 to 311.0 ps (own clock check). Worst macro input hold at FF is +5.6 ps (``u_reference`` raddr_in[5]), 120 of 764 pins hold by less than 20 ps, and hold cells are 4,433 (3.01%) against 3,766 (2.56%) for release 1.3's RTL through the same flow. The Clock trees section and the comment in ``flow/cts.tcl`` say that the tree takes the gate like a register, which is not what happened.
     - Keep the flow. The Clock trees section and the comment say that the macro pin behind a gate is balanced with the registers, so that the gate's clock pin stands a gate and a buffer ahead of them, and that the macro gates must not be held at ICGx1 RVT. Outcome: the Clock trees section was corrected. The comment in ``flow/cts.tcl`` still says that the tree reaches the gate as it reaches a flop, and is left until the next change to that stage, because the signed-off layout was built with it.
     - Own checks ``clock_skew_core_clk`` and ``clock_skew_cap_clk`` (macro pins included), ``hold_cell_area`` and ``utilization``, and sign-off hold at FF in both modes, on every 2.0 layout.
   * - P-2 skew and insertion
     - note
     - From the views, a macro pin one gate behind release 1.3's leaf arrival would reach 357.5 ps with ICGx3 LVT, a core_clk skew of about 89 ps over the registers' 268.7 ps, and 488 ps with ICGx1 RVT, over the 380 ps insertion target. The first 2.0 layout gives core_clk 18.2 ps skew over 10,233 clock pins with the 19 gated macro pins and 311.0 ps insertion (release 1.3: 21.1 and 289.8 ps), cap_clk 7.0 ps with the FIFO's gated write clock at 165.2 ps against registers at 158.2 to 165.2 ps, and cfg_clk against core_clk 18.2 ps. Insertion rose by 21.2 ps and keeps 69 ps of margin. The first full pass (6f3511e) gave 16.9 ps and 302.6 ps.
     - None.
     - Own clock check on the final layout of each 2.0 run.
   * - P-3 read data behind the gate
     - low
     - The macro's 218 ps clock-to-output now starts behind the gate and its buffer. The accumulators' read data into ``u_correlator.gradient_*`` stays the block's worst setup path, +10.13 ps at SS in the 2.0 layout's own report (+14.1 ps re-timed), against +13.06 ps for release 1.3's RTL through the same flow. The RECORD_DATA read return into ``u_control.response_data`` keeps +80.9 ps. Those 10 ps rest on the tree's balance of P-1. A macro pin one ICGx2 LVT later would cost the gradient path 89 ps at SS.
     - Keep the accumulator read paths in the run record's slack table at every corner, and check their clock pins' arrival against the gradient registers whenever the tree or the gate sizes change.
     - Sign-off slack at SS. Run record of release 2.0, setup by corner.
   * - P-4 enable setup and the record settings
     - low
     - Each macro gate's clock pin is about 40 to 80 ps ahead of the registers (P-1), so an enable has that much less time than the ce_in or ren_in it duplicates. On the 2.0 layout at SS with derates, the worst new enables are ``u_training_gate`` +106.3 ps (from ``u_registers.enable``, cfg to core), ``u_start_gate`` +114.8 ps (from ``access_address[7]`` through the TRIGGER decode, about nine cells) and ``u_record_adc_0_0`` +115.1 ps (from ``u_capture.bank``). RECORD_ADDR to the record macro gates has +182.3 ps of setup and +126.2 ps of hold at FF, the FIFO's write and read gates +245.4 and +143.4 ps, the west gates +148.6 and +155.1 ps from play_in valid, and the worst enable hold at FF is +30.9 ps (west high band). The gating made one new near-critical path. The record settings behind ``u_start_gate`` now launch about 45 ps late into ``u_update.product_low``, +10.71 ps in the layout's report (19.4 ps re-timed, 39.9 ps for release 1.3's RTL through the same flow).
     - None now. If the record settings path fails, it is not relaxed without proof. A multicycle path needs an assertion that the settings stay unchanged from record start to the update, or the start gate's clone goes near ``u_update``. Outcome: the final layout (250e48e) has setup +14.1 ps at SS in sign-off, and no exception was added.
     - Sign-off slack at SS and hold at FF. Run record of release 2.0, with the enable paths of the 33 gates.
   * - P-5 scan shift and capture
     - note
     - Every new gate has scan_en on its test enable in the RTL, and the synthesized netlist keeps all 40 gates. The scan shift check on the first 2.0 layout passed all eight chains (1,304 flops each, 697 of 697 bits, 2 lockup latches in chain 0), and TT hold in shift is +15.4 ps. In shift the 20 macro gates pass scan_clk, so the macros take random writes as in release 1.3. Capture with scan_mode high and scan_en low has no check. The gates then follow their functional enables, which scan flip-flops drive.
     - None.
     - Own check ``scan_chain_*`` on each 2.0 layout, and the gated-clock top's scan rule for all 40 gates (P-8).
   * - P-6 resets and RECORD_DATA
     - note
     - Each enable covers every cycle in which its registers or macro act. The record macro gate takes the same net as ce_in, and the FIFO and correlator gates take wen_in and ren_in. ``u_record_end_gate`` covers the skips (at transform start), ADC_STAMP, the counts, the readable bank and the ready flag. ``u_training_gate`` keeps the issue counters running through an abort's flush by ``issuing``. ``u_access_gate`` opens at the handshake in IDLE, in ACCEPT and at the reply, and the queue and stream gates take every fetch, pop and start. Every gate in front of a reset group has the reset. After a core reset the bridge answers SLVERR and no macro is read. After a cfg reset alone the access gate opens at the first handshake. After a cap reset the write gate follows write_enable, which the flush holds low. A RECORD_DATA read during continuous training opens only the readable bank's macro. The stream gate's ``hold`` term is never needed, because a hold cycle is either in STREAMING or in a phase with the outputs already clear.
     - None.
     - Sign-off function run on the RTL committed as 14171b1 (bench 18 of 18). Review runs on an unchanged copy (``train_cases``, ``workload`` passed, TRAIN_CYCLES 3,952 in case lag). Bench runs ``reset_core``, ``reset_cfg``, ``reset_cap`` and ``registers``.
   * - P-7 a wrong enable that no test sees
     - high
     - The bench passed on two of five copies with one enable narrowed. With ``u_stream_gate`` lacking its ALIGNING term, all 12 runs pass, although the first ADC stream word is lost at every FIFO start (4 starts in ``fifo``, 2 in ``reset_cap``), so a record whose ADC words begin at a start would be rejected. The port trace of those two runs is the same as release 1.3's RTL at every cycle. With ``u_training_gate`` lacking the term for the states past CAPTURE, all 12 runs pass with TRAIN_CYCLES 3,779 in place of 3,952, because the bench only bounds it. The three other copies failed (``u_start_gate`` without its continuous term in ``workload``, ``fifo`` and ``bands``, a west gate without the west valid in every run, the record gates without the RECORD_DATA term in seven runs). The equivalence job compares the netlist with 2.0's RTL, so it cannot see an enable that is too narrow in the RTL. Nothing committed shows that the gated RTL keeps release 1.3's function.
     - In the CHECKS of each gated unit, an assertion that the group's release 1.3 load condition implies its gate enable, for example ``rst || hold || phase == STREAMING || start`` for the stream output. Then 2.0's RTL proven sequentially equal to release 1.3's RTL at the ports, with the gates taken as enables, and both narrowed enables above as its fault runs. Outcome: release 2.0's RTL has 25 such checks, which cover all 40 gates (assertions only, the synthesized netlist byte for byte unchanged). The bench passes with them in Verilator and in the simulator, and each of 25 fault copies, the two above among them, fails with its own check. A proof by PDR holds for the checks of 37 gates in ten units. The checks of the engine, correlator and capture gates are not proven (the first two rest on neighbouring units and were undecided at the top, the third was undecided alone), and the bench stands in for them. That the code under each gate is release 1.3's was read from the diff, not proven. An earlier attempt with the project's equivalence job, release 2.0's final netlist against release 1.3's RTL (INFO set to version 4 and revision 0), ended NOT-EQUIVALENT at the first record memory's clock pin, because the job compares the memories at their pins and release 2.0 gates those clocks. The RTL-against-RTL equivalence was not attempted again.
     - Run record Clock gate enables against release 1.3: ``make enable-faults`` (26 of 26), a one-off sign-off faults run of all 25 copies (25 of 25) and the two that passed release 2.0's bench planted in every sign-off run, ``make enable-proof`` (14 of 14 tasks, all 40 gates, since release 3.1) and ``make enable-proof-faults`` (33 of 33), run record Proof of the clock gate checks, release 3.1 (``runs/enable_proof_3_1.rst``).
   * - P-8 gated-clock top
     - medium
     - The top of 14171b1 knows the 7 gates of release 1.3. On that RTL its ``filter`` run fails at the first falling edge with "has no idle rule" for each of the 33 new gates. The top of commit b73bb8b, read but not run here, gives all 40 gates an idle rule and the scan rule, and its record says that each gate with its enable tied to 1 fails all twelve functional runs. Those rules find an enable that is stuck open or too wide. An enable that is too narrow shows only in function, and two of five such copies passed (P-7).
     - Keep the 40 rules. The narrow side is P-7's assertions and proof, and ``tb/README.rst`` says that the idle rules do not cover it.
     - The top on all 13 runs on the 2.0 RTL, and each rule's failure on its copy (record of b73bb8b).
   * - P-9 latency, mute and hold-off
     - low
     - No new gate sits on the own-band stages but the west and east registers. Their enables (the reset, the band's valid in or out) take every valid word and the cycle after the last, so latency stays 10 cycles across swaps (sign-off function run on that RTL: latency 10, train cycles 3,981). The mute registers, the hold-off state, its prescaler and the FIFO phase stay on ungated clocks. The start gate opens at every record start, a waiting TRIGGER's included, so a record takes the settings of the cycle after the hold-off ends. One weakness remains. After shift without a core reset, the west and east registers of a band with valid low keep shifted data, where release 1.3 cleared them at the first functional edge. A stale west word would then feed the other band's cross term.
     - The specification says that a core reset, like a cfg reset, must follow test. Outcome: the specification's scan section now says that a core reset must follow test, and why.
     - Document change. Four-state reset check (``reset_outputs_rtl``).
   * - P-10 budgets
     - note
     - The plan's 48 mW saving gives 89.6 mW against the 110 mW goal, 22 mW of it the locked macro figure. The sign-off power check of the first full pass (6f3511e, before the spares) gave 90.1 mW. On the first layout with spares the own workload window gives 75.84 mW of cells, with ``u_capture`` at 12.42 mW and ``u_correlator`` at 13.38 mW. The record macro gates alone would reach the goal. Synthesis gives 70,229 cells and 14,754.9 um2 against 70,630 and 14,789.1 um2 for release 1.3's RTL, utilization is 64.0% (63.6%), SLVT 17.0% and hold cells 3.01%. The saving rests on the macros' placeholder view, which charges every clock edge, so power_mw is an estimate.
     - None.
     - Sign-off ``power`` and ``goals`` on the final 2.0 layout. Own checks ``utilization``, ``slvt_share`` and ``hold_cell_area``.


Review of the 1.6 GHz speed grade
=================================

Release 3.0 builds release 2.0's RTL in a second speed grade, with 625 ps on core_clk and cap_clk and 1,250 ps on cfg_clk, in the same outline, pins and function (specification, 1.6 GHz speed grade). The grade's plan in the specification, with its Timing budgets, Spare cells, Clock trees and Release 2.0 clock gating plan sections for context, went to a reviewer who had no part in it, together with the statement of work, the constraints, the grade's sign-off configuration and locked limits, the trial of release 2.0's RTL at 625 ps (``runs/trial_1600.rst``, its logs and path lists) and the logs of release 2.0's routed layout. It reads the project at commit 6f08c35, which also holds the reach derived at 625 ps (run record Spare reach at 625 ps) and a CI lane for each grade. The cases worked were the stage and port budgets at 625 and 1,250 ps, the crossing and reset bounds, hold at FF, area against the fixed outline and the utilization check of 62 +/- 3%, the SLVT share, the spares, the clock trees, power, training cycles and the claim that the RTL needs no grade parameter. Nothing was run for the review. It also read the logs of further 625 ps builds of the same RTL at higher and at maximum synthesis effort, which have no run record yet. The findings are V-1 to V-7, and the fix column proposes a fix.

.. list-table::
   :header-rows: 1
   :widths: 8 4 30 30 28

   * - name
     - sev
     - failing case
     - fix
     - test or run
   * - V-1 area, setup and SLVT on one layout
     - high
     - The trial misses setup by only 4.43 ps because synthesis and repair grew its logic by 621 um2, to 66.3% utilization, which the outline does not allow. The plan then recovers the area and keeps the timing, but the builds that come near the area lose the timing. A build with higher synthesis effort stands at 64.5% after the clock tree (65.0% with the 87 um2 that routing added to release 2.0) and misses setup by 21.7 ps on 308 endpoints (20.4 ps on 355 with another repair order): the correlator's gradient read by 21.7 ps, the engine's multiplier outputs by 18.4 ps and the filter's multiplier and sum stages by 15.2 and 12.6 ps. After global routing it stands at 65.1% and -33.5 ps. A build at maximum synthesis effort (11,705.5 um2 after the clock tree, 64.7%) misses by 12.4 ps with 38.3% SLVT against the 32% limit. The trial's own 30.4% SLVT comes to about 31.2% if routing adds release 2.0's 0.8 points, before the planned sizing and SLVT on the failing cones. So "no group needs another stage" and "short of area, not of stages" rest on a layout that fails utilization, and the filter, which fails in both its multiply and its sum there, has no spare stage.
     - Budget area, setup and SLVT together on one layout that passes utilization, starting from the area-feasible build rather than the trial. Restructure the stages that fail there within their cycle counts (carry-save sums and Booth or split products in the filter's 7 stages, a register on the gradient read and a third engine multiplier stage where the trainer's cycles allow), each with its area, and put any that is not area-neutral behind a grade parameter. If no such layout is found, the plan's risk rule applies and is recorded.
     - A 1.6 GHz build through detailed routing, recorded in ``runs/`` before the RTL changes, on which the own checks ``utilization``, ``slvt_share`` and ``hold_cell_area`` pass and setup meets at SS. ``make path-groups SPEED_GRADE=1600`` on that build.
   * - V-2 hold cells in the area budget
     - medium
     - The trial's 123.1 um2 of hold cells (1.02%) is not a lower need. Its hold repair stopped at +0.67 ps against the flow's 10 ps margin, because rows were packed where 230 hold fixes wanted cells, and it reported that it could not repair hold within the margin. Release 2.0 reached the margin after its clock tree with 2,988 hold cells (242.8 um2), and routing added 1,445 more (348.9 um2, 3.01%). The higher-effort build of V-1, which had room, reached the margin with 2,916 hold cells (234.7 um2) after the clock tree and had 4,170 (326.8 um2, 2.77%) after global routing, so the faster logic needs no fewer hold cells. With release 2.0's 242.8 um2 of hold cells after the tree and its routing increment of 87 um2, the trial comes to about 12,210 um2 of cells, 67.4%, which is 440 to 450 um2 over the limit rather than 330 um2. The area table sets the trial's hold cells after the tree beside release 2.0's after routing.
     - Carry hold cells in the area budget at release 2.0's 3%, about 350 um2 after routing, and compare both grades at the same stage. The area to recover becomes about 450 um2, and the estimate of 1 to 3% with fewer hold cells is replaced by that figure.
     - Own check ``hold_cell_area`` and hold at FF in both modes on the routed 1.6 GHz layout, with the hold repair after the clock tree reaching its margin.
   * - V-3 spares in the area budget and the reach
     - medium
     - The 1.6 GHz section counts spares as the second area measure, with their count set by the reach. The Spare cells section's own query gives 61 islands at both 25 and 30 um and 80 to 256 islands at 20 to 8 um, so no reach that the timing allows saves an island, and the spares give no area (59 islands in the 1.6 GHz list against 60). The reach of 25 um rests on the 465 ps stage, which the stage's items do not give (V-7). In 453 to 457 ps five NAND2x1 spares fit up to 24.3 to 24.6 um, and at 25 um they take 462 ps. The floorplan check builds its changes with spares up to 25 + 2.7 um, where five NAND2x1 spares take 5 (28.7 + 2.73 x 27.7) / 1.05 = 497 ps, and it passes the FIFO's core-side change with four spares beyond 25 um (up to 26.2 um), which ``make spare-query`` would refuse. So the check and the query still differ by the 2.7 um that the Placement section allows for registers that move after the global placement.
     - Take the spares out of the area recovery. Derive the reach from the corrected stage figure (about 24 um for five NAND2x1 spares), or state a limit of four spares in series at 25 um (370 ps). Hold the check's changes to the query's reach, and keep the 2.7 um for the cover alone.
     - ``make spare-query`` and ``make check-floorplan`` on both grades' final layouts, and ``make spare-delay`` on the 1.6 GHz grade's final layout, since the delays were measured on release 2.0's layout at 625 ps.
   * - V-4 utilization check in CI
     - medium
     - Since commit f586ab2 CI builds both grades, but its only utilization check is the floorplan check, which allows 62 +/- 6% on the placed, routed and final layouts, so the trial's 66.3% passes it on either grade. The check of 62 +/- 3%, with the SLVT share and the hold cells (own checks ``utilization``, ``slvt_share`` and ``hold_cell_area``), runs only under ``make signoff``. A shared RTL change that took the 1.41 GHz grade from 64.0% to 66%, or the 1.6 GHz grade's SLVT over 32%, would land with CI passing.
     - CI runs the utilization, SLVT and hold-cell checks on each grade's routed layout. The floorplan check keeps 6% for the placed layout alone and takes 3% on the routed and final ones.
     - CI steps for each grade, with the utilization check failing on the trial's clock-tree layout (66.3%) as its bad input.
   * - V-5 one RTL for two mask sets
     - medium
     - Each grade has its own layout and masks, but INFO comes from one RTL: TAPS, the version and METAL_REVISION are constants of the register port, and the spare plan holds one ``metal_revision``. A metal-only fix on the 1.6 GHz grade raises METAL_REVISION in the RTL and the spare plan, as the Metal revision section requires. The 1.41 GHz grade's unchanged masks then read the old value while its RTL and spare plan give the new one, so its equivalence and the floorplan check's revision structure fail. Both grades also read the same version, so software cannot tell which layout, and so which revision history, it runs on. The claim that the RTL needs no grade parameter fails here with no stage involved.
     - A grade parameter at the top, set per grade as TAPS is, gives each grade its own METAL_REVISION and reads the grade in INFO[31:24], which is unused. The spare plan keeps ``metal_revision`` per grade, as it keeps the island count, and INFO's version is raised for release 3.0 as the plan states.
     - Bench run ``registers`` reading INFO with each grade's parameter. Equivalence of each grade's netlist against the RTL with its own parameter. The floorplan check's revision structure on both final layouts.
   * - V-6 west gate enable
     - low
     - The west ports keep 340 ps inside the block, but each band's west gate times its enable against the gate's clock pin, and in the trial play_in_lo_valid must reach ``u_filter.u_west_lo_gate`` about 154 ps earlier than the west data (required 702.8 ps against 856.9 ps). It does so with +6.6 ps after the clock tree, before any routing, 57 ps less than the high band's gate (+63.8 ps). Release 2.0 signed off with +147.1 ps there. The enable cannot be registered, because the gate would then open a cycle after the word arrives.
     - The clock tree step places the west gates so that their clock pins stand no more than one buffer ahead of the west registers, and the port table gives the enable's own budget.
     - The west list of ``make path-groups SPEED_GRADE=1600`` and sign-off setup at SS on the routed 1.6 GHz layout.
   * - V-7 figures
     - low
     - The stage budget's items (84, 16 to 20, 20, 13, 10 and 25 ps) leave 453 to 457 ps of logic, not 465 ps, and setups of up to 24.5 ps appear in the trial (the filter's failing path). The trial fails on 14 endpoints, not 15. An SDFHx1 takes 1.35 x 0.27 um (0.3645 um2), so a register costs at least 0.36 um2 a bit (3,852 um2 over 10,438 registers in the trial is 0.369 um2), and 64 read-data flip-flops take at least 23.3 um2, not 19 um2. The filter's failing group ``partial_low`` is the first multiplier stage (operand times the low coefficient byte), not a partial sum after the products. The 1.41 GHz area column adds release 2.0's logic after the clock tree to routed figures, and its rows sum to 11,607.5 um2, not 11,589.1 um2. The capture inputs are timed against the cap_clk pin, not the mean clock arrival. cfg_clk's mean arrival of 306.3 ps is 10.8 ps after core_clk's 295.5 ps, outside the Clock trees section's 10 ps, and the balance step only adds buffers, so it cannot bring cfg_clk back.
     - Correct the figures in the specification. For the cfg_clk balance, the step also accepts a cfg_clk that is at most 10 ps late, or the section states the bound as the skew over both trees.
     - Reading. Own check ``clock_skew_cfg_core`` on the routed 1.6 GHz layout.

Outcomes, as made in release 3.0:

* V-1: accepted. The closure attempts on the area-feasible builds are recorded in ``runs/closure_1600.rst``. Each build met two of utilization, setup and the SLVT share, never all three, and the faster datapath stages that the fix column proposes were not made, so the 1.6 GHz grade stays open under the plan's risk rule.
* V-2: accepted. The specification counts hold cells at release 2.0's 3% and the area to recover at about 450 um2.
* V-3: accepted in part. The specification no longer counts the spares as area. The reach stays 25 um, and the specification states the margin of five spare gates in series at the corrected stage figure.
* V-4: accepted. Each grade's CI lane runs the own checks of utilization, SLVT share and hold cells on its routed layout, and an open item of the 1.6 GHz grade stands in ``signoff/pending`` under a key with the grade after it.
* V-5: not made. A metal-only fix of either grade is an ECO with its RTL change as a patch applied to a copy and a configuration of its own, as releases 1.1 and 1.3 were made, so the other grade's RTL and spare plan stay as they are. INFO[31:24] must read zero in the locked testbench, so the grade cannot be read there, and software tells the grades apart by the part it runs on.
* V-6: open. The west gate enables are timed by sign-off at SS on each routed layout, and the 1.41 GHz grade meets them. No change was made to the tree step.
* V-7: accepted. The figures are corrected in the specification. The cfg_clk balance of the 1.6 GHz grade is held by the own clock check on its routed layout.

The plan's review findings SG-1 to SG-4 stand as follows. SG-1 (spare reach) is met in part. Since commit c17359b one reach of 25 um, derived at 625 ps in the Spare cells section, serves the cover and the query, and the query's example fix passes on release 2.0's final layout. V-3 carries the rest: the check still allows 2.7 um more than the query, the derivation rests on 465 ps, and the 1.6 GHz section still counts the spares as area. SG-2 (area in the fixed outline) is V-1 and V-2. The plan keeps an area budget, but the trial under it fails utilization and undercounts the hold cells. SG-3 (the 1.41 GHz grade in the shared RTL) holds for stages, since the plan adds none, and the rebuild of release 2.0's layout with the graded constraints at commit 030650a kept its slack (+14.1 ps setup, +7.9 ps hold). Both grades' flows run in CI since commit f586ab2. V-4 adds the utilization, SLVT and hold-cell checks to those lanes, and V-5 is the one place where the grades need a parameter. SG-4 (reset input bound) is met in the constraints. ``constraints/speed_grades.sdc`` sets the crossing and reset bound to 625 ps at 1.6 GHz and 700 ps at 1.41 GHz, against the locked 0.625 and 0.709 ns, and in the trial every reset input and Gray pointer path meets it by at least 430 ps. The sdc check of the CI step ``signoff_early_1600`` covers it. That step runs only after the grade's flow passes, and no run of it is recorded yet.

Checked and found sound: the port budgets at 625 and 1,250 ps (340, 270, 305 and 470 ps, with +33.3 ps on the west data registers, +52.6, +40.4, +83.5 and +241.7 ps in the trial), the cfg-to-core transfers at one core period (``u_bridge`` +144.6 ps), the memory read stage of about 300 ps (625 - 239.8 - 50 - 20 - 16 ps), the port-register skew limit of 5% of the period (31.25 ps, against 8.2 ps in release 2.0), skew and insertion in the trial (at most 47.9 ps and 320.4 ps at SS without derates), the training cycles (3,952 in ``train_cases`` and 3,981 in the sign-off figure, the same in both grades), the latency of 10 cycles, and power of about 101 mW against 125 mW. The added SLVT cells leak about 0.6 mW more at SS (about 12,000 cells at about 52 nW each over LVT, from the kit's NAND2x1 tables), and the static drop scales from release 2.0's 1.85% on VSS to about 2.1%.


Review of the 1.6 GHz grade's own outline
=========================================

Release 3.1 gives the 1.6 GHz grade a 1.6:1 outline of its own, sized for 62% when routed, and fixes its setup at the failing groups (specification, 1.6 GHz speed grade). The plan for it, its review rows ST-1 to ST-4 and the specification at commit e09dc84, with the Timing budgets, Spare cells, Clock trees and Power grid sections for context, went to a reviewer who had no part in them, together with the statement of work, the trial record (``runs/trial_3_1.rst`` and its path lists and area tables), the logs and databases of the trial (``build/guanabana_dpd_1600``), of attempts A and B (``build/x1600A``, ``build/x1600B``) and of release 3.0's layouts of both grades, the grade settings, the floorplan and clock tree steps, and the grade's sign-off configuration and locked limits. The correlator read register and the grade define were read in the RTL as they landed afterwards, at commit 8437a02, with their run record (``runs/rtl_3_1.rst``). Timing was queried on copies of the trial's and attempt A's databases after global routing, timed as ``make path-groups`` times them (global routes, SS, functional mode), for the clock arrival of each register group and the worst paths of the groups named below. A one-lane synthesis of ``cross_band_fir`` (TAPS 12, registered inputs) at 625 ps with the synthesis script's libraries and cell restrictions was made twice, with the products as written and with a radix-4 form written in the RTL, which the simulator found equal to the written products for every operand and byte value. No flow stage, sign-off run or own check was run, and no layout was routed in detail. The findings are V-8 to V-16, and the fix column proposes a fix.

.. list-table::
   :header-rows: 1
   :widths: 8 4 30 30 28

   * - name
     - sev
     - failing case
     - fix
     - test or run
   * - V-8 Booth in the first multiplier stage
     - high
     - Synthesis already builds these products from radix-4 digits, so the planned recoding adds nothing that synthesis does not do. In the one-lane synthesis at 625 ps, 36 of the 40 largest operators that synthesis lists are the lane's 12 x 8 partial products, each built from radix-4 digits, and the lane meets 625 ps by the synthesis layout estimate with 1.5 ps to spare in 2,474.7 um2. With the recoding written in the RTL the lane takes 3,059.4 um2 (23.6% more) and misses by 20.5 ps, because synthesis builds written rows as plain logic. Two lanes would add about 1,170 um2, 5.8 points of the new core less macros (20,201.6 um2) if that carried into the layout. The trial's synthesis of the whole block also reports the engine's 16 x 9 products in radix-4 digits. In the lane the recoded coefficient reaches the digit selects at 187 ps and an operand register with 24 loads at 183 ps, so this stage gains only where both arrivals are shortened.
     - No recoding in the RTL. The stage keeps its written products, and the plan's table gives it the fix that the path lists support once V-9 is settled, or none.
     - One-lane synthesis at 625 ps recorded in ``runs/`` with the form that synthesis reports for the products. The coefficient path group (``coefficient_launch.rpt``) on the first build with the RTL changes.
   * - V-9 the filter's first sum stage and the groups without a fix
     - high
     - With the engine's clones (attempt A, path list after global routing) the worst group of the block is the filter's first sum stage, ``u_filter.u_lane_hi.g_sample.first_group`` at -5.87 ps, from ``product[3][19]`` to ``first_group[29]`` with 510 ps of logic for six products summed in one stage. The plan fixes only the filter's multiplier stage, and release 3.0's attempt 2 already failed the filter's sum by 12.6 ps (run record Closure attempts at 1.6 GHz). The trial's list also has ``first_group`` at -7.08 ps and ``product`` at -9.36 ps, which the specification's table of failing groups leaves out. Attempt A further fails in the correlator's multipliers (``u_product_lo.product_im`` -1.52 ps, ``u_product_hi.im_im_low`` -0.74 ps, ``u_product_hi.product_im`` -0.23 ps), in ``u_engine.u_fifth.delay_re`` (-0.71 ps, V-10) and in the filter's ``second_group`` (-0.42 ps), which no fix of the plan reaches. The stages beside the sum keep +6.73 ps (``product``) and +12.53 ps (``accumulator``). So no fix is sized with the routing loss as margin, as ST-3 asks, and the filter's largest failure has none.
     - A row for every group that fails after the clones, each with a fix sized from the global-route figures with margin for the loss to detailed routing, or with the plain statement that repair must close it. For the filter, a new split of the work between the product, first sum and accumulator stages within the 7 stages, tried first in a one-lane synthesis, or the risk rule with the sum stage as its cause.
     - Path lists after global routing and after detailed routing on the first build with the RTL changes, each group against its row.
   * - V-10 paths into and out of the engine's gate clones
     - medium
     - The clones give the paths inside each multiplier a clock branch of their own, but every path between a multiplier and the stages on either side of it now parts from its capture clock above the engine's gate, at ``clkbuf_2_0__f__017735_`` (162.7 ps), where the plan asks for branches shared below the unit gate. The mean clock arrivals of the engine's groups still lie within 3.3 ps of each other at SS (345.0 to 348.3 ps), so what moved is the point where paths part, not the clocks. Against the trial, attempt A took ``u_engine.u_fifth.delay_re`` from +38.22 to -0.71 ps, ``u_fifth.delay_im`` from +38.53 to +6.49 ps, and the butterflies' ``delay_im`` and ``delay_re`` from +34.77 and +21.60 to +1.11 and +4.38 ps. The worst of these, stage 3's ``out_im[0]`` to stage 4's ``delay_im[0][13]``, gets 25.0 ps of clock reconvergence credit against 43.6 ps for a path below the gate in the trial, and carries two hold buffers (66.4 ps) on its setup path. About 184 ps of launch and 154 ps of capture clock are unshared there, about 17 ps of derate against the 13 ps of the stage budget. Engine endpoints under +10 ps are 248 in attempt A and 250 in the trial (under 0 ps, 2 and 37), so the clones moved the margin rather than adding it. Insertion, skew and hold stay in range (mean arrival 315.7 ps on core_clk, tree skew 12.5 ps, hold +10.2 ps on global routes).
     - Count the paths into and out of the multipliers in the stage budget with the derate of their unshared clock and their hold cells, and list them as groups of their own beside the multipliers. Otherwise give each multiplier a buffer of its own below the engine's gate, so that these paths keep the gate in common.
     - Path lists after global and detailed routing with the butterfly, fifth-stage and multiplier groups side by side, and hold at FF in both modes.
   * - V-11 capture and register port inputs
     - medium
     - The setup margin of these inputs is set by the hold delay that their 0 ps minimum input delay needs at FF, and it moves by tens of picoseconds between builds of one placement. In the trial ``cap_in_data[1]`` reaches ``u_fifo.input_data[1]`` through nine hold buffers (372.5 ps at SS) with +0.2 ps, and in attempt A the worst data bit has eight (317.8 ps) and +44.7 ps, with ``input_valid`` at +30.0 ps. The register port's address went from -8.8 ps in the trial (six hold buffers on ``s_axil_awvalid``, 228.7 ps) to +21.6 ps in attempt A, which the specification credits to the engine's clones at the other end of the block. The statement that the capture registers sit on a short branch and need little hold delay (specification, Clock trees) does not hold, since cap_clk reaches its registers 92.7 to 119.7 ps after the pin at FF in attempt A. At 1.41 GHz these inputs had 84.2 ps (capture) and 168.4 ps (register port) more inside the block.
     - Give the capture registers the short cap_clk branch that the Clock trees section describes, and put each input's hold delay into the port table. Agree with the chip the minimum input delays that it can give at the capture and register ports, state them in the chip floorplan section, and time hold with them.
     - Port lists at SS and hold at FF in both modes after detailed routing, on each attempt.
   * - V-12 frozen outline and pins
     - medium
     - Nothing holds the grade's outline and pins once they are frozen. ``flow/pins_1600.def`` does not exist, ``flow/grades/1600.tcl`` places every pin by scaling ``flow/pins.def`` from the core width and the FIFO channel, which follow the macro widths, and ``signoff/guanabana_dpd_1600.toml`` has no ``[frozen]`` table, where the 1.41 GHz configuration keeps ports, pins, pin order and outline. The locked ceiling of 27,000 um2 lies 349.6 um2 above the die of 26,650.4 um2, while the 1.41 GHz lock holds its die at 24,682 um2, its own area. A later change of the core width by up to 1.3% therefore moves every scaled pin and still passes. The chip floorplan section sends the chip to the places of the missing file.
     - At RTL freeze, write ``flow/pins_1600.def`` from the layout, switch the grade to fixed pins from it, add a ``[frozen]`` table with ports, pins, pin order and outline to the grade's configuration, and lock the die at its frozen area. Until then the chip floorplan gets the trial's pin places marked as provisional.
     - Sign-off ``frozen`` check on the 1.6 GHz layout. The floorplan step with the frozen file on a copy of the grade settings with another core width.
   * - V-13 the chip's share of the drop
     - medium
     - The chip floorplan section gives the site, the pins and the feed points (222 on VDD and 228 on VSS in the grade's configuration) but no share of the static drop, and the integration notes let the block's sign-off take the whole 3% per rail, as a budget shared with the chip's grid above. With release 3.0's 1.6 GHz layout at 2.05%, a chip grid that loses 1% up to the feed points gives 3.05% at the cells while both levels pass their own checks. The section also refers to the integration notes for clock arrivals and the software view, which still describe release 3.0 (both grades in release 2.0's chip floorplan, 75 islands each, INFO version 5).
     - The section states the block's share of the 3% (for example 2.5%) and the chip's rest, and the grade's configuration tightens ``ir_drop_pct`` to that share in its own ``[limits]``. The integration notes describe release 3.1's 1.6 GHz grade.
     - Sign-off ``ir_drop`` on the routed 1.6 GHz layout with the tightened limit.
   * - V-14 expected revision in the bench
     - low
     - Each grade's METAL_REVISION reaches the RTL package and, since commit 71e40f5, the spare plan, but the bench package keeps one ``INFO_METAL_REVISION`` (0) for both grades, and the locked top checks INFO[23:16] against it. A metal-only fix of the 1.6 GHz grade that sets ``METAL_REVISION_1600`` to 1, as the Metal revision section prescribes, fails that grade's INFO checks in ``registers`` and ``bands``, and raising the bench's constant fails the 1.41 GHz grade's instead.
     - The bench package takes its expected revision from the same define, which sign-off already passes to the bench build, and the Metal revision section lists it beside the package constant and the spare plan.
     - Bench runs ``registers`` and ``bands`` at both grades on a scratch copy with ``METAL_REVISION_1600`` at 1.
   * - V-15 risk rule
     - low
     - The specification's Risk section counts three different attempts, each with its run record, where the statement of work asks for three different, well-founded attempts. The trial record already calls two tree-stage runs attempts A and B, and B (a larger area-for-period ratio in repair, 36.0% SLVT, not carried to global routes) repeats what release 3.0's attempts 2a and 3c showed, a setting that buys setup with SLVT over the 32% limit. Read as written, A, B and one build with the RTL changes would leave the grade open.
     - Keep the statement of work's wording, and define an attempt as a build through detailed routing with a cause and fix of its own, recorded in ``runs/``. The tree-stage runs of the trial count as steps of the trial.
     - Reading. Each attempt's record in ``runs/``.
   * - V-16 figures
     - low
     - The specification's -2.2 ps on global routes with the clones is the flow's timer, while the groups that the same sentence lists (the filter's sums at -5.9 ps) come from the path list, which routes again, and ``flow/grades/1600.tcl`` repeats the flow's figure. The plan puts the read register at 64 bits, 23 um2 and 0.13 points, the specification at 32 more flip-flops and about 12 um2 (11.7 um2 at 0.3645 um2 each), and the run record of the release 3.1 RTL then gives +51.8 um2 at 1.41 GHz and -300.8 um2 at 1.6 GHz in synthesis, which neither the area table nor the 1.41 GHz estimate carries. ``build/guanabana_dpd_1600`` still holds release 3.0's ``5_route.def`` and ``6_final.def`` of the smaller die (198.72 x 124.2 um) beside the trial's placement, and the grade's configuration names that ``6_final.def``.
     - Give each figure with its timer and stage. Carry the synthesis change of the 3.1 RTL into the area table. Clear the later stages from a build folder when its outline changes.
     - Reading. The area table written again from the first build with the RTL changes.

The plan's review findings ST-1 to ST-4 stand as follows.

ST-1 (area of the fixes) is answered by the trial record and holds for the outline. Release 3.0's routed 1.6 GHz layout (12,526.8 um2) needs 20,204.5 um2 of core less macros at 62%, and the core of 202.176 x 124.74 um gives 20,201.6 um2 (462 rows, die 206.496 x 129.06 um, 26,650.4 um2, exactly 1.6:1). With the grown taps (125.4 um2), the read register (11.7 um2) and 78 islands (221.8 um2) that area comes to 12,554.3 um2, 62.1%. The trial stood at 61.3% after the trees (``runs/trial_3_1/area.txt``), about 62.4% if release 3.0's growth from the trees to the routed layout (228.1 um2) follows. A recoding written in the RTL would break it (V-8). No routed layout of the new outline exists, so the own utilization check that ST-1 names has not run.

ST-2 (the filter's first multiplier stage) is answered by V-8 and V-9. The one-lane trial synthesis that ST-2 asks for shows that synthesis already builds the stage's products from radix-4 digits, and after the clones the filter's worst group is its first sum stage, which the plan leaves without a fix.

ST-3 (baseline figures) is answered by the trial record as far as the figures go, since its path lists after global routing agree with the build's own lists group for group. The sizing against those figures with the routing loss as margin is not done (V-9), and one figure mixes two timers (V-16).

ST-4 (grade parameter) is answered by the run record of the release 3.1 RTL (``runs/rtl_3_1.rst``), which landed after the reviewed commit. The define ``SPEED_GRADE`` (``GDPD_SPEED_GRADE`` in the specification at e09dc84) reaches sign-off's design, bench, coverage and mutant builds at both grades (bench 18 of 18 each), synthesis and equivalence (equal at both grades), and the description check fails on another grade's define and on a missing file. The bench's expected revision is left (V-14).

Checked and found sound:

* the outline arithmetic above and the 27,000 um2 ceiling
* the pins of the trial, 258 on the edges and layers of release 2.0 (west 50 and east 50 on M4, south 27 on M5, north 129 on M5 and 2 on M7), at least one track apart on every layer, with the capture pins at 162.54 to 166.24 um inside the FIFO channel's 162.45 to 169.09 um
* the macro row in release 2.0's order and pairs, the pairs abutting and the channel inside each pair 8.802 um wide against 7.83 um
* the correlator read register in the RTL of 8437a02, which loads the selected word on the edge that loaded the scaled pair and scales it between that register and the trainer's engine input register, so GRADIENT_LATENCY stays 2 and training 3,981 cycles, and the new path starts at a flip-flop in place of the register file's 239.8 ps clock-to-output
* the port budgets, 340, 270, 305 and 470 ps at 625 and 1,250 ps against 424.2, 354.2, 389.2 and 638.4 ps at 709.2 and 1,418.4 ps
* the stage budget of 448 to 457 ps, whose 13 ps of derate matches the filter's sum path in attempt A (about 13.5 ps on 146 ps of launch and 124 ps of capture clock below their last common buffer)
* the west gates, whose clock pins stand 58.6 and 65.1 ps ahead of their west registers in the trial with enables at +80.3 and +27.2 ps (the high band's gate is an RVT ICGx8DC with 117.5 ps of clock gating setup)
* the 78 islands (221.8 um2) under the one 25 um reach
* the feed points, every 21.6 um along the M7 straps at a 5.4 um pitch over the whole new core
* the 1.41 GHz grade, whose outline, fixed pins, macro positions and frozen table are unchanged and whose only shared change is the read register (32 more flip-flops)

Not checked:

* routed utilization, hold cells, SLVT share, power, static drop, skew and insertion in the new outline, since no layout of it is routed
* hold at TT and FF and the shift mode, since the timing queries were at SS in the functional mode on global routes alone
* the one-lane syntheses beyond the synthesis layout estimate, with ideal clocks and no placement
* the spare query and the floorplan check in the new outline
* the runs in the run record of the release 3.1 RTL, which were read and not repeated

Outcomes, as made in release 3.1:

* V-8: accepted. The Booth trial (``runs/booth_3_1.rst``) found the same: three recoded forms were no faster than the plain products in a one-lane synthesis at 625 ps, within the spread of synthesis seeds, and each took 8 to 13% more logic in the stage. The plain products stay. The stage has an exhaustive check of every operand against every coefficient byte (``make multiplier-stage``, with a self-test on a wrong copy), which CI runs.
* V-9: accepted in part. No group got a new stage. On release 3.1's RTL the path list after global routing of the first full build left the filter's first sum stage at -5.4 ps, the trainer's engine input at -4.5 ps and the filter's first multiplier stage at -3.4 ps, and repair on extracted wires closed them in every routed build (``runs/closure_3_1.rst``). The final layout meets setup at SS by +4.55 ps in the flow and +10.3 ps in sign-off. No group was sized with a margin for detailed routing ahead of it.
* V-10: accepted as a risk, not changed. The paths between the engine's multipliers and their neighbours part above the engine's gate, and they met on every routed build. They were not listed as groups of their own.
* V-11: open. The capture and register port inputs keep their hold delays at the 0 ps minimum input delay, and their setup margins move between builds. Agreeing on minimum input delays with the chip was not done, and no short cap_clk branch was built. Their slacks on the final layout are in the sign-off ``slack`` check.
* V-12: made. ``flow/pins_1600.def`` was written from the grade's layout at the RTL freeze, and the grade's configuration holds ports, pins, pin order and outline against it (``[frozen]``), which the ``--record`` run passed. The pins are still placed by the scaling query, so a change of the outline fails the frozen check. The die's locked ceiling stays 27,000 um2, since the lock is not the project's to change.
* V-13: made in the documents. The specification and the integration notes give the block's measured drop as its share of the 3%, and the chip's grid must keep to the rest. A tighter limit in the grade's configuration is refused by sign-off, because the locked limits already set ``ir_drop_pct``.
* V-14: made. The testbench package expects each grade's own metal revision, chosen by the same define (commit e8bea43).
* V-15: made. The Risk section keeps the statement of work's wording and defines an attempt as a build through detailed routing with a cause and fix of its own. The risk rule was not needed.
* V-16: made. The trial's figures name their timer, the area table was written again from the final builds (``runs/build_3_1``), and the read register's area is given from synthesis.

The plan's review rows ST-1 to ST-4 are answered by V-8 to V-16 and these runs: ST-1 by the outline and the final layout's utilization of 62.8% (own check), ST-2 by V-8 and the Booth trial, ST-3 by the path lists of ``runs/trial_3_1`` and ``runs/build_3_1``, and ST-4 by the run record of the release 3.1 RTL and V-14.
