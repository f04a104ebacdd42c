signoff-6: revision 1.2 laid out anew, with gated clock trees and repair to margins
===================================================================================

``make signoff RECORD=1`` ran from a clean checkout of commit 4505255 with an
empty build folder (16 minutes on 15 cores). It synthesized the revision 1.2
RTL, laid it out with the flow of release 1.3 (trial 17 of run power-2), ran
every sign-off check of ``signoff/vitebsk_csm.toml`` with its power, area,
setup and hold goals and both planted faults, and ran the project's checks.
The layout is that of commit e1bd052; 4505255 changes only the hand-off
check. The final DEF is byte for byte that of trial 17 in the working
checkout (MD5 75029611a7e847dd1befc2b0447f8e67).

::

   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       2 of 2 items passed, 10 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=15389 ... cell_area_um2=2.7783e+05 wire_length_um=2.1749e+06 power_mw=103.84 period_ns=11.574 setup_slack_ns=1.5977 hold_slack_ns=0.074502
   SIGNOFF PASS vitebsk_csm: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   Spare cells: PASS, 42 islands, 756 cells (714 spares and 42 tie cells), 4744 registers within 291.9 um of an island (reach 300.0 um)
   SCAN SHIFT PASS: 3354 cycles through 8 chains
   FOUR-STATE PASS: outputs known for 300 core cycles and one AHB-Lite write and read

The goals and their figures:

::

   power_mw                          103.84 (at most 104.5)
   clock_power_mw                    7.8152 (at most 9)
   cell_area_um2                     2.7783e+05 (at most 2.8e+05)
   setup_slack_func_ss_100C_1v60_ns  1.5977 (at least 1.29)
   hold_slack_ns                     0.074502 (at least 0.05)

The ``lock`` check is not applicable in a clean checkout, which has no locked
folder beside it; ``signoff lock`` in the working checkout passed, the
testbench files among the locked ones. The record check wrote
``runs/signoff.csv`` afresh.

Timing and clocks
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-5 (release 1.2)
     - signoff-6 (release 1.3)
   * - Setup slack, func, ss / tt / ff
     - +1.290 / +3.333 / +4.099 ns
     - +1.598 / +3.623 / +4.264 ns
   * - Setup slack, shift, ss / tt / ff
     - +15.657 / +16.950 / +17.499 ns
     - +16.268 / +17.274 / +17.699 ns
   * - Hold slack, func, ss / tt / ff
     - +0.498 / +0.232 / +0.143 ns
     - +0.387 / +0.194 / +0.109 ns
   * - Hold slack, shift, ss / tt / ff
     - +0.491 / +0.221 / +0.118 ns
     - +0.477 / +0.228 / +0.075 ns
   * - ``out_ready`` into ``u_framer.credit_q``, ss
     - +1.29 ns
     - +1.62 ns (flow's extraction; hand-off timing +1.577 ns)
   * - Worst clock-gate enable, ss
     - not reported
     - +2.045 ns, ``lane1_ctrl[0]`` into the gate of ``u_lane1_rx.g_entry[4]``
   * - Registers behind clock gates, all clocks
     - 2,301 behind 1,182 gate cells, each copy driving its registers
     - 2,301 behind 105 gates, each over a tree
   * - core_clk sinks, insertion / skew, ss
     - 3,369, 2.919 / 0.484 ns
     - 3,369 (1,065 behind 67 gates), 3.379 / 0.535 ns
   * - core_clk insertion / skew, ff
     - 1.122 / 0.215 ns
     - 1.235 / 0.201 ns
   * - lane0_clk to lane3_clk insertion / skew, ss
     - 1.551 to 1.674 / 0.221 to 0.281 ns
     - 1.788 to 1.899 / 0.205 to 0.274 ns, 288 of 325 sinks each behind 8 gates
   * - hclk insertion / skew, ss
     - 1.479 / 0.194 ns
     - 2.338 / 0.327 ns, 84 of 91 sinks behind 6 gates
   * - Clock slew at register pins, tt (sign-off)
     - 111.1 ps
     - 104.4 ps
   * - Gray buses, worst bit / spread, ss
     - 2.388 / 0.649 ns
     - 2.452 / 0.671 ns
   * - Gray buses, worst bit / spread, ff
     - 0.821 / 0.206 ns
     - 0.784 / 0.241 ns
   * - IR drop, worst rail
     - 1.17% (18.7 mV)
     - 1.16% (18.6 mV)
   * - Wire length
     - 2,213,062 um
     - 2,174,871 um

The release 1.2 count of gated registers is that of the register clock pins
on the gates' and copies' nets in its DEF, which the clock-tree report did not
count then. The clock-tree
stage measured core_clk at 3.321 / 0.479 ns against its 0.54 ns target, and
the routed layout reads 3.379 / 0.535 ns in the own clock report, inside the
specification's 3.5 / 0.6 ns. The earliest sink is a ``read_data`` register
of the register file and the latest a field of ``g_config[5]``, both behind
gates. The worst setup path of ``func`` at ss runs from the pacer's slice
count into its fullness registers (``u_pacer.slice_q[2]`` to
``u_pacer.fullness_q[6][18]``); the worst hold is a ``shift`` crossing at ff.

Cells, power and area
---------------------

``make power-classes`` sorted every instance of both layouts by class, and
its totals match sign-off's figures of each run (``POWER CLASSES PASS``).
The hold kinds are those of ``make hold-kinds`` with the sign-off timer's
way of timing output holds (see the plan, Hold repair), at 0.15 ns for
release 1.2 (run power-1) and at 0.12 ns for release 1.3.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-5 (release 1.2)
     - signoff-6 (release 1.3)
   * - Power at ss, workload (mW)
     - 106.671
     - 103.844
   * - Internal / switching / leakage (mW)
     - 51.040 / 7.298 / 0.332
     - 49.490 / 6.037 / 0.318
   * - Clock / sequential / combinational / macro (mW)
     - 10.670 / 7.854 / 1.816 / 86.331
     - 7.815 / 7.851 / 1.847 / 86.331
   * - Clock gates and copies: cells, area, power
     - 93 + 1,089, 26,620 um², 2.257 mW
     - 93 + 12, 2,365 um², 0.205 mW
   * - Trees beneath the gates: cells, area, power
     - none
     - 308, 6,414 um², 0.170 mW
   * - Core tree above the gates: cells, area, power
     - 289, 5,219 um², 6.410 mW
     - 298, 5,363 um², 6.217 mW
   * - Lane and fabric trees above the gates: cells, area, power
     - 82, 1,589 um², 1.742 mW
     - 50, 1,016 um², 0.789 mW
   * - Far SRAM clock pins: cells, area, power
     - 12, 195 um², 0.183 mW
     - 41, 300 um², 0.400 mW
   * - Hold cells, func / shift / margin
     - 46 / 89 / 276 (411, 2,500 um²)
     - 11 / 145 / 151 (307, 2,344 um²)
   * - Repair cells, all
     - 8,178, 50,675 um², 1.561 mW
     - 8,067, 52,136 um², 1.609 mW
   * - Logic of the units
     - 13,553, 193,492 um², 8.081 mW
     - 13,479, 192,804 um², 8.072 mW
   * - Spares and ties
     - 756, 8,881 um²
     - 756, 8,881 um², all free
   * - Cell area (sign-off)
     - 295,601 um²
     - 277,828 um²
   * - Placed cells (sign-off)
     - 25,215
     - 24,125

The clock power fell by 2.85 mW: the gates by 2.05 mW, the lane and fabric
trees by 0.95 mW, since each lane's buffer entries now hang on eight gated
trees that toggle only while their entry is written, the core tree by
0.19 mW and the muxes by 0.04 mW, less the 0.17 mW of the trees beneath the
gates and 0.22 mW more for the far SRAM branches. The flow's own power report
of the same layout (``make flow-power`` in the same checkout) read 103.281 mW
after the clock tree (clock 7.663 mW) and 103.807 mW on global routes (clock
8.076 mW), against sign-off's 103.844 mW and 7.815 mW.

Spares and chains
-----------------

All 42 islands are free; ``ch3r1m`` stands among the register file's status
registers in place of ``ch3r1n``. Every register lies within 291.9 um of an
island (the farthest ``u_store1.capture_q[39]``, from ``ch2r2s``), against
the 300 um reach; in release 1.2 it was 274.8 um. The eight chains hold 325
flops each for the lanes, 91 for ``hclk`` and 1,118, 1,117 and 1,118 for
``core_clk``, 4,744 in all, and shift in simulation.

Not checked
-----------

The tt corner's figures are sign-off's and the hand-off's; the own clock
report judges ss alone. The clock-gate enable slack of the table is
sign-off's at ss; the flow's final report gives +1.911 ns for the same path.
The power of every figure above is at ss with the workload's activity alone.
