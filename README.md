# guanabana-dpd

guanabana-dpd is the band-crossover predistortion trainer and 2x2 precorrection filter of one output channel of a bandwidth-interleaved arbitrary waveform generator. Every cycle of the 1.41 GHz core clock it takes a sample pair of the low band and of the high band on the west edge, adds to each band a 12-tap cross-band FIR of the other band, and sends both bands east to the DACs, 10 cycles later. Beside that path a trainer records both bands and the loopback ADC, measures the cross-band error in 64 frequency bins with a shared FFT, and updates the FIR coefficients, which swap in on one edge. The block is one flat level in ASAP7 with about 70,000 synthesized cells and 16 SRAM macros, 41 clock gates and 60 islands of spare cells.

![Routed layout](doc/layout.png)

*Routed layout of release 2.0, 198.7 x 124.2 um (1.6:1): the 16 macros along the south edge, the filter above them, the register port along the north edge. The 60 spare cell islands are in [doc/spares.png](doc/spares.png). Both pictures come from the build of commit 250e48e (`make finish`, `make spare-picture`; `flow/picture.tcl`, `scripts/spare_picture.py`).*

## Status

Release 2.0 is the current release: release 1.3's function on new base layers, with clock gates on every memory clock pin and on 13 register groups, which take `power_mw` from 137.6 to 91.5 mW against the goal of 110 mW ([runs/release_2_0.rst](runs/release_2_0.rst)). It keeps release 1.3's outline, ports, pins, pin order, clocks, modes and memories. The base flow now places the spare islands by query before routing, so that every register lies within 25 um of an island ([runs/spares_base.rst](runs/spares_base.rst)). INFO reads version 4 and METAL_REVISION 0. Releases 1.0 to 1.3 are rebuilt from their commit by `make release-1x`, and their records are in [runs/releases.rst](runs/releases.rst) and the runs that each names.

- RTL freeze: release 2.0's RTL is frozen at commit 14171b1, after its first full pass (flow through routing, own checks and the sign-off command's power, slack and clock checks on that layout). Nothing in `rtl/` changed after it. The later commits fixed the pins to release 1.3's places, placed the spares in the base flow and gave the gated-clock testbench top its rules.
- `signoff run signoff/guanabana_dpd.toml --record` gave SIGNOFF PASS with 29 checks on the layout built in the working tree of commit 250e48e (the figures recorded by 3e99fb5), and `--release` on the same layout gave SIGNOFF PASS with 30 checks and nothing open (lock, record 18 of 18 and frozen included).
- `make signoff` from a clean clone of commit 55b16d0 (beside the working checkout, so that the locked limits lay in its parent folder, with an empty `build/`) rebuilt the layout and gave SIGNOFF PASS with 30 checks, the lock, frozen and record checks passing (record 18 of 18, so every figure came out the same as in the working tree), and the own checks 46 of 46, in about 29 minutes, 1,421 s of them the sign-off run. The commits after 55b16d0 change the README, run table, CI script and remove an unused release 1.3 script, not the build.
- `make release-1x` cloned commit 6c26a8f under `build/release_1x/` and ran its `make signoff`, which rebuilt releases 1.0 to 1.3 and gave SIGNOFF PASS on all four (28, 29, 29 and 29 checks, with the lock check not applicable in a clone without the locked limits beside it, where the recorded runs had 29, 30, 30 and 30 with it), the record check 18 of 18 on each, so every recorded figure came out the same, the own checks 21 of 21 on each layout and the floorplan check 24 of 24 and 25 of 25 (run as `make release-1x SIGNOFF_LANES=2`, 4,961 s beside other work). `make release-1x-handoff` then built and read back the hand-off views of releases 1.3, 1.2, 1.1 and 1.0 with no failure.
- CI: `.ci/run` passed 27 of 27 steps in 927 s in a fresh clone of e1616f0 with an empty HOME, beside the clean clone's `make signoff`: the flow through detailed routing, the flow gate, equivalence and its fault run, early sign-off, the frozen pins, the floorplan and spare checks with their bad-input tests, clock gating, hand-off and the function lane (sign-off function checks with coverage and mutants, model tests). CI's own machine has been slower, so whether it keeps to its 30-minute aim shows at the landing. `make handoff` built and read back every view of release 2.0.

## Targets

Release 2.0 at commit 250e48e's layout, from the sign-off command (S) in the `--record` run above and the own checks (C) on the same layout; release 1.3's figures are from its recorded runs ([runs/releases.rst](runs/releases.rst), [runs/eco_holdoff.rst](runs/eco_holdoff.rst)).

| target | limit | release 2.0 | release 1.3 | source |
|---|---|---|---|---|
| power at SS, workload | <= 110 mW | 91.5 mW | 137.6 mW | S |
| setup at 1.41 GHz | slack >= 0 | +14.1 ps (func, SS) | +12.8 ps | S |
| hold, func, SS / TT / FF | slack >= 0 | +28.5 / +16.6 / +8.9 ps | +32.4 / +18.7 / +9.9 ps | S |
| hold, shift, SS / TT / FF | slack >= 0 | +28.5 / +14.2 / +7.9 ps | +32.4 / +18.7 / +9.9 ps | S |
| TT hold, func / shift (own check) | | +17.5 / +15.4 ps | +19.5 / +19.5 ps | C |
| cells added for hold | < 7% of cell area | 3.01% (4,433 cells) | 2.64% | C |
| playback latency | <= 10 cycles, constant | 10, spread 0 | 10, spread 0 | S |
| training | <= 7,000 cycles | 3,981 | 3,981 | S |
| skew core / cfg / cap | <= 60 ps | 18.2 / 6.0 / 7.0 ps | 21.1 / 19.3 / 10.0 ps | C |
| insertion core / cfg | <= 380 ps | 311.0 / 300.5 ps | 289.8 / 293.0 ps | C |
| utilization | 62% | 64.0% with spares | 63.0% | C |
| SLVT share | <= 32% | 17.0% | 16.7% | C |
| static drop VDD / VSS | <= 3% | 1.33 / 1.85% | 1.66 / 2.06% | S |
| die | 1.6:1, <= 24,682 um2 | 198.72 x 124.2 um, 24,681 um2 | the same | S |
| pins, pin order, outline | release 1.3's | frozen 4 of 4 | | S |
| flip-flops behind a clock gate | | 58.4%, and 20 of 20 memory clock pins | 52.4%, 6 of 20 | C |
| scan shift, eight chains | every bit | 8 of 8 chains, 697 of 697 bits each | the same | C |

## Release 2.0

- Clock gating: each of the 12 record memories, the correlator's six register file ports and the FIFO's two ports has a gate enabled by its own access, and 13 register groups of 16 or more flip-flops that hold a value have gates on their load conditions (specification, Release 2.0 clock gating plan). The plan came before the RTL, from the run record [runs/power_release13.rst](runs/power_release13.rst), and its estimate (about 90 mW) matched the sign-off figure. The memory clock pins fell from 72.0 to 24.5 mW of the sign-off figure. The clock gating check (`make clock-gating`) now requires 41 gates, every memory clock pin gated and each unit's share, and fails on release 1.3's netlist.
- Clock trees: a memory clock pin behind its own gate keeps its net, and the gate is placed beside the pin, so that the tree builder reaches it as a sink ([flow/cts.tcl](flow/cts.tcl)). The gated memory pins arrive among the registers, within the skew above.
- Pins: the floorplan places every signal pin from [flow/pins.def](flow/pins.def), which [scripts/pin_list.py](scripts/pin_list.py) generated from release 1.3's final DEF, and the sign-off configuration freezes ports, pins, pin order and outline against it. A first full pass had placed the pins again and moved 192 of them, and that layout fails the frozen check.
- Spares: the island query runs in the placement step after global placement, with release 1.2's mix, and a cover step adds islands on the macro channels' centre lines until every register lies within 25 um of one, the cap_clk registers included ([runs/spares_base.rst](runs/spares_base.rst)). `make spare-query` plans a fix of release 1.3's size from the final layout by query, `make spare-inventory` counts what is left, `scripts/mask_diff.py` compares masks, and `make check-floorplan` holds the spares to their rules. The cover, the check and the query share one reach, 25 um in `flow/spares.tcl`, the largest at which five spare gates in series still fit a 625 ps stage and the shortest that adds no island ([runs/spare_reach.rst](runs/spare_reach.rst)). On release 2.0's final layout the query's example fix takes its spares within 14.6 um, and CI runs it on each grade's final layout.
- Equivalence: the project's own job (`make equivalence`) proved release 2.0's final netlist equal to its RTL, and `make equivalence-fault` sees it find a one-cell fault ([tools/README.rst](tools/README.rst)).
- Review: findings P-1 to P-10 in [doc/design_review.rst](doc/design_review.rst), worked on the plan, the RTL and the first layouts before the release.

Open or estimated in release 2.0:

- Review finding P-7 (high): a gate enable narrowed against its register group's load condition can pass the bench. Two of five such faults tried did, one of which drops the first ADC word at every FIFO start. Neither the assertions that the finding proposes nor a proof of release 2.0's RTL against release 1.3's was made. One run of the equivalence job against release 1.3's RTL ended NOT-EQUIVALENT at the memory clock pins, which that job compares as box pins. The bench and the sign-off command's checks pass, and the port traces of all 12 bench tests equal release 1.3's RTL cycle for cycle.
- P-9: after scan shift without a core reset, the gated west and east registers of a band without valid words keep shifted data. The specification now requires a core reset after test, and no check holds a system to it.
- The idle rules of the gated-clock testbench top find an enable stuck open or too wide, not one too narrow, and the trainer-dependent gates are unchecked while a record runs ([tb/README.rst](tb/README.rst)).
- The comment in `flow/cts.tcl` on the memory gates describes the tree less exactly than finding P-1 does, and is left until that stage next changes.
- The 16 memories are fake macros with typical-only views, so paths through them, their power and the drop are estimates. A compiled memory gates its own clock, so on its real view the memory gates would save much less.
- The FIFO's register file is read and written on nearly every cycle while the ADC stream runs, and the filter's lanes load on every cycle, so together they keep about 29 mW of the workload figure.
- A spare gate at the full 25 um reach adds about 97 ps at SS, so a fix joins an existing path there only where the path keeps that slack at 625 ps. Five registers have a spare kind between 25.0 and 25.5 um, and a third fix at the example's places finds no free flip-flop within 25 um of the FIFO.
- The DRC deck checks 52 of the die's 260 windows a draw, and release 2.0's `--record` and `--release` runs drew the default windows and passed. No seeded draws were run for release 2.0.
- Surviving mutants are listed in [tb/README.rst](tb/README.rst) and [runs/mutants.rst](runs/mutants.rst).

## Building

The project needs the installed sign-off command `signoff`, the synthesis, place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD, KLayout, Verilator and Python 3 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make` | synthesis, floorplan with release 1.3's pins, power grid, scan, placement and the spare islands |
| `make finish views` | clock trees, routing, fill, GDS and the hand-off views (about 7 minutes for the whole flow at 8 threads) |
| `make checks` | the project's own checks on the routed layout, the floorplan and spare check included |
| `make islands` | the island query on the global placement, to compare with `flow/spare_islands.txt` |
| `make clock-gating power-activity`, `make power-breakdown` | clock gating shares and power from the testbench's activity, and the sign-off power by unit and group |
| `make equivalence`, `make equivalence-fault` | the final netlist against the RTL, and the same job on a netlist with one fault |
| `make spare-query`, `make spare-inventory`, `make spare-picture` | spares by query for a metal-only fix, the spare inventory and the picture of the islands |
| `make spare-delay` | the setup delay that a spare gate adds by its distance, on a routed database (`SPARE_DELAY_DB`) |
| `make handoff` | the hand-off views, read back, with a manifest |
| `make signoff` | the whole flow from a clean build, the sign-off command and the own checks |
| `make release-1x`, `make release-1x-handoff` | releases 1.0 to 1.3 rebuilt and signed off from commit 6c26a8f in a clone under `build/release_1x/`, and their hand-off views |
| `make ci` | the test command: function sign-off with coverage and mutants, model tests, the flow at full size, the flow gate, equivalence and its fault run, clock gating, hand-off, early sign-off, the frozen pins, the floorplan and spare checks and their bad-input tests, the spare query's example fix on each grade's final layout |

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
