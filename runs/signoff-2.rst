signoff-2: whole sign-off with the new core clock tree
======================================================

The whole sign-off ran with ``--record`` on the layout of the flow at commit
d9fc5ee (folder ``full3``, 16 minutes on 15 cores), after the clock tree change of
clock-2, and passed again:

::

   PASS  clocks       25 of 25 items passed
   PASS  lvs          10 of 10 items passed, 571 s
   figures: ... power_mw=107.24 period_ns=11.574 setup_slack_ns=1.5249 hold_slack_ns=0.13906 ...
   SIGNOFF PASS vitebsk_csm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``runs/signoff.csv`` now holds this run's figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-1
     - signoff-2
   * - Setup slack, worst of both modes
     - +1.643 ns
     - +1.525 ns
   * - Hold slack, worst of both modes and all corners
     - +0.134 ns
     - +0.139 ns
   * - Clock slew at register pins, tt (sign-off)
     - not noted
     - 129 ps
   * - Power at ss, workload activity
     - 107.75 mW
     - 107.24 mW
   * - IR drop, worst rail
     - 1.17%
     - 1.17% (18.7 mV)
   * - Placed cells, taps and fill aside
     - 24,597
     - 24,199
   * - core_clk insertion / skew at ss (own clock report)
     - 3.893 / 0.739 ns
     - 2.982 / 0.533 ns
   * - Gray buses, worst bit / spread at ss
     - 2.686 / 0.990 ns
     - 2.619 / 0.641 ns

The project's own checks on this layout (``make checks``) all pass: Gray buses
(0.862 / 0.206 ns at ff), clock trees (lanes 1.853 to 2.432 ns of insertion and
0.283 to 0.491 ns of skew), scan shift through 8 chains of 4,743 flops, the
four-state check, and utilization (46.01% at the floorplan, 47.50% final).
