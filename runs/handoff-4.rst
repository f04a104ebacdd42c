handoff-4: hand-off views on the ECO layout of release 1.2, read back
=====================================================================

``make eco-handoff`` and ``make read-back HANDOFF=build/eco/handoff
READ_BACK=build/eco/read_back`` ran in the clean checkout that signoff-5 had
built, on the ECO layout that sign-off passed, after the checkout was moved
from commit 76ead15 to 1371457. That commit changes only the hand-off check,
which took the clock-tree report's new line on listed spare flops for an
unparsed line and failed the first attempt in the working checkout:

::

   HAND-OFF FAULT: clock_tree.rpt: unparsed line: func: 1 of 1 listed spare flops clocked
   HAND-OFF FAULT: clock_tree.rpt: unparsed line: shift: 1 of 1 listed spare flops clocked

The check now reads that line and fails when fewer listed flops are clocked
than listed, which it did on a copy of the report edited to "0 of 1".
Nothing of the layout was rebuilt. The routed database, DEF, netlist and GDS
in the hand-off folder are byte for byte those of the ECO's build folder
(compared with ``cmp``).

::

   Hand-off: 18 views present, Gray buses and clock trees met

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Bytes
   * - Routed database and DEF
     - ``6_final.odb``, ``6_final.def``
     - 180,044,547 and 81,479,715
   * - GDS
     - ``vitebsk_csm.gds``
     - 90,540,932
   * - Netlist, spares included
     - ``vitebsk_csm.v``
     - 3,809,595
   * - Abstract
     - ``vitebsk_csm.lef``
     - 132,181, as in handoff-3
   * - Constraints, func and shift
     - ``vitebsk_csm_func.sdc``, ``vitebsk_csm_shift.sdc``
     - 276,663 and 99,303, as in handoff-3
   * - Timing models, ss / tt / ff
     - ``vitebsk_csm_*.lib``
     - 542,462 / 615,333 / 633,519
   * - Parasitics, ss / tt / ff
     - ``vitebsk_csm_*.spef``
     - 47,987,630 / 45,938,276 / 43,685,039
   * - Reports
     - ``gray_bus.rpt``, ``clock_tree.rpt``, ``timing_*.rpt``
     - 1,931, 4,468, about 2,230 each

The hand-off timing report at ss still gives ``out_ready`` 1.228 ns of setup
slack into ``u_framer.credit_q``. The Gray-bus report is that of signoff-5
(2.388 / 0.649 ns at ss, 0.821 / 0.206 ns at ff), and the clock-tree report
counts the flag among the 3,369 ``core_clk`` sinks and states that the one
listed spare flop is clocked.

Reading the views back
----------------------

The test top and its constraints are those of handoff-2. Slack in ns at each
test register, model against netlist:

.. list-table::
   :header-rows: 1

   * - Port
     - Setup ss
     - Hold ss
     - Setup ff
     - Hold ff
   * - ``lane1_ctrl[1]``
     - 8.391 / 8.395
     - 0.765 / 0.761
     - 11.560 / 11.561
     - 0.125 / 0.123
   * - ``out_ready``
     - 8.827 / 8.831
     - -0.298 / -0.302
     - 10.691 / 10.692
     - -0.286 / -0.287
   * - ``haddr[2]``
     - 17.494 / 17.495
     - 1.285 / 1.284
     - 18.836 / 18.836
     - 0.334 / 0.333
   * - ``out_data[19]``
     - 5.637 / 5.645
     - 4.592 / 4.590
     - 9.295 / 9.298
     - 1.620 / 1.618
   * - ``hrdata[21]``
     - 16.283 / 16.286
     - 2.550 / 2.548
     - 18.333 / 18.335
     - 0.859 / 0.858

The model and the netlist agree within 9 ps at ss and 3 ps at ff, as in
handoff-3, and every figure lies within 1 ps of handoff-3's. ``out_ready``
misses hold at the test register by about 0.29 ns at both corners, in both
views alike, for the cause that handoff-1 found and handoff-3 states: the
test top clocks its register at the port, while the block's budget counts
from its mean ``core_clk`` arrival. The change of revision 1.2 touches no
port, and no port net was rerouted.

Not read back: the tt views, as in handoff-3.
