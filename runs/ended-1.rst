ended-1: the three layouts on the RTL of the ended lane
=======================================================

The mend of run mend-3 changes two gates' worth of logic in each lane, and
every layout was built again from synthesis. The netlists are within 0.01%
of release 1.11's area, but placement, the clock trees and routing all moved,
and none of the three layouts finished with release 1.11's flow. The runs
below were made in a working checkout on 15 cores: the first layouts with
``make layout``, trials of one stage or of the stages from the clock tree to
the ECO stage in scratch folders with a block of their own, each judged at
the tree stage and at the ECO stage's report, and the kept layouts again
with ``make layout``.

First layouts (commit 84eeb4d, release 1.11's flow)
---------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Layout
     - Where it stopped
     - Cause
   * - 1.6:1
     - finished; setup -0.298 ns at ss at 10.0 ns, three pins over their
       slew limit, core skew 0.530 ns against the 0.50 ns goal
     - the framer's select path crossed the gap band, whose horizontal
       tracks were full, on a net that the router led 640 um north and back
       (2.5 mm, 0.47 pF, 1.42 ns of slew); the second ECO round buffered it
       for slew with no setup repair after it. Routing brought the gates'
       registers up to 0.15 ns after the median.
   * - Square
     - tree stage, 3.166 / 0.602 ns against its 0.45 ns target
     - the first rising net came at 1.281 ns (1.036 ns in release 1.11),
       and the shadow register's 143 registers, 0.94 ns beneath their gate
       behind an 845 um tap, no earlier than 3.13 ns against a median of
       2.84 ns
   * - Deep-store
     - tree stage, 3.347 / 0.501 ns against its 0.50 ns target
     - lane 3's store registers up to 0.1 ns after the ungated median

A probe of the square layout's tree stage timed the ungated median and
three registers of ``u_store3`` after each step. Hanging the 16 SRAM clock
branches on the trunk moved the median from 2.966 to 3.001 ns and the
``u_store3`` registers from 2.966-2.987 to 3.028-3.048 ns. Six branch inputs
stood on one falling net above them. The gates had been trimmed to the
median before the branches were built.

Trials at the tree stage
------------------------

.. list-table::
   :header-rows: 1

   * - Layout
     - Trial
     - Tree stage (insertion / skew)
   * - Square
     - median aim 2.95 ns, clusters of 24
     - 3.048 / 0.453 ns
   * - Square
     - at most two branches a trunk net
     - stopped: no trunk net left for a branch
   * - Square
     - at most three branches a trunk net, aim 2.95 ns
     - 3.068 / 0.471 ns
   * - Square
     - gates and last trims sized again after the branches, aim 2.85 ns
     - 3.166 / 0.593 ns
   * - Square
     - the same at aim 2.95 ns; with ``sdlclkp_1`` among the gate sizes;
       with the drive-2 delay cells among the trims
     - 3.048 / 0.453 ns each; the two registers of
       ``g_config[1].g_byte[1]`` stay the earliest, 0.07 ns before their aim
   * - Square
     - sized again after the branches, aim 2.95 ns, gates aimed 0.05 ns
       early in place of 0.06 ns
     - 3.048 / 0.419 ns, kept
   * - Deep-store
     - at most two branches a trunk net
     - 3.361 / 0.509 ns
   * - Deep-store
     - gates and last trims sized again after the branches
     - 3.347 / 0.456 ns, kept
   * - 1.6:1
     - the flow's stage, unchanged
     - 2.965 / 0.431 ns
   * - 1.6:1
     - sized again after the branches
     - 2.973 / 0.389 ns

Trials to the ECO stage (1.6:1)
-------------------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - ECO stage core skew
     - Setup at ss, 10.0 ns
   * - release 1.11's ECO stage
     - 0.530 ns
     - -0.284 ns
   * - a setup round on the extraction after the last route
     - 0.530 ns
     - +0.210 ns
   * - early core leaves sized at the ECO stage (lead 0.1 ns)
     - 0.602 ns
     - +0.207 ns
   * - repeaters each 1,500 um on the gate taps
     - tree stage stopped at 3.167 / 0.632 ns
     -
   * - sized again after the branches
     - 0.558 ns
     - +0.153 ns
   * - and the gates aimed 0.04 ns early
     - 0.496 ns
     - +0.137 ns
   * - and the gates aimed 0.06 ns early
     - 0.484 ns, kept
     -

Area and limits
---------------

The square layout with the kept tree came to 289,466 um2 of cells, over its
288,000 um2 goal, with 5,069 um2 more in resized logic than release 1.11, and
its pin driver at the end of a 2,951 um SRAM branch from the tree's first net
saw 0.77 ns of slew. It now repeats branches over 1,500 um, as the 1.6:1
layout does, and recovers area at the ECO stage, as the deep-store layout
does. The recovery left a pacer register driving 0.89 ns of slew once routed,
and the ECO stage's padding left ``u_store0.u_bank1.u_macro/clk1`` 0.092 ns
early once routed.

The deep-store layout came to 337,097 um2 against its 330,000 um2 goal. Its
placement's repair met 10 endpoints short of setup (3 in release 1.11), the
worst -1.163 ns into ``u_rewrite.mismatch_q[1]``, and inserted 3,646
buffers (3,372). The ECO stage's area recovery ended 1 ps under the setup
margin on one path, and the repair took all of it back. Run again to a margin
0.05 ns wider it gave 330,087 um2, 0.02 ns wider 330,104 um2, 0.01 ns wider
330,419 um2, and 0.02 ns wider in two passes 329,923 um2.

Clock power
-----------

Sign-off's power check on the kept trees (``signoff run --only
size,placement,power``) gave more clock power than release 1.11 in the 1.6:1
and square layouts. By the project's power classes the 1.6:1 core tree had 457
cells against 295: the builder cut the new placement's registers into 359 leaf
clusters of 5 to 8 registers where release 1.11 had 191 of 11 to 16, under
the same 0.15 ns slew aim and clusters of 20.

.. list-table::
   :header-rows: 1

   * - Layout and trial
     - Clock power (goal)
     - Outcome
   * - 1.6:1, the kept tree
     - 9.170 mW at 86.4 MHz (9.0), 10.487 mW at 100 MHz (10.4)
     - both over
   * - 1.6:1, trims without clkbuf_16, SRAM branch nets costed at 3.0 ns a
       millimetre and branch wires of clkbuf_4 or clkbuf_8, as in the
       derivatives
     - 9.037 mW (9.0), 10.333 mW (10.4)
     - kept; core skew 0.513 ns and one SRAM pin +0.094 ns routed
   * - 1.6:1, and the ECO gate tolerance at 0.04 ns
     - 9.033 mW
     - core skew 0.523 ns; not kept
   * - 1.6:1, clusters of 16 or 24
     - not reached
     - tree stage stopped at 0.491 and 0.463 ns
   * - 1.6:1, a core tree of clkinv_8 and clkinv_16 alone
     - not reached
     - tree stage stopped at 0.667 ns
   * - 1.6:1, slew aim 0.165, 0.17 or 0.18 ns; 0.18 ns with the median aims
       of the derivatives
     - not reached
     - tree stage stopped at 0.558, 0.672, 0.651 and 0.837 ns: the faster
       trees left the register file's gates behind long taps late
   * - 1.6:1, a leaf span of 100 um
     - not reached
     - 389 leaves; tree stage stopped at 0.549 ns
   * - 1.6:1, lane and fabric trees at 0.18 ns
     - not reached
     - tree stage stopped at 0.498 ns
   * - Square, the kept tree at 0.15 ns
     - 9.481 mW (9.3)
     - over
   * - Square, slew aim 0.18 ns
     - 8.420 mW (9.3)
     - kept; clock pins at most 110 ps at tt against 150 ps; core skew
       0.521 ns and one SRAM pin +0.098 ns routed
   * - Deep-store, the kept tree
     - 10.027 mW (10.5)
     - met

Kept layouts (commit bda4904)
-----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.6:1
     - Square
     - Deep-store
   * - Tree stage, insertion / skew
     - 3.002 / 0.444 ns
     - 2.895 / 0.449 ns
     - 3.347 / 0.479 ns
   * - Flow's setup WNS at ss, 10.0 ns
     - +0.191 ns
     - +0.159 ns
     - +0.172 ns
   * - Routed core insertion / skew (goal)
     - 3.143 / 0.513 ns (3.20 / 0.50)
     - 3.046 / 0.521 ns (3.20 / 0.50)
     - 3.244 / 0.524 ns (3.30 / 0.50)
   * - SRAM clock pins off the median by more than 0.08 ns
     - 1 (+0.094 ns)
     - 1 (+0.098 ns)
     - 1 (+0.087 ns)
   * - Cell area (goal)
     - 285,630 um2 (288,000)
     - 277,840 um2 (288,000)
     - 329,581 um2 (330,000)

The routed skew and SRAM pin goals of the three layouts and the 1.6:1 clock
power goal at 86.4 MHz are listed as open in ``tb/pending``, each with its
figure and attempts. The core skew stays within the 0.6 ns limit in every
layout, with 0.076 to 0.087 ns to spare.

Flow changes kept
-----------------

- ``flow/core_feeds.tcl`` and ``flow/cts.tcl``: a block that sets
  ``core_fine_after_branches`` sizes the gates and their last trims again
  once the SRAM branches hang on the trunk. All three layouts set it.
- ``flow/eco.tcl``: after the last route, while the extraction finds setup
  missed, a pin over its slew, capacitance or fanout limit, or an SRAM clock
  pin off the median by more than its goal, the SRAM pins are padded, the
  limits, setup and hold repaired, and the changes routed again, at most
  twice. An area recovery that the repair took back runs again, twice, to a
  margin 0.02 ns wider.
- Square layout: median aim 2.95 ns, gates aimed 0.05 ns early, branch
  repeaters each 1,500 um, ECO area recovery, and trees aimed at 0.18 ns of
  slew.
- 1.6:1 layout: gates aimed 0.06 ns early; trims without clkbuf_16, SRAM
  branch nets costed at 3.0 ns a millimetre and branch wires of clkbuf_4 or
  clkbuf_8.
- Deep-store layout: gates aimed 0.04 ns early, SRAM gates sized at the ECO
  stage.
