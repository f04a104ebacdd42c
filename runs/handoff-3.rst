handoff-3: hand-off views on the signoff-4 layout, read back
============================================================

``make handoff`` and ``make read-back`` ran in the clean checkout that
signoff-4 had built, on the layout that sign-off passed, after the checkout
was moved from commit 12b538b to e65e4e6. That commit changes only the
hand-off check, which took the clock-tree report's new line on spare clock
pins for an unparsed line and failed the first attempt:

::

   HAND-OFF FAULT: clock_tree.rpt: unparsed line: func: 126 spare register clock pins tied low, on no clock
   HAND-OFF FAULT: clock_tree.rpt: unparsed line: shift: 126 spare register clock pins tied low, on no clock

Nothing of the layout was rebuilt. The routed DEF, the netlist and the GDS in
the hand-off folder are byte for byte those of the flow's build folder
(compared with ``cmp``), and the DEF is also that of the working checkout's
own build of 12b538b.

::

   Hand-off: 18 views present, Gray buses and clock trees met

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Bytes
   * - Routed database and DEF
     - ``6_final.odb``, ``6_final.def``
     - 180,022,877 and 81,462,423
   * - GDS
     - ``vitebsk_csm.gds``
     - 90,519,980
   * - Netlist, spares included
     - ``vitebsk_csm.v``
     - 3,809,116
   * - Abstract
     - ``vitebsk_csm.lef``
     - 132,181
   * - Constraints, func and shift
     - ``vitebsk_csm_func.sdc``, ``vitebsk_csm_shift.sdc``
     - 276,663 and 99,303
   * - Timing models, ss / tt / ff
     - ``vitebsk_csm_*.lib``
     - 542,449 / 615,355 / 633,480
   * - Parasitics, ss / tt / ff
     - ``vitebsk_csm_*.spef``
     - 47,931,392 / 45,882,944 / 43,635,740
   * - Reports
     - ``gray_bus.rpt``, ``clock_tree.rpt``, ``timing_*.rpt``
     - 1,932, 4,339, about 2,230 each

The hand-off timing report at ss gives ``out_ready`` 1.228 ns of setup slack
into ``u_framer.credit_q`` (sign-off's 1.290 ns counts from its own reference
pin) and a ``core_clk`` mean arrival of 2.647 ns at ss and 1.005 ns at ff.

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
     - 8.826 / 8.830
     - -0.297 / -0.301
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

The two views agree within 9 ps at ss and 3 ps at ff, against 14 and 5 ps in
handoff-2, and the differences keep the sign that the block's port net gives
them. The timer again warned that 295 loads of 216 nets of the SPEF are not
joined to their drivers by resistors, and that 5 nets have no parasitics.

``out_ready`` misses hold at the test register by about 0.29 ns at both
corners, in both views alike (handoff-2: +0.189 ns at ss, -0.164 ns at ff).
The cause is the one handoff-1 found. The test register is clocked at the
port, while the budget counts from the block's mean ``core_clk`` arrival,
which the spare layout's longer core tree raised by 0.139 ns at ss. The chip
must clock such registers near that mean (Vitebsk-CSM integration notes,
Clocks).

Not checked
-----------

- The tt views were written but not read back.
- Shift mode has no timing model, so it was not read back.
- The GDS, DEF and database were not read by another tool.
- Only one port of each interface was read back, and the top's own wires
  carry no parasitics.
- The spare cells were not connected in any trial, so no metal-only change
  was routed or timed.
