Release 1.0
===========

Release 1.0 is the layout of the 1.6:1 outline, built from the design inputs of commit 393234e and held by commit d8b370c and its successors, which change only records and documents. ``signoff run signoff/guanabana_dpd.toml --release`` on it gave SIGNOFF PASS with 29 checks and nothing open (``runs/final_signoff.rst``). ``make handoff`` gathers the views with a manifest and reads each back.

Open at release:

* The memories are fake macros, so every path through them, their power and the static drop are estimates.
* ``make signoff`` from a clean clone of the release commit was not run in this session, so the release commit's rebuild rests on the earlier clean-clone runs of the same flow and on CI.
* The DRC deck has checked about 113 of the die's 260 windows over three draws (``runs/drc_draws.rst``).
