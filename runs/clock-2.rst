clock-2: inverters in the tree, SRAM clock pins joined after the build
======================================================================

Two causes came out of the trials that followed clock-1, all built from the
route-3 placement and read with the own clock report.

- A ``clkbuf_16`` spends about 0.17 ns inside itself at ss before its load
  counts, an inverter under 0.07 ns. With ``clkinv_8`` and ``clkinv_16`` in
  the tree's cell list the core tree fell to 3.076 / 0.537 ns before routing,
  but routing took its skew to 0.615 ns.
- Built with the 16 SRAM clock pins on it, the core tree reached them about
  0.08 ns before the registers on average, and they were the earliest sinks.
  Without them the builder also made a more even tree for the registers.

The flow now disconnects the SRAM clock pins before the build. Afterwards
each pin joins the nearest register leaf net within 100 um, and a farther pin
gets a ``clkbuf_16`` of its own beside it, fed from the nearest net above a
buffer leaf, so that it passes as many stages as the registers. Joining every
pin to the nearest leaf instead left wires of up to 717 um and 0.401 ns of
slew at an SRAM clock pin, and was not kept.

A hand-built trunk was tried too: eight taps, each at the middle of about 330
sinks, fed by ``clkbuf_16`` repeaters about 900 um apart from a hub in the
centre channel, with the builder making the local trees. The builder did not
balance the tap trees against each other (0.89 to 2.09 ns), which gave 4.628
ns of insertion and 2.216 ns of skew, and it slowed the lane trees to 2.6 ns.
It was dropped.

.. list-table::
   :header-rows: 1

   * - Figure at ss (routed)
     - route-3
     - clock-2
   * - core_clk insertion / skew
     - 3.893 / 0.739 ns
     - 2.982 / 0.533 ns
   * - Lane insertion / skew, worst
     - 2.251 / 0.481 ns
     - 2.432 / 0.491 ns
   * - Clock slew at core register pins
     - 0.191 ns
     - 0.226 ns
   * - core_clk setup / hold slack
     - +1.574 / +0.473 ns
     - +1.501 / +0.528 ns
   * - Worst hold slack at ff
     - +0.131 ns
     - +0.137 ns

Lane 3's skew is 9 ps inside its limit, about as thin as the 19 ps of route-3.
The builder's result moves with small changes of its options and placement
(routing moved skew by -0.01 to +0.13 ns between trials), so each new layout
needs the clock report, which ``make checks`` runs.
