handoff-1: hand-off views, their checks and a reading from the level above
==========================================================================

``make handoff`` and ``make read-back`` ran with the scripts of this record,
in a build folder of their own, on the layout of commit 2522095. Its routed
DEF is byte for byte the one in the flow's own build folder.

Views and checks
----------------

The target wrote the routed database and its DEF, the GDS, the netlist, the
abstract LEF, the resolved SDC of both modes, and a Liberty model, SPEF and
timing report at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, and it reran
the Gray-bus and clock-tree reports on the routed layout:

::

   Gray-bus report: 8 buses met at both corners
   Clock tree report: core and lane clocks met at ss_100C_1v60
   Hand-off: 18 views present, Gray buses and clock trees met

The hand-off check fails on a bad input in three ways. ``make handoff-case``
gives it the bad-case reports of ``gray-report-case`` and
``clock-report-case`` and passes only when it rejects them (20 faults).
``make handoff`` pointed at the bad Gray-bus report with ``HANDOFF_GRAY``
stopped at the check, and pointed at the bad-case DEF with ``FINAL_DEF`` it
stopped in the Gray-bus report itself:

::

   HAND-OFF FAULT: gray_bus.rpt: made from .../checks/gray_case/bad.def, not from .../ho1/6_final.def
   HAND-OFF FAULT: gray_bus.rpt: MISSED: u_lane1_rx.write_pointer_q in ss_100C_1v60: spread 2.187 ns over 1.5 ns
   HAND-OFF FAULT: gray_bus.rpt: 6 of 8 buses met at ss_100C_1v60
   Hand-off: 7 faults
   make: *** [Makefile:256: handoff] Error 1

   .../checks/gray_case/bad.def has no routing, and this report is made from the routed layout
   make: *** [Makefile:246: handoff] Error 2

A copy of the good Gray-bus report with one row turned into a miss, and a
view list that names a file not written, were also rejected.

Gray-bus report of handoff-1, commit 2522095 (layout of that commit):

::

   bus                        corner        bit delays                    worst  spread  result
   u_lane1_rx.write_pointer_q ss_100C_1v60   2.165  2.044  2.119  2.619   2.619   0.569  met
   u_lane2_rx.write_pointer_q ss_100C_1v60   1.947  1.933  2.507  1.906   2.507   0.641  met
   u_lane1_rx.write_pointer_q ff_n40C_1v95   0.749  0.652  0.674  0.862   0.862   0.206  met
   u_lane0_rx.write_pointer_q ff_n40C_1v95   0.703  0.741  0.583  0.590   0.741   0.157  met

Clock-tree report of handoff-1, commit 2522095 (layout of that commit):

::

   mode   clock      corner               sinks SRAMs  earliest  insertion    skew    late  limits     result
   func   core_clk   ss_100C_1v60          3368    16     2.448      2.982   0.533   0.276  0.6 / 3.5  met
   func   lane2_clk  ss_100C_1v60           325     0     1.983      2.432   0.449   0.240  0.5 / 3.0  met
   func   lane3_clk  ss_100C_1v60           325     0     1.528      2.018   0.491   0.330  0.5 / 3.0  met
   func   core_clk   ff_n40C_1v95          3368    16     0.929      1.154   0.225   0.127  0.6 / 3.5  reported
   shift  scan_clk   shift_ss_100C_1v60    4759    16     4.228      5.204   0.976   0.531  -          reported

The hand-off session's own clock arrivals at ss and ff agree with these to
the picosecond.

Reading the views back
----------------------

A test top (``tests/cases/handoff_top.v``) puts a register on one port of
each interface: launch registers on ``lane1_ctrl[1]``, ``out_ready`` and
``haddr[2]``, and capture registers on ``out_data[19]`` and ``hrdata[21]``,
the ports with the least setup slack of their groups. It was timed twice at
each corner with the same constraints, which are the block's clocks,
uncertainties, case analysis and 5% derates.

- Model view: the technology and cell LEF, the abstract LEF and the hand-off
  Liberty model. The block is placed 100 um inside a die of its own, and each
  register legalized just north of its pin, 11.2 um from it.
- Netlist view: the routed netlist with the hand-off SPEF read under the
  block's instance.

The top's own wires carry no parasitics in either view. The slack in ns at
each test register (differences are model less netlist):

.. list-table::
   :header-rows: 1

   * - Port
     - Setup ss, model / netlist
     - Hold ss, model / netlist
     - Setup ff, model / netlist
     - Hold ff, model / netlist
     - Port net wire, ss / ff
   * - ``lane1_ctrl[1]``
     - 7.846 / 7.849 (-4 ps)
     - 1.766 / 1.763 (+3 ps)
     - 11.219 / 11.221 (-2 ps)
     - 0.531 / 0.530 (+2 ps)
     - 3.4 / 1.7 ps
   * - ``out_ready``
     - 9.066 / 9.072 (-6 ps)
     - -0.199 / -0.205 (+5 ps)
     - 10.752 / 10.754 (-2 ps)
     - -0.349 / -0.350 (+2 ps)
     - 6.3 / 3.2 ps
   * - ``haddr[2]``
     - 18.262 / 18.265 (-2 ps)
     - 0.598 / 0.596 (+2 ps)
     - 19.100 / 19.101 (-1 ps)
     - 0.111 / 0.110 (+1 ps)
     - 2.1 / 1.0 ps
   * - ``out_data[19]``
     - 4.753 / 4.766 (-13 ps)
     - 5.655 / 5.650 (+5 ps)
     - 8.931 / 8.935 (-3 ps)
     - 1.977 / 1.975 (+2 ps)
     - 7.7 / 4.1 ps
   * - ``hrdata[21]``
     - 15.453 / 15.457 (-4 ps)
     - 3.309 / 3.309 (0 ps)
     - 18.132 / 18.133 (-1 ps)
     - 1.069 / 1.069 (0 ps)
     - 0.4 / 0.3 ps

The two views agree within 13 ps at ss and 3 ps at ff. In the netlist view
the worst paths end where the block's own timing reports them, on the clock
gate of ``g_entry[5]`` for ``lane1_ctrl[1]`` and on ``credit_q`` for
``out_ready`` at ss. On every port the model gives the smaller setup slack
and the larger or equal hold slack, by about the wire of the block's port
net. The netlist view reads that wire as a load alone, because the SPEF ends
the net at the port and the top's register lies beyond it. The timer warned
that 296 loads on 216 nets of the SPEF were not joined to their drivers by
resistors.

The last column gives that wire in the block's own timing of the same SPEF,
read by the block view of the same script. It accounts for the differences
on the inputs. On ``out_data[19]`` at ss, 5 ps remain beyond the wire, and
on ``hrdata[21]`` 4 ps, which we have not traced. Note that on port nets the
netlist view, not the model, is the less exact of the two.

``out_ready`` misses hold in both views alike. The test top clocks its
register at the port, while the budget counts from the block's mean
``core_clk`` arrival, 2.676 ns at ss. The chip must clock such registers near
that mean (Vitebsk-CSM integration notes, Clocks).

Two things of the models were seen in the reading.

- The models time ``rst_n`` as a synchronous input of ``core_clk`` and the
  lane clocks, with a hold check of about 1.7 ns at ss. The model writer
  leaves out the exceptions that end on inner pins, and warns so in each
  hand-off session's log, and the block bounds ``rst_n`` by such exceptions
  only. The chip must set them again at its pin (Vitebsk-CSM integration
  notes, Port timing).
- ``hresp`` has no timing arc, since it is tied to OKAY.

Not checked: the tt views, shift mode (no model is written), the GDS, DEF and
database in another tool, the other ports, and the top's wires.
