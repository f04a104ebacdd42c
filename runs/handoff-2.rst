handoff-2: hand-off views on the signoff-3 layout, read back
============================================================

``make handoff`` and ``make read-back`` ran in the clean checkout of commit
c60a511 that signoff-3 had built, on the layout that sign-off passed. Nothing
was rebuilt in between. The routed DEF, the netlist and the GDS in the
hand-off folder are byte for byte those of the flow's build folder (compared
with ``cmp``). The hand-off scripts, the test top and its constraints are
unchanged since handoff-1.

Views and checks
----------------

The target reran the Gray-bus and clock-tree reports on the routed layout and
wrote the views below. Sizes are those of ``ls -l`` in the hand-off folder.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Bytes
   * - Routed database
     - ``6_final.odb``
     - 179,158,506
   * - Routed DEF
     - ``6_final.def``
     - 80,795,544
   * - GDS
     - ``vitebsk_csm.gds``
     - 89,830,836
   * - Netlist
     - ``vitebsk_csm.v``
     - 3,734,167
   * - Abstract
     - ``vitebsk_csm.lef``
     - 131,173
   * - Constraints, functional mode
     - ``vitebsk_csm_func.sdc``
     - 275,771
   * - Constraints, shift mode
     - ``vitebsk_csm_shift.sdc``
     - 101,979
   * - Timing model, ss
     - ``vitebsk_csm_ss_100C_1v60.lib``
     - 542,445
   * - Timing model, tt
     - ``vitebsk_csm_tt_025C_1v80.lib``
     - 621,842
   * - Timing model, ff
     - ``vitebsk_csm_ff_n40C_1v95.lib``
     - 636,364
   * - Parasitics, ss
     - ``vitebsk_csm_ss_100C_1v60.spef``
     - 47,411,135
   * - Parasitics, tt
     - ``vitebsk_csm_tt_025C_1v80.spef``
     - 45,389,179
   * - Parasitics, ff
     - ``vitebsk_csm_ff_n40C_1v95.spef``
     - 43,183,179
   * - Timing report, ss
     - ``timing_ss_100C_1v60.rpt``
     - 2,229
   * - Timing report, tt
     - ``timing_tt_025C_1v80.rpt``
     - 2,228
   * - Timing report, ff
     - ``timing_ff_n40C_1v95.rpt``
     - 2,225
   * - Gray-bus report
     - ``gray_bus.rpt``
     - 1,932
   * - Clock-tree report
     - ``clock_tree.rpt``
     - 4,258

::

   Hand-off: 18 views present, Gray buses and clock trees met

Gray-bus report of handoff-2, commit c60a511 (layout of signoff-3). Every one
of the 16 rows is met. The rows below hold the worst bit and the largest
spread at each corner:

::

   Limits: each bit at most 8.0 ns from the launch clock pin to the synchronizer D pin, spread of the bit arrivals at most 1.5 ns

   bus                        corner        bit delays                    worst  spread  result
   u_lane1_rx.write_pointer_q ss_100C_1v60   2.109  2.162  2.047  2.678   2.678   0.626  met
   u_lane3_rx.write_pointer_q ss_100C_1v60   1.887  2.589  2.037  1.750   2.589   0.839  met
   u_lane1_rx.write_pointer_q ff_n40C_1v95   0.736  0.696  0.658  0.891   0.891   0.233  met
   u_lane3_rx.write_pointer_q ff_n40C_1v95   0.619  0.851  0.708  0.614   0.851   0.237  met

Clock-tree report of handoff-2, commit c60a511 (layout of signoff-3):

::

   mode   clock      corner               sinks SRAMs  earliest  insertion    skew    late  limits     result
   func   core_clk   ss_100C_1v60          3368    16     2.299      2.741   0.442   0.201  0.6 / 3.5  met
   func   core_clk   ff_n40C_1v95          3368    16     0.864      1.049   0.185   0.094  0.6 / 3.5  reported
   func   lane0_clk  ss_100C_1v60           325     0     1.629      1.889   0.260   0.089  0.5 / 3.0  met
   func   lane3_clk  ss_100C_1v60           325     0     1.376      1.651   0.274   0.129  0.5 / 3.0  met
   func   hclk       ss_100C_1v60            91     0     1.243      1.426   0.183   0.052  -          reported
   shift  scan_clk   shift_ss_100C_1v60    4759    16     4.312      5.120   0.808   0.354  -          reported
   shift  scan_clk   shift_ff_n40C_1v95    4759    16     1.565      1.966   0.402   0.237  -          reported

The hand-off timing reports of the same run give the same earliest arrival,
insertion and skew for every functional clock at ss and ff.

Reading the views back
----------------------

The test top and its constraints are those of handoff-1, with one register on
``lane1_ctrl[1]``, ``out_ready``, ``haddr[2]``, ``out_data[19]`` and
``hrdata[21]``, each 11.2 um from its pin. The slack in ns at each test
register (differences are model less netlist, as the comparison reports
them):

.. list-table::
   :header-rows: 1

   * - Port
     - Setup ss, model / netlist
     - Hold ss, model / netlist
     - Setup ff, model / netlist
     - Hold ff, model / netlist
     - Port net wire, ss / ff
   * - ``lane1_ctrl[1]``
     - 9.347 / 9.352 (-5 ps)
     - 0.684 / 0.679 (+5 ps)
     - 11.894 / 11.895 (-1 ps)
     - 0.094 / 0.093 (+1 ps)
     - 5.2 / 2.6 ps
   * - ``out_ready``
     - 8.748 / 8.751 (-3 ps)
     - 0.189 / 0.187 (+2 ps)
     - 10.629 / 10.629 (-1 ps)
     - -0.164 / -0.164 (0 ps)
     - 6.0 / 3.1 ps
   * - ``haddr[2]``
     - 17.482 / 17.483 (-1 ps)
     - 1.313 / 1.312 (+1 ps)
     - 18.858 / 18.858 (0 ps)
     - 0.336 / 0.336 (0 ps)
     - 2.4 / 1.2 ps
   * - ``out_data[19]``
     - 5.900 / 5.913 (-14 ps)
     - 4.627 / 4.618 (+9 ps)
     - 9.324 / 9.329 (-5 ps)
     - 1.637 / 1.633 (+4 ps)
     - 9.0 / 4.7 ps
   * - ``hrdata[21]``
     - 15.660 / 15.664 (-4 ps)
     - 3.140 / 3.138 (+2 ps)
     - 18.179 / 18.180 (-1 ps)
     - 1.031 / 1.030 (0 ps)
     - 0.4 / 0.3 ps

The two views agree within 14 ps at ss and 5 ps at ff.

handoff-1 traced the differences to the block's port net. The netlist view
reads that wire as a load alone, because the SPEF ends the net at the port
and the test register lies beyond it, so the model gives the smaller setup
slack and the larger hold slack. This still holds in sign. Every setup
difference is negative or zero and every hold difference positive or zero,
at both corners. Only the unrounded slack of ``haddr[2]`` at ff goes the
other way, where the model's setup slack is 0.1 ps larger. The timer again
warned that loads of the SPEF were not joined to their drivers
by resistors (295 loads on 216 nets).

The size of the differences fits the wire less well than in handoff-1.

- ``lane1_ctrl[1]`` at ss matches its wire (5 ps against 5.2 ps).
- ``out_ready`` and ``haddr[2]`` at ss differ by less than their wire (3 ps
  against 6.0 ps, 1 ps against 2.4 ps). In handoff-1 they matched it.
- ``out_data[19]`` at ss has 5 ps of setup difference beyond its wire, as in
  handoff-1, and ``hrdata[21]`` about 4 ps.

We have not traced the shortfall on the two inputs or the remainder on the
two outputs.

In the netlist view at ss the setup path of ``out_ready`` ends on
``u_framer.pending_q[1]``, where the hand-off timing report of ss ends it.
The setup path of ``lane1_ctrl[1]`` ends on ``u_lane1_rx.pend_valid_q`` at
ss and on the clock gate of ``g_entry[5]`` at ff.

``out_ready`` now meets hold at ss by 0.189 ns and misses it at ff by
0.164 ns, in both views alike. The cause is the one handoff-1 found. The
test top clocks its register at the port, while the budget counts from the
block's mean ``core_clk`` arrival, 2.508 ns at ss and 0.963 ns at ff in the
hand-off timing reports. The chip must clock such registers near that mean
(Vitebsk-CSM integration notes, Clocks).

The models behave as in handoff-1.

- Each hand-off session's log warns that the model writer leaves out
  exceptions that end on inner pins, so the models time ``rst_n`` as a
  synchronous input. The ss model's hold check of ``rst_n`` against
  ``core_clk`` runs from 0.96 to 1.49 ns over its transition table.
- ``hresp`` has no timing arc, and reading each model warned so.

Against handoff-1
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - handoff-1, commit 2522095
     - handoff-2, commit c60a511
   * - Largest read-back difference, ss / ff
     - 13 / 3 ps
     - 14 / 5 ps
   * - ``out_ready`` hold at a register clocked at the port, ss / ff
     - -0.199 / -0.349 ns
     - +0.189 / -0.164 ns
   * - SPEF loads not joined to their drivers
     - 296 on 216 nets
     - 295 on 216 nets
   * - ``core_clk`` insertion / skew / mean, ss
     - 2.982 / 0.533 / 2.676 ns
     - 2.741 / 0.442 / 2.508 ns
   * - ``core_clk`` insertion / skew, ff
     - 1.154 / 0.225 ns
     - 1.049 / 0.185 ns
   * - ``lane0_clk`` to ``lane3_clk`` insertion, ss
     - 1.853, 1.884, 2.432, 2.018 ns
     - 1.889, 1.625, 1.771, 1.651 ns
   * - ``lane0_clk`` to ``lane3_clk`` skew, ss
     - 0.283, 0.335, 0.449, 0.491 ns
     - 0.260, 0.263, 0.262, 0.274 ns
   * - ``hclk`` insertion / skew / mean, ss
     - 1.375 / 0.234 / 1.263 ns
     - 1.426 / 0.183 / 1.332 ns
   * - ``scan_clk`` insertion / skew, shift, ss
     - 5.204 / 0.976 ns
     - 5.120 / 0.808 ns

Not checked
-----------

- The tt views were written but not read back.
- Shift mode has no timing model, so it was not read back.
- The GDS, DEF and database were not read by another tool.
- Only one port of each interface was read back, and the top's own wires
  carry no parasitics.
- The netlist view also warned that 5 nets have no parasitics. The record
  of handoff-1 does not mention this warning, and we did not list the nets.
- The hand-off check was not given bad input on this layout. Its script is
  the one whose failures handoff-1 shows.
