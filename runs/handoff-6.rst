handoff-6: hand-off views of release 1.4 for both grades, read back
====================================================================

``make handoff`` and ``make read-back`` ran in the clean checkout of commit
5736798 that signoff-7 had built, on the layout that sign-off passed at both
grades. Nothing of the layout was rebuilt. The routed database, DEF and GDS
in the hand-off folder are byte for byte those of the build folder (compared
with ``cmp``).

::

   Hand-off: 22 views present, Gray buses and clock trees met

Each corner ran in a session of its own for each grade, six sessions. The
Liberty models, the abstract, the shift constraints and the typical SPEF come
from the 100 MHz sessions; the 86.4 MHz sessions write only their functional
constraints and port timing.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Bytes
   * - Routed database and DEF
     - ``6_final.odb``, ``6_final.def``
     - 178,182,033 and 80,199,309
   * - GDS
     - ``vitebsk_csm.gds``
     - 89,260,390
   * - Netlist, spares included
     - ``vitebsk_csm.v``
     - 3,625,838
   * - Abstract
     - ``vitebsk_csm.lef``
     - 131,176
   * - Constraints, func at 86.4 and 100 MHz, shift
     - ``vitebsk_csm_func_86.sdc``, ``vitebsk_csm_func_100.sdc``,
       ``vitebsk_csm_shift.sdc``
     - 275,035, 275,035 and 101,979
   * - Timing models, ss / tt / ff
     - ``vitebsk_csm_*.lib``
     - 542,353 / 620,360 / 630,984
   * - Parasitics, ss / tt / ff
     - ``vitebsk_csm_*.spef``
     - 45,827,781 / 43,894,526 / 41,752,642
   * - Reports
     - ``gray_bus.rpt``, ``clock_tree.rpt``, ``timing_CORNER_GRADE.rpt``
     - 1,932, 4,810, about 2,236 each

The two functional constraint files differ in two lines, the core period and
its setup uncertainty. A model written in a trial session at 11.574 ns (in
the working checkout, on the same layout) differed from the 100 MHz model at
ss only in its ``minimum_period`` on ``core_clk``, 9.329 ns against
9.281 ns, which is the 48 ps of uncertainty. The hand-off therefore holds one
model per corner, read with either grade's constraints.

Port slack at ss, from the timing reports (ns):

::

   interface        86.4 MHz setup  100 MHz setup  hold (both)
   lane 0 inputs         2.030          2.030        0.796
   lane 3 inputs         1.407          1.407        0.976
   merged outputs        3.785          2.259        1.048
   out_ready             1.859          0.333        0.957
   AHB inputs            7.042          7.042        1.065
   AHB outputs           8.598          8.598        0.949

The read-back timed the test top at 10.0 and 11.574 ns, at ss and ff, with
the abstract and models and with the routed netlist and its SPEF. The model
less the netlist, in ps:

::

   port            ss setup  ss hold  ff setup  ff hold   (the same at both periods)
   lane1_ctrl[1]      -3        3        -1        1
   out_ready          -5        5        -1        2
   haddr[2]            1       -2         0       -1
   out_data[19]      -11        5        -3        2
   hrdata[21]         -7        3        -3        1

At 10.0 ns the test top's ``out_ready`` launch register keeps +8.393 ns of
setup and misses hold by 1.178 ns at ss, as at 11.574 ns, since it is
clocked at the port with no tree of its own (integration notes, Clocks).

Not checked: the tt views were written but not read back, and no tool other
than the router read the database, DEF and GDS.
