Static drop over the macro row
==============================

The first full sign-off (``first_signoff.rst``) read a static drop of 4.40% on VDD and 5.68% on VSS, against 3%, both at the FIFO macro in the middle of the macro row::

    fail drop/VDD: 4.3986 % (at most 3), 27.7 mV at u_fifo.u_storage.u_macro (152.5, 10.704)
    fail drop/VSS: 5.6849 % (at most 3), 35.8 mV at u_fifo.u_storage.u_macro (152.5, 9.936)

Cause
-----

The macro row draws 96.2 of the block's 138.1 mW within 44 um of the south edge. The drop analysis takes each macro's Liberty power and adds the power per macro of the specification, so a 256 x 32 macro draws 5.4 mW, a 64 x 64 register file 7.5 mW and the FIFO's 8.8 mW (13.9 mA). We rebuilt the analysis on the sign-off database with OpenROAD's grid analysis, the same feed points and layer resistances, and traced where the drop builds up in the FIFO's window:

* VSS is fed 16 um above the bottom of the FIFO, and about 24 mV was lost along a single M7 strap, which was already at the widest M7 that the technology allows.
* VDD is fed in the middle of the FIFO, and most of its loss was in M6 running sideways from the M7 straps at the macro's edges, then in V5, M5 and V4.
* Cutting one layer's resistance to nearly zero lowered the VSS drop by 16 mV for M6, 14.5 for M7, 13 for M5, 5 for V4 and 3 for V6.

Fix
---

The M7 pitch went from 10.8 to 5.4 um and the M6 pitch from 5.4 to 2.7 um, at unchanged widths, so the via arrays between them keep the deck's cut spacing. The macro straps on M5 went from 0.12 um at 2.16 um to 0.216 um at 1.08 um. The feed points stay on the chip's 21.6 um pitch, and there are twice as many only because there are twice as many M7 straps.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - VDD
     - VSS
   * - first sign-off
     - M7 10.8 um, M6 5.4 um, macro M5 0.12 um at 2.16 um
     - 4.40 %
     - 5.68 %
   * - estimate
     - M7 at 5.4 um
     - 3.06 %
     - 4.59 %
   * - estimate
     - and macro M5 0.216 um
     - 2.27 %
     - 3.43 %
   * - estimate
     - and M6 at 2.7 um
     - 1.67 %
     - 2.38 %
   * - estimate (chosen)
     - and macro M5 pitch 1.08 um
     - 1.65 %
     - 2.01 %
   * - sign-off ``--only power,ir`` on the rebuilt layout
     - the same
     - 1.61 %
     - 2.01 %

The rebuilt layout kept positive slack (setup +13.6 ps at SS, hold +8.7 ps at FF), no router violation and a clean DRC on the 52 windows drawn. M6 and M7 lost 17% and 14% of their routing capacity, and their use is now 20% and 12%. The hold cells rose from 3,781 to 4,361 (3.07% of the cell area).
