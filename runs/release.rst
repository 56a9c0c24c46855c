Releases
========

Release 1.0
-----------

Release 1.0 is the layout of the 1.6:1 outline, built from the design inputs of commit 393234e and held by commit d8b370c and its successors, which change only records and documents. ``signoff run signoff/guanabana_dpd.toml --release`` on it gave SIGNOFF PASS with 29 checks and nothing open (``runs/final_signoff.rst``). ``make handoff-1.0`` (``make handoff`` before release 1.1) gathers the views with a manifest and reads each back.

.. note::

   Release 1.0's RTL and scripts changed with release 2.0. They stand at commit 6c26a8f (release 1.3), whose own ``make signoff`` rebuilds and signs off releases 1.0 to 1.3, and ``make release-1x`` runs it in a clone of that commit under ``build/release_1x/``.

``make signoff`` was then run from a clean clone of commit d69c5bd with an empty ``build/``, as a new user would run it. It rebuilt the layout from synthesis to GDS and the hand-off views and gave SIGNOFF PASS with 29 checks and nothing open, and the own checks passed 21 of 21, in 1,801 s in all. Its figures are those of the README. The verdict lines of that run:

.. code-block:: text

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS guanabana_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    21 passed, 0 failed

Open at release:

* The memories are fake macros, so every path through them, their power and the static drop are estimates.
* The DRC deck has checked about 115 of the die's 260 windows over three draws (``runs/drc_draws.rst``).

Release 1.1
-----------

Release 1.1 is release 1.0 with the output mute, added by the ECO of ``runs/eco_output_mute.rst`` on release 1.0's routed database. Its design inputs are those of commit c7f8f75, and the later commits change only records and documents.

* ``signoff run signoff/guanabana_dpd_eco.toml --record`` gave SIGNOFF PASS with 29 checks (output folder ``eco_record``).
* ``signoff run signoff/guanabana_dpd_eco.toml --release`` gave SIGNOFF PASS with 30 checks and nothing open (output folder ``eco_release``):

  .. code-block:: text

      PASS  frozen       7 of 7 items passed, 379 s
      PASS  goals        6 of 6 items passed, 0 s
      PASS  record       18 of 18 items passed, 0 s
      SIGNOFF PASS guanabana_dpd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

* ``make signoff`` from a clean clone: a clone of commit 51ae33b with an empty ``build/`` built both layouts, whose final DEFs were byte for byte those of the working build, and was brought to 3a2dbf0, which adds only the release 1.1 sign-off record, before ``make signoff``, which then rebuilt nothing. Release 1.0 gave SIGNOFF PASS with 28 checks and release 1.1 29 checks (the lock check had nothing to compare in that clone, whose parent folder held no locked files, so it reported N/A), and the own checks passed 21 of 21 on each layout (21 and 21), in 6434 s.
* ``make handoff`` gathered release 1.1's 13 views from the ECO's database and read each back, and ``make eco-equivalence`` proved the ECO's netlist equal to the patched RTL.

Open at release 1.1: the fake memories as for release 1.0, a mute on the swap edge and a TRIGGER soon after an unmute with an uncalibrated TRIGGER_OFFSET without a test, and one draw of DRC windows on the ECO's layout.
