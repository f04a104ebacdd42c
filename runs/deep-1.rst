deep-1: the deep-store derivative's outline, floorplan and tree-stage trials
============================================================================

The trials ran in the working checkout and in two copies of it with build
folders of their own, at 8 threads, on the 12-entry netlist of commit
a6ef41d (18,063 cells, 5,228 registers). Tree-stage figures come from the
tree stage's own clock listing on the placement estimate, routed figures from
the project's clock-tree report on the extracted wires, both late arrivals at
ss with the 5% derate, insertion / skew as the report counts them with the 24
SRAM clock pins. Power figures come from ``signoff run --only
power,electrical,slack,goals`` on each routed layout.

Netlist
-------

The 8-entry netlist of the changed RTL is byte-identical to release 1.7's
(MD5 53c54535fe7a0ce151752e01ba92f002 for ``build/flow/synth/vitebsk_csm.v``,
for a netlist synthesized again from the RTL of release 1.7 and for the
changed RTL), and so are its cell and path reports. Synthesis of the changed
RTL at 12 entries, with ``RTL_DEFINES="CSM_DESC_ENTRIES=12"``, gives 18,063
cells and 5,228 registers (15,420 and 4,744 at 8), and the equivalence proof
of that netlist against its RTL passes. The 1.6:1 and square layouts, laid out
again with the changed flow, gave final DEFs equal to signoff-10's
(37c901d9..., 51771560...).

Outline
-------

A first floorplan on the plan's estimate of 3,612.24 x 2,267.52 um gave 245,035
um² of cells after the scan swap, spares included, 72,512 um² of taps and
46.30% utilization, off the site and row grid. Solving for 46% with the taps'
share of the free core (1.657%) gave the core of 8,115,183 um², 3,603.18 x
2,252.16 um on the grid, and the die of 3,623.42 x 2,273.92 um, at 46.01%.

Capture registers
-----------------

The first placement missed the flow's setup target by 0.609 ns on
``u_store0.capture_q[31]``: bank 0's read word arrives about 1 ns after the
clock's falling edge, and the word 0 registers of store 0 stood 1.1 mm away
in gap 1 under column 1, drawn toward the framer's read multiplexer, with
nine repair buffers (4 ns) on the way. Strips 40 um deep along the read pins,
word 0 in the north band and word 1 with its bank select in gap 2, gave
+0.353 ns at placement, and the lane bands moved to the top 220 um of the
north band.

Core tree trials
----------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Tree stage
     - Routed
   * - 1
     - Release 1.7's method (first outline)
     - 3.358 / 0.504 ns
     - not routed
   * - 2
     - The last trim of each feed sized
     - 3.348 / 0.494 ns
     - not routed
   * - 3
     - The same on the final outline
     - 3.701 / 0.499 ns: the taps moved the ungated median from 3.377 to
       3.601 ns, and the trims swung it over eight passes
     - not routed
   * - 4
     - Six taps at most on a tree net
     - 4.330 / 2.025 ns: the tree has one rising net on its first level
       and two on its third, and four groups went to the fifth
     - not routed
   * - 5
     - Ten taps at most, and taps on the falling nets through a
       ``clkinv_4``
     - 3.531 / 0.548 ns; on the root inverter's net ten such taps slowed
       every register by 0.25 ns
     - not routed
   * - 6
     - A ``clkbuf_2`` hub for the taps of each net
     - taps 0.9 ns later: a hub drives the whole net's span
     - not routed
   * - 7
     - A ``clkbuf_4`` in front of each tap, every group on the first level,
       a far SRAM pin padded again with smaller cells
     - 3.225 / 0.516 ns, the ungated registers within 0.05 ns
     - 3.330 / 0.540 ns; three register-file gates at 0.86 ns of clock slew,
       11.19 mW of clock power
   * - 8
     - Trial 7 with ``sdlclkp_1`` among the gate sizes and a 25 ps ECO
       tolerance
     - 3.225 / 0.516 ns
     - 3.313 / 0.527 ns, the same slew fault
   * - 9
     - Gated registers aimed 0.06 ns early, repeaters on tap wires over
       1,500 um
     - 3.400 / 0.785 ns: the repeaters made the far gates 0.28 ns late
     - not routed
   * - 10
     - Four taps at the mux output
     - 3.511 / 0.706 ns
     - not routed
   * - 11
     - The register file's core side in gap 1 under column 2
     - 3.313 / 0.561 ns
     - 3.498 / 0.521 ns, clock slew within its limit
   * - 12
     - Trial 11 with the derivative's clock power settings and clusters of
       32
     - 3.198 / 0.553 ns: the ungated registers 0.26 ns earlier, which the
       gated ones could not meet
     - 3.233 / 0.598 ns
   * - 13
     - Trial 12 with a ``clkbuf_16`` lag below the first level and delay
       cells of drive 2
     - 3.368 / 0.546 ns
     - 3.366 / 0.517 ns, 10.70 mW of clock power
   * - 14
     - Trial 13 with SRAM branches led by 0.35 ns instead of 0.65 ns
     - 3.386 / 0.590 ns
     - 3.407 / 0.572 ns, five SRAM pins late, 10.59 mW
   * - 15
     - Trial 13 with a clock slew aim of 0.2 ns
     - 3.492 / 0.462 ns
     - 3.564 / 0.597 ns, over the insertion limit
   * - 16
     - Trial 13 with clusters of 24 and no lag
     - 3.328 / 0.482 ns
     - 3.444 / 0.548 ns, 9.87 mW of clock power, one SRAM pin at
       +0.081 ns, 35 registers of the framer's FIFO 300 to 332 um from the
       nearest spare island
   * - 17
     - Trial 16 with an island where channel 4 meets the north band
     - 3.786 / 0.542 ns: on the new placement clusters of 24 gave a median
       of 3.59 ns
     - not routed
   * - 18
     - Five cluster sizes, the median nearest 3.15 ns kept (28)
     - 3.333 / 0.539 ns
     - 3.463 / 0.655 ns, over the skew limit; 13 registers beyond reach
   * - 19
     - Islands where each channel meets the north band, medians aimed at
       3.15, 3.10 and 3.05 ns (28, 16, 24 kept)
     - 3.359 / 0.535, 3.342 / 0.511 and 3.207 / 0.450 ns
     - 3.465 / 0.594, 3.482 / 0.685 and 3.516 / 0.681 ns; 12 registers at
       the gaps' corners beyond reach
   * - 20
     - Two islands in each gap under each column, at a quarter and three
       quarters of its width (kept)
     - 3.189 / 0.498 ns, clusters of 32 (median 2.970 ns) kept
     - 3.297 / 0.496 ns, 10.33 mW of clock power, every SRAM pin and lane
       goal met, every register within 298.9 um of an island

Trial 20 is the derivative's layout (final DEF MD5
c1996a7eecfb8dcef895aadefec9d03b in the working checkout), with the area
recovery that signoff-11 called for added to its ECO stage (final DEF MD5
44734d43f918a45efe0887770f926e49, 3.297 / 0.501 ns, 322,875 um² of cells).
Before the recovery it met the
3.30 / 0.50 ns goals by 3 and 4 ps, and keeps 203 ps of the 3.5 ns insertion
limit and 104 ps of the 0.6 ns skew limit. The trials show how far the core
tree moves with the placement: routing and the ECO stage moved the skew by
-0.03 to +0.23 ns from the tree stage, and the builder's median for one
cluster size by up to 0.7 ns from one placement to the next, so the goals are
met here with little room, and a later change of placement can lose them. In
trial 7 the clock power split as 7.88 mW in the register tree and its
leaves, 1.35 mW in the SRAM branches and 1.27 mW in the taps; in trial 16 as
7.90, 1.02 and 0.37 mW.

Global route
------------

Every routed trial ended global routing with 1 or 2 gcell edges one track
over, the tightest gcells in channel 2 or 3 beside rows 1 and 2, and detailed
routing cleared them with no violation. No attempt aimed at them was made.

Deskew band
-----------

A simulation of the specification's merge, store and drop rules on the
reference model's traffic, with lanes 1 to 3 on time and lane 0 late, and
bench runs of the RTL at 13 of its points, found the band in which the
full-store rule drops on-time lanes: from 4.67 to 5.0 line times late at 12
entries and from 2.67 to 3.0 at 8, lane 3 first since its chunks are read
last. At 4.6 and 2.6 nothing is dropped, and beyond 5.02 and 3.02 the late
lane is dropped by the window before its frame. The RTL agreed at every
point but the exact ties of 5.0 and 3.0, where it dropped the late lane as
the frame started.

Not run
-------

The store's protocol models were not run again, since no rule of theirs
depends on the slot count. The proofs in ``formal/`` were not run again.
