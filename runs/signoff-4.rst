signoff-4: whole sign-off with the spare-cell islands
=====================================================

``make signoff RECORD=1`` ran from a clean checkout of commit 12b538b with an
empty build folder (22 minutes on 15 cores): synthesis, the layout to GDS, the
whole sign-off and the project's own checks, the spare-cell report included.
It is the first whole run with the 42 spare islands that the floorplan adds
before global placement. The RTL and the constraints are those of signoff-3.

::

   PASS  equiv        6 of 6 items passed, 50 s
   PASS  structure    7 of 7 items passed, 17 s
   PASS  crossings    8 of 8 items passed, 74 s
   PASS  lvs          10 of 10 items passed, 670 s
   PASS  drc          3 of 3 items passed, 1104 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... cell_area_um2=2.956e+05 ... power_mw=106.67 period_ns=11.574 setup_slack_ns=1.29 hold_slack_ns=0.11768 ...
   SIGNOFF PASS vitebsk_csm: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

   SCAN SHIFT PASS: 3354 cycles through 8 chains
   FOUR-STATE PASS: outputs known for 300 core cycles and one AHB-Lite write and read
   UTILIZATION PASS
   Spare cells: PASS, 42 islands, 756 cells (714 spares and 42 tie cells), 4743 registers within 274.8 um of an island (reach 300.0 um)

No check needed an entry for the spares. Equivalence, the RTL comparison,
structure, crossings, gate simulation, LVS and DRC passed with them in the
final netlist and layout. The project's own checks needed three changes
before they passed, each kept narrow: the flow's set-up check, the clock-tree
report and the scan chain walk leave out the spare flops' clock and scan
pins, which are tied low by design, and still fail on any other register off
its clocks or chains. The floorplan rules script now fails a spare flop whose
scan enable is on ``scan_en``. The global route had 1 track of overflow on
one met1 edge at the mouth of channel ch3 below macro row 1 (2,035 um,
959 um), within the adjusted capacity's reserve, and detailed routing ended
with no violation.

The table sets this run against signoff-3, the release 1.0 run at commit
c60a511. Slack is sign-off's, the worst over the clocks of each mode and
corner. Trees are the own clock report's insertion and skew at ss and ff,
and the Gray figures the worst bit and the largest spread over the eight
buses.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-3
     - signoff-4
   * - Setup slack, func, ss / tt / ff
     - +1.614 / +3.419 / +4.116 ns
     - +1.290 / +3.333 / +4.099 ns
   * - Setup slack, shift, ss / tt / ff
     - +15.741 / +16.977 / +17.523 ns
     - +15.657 / +16.951 / +17.499 ns
   * - Hold slack, func, ss / tt / ff
     - +0.521 / +0.253 / +0.140 ns
     - +0.498 / +0.232 / +0.143 ns
   * - Hold slack, shift, ss / tt / ff
     - +0.521 / +0.253 / +0.140 ns
     - +0.490 / +0.220 / +0.118 ns
   * - core_clk insertion / skew, ss
     - 2.741 / 0.442 ns
     - 2.919 / 0.484 ns
   * - core_clk insertion / skew, ff
     - 1.049 / 0.185 ns
     - 1.122 / 0.215 ns
   * - lane0_clk to lane3_clk insertion, ss
     - 1.889, 1.625, 1.771, 1.651 ns
     - 1.608, 1.551, 1.642, 1.674 ns
   * - lane0_clk to lane3_clk skew, ss
     - 0.260, 0.263, 0.262, 0.274 ns
     - 0.264, 0.221, 0.256, 0.281 ns
   * - lane0_clk to lane3_clk insertion / skew, ff
     - 0.594 to 0.662 / 0.092 to 0.108 ns
     - 0.582 to 0.600 / 0.096 to 0.114 ns
   * - hclk insertion / skew, ss
     - 1.426 / 0.183 ns
     - 1.479 / 0.194 ns
   * - Clock slew at register pins, tt (sign-off)
     - 103 ps
     - 111 ps
   * - Gray buses, worst bit / spread, ss
     - 2.678 / 0.839 ns
     - 2.388 / 0.649 ns
   * - Gray buses, worst bit / spread, ff
     - 0.891 / 0.237 ns
     - 0.821 / 0.206 ns
   * - Utilization, floorplan / final
     - 46.01% / 47.55%
     - 46.17% / 47.64%
   * - Placed cells, taps and fill aside
     - 24,444
     - 25,215
   * - Spare cells (spares and their tie cells)
     - 0
     - 756 (714 and 42)
   * - Cell area
     - 290,594 um²
     - 295,601 um², of which 8,881 um² spares
   * - Power at ss, workload activity
     - 106.78 mW
     - 106.67 mW
   * - IR drop, worst rail
     - 1.17% (18.7 mV)
     - 1.17% (18.7 mV)

The spares are on no timing path, so every change in slack comes from the
placement that they moved. The fixed islands change the placer's problem, and
global placement, the clock trees and repair then come out differently across
the die. The changes over 20 ps are these.

- Setup in func at ss, -0.324 ns, and at tt, -0.085 ns. The worst path is
  still ``out_ready`` into the framer's credit count, now ending in
  ``u_framer.credit_q`` instead of ``u_framer.pending_q[1]``. Placement put the
  credit and pending registers and their full adders at about (2,094,
  1,430) um in ch3 instead of (2,750, 1,560) um beside the ``out_ready`` pin,
  so the input travels about 650 um further and the data path grew from 2.98
  to 3.24 ns. The core tree's mean arrival, from which the input delay counts,
  rose by 0.134 ns and the credit register's clock by 0.079 ns, which costs
  another 0.055 ns. The cone now sits about 90 um from island ``ch3r1n``,
  which takes none of its sites, and where it stood before there is no island
  closer than about 200 um. The worst core_clk setup slack has moved between
  +1.08 and +1.64 ns over earlier layouts whose changes did not touch this
  cone (runs table), so we take the loss as placement variation, not as a
  cost of the spares themselves. It is listed as open in the README.
- Setup in shift at ss, -0.084 ns. The worst path is an SRAM read into a
  capture register of store 3 (bank 1 instead of bank 0), whose figures rest
  on the typical-only SRAM view.
- Hold in func at ss and tt, -0.023 and -0.021 ns, on the write data of
  store 1 into its bank 0 macro instead of store 0's, again through the
  typical-only view.
- Hold in shift, -0.023 to -0.032 ns. The worst path is now ``scan_in[6]``
  into the first flop of core chain 6, ``u_framer.out_data_q[1]``. The chains
  are stitched by location, so a moved placement gives chain 6 another first
  flop and another input wire.
- The core tree is 0.178 ns longer at ss with 0.042 ns more skew, still inside
  its target of 0.54 ns. The tree builder moved the core clock mux from band
  S to the gap band and buffered the port net below it. The lane trees are up
  to 0.28 ns shorter at ss.

The Gray buses gained margin. ``runs/signoff.csv`` holds this run's figures.
Not run here: the store's protocol models and the proofs in ``formal/``, whose
inputs did not change, and the hand-off views, which were built and read back
on the same layout afterwards (handoff-3).
