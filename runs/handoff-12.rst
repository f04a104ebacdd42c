handoff-12: hand-off views of the three layouts of release 1.10, read back
==========================================================================

``make handoff`` and ``make read-back``, then the same with
``BLOCK=vitebsk_csm_sq`` and ``BLOCK=vitebsk_csm_deep``, ran in the clean
checkout of run release-11 on the layouts that run built there: the 1.6:1
and deep-store layouts at commit ec0f8df (final DEF MD5 cf7e5f66... and
9eb4dd5d...) and the square layout at commit 85b0eb6 (e0ca7117...), which
changes only the square layout's settings. Each corner's views were written
in a session of its own.

::

   Hand-off: 22 views present, Gray buses and clock trees met     (1.6:1, both grades)
   Hand-off: 18 views present, Gray buses and clock trees met     (square derivative, 100 MHz)
   Hand-off: 18 views present, Gray buses and clock trees met     (deep-store derivative, 86.4 MHz)

Every make command ended with ``rc=0``. With the spare clock listing the
derivatives' folders hold 19 files each.

Clock arrivals
--------------

Arrivals at ss from the hand-off timing reports, with release 1.9's in
brackets (run handoff-11). The mean is the arrival that the port budgets
count from.

.. list-table::
   :header-rows: 1

   * - Layout
     - ``core_clk`` earliest / insertion / skew / mean (ns)
     - ``hclk`` earliest / insertion / skew / mean (ns)
   * - 1.6:1
     - 2.655 / 3.083 / 0.428 / 2.865 (2.729 / 3.184 / 0.455 / 2.952)
     - 1.457 / 1.642 / 0.185 / 1.549 (1.472 / 1.665 / 0.194 / 1.565)
   * - Square
     - 2.635 / 3.116 / 0.480 / 2.886 (2.696 / 3.161 / 0.465 / 2.920)
     - 1.698 / 1.999 / 0.301 / 1.880 (1.458 / 1.658 / 0.200 / 1.564)
   * - Deep-store
     - 2.665 / 3.160 / 0.495 / 2.945 (2.767 / 3.289 / 0.522 / 3.020)
     - 2.067 / 2.413 / 0.346 / 2.246 (2.098 / 2.360 / 0.262 / 2.231)

The chip's registers on the merged output, ``out_ready`` and the core side
of the AHB-Lite ports count from about 2.87, 2.89 and 2.95 ns at ss. The
square layout's ``hclk`` tree reaches its registers 0.32 ns later on average
than in release 1.9, and the deep-store layout's 0.70 ns later than the
1.6:1 block's; neither cause was looked into.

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
     - Release 1.9, ss / ff (ps)
   * - 1.6:1, both periods
     - 11 (``out_data[19]``, setup)
     - 3 (``out_data[19]``)
     - 11 / 3
   * - Square, 10.0 ns
     - 5 (``out_data[19]``, setup)
     - 1
     - 4 / 1
   * - Deep-store, 11.574 ns
     - 14 (``out_data[19]``, setup)
     - 6 (``out_ready``, hold)
     - 17 / 5

Hold at each test register by the model view, as the miss or as the slack
where it is met, with release 1.9's in brackets (ns):

.. list-table::
   :header-rows: 1

   * - Port
     - 1.6:1, ss / ff
     - Square, ss / ff
     - Deep-store, ss / ff
   * - ``out_ready``
     - 0.76 / 0.46 (1.00 / 0.54)
     - 1.39 / 0.62 (1.00 / 0.55)
     - 0.58 / 0.44 (0.87 / 0.50)
   * - ``lane1_ctrl[1]``, no delay outside
     - met, +0.86 / +0.13
     - 0.07 / 0.14 (0.03 / 0.13)
     - met at ss (+0.19) / 0.08 (the same)
   * - ``haddr[2]``
     - met, +0.93 / +0.22
     - 0.05 / 0.09 (met, +0.32 / +0.03)
     - met, +0.45 / +0.05 (met at ss / 0.04)

The lane register launches with no delay outside, below the lanes' 1.5 ns
minimum budget, and the AHB-Lite one with no clock tree against the square
and deep-store layouts' late ``hclk`` trees.

Spare clocks
------------

.. list-table::
   :header-rows: 1

   * - Layout
     - Islands named
     - Lead (ns)
     - Islands more than 700 um from their net
   * - 1.6:1
     - 42 of 42
     - 0.333 to 0.589
     - 8, 802 to 1,221 um (``ch0r2s`` the farthest)
   * - Square
     - 36 of 37
     - 0.442 to 0.552
     - 4, 706 to 906 um (``south3``)
   * - Deep-store
     - 66 of 68
     - 0.419 to 0.598
     - 13, 701 to 1,288 um (``ch4south``)

Every island of the 1.6:1 layout now has a net. In the deep-store layout
``lane1w`` and ``lane1e`` find no net of the lane 1 tree with a lead of 0.33
to 0.60 ns, and the listing says so. The square listing leaves out
``region_register_file``, as before.

Not run
-------

- The tt views were written but not read back.
- The GDS, DEF and database were not read by another tool.
