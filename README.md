# guanabana-dpd

guanabana-dpd is the band-crossover predistortion trainer and 2x2 precorrection filter of one output channel of a bandwidth-interleaved arbitrary waveform generator. Every cycle of the 1.41 GHz core clock it takes a sample pair of the low band and of the high band on the west edge, adds to each band a 12-tap cross-band FIR of the other band, and sends both bands east to the DACs, 10 cycles later. Beside that path a trainer records both bands and the loopback ADC, measures the cross-band error in 64 frequency bins with a shared FFT, and updates the FIR coefficients, which swap in on one edge. The block is one flat level in ASAP7 with about 70,000 synthesized cells and 16 SRAM macros.

![Routed layout](doc/layout.png)

*Routed layout, 198.7 x 125.8 um: the 16 macros along the south edge, the filter above them, the register port along the north edge.*

## Status

The design is **signed off**: the whole sign-off command gave SIGNOFF PASS (28 checks passed, 6 not applicable) on the layout built from commit fdc6c87, with the RTL frozen at commit 3882817, and the project's own checks passed 21 of 21 on the same layout ([runs/final_signoff.rst](runs/final_signoff.rst)). `make signoff` from a clean clone of commit 5a45ea9 repeated it, SIGNOFF PASS with 29 checks (the recorded figures included) and 21 of 21 own checks. `signoff/pending` is empty. The figures below come from that run.

What remains open or rests on estimates:

- The 16 memories are the platform's fake macros, with typical-only timing views and no layout, so the paths through them, their power and the static drop are estimates.
- The DRC deck ran on 52 of the die's 260 windows, as the sign-off command draws them.
- Four mutants survive, none of which changes a port ([tb/README.rst](tb/README.rst)).
- Synthesis infers no clock gates behind the clock muxes, so the gates stand in the RTL for the units and the coefficient sets only ([doc/specification.rst](doc/specification.rst), Test and clock gating).
- The block has 70,500 synthesized cells at TAPS = 12, the top of the allowed range, below the 85,000 first planned; the planned size was corrected and nothing was added ([runs/trial_synthesis.rst](runs/trial_synthesis.rst)).
- No ECO was needed: the routed layout met every target, so the flow has no ECO stage yet.

## Targets

Corner for setup and drop: SS, 0.63 V, 100 C, 5% OCV. Sources: the sign-off run of [runs/final_signoff.rst](runs/final_signoff.rst) (S), the own checks of the same run (C), the testbench figures in it (B).

| target | limit | measured | source |
|---|---|---|---|
| setup at 1.41 GHz, 20 ps uncertainty | slack >= 0 | +13.6 ps (func, SS) | S |
| hold, 8 ps uncertainty, both modes | slack >= 0 at SS, TT, FF | +30.2 / +17.5 / +8.7 ps | S |
| TT hold (hand-off figure) | | +17.5 ps, both modes | S |
| cells added for hold | < 7% of standard-cell area | 3.07% (4,361 cells) | C |
| playback latency, west register to east register | <= 10 cycles, constant | 10 cycles, spread 0 | B |
| training, last ADC sample at cap_in_data to the first east output with the new set (stricter than to the swap) | <= 7,000 cycles | 3,981 cycles | B |
| input delay west / capture | 285 ps / 355 ps (cap_clk pin) | met, in `constraints/func.sdc` | S (sdc, slack) |
| output delay east | 320 ps | met | S |
| AXI4-Lite input and output delay | 780 ps | met | S |
| skew per domain, macro pins included | <= 60 ps | core 25.1, cfg 11.4, cap 11.4 ps | C |
| insertion on core_clk / cfg_clk | <= 380 ps | 294.1 / 278.4 ps | C |
| utilization, cells and taps over core less macros | 62% | 61.2% | C |
| SLVT share of cells | <= 32% | 18.2% | C |
| static IR drop per rail | <= 3% | VDD 1.61%, VSS 2.01% | S |
| routing layers | M1 to M7 (signals M2 to M7) | M2 to M7 | S, C |
| size | about 85,000 cells, corrected to 70,500 | 69,754 synthesized, 77,956 placed | S |

Outline (fixed at RTL freeze): die 198.72 x 125.82 um (25,003 um2), core 194.4 x 121.5 um. Power on the testbench workload at SS: 138 mW, of which 96 mW in the macros (estimate).

## Building

The project needs the installed sign-off command `signoff`, the synthesis, place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD, KLayout, Verilator and Python 3 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make` | synthesis, floorplan, power grid, scan and placement |
| `make finish views` | clock trees, routing, fill, GDS and the hand-off views (about 7 minutes) |
| `make checks` | the project's own checks on the routed layout |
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
