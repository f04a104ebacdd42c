route-3: receiver gates in their regions, tie cells, ECO slew repair
====================================================================

The lane receiver change of commit 44b7547 moved the packing to the pins. The
first layout after it stopped in global routing after repair:

::

   met2            896439        124336           13.87%             0 /  2 / 210
   met4            645784         56377            8.73%             0 /  2 / 151
   Total          3206412        362844           11.32%             2 /  4 / 374
   [ERROR GRT-0232] Routing congestion too high.

Every overflowing gcell lay at x 1,950 to 2,360 um, y 1,550 to 1,660 um, the
mouth of the write channel between columns 2 and 3 just under band N. The nets
there were lane 2's packing and read multiplexers (``a22o``/``a22oi``/``nand4``
gates with generated names) and the repair buffers on them. The lane regions
held only cells named ``u_laneN_rx.*``, which after flat synthesis are the
flops alone, so the gates between the lane's flops drifted into the channel
mouth. Keeping cells out of a 40 um strip above the macros (a trial, not kept)
made it worse, with a total overflow of 870 before repair.

The floorplan now adds to each lane region every gate whose outputs feed only
that region, working back from its flops in four passes (about 690 cells a
lane instead of 513). Global routing then ends with no overflow.

Two smaller fixes followed from sign-off's electrical check on that layout:

- One ``conb_1`` drove the first stage of all 14 reset synchronizers across the
  die (0.81 ns slew). ``repair_tie_fanout`` after global placement gives each
  load its own tie cell.
- A hold buffer on a net that only shift mode drives had 1.33 ns of slew on
  its extracted wires. The ECO stage now repairs slew on the extraction (14
  cells changed, 25 nets routed again, 0 violations).

.. list-table::
   :header-rows: 1

   * - Figure
     - route-2
     - route-3
   * - Global route overflow
     - 1
     - 0
   * - Setup WNS, func, ss
     - +1.077 ns
     - +1.643 ns
   * - Hold WNS, all corners
     - +0.131 ns
     - +0.134 ns
   * - Slew misses at ss
     - 10 pins
     - 0
   * - Antenna (sign-off)
     - 10 nets
     - 0
   * - IR drop, worst rail
     - not run
     - 1.17% (18.7 mV)
   * - core_clk insertion / skew (own clock report)
     - 4.162 / 0.848 ns
     - 3.893 / 0.739 ns
   * - Placed cells (taps and fill aside)
     - 24,494
     - 24,597

Sign-off folders: ``so1`` (structure, antenna, power, equiv, rtl, crossings,
parasitics, clocks), ``so_ir`` and ``so3`` (electrical, slack, antenna) on the
layout of commit 2dc177e. The core clock tree still misses its insertion and
skew targets; see clock-1.
