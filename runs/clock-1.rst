clock-1: core clock tree against its insertion and skew targets
===============================================================

The core clock enters at the south edge and reaches 3,368 register clock pins
and 16 SRAM clock pins over the whole die, the farthest in band N about
1,900 um north of its pin. On the route-3 layout the own clock report reads
3.893 ns of insertion and 0.739 ns of skew at ss, against 3.5 and 0.6 ns. The
latest path runs through the root multiplexer (0.35 ns) and eight clock
buffers of 0.36 to 0.50 ns each:

::

   0.460 ^ u_core_clock_mux.u_cell/X (sky130_fd_sc_hd__mux2_4)
   0.871 ^ clkbuf_0__00513_/X (sky130_fd_sc_hd__clkbuf_16)
   1.372 ^ clkbuf_2_1_0__00513_/X (sky130_fd_sc_hd__clkbuf_16)
   ...
   3.313 ^ clkbuf_7_9__f__00513_/X (sky130_fd_sc_hd__clkbuf_16)
   3.717 ^ clkbuf_leaf_178__00513_/X (sky130_fd_sc_hd__clkbuf_16)

Wire delay is small next to the buffers' own delay, so the insertion follows
the number of levels. The earliest sink is an SRAM clock pin in the south row
(3.154 ns), which sets the skew.

We built the trees again from the route-3 placement with other settings of the
tree builder and read them with the own clock report on placement estimates
(routing added about 0.06 ns of insertion and 0.1 ns of skew on route-3).

.. list-table::
   :header-rows: 1

   * - Trial
     - core_clk insertion / skew (ns)
     - Lane trees
   * - route-3 settings
     - 3.833 / 0.642
     - met
   * - Buffers at most 1,000 um apart
     - 3.496 / 0.648
     - met
   * - Clusters up to 150 um across
     - 3.478 / 0.595
     - lane 1 skew 0.590 ns, missed
   * - Clusters up to 150 um across, skew aim 0.2 ns
     - 3.495 / 0.685
     - met
   * - Buffers at most 600 um apart, 32 sinks a cluster
     - 4.566 / 0.868
     - met
   * - 48 sinks a cluster, up to 200 um across
     - 4.865 / 0.858
     - met
   * - Core tree built alone, clusters up to 150 um
     - 4.264 / 0.672
     - met

One fewer level brings insertion to about 3.5 ns before routing, but no trial
leaves room for what routing adds, and the trial that met both core figures
broke lane 1's skew. The settings of route-3 stay. Together with the two tree
plans of route-1 and route-2 (4.226 / 0.765 and 4.162 / 0.848 ns) these are the
attempts behind the open row ``clock_tree_core_clk`` in the pending list. The
root multiplexer, the south pin and the north band are fixed by the
specification, so a further gain would have to come from fewer levels, such as
stronger leaf drivers with their slew checked at tt, which was not tried.

The targets were met afterwards by the changes of clock-2.
