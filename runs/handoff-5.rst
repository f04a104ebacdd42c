handoff-5: hand-off views of release 1.3, read back
===================================================

``make handoff`` and ``make read-back`` ran in the clean checkout of commit
4505255 that signoff-6 had built, on the layout that sign-off passed. Nothing
of the layout was rebuilt. The routed database, DEF, netlist and GDS in the
hand-off folder are byte for byte those of the build folder (compared with
``cmp``).

::

   Hand-off: 18 views present, Gray buses and clock trees met

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Bytes
   * - Routed database and DEF
     - ``6_final.odb``, ``6_final.def``
     - 178,765,540 and 80,478,225
   * - GDS
     - ``vitebsk_csm.gds``
     - 89,712,756
   * - Netlist, spares included
     - ``vitebsk_csm.v``
     - 3,631,142
   * - Abstract
     - ``vitebsk_csm.lef``
     - 129,055
   * - Constraints, func and shift
     - ``vitebsk_csm_func.sdc``, ``vitebsk_csm_shift.sdc``
     - 276,119 and 99,303
   * - Timing models, ss / tt / ff
     - ``vitebsk_csm_*.lib``
     - 536,076 / 619,125 / 631,270
   * - Parasitics, ss / tt / ff
     - ``vitebsk_csm_*.spef``
     - 46,293,931 / 44,235,733 / 42,083,094
   * - Reports
     - ``gray_bus.rpt``, ``clock_tree.rpt``, ``timing_*.rpt``
     - 1,932, 4,849, about 2,215 each

The clock arrivals of the hand-off timing reports, derates included:

.. list-table::
   :header-rows: 1

   * - Clock
     - ss: earliest / insertion / skew / mean (ns)
     - tt
     - ff
   * - ``core_clk``
     - 2.844 / 3.379 / 0.535 / 3.103
     - 1.547 / 1.851 / 0.304 / 1.710
     - 1.034 / 1.235 / 0.201 / 1.144
   * - ``lane0_clk``
     - 1.668 / 1.899 / 0.231 / 1.776
     - 0.892 / 1.038 / 0.146 / 0.952
     - 0.591 / 0.694 / 0.103 / 0.634
   * - ``lane1_clk``
     - 1.621 / 1.835 / 0.214 / 1.731
     - 0.867 / 0.986 / 0.119 / 0.925
     - 0.574 / 0.655 / 0.081 / 0.616
   * - ``lane2_clk``
     - 1.577 / 1.851 / 0.274 / 1.731
     - 0.862 / 0.988 / 0.126 / 0.926
     - 0.573 / 0.655 / 0.082 / 0.614
   * - ``lane3_clk``
     - 1.583 / 1.788 / 0.205 / 1.685
     - 0.830 / 0.964 / 0.133 / 0.886
     - 0.545 / 0.637 / 0.092 / 0.582
   * - ``hclk``
     - 2.011 / 2.338 / 0.327 / 2.174
     - 1.086 / 1.242 / 0.156 / 1.158
     - 0.718 / 0.817 / 0.099 / 0.763

The mean arrival of ``core_clk`` at ss, from which the ports of the merged
output, ``out_ready`` and their budgets count, rose from 2.647 ns in release
1.2 (handoff-4) to 3.103 ns, and that of ``hclk`` from 1.379 to 2.174 ns,
because the ungated branches now wait for the trees beneath the gates.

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
     - 7.755 / 7.759
     - 0.385 / 0.381
     - 11.481 / 11.483
     - -0.004 / -0.006
   * - ``out_ready``
     - 9.919 / 9.923
     - -1.117 / -1.122
     - 11.063 / 11.064
     - -0.540 / -0.542
   * - ``haddr[2]``
     - 18.181 / 18.183
     - 0.354 / 0.352
     - 18.994 / 18.994
     - 0.100 / 0.100
   * - ``out_data[19]``
     - 5.912 / 5.919
     - 4.617 / 4.613
     - 9.376 / 9.379
     - 1.601 / 1.599
   * - ``hrdata[21]``
     - 15.247 / 15.251
     - 3.566 / 3.566
     - 18.037 / 18.038
     - 1.160 / 1.160

The model and the netlist agree within 8 ps at ss and 2 ps at ff. The test
top clocks its registers at the ports with no tree of their own, so its
``out_ready`` register now misses hold by 1.12 ns at ss and 0.54 ns at ff
(0.30 and 0.29 ns in handoff-4), in both views alike. The block's budgets
count from the mean arrival of its own trees, which rose as above; a chip must
clock its registers on these ports near that mean, as the integration notes
say. The test register on ``lane1_ctrl[1]`` now misses hold by 6 ps at ff
(+0.123 ns in handoff-4), because the lane trees grew by about 0.07 ns at ff.
It launches with no delay at the pin, where the specification gives each lane
input 1.5 ns of hold window, which sign-off's timing of the block holds.

Not read back: the tt views, as in handoff-4.
