handoff-10: hand-off views of the deep-store derivative, read back
===================================================================

``make handoff BLOCK=vitebsk_csm_deep`` and ``make read-back
BLOCK=vitebsk_csm_deep`` ran in the working checkout at commit d677b05, on a
layout whose final DEF is byte for byte that of signoff-11's clean checkout
at the same commit (MD5 44734d43f918a45efe0887770f926e49). A first hand-off
at commit 0d60eb8, on the layout before the ECO stage's area recovery (MD5
c1996a7e...), gave the same views with the figures in brackets below. The views are those of the 86.4 MHz
grade alone, and the Liberty model and abstract come from that grade's
session. Each corner's views were written in a session of its own.

::

   Hand-off: 18 views present, Gray buses and clock trees met     (deep-store derivative, 86.4 MHz)

Clock arrivals at ss from the hand-off timing report (ns):

.. list-table::
   :header-rows: 1

   * - Clock
     - Earliest / insertion / skew / mean
   * - ``core_clk``
     - 2.796 / 3.297 / 0.501 / 3.023 (2.801 / 3.297 / 0.496 / 3.027)
   * - ``lane0_clk`` to ``lane3_clk``
     - 1.618 to 1.683 / 1.830 to 1.901 / 0.203 to 0.218 / 1.721 to 1.786
   * - ``hclk``
     - 2.370 / 2.691 / 0.321 / 2.535 (2.374 / 2.698 / 0.324 / 2.540)

The ``core_clk`` mean is 0.27 ns later than the 1.6:1 block's 2.749 ns, and
the ``hclk`` mean 0.85 ns later than its 1.695 ns (run handoff-9), so the
chip's registers on these ports count from later arrivals. The cause of the
later ``hclk`` tree was not looked into.

The read-back timed the test top against the abstract and models and against
the routed netlist at 11.574 ns. They agreed within 12 ps at ss
(``out_data[19]``) and 6 ps at ff (``out_ready``), against 9 and 4 ps before
the area recovery. A register clocked at the port with no tree of its own
missed hold on ``out_ready`` by 0.87 ns at ss and 0.52 ns at ff, and one
launching ``lane1_ctrl[1]`` with no delay outside, below the lanes' 1.5 ns
minimum budget, missed hold by 0.02 ns at ss and 0.12 ns at ff.

The spare clock listing names a tree net that leads the registers' median by
0.33 to 0.60 ns for 62 of the 68 islands. The six lane-band islands' gates
find no such net of their lane's tree, and the listing says so.

Not run: the hand-off of the 1.6:1 block and the square derivative, whose
layouts are those of release 1.7 (run handoff-9).
