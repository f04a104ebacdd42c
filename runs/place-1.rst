place-1: first placement of the full RTL
========================================

The first synthesis of the whole RTL gave 15,513 cells, 4,819 of them
registers, and 2,454,332 um2 of area, of which 2,276,308 um2 are the eight
SRAMs. That is well under the 37,000 placed cells the plan assumed, and the
descriptor count is already at its largest useful value of 8, so the planned
size is corrected in the plan rather than padded.

The floorplan gave a core of 2,969.3 x 1,855.0 um at 46.03% utilization
(cells, taps and macros over the core). Placement with timing repair brought
the design to 22,456 placed cells. Every clock met its period with ideal
clocks.

.. list-table::
   :header-rows: 1

   * - Clock
     - WNS (ns)
     - TNS (ns)
   * - core_clk
     - +1.229
     - 0
   * - hclk
     - +6.573
     - 0
   * - lane0_clk
     - +3.065
     - 0
   * - lane1_clk
     - +4.533
     - 0
   * - lane2_clk
     - +4.532
     - 0
   * - lane3_clk
     - +2.140
     - 0

The worst core path is a recovery check from the core reset synchronizer to
a register-file flop 10.3 ns later, through 35 buffers that repair strung
along the reset net. It meets, but the reset net needs a proper buffer tree
at the clock tree stage. Hold, clock trees and routing were not run.

The early sign-off run on the placed DEF passed lock, constrained,
exceptions, sdc and the tap rule.
