# guanabana-dpd

guanabana-dpd is the band-crossover predistortion trainer and 2x2 precorrection filter of one output channel of a bandwidth-interleaved arbitrary waveform generator. Every cycle of the 1.41 GHz core clock it takes a sample pair of the low band and of the high band on the west edge, adds to each band a 12-tap cross-band FIR of the other band, and sends both bands east to the DACs, 10 cycles later. Beside that path a trainer records both bands and the loopback ADC, measures the cross-band error in 64 frequency bins with a shared FFT, and updates the FIR coefficients, which swap in on one edge. The block is one flat level in ASAP7 with about 70,000 synthesized cells and 16 SRAM macros.

![Routed layout](doc/layout.png)

*Routed layout, 198.7 x 124.2 um (1.6:1): the 16 macros along the south edge, the filter above them, the register port along the north edge.*

## Status

The design is **signed off** on the 1.6:1 outline: the whole sign-off command gave SIGNOFF PASS with `--record` (28 checks) and with `--release` (29 checks, nothing open) on the layout built from the design inputs of commit 393234e, and the own checks passed 21 of 21 ([runs/final_signoff.rst](runs/final_signoff.rst), [runs/release.rst](runs/release.rst)). The figures below come from the `--release` run, and `make signoff` from a clean clone of the release commit d69c5bd gave the same SIGNOFF PASS (29 checks) and 21 of 21 own checks in 1,801 s.

Open or estimated:

- The 16 memories are fake macros with typical-only views, so paths through them, their power and the drop are estimates.
- The DRC deck checked about 113 of the 260 windows over three draws ([runs/drc_draws.rst](runs/drc_draws.rst)).
- Surviving mutants in three draws are listed and explained in [tb/README.rst](tb/README.rst) and [runs/mutants.rst](runs/mutants.rst); the FIFO full-flag survivor of seed 2 has no test yet.
- The record memories' clocks and the filter lanes stay ungated, with the reasons in [runs/clock_gating.rst](runs/clock_gating.rst).
- The equivalence step proves the netlist with the split clock gate merged back into its original ([tools/](tools/README.rst)).

## Targets

Sources: the `--release` sign-off run (S) and the own checks on the same layout (C).

| target | limit | measured | source |
|---|---|---|---|
| setup at 1.41 GHz | slack >= 0 | +12.8 ps (func, SS) | S |
| hold, func, SS / TT / FF | slack >= 0 | +32.4 / +18.7 / +9.9 ps | S |
| hold, shift, SS / TT / FF | slack >= 0 | +32.4 / +18.7 / +9.9 ps | S |
| TT hold, func / shift (own check) | | +19.5 / +19.5 ps | C |
| cells added for hold | < 7% of cell area | 2.68% (3,807 cells) | C |
| playback latency | <= 10 cycles, constant | 10, spread 0 | S |
| training | <= 7,000 cycles | 3,981 | S |
| skew core / cfg / cap | <= 60 ps | 21.1 / 13.1 / 10.0 ps | C |
| insertion core / cfg | <= 380 ps | 289.8 / 286.6 ps | C |
| utilization | 62% | 62.1% | C |
| SLVT share | <= 32% | 17.1% | C |
| static drop VDD / VSS | <= 3% | 1.66 / 2.06% | S |
| die | 1.6:1, <= 24,682 um2 | 198.72 x 124.2 um, 24,681 um2 | S |
| registers behind a clock gate | | 52.4% | `make clock-gating` |
| power at SS, workload / playback | | 137.6 mW (S); 122.1 / 79.3 mW from the final netlist's activity | S, `make power-activity` |

## Release 1.0

Release 1.0 is this layout; `make handoff` builds the hand-off folder with its manifest ([doc/integration.rst](doc/integration.rst)). Rebuild with `make finish views handoff`, then `make signoff`.

## Building

The project needs the installed sign-off command `signoff`, the synthesis, place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD, KLayout, Verilator and Python 3 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make` | synthesis, floorplan, power grid, scan and placement |
| `make finish views` | clock trees, routing, fill, GDS and the hand-off views (about 7 minutes) |
| `make checks` | the project's own checks on the routed layout |
| `make handoff` | the hand-off views, read back, with a manifest |
| `make clock-gating power-activity` | clock gating share and power from the testbench's activity |
| `make signoff` | the whole flow from a clean build, the sign-off command and the own checks |
| `make ci` | the test command: function sign-off with coverage and mutants, model tests, the flow at full size, the flow gate, equivalence, early sign-off and the floorplan check (about 17 minutes) |

`build/` holds every result and is not committed.

## Documents

- [doc/specification.rst](doc/specification.rst): the specification, with the floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, registers and the outcome of colliding requests
- [doc/microarchitecture.rst](doc/microarchitecture.rst): unit boundaries
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [doc/integration.rst](doc/integration.rst): integration notes
- [doc/model_study.rst](doc/model_study.rst): convergence of the training loop (generated)
- [runs/](runs/): run table and records
