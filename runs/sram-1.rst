sram-1: trial layouts with the SRAM clock gates
===============================================

Both layouts were laid out in the working checkout from the gated RTL
(commit d208ee0) with ``make layout`` and ``make layout BLOCK=vitebsk_csm_sq``
(8 threads), each trial judged at the tree stage before routing, and on the
routed layout by the project's clock-tree report (``make clock-report``),
which counts the early and late derates. Times are at ss, at 10.0 ns. The
placement of release 1.6 differs from release 1.5's throughout (median cell
move 304 um in the 1.6:1 layout), since the netlist changed, so the trees
were built anew.

Tree stage
----------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - 1
     - Each SRAM gate's clock pin off the core net for the build, a branch
       of its own from a trunk net at least 1.35 ns ahead of the registers'
       median (release 1.5's 1.0 ns and the gate), delay cells at the gate's
       clock pin
     - Only the root net and one level-3 net qualified, branches of up to
       2,016 um. ``u_store0.u_bank0.u_macro/clk1`` came 0.268 ns late, core
       skew 0.647 ns against the 0.54 ns target. The core tree came 0.34 ns
       deeper than release 1.5's (median 3.443 against 3.102 ns), with 285
       leaf buffers against 390
   * - 2
     - A repeater every 500 um on long branches
     - Worse: the repeaters' own delay and the legalizer's moves took the
       latest SRAM pin to 4.380 ns. Dropped
   * - 3
     - The tap's lead follows the branch: 0.8 ns, the gate's 0.35 ns and
       0.6 ns a millimetre, and nets of the falling edge tapped by a
       ``clkinv_1``
     - Measured branch and gate delays were 1.02 to 1.15 ns at 100 to
       240 um and 2.20 ns at 2,041 um, within 0.15 ns of the lead. Every SRAM
       pin within -0.03 to +0.08 ns of the median. Core skew 0.601 ns,
       insertion 3.664 ns, over the 3.5 ns limit: the tree itself was deep
   * - 4, 5
     - Sink clusters of 16 and of 12 (24 before)
     - 16: 370 leaves, insertion 3.260 ns, skew 0.485 ns. 12: 322 leaves,
       3.231 / 0.492 ns. Both met the target, and 16 was taken. The
       derivative with 16: 3.428 / 0.500 ns

Routed layout
-------------

The core tree's skew on the extracted wires, by the project's clock-tree
report, with the limit of 0.6 ns and the aim of at least 40 ps of room:

.. list-table::
   :header-rows: 1

   * - Trial
     - ECO stage
     - 1.6:1 layout
     - Derivative
   * - 6
     - SRAM pins padded once after the last hold repair (release 1.5), no
       leaf padding in the 1.6:1 layout
     - 0.676 ns: ``u_store3.u_bank1.u_macro/clk0`` 0.178 ns early, the latest
       register 0.21 ns after the median
     - not run
   * - 7
     - SRAM pins padded in a row of cells ahead of the hold repair, leaf
       padding in both layouts to 0.54 ns below the latest register
     - 0.606 ns, 97 leaves padded; a ``clkbuf_1`` before a ``clkbuf_16``
       leaf added 0.28 ns against the 0.12 ns assumed and made a new latest
       register
     - 0.529 ns, 2 leaves padded
   * - 8
     - Each trial buffer timed in place and taken out again if its registers
       would become the latest; the gate's clock pin padded for the inverter
       leaves of a gated tree; aim 0.50 ns in the 1.6:1 layout
     - 0.605 ns. The remover leaves clock buffers in place, so the trial
       buffers are now taken out by hand. The smallest buffer adds 0.26 ns
       before a large leaf, more than many early leaves had below the latest
     - 0.534 ns
   * - 9
     - Aim 0.48 ns and a leaf may come 0.03 ns after the latest register, in
       the 1.6:1 layout
     - 0.583 ns: routing the first round moved leaves by up to 0.07 ns
     - 0.571 ns with the same 0.03 ns, so the derivative keeps none
   * - 10
     - A second round on the new extraction, in which no leaf may come after
       the latest, with its own routing
     - 0.558 ns, 42 ps of room (197 leaves in the first round, 19 in the
       second)
     - 0.534 ns, 66 ps of room (2 leaves, none in the second round)

Trial 10's routed 1.6:1 layout had 8 pins over the 0.75 ns slew limit at ss:
the 2,041 um branch of ``u_store0.u_bank0.u_macro/clk1`` on its ``clkbuf_8``
(0.88 ns), and data nets that the removal of hold cells had joined after the
ECO stage's slew repair. A branch longer than 1,200 um now drives its wire
with a ``clkbuf_16``, and the removal comes ahead of the slew repair, which
the second round repeats.

The first sign-off checks on trial 10's layouts (``signoff run --only`` on
slack, electrical, antenna, power and goals) found three more items, each
mended at its cause:

- Setup at 86.4 MHz +1.028 ns at ss against the goal's +1.290 ns, on
  ``lane1_ctrl[1]`` into ``u_lane1_rx.g_entry[7]``'s gate: the flow repairs
  to its 0.15 ns margin, and the lane clocks keep their period at both
  grades. The stages after the tree now repair with 1.2 ns of reserve on the
  lane clocks. Applied at placement as well, the reserve placed the 1.6:1
  layout anew and its tree missed the target (0.615 ns, 3.498 ns), so
  placement keeps the constraints' figure. Result +1.692 ns.
- Hold +0.028 ns at ff in shift on a lane path (``entry_q[13]`` into
  ``word_data_q[13]``) against the goal's +0.05 ns, where the ECO stage read
  +0.116 ns: the ECO stage's margin of 0.11 ns rests on release 1.1's gap of
  0.037 ns. It is now 0.15 ns, and so is the margin of the removal of hold
  cells. Result +0.094 ns (1.6:1) and +0.122 ns (derivative).
- ``u_store1.u_bank0.u_macro/dout1[2]`` at 28.2 fF against its 27.56 fF
  limit in sign-off, 20.5 fF in the flow's extraction. The ECO stage holds
  the SRAM outputs to 0.7 of the limit, which buffered 10 of them.

The core skew of the layouts signed off: 0.593 ns in the 1.6:1 layout, 7 ps
of room, and 0.532 ns in the derivative, 68 ps. The 1.6:1 figure moved
between 0.558 and 0.605 ns over trials 9 and 10 and the three changes above,
which touched no tree setting, because the second round's routing and the
changes' own moves shift leaves by up to 0.07 ns while the smallest
padding step is 0.26 ns. The 40 ps of room is not met in the 1.6:1 layout.

Gray buses
----------

``make gray-report`` on the layouts of the three changes above failed in the
1.6:1 layout: lane 2's read pointer reached a spread of 2.230 ns at ss
(bits at 3.364, 1.208, 1.132 and 1.755 ns), over the 1.5 ns limit, with the
hold margin at 0.15 ns. The hold repair had padded bit 0 far more than the
others in shift mode, the cause also found in release 1.5's derivative
(plan, Clock gates on the SRAM clocks, Result). The ECO stage's second
round now pads the early bits of each bus at the synchronizer's D pin,
each cell timed in place: 8 delay cells in the 1.6:1 layout, after which
that bus has 0.405 ns and the worst bus 0.588 ns at ss; none in the
derivative. No other figure moved.

Global route
------------

Both layouts end global routing with a few gcell edges one track over the
adjusted capacity, all with free tracks, which detailed routing clears with
no violation: 2 edges in the 1.6:1 layout (capacity 5, use 6) in the gcell
row at the bottom edge of ``u_store2.u_bank0``, and 3 in the derivative, two
in the same row at the south-west corners of ``u_store1.u_bank0`` and
``u_store2.u_bank0`` and one in the pacer region above channel 2 (capacity
19, use 20). Each row-1 SRAM's bottom edge, where its write pins stand, lies
1.1 um above a gcell line, so that row keeps a strip of a few tracks under
the halo beside the SRAM's input nets, which keep to met1 to met3 (Routing
and power grid). Four trials of the global route on the same tree-stage
database, not committed:

- met1 and met3 taken out of those gcell rows by region adjustments: the
  report and the overflow did not change;
- the met1 reserve for pin access kept only between the SRAMs and their
  halos: 34 edges over;
- 100 rounds against congestion in place of the router's early end: the
  router still ended after 15 rounds with the same edges;
- no met1 reserve at all: 60 edges short of tracks.

The rows were not moved, since the SRAM rows' position on the 6.9 um grid
is the one that routed in release 1.0 (Macros), and a move would change
both floorplans. The overflow is listed open.
