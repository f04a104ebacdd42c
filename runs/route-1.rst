route-1: first layout to GDS and first whole sign-off
=====================================================

The flow of commit 31802ec took the placed design through scan stitching, the
clock trees, global and detailed routing, the ECO stage, fill and the GDS
merge. The whole sign-off run on that layout (folder ``full1``) passed routing,
DRC, LVS, grid, macros, placement, corners and size, and setup and hold in
functional mode.

The run failed on these:

- A clock buffer of the scan clock root had the name of a net
  (``scan_clk_root``). Sign-off's netlist reader stopped on it, so rtl,
  structure, crossings, equiv and power did not run.
- Slew over 0.75 ns on 1,077 pins at ss, worst 5.648 ns. Almost all of them
  were in the cones of ``test_mode`` and ``scan_en``, which case analysis holds
  constant, so the flow's repair never saw them.
- Shift-mode hold at -0.573 ns and scan-clock port skew at 1.344 ns (limit
  1.2 ns).
- Antenna on 13 nets into SRAM data pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-1
   * - Setup WNS, func, ss
     - +1.332 ns
   * - Hold WNS, func, ff
     - +0.149 ns
   * - Hold WNS, shift
     - -0.573 ns
   * - Slew misses at ss
     - 1,077 pins
   * - core_clk insertion / skew at ss (own clock report)
     - 4.226 / 0.765 ns
   * - Placed cells
     - 24,559

The fixes went into route-2: unique names for the clock tree cells, repair of
slew with the test ports' case analysis lifted, and a route slew margin.
