deep-2: the deep-store layout with the mended RTL and the SRAM pin drivers
=========================================================================

The deep-store derivative was laid out again on the 12-entry netlist of commit
0351b8e (17,986 cells), with the seven RTL mends and the drivers at the SRAM
address pins, in the working checkout at 8 threads, one layout at a time. The
start was the layout of 0351b8e itself. Each trial ran ``make
BLOCK=vitebsk_csm_deep layout`` from the stage that its change reached and was
judged first at the tree stage and at global route, then routed and read with
``make BLOCK=vitebsk_csm_deep clock-report``. Core figures are insertion /
skew as the clock report counts them at ss with the 24 SRAM clock pins, and
tree-stage figures come from the tree stage's own check on the placement
estimate.

Cause
-----

The layout of 0351b8e missed its cell area goal with 330,976 um² against
330,000 um², and its core tree missed both goals with 3.435 / 0.566 ns. One
SRAM clock pin, ``u_store1.u_bank2.u_macro/clk1``, came 0.082 ns late.

The ECO stage's recovery had nothing left to give. Run again on trial 0's ECO
result it sized no cell, with the setup margin at 0.0, at -0.5 ns and with the
core clock at 11.574 ns. The area came in at global placement. The placer's
own repair pass at overflow 0.3 buffered the half-spread netlist with 37,356
um² of cells, and the placement stage kept them:

::

   [INFO GPL-0107] Timing-driven: repair_design delta area: 37355.827 um^2 (+24.08%)

The latest core sinks were the registers of ``u_store2.u_queue.g_entry[5]``.
Their gate, fed 0.73 ns early, took a ``clkdlybuf4s50_1`` that left it 0.145 ns
late. The trim passes took that cell out and put it back until the eight
passes ran out. Routed, the gates behind ``clkbuf_8`` taps on wires of 344 to
766 um saw 0.32 to 0.65 ns of clock slew, against the 0.1 ns that the tree
stage times them from, and a 663 um tap's registers came 0.26 ns later than
the tree stage had them. The core mux (``mux2_2``) drove the first inverter of
the tree with 0.21 ns of slew.

The rest of the skew is in the ungated tree. Routed, its wires carried 1.3 to
1.8 times the capacitance of the estimate, about a quarter of it coupling. The
registers in gap 1, among the store queues and the register file, came 0.06 to
0.08 ns later on average than the tree stage had them and up to 0.15 ns, while
those in the north band's capture strips and the framer region came up to
0.08 ns earlier.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Tree stage
     - Routed
     - Cell area
   * - 0
     - layout of 0351b8e
     - 3.399 / 0.490 ns
     - 3.435 / 0.566 ns, one SRAM pin +0.082 ns, 1 edge over
     - 330,976 um²
   * - 1
     - no repair by the placer itself, a trim may leave its feed 0.03 ns
       late at most
     - 3.305 / 0.451 ns, trims settled in three passes
     - 3.461 / 0.593 ns, tap-fed registers late, 2 edges over
     - 326,481 um²
   * - 2
     - trial 1 with ``clkbuf_16`` on gate taps beyond 300 um
     - 3.308 / 0.459 ns
     - stopped by the final placement check, see below
     - not reached
   * - 2b
     - trial 2 with firm cells free to move while the ECO stage legalizes
     - 3.308 / 0.459 ns
     - 3.419 / 0.536 ns, every SRAM pin met, 2 edges over
     - 326,909 um²
   * - 3
     - trial 2b with a spare island in the framer region, cluster sizes 12
       to 40 and a median aim of 3.05 ns
     - 3.252 / 0.466 ns, clusters of 20
     - 3.354 / 0.587 ns, two SRAM pins missed, spares met
     - 330,399 um²
   * - 4
     - the island of trial 3 with trial 2b's clusters and aim
     - 3.385 / 0.512 ns, clusters of 32, stopped at the target
     - not routed
     - not reached
   * - 5
     - trial 2b with the clock layers priced at 1.5 times their RC while the
       trees are built
     - 3.601 / 0.623 ns, clusters of 28, stopped at the target
     - not routed
     - not reached
   * - 6
     - trial 2b with a ``mux2_8`` core mux before the build, aim 3.04 ns
     - 3.284 / 0.469 ns, clusters of 32
     - 3.417 / 0.552 ns, three SRAM pins missed
     - 328,230 um²
   * - 7
     - trial 2b with the core mux sized to ``mux2_8`` at the ECO stage
     - 3.308 / 0.459 ns
     - 3.289 / 0.522 ns, one SRAM pin -0.088 ns
     - 327,032 um²
   * - 8
     - trial 7 with every delay cell tried at an early SRAM pin, the branch
       sized after it
     - 3.308 / 0.459 ns
     - 3.289 / 0.522 ns, every SRAM pin met, 2 edges over
     - 327,044 um²
   * - 9 (kept)
     - trial 8 with island ``ch4north`` moved six rows south at the ECO
       stage
     - 3.308 / 0.459 ns
     - 3.289 / 0.522 ns, every SRAM pin met, 2 edges over, spares met
     - 327,044 um²

Trial 2 stopped at the final stage. The ECO stage sized the pin driver of an
SRAM branch, which is firm from the tree stage on, up to a ``clkbuf_8``, and
the legalizer could not move it off the locked neighbour that it overlapped:

::

   [WARNING DPL-0005] Overlap check failed (1).
   [ERROR DPL-0033] detailed placement checks failed during check placement.

In trial 5 a first attempt through the estimate's clock wire setting changed
nothing, since the estimate prices clock wires by the layers they will be
routed on. Priced at 1.5 times the kit's met3 and met4 figures, the clock
layers moved the builder's medians by -0.05 to +0.99 ns, and the kept tree
missed the stage's 0.50 ns target.

Trial 6 moved the cluster medians by 0.19 to 0.27 ns, not by one amount, and
the aim then kept a different cluster size. The same ``mux2_8`` put in at the
ECO stage, behind the finished trees, moved every core sink by the same 0.137
ns on trial 2b's routed layout, the latest from 3.419 to 3.282 ns.

Fix
---

- The deep-store layout's global placement keeps none of the placer's own
  repair passes (``global_place_resize_overflow``). The placement stage's
  repairs then work on the spread cells: 309,223 um² at the end of placement
  against 314,293 um², and +0.359 ns of core setup at 10.0 ns against +0.273
  ns.
- A trim of the tree stage may leave its feed 0.03 ns late at most
  (``core_trim_overshoot``), and a smaller cell takes the rest in the next
  pass.
- Gate taps beyond 300 um take the long tap's ``clkbuf_16``
  (``core_gate_long_tap``).
- The ECO stage lets the firm cells that it changes move while it legalizes
  them (``eco_release_firm``).
- The ECO stage sizes the core mux to ``mux2_8`` behind the finished trees
  (``eco_core_mux_cell``), before it trims the SRAM pins and gates.
- An early SRAM pin that no delay cell alone brings nearer tries every delay
  cell with its branch sized after it (``sram_eco_pair_cells``). The read pin
  of ``u_store0.u_bank1`` went from -0.088 to +0.024 ns.
- The ECO stage moves island ``ch4north`` 16.32 um (six rows) south before its
  last routing pass (``eco_spare_shift``), see below.

Spare island
~~~~~~~~~~~~

Trial 8 left ``u_framer.fifo[0][31]`` 302.5 um from island ``ch4north``. The
register stands just north of the framer's output region, and the island sits
where channel 4 meets the north band. An island moved or added at the
floorplan changes the whole placement, and trials 3 and 4 showed what that
does to the tree. The island is therefore moved at the ECO stage, once the
trees and routes are settled. It keeps its shape and goes only onto free
sites, one site clear of every neighbour, and no other cell moves. On trial
8's layout we checked every offset from 40 sites west to 11 east and from six
rows south to two north. The few that fit within 15 um led east or north, away
from the register (one row south met a tap), and the smallest that fit and met
the reach were 28 sites west with one row up or down (15.6 um) and six rows
south (16.32 um). The six rows south keep every cell's orientation. The ECO
stage logged:

::

   ECO: spare island ch4north moved by (0.00, -16.32) um
   ECO: 132 cells changed, 122 nets routed again, 0 violations

The layout up to the ECO stage was the same as trial 8 byte for byte
(``4_cts.def`` and ``5_2_route.def``), and the last pass routed the island's
tie net with the 121 nets of trial 8. The register median at ss moved by 1 ps,
and every SRAM pin by 1 ps at most.

::

   Worst register u_store2.capture_q[25]$_DFF_P_, 295.0 um from island north2 (reach 300.0 um)
   Spare cells: PASS, 68 islands, 1224 cells (1156 spares and 68 tie cells), 5305 registers within 295.0 um of an island (reach 300.0 um)

Each change is a setting of the deep-store block. Unset, the shared scripts run
as before. The square layout, laid out from the same netlist with the scripts of
0351b8e and with these, gave the same placed and tree-stage DEFs byte for byte
(MD5 545edc87... and e76d66a5...). In both it stops at the tree stage's target
with 2.885 / 0.517 ns against 0.45 ns, so its ECO stage was not compared.

Results
-------

Sign-off's figures come from ``signoff run signoff/vitebsk_csm_deep.toml
--only slack,electrical,power,size`` on trials 2b, 8 and 9. All four checks
passed on each. Nothing of sign-off ran on trial 0.

::

   func   core_clk   ss_100C_1v60          3938    24     2.767      3.289   0.522   0.231  0.6 / 3.5  met
   GOAL met: core_clk insertion 3.289 ns in ss_100C_1v60 (goal at most 3.30 ns)
   Cells 28838 (fill and taps aside), cell area 327044 um2

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Trial 0
     - Trial 2b
     - Trial 8
     - Trial 9
   * - Cell area
     - at most 330,000 um²
     - 330,976 um²
     - 326,909 um²
     - 327,044 um²
     - 327,044 um²
   * - Power at ss
     - at most 100.0 mW
     - not run
     - 93.66 mW
     - 93.68 mW
     - 93.68 mW
   * - Macro power
     - at most 76.0 mW
     - not run
     - 73.54 mW
     - 73.54 mW
     - 73.54 mW
   * - Clock power at ss
     - at most 10.5 mW
     - not run
     - 9.82 mW
     - 9.84 mW
     - 9.84 mW
   * - Setup at ss, func
     - at least +0.5 ns
     - not run
     - +1.829 ns
     - +1.806 ns
     - +1.806 ns
   * - Hold, worst corner
     - at least +0.05 ns
     - not run
     - +0.108 ns
     - +0.102 ns (shift, ff)
     - +0.102 ns (shift, ff)
   * - Core insertion / skew
     - at most 3.30 / 0.50 ns
     - 3.435 / 0.566 ns
     - 3.419 / 0.536 ns
     - 3.289 / 0.522 ns
     - 3.289 / 0.522 ns
   * - SRAM clock pins against the median
     - within 0.08 ns
     - -0.070 to +0.082 ns
     - -0.080 to +0.067 ns
     - -0.061 to +0.063 ns
     - -0.060 to +0.064 ns
   * - Lane trees, worst
     - within 3.0 / 0.5 ns
     - 1.887 / 0.225 ns
     - 1.908 / 0.214 ns
     - 1.908 / 0.214 ns
     - 1.908 / 0.214 ns
   * - Global-route overflow
     - none
     - 1 edge
     - 2 edges
     - 2 edges
     - 2 edges
   * - SRAM address pin slew at ss / ff
     - 0.055 ns
     - 0.047 / 0.024 ns
     - 0.047 / 0.024 ns
     - 0.047 / 0.024 ns
     - 0.047 / 0.024 ns
   * - Farthest register from a spare island
     - 300 um
     - 303.1 um
     - 302.5 um
     - 302.5 um
     - 295.0 um

In trials 8 and 9 every SRAM gate stands within 32.1 um of its pin, the
floorplan check passes and every Gray bus meets its limits. Hold at every
corner is +0.107 ns or more in func and +0.102 ns or more in shift. On trial 9
the floorplan and spare checks' own fault cases were also run and rejected
their bad layouts as expected. The flow's core setup at 10.0 ns is +0.122 ns
against +0.120 ns in trial 0.

Misses
------

- The core skew is 0.522 ns against the 0.50 ns goal, within the 0.6 ns limit.
  Its ends are ungated registers: the earliest in the capture strip of
  ``u_store2`` in gap 2, the latest in ``u_store0`` in gap 1. The ECO stage
  trims gates and SRAM pins only, and no trial moved the routed gap 1 against
  the rest.
- Global route leaves 2 gcell edges one track over against 1 before. The
  tightest gcell stands at 2,553 x 1,918 um, at the foot of the north band
  where channel 3 opens into it. Detailed routing cleared them with no
  violation, and no trial aimed at them.

Not run
-------

Sign-off's other checks, among them goals, equivalence, DRC and LVS, did not
run, nor did the hand-off, the scan simulation and the equivalence proof of
the placed netlist. The 1.6:1 layout was not laid out again on these scripts,
and the square one only up to its tree stage. Neither sets ``eco_spare_shift``,
and the island move was run on the deep-store layout alone.
