Release 1.3: trainer hold-off in metal
======================================

Release 1.3 fixes review finding M-6 on release 1.2's final database, in metal and via layers alone. After OUTPUT_MUTE clears, the trainer holds off every record for the longest loop that TRIGGER_OFFSET can calibrate (specification, Hold-off after an unmute), and METAL_REVISION reads 1. The RTL, testbench and document changes are ``eco/trigger_holdoff.patch``, applied after the two earlier patches under ``build/holdoff/src``. ``scripts/holdoff_plan.py`` finds the spares on release 1.2's final DEF, ``flow/eco_holdoff.tcl`` makes the edits and routes them, and the finish step checks and writes the final database, which was filled already.

.. note::

   The patches, stages, configurations and make rules named in this record left the main tree with release 2.0. They stand at commit 6c26a8f (release 1.3), whose own ``make signoff`` rebuilds and signs off releases 1.0 to 1.3, and ``make release-1x`` runs it in a clone of that commit under ``build/release_1x/``.

What the stage does
-------------------

* The plan takes the nearest free spare of each kind to the mean of the pins that its cell joins, and must give the committed list ``flow/holdoff_spares.txt``. It resolves release 1.2's nets by the registers and gates that make them and stops when their structure differs.
* Each used spare loses dont_touch, its inputs move from the island's tie nets to the fix, its output drives a new net, and dont_touch is set again. Seven loads of release 1.2 move: the idle term's four loads to ``ready``, the arm gate's TRIGGER and idle inputs, and the STATUS phase bit.
* The three flip-flops take the nearest ungated core_clk leaf, chosen by its loads, the scan enable of the flip-flop that follows them, and a place between two neighbours of one chain. The plan writes the scan list with them.
* Revision bit 0 moves from its TIELO to its TIEHI, as the metal-only trial did.
* The stage stops if the cell count changes or a cell moves or changes master. Only the touched nets lose their wires, and global and detailed routing are incremental.

Run
---

``make holdoff`` on release 1.2's final database, in the working checkout (flow log ``build/guanabana_dpd_holdoff/logs/5_holdoff.log``):

.. code-block:: text

    holdoff: holdoff_1 on spare_34_sdfhx1_0, clock clknet_leaf_103__016231_, chain 2 after u_filter.u_lane_lo.g_sample\[0\].product\[6\]\[8\]$_DFF_P_
    holdoff: holdoff_0 on spare_46_sdfhx1_0, clock clknet_leaf_107__016231_, chain 1 after u_control.issue_sample\[6\]$_SDFFE_PP0P_
    holdoff: held on spare_11_sdfhx1_0, clock clknet_leaf_97__016231_, chain 3 after u_filter.u_lane_lo.g_sample\[0\].partial_high\[6\]\[16\]$_DFF_P_
    holdoff: METAL_REVISION bit 0 from u_registers.g_metal_revision\[0\].u_bit.low to u_registers.g_metal_revision\[0\].u_bit.high
    holdoff: 57 nets rerouted
    detailed route: 0 violations
    detailed route: 0 wiring faults

The stage takes about a minute and the finish step and views about three more on 8 threads. ``make holdoff-masks`` compares the final DEF with release 1.2's:

.. code-block:: text

    masks: 58 nets with changed wiring
    masks: base layers unchanged (295253 cells with the same master and place)
    masks: the change needs M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7

Every metal and via mask from M1 to M7 changes, because the router rewires whole nets, clock leaves among them. M1 changes only where vias land on cell pins. A change that kept the upper masks would have to hold the other wires fixed and route the touched nets below them, which this stage does not do.

Spares used
-----------

Three SDFHx1, six AND2x2, three OR2x2, two NAND2x1, two NOR3x1, two OAI21x1 and one NOR2x1, every one within 8 um of its place:

.. list-table::
   :header-rows: 1

   * - island
     - spares
   * - spare_11
     - SDFHx1 (trigger_held_n)
   * - spare_34
     - SDFHx1 (holdoff[1]), AND2x2 (free, gate_0), NOR3x1 (held_window), OR2x2 (trigger_or)
   * - spare_35
     - NOR3x1 (restart_n), OAI21x1 (term_1)
   * - spare_36
     - NAND2x1 (held_gate), NOR2x1 (ready), AND2x2 (arm_window)
   * - spare_37
     - OR2x2 (clear_n)
   * - spare_46
     - SDFHx1 (holdoff[0]), NAND2x1 (busy), AND2x2 (standing, low_count), OAI21x1 (term_0)
   * - spare_54
     - OR2x2 (phase)
   * - spare_55
     - AND2x2 (gate_1)

The inventory that is left, by region, is in the integration notes (Release 1.3). Chains 1, 2 and 3 grow to 1,304, 1,305 and 1,304 flip-flops, and ``make holdoff-checks`` shifted every chain with the new lengths and polarity (21 of 21 own checks passed, and the floorplan check 25 of 25 with the used spares, the other spares' rules and METAL_REVISION 1). The floorplan check on release 1.2's layout against the release 1.3 plan failed, as it must, on ``spare_used``, ``metal_revision`` and ``scan_chains`` (``make holdoff-floorplan-selftest``).

Slack of the touched paths
--------------------------

``make holdoff-slack`` times the groups of paths that the change touches on release 1.2's and release 1.3's final databases (worst slack in ps; max at SS in function mode, min at each corner and mode):

.. list-table::
   :header-rows: 1

   * - group
     - setup SS
     - hold SS / TT / FF, func
     - hold SS / TT / FF, shift
   * - hold-off D pins
     - 257.4
     - 139.6 / 92.6 / 61.0
     - 167.9 / 110.1 / 74.9
   * - hold-off SI pins
     - 545.8
     - 50.2 / 32.0 / 20.7
     - 50.2 / 32.0 / 20.7
   * - from the hold-off registers
     - 168.7
     - 65.1 / 43.4 / 27.6
     - 65.1 / 43.4 / 27.6
   * - arm gate
     - 70.0 to 31.9
     - 139.0 / 90.9 / 62.3 to 138.8 / 90.6 / 61.9
     - 235.1 / 162.6 / 120.2 to 220.2 / 146.0 / 103.9
   * - idle term's loads
     - 110.4 to 106.1
     - 115.0 / 76.5 / 53.2, unchanged
     - 130.9 / 90.1 / 62.6 to 131.3 / 90.3 / 62.8
   * - STATUS phase bit
     - 33.1, unchanged
     - 154.0 / 106.3 / 77.5 to 154.1 / 106.5 / 79.4
     - 160.3 / 106.3 / 77.5 to 175.0 / 115.1 / 82.6
   * - FIFO count bit 11 and its inverter
     - 119.4 to 72.5
     - 50.7 / 32.6 / 21.2 to 71.1 / 48.4 / 31.6
     - the same as func
   * - FIFO phase bit 2
     - 86.9 to 55.2
     - 52.8 / 34.1 / 22.1 to 73.7 / 50.4 / 33.4
     - the same as func
   * - cfg reset synchronizer
     - 390.5 to 342.7
     - 50.8 / 32.3 / 20.6 to 79.3 / 54.2 / 35.9
     - the same as func
   * - mute bits and trainer enable
     - 58.9 to 52.4
     - 96.5 / 62.9 / 42.4 to 98.4 / 64.1 / 43.0
     - the same as func
   * - TRIGGER decode
     - 67.6 to 31.9
     - 194.9 / 133.6 / 96.5 to 189.2 / 128.7 / 88.9
     - 260.2 / 176.8 / 128.7 to 255.6 / 171.3 / 119.7

The arm path loses 38 ps to the OR2 that now stands on the TRIGGER decode. A first stage that put an OR2 and an AND2 behind the arm gate missed setup by 9.4 ps there, so the held TRIGGER and the hold-off's end now enter the arm gate's own inputs. The FIFO count branch, 31 um long on a x1 output, loses 47 ps of setup and keeps 72.5 ps, so no spare buffer was added. No hold path needed one, and the design's worst slacks in the router's timing stay at +9.46 ps setup and +11.44 ps hold.

Equivalence
-----------

The sign-off command's ``equiv`` and ``rtl`` checks compare the final netlist with the synthesized netlist of the three-times-patched RTL and with the RTL itself, and pair registers by name. The layout keeps the spares' names, so ``make holdoff-synth`` also writes ``synth_spares.v``, a copy of the synthesized netlist whose three hold-off registers take the names of their spares from ``flow/holdoff_spares.txt``, and the configuration names it as its synthesized netlist. Both checks passed (``equiv`` 6 of 6, ``rtl`` 7 of 7).

The first stage gave the arm gate (free and (idle or held)). That equals the RTL's arm only while a held TRIGGER implies an idle trainer, and release 1.2's state logic, which takes an arm only in idle, then differed from the RTL's in states that no run reaches: ``equiv`` failed on ``u_control.state[0..2]``. The arm gate now takes (free and idle), and the RTL's arm keeps the idle term.

The project's own equivalence job (``make holdoff-equivalence``, the job of the earlier releases with the netlist copy's spares renamed to their RTL registers) did not decide on release 1.3, in any form that we tried on the same inputs:

.. list-table::
   :header-rows: 1

   * - form of the job
     - verdict
   * - as for release 1.2, spares under their own names
     - no proof (exit 2) after about 12 minutes, "no relation between the registers was found"
   * - spares named after their RTL registers (the committed form)
     - no proof (exit 2), the same reason
   * - with the synthesis hints of the release 1.2 RTL in place of release 1.3's
     - no proof (exit 2)
   * - with no hints
     - no proof (exit 2)
   * - registers paired one to one, strict
     - no proof (exit 2): 1,211 registers have no partner one to one
   * - mode settled
     - no proof (exit 2)
   * - the three resets named, held 40 cycles
     - no proof (exit 2), search budget used up at 1,267 s
   * - the committed form on a netlist with one fault (held_gate's A moved to the hold-off's end)
     - no verdict (exit 2): "the designs differ from some power-up, but no difference was found after a reset"

Every form passes only on exit 0, so ``make holdoff-equivalence`` fails on release 1.3, and its fault run (``make holdoff-equivalence-selftest``) fails too, because the job gives no verdict on the fault either. Both stay in as listed misses, out of ``make signoff`` and CI. The sign-off command's ``equiv`` and ``rtl`` checks stand in: they passed in the record and release runs, and CI runs ``equiv`` on release 1.3.

Sign-off
--------

``signoff run signoff/guanabana_dpd_holdoff.toml`` on the layout above, in the working tree of the commit that added release 1.3, with 8 jobs: ``--record`` gave SIGNOFF PASS (29 checks) and wrote release 1.3's rows of ``runs/signoff.csv``, and ``--release`` then gave SIGNOFF PASS with the record compared (30 checks, nothing open, 1,358 s). The release run's verdict lines:

.. code-block:: text

    PASS  lock         1 of 1 items passed
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  crossings    5 of 5 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  frozen       8 of 8 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  bench        18 of 18 items passed
    PASS  coverage     3 of 3 items passed
    PASS  macros       15 of 15 items passed
    PASS  power        5 of 5 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          25 of 25 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  rtl          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed

The mutants check's default draw on the three-times-patched RTL left the survivors that ``tb/README.rst`` explains for release 1.0 (``gradient_valid`` held at 0, ``train_count`` counting in idle and capture, the correlator's run in the update phase, and the transform engine's gate enable, which only the clock gate top catches). The goals gave cells_added 0 (at most 0), cells_moved 0 (at most 0) and nets_rerouted 58 (at most 62), and the frozen table 8 of 8 with its one written exception, the three spare flip-flops' new clock sinks.

Not run for release 1.3: DRC draws over the used spares of islands 11, 46 and 54 (``runs/drc_draws.rst``), and the gate-level bench top on the patched bench beyond what the sign-off ``gatesim`` check runs.

Clean clone
-----------

``make signoff`` in a clean clone of commit 6c26a8f (a fresh clone beside the working checkout, so that the locked limits lay in its parent folder, with an empty ``build/``) rebuilt the four releases and signed them off in three lanes of 4 threads:

.. code-block:: text

    signoff: 3115 s for 4 runs in 3 lanes
    SIGNOFF PASS guanabana_dpd_holdoff: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS guanabana_dpd_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS guanabana_dpd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS guanabana_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks passed 21 of 21 on each layout, and the floorplan check 24 of 24 on release 1.2's and 25 of 25 on release 1.3's. The first attempt in the clone built every stage in about 11 minutes and then lost its release 1.3 and 1.1 sign-off runs to the memory limit, because four seeded DRC draws ran beside its three lanes; the second, alone, rebuilt nothing and took 3,205 s.

