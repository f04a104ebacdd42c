handoff-11: hand-off views of the three layouts of release 1.9, read back
=========================================================================

``make handoff`` and ``make read-back``, then the same with
``BLOCK=vitebsk_csm_sq`` and ``BLOCK=vitebsk_csm_deep``, ran in the working
checkout, the 1.6:1 block's at commit 8f1f505 and the derivatives' at
9577a87, which adds only pictures to d7ae2eb. Between 8f1f505 and d7ae2eb
only the ECO stage's island move, which the 1.6:1 layout does not use, the
pending list and a run record changed. The final DEFs are those that runs
clock-5, square-2 and deep-2 left in the build folder (MD5
8979c84d0c04ff87da0fb3f0dda88938 for the 1.6:1 block,
7fbdf3b9f9fa77c01ae97f24830d3ceb for the square derivative and
413c4f6d99fb66ba832411be84a8acff for the deep-store derivative), and run
release-10 signs off the same layouts from a clean checkout of d7ae2eb.
Each corner's views were written in a session of its own.

::

   Hand-off: 22 views present, Gray buses and clock trees met     (1.6:1, both grades)
   Hand-off: 18 views present, Gray buses and clock trees met     (square derivative, 100 MHz)
   Hand-off: 18 views present, Gray buses and clock trees met     (deep-store derivative, 86.4 MHz)

Every make command ended with ``rc=0``. With the spare clock listing the
derivatives' folders hold 19 files each.

Clock arrivals
--------------

Arrivals at ss from the hand-off timing reports, with release 1.8's in
brackets (runs handoff-9 and handoff-10). The mean is the arrival that the
port budgets count from. At ss and ff the figures agree to the picosecond
with each layout's clock-tree report.

.. list-table::
   :header-rows: 1

   * - Layout
     - ``core_clk`` earliest / insertion / skew / mean (ns)
     - ``hclk`` earliest / insertion / skew / mean (ns)
   * - 1.6:1
     - 2.729 / 3.184 / 0.455 / 2.952 (2.528 / 2.968 / 0.440 / 2.749)
     - 1.472 / 1.665 / 0.194 / 1.565 (1.594 / 1.799 / 0.205 / 1.695)
   * - Square
     - 2.696 / 3.161 / 0.465 / 2.920 (2.563 / 3.034 / 0.471 / 2.798)
     - 1.458 / 1.658 / 0.200 / 1.564 (1.537 / 1.711 / 0.174 / 1.622)
   * - Deep-store
     - 2.767 / 3.289 / 0.522 / 3.020 (2.796 / 3.297 / 0.501 / 3.023)
     - 2.098 / 2.360 / 0.262 / 2.231 (2.370 / 2.691 / 0.321 / 2.535)

The new core trees of the 1.6:1 and square layouts put their registers
0.20 and 0.12 ns later on average than release 1.8's, so the chip's
registers on the merged output, ``out_ready`` and the core side of the
AHB-Lite ports count from about 2.95 and 2.92 ns at ss. The deep-store
layout's ``hclk`` tree still reaches its registers 0.67 ns later on average
than the 1.6:1 block's, and its cause was not looked into.

Read-back
---------

The read-back timed the test top, one register at each port, against the
abstract and models and against the routed netlist. The largest difference
between the two views, model less netlist:

.. list-table::
   :header-rows: 1

   * - Layout
     - At ss (ps)
     - At ff (ps)
     - Release 1.8, ss / ff (ps)
   * - 1.6:1, both periods
     - 11 (``out_data[19]``, setup)
     - 3 (``out_data[19]``)
     - 9 / 3
   * - Square, 10.0 ns
     - 4 (``out_data[19]`` and ``hrdata[21]``, setup)
     - 1
     - 4 / 1
   * - Deep-store, 11.574 ns
     - 17 (``out_data[19]``, setup)
     - 5 (``out_data[19]``)
     - 12 / 6

The models give less setup slack than the netlist, and the largest
differences fall on the ports with the longest port wire (``out_data[19]``,
8.7 ps of wire in the 1.6:1 block and 14.8 ps in the deep-store
derivative).

Lines from ``compare_ss_100C_1v60_86.txt`` of the 1.6:1 block::

   port           setup mod setup net diff ps    hold mod  hold net diff ps     wire ps
   out_ready          9.770     9.774      -5      -0.998    -1.003       5         4.4
   out_data[19]       6.097     6.108     -11       4.361     4.356       5         8.7

Some test registers miss hold, since they are clocked at the port pin with
no tree of their own, and the block's registers see their clock a tree's
insertion later. Hold at each test register by the model view, as the miss
or as the slack where it is met, with release 1.8's misses in brackets (ns):

.. list-table::
   :header-rows: 1

   * - Port
     - 1.6:1, ss / ff
     - Square, ss / ff
     - Deep-store, ss / ff
   * - ``out_ready``
     - 1.00 / 0.54 (0.72 / 0.47)
     - 1.00 / 0.55 (1.09 / 0.56)
     - 0.87 / 0.50 (0.87 / 0.52)
   * - ``lane1_ctrl[1]``, no delay outside
     - met, +0.66 / +0.10
     - 0.03 / 0.13 (0.06 at ff)
     - met at ss (+0.09) / 0.08 (0.02 / 0.12)
   * - ``haddr[2]``
     - met, +0.66 / +0.13
     - met, +0.32 / +0.03
     - met at ss (+0.03) / 0.04

The lane register launches with no delay outside, below the lanes' 1.5 ns
minimum budget, and the AHB-Lite one with no clock tree against the
deep-store layout's late ``hclk`` tree. The ``out_ready`` miss of the 1.6:1
block grew by 0.28 ns at ss with its later core tree.

Spare clocks
------------

The spare clock listing (``spare_clocks.rpt``) names, for each island's
clock gate, a tree net of the rising edge that leads the registers' median
by 0.33 to 0.60 ns, and its distance from the island.

.. list-table::
   :header-rows: 1

   * - Layout
     - Islands named
     - Lead (ns)
     - Islands more than 700 um from their net
   * - 1.6:1
     - 40 of 42
     - 0.405 to 0.597
     - 8, 809 to 1,261 um (``ch0r2s`` the farthest)
   * - Square
     - 36 of 37
     - 0.415 to 0.530
     - 4, 871 to 955 um (``ch4south``)
   * - Deep-store
     - 68 of 68
     - 0.352 to 0.599
     - 15, 706 to 1,179 um (``ch4south``)

In the 1.6:1 layout ``lane3w`` and ``lane3e`` find no net of the lane 3
tree with that lead, and the listing says so. The square listing leaves out
``region_register_file``, as before. Every lane-band island of the
deep-store layout now has a net of its lane's tree.

Not run
-------

- The hand-off in the clean checkout. The views were written from the
  working checkout's layouts, which are byte for byte those of run
  release-10.
- The tt views were written but not read back.
- The GDS, DEF and database were not read by another tool.
