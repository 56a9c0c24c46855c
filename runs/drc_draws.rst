DRC draws on the final layout
=============================

The sign-off command runs the kit's DRC deck on 52 of the die's 260 windows of 10 um and draws them by its seed. On the final layout (design inputs of commit 393234e, die 198.72 x 124.2 um) we ran three draws on 2026-12-22: the default one inside the whole sign-off run with ``--record``, and ``--only drc --seed 2`` and ``--seed 3``, each with its own output folder and four jobs. Every draw passed with no marker outside the rules that stock blocks break too.

.. list-table::
   :header-rows: 1

   * - draw
     - output folder
     - result
     - markers judged
     - stock markers, not judged
     - time
   * - default
     - ``so_record1``
     - 3 of 3 items passed
     - 0
     - 26,139 in 14 rules
     - 1,997 s (inside the whole run)
   * - seed 2
     - ``so_drc_seed2``
     - 3 of 3 items passed
     - 0
     - 27,478 in 15 rules
     - 727 s
   * - seed 3
     - ``so_drc_seed3``
     - 3 of 3 items passed
     - 0
     - 26,929 in 15 rules
     - 829 s

::

    PASS  drc          3 of 3 items passed, 727 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeregfile_32x46, fakeregfile_64x64
            note: the deck ran on 52 of the die's 260 windows; --seed draws others
            note: 27478 markers lie in 15 rules that stock blocks break too, and are not judged

The windows of each draw are listed below by their centres in um, as ``scripts/drc_windows.py`` reads them from the window GDS files of the run. Binned on the 10 um grid, the three draws cover 113 distinct windows of the 260, so more than half of the die was not checked by the deck. The windows split the die evenly into 20 by 13, 9.94 x 9.55 um each, and binned on that grid the centres listed below fall in 115 windows; ``scripts/drc_windows.py`` now bins so. The memories are black boxes in the GDS, so no window checks their inside.

Default draw::

    (7,109) (15,33) (15,52) (15,81) (25,110) (25,72) (25,81) (35,6) (35,100) (36,33) (46,118) (55,72) (55,91) (64,33) (64,110) (64,5) (64,72) (74,91) (74,110) (84,33) (84,53) (84,62) (85,100) (94,91) (94,72) (104,62) (114,5) (114,100) (125,100) (125,53) (134,24) (134,33) (134,81) (144,62) (144,119) (144,100) (152,118) (153,71) (155,52) (163,33) (163,90) (164,43) (164,53) (173,43) (175,91) (175,100) (184,110) (184,62) (191,100) (191,72) (192,81) (192,91)

Seed 2::

    (7,62) (15,24) (15,81) (25,110) (25,91) (25,100) (25,62) (34,81) (36,24) (36,33) (45,52) (45,62) (55,72) (55,100) (64,5) (64,62) (64,91) (74,81) (84,62) (84,118) (84,81) (85,6) (85,100) (94,62) (94,110) (104,81) (104,110) (114,14) (114,62) (114,5) (114,53) (125,53) (126,72) (134,24) (134,33) (134,53) (134,81) (134,100) (142,91) (144,62) (144,71) (144,100) (152,118) (154,14) (163,100) (163,110) (164,81) (173,43) (174,53) (174,81) (175,91) (184,110)

Seed 3::

    (7,53) (7,62) (7,109) (15,72) (15,110) (23,118) (23,34) (25,62) (34,81) (35,119) (36,33) (45,91) (45,52) (45,62) (55,81) (55,100) (55,110) (64,110) (64,5) (64,72) (64,81) (74,6) (74,62) (84,33) (84,91) (94,100) (94,119) (104,62) (104,110) (105,72) (114,62) (114,100) (125,100) (125,91) (134,62) (134,72) (134,81) (134,91) (134,119) (144,71) (144,43) (144,52) (154,90) (154,43) (155,52) (164,43) (164,62) (174,53) (174,81) (184,24) (184,33) (192,52)

Release 1.2
-----------

On 2026-12-23 we drew the deck over release 1.2's final layout 23 times, in the clean clone of 65e13d8: the default draw inside ``make signoff`` and ``signoff run signoff/guanabana_dpd_spares.toml --only drc --seed N`` for N from 2 to 23, each with its own output folder (``spares_drc_seedN``). The default draw took 1,585 s beside the other two releases' runs, seeds 2 and 3 ran with four jobs (683 and 684 s), seeds 4 to 13 side by side with two jobs (1,317 to 1,373 s), and seeds 14 to 23 side by side with one job (1,590 to 1,783 s). Every draw passed 3 of 3 items with no marker outside the rules that stock blocks break too, of which there were 25,152 to 28,362 in 12 to 16 rules. Release 1.1's layout got a second draw too, ``--seed 2`` on ``signoff/guanabana_dpd_eco.toml`` (682 s), which also passed, so its two draws cover 86 windows.

The union of the 23 draws, from ``scripts/drc_windows.py`` with the final DEF and ``flow/spare_islands.txt``::

    23 draws: 224 of 260 windows of 9.94 x 9.55 um checked; map, north up, # checked:
     114.6 ############.#######
     105.1 ####################
      95.5 ####################
      86.0 ####################
      76.4 ####################
      66.9 ####################
      57.3 ####################
      47.8 ####################
      38.2 .######.############
      28.7 .####.#.##.#########
      19.1 .#.#..#....#.####.#.
       9.6 ......###..######.##
       0.0 ...##.######.#..#.#.
    56 of 56 points inside a checked window; outside: none

Every window above the macro row but one, at the north edge, has been checked, and the point of each of the 56 spare islands lies in a checked window. The 36 unchecked windows are that one and 35 in the two rows of windows below 47.8 um, over the macro row (its top edge is at 44.16 um), whose memories are black boxes in the GDS.

Release 1.3
-----------

On 2026-12-23 we drew the deck over release 1.3's final layout five times, in the working tree that became commit 6c26a8f: the default draw inside the ``--release`` run (``signoff_13_release``) and ``signoff run signoff/guanabana_dpd_holdoff.toml --only drc --seed N`` for N from 2 to 5, side by side with two jobs each (950 to 984 s, output folders ``so13_drc_seedN``). Every draw passed 3 of 3 items with no marker outside the rules that stock blocks break too (26,318 to 27,840 markers in 13 to 15 rules). Two more draws (seeds 6 and 7) were stopped unfinished, because four draws beside ``make signoff``'s three lanes had run the machine out of memory.

The union of the five draws, with the points of the 19 used spares::

    5 draws: 154 of 260 windows of 9.94 x 9.55 um checked; map, north up, # checked:
     114.6 .#####.###.#.#######
     105.1 ###.####.###.##.#.#.
      95.5 #.#####.##.####.##.#
      86.0 ..#.######..########
      76.4 .###.######.##..####
      66.9 ####.##..#######..##
      57.3 ###.###########.###.
      47.8 ###.##..#..#########
      38.2 .............######.
      28.7 .####.#.#....#..###.
      19.1 .#.#.......#.#.#..#.
       9.6 ...........#.#.##.#.
       0.0 ...#..###..#........
    13 of 19 points inside a checked window; outside: spare_46_sdfhx1_0 spare_11_sdfhx1_0 spare_46_nand2x1_0 spare_46_and2x2_0 spare_46_oai21x1_0 spare_54_or2x2_0

The spares of islands 46, 11 and 54 that the fix took lie outside every window of these draws, so the wiring at 6 of the 19 used spares was not drawn. Release 1.2's draws checked the same places before the change.

