handoff-13: hand-off views of the three layouts of release 1.11, read back
==========================================================================

``make handoff`` and ``make read-back``, then the same with
``BLOCK=vitebsk_csm_sq`` and ``BLOCK=vitebsk_csm_deep``, ran in the clean
checkout of run release-12 at commit e8ea693, on the layouts that run built
there (final DEF MD5 d675fb7a..., e0ca7117... and 9eb4dd5d...). The
derivatives' layouts are byte for byte release 1.10's. Each corner's views
were written in a session of its own. The hand-off check now also judges
every port timing report.

::

   Hand-off: 22 views present, Gray buses and clock trees met, port budgets met in 6 timing reports   (1.6:1, both grades)
   Hand-off: 18 views present, Gray buses and clock trees met, port budgets met in 3 timing reports   (square derivative, 100 MHz)
   Hand-off: 18 views present, Gray buses and clock trees met, port budgets met in 3 timing reports   (deep-store derivative, 86.4 MHz)

Every make command ended with ``rc=0``. The derivatives' timing reports,
clock-tree, Gray-bus and spare clock reports and read-back comparisons are
byte for byte those of handoff-12.

Port timing
-----------

Slack inside the budgets of the integration notes, from the hand-off timing
reports, with handoff-12's in brackets where it differs (ns):

.. list-table::
   :header-rows: 1

   * - Interface
     - 1.6:1, 86.4 MHz, ss / ff setup
     - 1.6:1, 100 MHz, ss / ff setup
     - 1.6:1 hold, ss / ff
   * - ``out_ready``
     - +1.757 / +4.261 (+1.429 / +4.171)
     - +0.231 / +2.735 (-0.097 / +2.645)
     - +1.139 / +0.306 (+1.310 / +0.348)
   * - Merged outputs
     - +3.858 / +5.311
     - +2.332 / +3.785
     - +0.996 / +0.326 (+0.995 / +0.326)
   * - Lane inputs, worst lane
     - +1.371 / +4.618
     - the same
     - +0.489 / +1.061
   * - AHB-Lite inputs, ``hresetn``, outputs
     - +8.093, +8.693, +7.773 / +9.677, +9.804, +9.526
     - the same
     - +0.728, +0.860, +1.372 / +0.170, +0.291, +0.442

The square layout keeps +0.211 ns on ``out_ready`` at ss and the deep-store
layout +1.738 ns, as before. ``rst_n`` has its recovery timed in every
report and no hold path.

Clock arrivals
--------------

The 1.6:1 layout's arrivals at ss are release 1.10's but for the latest
``hclk`` register, 1 ps earlier: ``core_clk`` 2.655 / 3.083 / 0.428 /
2.865 ns (earliest, insertion, skew, mean) and ``hclk`` 1.457 / 1.641 /
0.185 / 1.549 ns. The SRAM clock pins lie -0.068 to +0.025 ns from the
registers' median late arrival of 3.003 ns (-0.070 to +0.023 ns from
3.005 ns).

Read-back
---------

The largest difference between the model view and the routed netlist,
model less netlist, is 11 ps at ss and 3 ps at ff in the 1.6:1 layout at
both periods (``out_data[19]``), 5 and 1 ps in the square layout and 14 and
6 ps in the deep-store layout, as in handoff-12. A test register clocked at
the ``out_ready`` pin with no tree of its own misses hold by 0.79 ns at ss
and 0.50 ns at ff in the 1.6:1 layout, on the path into
``u_framer.out_data_q[11]`` (0.76 and 0.46 ns into
``u_framer.pending_q[0]`` in handoff-12). The other hold figures are those
of handoff-12.

Not run
-------

- The tt views were written but not read back.
- The GDS, DEF and database were not read by another tool.
