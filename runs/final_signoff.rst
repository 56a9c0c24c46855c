Sign-off of the 1.6:1 layout
============================

The layout built from the design inputs of commit 393234e (die 198.72 x 124.2 um, RTL of the freeze, 3882817) was judged twice with the whole sign-off command on 2026-12-22, on four jobs: once with ``--record``, which wrote ``runs/signoff.csv`` (SIGNOFF PASS, 28 checks, output folder ``so_record1``), and once with ``--release`` against that record (SIGNOFF PASS, 29 checks with the record, folder ``so_release1``). The project's own checks (``make checks``) passed 21 of 21 on the same layout. The release run's verdict lines::

    PASS  lock         2 of 2 items passed
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  power        5 of 5 items passed
    PASS  crossings    5 of 5 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  routing      6 of 6 items passed
    PASS  bench        17 of 17 items passed
    PASS  ir           2 of 2 items passed
    PASS  coverage     3 of 3 items passed
    PASS  macros       15 of 15 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          25 of 25 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  drc          3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed
    SIGNOFF PASS guanabana_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - 125.82 um die (fdc6c87)
     - 124.2 um die (this run)
   * - setup slack, func SS
     - +13.6 ps
     - +12.8 ps
   * - hold slack, func SS / TT / FF
     - +30.2 / +17.5 / +8.7 ps
     - +32.4 / +18.7 / +9.9 ps
   * - hold slack, shift SS / TT / FF
     - +30.2 / +17.5 / +8.7 ps
     - +32.4 / +18.7 / +9.9 ps
   * - static drop VDD / VSS
     - 1.61 / 2.01%
     - 1.66 / 2.06%
   * - power on the workload, SS
     - 138 mW
     - 137.6 mW
   * - mutants, default draw, all / control
     - 29 of 30 / 17 of 20
     - 96.7% / 90.0%
   * - coverage, lines / branches
     - 99% / 97%
     - 99.1% / 97.3%

The own check's TT hold (+19.5 ps in both modes, ``make checks``) differs from sign-off's +18.7 ps because it extracts and times the layout in the router's own tools. Sign-off's figure is the hand-off figure.

``make signoff`` from a clean clone of the release commit d69c5bd later gave the same verdict and figures (``runs/release.rst``). ``.ci/run`` was not run locally for this layout. CI ran it at the landing and passed. The equivalence step of CI (``make equivalence``) was run on this layout and proved the final netlist equal to the RTL in 18 s.
