handoff-9: hand-off views of both layouts with the new core trees, read back
===========================================================================

``make handoff`` and ``make read-back``, then the same with
``BLOCK=vitebsk_csm_sq``, ran in the working checkout at commit 8b0a7f4 on
layouts whose final DEFs are byte for byte those of signoff-10's clean
checkout (MD5 37c901d9d296bf8fd75f473e05e47cf0 for the 1.6:1 layout and
5177156090b278d772b9249a2c33bbfb for the derivative). Each corner's views
were written in a session of its own.

::

   Hand-off: 22 views present, Gray buses and clock trees met     (1.6:1, both grades)
   Hand-off: 18 views present, Gray buses and clock trees met     (derivative, 100 MHz)

Clock arrivals at ss from the hand-off timing reports (ns):

.. list-table::
   :header-rows: 1

   * - Clock
     - 1.6:1 earliest / insertion / skew / mean (1.6)
     - Derivative (1.6)
   * - ``core_clk``
     - 2.528 / 2.968 / 0.440 / 2.749 (2.862 / 3.454 / 0.593 / 3.151)
     - 2.563 / 3.034 / 0.471 / 2.798 (2.907 / 3.439 / 0.532 / 3.171)
   * - ``hclk``
     - 1.594 / 1.799 / 0.205 / 1.695 (1.591 / 1.785 / 0.194 / 1.688)
     - 1.537 / 1.711 / 0.174 / 1.622 (1.536 / 1.712 / 0.176 / 1.623)

The ``core_clk`` mean moved 0.40 ns earlier in the 1.6:1 layout and
0.37 ns in the derivative, so the chip's registers on the merged output,
``out_ready`` and the core side of the AHB-Lite ports count from about
2.75 and 2.80 ns at ss now.

The hand-off's spare clock listing (``spare_clocks.rpt``) names, for each
of the 42 spare clock gates of the 1.6:1 layout and the 36 of the
derivative that the listing names, a tree net of the rising edge that leads the registers' median
by 0.334 to 0.574 ns, and its distance from the island. Most islands have
such a net within a few hundred micrometres, but six islands of the 1.6:1
layout lie 879 to 1,489 um from theirs (``ch0r2s`` the farthest) and three
of the derivative's 762 to 898 um, where the wire takes a good part of the
lead.

The read-back timed a test top with one register at each port against the
abstract and models and against the routed netlist. The models agreed with
the netlist within 9 ps at ss and 3 ps at ff for the 1.6:1 layout (both
periods; 7 and 4 ps in release 1.6), and within 4 ps at ss and 1 ps at ff for
the derivative. A register at the ``out_ready`` pin with no tree of its own
misses hold by 0.72 ns at ss and 0.47 ns at ff in the 1.6:1 layout (1.22 and
0.58 ns in release 1.6), since the block's registers see the core clock
2.75 ns after its pin.

Not run here: the hand-off in the clean checkout; the views were written
from the working checkout's byte-identical layouts.
