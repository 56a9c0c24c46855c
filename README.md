# guanabana-dpd

guanabana-dpd is the band-crossover predistortion trainer and 2x2 precorrection filter of one output channel of a bandwidth-interleaved arbitrary waveform generator. Every cycle of the core clock it takes a sample pair of the low band and of the high band on the west edge, adds to each band a 12-tap cross-band FIR of the other band, and sends both bands east to the DACs, 10 cycles later. Beside that path a trainer records both bands and the loopback ADC, measures the cross-band error in 64 frequency bins with a shared FFT, and updates the FIR coefficients, which swap in on one edge. The block is one flat level in ASAP7 with about 70,000 synthesized cells, 16 SRAM macros, 41 clock gates and 75 islands of spare cells. One RTL is built in two speed grades, 1.41 GHz and 1.6 GHz, in the same outline and pins.

![Routed layout](doc/layout.png)

*Routed layout of release 3.0 at 1.41 GHz, 198.7 x 124.2 um (1.6:1): the 16 macros along the south edge, the filter above them, the register port along the north edge. The spare islands are in [doc/spares.png](doc/spares.png). Both pictures come from the build of commit c3cec5c (`make finish`, `make spare-picture`; `flow/picture.tcl`, `scripts/spare_picture.py`).*

## Status

Release 3.0 adds a 1.6 GHz speed grade to release 2.0 (specification, 1.6 GHz speed grade). Both grades keep release 2.0's outline, ports, pins, pin order, clocks, modes, memories and function, and INFO reads version 5 with METAL_REVISION 0 in both. The periods and the crossing and reset bound of each grade come from `constraints/speed_grades.sdc`, and `make SPEED_GRADE=1600` builds the faster grade with the same scripts in its own folder.

**The 1.41 GHz grade is signed off. The 1.6 GHz grade is not signed off**: on this RTL each of its builds meets two of setup, utilization and the SLVT share, never all three ([runs/closure_1600.rst](runs/closure_1600.rst)). Its best routed layout, built with the 1.41 GHz grade's settings, misses setup by 4.0 ps at SS, utilization (68.5% against 62 +/- 3%) and the SLVT share (32.2% against 32%), and these stand in `signoff/pending`. Closing it needs datapath stages that are fast at release 2.0's area, which release 3.0 does not make.

- Review finding P-7 is closed in part: each of the 40 clock gates has a check in its unit that release 1.3's load condition implies the gate's enable, each check fails the bench on a copy with its enable narrowed (25 copies, the two that passed release 2.0's bench among them), a proof covers the checks of 37 gates, and the netlist is byte for byte unchanged by them ([runs/enable_assertions.rst](runs/enable_assertions.rst)). The checks of the engine's, the correlator's and the capture unit's gates are not proven.
- The trial of release 2.0's RTL at 625 ps ([runs/trial_1600.rst](runs/trial_1600.rst)), the plan in the specification and its review (findings V-1 to V-7 in [doc/design_review.rst](doc/design_review.rst)) came before the RTL change. The RTL change of release 3.0 is INFO's version and the gate checks. The RTL is frozen at commit 6025a19, after both grades' first full pass. The filter's outputs equal release 2.0's at every cycle of all 12 bench tests, and TRAIN_CYCLES is 3,981 in both ([runs/port_traces_3_0.rst](runs/port_traces_3_0.rst)).
- 1.41 GHz: `signoff run signoff/guanabana_dpd.toml --record` gave SIGNOFF PASS with 30 checks on the layout of commit c3cec5c's flow (the figures recorded by fe8a4f7), and the own checks passed 46 of 46 on it. `--release` on the same layout then gave SIGNOFF PASS with 31 checks and nothing open (lock, record 18 of 18 and frozen included). No `--release` run was made on the 1.6 GHz grade, whose open items fail it by definition.
- 1.6 GHz: `signoff run signoff/guanabana_dpd_1600.toml --record` gave SIGNOFF OPEN with 29 checks passing and only slack open (setup -4.0 ps at SS on 15 of 21,656 endpoints, the correlator's accumulator read to its gradient register, 33.4 ps in all) on its best layout, with setup open as listed. Its own checks miss utilization and the SLVT share, as listed, and pass the rest.
- `make signoff` from a clean clone of commit 45394f0 (beside the working checkout, so that the locked limits lay in its parent folder, with an empty `build/`) rebuilt both grades and signed each off in turn. The 1.41 GHz grade gave SIGNOFF PASS with 31 checks (lock, frozen and record 18 of 18 passing, so every figure came out as recorded) and its own checks 46 of 46, the sign-off run taking 1,702 s. The 1.6 GHz grade gave 29 checks passing with slack open as listed and the record check failing, because the grade's recorded figures were committed after 45394f0 (in 7eef715), and its own checks 46 of 46 with utilization and the SLVT share open as listed; its sign-off run took 1,510 s. The commits after 45394f0 change the documents, the run table, CI, the self-tests and the open-item keys, not the layouts.
- CI: `.ci/run` passed 46 of 46 steps in 1,356 s in a fresh clone of commit 038f259 with an empty HOME, beside the last sign-off runs: both grades' flows through detailed routing side by side, the flow gate, equivalence and its fault run, clock gating, early sign-off, the frozen pins, the floorplan, layout and spare checks, the spare query's example fix on each grade, hand-off, the bad-input tests and the function lane. A first run failed four of its 46 steps (self-tests that read a layout before it was built, an island list without the new capacity islands, and the 1.6 GHz grade's open items under keys the gates did not read), which commits after it fixed.
- `make release-20` cloned release 2.0's commit 55b16d0 under `build/release_20/`, rebuilt it and gave SIGNOFF PASS with 29 checks (the lock check is not applicable in a clone without the locked limits beside it), the record check 18 of 18, so every recorded figure came out the same, and the own checks 46 of 46, in 1,598 s. `make release-1x` was not run again, since its code did not change.
- `make handoff` built and read back every view of both grades.

## Targets

Release 3.0 from the sign-off command (S) in the `--record` runs above and the own checks (C) on the same layouts; release 2.0's figures are from its recorded run ([runs/release_2_0.rst](runs/release_2_0.rst)).

| target | limit | 3.0 at 1.41 GHz | 3.0 at 1.6 GHz | release 2.0 | source |
|---|---|---|---|---|---|
| period core_clk / cfg_clk | | 709.2 / 1,418.4 ps | 625 / 1,250 ps | 709.2 / 1,418.4 ps | |
| power at SS, workload | <= 110 / 125 mW | 90.5 mW | 105.1 mW | 91.5 mW | S |
| setup at SS | slack >= 0 | +13.8 ps | **-4.0 ps (open)** | +14.1 ps | S |
| hold, func, SS / TT / FF | slack >= 0 | +25.3 / +15.7 / +9.1 ps | +29.4 / +16.9 / +8.9 ps | +28.5 / +16.6 / +8.9 ps | S |
| hold, shift, SS / TT / FF | slack >= 0 | +25.3 / +11.9 / +4.5 ps | +29.4 / +16.9 / +8.9 ps | +28.5 / +14.2 / +7.9 ps | S |
| TT hold, func / shift (own check) | | +15.8 / +8.8 ps | +17.7 / +17.7 ps | +17.5 / +15.4 ps | C |
| cells added for hold | < 7% of cell area | 2.65% (3,899 cells) | 3.42% (5,375 cells) | 3.01% | C |
| playback latency | <= 10 cycles, constant | 10, spread 0 | 10, spread 0 | 10, spread 0 | S |
| training | <= 7,000 cycles | 3,981 | 3,981 | 3,981 | S |
| skew core / cfg / cap | <= 60 ps | 9.6 / 7.5 / 18.4 ps | 18.2 / 9.7 / 8.8 ps | 18.2 / 6.0 / 7.0 ps | C |
| insertion core / cfg | <= 380 ps | 292.8 / 294.1 ps | 330.7 / 336.3 ps | 311.0 / 300.5 ps | C |
| utilization | 62% (+/- 3) | 63.5% with spares | **68.5% (open)** | 64.0% | C |
| SLVT share | <= 32% | 18.3% | **32.2% (open)** | 17.0% | C |
| static drop VDD / VSS | <= 3% | 1.38 / 1.84% | 1.48 / 2.05% | 1.33 / 1.85% | S |
| die | 1.6:1, <= 24,682 um2 | 198.72 x 124.2 um | the same | the same | S |
| pins, pin order, outline | release 2.0's | frozen 4 of 4 | frozen 4 of 4 | frozen 4 of 4 | S |
| scan shift, eight chains | every bit | 8 of 8 chains, 697 of 697 bits | 8 of 8 chains | the same | C |
| synthesized cells | | 70,301 | 75,369 | 70,213 | S |

## Release 3.0

- Speed grades: each grade has its own sign-off configuration (`signoff/guanabana_dpd.toml`, `signoff/guanabana_dpd_1600.toml`), description (`design.json`, and `designs/guanabana_dpd_1600.json`, generated from it) and build folder, and both share `signoff/guanabana_dpd_common.toml`. The constraints are by mode and by clock and interface, and take the grade's periods and its bound on crossings and reset inputs (700 ps at 1.41 GHz, 625 ps at 1.6 GHz) from `SPEED_GRADE`, which the flow exports and each configuration sets for its modes.
- Stage budget at 625 ps: about 455 ps of logic against 550 ps at 709.2 ps. The trial of release 2.0's RTL nearly met 625 ps after the clock trees (-4.43 ps on 14 endpoints) at 66.3% utilization. At the area that the outline allows, the filter's multiplier and sum stages, the engine's multipliers and the correlator's accumulator read miss by 12 to 34 ps, and repair wins them back only with SLVT over 32% ([runs/closure_1600.rst](runs/closure_1600.rst)). No stage was added, so the RTL has no grade parameter.
- Spares: one reach, 25 um, serves the island cover, the floorplan check and the spare query in both grades; at 625 ps five spare gates in series fit a stage up to 24.5 um, and a shorter reach needs more islands than the area leaves ([runs/spare_reach.rst](runs/spare_reach.rst)). The cover now also places an island only where its cells fit, and adds islands in each macro channel whose registers find fewer spares within the reach than a change of release 1.1's size takes, which gives 75 islands in each grade. `make spare-query` plans the example fix of release 1.3's size on each grade's final layout, and CI runs it.
- Gate checks: `make enable-faults` runs all 25 narrowed copies in the simulator, each sign-off run plants the two that passed release 2.0's bench, and `make enable-proof` proves the checks of ten units ([tools/README.rst](tools/README.rst)).
- Port traces: `make port-traces` compares every output port of release 3.0's RTL with release 2.0's on the 12 bench tests.
- Equivalence: the project's own job (`make equivalence`) and its fault run (`make equivalence-fault`) run on each grade's final netlist in CI.
- Review: findings V-1 to V-7 and the answers to SG-1 to SG-4 in [doc/design_review.rst](doc/design_review.rst).

Open or estimated in release 3.0:

- The 1.6 GHz grade is not signed off: setup -4.0 ps at SS in sign-off (-7.3 ps at the flow's end), utilization 68.5% and SLVT share 32.2% on its best layout (`signoff/pending`, [runs/closure_1600.rst](runs/closure_1600.rst)). Its layout, views and hand-off are built from that layout.
- Review finding P-7: the checks of the engine's, the correlator's and the capture unit's gates are not proven (the bench stands in), and release 3.0's RTL was not proven equal to release 1.3's. The seven gates of release 1.3 are checked against their unit's own work, not against release 1.3.
- Review findings V-5 (INFO cannot tell the grades apart, since the locked bench wants INFO[31:24] zero) and V-6 (the low band's west gate enable had 6.6 ps after the trial's clock trees) are not changed.
- P-9: a core reset after scan shift is in the specification, with no check.
- The DRC deck checks 52 of the die's 260 windows a draw. Four draws at 1.41 GHz checked 142 windows and three at 1.6 GHz checked 123, all passing; the windows left are mapped in [runs/drc_draws_3_0.rst](runs/drc_draws_3_0.rst).
- The 16 memories are fake macros with typical-only views, so paths through them, their power and the drop are estimates.
- Surviving mutants are listed in [tb/README.rst](tb/README.rst) and [runs/mutants.rst](runs/mutants.rst).

## Building

The project needs the installed sign-off command `signoff`, the synthesis, place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD, KLayout, Verilator and Python 3 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make` | synthesis, floorplan with release 1.3's pins, power grid, scan, placement and the spare islands; `SPEED_GRADE=1600` builds the 1.6 GHz grade in its own folder |
| `make finish views` | clock trees, routing, fill, GDS and the hand-off views (about 7 minutes for the whole flow at 8 threads) |
| `make checks` | the project's own checks on the routed layout, the floorplan and spare check included |
| `make islands` | the island query on the global placement, written to the grade's `flow/spare_islands_<grade>.txt` |
| `make clock-gating power-activity`, `make power-breakdown` | clock gating shares and power from the testbench's activity, and the sign-off power by unit and group |
| `make equivalence`, `make equivalence-fault` | the final netlist against the RTL, and the same job on a netlist with one fault |
| `make spare-query`, `make spare-inventory`, `make spare-picture` | spares by query for a metal-only fix, the spare inventory and the picture of the islands |
| `make spare-delay` | the setup delay that a spare gate adds by its distance, on a routed database (`SPARE_DELAY_DB`) |
| `make handoff` | the hand-off views of each grade, read back, with a manifest |
| `make signoff` | for each grade in turn, the whole flow from a clean build, the sign-off command and the own checks |
| `make release-20` | release 2.0 rebuilt and signed off from commit 55b16d0 in a clone under `build/release_20/` |
| `make path-groups` | setup slack at SS by unit and register group on a placed or clock-tree database |
| `make port-traces`, `make enable-faults`, `make enable-proof` | release 3.0's ports against release 2.0's RTL, the narrowed gate enables in the bench, the proof of the gate checks |
| `make check-grade-designs` | each grade's description against the constraints' periods |
| `make release-1x`, `make release-1x-handoff` | releases 1.0 to 1.3 rebuilt and signed off from commit 6c26a8f in a clone under `build/release_1x/`, and their hand-off views |
| `make ci` | the test command: function sign-off with coverage and mutants for the 1.41 GHz grade and the lock, design and bench checks for the 1.6 GHz grade, model tests, and for each grade side by side the flow at full size, the flow gate, equivalence and its fault run, clock gating, early sign-off, the frozen pins, the floorplan, layout and spare checks and the spare query's example fix; hand-off and the bad-input tests once |

`build/` holds every result and is not committed. A whole sign-off run at 8 threads takes about 20 minutes and up to about 20 GB of memory. `make release-1x` runs four at most three side by side, because four at once ran this 47 GB machine out of memory ([runs/eco_spares.rst](runs/eco_spares.rst)).

## Documents

- [doc/specification.rst](doc/specification.rst): the specification, with the floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, registers and the outcome of colliding requests
- [doc/microarchitecture.rst](doc/microarchitecture.rst): unit boundaries
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [doc/integration.rst](doc/integration.rst): integration notes
- [doc/model_study.rst](doc/model_study.rst): convergence of the training loop (generated)
- [doc/spares.png](doc/spares.png): the spare islands on release 2.0's layout (generated)
- [runs/](runs/): run table and records
