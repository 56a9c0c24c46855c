Figures of releases 1.0 to 1.3
==============================

These are the targets table's figures for the three earlier releases, as the README gave them before release 1.3, with the runs that made them. The README gives the current release alone.

.. note::

   The patches, stages, configurations and make rules named in this record left the main tree with release 2.0. They stand at commit 6c26a8f (release 1.3), whose own ``make signoff`` rebuilds and signs off releases 1.0 to 1.3, and ``make release-1x`` runs it in a clone of that commit under ``build/release_1x/``.

Sources: the sign-off command (S) and the own checks (C) on each release's layout, release 1.2 from the last ``make signoff`` run of the clean clone (commit a5bf181, layouts built from 15485e4), release 1.1 from the ``make signoff`` run of commit 3a2dbf0 and its ``--release`` run, which gave the same figures, release 1.0 from its ``--release`` run.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.2
     - release 1.1
     - release 1.0
     - source
   * - setup at 1.41 GHz
     - slack >= 0
     - +12.8 ps (func, SS)
     - +12.8 ps
     - +12.8 ps
     - S
   * - hold, func, SS / TT / FF
     - slack >= 0
     - +32.4 / +18.7 / +9.9 ps
     - +32.4 / +18.7 / +9.9 ps
     - +32.4 / +18.7 / +9.9 ps
     - S
   * - hold, shift, SS / TT / FF
     - slack >= 0
     - +32.4 / +18.7 / +9.9 ps
     - +32.4 / +18.7 / +9.9 ps
     - +32.4 / +18.7 / +9.9 ps
     - S
   * - TT hold, func / shift (own check)
     -  
     - +19.5 / +19.5 ps
     - +19.5 / +19.5 ps
     - +19.5 / +19.5 ps
     - C
   * - cells added for hold
     - < 7% of cell area
     - 2.64% (3,807 cells)
     - 2.68% (3,807 cells)
     - 2.68% (3,807 cells)
     - C
   * - playback latency
     - <= 10 cycles, constant
     - 10, spread 0
     - 10, spread 0
     - 10, spread 0
     - S
   * - training
     - <= 7,000 cycles
     - 3,981
     - 3,981
     - 3,981
     - S
   * - skew core / cfg / cap
     - <= 60 ps
     - 21.1 / 19.3 / 10.0 ps
     - 21.1 / 19.3 / 10.0 ps
     - 21.1 / 13.1 / 10.0 ps
     - C
   * - insertion core / cfg
     - <= 380 ps
     - 289.8 / 292.9 ps
     - 289.8 / 293.0 ps
     - 289.8 / 286.6 ps
     - C
   * - utilization
     - 62%
     - 63.0% with spares, 62.1% without
     - 62.1%
     - 62.1%
     - C
   * - SLVT share
     - <= 32%
     - 16.7%
     - 17.1%
     - 17.1%
     - C
   * - static drop VDD / VSS
     - <= 3%
     - 1.66 / 2.06%
     - 1.66 / 2.06%
     - 1.66 / 2.06%
     - S
   * - die
     - 1.6:1, <= 24,682 um2
     - 198.72 x 124.2 um, 24,681 um2
     - the same
     - the same
     - S
   * - ECO cells added / nets rerouted
     - release 1.2 <= 1,660 / <= 360; release 1.1 <= 50 / <= 100
     - 1,593 / 330
     - 34 / 71
     -  
     - S
   * - start cells moved or removed
     - 0
     - 0
     - 0
     -  
     - S
   * - registers behind a clock gate
     -  
     -  
     -  
     - 52.4%
     - `make clock-gating`
   * - power at SS, workload
     -  
     - 137.6 mW, of it leakage 3.371 mW with the spares' 2.9 uW
     - 137.6 mW
     - 137.6 mW
     - S

Sign-off of releases 1.0 to 1.2
-------------------------------

The README's status section as it stood before release 1.3 (Markdown links kept as text):

Release 1.2 is the current release: release 1.1 with 56 islands of spare cells in the base layers and the metal-programmable METAL_REVISION field (INFO[23:16], 0), added as a second ECO on release 1.1's routed database (``runs/eco_spares.rst``). Release 1.1 is release 1.0 with the output mute (OUTPUT_MUTE at 0x040), added as an ECO on release 1.0's routed database (``runs/eco_output_mute.rst``). All three releases are signed off:

- ``make signoff`` from a clean clone: a clone of commit 15485e4, with an empty ``build/`` and the locked limits in its parent folder, rebuilt releases 1.0, 1.1 and 1.2 and signed off all three side by side at 4 threads each, 2,505 s in all. Release 1.2 then failed only the record check, since its record did not exist yet. The clone was brought to a5bf181, whose two commits since add only the tools table's release 1.2 rows and release 1.2's sign-off record, and ``make signoff`` rebuilt nothing and gave SIGNOFF PASS on the three configurations (release 1.0 29 checks, release 1.1 30, release 1.2 30), with the lock check passing on each, the own checks 21 of 21 on each layout and the floorplan check 24 of 24 on release 1.2's, in 1,899 s. (A run between these two, with a fourth sign-off run beside it, lost release 1.1's run to the memory limit; ``runs/eco_spares.rst``.) On a new machine, a fresh clone of 65e13d8 placed the same way gave the same three verdicts from an empty ``build/`` in 2,447 s, with every recorded figure the same and the own checks passing.
- CI: ``.ci/run`` passed 30 of 30 steps in 821 s in a fresh clone with an empty HOME, with the function checks in a lane beside the layout, and in 733 s and 1,074 s on the new machine (commits 65e13d8 and bf2a9ba, with nothing else running, so the machine's own speed varies that much); CI's own machine is slower (2,170 s for release 1.1's steps in one lane), so whether it keeps to its 30-minute aim shows at the landing.
- Release 1.2: ``signoff run signoff/guanabana_dpd_spares.toml`` gave SIGNOFF PASS with ``--record`` (29 checks, in the clean clone) and with ``--release`` (30 checks, nothing open). Its frozen table held ports, pins, pin order, outline, placement and the clock trees against release 1.1's routed database, with the 56 spare flip-flops, whose clock pins are tied, as the one written exception; 1,593 cells were added (the stage's 1,649 less the 56 spare TIEHI cells, which have no connected pin and which the count leaves out), none moved, and 330 nets rerouted.
- Metal-only trial, no release: METAL_REVISION raised to 1 on release 1.2's final database by moving bit 0's gate input from its TIELO to its TIEHI. Its sign-off configuration (``signoff/guanabana_dpd_trial.toml``) held the base layers frozen, with no cell added or moved and 2 nets rerouted, and ``make trial-signoff`` gave SIGNOFF PASS (30 checks, record compared) at commit b629bf4 (``runs/revision_trial.rst``).
- Release 1.1: SIGNOFF PASS with ``--record`` (29 checks) and ``--release`` (30 checks, nothing open), its frozen table held against release 1.0's routed database.
- Release 1.0: SIGNOFF PASS with ``--release`` (29 checks) on the layout of commit 393234e (``runs/release.rst``).

Open or estimated:

- The 16 memories are fake macros with typical-only views, so paths through them, their power and the drop are estimates.
- The DRC deck checks 52 of the die's 260 windows a draw. Over 23 draws of release 1.2 it checked 224 windows, every one above the macro row but one and each spare island, and over three draws of release 1.0 and two of release 1.1 about 115 and 86 (``runs/drc_draws.rst``). Every draw passed.
- Surviving mutants are listed and explained in ``tb/README.rst`` and ``runs/mutants.rst``. The sign-off command cannot aim its draw, and neither its default draw nor seeds 2 and 3 on release 1.2 placed a mutant in the METAL_REVISION logic; two faults made by hand there were caught (tb/README.rst in the release 1.2 patch).
- A TRIGGER soon after an unmute with an uncalibrated TRIGGER_OFFSET has no test (review finding M-6 in ``doc/design_review.rst``). A mute on the edge of a swap is tested from release 1.2's bench on (finding M-7, case ``mute_swap`` in the ``bands`` run).
- The record memories' clocks and the filter lanes stay ungated, with the reasons in ``runs/clock_gating.rst``.
- The equivalence step proves each netlist with the split clock gate merged back into its original (``tools/README.rst``).
- Spares (release 1.2): no change has yet been built from them (the metal-only trial moved a revision tie alone), so the reach figures are from the floorplan check's rebuild of three changes by nearest free spare, not from a routed fix. The FIFO's data queue, capture and correlator registers stand deep in the macro row's channels, up to about 60 um from the nearest island, and the cap_clk registers are out of the 25 um reach; a fix there needs longer wires or the channel mouths' islands. The spare flip-flops are unclocked, so the timer does not time them; a used one joins a clock tree leaf as the specification's Using a spare flip-flop section says, and its hold must then be checked at SS, TT and FF in both modes.

Release 1.3
-----------

Release 1.3 at commit 6c26a8f, from the sign-off command (S) and the own checks (C) in its ``--record`` run, which the clean clone's ``make signoff`` gave again, as the README gave them before release 2.0:

.. code-block:: text

    | target | limit | release 1.3 | source |
    |---|---|---|---|
    | setup at 1.41 GHz | slack >= 0 | +12.8 ps (func, SS) | S |
    | hold, func, SS / TT / FF | slack >= 0 | +32.4 / +18.7 / +9.9 ps | S |
    | hold, shift, SS / TT / FF | slack >= 0 | +32.4 / +18.7 / +9.9 ps | S |
    | TT hold, func / shift (own check) | | +19.5 / +19.5 ps | C |
    | cells added for hold | < 7% of cell area | 2.64% (3,807 cells) | C |
    | playback latency | <= 10 cycles, constant | 10, spread 0 | S |
    | training | <= 7,000 cycles | 3,981 | S |
    | skew core / cfg / cap | <= 60 ps | 21.1 / 19.3 / 10.0 ps | C |
    | insertion core / cfg | <= 380 ps | 289.8 / 293.0 ps | C |
    | utilization | 62% | 63.0% with spares | C |
    | SLVT share | <= 32% | 16.7% | C |
    | static drop VDD / VSS | <= 3% | 1.66 / 2.06% | S |
    | die | 1.6:1, <= 24,682 um2 | 198.72 x 124.2 um, 24,681 um2 | S |
    | metal-only change: cells added / moved / nets rerouted | 0 / 0 / <= 62 | 0 / 0 / 58 | S |
    | power at SS, workload | | 137.6 mW | S |

``make release-1x`` (release 2.0's Makefile) cloned commit 6c26a8f under ``build/release_1x/`` and ran its ``make signoff`` on 2026-12-23, at two lanes beside other work (4,961 s). It gave SIGNOFF PASS on releases 1.0, 1.1, 1.2 and 1.3 with 28, 29, 29 and 29 checks. The lock check was not applicable there, because the clone has no locked limits beside it, and the recorded runs had counted it (29, 30, 30, 30). The record check passed 18 of 18 items on each, so every recorded figure came out the same, and the own checks passed 21 of 21 on each layout, with the floorplan check 24 of 24 on release 1.2's and 25 of 25 on release 1.3's. ``make release-1x-handoff`` then built and read back every view of the four releases with no failure.
