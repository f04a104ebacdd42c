ports-1: ``out_ready`` at 100 MHz and the port check
====================================================

Release 1.10's hand-off timing report of the 1.6:1 layout at 100 MHz gave
-0.097 ns of setup at ss from ``out_ready`` into ``u_framer.fifo_count_q[2]``,
so the pin no longer took its 5.8 ns budget. Sign-off gave +0.029 ns on the
same path (run release-11), and release 1.9 had kept +0.309 ns in its
hand-off report (run handoff-11). The RTL of the path did not change.

We timed release 1.10's routed database (the clean build of run release-11,
commit ec0f8df) with the hand-off's constraints and parasitics, and then ran
a copy of the ECO stage on its routed database (``5_2_route.odb``) with the
path's setup at ss printed after each step. The fix was then laid out in the
working checkout at commit 7a31eb5 with ``make layout``, ``make handoff``,
``make read-back``, ``make checks`` and ``make checks-cases``, and the two
derivatives with ``make layout`` and ``make handoff``.

Cause
-----

The path in the hand-off report at ss, 100 MHz:

::

   8.852 ^ input8037/A (sky130_fd_sc_hd__buf_6)       0.306
   9.262 ^ hold16458/A (sky130_fd_sc_hd__clkbuf_1)    0.316
   9.579 ^ _12089_/A (sky130_fd_sc_hd__or2b_4)        0.478
  10.074 ^ rebuffer3122/A (sky130_fd_sc_hd__inv_1)    0.184
   ... five gates of the count ...
  11.829   data arrival time
  11.732   data required time
  -0.097   slack (VIOLATED)

``hold16458`` sat on the ``out_ready`` net ahead of ``_12089_``, which feeds
both the FIFO count and the merged output registers. Only the output
registers needed it: without it ``u_framer.out_data_q[18]`` kept 0.149 ns of
hold in shift mode at ff in the flow's timing, under the ECO stage's hold
margin of 0.15 ns. The ECO stage's probes give the path's setup in the flow's
timing at ss:

.. list-table::
   :header-rows: 1

   * - Step of the ECO stage
     - Release 1.10 (ns)
     - Hold repair keeping 0.15 ns of setup (ns)
   * - After the first extraction
     - +0.223
     - +0.223
   * - After setup repair
     - +0.223
     - +0.223
   * - After the first hold repair
     - +0.051, ``hold16458`` on the stem
     - +0.235, ``hold16458`` behind ``_12089_``
   * - After the changes were routed and extracted again
     - -0.095
     - +0.231
   * - End of the stage
     - -0.095
     - +0.231

The stage's hold repair may spend setup slack down to zero, and no setup
repair follows it. The routed clkbuf_1 cost another 0.146 ns, which left
the path 0.095 ns short. The clock tree, the placement and the route before
the ECO stage were byte for byte those of the fixed layout (``4_cts.def`` and
``5_2_route.def`` have the same MD5), so the miss came from the hold repair
alone.

Fix
---

A block that sets ``eco_hold_setup_margin`` has both hold repairs of the ECO
stage keep that much setup slack. The 1.6:1 layout sets the flow's setup
margin, 0.15 ns. The first hold repair then puts ``hold16458`` between
``_12089_`` and ``_12328_``, on the branch to the output registers, and adds
the same 67 hold cells and 98 resized cells as before. The derivatives do not
set it, and their final DEFs are unchanged (``e0ca7117...`` and
``9eb4dd5d...``).

The hand-off check now also reads every port timing report of the hand-off
(``scripts/check_port_timing.py``, called by ``scripts/check_handoff.py``)
and fails on an interface whose setup or hold slack is below zero at any
corner and grade, on a missing row or clock, and on a line it cannot read.
``rst_n`` must show no timed hold path, since only its recovery has a
budget. On release 1.10's hand-off views it fails with:

::

   HAND-OFF FAULT: port timing: timing_ss_100C_1v60_100.rpt: out_ready misses its budget, setup slack -0.097 ns at ss_100C_1v60, 100 MHz: out_ready -> u_framer.fifo_count_q[2]$_DFF_PP0_/D

``make port-timing-case`` runs it on that report
(``tests/cases/handoff_timing_bad.rpt``) and on a copy with the ``rst_n``
row taken out and a line it cannot read.

Results
-------

Hand-off timing reports of the 1.6:1 layout, functional mode, derates
included:

.. list-table::
   :header-rows: 1

   * - ``out_ready``
     - Release 1.10 (handoff-12)
     - Now
   * - Setup at 100 MHz, ss / ff
     - -0.097 / +2.645 ns
     - +0.231 / +2.735 ns
   * - Setup at 86.4 MHz, ss / ff
     - +1.429 / +4.171 ns
     - +1.757 / +4.261 ns
   * - Hold, ss / ff
     - +1.310 / +0.348 ns
     - +1.139 / +0.306 ns
   * - Flow's final report, ``core_clk`` setup at ss, 10.0 ns
     - -0.055 ns
     - +0.157 ns

Every other interface kept its figure within 1 ps. The core tree (3.083 /
0.428 ns), the Gray buses' worst bits and spreads and the spare report gave
release 1.10's figures, and the SRAM clock pins lie -0.068 to +0.025 ns from
the registers' median (-0.070 to +0.023 ns before). The hand-off check
passed for the three layouts (22, 18 and 18 views).

The hand-off chooses each port's reference register when it reads the
constraints, before the parasitics are read. In the 1.6:1 layout at ss it
took ``u_store3.command_first_entry_q[1]``, whose midway arrival is
2.906 ns on the extracted wires against a mean of 2.865 ns, so the reports
count the ``core_clk`` budgets from 0.041 ns after the mean. Sign-off chose
``u_store3.capture_q[61]`` (2.840 ns). This accounts for 0.066 ns of the
0.126 ns by which release 1.10's hand-off report fell below sign-off; the
rest was not traced. It was not changed here.
