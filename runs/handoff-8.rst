handoff-8: hand-off views of both layouts with the SRAM clock gates, read back
==============================================================================

``make handoff`` and ``make read-back``, then the same with
``BLOCK=vitebsk_csm_sq``, ran in the working checkout at commit 3aa7378 on
layouts whose final DEFs are byte for byte those of signoff-9's clean
checkout (MD5 8eb1786347963ba50269baf29d5a2e9f for the 1.6:1 layout and
c4818da8c91919b88745fb1f2032ce3c for the derivative). Each corner's views
were written in a session of its own.

::

   Hand-off: 22 views present, Gray buses and clock trees met     (1.6:1, both grades)
   Hand-off: 18 views present, Gray buses and clock trees met     (derivative, 100 MHz)

Clock arrivals at ss from the hand-off timing reports (ns):

.. list-table::
   :header-rows: 1

   * - Clock
     - 1.6:1 earliest / insertion / skew / mean
     - Derivative
   * - ``core_clk``
     - 2.862 / 3.454 / 0.593 / 3.151
     - 2.907 / 3.439 / 0.532 / 3.171
   * - ``hclk``
     - 1.591 / 1.785 / 0.194 / 1.688
     - 1.536 / 1.712 / 0.176 / 1.623

The read-back timed a test top with one register at each port against the
abstract and models and against the routed netlist. The models agreed with
the netlist within 7 ps at ss and 4 ps at ff for the 1.6:1 layout (both
periods), and within 4 ps at ss and 1 ps at ff for the derivative. A
register at the ``out_ready`` pin with no tree of its own misses hold by
1.22 ns at ss in the 1.6:1 layout at 86.4 MHz, since the block's registers
see the core clock 3.15 ns after its pin.

Not run here: the hand-off of the 1.6:1 layout in the clean checkout; the
views were written from the working checkout's byte-identical layout.
