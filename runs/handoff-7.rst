handoff-7: hand-off views of the derivative, read back
======================================================

``make handoff BLOCK=vitebsk_csm_sq`` and ``make read-back BLOCK=vitebsk_csm_sq``
ran in the working checkout at commit 93a4d79 on the derivative's layout,
whose final DEF is byte for byte that of signoff-8's clean checkout (MD5
e5939d664fa3836e708ab17e3d6effef). The GDS differs from the clean
checkout's in 1,460 bytes; both are streamed from that DEF. The routed
database, DEF and GDS in the hand-off folder are those of the build folder
(compared with ``cmp``).

::

   Hand-off: 18 views present, Gray buses and clock trees met

The derivative has the 100 MHz grade only, so each corner ran in one session
of its own, three sessions, and the hand-off holds one functional constraint
file and one port timing report per corner.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Bytes
   * - Routed database and DEF
     - ``6_final.odb``, ``6_final.def``
     - 134,475,512 and 63,156,310
   * - GDS
     - ``vitebsk_csm.gds``
     - 75,332,582
   * - Netlist, abstract
     - ``vitebsk_csm.v``, ``vitebsk_csm.lef``
     - 3,604,429 and 110,078
   * - Constraints
     - ``vitebsk_csm_func_100.sdc``, ``vitebsk_csm_shift.sdc``
     - 275,803 and 100,641
   * - Timing models
     - ``vitebsk_csm_ss_100C_1v60.lib``, ``_tt_025C_1v80.lib``, ``_ff_n40C_1v95.lib``
     - 539,245, 632,207 and 635,146
   * - Parasitics
     - the three SPEF files
     - 44,427,361, 42,640,016 and 40,640,828
   * - Reports
     - ``gray_bus.rpt``, ``clock_tree.rpt``, ``timing_CORNER_100.rpt``
     - 1,942, 4,852 and about 2,250 each

The abstract puts the lane and output pins on met3 at the west and east
edges and the AHB-Lite, core and test pins on met2 at the north and south
edges, in the order of the Vitebsk-CSM interface specification, Derivative in
a square slot. Port timing at ss and ff (``timing_*_100.rpt``):

::

   clock       sinks  earliest  insertion    skew    mean      (ss)
   core_clk     3369     2.624      3.216   0.592   2.897
   lane0_clk     325     1.438      1.673   0.236   1.545
   hclk           91     1.509      1.725   0.216   1.619

   interface            setup (ss)  hold (ff)
   lane 0 to 3 inputs   +2.883 to +3.416   +1.088 to +1.325
   merged outputs       +2.733             +0.218
   out_ready            +0.348             +0.247
   AHB inputs           +7.139             +0.288
   AHB outputs          +7.982             +0.364

The read-back timed the test top in ``tests/cases`` at ss and ff at 10.0 ns,
once with the abstract and the models and once with the routed netlist and
its SPEF. The model and the netlist agreed within 4 ps at ss and 1 ps at ff
on the five ports read (``lane1_ctrl[1]``, ``out_ready``, ``haddr[2]``,
``out_data[19]``, ``hrdata[21]``).

Not checked: the tt views were written but not read back, shift mode has no
timing model, and the views were not read by another tool.
