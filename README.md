# guanabana-dpd

guanabana-dpd is the band-crossover predistortion trainer and 2x2 precorrection filter of one output channel of a bandwidth-interleaved arbitrary waveform generator. Every cycle of the core clock it takes a sample pair of the low band and of the high band on the west edge, adds to each band a 12-tap cross-band FIR of the other band, and sends both bands east to the DACs, 10 cycles later. Beside that path a trainer records both bands and the loopback ADC, measures the cross-band error in 64 frequency bins with a shared FFT, and updates the FIR coefficients, which swap in on one edge. The block is one flat level in ASAP7 with about 70,000 to 75,000 synthesized cells, 16 SRAM macros and 41 or 45 clock gates. One RTL is built in two speed grades: 1.41 GHz in the outline of releases 1.3 to 3.0, and 1.6 GHz in an outline of its own.

![Routed layout at 1.6 GHz](doc/layout_1600.png)

*Routed layout of release 3.1 at 1.6 GHz, 206.5 x 129.1 um (1.6:1): the 16 macros along the south edge, the filter above them, the register port along the north edge. The 1.41 GHz grade's layout is in [doc/layout.png](doc/layout.png). Both pictures come from the builds of commit d88b2cc (`make finish`, `flow/picture.tcl`).*

## Status

Release 3.1 gives the 1.6 GHz grade its own 1.6:1 outline, sized for 62% utilization, fixes its setup at the cause, and signs off both grades (specification, 1.6 GHz speed grade). The RTL is frozen at commit 0d47cac. **Both grades are signed off**: SIGNOFF PASS with `--record` and then with `--release`, nothing open, and the own checks 48 of 48 on each grade's final layout. The figures below come from the layouts of commit d88b2cc's flow, recorded by commits 4f17e1f (1.41 GHz) and eb27312 (1.6 GHz).

- 1.41 GHz: `signoff run signoff/guanabana_dpd.toml --record` gave SIGNOFF PASS with 30 checks, and `--release` on the same layout SIGNOFF PASS with 31 checks (lock, frozen and record 18 of 18 included). Its layout is byte for byte the same after the two flow changes that followed (the stitch rule and the threshold recovery), as its final DEF's hash showed.
- 1.6 GHz: `signoff run signoff/guanabana_dpd_1600.toml --record` gave SIGNOFF PASS with 30 checks, and `--release` on the same layout SIGNOFF PASS with 31 checks (lock, frozen against `flow/pins_1600.def` and record 18 of 18 included).
- Clean clone: `make signoff` in a fresh clone of commit eb27312 (beside the working checkout, so that the locked limits lay in its parent folder, with an empty `build/`) rebuilt both grades and signed each off in turn, in 4,688 s: SIGNOFF PASS with 31 checks in each grade (lock, frozen and record 18 of 18 passing, sign-off runs of 1,784 s and 1,422 s), own checks 48 of 48 in each, and final DEFs equal byte for byte to the working build's in both grades.
- CI: `.ci/run` in a fresh clone of commit d88b2cc with an empty HOME, beside the 1.6 GHz `--record` run, passed 46 of 48 steps in about 2,140 s. The clock gating step of the 1.6 GHz grade expected 41 gates where that grade has 45 (fixed in scripts/power.mk and the step run again alone, passing), and the equivalence fault run of the 1.41 GHz grade gave no verdict (a listed miss below; CI now runs the fault on the 1.6 GHz netlist only). The whole of CI was not run again after those two commits.
- `make release-30` cloned release 3.0's commit f9bee5b under `build/release_30/`, rebuilt its 1.41 GHz grade and gave SIGNOFF PASS with 30 checks (the lock check is not applicable in a clone without the locked limits beside it), the record check 18 of 18, so every recorded figure came out the same, and its own checks passed, in 2,026 s.
- `make handoff` built and read back every view of both grades, the 1.6 GHz LEF with its own outline (206.496 x 129.06 um).
- Equivalence of each grade's final netlist against the RTL at its own define passed (`make equivalence SPEED_GRADE=...`). The fault run found its fault at 1.6 GHz; at 1.41 GHz it gave no verdict (Open).

## Targets

Sign-off figures (S) are from the `--record` runs above, the others from the own checks (C) on the same layouts. Release 3.0's are from its recorded run and own checks ([runs/closure_3_1.rst](runs/closure_3_1.rst) has both grades of both releases).

| target | limit | 3.1 at 1.41 GHz | 3.1 at 1.6 GHz | 3.0 at 1.41 GHz | source |
|---|---|---|---|---|---|
| period core_clk / cfg_clk | | 709.2 / 1,418.4 ps | 625 / 1,250 ps | 709.2 / 1,418.4 ps | |
| power at SS, workload | <= 110 / 125 mW | 90.97 mW | 105.80 mW | 90.46 mW | S |
| setup at SS | slack >= 0 | +13.7 ps | +10.3 ps | +13.8 ps | S |
| hold, func, SS / TT / FF | slack >= 0 | +29.5 / +20.4 / +11.7 ps | +31.6 / +18.3 / +11.1 ps | +25.3 / +15.7 / +9.1 ps | S |
| hold, shift, SS / TT / FF | slack >= 0 | +29.5 / +20.4 / +11.7 ps | +31.6 / +18.3 / +11.1 ps | +25.3 / +11.9 / +4.5 ps | S |
| TT hold, func / shift (own check) | | +20.6 / +20.6 ps | +18.0 / +18.0 ps | +15.8 / +8.8 ps | C |
| cells added for hold | < 7% of cell area | 3.55% (5,365 cells) | 2.87% (4,562 cells) | 2.65% (3,899 cells) | C |
| playback latency | <= 10 cycles, constant | 10, spread 0 | 10, spread 0 | 10, spread 0 | S |
| training | <= 7,000 cycles | 3,981 | 3,981 | 3,981 | S |
| skew core / cfg / cap | <= 60 ps | 15.6 / 3.9 / 10.6 ps | 19.3 / 9.5 / 4.7 ps | 9.6 / 7.5 / 18.4 ps | C |
| insertion core / cfg | <= 380 ps | 302.6 / 293.0 ps | 308.1 / 314.0 ps | 292.8 / 294.1 ps | C |
| utilization, routed (placed) | 62% (+/- 3) | 64.3% (61.0%) | 62.8% (58.3%) | 63.5% (61.1%) | C |
| SLVT share | <= 32% | 18.2% | 30.0% | 18.3% | C |
| static drop VDD / VSS | <= 3% | 1.33 / 1.84% | 1.48 / 2.06% | 1.38 / 1.84% | S |
| die | 1.6:1; <= 24,682 / 27,000 um2 | 198.72 x 124.2 um | 206.496 x 129.06 um | 198.72 x 124.2 um | S |
| pins, pin order, outline | frozen | 4 of 4 against release 1.3's | 4 of 4 against `flow/pins_1600.def` | 4 of 4 | S |
| west gate buffers, enable slack (V-6) | <= 1 buffer, >= 0 | 0, +121.6 / +152.3 ps | 0, +63.9 / +81.1 ps | not checked | C |
| synthesized cells | | 70,148 | 75,042 | 70,301 | S |

## Release 3.1

- Outline: the 1.6 GHz grade's die of 206.496 x 129.06 um comes from an area table of release 3.0's routed 1.6 GHz layout (specification, 1.6 GHz speed grade; `scripts/area_table.py`), and its final layout routes at 62.8%. Each grade's outline, pin placement, island count, route gate and clock gate clones stand in its own settings file in `flow/grades`. The pins keep release 2.0's edges, layers, groups and order, scaled onto the larger outline, and are frozen against `flow/pins_1600.def`.
- Trial: release 3.0's RTL in the new outline missed setup by 29.6 ps after global routing, in the correlator's read, the filter's first multiplier stage, the engine's multipliers, the register port and the trainer ([runs/trial_3_1.rst](runs/trial_3_1.rst)). Review findings V-8 to V-16 and the answers to ST-1 to ST-4 are in [doc/design_review.rst](doc/design_review.rst).
- Fixes: a clone of the engine's clock gate for each stage's multiplier (1.6 GHz settings); the correlator's read word shifted and registered ahead of its clipping and rounding, with no added cycle, selected by the grade define at 1.6 GHz only; a threshold recovery after routing that takes SLVT cells with slack back to LVT down to 30%; a scan stitch that keeps synchronizer first stages off the end of every clock's run. Booth recoding of the filter's first multiplier stage was tried and not taken ([runs/booth_3_1.rst](runs/booth_3_1.rst)). The builds are in [runs/closure_3_1.rst](runs/closure_3_1.rst).
- Grade define: `SPEED_GRADE` in each design description, read into the RTL package, given alike to synthesis, equivalence, the simulator and sign-off; each grade has its own METAL_REVISION (0), INFO version 6 ([runs/rtl_3_1.rst](runs/rtl_3_1.rst)).
- Function: `make port-traces` gives play_out equal to release 2.0's on all 12 bench tests at each grade, TRAIN_CYCLES 3,981 in both; `make enable-faults` 26 of 26 at each grade; coverage and mutants at each grade as before (29 of 30 and 19 of 20, the two survivors of release 3.0).
- P-7: all 40 gate checks are now proven (`make enable-proof`, 14 of 14 tasks; `make enable-proof-faults`, 33 of 33; [runs/enable_proof_3_1.rst](runs/enable_proof_3_1.rst)).

Open or estimated in release 3.1:

- Equivalence fault run at 1.41 GHz: `make equivalence-fault SPEED_GRADE=1410` gives no verdict in 1,500 s on its fault (the first XOR2 cell of the netlist turned into an XNOR2), where release 3.0's netlist gave a difference. A job with the three resets named gave no verdict either, and a job with registers paired one to one is refused (1,754 registers without a partner). The miss stands; the same job finds its fault on the 1.6 GHz netlist, which CI runs.
- Mutants: the `--record` runs leave release 3.0's three survivors in both grades. The `--release` run of the 1.6 GHz grade, which counts the design's own bench alone, also lists the engine gate's enable `run | rst` with the reset stuck at 1, which keeps the gate open while the trainer is idle. The gate monitor of the second bench catches it, and the locked bench cannot be given the check ([tb/README.rst](tb/README.rst)).
- Review finding V-11: the capture and register port inputs keep hold delays for their 0 ps minimum input delay, so their setup margins move from build to build. No minimum input delay was agreed with the chip and no short cap_clk branch was built.
- Review finding V-10: paths between the engine's multipliers and their neighbours part above the engine's gate since the gate clones; they met on every routed build and are not listed as groups of their own.
- The chip's share of the drop (V-13) is stated in the documents only: the locked limits fix `ir_drop_pct` at 3%, and a tighter limit in the grade's configuration is refused.
- P-9: a core reset after scan shift is in the specification, with no check. Release 3.1's RTL was not proven equal to release 1.3's.
- DRC: each sign-off run draws 52 of the die's windows. Three draws a grade checked 117 of 260 windows at 1.41 GHz and 128 of 273 at 1.6 GHz, all passing; the windows left are mapped in [runs/drc_draws_3_1.rst](runs/drc_draws_3_1.rst).
- The 16 memories are fake macros with typical-only views, so paths through them, their power and the drop are estimates.

Release 3.0's status, targets and records stand in its README at commit f9bee5b and in [runs/closure_1600.rst](runs/closure_1600.rst), [runs/trial_1600.rst](runs/trial_1600.rst) and [runs/drc_draws_3_0.rst](runs/drc_draws_3_0.rst).

## Building

The project needs the installed sign-off command `signoff`, the synthesis, place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD, KLayout, Verilator and Python 3 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make` | synthesis, floorplan with the grade's pins, power grid, scan, placement and the spare islands; `SPEED_GRADE=1600` builds the 1.6 GHz grade in its own outline and folder |
| `make finish views` | clock trees, routing, fill, GDS and the hand-off views (about 7 minutes for the whole flow at 8 threads) |
| `make checks` | the project's own checks on the routed layout, the floorplan and spare check included |
| `make islands` | the island query on the global placement, written to the grade's `flow/spare_islands_<grade>.txt` |
| `make clock-gating power-activity`, `make power-breakdown` | clock gating shares and power from the testbench's activity, and the sign-off power by unit and group |
| `make equivalence`, `make equivalence-fault` | the final netlist against the RTL, and the same job on a netlist with one fault |
| `make spare-query`, `make spare-inventory`, `make spare-picture` | spares by query for a metal-only fix, the spare inventory and the picture of the islands |
| `make spare-delay` | the setup delay that a spare gate adds by its distance, on a routed database (`SPARE_DELAY_DB`) |
| `make handoff` | the hand-off views of each grade, read back, with a manifest |
| `make signoff` | for each grade in turn, the whole flow from a clean build, the sign-off command and the own checks |
| `make release-30` | release 3.0's 1.41 GHz grade rebuilt and signed off from commit f9bee5b in a clone under `build/release_30/` |
| `make release-20` | release 2.0 rebuilt and signed off from commit 55b16d0 in a clone under `build/release_20/` |
| `make path-groups` | setup slack at SS by unit and register group on a placed, clock-tree or globally routed database (`PATH_GROUPS_STAGE`) |
| `make multiplier-stage`, `make multiplier-stage-selftest` | every operand against every coefficient byte through the filter's first multiplier stage, and its check on a wrong copy |
| `make equivalence-synth` | the synthesized netlist against the RTL at the grade's define |
| `make port-traces`, `make enable-faults`, `make enable-proof` | each grade's ports against release 2.0's RTL, the narrowed gate enables in the bench, the proof of all 40 gate checks |
| `make check-grade-designs`, `make grade-designs-selftest` | each grade's description against the constraints' periods and its define, and the check on a wrong description |
| `make release-1x`, `make release-1x-handoff` | releases 1.0 to 1.3 rebuilt and signed off from commit 6c26a8f in a clone under `build/release_1x/`, and their hand-off views |
| `make ci` | the test command: function sign-off with coverage and mutants for the 1.41 GHz grade and design, bench and coverage for the 1.6 GHz grade, the description, model and multiplier-stage checks, and for each grade side by side the flow at full size, the flow gate, equivalence, clock gating, early sign-off, the frozen pins, the floorplan, layout and spare checks and the spare query's example fix; the equivalence fault run at 1.6 GHz, hand-off and the bad-input tests once |

`build/` holds every result and is not committed. A whole sign-off run at 8 threads takes about 25 to 35 minutes and up to about 25 GB of memory, so runs go one at a time. `make release-1x` runs four at most three side by side, because four at once ran this 47 GB machine out of memory ([runs/eco_spares.rst](runs/eco_spares.rst)).

## Documents

- [doc/specification.rst](doc/specification.rst): the specification, with the floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, registers and the outcome of colliding requests
- [doc/microarchitecture.rst](doc/microarchitecture.rst): unit boundaries
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [doc/integration.rst](doc/integration.rst): integration notes
- [doc/model_study.rst](doc/model_study.rst): convergence of the training loop (generated)
- [doc/spares.png](doc/spares.png): the spare islands on release 2.0's layout (generated)
- [doc/layout.png](doc/layout.png), [doc/layout_1600.png](doc/layout_1600.png): the routed layouts of release 3.1 (generated)
- [runs/](runs/): run table and records
