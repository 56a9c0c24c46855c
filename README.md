# guanabana-dpd

guanabana-dpd is the band-crossover predistortion trainer and 2x2 precorrection filter of one output channel of a bandwidth-interleaved arbitrary waveform generator. Every cycle of the 1.41 GHz core clock it takes a sample pair of the low band and of the high band on the west edge, adds to each band a 12-tap cross-band FIR of the other band, and sends both bands east to the DACs, 10 cycles later. Beside that path a trainer records both bands and the loopback ADC, measures the cross-band error in 64 frequency bins with a shared FFT, and updates the FIR coefficients, which swap in on one edge. The block is one flat level in ASAP7 with about 70,000 synthesized cells and 16 SRAM macros.

![Routed layout](doc/layout.png)

*Routed layout of release 1.1, 198.7 x 124.2 um (1.6:1): the 16 macros along the south edge, the filter above them, the register port along the north edge.*

## Status

Release 1.1 is the current release: release 1.0 with the output mute (OUTPUT_MUTE at 0x040), added as a functional ECO on release 1.0's routed database ([runs/eco_output_mute.rst](runs/eco_output_mute.rst)). Both releases are **signed off**:

- Release 1.1: `signoff run signoff/guanabana_dpd_eco.toml` gave SIGNOFF PASS with `--record` (29 checks) and with `--release` (30 checks, nothing open), and its frozen table held ports, pins, pin order, outline, placement and the clock trees against release 1.0's routed database.
- Release 1.0: SIGNOFF PASS with `--release` (29 checks) on the layout of commit 393234e ([runs/release.rst](runs/release.rst)), and `make signoff` from a clean clone of d69c5bd gave the same in 1,801 s. With the two runs added to the testbench since, its function checks passed again (`--only function --record`).
- `make signoff` from a clean clone: a clone of commit 51ae33b with an empty `build/` built both layouts, byte for byte those of the working build, and was brought to 3a2dbf0, which adds only the release 1.1 sign-off record, before `make signoff`, which rebuilt nothing. It gave SIGNOFF PASS on both configurations (release 1.0 28 checks, release 1.1 29 checks). The lock check had nothing to compare in that clone, whose parent folder held no locked files, so it reported N/A, and the own checks passed 21 of 21 on each layout (21 and 21), in 6434 s.

Open or estimated:

- The 16 memories are fake macros with typical-only views, so paths through them, their power and the drop are estimates.
- The DRC deck checked about 113 of the 260 windows over three draws of release 1.0 ([runs/drc_draws.rst](runs/drc_draws.rst)), and one draw of release 1.1.
- Surviving mutants are listed and explained in [tb/README.rst](tb/README.rst) and [runs/mutants.rst](runs/mutants.rst).
- A mute that lands on the edge of a swap, and a TRIGGER soon after an unmute with an uncalibrated TRIGGER_OFFSET, have no test (review findings M-6 and M-7 in [doc/design_review.rst](doc/design_review.rst)).
- The record memories' clocks and the filter lanes stay ungated, with the reasons in [runs/clock_gating.rst](runs/clock_gating.rst).
- The equivalence step proves each netlist with the split clock gate merged back into its original ([tools/](tools/README.rst)).

## Targets

Sources: the sign-off command (S) and the own checks (C) on each release's layout, release 1.1 from the `make signoff` run of commit 3a2dbf0 and its `--release` run, which gave the same figures, release 1.0 from its `--release` run.

| target | limit | release 1.1 | release 1.0 | source |
|---|---|---|---|---|
| setup at 1.41 GHz | slack >= 0 | +12.8 ps (func, SS) | +12.8 ps | S |
| hold, func, SS / TT / FF | slack >= 0 | +32.4 / +18.7 / +9.9 ps | +32.4 / +18.7 / +9.9 ps | S |
| hold, shift, SS / TT / FF | slack >= 0 | +32.4 / +18.7 / +9.9 ps | +32.4 / +18.7 / +9.9 ps | S |
| TT hold, func / shift (own check) | | +19.5 / +19.5 ps | +19.5 / +19.5 ps | C |
| cells added for hold | < 7% of cell area | 2.68% (3,807 cells) | 2.68% (3,807 cells) | C |
| playback latency | <= 10 cycles, constant | 10, spread 0 | 10, spread 0 | S |
| training | <= 7,000 cycles | 3,981 | 3,981 | S |
| skew core / cfg / cap | <= 60 ps | 21.1 / 19.3 / 10.0 ps | 21.1 / 13.1 / 10.0 ps | C |
| insertion core / cfg | <= 380 ps | 289.8 / 293.0 ps | 289.8 / 286.6 ps | C |
| utilization | 62% | 62.1% | 62.1% | C |
| SLVT share | <= 32% | 17.1% | 17.1% | C |
| static drop VDD / VSS | <= 3% | 1.66 / 2.06% | 1.66 / 2.06% | S |
| die | 1.6:1, <= 24,682 um2 | 198.72 x 124.2 um, 24,681 um2 | the same | S |
| ECO cells added / nets rerouted | <= 50 / <= 100 | 34 / 71 | | S |
| start cells moved or removed | 0 | 0 | | S |
| registers behind a clock gate | | | 52.4% | `make clock-gating` |
| power at SS, workload | | 137.6 mW | 137.6 mW | S |

## Release 1.1

The change is a patch ([eco/output_mute.patch](eco/output_mute.patch)) on a copy of the frozen RTL, testbench and documents, which make applies under `build/eco/src`. The frozen sources and scripts still rebuild release 1.0's database, and [flow/eco.tcl](flow/eco.tcl) edits it: 30 cells for the mute registers, their decode and read-back, the east data gates and the trainer's enable, found by query and placed in free sites with every start cell locked, 4 repair buffers on the new nets, and an incremental route. Its netlist was proved equal to the patched RTL, and its own sign-off configuration ([signoff/guanabana_dpd_eco.toml](signoff/guanabana_dpd_eco.toml)) holds the same locked limits. `make handoff` gathers release 1.1's views, and `make handoff-1.0` release 1.0's ([doc/integration.rst](doc/integration.rst)).

## Release 1.0

Release 1.0 is the layout of the 1.6:1 outline, before the ECO ([runs/release.rst](runs/release.rst)).

## Building

The project needs the installed sign-off command `signoff`, the synthesis, place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD, KLayout, Verilator and Python 3 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make` | synthesis, floorplan, power grid, scan and placement |
| `make finish views` | clock trees, routing, fill, GDS and the hand-off views (about 7 minutes) |
| `make checks` | the project's own checks on the routed layout |
| `make eco` | the release 1.1 ECO on the routed database, then fill, GDS and views |
| `make eco-equivalence` | the ECO's netlist against the patched RTL |
| `make eco-checks`, `make eco-slack` | the own checks on the ECO's layout, and the slack of the paths it touched |
| `make handoff`, `make handoff-1.0` | the hand-off views of release 1.1 or 1.0, read back, with a manifest |
| `make clock-gating power-activity` | clock gating share and power from the testbench's activity |
| `make signoff` | the whole flow and the ECO from a clean build, then the sign-off command and the own checks on both releases |
| `make ci` | the test command: function sign-off with coverage and mutants, model tests, the flow at full size, the flow gate, equivalence, the ECO and its equivalence, the patched bench, hand-off, early sign-off and the floorplan check |

`build/` holds every result and is not committed.

## Documents

- [doc/specification.rst](doc/specification.rst): the specification, with the floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, registers and the outcome of colliding requests
- [doc/microarchitecture.rst](doc/microarchitecture.rst): unit boundaries
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [doc/integration.rst](doc/integration.rst): integration notes
- [doc/model_study.rst](doc/model_study.rst): convergence of the training loop (generated)
- [eco/output_mute.patch](eco/output_mute.patch): release 1.1's changes to the RTL, the testbench and the documents above, which `make eco-source` applies to a copy in `build/eco/src`
- [runs/](runs/): run table and records
