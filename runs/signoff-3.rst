signoff-3: whole sign-off on the fixed outline
==============================================

``make signoff RECORD=1`` ran from a clean checkout of commit c60a511 with an
empty build folder (18 minutes on 15 cores): synthesis, the layout to GDS, the
whole sign-off and the project's own checks. It is the first whole run with
the outline fixed in the flow settings, the clock trees of clock-3 and the
bench runs that settle every outcome the specification fixes.

::

   PASS  bench        21 of 21 items passed, 20 s
   PASS  mutants      2 of 2 items passed, 282 s
           note: survivor 6 (all): rtl/csm_out_framer.sv:66: '|issue_valid' stuck at 1, ...
           note: survivor 109 (control): rtl/csm_lane_rx.sv:50: u_lane1_rx.soft_reset_q is never reset
   PASS  drc          3 of 3 items passed, 899 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... die_area_um2=5.6082e+06 ... power_mw=106.78 period_ns=11.574 setup_slack_ns=1.614 hold_slack_ns=0.14045 ...
   SIGNOFF PASS vitebsk_csm: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The outline goal (``die_area_um2`` at most 5,608,200) is met by the die of
2,988.16 x 1,876.80 um. Every own check passed on the same layout.

::

   func   core_clk   ss_100C_1v60          3368    16     2.299      2.741   0.442   0.201  0.6 / 3.5  met
   func   lane3_clk  ss_100C_1v60           325     0     1.376      1.651   0.274   0.129  0.5 / 3.0  met
   SCAN SHIFT PASS: 3354 cycles through 8 chains
   FOUR-STATE PASS: outputs known for 300 core cycles and one AHB-Lite write and read
   build/flow/2_floorplan.def            5505610      205910     51054     2276308        0   46.01%  met
   UTILIZATION PASS

The table sets this run against signoff-2 (run ``full3`` on the layout of
commit d9fc5ee). Slack is sign-off's, the worst over the clocks of each mode
and corner. Trees are the own clock report's insertion and skew, and the Gray
figures the worst bit and the largest spread over the eight buses.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-2
     - signoff-3
   * - Setup slack, func, ss / tt / ff
     - +1.525 / +3.381 / +4.050 ns
     - +1.614 / +3.419 / +4.116 ns
   * - Setup slack, shift, ss / tt / ff
     - +15.646 / +16.900 / +17.492 ns
     - +15.741 / +16.977 / +17.523 ns
   * - Hold slack, func, ss / tt / ff
     - +0.509 / +0.256 / +0.139 ns
     - +0.521 / +0.253 / +0.140 ns
   * - Hold slack, shift, ss / tt / ff
     - +0.520 / +0.266 / +0.139 ns
     - +0.521 / +0.253 / +0.140 ns
   * - core_clk insertion / skew, ss
     - 2.982 / 0.533 ns
     - 2.741 / 0.442 ns
   * - core_clk insertion / skew, ff
     - 1.154 / 0.225 ns
     - 1.049 / 0.185 ns
   * - lane0_clk to lane3_clk insertion, ss
     - 1.853, 1.884, 2.432, 2.018 ns
     - 1.889, 1.625, 1.771, 1.651 ns
   * - lane0_clk to lane3_clk skew, ss
     - 0.283, 0.335, 0.449, 0.491 ns
     - 0.260, 0.263, 0.262, 0.274 ns
   * - lane0_clk to lane3_clk insertion / skew, ff
     - 0.676 to 0.863 / 0.115 to 0.187 ns
     - 0.594 to 0.662 / 0.092 to 0.108 ns
   * - hclk insertion / skew, ss
     - 1.375 / 0.234 ns
     - 1.426 / 0.183 ns
   * - Clock slew at register pins, tt (sign-off)
     - 129 ps
     - 103 ps
   * - Gray buses, worst bit / spread, ss
     - 2.619 / 0.641 ns
     - 2.678 / 0.839 ns
   * - Gray buses, worst bit / spread, ff
     - 0.862 / 0.206 ns
     - 0.891 / 0.237 ns
   * - Utilization, floorplan / final
     - 46.01% / 47.50%
     - 46.01% / 47.55%
   * - Die area
     - 5,608,179 um²
     - 5,608,179 um²
   * - Placed cells, taps and fill aside
     - 24,199
     - 24,444
   * - Cell area
     - 288,070 um²
     - 290,594 um²
   * - Power at ss, workload activity
     - 107.24 mW
     - 106.78 mW
   * - IR drop, worst rail
     - 1.17% (18.7 mV)
     - 1.17% (18.7 mV)
   * - Coverage, lines / branches
     - 99.5% / 98.4%
     - 99.7% / 99.2%
   * - Mutants, all / control
     - 29 of 30 / 18 of 20
     - 29 of 30 / 19 of 20

The Gray buses lost some of their spread margin (lane 3's write pointer,
0.839 ns against 1.5 ns at ss) because the lane trees now stand inside their
bands and the read and write ends are placed a little differently. All eight
buses stay well inside both limits at both corners.

``runs/signoff.csv`` holds this run's figures. Not run here: the store's
protocol models and the proofs in ``formal/`` (``make model``, ``make
proofs``), which run outside this target, and the hand-off views, which were
built and read back on the same layout afterwards (handoff-2).
