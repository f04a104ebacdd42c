handoff-14: hand-off views of the three layouts of release 1.12, read back
==========================================================================

``make handoff`` and ``make read-back``, then the same with
``BLOCK=vitebsk_csm_sq`` and ``BLOCK=vitebsk_csm_deep``, ran in the clean
checkout of run release-13 at commit bda4904, on the layouts that run built
there (final DEF MD5 ebee47c5..., 308d7924... and 9a02b889...). Each
corner's views were written in a session of its own.

::

   Hand-off: 22 views present, Gray buses and clock trees met, port budgets met in 6 timing reports   (1.6:1, both grades)
   Hand-off: 18 views present, Gray buses and clock trees met, port budgets met in 3 timing reports   (square derivative, 100 MHz)
   Hand-off: 18 views present, Gray buses and clock trees met, port budgets met in 3 timing reports   (deep-store derivative, 86.4 MHz)

Every make command ended with ``rc=0``. The clock-tree reports that the
hand-off check reads judge the limits, which every layout meets; the goals
that the layouts miss are listed in ``tb/pending``.

Port timing
-----------

Slack inside the budgets of the integration notes, from the hand-off timing
reports, with handoff-13's in brackets (ns):

.. list-table::
   :header-rows: 1

   * - Interface
     - 1.6:1, 86.4 MHz, ss / ff setup
     - 1.6:1, 100 MHz, ss / ff setup
     - 1.6:1 hold, ss / ff
   * - ``out_ready``
     - +1.838 / +4.265 (+1.757 / +4.261)
     - +0.312 / +2.739 (+0.231 / +2.735)
     - +1.296 / +0.372 (+1.139 / +0.306)
   * - Merged outputs
     - +3.833 / +5.288 (+3.858 / +5.311)
     - +2.307 / +3.762 (+2.332 / +3.785)
     - +1.113 / +0.311 (+0.996 / +0.326)
   * - Lane inputs, worst lane
     - +1.875 / +4.716 (+1.371 / +4.618)
     - the same
     - +0.603 / +1.096 (+0.489 / +1.061)
   * - AHB-Lite inputs, ``hresetn``, outputs
     - +8.055, +8.754, +7.892 / +9.631, +9.826, +9.537
     - the same
     - +0.757, +0.772, +1.569 / +0.172, +0.259, +0.467

``out_ready`` keeps +0.335 ns at ss in the square layout at 100 MHz (+0.211)
and +1.835 ns in the deep-store layout at 86.4 MHz (+1.738). ``rst_n`` has
its recovery timed in every report and no hold path.

Clock arrivals
--------------

At ss, earliest / insertion / skew / mean (ns):

.. list-table::
   :header-rows: 1

   * - Clock
     - 1.6:1
     - Square
     - Deep-store
   * - ``core_clk``
     - 2.630 / 3.143 / 0.513 / 2.866
     - 2.526 / 3.046 / 0.521 / 2.759
     - 2.719 / 3.244 / 0.524 / 2.994
   * - ``hclk``
     - 1.556 / 1.747 / 0.191 / 1.653
     - 1.675 / 1.869 / 0.194 / 1.770
     - 2.260 / 2.533 / 0.273 / 2.403

The SRAM clock pins lie -0.068 to +0.094 ns (1.6:1), -0.073 to +0.098 ns
(square) and -0.051 to +0.087 ns (deep-store) from the registers' median
late arrival. The core skew and the latest SRAM pin of each layout miss
their goals and are listed in ``tb/pending``; the skew keeps 0.076 to
0.087 ns to its 0.6 ns limit.

Read-back
---------

The largest difference between the model view and the routed netlist is
10 ps at ss and 3 ps at ff in the 1.6:1 layout at both periods
(``out_data[19]``), 5 and 1 ps in the square layout and 17 and 5 ps in the
deep-store layout. A test register clocked at the port with no tree of its
own misses hold on ``out_ready`` by 0.62 ns at ss and 0.44 ns at ff in the
1.6:1 layout, 1.02 and 0.51 ns in the square layout and 0.85 and 0.50 ns in
the deep-store layout. In the square layout it also misses on
``lane1_ctrl[1]`` by 0.11 and 0.16 ns and on ``haddr[2]`` by 0.07 ns at ff,
and in the deep-store layout on ``haddr[2]`` by 0.02 ns at ff.

Not run
-------

- The tt views were written but not read back.
- The GDS, DEF and database were not read by another tool.
