signoff-7: one layout at 100 MHz, signed off at 100 and 86.4 MHz
================================================================

``make signoff RECORD=1`` ran from a clean checkout of commit 5736798 with
an empty build folder (33 minutes on 15 cores). It synthesized release 1.3's
RTL at 10.0 ns, laid it out with the flow at 10.0 ns (setup margin 0.15 ns),
ran every sign-off check of ``signoff/vitebsk_csm.toml`` (86.4 MHz) and of
``signoff/vitebsk_csm_100.toml`` (100 MHz) on the one layout, each with its
goals and both planted faults, and ran the project's checks. The final DEF is
byte for byte that of the working checkout's first layout at 10.0 ns (MD5
a93df0f6f17570d1bde21cd6f9a82a12), which was the only layout of this
release; it met timing at its first placement and tree stage, so no trial
followed.

::

   SIGNOFF PASS vitebsk_csm: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   figures: ... synth_cells=15426 ... cell_area_um2=2.7889e+05 wire_length_um=2.129e+06 power_mw=103.93 period_ns=11.574 setup_slack_ns=1.4509 hold_slack_ns=0.079995
   SIGNOFF PASS vitebsk_csm_100: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   figures: bench_line_cycles=1383 bench_latency_cycles=7 ... power_mw=112.42 period_ns=10 setup_slack_ns=0.39064 hold_slack_ns=0.079995
   Spare cells: PASS, 42 islands, 756 cells (714 spares and 42 tie cells), 4744 registers within 291.2 um of an island (reach 300.0 um)
   SCAN SHIFT PASS: 3354 cycles through 8 chains
   FOUR-STATE PASS: outputs known for 300 core cycles and one AHB-Lite write and read

The goals and their figures:

::

   vitebsk_csm      power_mw 103.93 (at most 106.0), clock_power_mw 7.950 (at most 9.0),
                    cell_area_um2 278,894 (at most 288,000), setup_slack_func_ss_100C_1v60_ns 1.451
                    (at least 1.290), hold_slack_ns 0.080 (at least 0.05)
   vitebsk_csm_100  power_mw 112.42 (at most 123.0), clock_power_mw 9.064 (at most 10.4),
                    cell_area_um2 278,894 (at most 288,000), hold_slack_ns 0.080 (at least 0.05)

The ``lock`` check is not applicable in a clean checkout, which has no locked
folder beside it; ``signoff lock`` in the working checkout passed, both
limits files and the testbench among the locked ones. The record check wrote
``runs/signoff.csv`` afresh, with rows for both configurations.

Timing
------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-6 (release 1.3), 86.4 MHz
     - signoff-7, 86.4 MHz
     - signoff-7, 100 MHz
   * - Setup slack, func, ss / tt / ff (ns)
     - +1.598 / +3.623 / +4.264
     - +1.451 / +3.685 / +4.246
     - +0.391 / +2.172 / +2.836
   * - Setup slack, shift, ss / tt / ff (ns)
     - +16.268 / +17.274 / +17.699
     - +16.099 / +17.224 / +17.688
     - the same
   * - Hold slack, func, ss / tt / ff (ns)
     - +0.387 / +0.194 / +0.109
     - +0.513 / +0.238 / +0.123
     - the same
   * - Hold slack, shift, ss / tt / ff (ns)
     - +0.477 / +0.228 / +0.075
     - +0.419 / +0.227 / +0.080
     - the same
   * - Worst setup path at ss in func
     - the pacer, +1.598
     - lane 3's buffer-entry gate enable, +1.451 (lane clock)
     - ``out_ready`` into ``u_framer.credit_q``, +0.391

At 86.4 MHz the worst core path keeps +1.917 ns, so the lane clock's gate
enable is the worst path there. The flow read +0.325 ns at 10.0 ns at ss on
its own extraction, 66 ps below sign-off.

The worst path of each class at ss at 10.0 ns (``make speed-classes`` on
this run's layout and parasitics, with OpenROAD as sign-off's timer), against
release 1.3 at 10.0 ns (run speed-1):

::

   class         speed-1  signoff-7  depth  cell    wire   skew    worst path in signoff-7
   pacer         +0.072   +0.930      21    7.942  0.018  -0.313  u_pacer.slice_q[1] -> u_pacer.fullness_q[6][19]
   out_ready     +0.214   +0.391      11    2.571  0.096  -0.221  out_ready -> u_framer.credit_q
   sram_read     +1.994   +1.815       5    1.822  0.150  -0.563  u_store0.u_bank0.u_macro/dout1[23] -> u_store0.capture_q[23]
   word_select   +0.271   above +2.5
   read_mux      +0.957   +1.917      19    7.080  0.180  -0.246  u_regs.u_file.u_access.q[29] -> u_regs.u_file.read_data[15]
   output_ports  +2.269   +2.414       3    2.026  0.013  -0.048  u_framer.out_eol_q -> out_eol
   gate_enables  +2.045   +1.451      16    4.783  0.231  +0.824  lane3_ctrl[1] -> u_lane3_rx.g_entry[5].u_gate.u_cell/GATE
   rest          +0.104   +1.037      17    7.609  0.068  -0.452  u_regs.u_file.u_shadow.q[71] -> u_store1.bad_backlog_q[3]

No endpoint lies under +0.3 ns at any corner (fifteen at ss in speed-1). No
RTL changed. Synthesis at 10.0 ns mapped the pacer's fullness update with
cells worth 0.85 ns less at the same depth, and the repair sized the cones
of the other classes. ``out_ready``'s count took eleven cells where release
1.3 had seven, at about the same delay, and its credit register is clocked
0.22 ns before the mean arrival that the input delay counts from.

Clock trees
-----------

.. list-table::
   :header-rows: 1

   * - Figure (own clock report, ss)
     - signoff-6
     - signoff-7
   * - core_clk earliest / insertion / skew (ns)
     - 2.844 / 3.379 / 0.535
     - 2.776 / 3.324 / 0.547
   * - Lane clocks insertion / skew (ns)
     - 1.788 to 1.899 / 0.205 to 0.274
     - 1.800 to 1.966 / 0.202 to 0.256
   * - hclk earliest / insertion / skew (ns)
     - 2.011 / 2.338 / 0.327
     - 1.564 / 1.818 / 0.255
   * - Clock slew at tt (ps)
     - 104.4
     - 105.1
   * - Gates and copies; registers behind them
     - 93 + 12; 2,301
     - 93 + 5; 2,301
   * - core_clk port registers from their mean (sign-off)
     - not recorded
     - 0.149 ns (at most 0.5)

The trees do not depend on the grade. The core skew of 0.547 ns lies 53 ps
inside the 0.6 ns limit.

Cells, power and area
---------------------

``make power-classes`` sorted every instance by class for each grade, and its
totals match sign-off's figures of each run (``POWER CLASSES PASS``). The
hold kinds are those of ``make hold-kinds`` at the 0.12 ns margin, with
sign-off's way of timing output holds.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-6, 86.4 MHz
     - signoff-7, 86.4 MHz
     - signoff-7, 100 MHz
   * - Power at ss, workload (mW)
     - 103.844
     - 103.929
     - 112.419
   * - Internal / switching / leakage (mW)
     - 49.490 / 6.037 / 0.318
     - 49.649 / 5.961 / 0.318
     - 57.317 / 6.783 / 0.318
   * - Clock / sequential / combinational / macro (mW)
     - 7.815 / 7.851 / 1.847 / 86.331
     - 7.950 / 7.847 / 1.801 / 86.330
     - 9.064 / 9.004 / 2.010 / 92.341
   * - Clock gates and copies: cells, area, power
     - 93 + 12, 2,365 um², 0.205 mW
     - 93 + 5, 2,207 um², 0.193 mW
     - 0.214 mW
   * - Trees beneath the gates: cells, area, power
     - 308, 6,414 um², 0.170 mW
     - 267, 5,598 um², 0.170 mW
     - 0.194 mW
   * - Core tree above the gates: cells, area, power
     - 298, 5,363 um², 6.217 mW
     - 353, 5,906 um², 6.493 mW
     - 7.515 mW
   * - Lane and fabric trees above the gates: cells, area, power
     - 50, 1,016 um², 0.789 mW
     - 56, 1,094 um², 0.781 mW
     - 0.781 mW
   * - Far SRAM clock pins: cells, area, power
     - 41, 300 um², 0.400 mW
     - 25, 185 um², 0.285 mW
     - 0.329 mW
   * - Hold cells, func / shift / margin
     - 11 / 145 / 151 (307, 2,344 um²)
     - 5 / 197 / 102 (304, 2,086 um²)
     - the same cells
   * - Repair cells, all
     - 8,067, 52,136 um², 1.609 mW
     - 8,405, 55,262 um², 1.573 mW
     - 1.752 mW
   * - Logic of the units
     - 13,479, 192,804 um², 8.072 mW
     - 13,218, 191,501 um², 8.058 mW
     - 9.244 mW
   * - SRAMs (Liberty part, without the fixed 48 mW)
     - 38.33 mW
     - 38.33 mW
     - 44.34 mW
   * - Cell area (sign-off)
     - 277,828 um²
     - 278,894 um²
     - the same layout
   * - Placed cells (sign-off)
     - 24,125
     - 24,191
     - the same layout

The 100 MHz power is 8.49 mW above the 86.4 MHz power on the same layout:
6.01 mW of it is the SRAMs' clock pins, 1.11 mW the clock network, 1.19 mW
the units' logic and 0.18 mW the repair cells, each close to 100/86.4 of its
86.4 MHz figure. The 48 mW that sign-off's power settings give the eight
SRAMs does not follow the clock, so the whole rises by 8.2%. Against release
1.3 the repair at 10.0 ns added 338 repair cells and 3,126 um² of them, and
the cell area grew by 1,066 um² in all, since synthesis at 10.0 ns left 261
fewer logic cells. IR drop is 1.16% at 86.4 MHz and 1.24% (19.9 mV) at
100 MHz.

Gray buses, spares and chains
-----------------------------

The Gray buses meet their limits at both corners: 2.159 ns worst and
1.201 ns of spread at ss (the read pointer of lane 3, whose bit 0 arrives
1.2 ns after the others), 0.698 / 0.394 ns at ff; release 1.3 had
2.452 / 0.671 ns at ss. All 42 islands are free, ``ch3r1m`` among the
register file's status registers, and every register lies within 291.2 um of
an island (the farthest ``u_store1.capture_q[38]``, from ``ch2r2n``). The
eight chains hold 325 flops each for the lanes, 91 for ``hclk`` and 1,118,
1,117 and 1,118 for ``core_clk``, 4,744 in all, and shift in simulation.

Bench runs at 10.0 ns
---------------------

The 100 MHz configuration runs the locked bench at ``+period_ns=10.0`` on
the cases in ``tests/cases/grade100``, which the model writes at 10.0 ns.
With the 86.4 MHz case files the bench fails three runs at 10.0 ns, which
stay as they are and are not run by either configuration:

- case=pacing: ``FULLNESS5 moved from 872 to 240 between line starts``. The
  lanes send a line every 11,574 ns while the pacer drains a chunk every
  10,000 ns.
- case=spread: ``merged line took 2051 cycles, limit 2000``. The lane lines
  take 2,315 cycles at 10.0 ns, more than the line time.
- case=ahb: ``0 held and 14 completed in the window``. ``hclk`` is two core
  periods, so the idle repeats no longer move ``core_clk`` against it.

None is a fault of the design. The grade's cases space lane lines by
20.0 us, scale the spread lines' half-word gaps by 10.0 / 11.574 (rounded
down), move collide's flag clear by whole ``hclk`` cycles, and hold the core
clock a half period in ahb (README, Known weaknesses).

Not checked
-----------

The tt corner's figures are sign-off's and the hand-off's; the own clock
report judges ss alone. The proofs in ``formal/`` were not run again, since
no RTL changed. The power of every figure above is at ss with the workload's
activity alone.
