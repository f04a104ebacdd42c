clock-3: lane trees inside their bands, SRAM taps and smaller gate copies
=========================================================================

On the clock-2 layout lane 3 met its skew limit by 9 ps and ``core_clk`` by
67 ps. We traced both to where the tree cells stood and aimed every tree at a
target a tenth inside its limit.

Cause
-----

The lane bands are region fences, and the tree builder puts a new cell on a
legal site only, so not one cell of a lane tree stood inside its band. Every
lane buffer stood in the channel tops just below the band, at y 1,591 to
1,648 um, beside the column's macro. Lane 3's registers reach x 2,702 um, but
its leaves stood in ch3 (x 2,219 to 2,277 um) and two in ch4, so a leaf such
as ``clkbuf_leaf_7`` at (2,238, 1,648) drove registers up to 500 um away.
Lane 2's root stood in ch2 at x 1,568 um and its next stage in ch3 at x
2,058 um, which gave it 2.43 ns of insertion. The registers of lanes 0 and 1
lie close to ch1 and ch2, so their leaves were nearer. Lane 3's earliest sink,
``u_lane3_reset_sync.sync_q``, lies in ch3 itself beside the displaced
leaves, and its latest, the elastic buffer entries of ``g_entry[0]`` near
x 2,600 um, sit at the far end of those leaf wires.

The own clock report and the flow's final report read the same 325 sinks
(every register of the clock, the reset synchronizer included) on the same
extraction. The report takes the earliest early arrival, derated by 0.95,
from the latest late one, derated by 1.05, while the final report gives the
spread of late arrivals without derates. For lane 3 that is
1.05 x 1.922 - 0.95 x 1.608 = 0.491 ns against 1.922 - 1.608 = 0.314 ns. The
report's skew therefore exceeds the spread by a tenth of the mean insertion,
0.18 ns on lane 3 and 0.22 ns on lane 2, so a long tree costs skew twice.

On ``core_clk`` the far SRAM clock pins took a buffer beside the macro, fed
from the nearest net above a buffer leaf. Two such nets each took two of
these buffers with 344 to 706 um of wire, and they also fed 21 and 27 clock
gate copies. At the tree stage their edge at the gate pins had slowed to 0.41
and 0.34 ns, and the registers behind those gates came about 0.2 ns after
most others. Gate copies with five or six registers were also about 70 ps later
than single-register copies, because the tree reaches every gate at about the
same time.

Fix
---

- The bands are lifted for the tree build and set again afterwards, with
  every tree cell that stands in a band as a member (``flow/cts.tcl``). The
  lane trees now stand among their registers, and so do the core leaves of
  the read sides in band N.
- A far SRAM clock pin gets a pair of ``clkinv_8``, the first at the tap and
  the second beside the macro. A single ``clkbuf_16`` at the tap was tried
  first. It gave 0.501 ns of routed core skew but left 180 ps of slew at
  ``u_store1.u_bank1.u_macro/clk0`` at tt, over the 150 ps that sign-off
  allows, and was dropped.
- A clock gate copy drives three registers at most instead of six, which
  makes 1,165 local groups instead of 995.
- The skew targets, 0.54 ns for ``core_clk`` and 0.45 ns for each lane, stand
  in ``flow/settings.tcl``, and the clock tree stage measures every tree at ss
  as the clock report does and stops on a miss. With lane 3's target set to
  0.20 ns the stage stopped as expected::

     Clock tree: lane3_clk insertion 1.641 ns, skew 0.267 ns at ss_100C_1v60, target 0.20 ns, MISSED
     clock trees over their skew target at ss_100C_1v60: lane3_clk

Each step was judged at the tree stage, from the same placement, with the
report's count on placement estimates at ss.

.. list-table::
   :header-rows: 1

   * - Tree stage trial
     - core_clk skew (ns)
     - Lane 0 to 3 skew (ns)
     - Kept
   * - clock-2 flow
     - 0.551
     - 0.282, 0.332, 0.394, 0.456
     - reference
   * - Bands lifted for the build
     - 0.559
     - 0.245, 0.253, 0.238, 0.256
     - yes
   * - Also trees below the gates
     - 0.695
     - 0.269, 0.298, 0.238, 0.271
     - no
   * - SRAM buffer at the tap
     - 0.421
     - as above
     - no, slew at tt
   * - SRAM inverter pair
     - 0.450
     - as above
     - yes
   * - Gate copies as leaves of the tree
     - 0.450
     - as above
     - no change
   * - Gate copies of three registers
     - 0.421
     - 0.264, 0.262, 0.245, 0.267
     - yes

Results
-------

The whole layout was built with these changes, and the clock report, the
Gray-bus report and the final timing report were read on it. The clock tree
stage printed:

::

   Clock tree: core_clk insertion 2.804 ns, skew 0.421 ns at ss_100C_1v60, target 0.54 ns, met
   Clock tree: lane3_clk insertion 1.641 ns, skew 0.267 ns at ss_100C_1v60, target 0.45 ns, met

and the clock report on the routed layout:

::

   func   core_clk   ss_100C_1v60          3368    16     2.299      2.741   0.442   0.201  0.6 / 3.5  met
   func   lane2_clk  ss_100C_1v60           325     0     1.509      1.771   0.262   0.103  0.5 / 3.0  met
   func   lane3_clk  ss_100C_1v60           325     0     1.376      1.651   0.274   0.129  0.5 / 3.0  met

Insertion and skew are the clock report's, in ns, on the routed layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - clock-2
     - clock-3
   * - core_clk at ss
     - 2.982 / 0.533
     - 2.741 / 0.442
   * - core_clk at ff
     - 1.154 / 0.225
     - 1.049 / 0.185
   * - lane0_clk at ss
     - 1.853 / 0.283
     - 1.889 / 0.260
   * - lane0_clk at ff
     - 0.676 / 0.115
     - 0.662 / 0.094
   * - lane1_clk at ss
     - 1.884 / 0.335
     - 1.625 / 0.263
   * - lane1_clk at ff
     - 0.694 / 0.133
     - 0.594 / 0.108
   * - lane2_clk at ss
     - 2.432 / 0.449
     - 1.771 / 0.262
   * - lane2_clk at ff
     - 0.863 / 0.168
     - 0.628 / 0.092
   * - lane3_clk at ss
     - 2.018 / 0.491
     - 1.651 / 0.274
   * - lane3_clk at ff
     - 0.744 / 0.187
     - 0.603 / 0.100
   * - hclk at ss (reported only)
     - 1.375 / 0.234
     - 1.426 / 0.183
   * - Setup / hold WNS, func, ss
     - +1.501 / +0.528
     - +1.546 / +0.511
   * - Setup / hold WNS, shift, ss
     - +15.736 / +0.512
     - +15.864 / +0.491
   * - Setup / hold WNS, func, ff
     - +4.106 / +0.137
     - +4.172 / +0.138
   * - Setup / hold WNS, shift, ff
     - +17.546 / +0.137
     - +17.577 / +0.138
   * - Worst hold at the lane inputs, ff
     - +0.201 (lane 1)
     - +0.152 (lane 2)
   * - Worst clock pin slew at tt
     - 143 ps
     - 134 ps
   * - Cells, cell area
     - 24,199, 288,070 um2
     - 24,444, 290,594 um2

Setup and hold WNS come from the flow's final report, each the worst over the
clocks of that mode and corner. The lane input hold and the tt slew were read
by a timing query of the final layout at each corner, outside the flow. Every
lane input meets hold at ff, and routing and extraction left no pin over its
slew, capacitance or fanout limit at either corner (7 at ss on clock-2). The
eight Gray pointer buses met their limits at both corners.

The lane insertion came out at 1.63 to 1.89 ns at ss, not the 1.2 ns that
the plan takes for the lane hold window. Hold at the lane inputs is still met
at ss, by +0.491 ns at worst (lane 2).

Not checked
-----------

- Sign-off was not run on this layout, so its clock, slack and electrical
  checks are still to come. The tt clock slew above is our own query.
- The scan shift simulation and the hand-off views were not made again,
  although the netlist gained 170 gate copies, and 14 SRAM clock inverters
  took the place of 7 buffers.
- The trees were built from one placement only. How far the margins move
  with placement is not known.
- At the tree stage the SRAM pins fed by inverter pairs span 0.17 ns. The
  pin 258 um from its tap is the earliest sink of ``core_clk`` there, and the
  pin 729 um away the latest. The pair has no means to match its delay to the
  length of its wire.
- Legalizing the ``scan_clk`` repeaters after their straight-line placement
  still moves one by up to 330 um, as on clock-2. scan_clk is only reported.
