Release 1.0
===========

Release 1.0 is the layout of the 1.6:1 outline, built from the design inputs of commit 393234e and held by commit d8b370c and its successors, which change only records and documents. ``signoff run signoff/guanabana_dpd.toml --release`` on it gave SIGNOFF PASS with 29 checks and nothing open (``runs/final_signoff.rst``). ``make handoff`` gathers the views with a manifest and reads each back.

``make signoff`` was then run from a clean clone of commit d69c5bd with an empty ``build/``, as a new user would run it. It rebuilt the layout from synthesis to GDS and the hand-off views and gave SIGNOFF PASS with 29 checks and nothing open, and the own checks passed 21 of 21, in 1,801 s in all. Its figures are those of the README. The verdict lines of that run:

.. code-block:: text

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS guanabana_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    21 passed, 0 failed

Open at release:

* The memories are fake macros, so every path through them, their power and the static drop are estimates.
* The DRC deck has checked about 113 of the die's 260 windows over three draws (``runs/drc_draws.rst``).
