# guanabana-dpd

guanabana-dpd is the band-crossover predistortion trainer and 2x2 precorrection filter of one output channel of a bandwidth-interleaved arbitrary waveform generator. Every cycle of the core clock it takes a sample pair of the low band and of the high band on the west edge, adds to each band a 12-tap cross-band FIR of the other band, and sends both bands east to the DACs, 10 cycles later. Beside that path a trainer records both bands and the loopback ADC, measures the cross-band error in 64 frequency bins with a shared FFT, and updates the FIR coefficients, which swap in on one edge. The block is one flat level in ASAP7 with about 70,500 to 72,000 synthesized cells, 16 SRAM macros and 41 or 45 clock gates. One RTL is built in two speed grades: 1.41 GHz in the outline of releases 1.3 to 3.0, and 1.6 GHz in an outline of its own.

![Routed layout at 1.6 GHz](doc/layout_1600.png)

*Routed layout of release 3.2 at 1.6 GHz, 206.5 x 129.1 um (1.6:1): the 16 macros along the south edge, the filter above them, the register port along the north edge. The 1.41 GHz grade's layout is in [doc/layout.png](doc/layout.png). Both pictures come from the builds of commit bd0a6ee (`make finish`, `flow/picture.tcl`).*

## Status

Release 3.2 mends the trainer's record bank rule, so that a capture never writes the readable bank and RECORD_DATA gives the last swapped or rejected record's words through any number of aborted records (design review R3-12), and rebuilds both grades in the base layers. **Both grades are signed off**: SIGNOFF PASS with `--record` and then with `--release`, nothing open, and the own checks 48 of 48 on each grade's final layout. The layouts were built from commit bd0a6ee; commit 7065c4a moved one declaration in the RTL, after which synthesis gives both netlists byte for byte as before, so the layouts stand for the RTL of 7065c4a. The figures below are from the sign-off runs at commit 7065c4a, recorded by commit 854b33f.

- 1.41 GHz: `signoff run signoff/guanabana_dpd.toml --record` gave SIGNOFF PASS with 30 checks, and `--release` on the same layout SIGNOFF PASS with 31 checks (lock, frozen against release 1.3's pins and outline, and record 18 of 18 included).
- 1.6 GHz: `signoff run signoff/guanabana_dpd_1600.toml --record` gave SIGNOFF PASS with 30 checks, and `--release` on the same layout SIGNOFF PASS with 31 checks (lock, frozen against `flow/pins_1600.def` and record 18 of 18 included).
- The locked testbench's registers run failed on release 3.1's RTL in both grades, as it must, and passes with the mend; bench 18 of 18 in each grade ([runs/release_3_2.rst](runs/release_3_2.rst)).
- Equivalence of each grade's final netlist against the RTL passed (`make equivalence SPEED_GRADE=...`). `make enable-proof` passed 14 of 14 tasks, `make enable-proof-faults` 33 of 33 and `make enable-faults` 26 of 26.
- CI: `.ci/run` in a fresh clone of commit 7065c4a with an empty HOME, beside the second 1.6 GHz `--record` run, passed 47 of 47 steps in 1,295 s, hand-off included. Its final DEFs are equal byte for byte to the working build's in both grades.
- Clean clone: `make signoff` in a fresh clone of commit de4ee2b (beside the working checkout, so that the locked limits lay in its parent folder, with an empty `build/`) rebuilt both grades and signed each off in turn, in 3,922 s: SIGNOFF PASS with 31 checks in each grade (lock, frozen and record 18 of 18 passing, sign-off runs of 1,448 s and 1,472 s), own checks 48 of 48 in each, and final DEFs equal byte for byte to the working build's in both grades.
- Not run for release 3.2: `make release-30`, seeded DRC draws beyond the 52 and 55 windows of each sign-off run.

## Targets

Sign-off figures (S) are from the `--record` runs above, the others from the own checks (C) on the same layouts. Release 3.1's are from its recorded runs and own checks (its README at commit 53a125f, and [runs/closure_3_1.rst](runs/closure_3_1.rst)).

| target | limit | 3.2 at 1.41 GHz | 3.2 at 1.6 GHz | 3.1 at 1.41 GHz | 3.1 at 1.6 GHz | source |
|---|---|---|---|---|---|---|
| period core_clk / cfg_clk | | 709.2 / 1,418.4 ps | 625 / 1,250 ps | 709.2 / 1,418.4 ps | 625 / 1,250 ps | |
| power at SS, workload | <= 110 / 125 mW | 90.55 mW | 102.96 mW | 90.97 mW | 105.80 mW | S |
| setup at SS | slack >= 0 | +14.8 ps | +7.4 ps | +13.7 ps | +10.3 ps | S |
| hold, func, SS / TT / FF | slack >= 0 | +24.7 / +16.0 / +6.7 ps | +26.0 / +16.6 / +9.2 ps | +29.5 / +20.4 / +11.7 ps | +31.6 / +18.3 / +11.1 ps | S |
| hold, shift, SS / TT / FF | slack >= 0 | +24.7 / +14.5 / +6.7 ps | +26.0 / +16.6 / +9.2 ps | +29.5 / +20.4 / +11.7 ps | +31.6 / +18.3 / +11.1 ps | S |
| TT hold, func / shift (own check) | | +15.8 / +12.1 ps | +17.1 / +14.1 ps | +20.6 / +20.6 ps | +18.0 / +18.0 ps | C |
| cells added for hold | < 7% of cell area | 2.70% (3,970 cells) | 2.82% (4,303 cells) | 3.55% (5,365 cells) | 2.87% (4,562 cells) | C |
| playback latency | <= 10 cycles, constant | 10, spread 0 | 10, spread 0 | 10, spread 0 | 10, spread 0 | S |
| training (testbench figure train_cycles, from the last ADC sample at cap_in_data to the first east word with the new set; TRAIN_CYCLES reads about 3,950) | <= 7,000 cycles | 3,981 | 3,981 | 3,981 | 3,981 | S |
| skew core / cfg / cap | <= 60 ps | 19.4 / 11.8 / 6.7 ps | 14.9 / 7.3 / 11.5 ps | 15.6 / 3.9 / 10.6 ps | 19.3 / 9.5 / 4.7 ps | C |
| insertion core / cfg | <= 380 ps | 291.6 / 274.9 ps | 295.6 / 292.9 ps | 302.6 / 293.0 ps | 308.1 / 314.0 ps | C |
| utilization, routed (placed) | 62% (+/- 3) | 64.0% (61.2%) | 60.4% (56.8%) | 64.3% (61.0%) | 62.8% (58.3%) | C |
| SLVT share | <= 32% | 14.7% | 30.0% | 18.2% | 30.0% | C |
| static drop VDD / VSS | <= 3% | 1.33 / 1.84% | 1.48 / 2.05% | 1.33 / 1.84% | 1.48 / 2.06% | S |
| die | 1.6:1; <= 24,682 / 27,000 um2 | 198.72 x 124.2 um | 206.496 x 129.06 um | 198.72 x 124.2 um | 206.496 x 129.06 um | S |
| pins, pin order, outline | frozen | 4 of 4 against release 1.3's | 4 of 4 against `flow/pins_1600.def` | 4 of 4 | 4 of 4 | S |
| west gate buffers, enable slack (V-6) | <= 1 buffer, >= 0 | 1 / 0, +102.8 / +133.8 ps | 1 / 0, +39.6 / +96.1 ps | 0, +121.6 / +152.3 ps | 0, +63.9 / +81.1 ps | C |
| spare islands | | 72 | 72 | 78 | 77 | C |
| synthesized cells | | 70,529 | 71,943 | 70,148 | 75,042 | S |

## Release 3.2

- Record bank rule: an arm from idle takes the bank that is not readable, and a continuous start at a swap or a rejection takes the bank other than the one that has just ended. The first record after core reset still goes to bank 0. RECORD_DATA answers SLVERR only while no record has ended since core reset. An assertion holds that a busy trainer's bank is never the readable bank. INFO reads version 7 in both grades, METAL_REVISION 0 (specification, Record sequence; interface, Register accesses).
- Layout: both grades rebuilt in the base layers with the committed flow, in their release 3.1 outlines with frozen pins. The island query on the new placements gives 72 islands in each grade, and the committed lists follow it. No ECO or metal-only change was made, so no ECO script of this release stands in the tree; the metal-only stages of release 1.3 stay at commit 6c26a8f (`make release-1x`).
- Synthesis maps the 1.6 GHz grade's datapath with more full adders and fewer XOR and majority cells than in release 3.1, 3,099 fewer cells with the same script (run record), and power falls from 105.80 to 102.96 mW.
- Documents: the statements that the design did not meet and the gaps of the register port, resets, FIFO and hold-off are mended in the specification, the interface and the integration notes (a waiting TRIGGER and a stopped cap_clk, the start of the next continuous capture, TRAIN_CYCLES's count, the east ports at core reset, the leakage span, the AXI reset, cap_clk stopped and started again, cap count 0, the capture distance and the FIFO's wander margins, overlapping resets, the training figure, shadow writes above TAPS, core registers in core reset, rdata across a cfg reset).

Open or estimated in release 3.2:

- `make port-traces` (1.41 GHz) gives 11 of 12 runs equal to release 2.0's at the ports. The registers run differs as the mend intends: release 2.0's RTL fails the locked registers run (SLVERR and an aborted record's words through RECORD_DATA), and the two runs part at the first RECORD_DATA read of the third record.
- Equivalence fault run at 1.41 GHz: `make equivalence-fault SPEED_GRADE=1410` gives no verdict on its fault (INCONCLUSIVE, exit 2, after about 11 minutes on release 3.2's netlist), as on release 3.1's. The same job finds its fault on the 1.6 GHz netlist, which CI runs.
- Mutants: the `--record` runs leave the survivors of releases 3.0 and 3.1 (`gradient_valid` stuck at 0, the training count's condition stuck at 1, a FIFO queue compare stuck at 1, which the 1.41 GHz run proved equivalent). The `--release` runs, which count the design's own bench alone, also list the engine gate's enable `run | rst` with the reset stuck at 1 in both grades, which keeps the gate open while the trainer is idle. The gate monitor of the second bench catches it, and the locked bench cannot be given the check ([tb/README.rst](tb/README.rst)).
- Review finding V-11: the capture and register port inputs keep hold delays for their 0 ps minimum input delay, so their setup margins move from build to build. No minimum input delay was agreed with the chip and no short cap_clk branch was built.
- Review finding V-10: paths between the engine's multipliers and their neighbours part above the engine's gate clones; they met on every routed build and are not listed as groups of their own.
- The chip's share of the drop (V-13) is stated in the documents only: the locked limits fix `ir_drop_pct` at 3%, and a tighter limit in the grade's configuration is refused.
- P-9: a core reset after scan shift is in the specification, with no check.
- DRC: each sign-off run draws 52 (1.41 GHz) and 55 (1.6 GHz) of the die's windows; no further seeded draws were run on release 3.2's layouts.
- The 16 memories are fake macros with typical-only views, so paths through them, their power and the drop are estimates.

Release 3.1's status, targets and records stand in its README at commit 53a125f and in [runs/closure_3_1.rst](runs/closure_3_1.rst) and its companions.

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
- [doc/layout.png](doc/layout.png), [doc/layout_1600.png](doc/layout_1600.png): the routed layouts of release 3.2 (generated)
- [runs/](runs/): run table and records
