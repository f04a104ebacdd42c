signoff-10: both layouts with the new core clock trees, signed off
==================================================================

``make signoff RECORD=1`` ran from a clean checkout of commit 8b0a7f4 with an
empty build folder. It synthesized the RTL of release 1.6, laid out the
1.6:1 block and the derivative ``vitebsk_csm_sq`` with the new core clock
trees, ran every sign-off check of ``signoff/vitebsk_csm.toml`` (86.4 MHz),
``signoff/vitebsk_csm_100.toml`` (100 MHz) and ``signoff/vitebsk_csm_sq.toml``
(the derivative at 100 MHz), each with its goals and both planted faults, and
ran the project's checks on both layouts, the clock report with its goals
among them. The final DEFs equal the working checkout's byte for byte (MD5
37c901d9d296bf8fd75f473e05e47cf0 for the 1.6:1 layout,
5177156090b278d772b9249a2c33bbfb for the derivative).

::

   SIGNOFF PASS vitebsk_csm: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   SIGNOFF PASS vitebsk_csm_100: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   SIGNOFF PASS vitebsk_csm_sq: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   SCAN SHIFT PASS: 3354 cycles through 8 chains                        (both layouts)
   FOUR-STATE PASS: outputs known for 300 core cycles and one AHB-Lite write and read   (both)
   UTILIZATION PASS                                                     (both)
   Spare cells: PASS, 42 islands, ... 4744 registers within 292.1 um of an island (1.6:1)
   Spare cells: PASS, 37 islands, ... 4744 registers within 286.0 um of an island (derivative)

The run took 64 minutes on 15 cores, while the hand-off of run handoff-9 and
the checks' cases ran beside it in the working checkout. Every goal passed.

A first clean-checkout run, at commit 66e3689, failed one goal: the
derivative's clock power was 9.393 mW against its 9.3 mW goal (1.6:1 layout
and 100 MHz grade passed). Its cause, the trials and the fix are in run
clock-4 (Clock power of the derivative), and the plan's section on the new
trees gives the budget that did not hold.

Clock trees
-----------

By the project's clock report on the routed layouts at ss, derates included,
against signoff-9 (release 1.6):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.6:1 (1.6)
     - Derivative (1.6)
   * - ``core_clk`` earliest / insertion / skew (ns)
     - 2.528 / 2.968 / 0.440 (2.862 / 3.454 / 0.593)
     - 2.563 / 3.034 / 0.471 (2.907 / 3.439 / 0.532)
   * - Room to the 0.6 / 3.5 ns limits
     - 160 / 532 ps (7 / 46 ps)
     - 129 / 466 ps (68 / 61 ps)
   * - Goals 3.20 / 0.50 ns
     - met
     - met
   * - SRAM pins against the registers' median, tree stage
     - -0.028 to +0.047 ns (-0.034 to +0.109)
     - -0.083 to +0.033 ns (-0.045 to +0.114)
   * - SRAM pins against the registers' median, routed (goal within 0.08 ns)
     - -0.058 to +0.076 ns around 2.888 ns (-0.118 to +0.055)
     - -0.030 to +0.050 ns around 2.934 ns (-0.104 to +0.094)
   * - SRAM clock gates
     - each alone on its pin, all within 50 um
     - the same
   * - Lane insertion / skew, worst (ns)
     - lane 1 1.752 / 0.237 (1.741 / 0.217), pending; lanes 0, 2 and 3 no
       worse than release 1.6
     - every lane within release 1.6's figure and 5 ps
   * - Tree stage insertion / skew
     - 2.878 / 0.392 ns
     - 2.998 / 0.427 ns

The stage split of the earliest and latest sinks, late arrivals at ss:

.. list-table::
   :header-rows: 1

   * - Layout, sink
     - Arrival
     - Mux
     - Tree
     - Tap, trim
     - Gate, subtree
     - Leaf, wire
   * - 1.6:1, earliest (``u_store3.capture_q[58]``)
     - 2.794
     - 0.553
     - 2.034
     -
     -
     - 0.207
   * - 1.6:1, latest (``u_store3.u_queue.g_entry[5].line_q[0]``)
     - 2.968
     - 0.553
     - 0.775
     - 0.520, 0.278
     - 0.388, 0.255
     - 0.198
   * - Derivative, earliest (``u_framer.select_q[0][1]``)
     - 2.833
     - 0.445
     - 2.205
     -
     -
     - 0.183
   * - Derivative, latest (``u_regs.u_file.read_data[29]``)
     - 3.034
     - 0.445
     - 0.823
     - 0.659, 0.403
     - 0.397, 0.166
     - 0.143

The register tree has no added buffer levels now; the 59 register gates hang
on 20 taps in the 1.6:1 layout (19 ``clkbuf_8``, one ``clkbuf_16``) and on
10 in the derivative (five of each, the ``clkbuf_16`` taps on wires of about
1,000 um to the register file). Each tap's latency, from its input to the
mean of its registers, is listed in the clock report: 0.642 to 1.578 ns in
the 1.6:1 layout and 1.132 to 1.698 ns in the derivative; taps behind a trim
have the shorter latencies.

.. list-table::
   :header-rows: 1

   * - Cells (``make power-classes``)
     - 1.6:1 (1.6)
     - Derivative (1.6)
   * - Core register tree, taps included
     - 285 (503)
     - 242 (262)
   * - Core tree trims
     - 27
     - 44
   * - Trees beneath the core gates
     - 156 (148)
     - 153 (132)
   * - SRAM branches and their delay cells
     - 60 (111)
     - 60 (92)
   * - Leaves padded by the ECO stage
     - none (96)
     - none (1)
   * - Register gates trimmed by the ECO stage, first / second round
     - 6 / 1, two of them by their trim's size
     - 8 / 3, six of them by their trim's size

Timing
------

Sign-off's worst slack in ns, against signoff-9 (release 1.6):

.. list-table::
   :header-rows: 1

   * - Check
     - ss
     - tt
     - ff
   * - Setup, func, 1.6:1 at 86.4 MHz (1.6)
     - +1.720 (+1.692)
     - +3.614 (+3.577)
     - +4.243 (+4.222)
   * - Setup, func, 1.6:1 at 100 MHz (1.6)
     - +0.365 (+0.302)
     - +2.089 (+2.051)
     - +2.768 (+2.696)
   * - Setup, func, derivative (1.6)
     - +0.289 (+0.355)
     - +2.118 (+2.055)
     - +2.811 (+2.730)
   * - Setup, shift, 1.6:1 / derivative (1.6)
     - +21.027 / +17.018 (+21.391 / +17.091)
     - +24.519 / +22.432
     - +25.978 / +24.704
   * - Hold, func, 1.6:1 (1.6)
     - +0.433 (+0.468)
     - +0.242 (+0.248)
     - +0.127 (+0.124)
   * - Hold, shift, 1.6:1 (1.6)
     - +0.269 (+0.226)
     - +0.163 (+0.159)
     - +0.087 (+0.094)
   * - Hold, derivative, func / shift (1.6)
     - +0.439 / +0.204 (+0.320 / +0.449)
     - +0.249 / +0.109 (+0.248 / +0.239)
     - +0.119 / +0.064 (+0.135 / +0.122)

The worst hold is now the derivative's, +0.064 ns in shift mode at ff, 14 ps
above the +0.05 ns goal; release 1.6 had +0.122 ns there. Its path runs from
``lane0_ctrl[0]`` into ``u_lane0_rx.last_kind_q[0]``. In shift mode that
input's delay counts from the clock pin of a core register behind the
register file's tap (``u_regs.u_file.u_access.q[15]``), which the new tree
reaches through a tap and a gate at 1.798 ns at ff, so the port's data comes
earlier against the lane register than in release 1.6 (DR-66, DR-67). The
goal is met; the path was not padded further.

The worst path of each class at ss at 10.0 ns (``make speed-classes`` at ss
on this run's layouts and parasitics), the 1.6:1 layout first:

::

   class         under   worst depth   cell   wire cell%    skew  worst path
   pacer             0  +0.432    22  8.583  0.005  99.9  -0.291  u_pacer.state_q[1]$_DFFE_PP0P_/Q -> u_pacer.fullness_q[4][17]$_DFF_PP0_/D
   out_ready         0  +0.366     9  2.462  0.119  95.4  -0.306  out_ready -> u_framer.fifo_count_q[2]$_DFF_PP0_/D
   sram_read         0  +1.786     4  1.855  0.159  92.1  -0.446  u_store0.u_bank0.u_macro/dout1[15] -> u_store0.capture_q[15]$_DFF_P_/D
   word_select       0  +0.892    19  8.051  0.107  98.7  -0.365  u_rewrite.word_q[2][0]$_DFF_PP0_/Q -> u_framer.out_data_q[27]$_DFFE_PP_/D
   read_mux          0  +1.091    20  7.701  0.253  96.8  -0.273  u_regs.u_file.u_access.q[29]$_DFF_PP0_/Q -> u_regs.u_file.read_data[2]$_DFF_P_/D
   output_ports      0  +2.255     3  2.110  0.013  99.4  -0.250  u_framer.out_eol_q$_DFFE_PP0P_/Q -> out_eol
   gate_enables      0  +1.722     9  4.493  0.220  95.3  +0.814  lane3_ctrl[1] -> u_lane3_rx.g_entry[5].u_gate.u_cell/GATE
   rest              0  +0.458    17  8.312  0.127  98.5  -0.275  u_regs.u_file.u_control_high.q[4]$_DFF_PP0_/Q -> u_store1.bad_backlog_q[3]$_DFF_PP0_/D

::

   class         under   worst depth   cell   wire cell%    skew  worst path
   pacer             0  +0.711    22  8.290  0.010  99.9  -0.292  u_pacer.state_q[0]$_DFFE_PP0P_/Q -> u_pacer.fullness_q[3][19]$_DFF_PP0_/D
   out_ready         1  +0.291     7  2.537  0.034  98.7  -0.388  out_ready -> u_framer.pending_q[2]$_DFF_PP0_/D
   sram_read         0  +1.956     5  1.956  0.093  95.5  -0.343  u_store0.u_bank0.u_macro/dout1[21] -> u_store0.capture_q[21]$_DFF_P_/D
   word_select       0       -  (no endpoint within the report's bound)
   read_mux          0  +1.397    13  7.894  0.068  99.1  -0.204  u_regs.u_file.u_access.q[28]$_DFF_PP0_/Q -> u_regs.u_file.read_data[4]$_DFF_P_/D
   output_ports      0       -  (no endpoint within the report's bound)
   gate_enables      0  +2.455    12  5.795  0.036  99.4  -1.120  u_store0.command_first_entry_q[0]$_DFF_PP0_/Q -> u_store0.u_queue.g_entry[0].u_gate.u_c
   rest              0  +0.514    19  8.246  0.028  99.7  -0.356  u_regs.u_file.u_shadow.q[68]$_DFF_PP0_/Q -> u_store2.bad_backlog_q[2]$_DFF_PP0_/D

At 100 MHz the 1.6:1 layout's worst setup path is ``out_ready`` into the
framer's FIFO count (+0.366 ns, the pacer's +0.297 ns in release 1.6), and the
derivative's is ``out_ready`` into ``u_framer.pending_q[2]`` (+0.291 ns).
Lane 3's gate enable lists +1.722 ns; the lane paths do not depend on the core
period, and sign-off's worst setup at 86.4 MHz is +1.720 ns, above the
+1.290 ns goal.

Power and area
--------------

Sign-off's power at ss on the workload (mW):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.6:1 at 86.4 MHz (1.6)
     - 1.6:1 at 100 MHz (1.6)
     - Derivative (1.6)
   * - Power (goals 75.0 / 79.0 / 78.0)
     - 66.99 (67.31)
     - 69.68 (70.04)
     - 69.50 (69.48)
   * - Macros, the fixed 48 mW included (goals 52.0 / 52.5 / 52.5)
     - 49.47 (49.47)
     - 49.68 (49.68)
     - 49.68 (49.68)
   * - Clock network (goals 9.0 / 10.4 / 9.3)
     - 7.92 (8.24)
     - 9.04 (9.40)
     - 9.15 (9.13)
   * - Registers
     - 7.85 (7.85)
     - 9.01 (9.01)
     - 8.99 (8.99)
   * - Other logic
     - 1.75 (1.75)
     - 1.96 (1.96)
     - 1.68 (1.68)

``make power-classes`` splits the 100 MHz clock figures: in the 1.6:1 layout
the core register tree draws 6.77 mW (7.29 mW in release 1.6), its trims
0.11 mW and the SRAM branches 0.95 mW (0.92); in the derivative 7.21 mW
(7.25), 0.16 mW and 0.69 mW (0.69). The derivative's clock power stays
0.15 mW under its goal, after the fix of run clock-4.

Cell area is 277,735 um² (277,487 in release 1.6) in the 1.6:1 layout and
275,049 um² (274,561) in the derivative, against the 288,000 um² goal;
placed cells 24,013 (24,208) and 24,000 (23,987); wire length 2,112,170 um
(2,102,961) and 1,951,854 um (1,941,729); utilization 47.3% and 56.5%;
static IR drop 0.67% and 0.68% (1.6:1 at 86.4 and 100 MHz) and 0.70%.

Hold cells
----------

``make hold-kinds`` at ff with this run's parasitics, at the flow's 0.12 ns
margin, against signoff-9:

.. list-table::
   :header-rows: 1

   * - Hold cells
     - 1.6:1 (1.6)
     - Derivative (1.6)
   * - Needed in func
     - 42 (41)
     - 65 (46)
   * - Needed in shift only
     - 149 (153)
     - 170 (176)
   * - Needed by no path at the 0.12 ns margin
     - 53 (40)
     - 65 (48)
   * - All
     - 244 (234)
     - 300 (270)
   * - On paths into SRAM inputs
     - 0 (0)
     - 0 (0)

The derivative's functional hold cells grew by 19, as the plan expected for
tap-fed registers that lead the ungated ones at ff (DR-66). The ECO stage
removed 14 hold cells in the 1.6:1 layout and 73 in the derivative that no
path needed at its 0.15 ns margin.

Gray buses and routing
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.6:1 (1.6)
     - Derivative (1.6)
   * - Gray-bus worst delay / spread, ss (ns)
     - 3.579 / 0.514 (3.364 / 0.588)
     - 1.974 / 0.208 (1.996 / 0.374)
   * - Gray-bus worst spread, ff (ns)
     - 0.192 (0.192)
     - 0.072 (0.093)
   * - Delay cells on Gray-bus bits
     - 10 (8)
     - 0 (0)
   * - Global-route overflow (goal none)
     - 5 met1 gcell edges one track over (2), pending
     - 6 edges one track over (3), pending

Detailed routing cleared every overflowed edge, with no violation in either
layout. The overflow stays open in ``tb/pending`` with its three attempts
(run clock-4).

What was not run
----------------

The proofs in ``formal/`` were not rerun; the RTL did not change. The speed
classes were run at ss only.
