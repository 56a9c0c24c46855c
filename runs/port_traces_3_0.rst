Port traces: release 3.0 against release 2.0
============================================

Release 3.0's RTL differs from release 2.0's (commit 55b16d0) by the clock gate assertions of review finding P-7 and by the INFO version, 5 in place of 4. Neither may change what the block does at its ports, so the filter's outputs must equal release 2.0's bit for bit and cycle for cycle, with the same coefficient sets and swap edges, in every run of the bench. We ran the twelve bench tests on both RTLs with a trace of every output port and compared the traces.

How the ports are traced
------------------------

``scripts/port_trace_tb.sv`` instantiates the unchanged bench top and binds the monitor of ``scripts/port_trace.sv`` into ``guanabana_dpd``. The monitor writes one line for each port at each rising edge of its clock: the clock, the cycle count of that clock, the port and its value in hex, as the port held it just before the edge.

.. list-table::
   :header-rows: 1

   * - clock
     - ports
   * - core_clk
     - play_out_lo_valid, play_out_lo_data, play_out_hi_valid, play_out_hi_data, scan_out
   * - cfg_clk
     - s_axil_awready, s_axil_wready, s_axil_bresp, s_axil_bvalid, s_axil_arready, s_axil_rdata, s_axil_rresp, s_axil_rvalid
   * - scan_clk
     - all thirteen

In the ``scan`` run the design's core_clk and cfg_clk stand still and every domain runs on scan_clk, so that run is traced at scan_clk alone. The monitor also writes the address of every AR handshake (``read_address``), so that a read data difference can be tied to the register that was read. Both traces of a run must have the same lines in the same order, and ``scripts/compare_traces.py`` compares their values port by port. The one difference it accepts is given on the command line: bits 15:8 of s_axil_rdata while the port answers a read of INFO (address 0x000).

Run
---

On commit e352718, with the simulator on one thread a run and three runs side by side:

.. code-block:: text

    make port-traces
    make port-traces-selftest

``make port-traces`` extracted the 24 files of ``git ls-tree 55b16d0 rtl/`` and release 2.0's design description into ``build/port_traces/release_20``, ran the 24 simulations and compared the twelve pairs in 40 s. It ended with ``port traces: 12 tests, 12 passed, 0 failed``. The traces and logs take about 175 MB for each release.

.. list-table::
   :header-rows: 1

   * - test
     - play_out equal
     - cycles compared
     - other ports that differ
     - cause
   * - filter
     - yes
     - core 6,295, cfg 3,148
     - s_axil_rdata, 200 samples
     - 1 INFO read
   * - swap
     - yes
     - core 16,841, cfg 8,421
     - s_axil_rdata, 220 samples
     - 1 INFO read
   * - train_open
     - yes
     - core 19,951, cfg 9,976
     - s_axil_rdata, 238 samples
     - 1 INFO read
   * - train_cases
     - yes
     - core 20,695, cfg 10,348
     - s_axil_rdata, 920 samples
     - 4 INFO reads
   * - workload
     - yes
     - core 33,217, cfg 16,609
     - s_axil_rdata, 149 samples
     - 1 INFO read
   * - reset_core
     - yes
     - core 21,373, cfg 10,687
     - s_axil_rdata, 406 samples
     - 1 INFO read
   * - reset_cfg
     - yes
     - core 14,469, cfg 7,235
     - s_axil_rdata, 406 samples
     - 1 INFO read
   * - reset_cap
     - yes
     - core 39,149, cfg 19,575
     - s_axil_rdata, 406 samples
     - 1 INFO read
   * - fifo
     - yes
     - core 71,793, cfg 35,897
     - s_axil_rdata, 21 samples
     - 1 INFO read
   * - registers
     - yes
     - core 14,765, cfg 7,383
     - s_axil_rdata, 90 samples
     - 4 INFO reads
   * - scan
     - yes
     - scan 7,055
     - s_axil_rdata, 11 samples
     - 1 INFO read
   * - bands
     - yes
     - core 425,693, cfg 212,847
     - s_axil_rdata, 803 samples
     - 6 INFO reads

Every difference is the INFO answer, 0x0000040c on release 2.0 and 0x0000050c on release 3.0, held on s_axil_rdata from the cycle of its rvalid until the next read is answered. Each INFO read of each run shows it (the registers run has 4 of 4, for example), and no other port or bit differs. Every other port is equal in every sample, scan_out (tied to zero at RTL) included. Both releases show unknown values only at the first edge of each trace, on the four east ports and on s_axil_bresp, s_axil_rdata and s_axil_rresp, and they are equal there as text. A line of the comparison reads:

.. code-block:: text

    PASS s_axil_rdata 7383 samples, 90 differ only in bits 0000ff00 in the answers to 4 of 4 reads of 000, 400 to 500, first at cfg cycle 20: reference 0000040c, new 0000050c

The bench logs of the two releases are equal line for line apart from the INFO version failures below and the verdict lines that follow from them, so the swap lines match too (in ``swap``, swap 0 at edge 1330 to swap 6 at edge 13774, and in ``filter`` the swap at filter line 1085).

Figures and bench verdicts
--------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 3.0
   * - latency_cycles, each of the 12 runs
     - 10
     - 10
   * - train_cycles (printed by ``workload`` alone)
     - 3,981
     - 3,981

Release 3.0 passed all twelve runs with exit 0, so no assertion of P-7 failed. The bench expects version 5, so on release 2.0 ``registers`` failed 3 checks and ``bands`` 2, each of them an INFO version check, which the target accepts from release 2.0 alone:

.. code-block:: text

    release_20 bench: reset value: INFO 0x0000040c, version 4, expected 5
    release_20 bench: output mute case: INFO 0x0000040c, version 4, expected 5

Checks on bad inputs
--------------------

``make port-traces-selftest`` compares release 2.0's and 3.0's traces of core cycles 26,330 to 26,380 of the bands run, which hold two INFO reads, and they pass. The comparison failed, as it must, on each bad input:

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - one bit of play_out_lo_data flipped
     - ``FAIL play_out_lo_data 51 samples, 1 differ (1 unexplained), first at core cycle 26340: reference 12cd61, new 12cd60``
   * - bit 8 of s_axil_rdata flipped before the INFO answer
     - ``FAIL s_axil_rdata 25 samples, 21 differ (1 unexplained), first at cfg cycle 13167``
   * - a missing file, an empty file, a line with an extra field
     - ``FAIL input``, naming the file (and line 5 for the extra field)

Outside the target, we narrowed the low band east gate enable of the extracted release 2.0 RTL (``tests/faults/east_lo_gate.patch``) and ran the driver on it. All twelve tests failed on play_out_lo_valid (the first at core cycle 2213 in ``filter``), and ``scan`` also showed latency 1203 against 10. A copy of release 3.0's RTL with the training gate fault ended ``workload`` with BENCH PASS and exit 1 from the assertion, which is why a run passes only with exit 0.

Not run or not checked
----------------------

* The RTL alone was traced: no synthesized or routed netlist.
* One seed (1) and the 1.41 GHz grade's period (709 ps). The 1.6 GHz grade's period was not run.
* Ports are compared at rising edges only. A change between edges, or a glitch, is not seen.
* cap_clk drives no output port and is not traced.
* The bench ran in the simulator alone, not in Verilator, where the sign-off runs it.
* The twelve design runs only. The idle band, output mute, mute at swap and hold-off cases are run inside ``bands``.
* The target is not in CI.
