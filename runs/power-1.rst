power-1: power and area of release 1.2 by class of cell
=======================================================

We measured where the power and the cell area of release 1.2 go, as the
baseline for the power and area goals of release 1.3. The layout is the ECO
layout of run signoff-5 (commit 76ead15, the metal-only ECO on the rebuilt
release 1.1 database), and the power is sign-off's own, from the power run of
signoff-5 on that layout, which gives the power of every instance at
ss_100C_1v60 in ``func`` with the workload's activity. Nothing was rebuilt.
``scripts/power_breakdown.py`` sorts every instance of the final DEF into one
class, adds up sign-off's power table and the cells' LEF area by class and
stops unless the totals match sign-off's report. ``scripts/hold_kinds.tcl``
and ``scripts/hold_kinds.py`` sort the hold cells into the three kinds of the
implementation plan (Hold repair). Both are committed with this record.

The runs used the build folder of the clean checkout that signoff-5 ran in
(``B`` below) and a work folder of their own (``W``), with release 1.1's
synthesis netlist, since the ECO added, removed and resized no cell and every
cell keeps the name that synthesis or the flow gave it. The hold margin is
given as 0.15 ns, the margin that this layout's hold repair aimed at. The
first run times the hold cells with the router's timer, as the target does by
default, and the second with OpenROAD (see Hold kinds). Each layout session
took a few seconds.

::

   V="POWER_DIR=$B/signoff/vitebsk_csm_eco/power FINAL_DEF=$B/eco/6_final.def \
      SYNTH_NETLIST=$B/flow/synth/vitebsk_csm.v HOLD_MARGIN=0.15"
   make power-classes $V HOLD_KINDS=$W/eco/hold_kinds.tsv POWER_CLASSES=$W/eco/power_classes
   make power-classes $V HOLD_KINDS=$W/eco_openroad/hold_kinds.tsv POWER_CLASSES=$W/eco_openroad/power_classes \
      PNR="openroad -no_splash -no_init"
   make power-classes-case $V HOLD_KINDS=$W/eco_openroad/hold_kinds.tsv POWER_CLASSES=$W/eco_openroad/power_classes

   Hold kinds: func at ff_n40C_1v95, worst hold slack 0.142853 ns
   Hold kinds: shift at ff_n40C_1v95, worst hold slack 0.117775 ns
   Hold kinds: 411 hold cells at a margin of 0.15 ns: func 46, shift 89, margin 276, untimed 0
   power_mw less the specified macro power: sign-off 58.671092, classes 58.671092, matches
   clock_power_mw (clock classes less the scan clock cells): sign-off 10.669766, classes 10.669766, matches
   cell_area_um2 (cells and antenna diodes, no fill, taps or macros): sign-off 295601.004800, classes 295601.004800, matches
   POWER CLASSES PASS: 409994 instances in 61 classes

Sign-off's figures
------------------

These are the figures of report.json of the ECO's sign-off in signoff-5.

.. list-table::
   :header-rows: 1

   * - Figure
     - mW
   * - Power (``power_mw``)
     - 106.671
   * - Internal
     - 51.040
   * - Switching
     - 7.298
   * - Leakage
     - 0.332
   * - Clock
     - 10.670
   * - Sequential
     - 7.854
   * - Combinational
     - 1.816
   * - Macro
     - 86.332

The power table of the same run lists every one of the 409,994 placed
instances, and its internal, switching and leakage columns add up to the
report's three figures, 58.671 mW in all. On top of that comes the
specification's 6 mW for each of the eight SRAMs, which the script takes from
the sign-off limits, so 58.671 + 48 = 106.671 mW. The macro figure is the
SRAMs' own Liberty power, 38.332 mW, plus the same 48 mW. The clock,
sequential and combinational figures split the remaining 20.340 mW exactly.
The clock figure is the clock classes below less the scan clock cells, which
carry no clock in ``func``. The sequential figure is every flop and latch of
any class, the spare flops and the ECO's flag among them, and the
combinational figure is the rest. ``cell_area_um2`` (295,601 um²) is the LEF
area of the standard cells and the 158 antenna diodes, without fill, taps and
macros, over 25,215 instances, which is also the report's ``placed_cells``.

Power and area by class
-----------------------

Made by ``scripts/power_breakdown.py`` in the second command above, with the
hold kinds timed by OpenROAD, in ``power_classes.rpt`` and
``power_classes.tsv``. Power is in mW, area is LEF area.

.. list-table::
   :header-rows: 1

   * - Class
     - Recognised by
     - Cells
     - Area (um²)
     - Internal
     - Switching
     - Leakage
     - Total
   * - Clock gates of the RTL
     - ``sdlclkp`` under the same name in the synthesis netlist
     - 93
     - 2,094.5
     - 0.1671
     - 0.0017
     - 0.0016
     - 0.1705
   * - Copies of the clock gates
     - ``sdlclkp`` named ``GATE_copyN`` after such a gate
     - 1,089
     - 24,526.0
     - 1.9982
     - 0.0696
     - 0.0190
     - 2.0868
   * - Clock muxes
     - ``*clock_mux.u_cell``
     - 6
     - 146.4
     - 0.0354
     - 0.0424
     - 0.0001
     - 0.0778
   * - Clock tree of ``core_clk``
     - buffers and inverters from the port to the mux, and from the mux on
       through buffers and inverters alone, traced in the DEF's nets
     - 289
     - 5,218.8
     - 2.1014
     - 4.3048
     - 0.0038
     - 6.4100
   * - Clock tree of ``lane0_clk``
     - the same
     - 25
     - 520.5
     - 0.2083
     - 0.2825
     - 0.0004
     - 0.4912
   * - Clock tree of ``lane1_clk``
     - the same
     - 14
     - 237.7
     - 0.0614
     - 0.2853
     - 0.0002
     - 0.3468
   * - Clock tree of ``lane2_clk``
     - the same
     - 14
     - 271.5
     - 0.0769
     - 0.2851
     - 0.0002
     - 0.3621
   * - Clock tree of ``lane3_clk``
     - the same
     - 22
     - 447.9
     - 0.1743
     - 0.2950
     - 0.0003
     - 0.4697
   * - Clock tree of ``hclk``
     - the same
     - 7
     - 111.4
     - 0.0131
     - 0.0592
     - 0.0001
     - 0.0724
   * - SRAM clock inverter pairs
     - ``sram_clock_tap*``, ``sram_clock_driver*``
     - 12
     - 195.2
     - 0.0316
     - 0.1508
     - 0.0001
     - 0.1825
   * - Scan clock root and repeaters
     - ``scan_clk_root_buffer``, ``scan_clk_*_repeater*``
     - 34
     - 479.2
     - 0
     - 0
     - 0.0004
     - 0.0004
   * - Scan clock delay cells
     - ``scan_clk_*_delay*``
     - 12
     - 75.1
     - 0
     - 0
     - 0.0001
     - 0.0001
   * - Hold cells, ``func``
     - ``hold<N>`` and its kind in the hold-kinds table
     - 46
     - 375.4
     - 0.0000
     - 0.0000
     - 0.0002
     - 0.0003
   * - Hold cells, ``shift``
     - the same
     - 89
     - 880.8
     - 0.0024
     - 0.0003
     - 0.0005
     - 0.0032
   * - Hold cells, margin
     - the same
     - 276
     - 1,243.7
     - 0.0062
     - 0.0037
     - 0.0013
     - 0.0112
   * - Port buffers
     - ``input<N>``, ``output<N>``
     - 197
     - 1,167.4
     - 0.0562
     - 0.2707
     - 0.0012
     - 0.3281
   * - Timing rebuffers
     - ``rebuffer<N>``, ``split<N>``
     - 4,969
     - 29,219.3
     - 0.1117
     - 0.7914
     - 0.0289
     - 0.9320
   * - Slew, load and wire buffers
     - ``load_slew<N>``, ``max_cap<N>``, ``max_length<N>``, ``wire<N>``,
       ``fanout<N>``
     - 1,045
     - 6,505.0
     - 0.0213
     - 0.0914
     - 0.0068
     - 0.1195
   * - Antenna buffers
     - ``antbuf<N>``, ``antload<N>``
     - 100
     - 630.6
     - 0.0023
     - 0.0002
     - 0.0006
     - 0.0031
   * - Gates remapped by repair
     - ``remap<N>``
     - 656
     - 3,877.5
     - 0.0156
     - 0.0503
     - 0.0023
     - 0.0683
   * - Resized synthesis cells
     - a synthesis cell's name on another master, other than its mux-D twin
     - 1,153
     - 9,057.4
     - 0.0274
     - 0.0772
     - 0.0051
     - 0.1097
   * - Tie cells
     - ``conb`` outside the spare islands
     - 58
     - 217.7
     - 0
     - 0
     - 0.0000
     - 0.0000
   * - Fanout trees of the placement
     - ``fanout<N>_tree_*``, ``fanout<N>_inverter``, ``fanout<N>_inverted_*``
     - 97
     - 633.1
     - 0.0000
     - 0.0001
     - 0.0005
     - 0.0006
   * - ``scan_en`` tree
     - ``scan_en_tree_*``, ``scan_en_inverter``, ``scan_en_inverted_*``
     - 443
     - 4,685.7
     - 0
     - 0
     - 0.0042
     - 0.0042
   * - Scan port buffers
     - ``scan_in_buffer<N>``, ``scan_out_buffer<N>``
     - 2
     - 15.0
     - 0
     - 0.0000
     - 0.0000
     - 0.0000
   * - Free spares
     - ``spare_*`` with every output open
     - 702
     - 8,623.3
     - 0
     - 0
     - 0.0049
     - 0.0049
   * - Spares in use
     - ``spare_*`` with an output on a net
     - 12
     - 100.1
     - 0.0033
     - 0.0000
     - 0.0001
     - 0.0033
   * - Tie cells of the islands
     - ``conb`` named ``spare_*``
     - 42
     - 157.7
     - 0
     - 0
     - 0.0000
     - 0.0000
   * - Logic of the units
     - synthesis cells on their synthesis master or its mux-D twin (next table)
     - 13,553
     - 193,491.8
     - 7.7486
     - 0.2245
     - 0.1077
     - 8.0807
   * - SRAM macros
     - LEF class ``BLOCK``
     - 8
     - 2,276,307.8
     - 38.1777
     - 0.0121
     - 0.1418
     - 38.3316
   * - Antenna diodes, fill, taps
     - LEF classes ``CORE ANTENNACELL``, ``CORE SPACER``, ``CORE WELLTAP``
     - 158, 343,967, 40,804
     - 395.4, 2,696,093.3, 51,054.0
     - 0
     - 0
     - 0
     - 0

The three physical classes are one row here and apart in the report. The
script keeps a class for clock gates that synthesis names itself, which this
netlist has none of. The logic of each unit, from the same report:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Area (um²)
     - mW
     - Combinational
     - Area (um²)
     - mW
   * - ``u_lane0_rx`` to ``u_lane3_rx``, each
     - 376
     - 10,070.9
     - 0.276 to 0.278
     - 278 to 301
     - 2,021.9 to 2,162.1
     - 0.011 to 0.018
   * - ``u_store0`` to ``u_store3``, each
     - 498
     - 14,761.7 to 14,774.2
     - 0.982 to 0.984
     - 924 to 1,000
     - 5,768.0 to 6,232.2
     - 0.014 to 0.018
   * - ``u_regs``
     - 623
     - 19,052.0
     - 0.794
     - 945
     - 5,385.2
     - 0.007
   * - ``u_pacer``
     - 300
     - 9,400.3
     - 1.029
     - 1,282
     - 7,901.3
     - 0.064
   * - ``u_framer``
     - 198
     - 5,352.6
     - 0.576
     - 594
     - 4,140.2
     - 0.033
   * - ``u_deskew``
     - 74
     - 2,327.2
     - 0.243
     - 707
     - 4,738.3
     - 0.002
   * - ``u_rewrite``
     - 42
     - 1,322.5
     - 0.138
     - 270
     - 1,664.1
     - 0.001
   * - ``u_*_reset_sync``
     - 10
     - 312.8
     - 0.029
     - 1
     - 3.8
     - 0.000

A cell name that begins with ``u_`` gives the unit. The 8,809 cells that
synthesis named alone (``_<N>_``) take the unit of the nearest cell that they
feed, searched through cells of every class. One buffer feeds only the
constant ``hresp`` port and stays at the top level. Registers are the flops
and latches by master.

Notes
-----

- The SRAMs take 86.33 mW, 81% of the block's power, and 48 mW of it is the
  specification's figure. Their own 38.18 mW is internal power, and the SRAM
  Liberty puts internal power on ``clk0`` and ``clk1`` alone, so it is all
  drawn at the 16 clock pins, 4.77 mW a macro.
- The 93 clock gates of the RTL and their 1,089 copies take 26,620 um², 9% of
  the cell area, and 2.26 mW, 21% of the clock power, 2.17 mW of it internal.
  The copies alone take 24,526 um² and 2.09 mW. The implementation plan's
  1,165 gates and copies (1,072 copies), 26,238 um² and 2.22 mW (Clocks and
  modes) were measured on release 1.0. Every gate of the synthesis netlist is
  the cell of a ``csm_clock_gate`` instance of the RTL, which elaborates to 93
  (32 lane entries, 32 descriptor entries, 3 in the bridge, 26 register fields
  and read gates), so the plan's split into 89 gates of the RTL and 4 that
  synthesis made does not show in the netlist.
- Of the clock's 10.67 mW, 5.78 mW is switching. The cells that drive register
  and SRAM clock pins switch 2.32 mW, 2.07 mW of it in the 237 leaf buffers of
  the core tree, while the gates and copies switch only 0.07 mW on the gated
  leaf nets. The tree nets into the clock gates switch 2.00 mW and the upper
  nets 1.46 mW. The report lists this by class.
- Registers draw 7.85 mW, nearly all internal power at their clock pins, while
  the combinational logic of every unit together draws 0.23 mW. The registers
  of each of the four stores and of the pacer draw about 1 mW.
- Repair added 8,178 cells, 50,675 um² (17% of the cell area) and 1.56 mW. The
  4,969 timing rebuffers alone are 29,219 um², more than the 24,526 um² of the
  gate copies. The free spares take 8,623 um² and the ``scan_en`` tree 4,686
  um².
- Of the 411 hold cells, 46 are needed by ``func`` paths, 89 by ``shift``
  paths alone and 276 serve the margin alone, the same 411 cells as in release
  1.1 (implementation plan, Hold repair). The third kind is 67% of the cells,
  half of the 2,500 um² and 0.011 of the 0.015 mW of hold cells. Hold cells
  are 0.8% of the cell area and almost none of the power.
- Outside the clock classes, 3,388 cells of drive 4 and above take 29,745 um²
  and 1.02 mW: 2,088 timing rebuffers (17,318 um², 0.67 mW), 47 port buffers
  (0.20 mW), 415 slew, load and wire buffers, 187 resized cells, the 443 cells
  of the ``scan_en`` tree and 8 registers. Whether these sit on paths with
  slack cannot be told from these inputs, which hold no timing.

Hold kinds
----------

``make hold-kinds`` times the layout in one session for each mode at
ff_n40C_1v95, with the kit's Liberty and the SRAM's TT view, sign-off's SPEF
of that corner, the mode's SDC, propagated clocks, on-chip variation and
removal and gated-clock checks, as sign-off's timing runs do. A cell is needed
by a path when the path's hold slack less the cell's own delay on it is under
the margin. Timed by OpenROAD, the sessions give sign-off's worst hold slacks
to the picosecond, and the split is the plan's 46 / 89 / 276 for release 1.1,
cell for cell as in the accounting behind those figures. The closest call is
``hold12050`` on ``u_regs.u_file.u_shadow.q[85]``, of the first kind with
0.14994 ns left without it. 50 cells are needed for 0 ns at ff (7 of the first
kind, 43 of the second). The same targets on the rebuilt release 1.1 layout of
signoff-5 gave the same split, with 0.142853 and 0.117677 ns.

The router's own timer, which the target uses by default, found 46 / 109 /
256, and worst hold slacks of 0.142870 ns in ``func`` and 0.117976 ns in
``shift``. The table below comes from ``scripts/hold_kinds.tcl`` and
``scripts/hold_kinds.py`` in the first two commands above.

.. list-table::
   :header-rows: 1

   * - Timer
     - ``func``
     - ``shift``
     - Margin
     - Worst hold, ``func`` / ``shift``
   * - OpenROAD (sign-off's)
     - 46
     - 89
     - 276
     - 0.142853 / 0.117775 ns
   * - The router's
     - 46
     - 109
     - 256
     - 0.142870 / 0.117976 ns

All 20 differences are delay cells (18 ``dlygate4sd3_1``, 2 ``dlygate4sd2_1``)
on ``hrdata`` outputs, which the router's timer counts as needed in ``shift``,
where sign-off leaves 0.152 to 0.281 ns without them. It times an output hold
in ``shift`` against the late arrival of ``scan_clk`` at the output delay's
reference pin, less some reconvergence credit, where sign-off takes the early
arrival. On the 36 hold-cell paths to ``hrdata`` its slack is 0.161 to 0.162
ns below OpenROAD's in ``shift`` and 0.019 ns below in ``func``. On the other
hold-cell paths its slack less OpenROAD's is -0.034 to +0.017 ns. Flow repair
works with the same timer, which may be why these outputs carry delay cells
that sign-off does not need. The power table above uses OpenROAD's kinds. With
the router's, the second kind grows to 109 cells (1,078.5 um², 0.0034 mW) and
the third falls to 256 (1,046.0 um², 0.0111 mW).

Checks of the scripts
---------------------

``make power-classes-case`` ran the script on three bad inputs, and each was
refused for its own reason:

::

   POWER CLASSES FAIL: .../case/cut/instances.tsv:100001: cannot parse 'FILLER_302_1510\tsky1'
   POWER CLASSES FAIL: 1 power lines name no placed instance, for example hold11298
   power_mw less the specified macro power: sign-off -47.000000, classes 58.671092, DIFFERS
   POWER CLASSES FAIL: 1 figures differ from sign-off's

Given the ECO's own synthesis netlist, which synthesis wrote afresh from the
patched RTL, the script stops at the first name that changed its function:

::

   POWER CLASSES FAIL: _11216_ is sky130_fd_sc_hd__inv_1 in the synthesis netlist and
   sky130_fd_sc_hd__nand2_1 in the layout, another function: the netlist is not this layout's synthesis

Not measured
------------

- Power at other corners, in ``shift`` or with other activity. Sign-off's
  power run is ``func`` at ss with the workload, and the classes inherit its
  activity.
- The split of each SRAM's power between ``clk0`` and ``clk1``, and of a
  cell's power between its pins, since the power table gives whole instances.
- The slack of the strong cells, and what removing the third kind of hold
  cells or resizing the copies would save. The plan's earlier trial of the
  copies at lower drive was not repeated.
- The kinds at corners other than ff, where the plan counts a cell as needed.
