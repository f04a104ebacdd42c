signoff-9: both layouts with the SRAM clock gates, signed off
=============================================================

``make signoff RECORD=1`` ran from a clean checkout of commit 3aa7378 with an
empty build folder. It synthesized the gated RTL, laid out the 1.6:1 block
and the derivative ``vitebsk_csm_sq``, each in its own build folder, ran every
sign-off check of ``signoff/vitebsk_csm.toml`` (86.4 MHz),
``signoff/vitebsk_csm_100.toml`` (100 MHz) and ``signoff/vitebsk_csm_sq.toml``
(the derivative at 100 MHz), each with its goals and both planted faults, and
ran the project's checks on both layouts. The final DEFs equal the working
checkout's byte for byte (MD5 8eb1786347963ba50269baf29d5a2e9f for the 1.6:1
layout, c4818da8c91919b88745fb1f2032ce3c for the derivative).

::

   SIGNOFF PASS vitebsk_csm: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   SIGNOFF PASS vitebsk_csm_100: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   SIGNOFF PASS vitebsk_csm_sq: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   SCAN SHIFT PASS: 3354 cycles through 8 chains                        (both layouts)
   FOUR-STATE PASS: outputs known for 300 core cycles and one AHB-Lite write and read   (both)
   UTILIZATION PASS                                                     (both)
   Spare cells: PASS, 42 islands, ... 4744 registers within 292.1 um of an island (1.6:1)
   Spare cells: PASS, 37 islands, ... 4744 registers within 286.0 um of an island (derivative)

The run took 52 minutes on 15 cores. Every goal passed: power 67.31, 70.04
and 69.48 mW against 75.0, 79.0 and 78.0 mW, macro power 49.47, 49.68 and
49.68 mW against 52.0, 52.5 and 52.5 mW, clock power 8.24, 9.40 and 9.13 mW
against 9.0, 10.4 and 9.3 mW, cell area within 288,000 um², hold at least
+0.05 ns and, at 86.4 MHz, setup at least +1.290 ns. ``make checks-cases``
passed for both layouts in the working checkout on the same layouts, the
clock report's patch case and the ECO stage's case among them.

Timing
------

Sign-off's worst slack in ns, against signoff-8 (release 1.5):

.. list-table::
   :header-rows: 1

   * - Check
     - ss
     - tt
     - ff
   * - Setup, func, 1.6:1 at 86.4 MHz (1.5)
     - +1.692 (+1.451)
     - +3.577
     - +4.222
   * - Setup, func, 1.6:1 at 100 MHz (1.5)
     - +0.302 (+0.391)
     - +2.051 (+2.172)
     - +2.696 (+2.836)
   * - Setup, func, derivative (1.5)
     - +0.355 (+0.341)
     - +2.055 (+2.176)
     - +2.730 (+2.866)
   * - Setup, shift, 1.6:1 / derivative
     - +21.391 / +17.091
     - +24.740
     - +26.113
   * - Hold, func, 1.6:1 (1.5)
     - +0.468 (+0.513)
     - +0.248 (+0.238)
     - +0.124 (+0.123)
   * - Hold, shift, 1.6:1 (1.5)
     - +0.226 (+0.419)
     - +0.159 (+0.227)
     - +0.094 (+0.080)
   * - Hold, derivative, func / shift (1.5)
     - +0.320 / +0.449 (+0.411 / +0.411)
     - +0.248 / +0.239 (+0.180 / +0.180)
     - +0.135 / +0.122 (+0.078 / +0.059)

The worst setup path at 86.4 MHz is lane 2's gate enable (``lane2_ctrl[0]``
into ``u_lane2_rx.g_entry[6]``'s gate, +1.692 ns), above the goal's
+1.290 ns now that the stages after the tree repair with a reserve on the
lane clocks. At 100 MHz it is store 3's issue into the pacer's fullness,
+0.302 ns. The worst hold is a lane data path in shift mode at ff,
+0.094 ns. The worst path of each class at ss at 10.0 ns (``make
speed-classes`` on this run's 1.6:1 layout and parasitics):

::

   class         under   worst depth   cell   wire cell%    skew  worst path
   pacer             1  +0.297    23  8.405  0.008  99.9  -0.494  u_store3.issue_valid_q -> u_pacer.fullness_q[6][19]
   out_ready         0  +0.362     9  2.420  0.116  95.4  -0.353  out_ready -> u_framer.fifo_count_q[2]
   sram_read         0  +1.998     4  1.986  0.133  93.7  -0.307  u_store0.u_bank0.u_macro/dout1[15] -> u_store0.capture_q[15]
   word_select       0  +0.853    19  8.087  0.089  98.9  -0.379  u_rewrite.word_q[2][0] -> u_framer.out_data_q[27]
   read_mux          0  +1.097    18  8.085  0.152  98.2  -0.315  u_regs.u_file.u_access.q[29] -> u_regs.u_file.read_data[5]
   output_ports      0  +2.224     4  2.134  0.020  99.1  -0.313  u_framer.out_data_q[5] -> out_data[5]
   gate_enables      0  +1.693    10  4.540  0.244  94.9  +0.847  lane2_ctrl[0] -> u_lane2_rx.g_entry[6].u_gate
   rest              0  +0.480    18  8.223  0.029  99.6  -0.467  u_regs.u_file.u_shadow.q[73] -> u_store2.bad_backlog_q[3]

The SRAM read capture gained 0.18 ns over release 1.5 (+1.815 ns). The
enables of the 16 SRAM gates lie in the gate-enable class above +2.5 ns,
since each gate sees its clock about 0.33 ns before the registers. The SRAM
input paths lie in the rest class; the worst SRAM input hold at ss is
+0.468 ns (``u_store3.write_address_q[0][3]`` into ``addr0[3]``).

Power and area
--------------

Sign-off's power at ss on the workload (mW):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.6:1 at 86.4 MHz (1.5)
     - 1.6:1 at 100 MHz (1.5)
     - Derivative (1.5)
   * - Power
     - 67.31 (103.93)
     - 70.04 (112.42)
     - 69.48 (111.24)
   * - Macros, the fixed 48 mW included
     - 49.47 (86.18)
     - 49.68 (92.34)
     - 49.68 (92.34)
   * - Clock network
     - 8.24 (7.95)
     - 9.40 (9.06)
     - 9.13 (8.26)
   * - Registers
     - 7.85 (7.85)
     - 9.01 (9.00)
     - 8.99
   * - Other logic
     - 1.75 (1.80)
     - 1.96 (2.01)
     - 1.68

``make power-classes`` splits the 100 MHz figure of the 1.6:1 layout: the
SRAMs' Liberty part is 1.68 mW (44.34 mW in release 1.5), the clock classes
9.40 mW with 0.80 mW in the 16 SRAM gates' branches and delay cells (111
cells), repair 1.66 mW and logic 9.28 mW. Each port was selected on 3.57%
(bank 0) or 3.35% (bank 1) of the workload's 28,686 core edges, 3.46% on
average (``scripts/select_duty.py`` on the flow's activity dump), and would
be on about 6.0% with 720-line frames of 2,000-cycle lines. Cell area is
277,487 um² (278,894 in release 1.5) in the 1.6:1 layout and 274,561 um² in the
derivative (271,035); wire length 2,102,961 um (2,129,000) and 1,941,729 um (1,940,025).

Clock trees
-----------

.. list-table::
   :header-rows: 1

   * - Figure (project's clock report, ss)
     - 1.6:1 (1.5)
     - Derivative (1.5)
   * - core_clk earliest / insertion / skew (ns)
     - 2.862 / 3.454 / 0.593 (2.776 / 3.324 / 0.547)
     - 2.907 / 3.439 / 0.532 (2.624 / 3.216 / 0.592)
   * - Room to the 0.6 ns skew limit
     - 7 ps (53 ps)
     - 68 ps (8 ps)
   * - SRAM pins against the registers' median, tree stage
     - -0.034 to +0.109 ns
     - -0.045 to +0.114 ns
   * - SRAM pins against the registers' median, routed
     - -0.118 to +0.055 ns
     - -0.104 to +0.094 ns
   * - core_clk sinks behind gates
     - 1,081, the 16 SRAM pins among them, behind 75 gates (1,065 registers in release 1.5)
     - the same RTL
   * - Core tree leaves padded by the ECO stage, first / second round
     - 73 / 23
     - 1 / 0

The tree stage balanced each SRAM pin within about 0.1 ns of the median; on
the extracted wires the SRAM pins lie from 0.118 ns early to 0.094 ns late,
since no delay cell is smaller than the 0.26 ns that a buffer adds at ss.
The 1.6:1 tree keeps 7 ps of room, short of the 40 ps asked (run sram-1).

Hold cells
----------

``make hold-kinds`` at ff with this run's parasitics, at the flow's 0.12 ns
margin, against signoff-8:

.. list-table::
   :header-rows: 1

   * - Hold cells
     - 1.6:1 (1.5)
     - Derivative (1.5)
   * - Needed in func
     - 41 (5)
     - 46 (40)
   * - Needed in shift only
     - 153 (197)
     - 176 (238)
   * - Needed by no path at the 0.12 ns margin
     - 40 (102)
     - 48 (152)
   * - All
     - 234 (304)
     - 270 (430)
   * - On paths into SRAM inputs
     - 0 (0)
     - 0 (not counted in release 1.5)

The ECO stage removed 46 hold cells in the 1.6:1 layout and 55 in the
derivative that no path needed at its 0.15 ns margin. The 40 cells that
remain needed by no path at 0.12 ns are needed at the ECO stage's 0.15 ns,
which the measured gap to sign-off sets (run sram-1); with the margin
alone they stay. Every hold stays at +0.094 ns or better.

Gray buses, utilization, routing
--------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.6:1 (1.5)
     - Derivative (1.5)
   * - Gray-bus worst spread, ss / ff (ns)
     - 0.588 / 0.192 (1.201 / 0.394)
     - 0.374 / 0.093 (0.462 / 0.162)
   * - Delay cells on Gray-bus bits
     - 8
     - 0
   * - Placed cells (sign-off)
     - 24,208 (24,191)
     - 23,987 (23,878)
   * - Global-route overflow
     - 2 met1 gcell edges one track over (0)
     - 3 edges one track over (3)
   * - Static IR drop, worst rail
     - 0.68% at 86.4 MHz and 100 MHz (1.16%, 1.24%)
     - 0.70% (1.25%)

Each SRAM gate lies within 22 um of its pin's diode, measured between the
cells' origins, but three: ``u_store3.u_bank0.u_read_gate`` in the 1.6:1
layout (130 um) and the write gates of ``u_store0.u_bank0`` and
``u_store3.u_bank0`` in the derivative (62 and 48 um). Each drives its SRAM
pin and diode alone.

What was not run
----------------

The hold cells of release 1.5's derivative on SRAM input paths were not
counted. The proofs in ``formal/`` were not rerun; the logic outside
``csm_sram`` did not change.
