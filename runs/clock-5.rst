clock-5: the 1.6:1 core tree on the new RTL and SRAM pin drivers
===================================================================

The trials ran in the working checkout from commit 0351b8e, one layout at a
time at 8 threads, each from the floorplan on with ``make cts``, ``make
global-route`` or ``make layout``. Tree-stage figures come from the tree
stage's own listing on the placement estimate, routed figures from ``make
clock-report``. Times are late arrivals at ss with the 5% derate, and
insertion / skew are counted as the report counts them, the 16 SRAM clock
pins included. Sign-off figures come from ``signoff run --only
slack,electrical,power,size``.

Cause
-----

With the RTL mends and the SRAM address pin drivers, the routed core tree of
0351b8e came to 3.243 / 0.514 ns against the 3.20 / 0.50 ns goals, with
``u_store0.u_bank0.u_macro/clk1`` 0.083 ns after the median. The builder's
own register tree put the ungated registers at 2.861 to 2.900 ns (median
2.874 ns) at the tree stage. The gate taps then slowed them to 2.946 to
3.073 ns (median 3.043 ns):

- Fourteen taps hung on the first rising net, which feeds the whole
  register tree: four ``clkbuf_16`` and seven ``clkbuf_8`` on the net
  itself and three behind delay cells of their own on it.
- The other nine ``clkbuf_8`` taps hung on ``clknet_3_1_0``, which feeds
  1,554 of the 2,349 ungated registers, so that part came later than the
  rest. On the same register tree routed in trial 7, the registers under it
  averaged 3.117 ns against 3.046 ns under ``clknet_3_0_0``.

The late end was set by gated registers whose trims overshot. The smallest
delay cell adds about 0.18 ns, and a feed 0.09 ns early took it and came
about 0.1 ns late (the shadow register's gate copy, trial 6). Register-file gates of four registers need about 0.82 ns from
the first net, where ``clkdlybuf4s50_1`` adds 0.962 ns: the trims swung
between that cell and none and stopped at +0.146 ns (trials 2 and 8).

Fix
---

The block settings of the 1.6:1 layout now:

- put each gate tap behind a ``clkbuf_4`` (2.1 fF against 7.5 fF for a
  ``clkbuf_16``) and let every group take the first rising net, so that
  the taps load the trunk that every register shares, not one half of it;
- try clusters of 12 to 24 and keep the size whose median comes nearest
  2.87 ns. Clusters of 14 gave 2.706 ns, which the gated registers could not
  reach (3.118 / 0.635 ns, trial 5);
- leave ``clkdlybuf4s50`` out of the trims, so that a long shortfall takes
  two smaller cells in a row, add the delay cells of drive 2, and size the
  last trim of each feed;
- leave a feed up to 0.09 ns early, half the smallest step, to the ECO
  stage, which may size gates down to ``sdlclkp_1`` and trims any gate more
  than 25 ps off the median;
- let the ECO stage also size the trim in front of a tap that feeds one
  gate. Routed, the shadow register's gate came 0.098 ns late behind tap 2
  and its ``clkbuf_1`` trim (trial 9). This setting is new in
  ``flow/eco.tcl`` and is off unless a block sets it.

The tree stage then gives 3.043 / 0.425 ns, with the ungated registers at
2.929 to 2.972 ns, and the routed layout:

::

   ECO: gate u_regs.u_file.u_shadow.u_gate.u_cell at 3.189 ns, median core_clk register 3.086 ns, its trim core_tap_trim09662 takes sky130_fd_sc_hd__clkbuf_2, now 3.175 ns
   func   core_clk   ss_100C_1v60          3430    16     2.729      3.184   0.455   0.167  0.6 / 3.5  met
   GOAL met: core_clk insertion 3.184 ns in ss_100C_1v60 (goal at most 3.20 ns)
   GOAL met: core_clk skew 0.455 ns in ss_100C_1v60 (goal at most 0.50 ns)

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Tree stage
     - Routed, or global route
   * - 0
     - 0351b8e as built
     - 3.150 / 0.440 ns
     - 3.243 / 0.514 ns, SRAM pins -0.049 to +0.083 ns, 85 edges
   * - 1
     - Taps behind ``clkbuf_4``, 24 a net, clusters 16, 20 and 24
     - 3.092 / 0.475 ns, missed: a register-file gate +0.145 ns with an
       s50 trim, an SRAM pin 0.054 ns early
     - not run
   * - 2
     - Trial 1 and the last trim sized
     - 3.092 / 0.490 ns, missed
     - not run
   * - 3
     - Trial 2 with 14 taps a net
     - 3.068 / 0.447 ns, ungated 2.900 to 2.990 ns
     - 87 edges
   * - 4
     - Trial 3 and a 35% density cap on the gap band under column 2,
       x 1,832 to 2,051 um
     - 3.171 / 0.445 ns, clusters of 20
     - 3.363 / 0.542 ns, 11 edges, 7 pins over their limits
   * - 5
     - Trial 3, clusters of 12 to 24, the earliest median kept
     - 3.118 / 0.635 ns, missed: clusters of 14 too early for the gates
     - not run
   * - 6
     - Trial 3, the median nearest 2.87 ns, ``sdlclkp_1``, ECO gate
       tolerance 0.025 ns
     - 3.068 / 0.447 ns
     - 3.277 / 0.585 ns, 77 edges: a shadow-register gate copy +0.18 ns
       behind a 0.19 ns tap trim
   * - 7
     - Trial 6 and a trim tolerance of 0.09 ns
     - 3.058 / 0.438 ns
     - 3.264 / 0.574 ns, SRAM pins -0.082 to +0.081 ns, 90 edges
   * - 8
     - Trial 7, 24 taps a net and drive-2 delay cells
     - 3.092 / 0.475 ns, missed: the s50 trim again
     - not run
   * - 9
     - Trial 8 without the s50 cells
     - 3.043 / 0.425 ns
     - 3.193 / 0.464 ns, SRAM pins -0.052 to +0.064 ns, 142 edges
   * - 10
     - Trial 9 and trial 4's density cap
     - 3.115 / 0.572 ns, missed
     - not run
   * - 11
     - Trial 9 and a 40% cap on x 1,900 to 2,051 um
     - 3.113 / 0.548 ns, missed
     - not run
   * - 12
     - Trial 9, the 700 cells of x 1,900 to 2,051 um padded by a site on
       each side at the placement stage
     - 3.141 / 0.660 ns, missed
     - not run
   * - 13
     - Trial 9, the same padding at the start of global routing
     - as trial 9
     - 89 edges
   * - 14
     - Trial 13 with two sites
     - as trial 9
     - 107 edges
   * - 15
     - Trial 13 routed
     - as trial 9
     - 3.202 / 0.547 ns, SRAM pins -0.067 to 0.000 ns, 90 edges, setup
       +0.018 ns at 10.0 ns, 2 pins over their limits
   * - 16
     - Trial 9, the ECO stage sizes a tap trim of a single gate
     - as trial 9
     - 3.184 / 0.455 ns, SRAM pins -0.053 to +0.063 ns, 142 edges

Every placement change before the tree stage (trials 4, 10, 11 and 12) gave
the builder a tree with a ``clkinv_16`` at its root. The core mux then took
0.555 ns against 0.440 ns and the first rising net came at 1.24 to 1.34 ns
against 1.04 ns, and the cluster sizes gave medians either near 2.7 ns,
too early for the gated registers, or above 3.0 ns.

Results
-------

Trial 16 is kept (commit 0669c55). Trial 9's layout was built again from
its commit (d0c849d) with the same figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - 0351b8e
     - Trial 16
   * - ``core_clk`` insertion / skew, routed
     - 3.243 / 0.514 ns
     - 3.184 / 0.455 ns
   * - SRAM pins against the median
     - -0.049 to +0.083 ns
     - -0.053 to +0.063 ns
   * - Lane 0 to lane 3
     - 1.841 / 0.197, 1.696 / 0.216, 1.870 / 0.230, 1.828 / 0.223 ns
     - 1.846 / 0.196, 1.711 / 0.218, 1.870 / 0.235, 1.827 / 0.215 ns
   * - Global-route overflow
     - 85 met1 edges
     - 142 met1 edges
   * - Cells, cell area (flow)
     - 24,986, 285,366 um²
     - 24,719, 285,969 um²
   * - Power, clock power at 86.4 MHz
     - 68.21 mW, 8.93 mW
     - 68.23 mW, 8.92 mW
   * - Power, clock power at 100 MHz
     - not run
     - 71.12 mW, 10.20 mW
   * - Setup at ss, func, 86.4 MHz
     - +1.713 ns
     - +1.911 ns
   * - Setup at 10.0 ns
     - +0.249 ns (flow)
     - +0.403 ns, +0.281 ns (flow)
   * - Hold, worst corner
     - +0.087 ns
     - +0.108 ns

The SRAM address pins stay at 0.049 ns at ss and 0.024 ns at ff, the
floorplan and spare checks pass, and every Gray bus meets its limits
(largest spread 0.579 ns against 0.514 ns before, limit 1.5 ns).

Misses
------

- Global-route overflow rose from 85 to 142 met1 gcell edges, in the gap
  band at the bottom right corner of ``u_store2.u_bank0``, where the bank's
  write nets turn up channel 3 (tightest 138% at (1973.4, 952.2) um).
  Detailed routing clears them with no violation. In the hot gcells the
  horizontal guides are signals (451 of 477 on met1 and 293 of 312 on
  met3), so the edges sit at saturation and move with small changes. A
  density cap brought them to 10 edges in trial 4 but moved the register
  tree, as did the caps and the padding at the placement stage that
  followed (trials 10 to 12). Padding after the tree stage gave 89 edges,
  and a routed tree of 3.202 / 0.547 ns (trials 13 to 15). The item stays
  open.
- Lane 2's insertion of 1.870 ns against 1.806 ns and lane 3's skew of
  0.215 ns against 0.208 ns are listed open items. The lane trees were not
  changed.
- Insertion is 16 ps inside its goal. Routing moved the core tree by
  +0.141 ns of insertion and +0.030 ns of skew from the tree stage here, and
  by up to 0.21 ns in the other routed trials.

Not run
-------

Only the slack, electrical, power and size checks of sign-off ran, on the
kept layout. Goals, DRC, LVS, IR, gate simulation, the equivalence proof of
the placed netlist, scan simulation and the hand-off were not run. The
derivatives were not built. Their settings are unchanged, and they do not
set the ECO stage's new tap-trim setting.
