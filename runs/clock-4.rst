clock-4: core clock trees with margin, trials
=============================================

The trials ran in the working checkout on release 1.6's netlist and
placement (the overflow attempts aside), at 8 threads. Tree
stage figures come from the tree stage's own clock listing on the placement
estimate, routed figures from the project's clock-tree report on the
extracted wires. All times are late arrivals at ss with the 5% derate, and
insertion / skew as the report counts them, the 16 SRAM clock pins included.

Release 1.6's tree stage gave 3.263 / 0.485 ns (1.6:1) and 3.428 / 0.50 ns
(derivative). Its stage split showed where the time went: the builder made
one tree with the 59 register gates as sinks, and every ungated register
passed up to four added buffer levels to meet the gated ones a gate and a
two-level tree deeper. The clock buffers of the lower levels took 0.35 to
0.48 ns a level.

Trunks of our own
-----------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Structure
     - Result at the tree stage
   * - 1
     - Ungated registers in 32 taps by halving, a binary trunk of inverter
       pairs with each node halfway between its two halves, the builder
       beneath the taps and gates
     - A pair took 0.25 ns a stage, the taps' outputs 3.30 to 3.67 ns and
       registers up to 4.57 ns. Dropped
   * - 2
     - The same with single ``clkinv_16`` nodes and buffer repeaters
     - Taps 2.78 to 3.40 ns: the root node drove two 700 um wires at 0.41 ns
       and 0.33 ns of slew, and unequal halves left the taps 0.62 ns apart.
       Dropped
   * - 3
     - Taps and gates on one hub net at the sinks' middle, a spine of
       inverters from the mux, the builder from the hub
     - The builder delayed the taps to the gates' depth: registers 3.89 to
       4.11 ns. Dropped
   * - 4
     - Gates off the core net, the builder's tree for the ungated registers
       alone (buffers and inverters)
     - Ungated registers 2.924 to 2.990 ns against 3.137 ns median before
   * - 5
     - The same tree of inverters alone
     - 2.659 to 2.678 ns: the two lowest buffer levels had taken 0.45 and
       0.37 ns, the inverter levels take 0.20 to 0.27 ns
   * - 6
     - Gates hung straight on the tree's nets of the rising edge
     - Up to 17 gates on one net; the ungated registers slowed to 2.805 to
       3.024 ns. Dropped
   * - 7
     - A trunk of the gates' own from the core mux to a hub among them,
       a branch buffer for each group
     - The hub came at 2.31 ns, 0.5 ns after the register tree's first
       level; gated registers 3.09 to 3.78 ns. Dropped
   * - 8
     - Gate groups on taps at the nets that reach them first, taps on every
       level
     - Taps on early nets slowed the ungated registers by up to 0.26 ns
       (11 taps on one level-3 net). Dropped
   * - 9
     - Taps limited per net, the group with least time to spare choosing
       first, trims at taps and gates, fine sizing of gates
     - 1.6:1 2.878 / 0.392 ns. The derivative needed clusters of 24 (ten
       inverter levels and 3.08 ns with 16), 3.013 / 0.415 ns

The flow keeps trial 9, with the cluster size chosen by trial in each layout
(both sizes built, the earliest median kept).

SRAM pins
---------

The branch lead of release 1.6 (0.8 ns, 0.35 ns and 0.6 ns/mm) left the
branches 0.17 to 0.61 ns early on the faster tree. The measured leads were
0.94 ns at 19 um to 1.80 ns at 2,174 um, so the lead is now 1.0 ns and
0.4 ns/mm. Trims by driver sizes, then a delay cell with the drivers sized
again, put the pins within -0.085 to +0.055 ns at the tree stage. A size
trial of a ``clkbuf_4`` on a 1,906 um branch gave a slew that put its pin
2.7 ns late, so sizes are kept only within 0.4 ns of slew. Moving a late
pin's tap one level earlier at 30 ps of lateness put pins 0.3 ns early;
only a pin more than 0.1 ns late moves now.

Routed layouts
--------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - 1.6:1
     - Derivative
   * - 10
     - Trial 9 routed, release 1.6's ECO stage
     - 2.970 / 0.424 ns, SRAM pins -0.076 to 0.000 ns
     - 3.062 / 0.517 ns, an SRAM pin +0.146 ns (its tree-stage delay cell
       kept)
   * - 11
     - The ECO stage sizes the register tree's leaves and the cells above
       them on the extracted wires
     - 3.116 / 0.579 ns: 73 cells moved and were routed again, and the tree
       came out wider
     - 3.119 / 0.559 ns. Dropped
   * - 12
     - The ECO stage sizes SRAM branches around a delay cell and may take
       out a late pin's delay cell, SRAM gates on fixed sites beside their
       pins
     - 2.977 / 0.435 ns, SRAM pins -0.065 to +0.086 ns
     - 3.054 / 0.511 ns, SRAM pins -0.081 to +0.042 ns
   * - 13
     - The ECO stage also takes out or adds gate delay cells
     - Not routed: after taking out a cell, a gate's registers read 0.38 ns
       later on the stale extraction. Gates are only sized now
     -

Routing moved the gated registers against the ungated ones by -0.047 ns in
the 1.6:1 layout and by +0.066 ns in the derivative (medians 2.877 against
2.924 ns and 2.963 against 2.897 ns), so the derivative aims its gated
registers 0.06 ns early at the tree stage.

Global-route overflow
---------------------

Release 1.6 left two met1 gcell edges one track over in the 1.6:1 layout
and seven in the derivative on this placement. The edges lie at the bottom
corners of ``u_store2.u_bank0``, where the row of cells under the macro turns
its nets, several of them register-tree nets, up the channel, and in the
derivative along the pacer region's west edge.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - 1.6:1
     - Derivative
   * - 1
     - Partial blockages at 30% under each macro of the upper row (20 um)
       and inside the pacer region's west edge
     - 1 edge, but the new placement's routed tree came to 0.526 ns
     - not routed (tree stage 0.458 ns)
   * - 2
     - Attempt 1 and cell keep-outs 40 x 20 um under the upper row's bottom
       corners
     - 1 edge (``u_store2.u_bank0``'s bottom right corner), tree stage
       3.368 / 0.484 ns
     - 1 edge (its bottom left corner)
   * - 3
     - The SRAM gates on fixed sites beside their pins, the placement of
       release 1.6 kept
     - 1 edge
     - 2 edges

Attempts 1 and 2 each drew the placement anew and took the register tree
over its targets, and none cleared the last edge, so the flow keeps
attempt 3. Detailed routing clears the edges with no violation.

Clock power of the derivative
-----------------------------

The first clean-checkout run of this release (run signoff-10) gave the
derivative 9.393 mW of clock power at 100 MHz, over its 9.3 mW goal, on the
layout that the table above ends with (3.000 / 0.439 ns routed). Sign-off's
instance power, sorted by ``make power-classes``, put 0.282 mW in the
tree's 42 trims, nine of them ``clkbuf_16`` and four ``clkbuf_8``, each
chosen for its short delay before one gate's clock pin, and 0.690 mW in
the 16 SRAM branch wire drivers (eight ``clkbuf_16``, five branches over
900 um, one of 1,912 um). Release 1.6's branches drew 0.43 mW there. The
ECO stage then also tries each late gate's trim at the other trim sizes.

Each trial below is a whole routed layout of the derivative in a worktree
of its own, with the project's clock report and sign-off's power check;
power is sign-off's clock power at 100 MHz.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Clock power
     - core_clk insertion / skew
     - Other goals
   * - 14
     - None (run signoff-10's first attempt)
     - 9.393 mW
     - 3.000 / 0.439 ns
     - lane 0 1.764 ns, 6 ps over release 1.6 (pending)
   * - 15
     - Trims without ``clkbuf_8`` and ``clkbuf_16``, a millimetre of branch
       costed 1.5 ns, branch wires ``clkbuf_4`` or ``clkbuf_8``
     - 9.164 mW
     - 3.067 / 0.517 ns
     - skew missed: a ``clkbuf_1`` trim at the end of a 1,000 um tap put
       the register file's read data 0.158 ns after the median
   * - 16
     - Trial 15 with all trim cells
     - 9.260 mW
     - 2.968 / 0.417 ns
     - an SRAM pin 0.083 ns early
   * - 17
     - Trial 15 with ``clkbuf_8`` among the trims
     - 9.191 mW
     - 3.032 / 0.468 ns
     - an SRAM pin 0.082 ns late
   * - 18
     - Trial 17 with a millimetre of branch costed 3.0 ns
     - 9.152 mW
     - 3.034 / 0.471 ns
     - all met; lane 0 within release 1.6's figure; 6 gcell edges one
       track over at global route

The flow keeps trial 18 for the derivative, in its own settings. A tree
stage trial that let far gate groups on one net share a tap (one
``clkbuf_16`` and its wire for 26 gates) was not routed: the shared tap
came 0.1 ns later, and the register file's shadow registers 0.3 ns after
the median (3.199 / 0.683 ns at the tree stage).

Lane trees
----------

The lane trees are built first, in a call of their own, with the core
registers held off, as in release 1.6, and judged against release 1.6's
routed figures with 5 ps allowed. One attempt was made on the lane that
misses: the ECO stage sizes the lane gates and their first inverters on the
extracted wires as it does the core gates. Lane 1 of the 1.6:1 layout stayed
at 1.752 / 0.237 ns (1.741 / 0.217 ns in release 1.6), since its gates are
already ``sdlclkp_4``. The derivative's lane 0, 6 ps over at first, came to
1.763 / 0.199 ns after trial 18 without a change to its tree, as the routing
round it moved.

No second or third attempt was made in this release, so lane 1 of the 1.6:1
layout stays open in ``tb/pending`` with one attempt.
