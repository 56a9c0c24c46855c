Booth digits in the filter's first multiplier stage
====================================================

Each cross-band lane has 24 multipliers in its first stage, one for each of the 12 taps and the two samples of a word. Each forms two products of its 12-bit signed operand into 20-bit registers: ``partial_low`` with the unsigned low coefficient byte and ``partial_high`` with the signed high byte. The product stage after it adds the two, so these registers must hold the plain products bit for bit.

In the trial of release 3.0's RTL in the 1.6 GHz grade's own outline, after global routing at SS, this stage is the worst group of the filter:

.. list-table::
   :header-rows: 1

   * - group
     - worst slack
   * - ``u_filter.u_lane_lo.g_sample.partial_low``
     - -16.4 ps (65 endpoints)
   * - ``u_filter.u_lane_lo.g_sample.partial_high``
     - -9.4 ps
   * - ``u_filter.u_lane_hi.g_sample.partial_low`` and ``partial_high``
     - -11.2 and -11.0 ps

The worst path starts at ``u_filter.u_coefficients.active_coefficients[130]``, behind the coefficient gate, and passes an AND2 with a fanout of 12, an OA222, two full adders, a majority cell and a five-cell carry chain, about 500 ps of logic where a 625 ps stage leaves about 455 ps. Review finding ST-2 proposed radix-4 Booth recoding of the coefficient bytes in this stage, so that five rows (low byte) and four rows (high byte) are summed in place of nine and eight, and asked for a one-lane trial synthesis at 625 ps before any layout.

Forms tried
-----------

The low byte is unsigned, so it takes four Booth digits and a fifth row that is the operand where bit 7 is set. A digit of 3'b111 selects zero rather than minus zero, so that a zero row needs no correction. Each form was checked against the plain product with ``make multiplier-stage`` before it was synthesized.

* Form A decodes each digit into a size and a sign, inverts the selected multiple by the sign, and adds the rows, the sign corrections and one constant for the sign extension as separate terms.
* Form B decodes each digit into four one-hot selects (+1, +2, -1, -2), extends the row signs with the usual constant bits (s s ~s in front of the first row, 1 ~s in front of each later one) and places each row's +1 correction in the next row, so that each product is a sum of five words.
* Form C takes the selects straight from the coefficient bits. A row bit is the operand bit or its neighbour, chosen by the digit's size and inverted by the coefficient's top bit before the choice, which is valid because a zero digit clears the row either way. It uses form B's words.

In all three the rows are summed with additions, which synthesis builds as one adder tree and one carry network, as it does for the plain product.

One-lane trial
--------------

The trial wrapper registers a lane's window, coefficients and own samples and instantiates ``cross_band_fir`` behind them. The wrapper and its constraints were kept in the build folder only. They were synthesized by ``tools/synth.tcl`` with its libraries, cell bars and register policy, with a 625 ps clock, 20 ps of setup uncertainty and the 5% derates of the common constraints. The figures below are with ideal clocks and before repair. The stage's cells are the logic cells in the fan-in of its 960 registers, which take 279.9 um2 in every form. Depth counts the cells of the stage's worst path after the launching register.

.. list-table::
   :header-rows: 1

   * - form
     - partial_low worst
     - partial_high worst
     - failing of 960
     - from coefficients
     - from window
     - depth
     - stage logic
     - SLVT share of the stage's cells
   * - plain product (release 3.0)
     - -53.9 ps
     - -58.5 ps
     - 376
     - -58.5 ps
     - -53.9 ps
     - 17
     - 1,410.6 um2, 12,032 cells
     - 52.5%
   * - A
     - -50.1 ps
     - -50.4 ps
     - 391
     - -50.4 ps
     - -41.1 ps
     - 14
     - 1,592.1 um2, 13,169 cells
     - 46.5%
   * - B
     - -54.6 ps
     - -49.0 ps
     - 384
     - -54.6 ps
     - -39.7 ps
     - 17
     - 1,545.5 um2, 13,154 cells
     - 51.6%
   * - C
     - -53.5 ps
     - -53.0 ps
     - 409
     - -53.5 ps
     - -43.8 ps
     - 16
     - 1,555.4 um2, 13,545 cells
     - 45.1%

By its own layout estimate, synthesis reported every build above as meeting 625 ps (3 ps to spare for the plain product, 0 to 1 ps for the Booth forms). The ideal-clock slacks differ by less than the spread between builds of one form, so we built each form again with other seeds of the synthesis's gate order, which changes nothing else:

.. list-table::
   :header-rows: 1

   * - form
     - builds
     - worst slack of the stage, mean (range)
     - stage logic, mean
     - SLVT share, mean
   * - plain product
     - 9
     - -52.4 ps (-72.6 to -35.4)
     - 1,423 um2
     - 50.3%
   * - A
     - 4
     - -54.9 ps (-59.6 to -50.4)
     - 1,600 um2
     - 48.1%
   * - B
     - 9
     - -50.0 ps (-57.0 to -45.4)
     - 1,555 um2
     - 50.4%
   * - C
     - 9
     - -53.1 ps (-64.1 to -44.5)
     - 1,540 um2
     - 49.7%

At 560 ps synthesis still reported every form as met, with 1,622 to 1,629 um2 in the plain product's stage and 1,697 to 1,802 um2 in the Booth forms'. No form is faster than the plain product beyond the spread, and each takes 8 to 13% more logic in the stage, about 120 to 180 um2 for a lane and twice that for the filter.

The reason is in the plain product's synthesis report, which lists each of the 36 products among the lane's 40 largest operators as a 12 x 8 product in radix-4 digits. Synthesis already recodes the coefficient bytes, and the release 3.0 path above has the shape of such a select (a decoded digit into an OA222). Rows that the RTL writes out are optimised as plain logic and are not read back as a product, so the written form has the same rows as the synthesized product and loses the select and sizing choices that synthesis makes for it.

Full synthesis at 1.6 GHz
-------------------------

``make synth SPEED_GRADE=1600`` with form B in place, against the same command on main (commit 30cc8df):

.. list-table::
   :header-rows: 1

   * - RTL
     - cells
     - area
     - SLVT share
     - stage worst, failing (ideal clocks)
   * - main, plain product
     - 75,385
     - 15,256.1 um2
     - 34.2%
     - -99.8 ps, 885 of 1,920
   * - form A
     - 74,451
     - 15,272.7 um2
     - 33.1%
     - -151.1 ps, 1,144
   * - form B
     - 78,743
     - 15,609.5 um2
     - 40.5%
     - -129.0 ps, 1,008
   * - form C
     - 78,603
     - 15,607.4 um2
     - 37.1%
     - -194.5 ps, 1,089

Over four seeds each, the means were 15,025.8 um2 and 33.0% SLVT for the plain product, 15,318.9 um2 and 34.5% for form A, 15,443.0 um2 and 39.5% for form B and 15,529.5 um2 and 37.9% for form C, with the stage's worst slack at -114.8, -177.2, -154.4 and -185.4 ps. In the whole block every Booth form is slower in this stage and larger, and forms B and C raise the SLVT share by 5 to 6 points. At 1.41 GHz (``make synth``) form B took 72,884 cells, 15,085.5 um2 and 30.9% SLVT against main's 70,317 cells, 14,757.1 um2 and 28.6%.

Checks
------

``make multiplier-stage`` drives one ``cross_band_fir`` with TAPS = 12 for 1,048,576 cycles. Each of its 24 multipliers gets its own fixed offsets on the operand and on both bytes, so that every multiplier meets every one of the 4,096 operands with every one of the 256 low bytes and the 256 signed high bytes, and each registered product is compared with the plain product one cycle later. It passes on the plain product and on each Booth form:

.. code-block:: text

    PASS partial_low 1048576 products of each of 24 multipliers
    PASS partial_high 1048576 products of each of 24 multipliers

``make multiplier-stage-selftest`` runs the same check on a copy with a planted fault and passes only when the check fails with the groups it names. On the plain product the copy takes the low byte as signed, and ``partial_low`` fails in 12,579,840 of 25,165,824 products while ``partial_high`` passes. On form B the copy lets the digit -2 select zero, and both groups fail in 13,759,200 products. Both targets run in CI's function lane.

Form B, at commit ad0b7db, also passed these:

* ``make port-traces``: the twelve bench runs on release 2.0's RTL and on form B, with play_out equal in all twelve and only the INFO answers differing (``port traces: 12 tests, 12 passed, 0 failed``). Every bench run passed on form B in the simulator.
* The sign-off command's lock, design and bench checks on the 1.41 GHz configuration (3 of 3, 14 of 14 and 18 of 18 items, the bench in 91 s), and its coverage check (lines 99.0%, branches 96.2% by the design's bench). Its mutants check passed (2 of 2 items), and the mutants drawn in ``booth_products`` were caught by the filter and registers runs.

Decision
--------

We keep the plain product. Booth recoding written into the RTL does not shorten this stage, because synthesis already builds these products in radix-4 digits, and it costs area and SLVT that the 1.6 GHz grade's outline and SLVT limit cannot spare. Form B stays in the history at commit ad0b7db, reverted at def6171, and the stage check stays in for any later form of the stage.

What was not run: no layout was built with a Booth form, so the failing group's figures after global routing are release 3.0's alone, and the lane trial used the 1.6 GHz period only. Forms A and C were not run through the bench, the port traces or the sign-off checks, and no Booth netlist was checked for equivalence.
