signoff-5: release 1.1 rebuilt and the metal-only ECO of revision 1.2
=====================================================================

``make signoff RECORD=1`` ran from a clean checkout of commit 76ead15 with an
empty build folder (39 minutes on 15 cores). It rebuilt the database of
release 1.1 from its unchanged sources, signed it off with its own
configuration and ran the project's checks on it, then applied the ECO
(``flow/eco_metal.tcl`` with ``eco/patch_list.txt``), signed that off with
``signoff/vitebsk_csm_eco.toml`` and ran the project's checks on the ECO
layout with the patch list and the patched RTL.

::

   SIGNOFF PASS vitebsk_csm: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   ECO metal: 12 spares used, 30 nets routed again, 0 violations
   Final: 0 DRC markers, 0 antenna violations, 0 wiring faults
   PASS  frozen       6 of 6 items passed, 208 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       1 of 1 items passed, 11 s
   figures: ... synth_cells=15389 ... cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=33 ...
   SIGNOFF PASS vitebsk_csm_eco: 30 passed; not applicable: lock, rebuilt, levels, record
   Spare cells: PASS, 42 islands, 756 cells (714 spares and 42 tie cells), 12 used as the patch list gives and 702 free, ...
   SCAN SHIFT PASS: 3354 cycles through 8 chains
   Nets: 25362 routed, 33 with other wires, 12 of them new
   Clock nets: 1685, with other wires: 1
   Gray pointer nets: 137, with other wires: 0

The rebuilt base is release 1.1's layout: its final DEF is byte for byte that
of the clean checkout of 12b538b that signed off in run signoff-4 (MD5
c796a20458572b08dab71574e9099598 for both), and sign-off gave the same
figures to the last recorded digit (setup +1.290 ns, hold +0.11768 ns,
106.67 mW, wire 2,211,627 um). The ``lock`` check is not applicable in a
clean checkout, which has no locked folder beside it; ``signoff lock`` in the
working checkout passed.

The frozen check compared the ECO layout with the rebuilt release 1.1 DEF.
Base layers, pins, pin order, outline, met5 and via4 show no change, and no
cell was added, removed, resized or moved. The ``[frozen]`` table names the
layers that must not change, met5 and via4 of the grid. A first trial listed
the signal layers there, which the check then reported as changed, and one
with li1 as well failed on the li1 landing of every new mcon on a cell pin.

The router wired 30 nets again, the 12 new ones, the 16 tapped or rewired
ones and the two tie nets, and moved wires of three neighbours by under 1 um
(``fanout0_inverted_net_1_118``, ``net6648`` and
``u_regs.u_file.g_config[0].g_byte[1].u_field.q[7]``), so 33 nets differ. Of
the clock nets only ``clknet_leaf_258__00513_``, which gained the flag as a
sink, was rerouted, and no Gray pointer net (``scripts/route_changes.py``).

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-4 (release 1.1)
     - signoff-5, ECO (release 1.2)
   * - Setup slack, func, ss / tt / ff
     - +1.290 / +3.333 / +4.099 ns
     - +1.290 / +3.333 / +4.099 ns
   * - Setup slack, shift, ss / tt / ff
     - +15.657 / +16.951 / +17.499 ns
     - +15.657 / +16.950 / +17.499 ns
   * - Hold slack, func, ss / tt / ff
     - +0.498 / +0.232 / +0.143 ns
     - +0.498 / +0.232 / +0.143 ns
   * - Hold slack, shift, ss / tt / ff
     - +0.490 / +0.220 / +0.118 ns
     - +0.491 / +0.221 / +0.118 ns
   * - core_clk sinks, insertion / skew, ss
     - 3,368, 2.919 / 0.484 ns
     - 3,369, 2.919 / 0.484 ns
   * - core_clk insertion / skew, ff
     - 1.122 / 0.215 ns
     - 1.122 / 0.215 ns
   * - lane0_clk to lane3_clk insertion / skew, ss
     - 1.551 to 1.674 / 0.221 to 0.281 ns
     - 1.551 to 1.674 / 0.221 to 0.281 ns
   * - hclk insertion / skew, ss
     - 1.479 / 0.194 ns
     - 1.479 / 0.194 ns
   * - Clock slew at register pins, tt (sign-off)
     - 110.9 ps
     - 111.1 ps
   * - Gray buses, worst bit / spread, ss
     - 2.388 / 0.649 ns
     - 2.388 / 0.649 ns
   * - Gray buses, worst bit / spread, ff
     - 0.821 / 0.206 ns
     - 0.821 / 0.206 ns
   * - Spares used / free
     - 0 / 714
     - 12 / 702 (``ch3r1s`` 9 / 8, ``ch3gap`` 3 / 14)
   * - Nets rerouted (frozen check)
     - not applicable
     - 33
   * - Wire length
     - 2,211,627 um
     - 2,213,062 um
   * - Power at ss, workload activity
     - 106.666 mW
     - 106.671 mW
   * - IR drop, worst rail
     - 1.17% (18.7 mV)
     - 1.17% (18.7 mV)
   * - Scan chains 0 to 7, flops
     - 325 x4, 91, 1,117, 1,118, 1,117
     - 325 x4, 91, 1,117, 1,118, 1,118
   * - Registers (sign-off) / synthesized standard cells
     - 4,743 / 15,376
     - 4,744 / 15,389 (synthesis of the patched RTL)

The worst paths of every mode and corner are the same as in signoff-4, and
the few picoseconds of change lie on paths whose nets the router touched or
next to the rerouted clock leaf. The clock report's figures are the same to
the picosecond because the flag's arrival lies inside the tree's spread.

The new paths, from ``make eco-paths`` on the ECO layout (extracted with the
kit's maximum RC at ss and minimum at ff, as sign-off does), all meet:

.. list-table::
   :header-rows: 1

   * - Path
     - Setup ss / ff (ns)
     - Hold ss / ff (ns)
   * - Drop events of lanes 0 to 3 to the flag
     - +6.905 to +8.109 / +9.893 to +10.302
     - +1.885 to +2.703 / +0.533 to +0.818
   * - ERROR write select to the flag (through ``eco_clear_n``)
     - +3.430 / +8.833
     - +2.815 / +0.839
   * - Flag to itself
     - +9.256 / +10.644
     - +1.176 / +0.319
   * - Flag to ``read_data[4]``
     - +8.152 / +10.229
     - +2.195 / +0.641
   * - Read select of bit 4 (the mux's select)
     - +4.627 / +9.108
     - +3.742 / +1.211
   * - ID bit 0 (through ``eco_read_value_0_n``)
     - +1.985 / +8.294
     - +3.184 / +1.005
   * - ID bit 1 (through ``eco_read_value_1``)
     - +2.011 / +8.510
     - +2.599 / +0.804
   * - Chain 7 into the flag (shift)
     - +37.103 / +38.302
     - +1.119 / +0.305
   * - Chain 7 out of the flag (shift)
     - +37.054 / +38.284
     - +1.176 / +0.329

The flag's clock pin sees the rising edge at 2.501 to 2.764 ns at ss and
0.961 to 1.062 ns at ff (early to late), inside the spread of every
``core_clk`` sink, 2.435 to 2.919 ns at ss and 0.907 to 1.122 ns at ff, so it
adds nothing to the tree's skew of 0.484 and 0.215 ns.

Not run here: the hand-off views of the ECO (run handoff-4) and the release
bars (run release-3).
