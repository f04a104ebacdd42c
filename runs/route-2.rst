route-2: clock buffer names, repair in the test cones
=====================================================

Commit 4dca7d1 renamed the scan clock cells, ran each repair with the case
analysis on ``test_mode`` and ``scan_en`` lifted, kept 20% of the slew limit in
hand after global routing, and gave sign-off feed points at both ends of each
met5 strap. Sign-off (folders ``so_final`` and ``so_logic``) then passed rtl,
equiv, crossings, parasitics, slack and clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-1
     - route-2
   * - Setup WNS, func, ss
     - +1.332 ns
     - +1.077 ns
   * - Hold WNS, ss / tt / ff, both modes
     - -0.573 ns (shift)
     - +0.434 / +0.208 / +0.131 ns
   * - Scan-clock port skew
     - 1.344 ns
     - 0.544 ns
   * - Slew misses at ss
     - 1,077 pins
     - 10 pins, worst 0.827 ns
   * - Antenna
     - 13 nets
     - 10 nets
   * - core_clk insertion / skew
     - 4.226 / 0.765 ns
     - 4.162 / 0.848 ns
   * - Global route overflow
     - not recorded
     - 1

Still open after this run: the 10 antenna nets into SRAM pins, the 10 slew
pins, the core clock tree, 9 unread AHB inputs not yet listed for structure,
and power and IR, which were not run. Global routing ended with an overflow of
1, so the channel mouths had almost no margin left.
