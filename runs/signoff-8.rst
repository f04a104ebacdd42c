signoff-8: release 1.4's layout at both grades and the derivative in the square slot
====================================================================================

``make signoff RECORD=1`` ran from a clean checkout of commit 93a4d79 with an
empty build folder (57 minutes on 15 cores). It synthesized the RTL twice,
laid out the 1.6:1 block and the derivative ``vitebsk_csm_sq``, each in its
own build folder, ran every sign-off check of ``signoff/vitebsk_csm.toml``
(86.4 MHz), ``signoff/vitebsk_csm_100.toml`` (100 MHz) and
``signoff/vitebsk_csm_sq.toml`` (the derivative at 100 MHz), each with its
goals and both planted faults, and ran the project's checks on both layouts.
The 1.6:1 final DEF is byte for byte that of signoff-7 (MD5
a93df0f6f17570d1bde21cd6f9a82a12), and its figures are signoff-7's. The
derivative's final DEF (MD5 e5939d664fa3836e708ab17e3d6effef) equals the
working checkout's.

::

   SIGNOFF PASS vitebsk_csm: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   SIGNOFF PASS vitebsk_csm_100: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   SIGNOFF PASS vitebsk_csm_sq: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   figures: bench_line_cycles=1383 bench_latency_cycles=7 synth_cells=15426 die_area_um2=4.6656e+06 core_area_um2=4.574e+06 cell_area_um2=2.7103e+05 wire_length_um=1.94e+06 power_mw=111.24 period_ns=10 setup_slack_ns=0.34097 hold_slack_ns=0.059329

The project's checks passed on the 1.6:1 layout. On the derivative the Gray-bus,
clock-tree, scan shift and four-state checks passed, and the utilization check
failed, because it held every layout to the 1.6:1 figure of 46%. Commit
b74060e makes it read each layout's planned figure. ``make checks
BLOCK=vitebsk_csm_sq`` then ran in the same checkout at b74060e on the same
layout, nothing rebuilt, and every check passed:

::

   UTILIZATION PASS
   Spare cells: PASS, 37 islands, 666 cells (629 spares and 37 tie cells), 4744 registers within 284.0 um of an island (reach 300.0 um)
   SCAN SHIFT PASS: 3354 cycles through 8 chains
   FOUR-STATE PASS: outputs known for 300 core cycles and one AHB-Lite write and read

The derivative's goals: ``power_mw`` 111.24 (at most 114.0), ``clock_power_mw``
8.257 (at most 9.3), ``cell_area_um2`` 271,035 (at most 288,000),
``hold_slack_ns`` 0.059 (at least 0.05), ``die_area_um2`` 4,665,600 (at most
4,665,600). The lock check is not applicable in a clean checkout; ``signoff
lock`` in the working checkout passed with the derivative's limits among the
locked files.

Timing
------

Sign-off's worst slack in ns at 10.0 ns, the derivative beside the 1.6:1
layout at the same grade (signoff-7 and this run):

.. list-table::
   :header-rows: 1

   * - Check
     - ss
     - tt
     - ff
   * - Setup, func, derivative
     - +0.341
     - +2.176
     - +2.866
   * - Setup, func, 1.6:1
     - +0.391
     - +2.172
     - +2.836
   * - Setup, shift, derivative / 1.6:1
     - +15.380 / +16.099
     - +16.820 / +17.224
     - +17.400 / +17.688
   * - Hold, func, derivative / 1.6:1
     - +0.411 / +0.513
     - +0.180 / +0.238
     - +0.078 / +0.123
   * - Hold, shift, derivative / 1.6:1
     - +0.411 / +0.419
     - +0.180 / +0.227
     - +0.059 / +0.080

The worst hold of the derivative is lane 2's ``g_entry[3].entry_q[35]`` into
``overflow_q`` in shift mode at ff, +0.059 ns, 9 ps above the goal. The worst
path of each class at ss at 10.0 ns (``make speed-classes`` on this run's
layout and parasitics, with OpenROAD as sign-off's timer; the gate enables
and output ports lie above the class report's 2.5 ns bound, so their figures
come from the hand-off's port timing of handoff-7):

::

   class         1.6:1    derivative  depth  cell    wire   skew    worst path in the derivative
   pacer         +0.930   +0.366      21     8.511  0.012  -0.353  u_pacer.slice_q[2] -> u_pacer.fullness_q[7][19]
   out_ready     +0.391   +0.341       8     2.534  0.044  -0.330  out_ready -> u_framer.credit_q
   sram_read     +1.815   +1.173       6     2.423  0.039  -0.670  u_store0.u_bank1.u_macro/dout1[2] -> u_store0.capture_q[34]
   word_select   above +2.5 +1.004    24     8.028  0.169  -0.261  u_framer.select_q[1][5] -> u_framer.out_data_q[8]
   read_mux      +1.917   +1.871      16     7.194  0.041  -0.230  u_regs.u_file.u_access.q[31] -> u_regs.u_file.read_data[1]
   output_ports  +2.414   +2.733       -     -      -      -       u_framer.out_valid_q -> out_valid
   gate_enables  +2.045*  +2.883       -     -      -      -       lane2_valid -> u_lane2_rx.g_entry[7].u_gate
   rest          +1.037   +0.354      20     8.330  0.060  -0.462  u_store1.phase_q[1] -> u_store1.bad_backlog_q[3]

   * release 1.3 at 10.0 ns; release 1.4 at 11.574 ns has +1.451 ns (run gate-1)

``out_ready`` stays within 150 um of its pin and keeps about the same slack.
The pacer, the SRAM read capture and the store's backlog check lose 0.5 to
0.7 ns, mostly from skew: their capture registers are clocked 0.33 to 0.67 ns
before their launch registers, where the 1.6:1 tree gave 0.25 to 0.56 ns, and
the pacer's fullness update took 0.57 ns more of cells. No class fails, and
none lies under +0.3 ns. The gate enables gained 1.4 ns over release 1.4,
since the receivers stand at their pins (run gate-1).

Clock trees
-----------

.. list-table::
   :header-rows: 1

   * - Figure (project's clock report, ss)
     - 1.6:1 (signoff-7)
     - Derivative
   * - core_clk earliest / insertion / skew (ns)
     - 2.776 / 3.324 / 0.547
     - 2.624 / 3.216 / 0.592
   * - Room to the 0.6 ns skew limit
     - 53 ps
     - 8 ps
   * - Lane clocks insertion / skew (ns)
     - 1.800 to 1.966 / 0.202 to 0.256
     - 1.673 to 1.823 / 0.195 to 0.238
   * - hclk insertion / skew (ns)
     - 1.818 / 0.255
     - 1.725 / 0.216
   * - Clock slew at tt (ps, sign-off)
     - 105.1
     - 100.3
   * - core_clk port registers from their mean (sign-off)
     - 0.149 ns
     - 0.158 ns
   * - Core tree leaves delayed by the ECO stage
     - none
     - 112

The derivative's core tree is shorter by 0.11 ns but its spread is larger, so
it needs the ECO stage's padding of the early leaves and keeps only 8 ps of
room (run square-1). The lane trees are 0.13 ns shorter, not the plan's
1.2 ns, since most of their insertion lies beneath the entries' gates.

Power and area
--------------

``make power-classes`` on this run's instance power, at 100 MHz for both:

.. list-table::
   :header-rows: 1

   * - Class
     - 1.6:1 area (um²) / power (mW)
     - Derivative area (um²) / power (mW)
   * - Clock
     - 15,605 / 9.064
     - 14,416 / 8.258
   * - Hold cells
     - 2,086 / 0.008
     - 3,097 / 0.029
   * - Repair
     - 55,262 / 1.752
     - 47,293 / 1.319
   * - The flow's own trees and buffers
     - 5,234 / 0.005
     - 4,959 / 0.007
   * - Spares
     - 8,881 / 0.005
     - 7,824 / 0.004
   * - Logic
     - 191,501 / 9.244
     - 193,282 / 9.282
   * - Macros (Liberty part)
     - 2,276,308 / 44.341
     - 2,276,308 / 44.343
   * - Total power, cell area
     - 112.42 mW, 278,894 um²
     - 111.24 mW, 271,035 um²

The smaller die lowers the clock network by 0.81 mW and repair by 0.43 mW,
through shorter wires (sign-off's wire length 1,940,025 um against
2,129,000 um, global route 2,428,637 against 2,638,601 um) and fewer
repeaters. The logic and the macros do not change.

Hold cells
----------

``make hold-kinds`` at ff with this run's parasitics, at the flow's 0.12 ns
margin:

.. list-table::
   :header-rows: 1

   * - Hold cells
     - 1.6:1
     - Derivative
   * - Needed in func
     - 5
     - 40
   * - Needed in shift only
     - 197
     - 238
   * - Needed by no path at the margin
     - 102
     - 152
   * - All
     - 304
     - 430

The derivative needs 126 more hold cells. Which paths they serve was not
traced further than the kinds above. The ECO stage delays 112 tree leaves
ahead of its last hold repair, and the worst func hold at ff is a scan link
from ``u_store1.capture_q[37]`` to ``u_store0.capture_q[48]``.

Gray buses, spares, chains, utilization, routing
------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.6:1
     - Derivative
   * - Gray-bus worst delay / spread, ss (ns)
     - 2.159 / 1.201
     - 2.076 / 0.462
   * - Gray-bus worst delay / spread, ff (ns)
     - 0.698 / 0.394
     - 0.652 / 0.162
   * - Spare islands, free spares, farthest register
     - 42, 714, 291.2 um
     - 37, 629, 284.0 um
   * - Scan chains
     - 325 x 4, 91, 1,118, 1,117, 1,118
     - the same
   * - Utilization at the floorplan / final
     - 46.18% / 47.34%
     - 55.22% / 56.46%
   * - Placed cells (sign-off)
     - 24,191
     - 23,878
   * - Global-route overflow, first route
     - 0 edges
     - 3 met1 edges, one track each
   * - Static IR drop, worst rail
     - 1.24% (19.9 mV)
     - 1.25% (20.0 mV)

The Gray-bus guard holds every pointer bit to one unbuffered wire, and the
worst spread is lane 0's write pointer, 0.462 ns, where bit 2 arrives 0.41
ns before the other three. The plan expected under 0.3 ns, and the cause of
that bit's lead was not traced. The IR drop did not fall with the shorter
straps, so the drop is mostly local to the rails and vias, the case the plan
bounded at 1.5% (plan, Derivative in a square slot, Power). The worst points
are beside ``u_store1.u_bank1`` (VDD) and ``u_store2.u_bank1`` (VSS).

The global route's three overflowed edges lie at the pacer's west edge and at
the south-west corner of ``u_store2.u_bank0``'s halo, where a gcell keeps 5
tracks for 6 nets. Detailed routing left no violation. The congestion map is
``doc/images/vitebsk_csm_sq_congestion.png``.

What was not run
----------------

``make checks-cases BLOCK=vitebsk_csm_sq`` ran in the working checkout on the
same layout: every case was rejected as expected except
``clock-report-patch-case``, whose patched "good" layout is timed without
wires and reads a core skew of 0.694 ns, so the case's good half fails. The
proofs in ``formal/`` were not rerun, since no logic changed.
