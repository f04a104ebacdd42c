square-2: the square layout on the mended RTL with the SRAM pin drivers
========================================================================

The square derivative was laid out again in the working checkout from
commit 0351b8e, with the seven store, deskew and pacer mends and the SRAM
address pin drivers, by ``make BLOCK=vitebsk_csm_sq layout`` (8 threads,
one run at a time). Every trial started from the same placement, whose
database is byte for byte that of 0351b8e (sha256 cfd9d95e...), and was
judged at the tree stage and by the project's clock report on the routed
layout. Sign-off's slack, electrical, power and size checks ran on trials 2,
7, 9 and 10. Figures are the clock report's at ss with derates unless marked as
the tree stage's or the flow's.

Cause
-----

The layout of 0351b8e stopped at the tree stage:

::

   Core tree: clusters of 24 kept
   Clock tree: core_clk insertion 2.885 ns, skew 0.517 ns at ss_100C_1v60, target 0.45 ns, MISSED

The flow keeps the cluster size with the earliest median, and on the new
placement clusters of 24 gave 2.591 ns against 2.794 ns for clusters of 16.
The gate taps all hang on the register tree's first rising net, which
arrives at 1.213 ns, and reach the register file and the store queues over
400 to 900 um of wire. Their registers could come no earlier than 2.81 to
2.83 ns (the register file's shadow registers lie 0.946 ns beneath their
gate), so the gated registers ended 0.2 ns after the ungated ones.

With a later tree the SRAM pins came next. The trims took the delay cell
off ``u_store2.u_bank1.u_macro/clk0`` and left it 0.712 ns early, since the
square layout did not pad an early pin again, and two branches stayed
0.077 and 0.089 ns late on ``clkbuf_4`` and ``clkbuf_8`` wire drivers.

Lane 0 misses apart from the core tree. Its 37 registers that no gate
clocks pass a ``clkbuf_8`` and a ``clkbuf_16`` leaf and came about 0.1 ns
before the 288 behind its gates:

::

   lane0_clk earliest u_lane0_rx.write_pointer_q[2]$_DFFE_PP0P_/CLK  1.600 ns
   lane0_clk latest   u_lane0_rx.g_entry[5].entry_q[19]$_DFF_P_/CLK  1.698 ns

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - 0
     - None (0351b8e)
     - Tree stage 2.885 / 0.517 ns, stopped
   * - 1
     - Clusters of 16 to 32, the median nearest 2.85 ns kept
     - Clusters of 20 (median 2.894 ns), registers 2.874 to 2.998 ns. Stopped
       at 1.022 ns by the SRAM pin left 0.712 ns early
   * - 2
     - Trial 1, the last trims sized, early SRAM pins padded again with smaller
       cells, a pin 0.06 ns late moves its tap up
     - Tree stage 3.034 / 0.437 ns. Routed 3.151 / 0.483 ns, SRAM pins -0.079
       to +0.040 ns, lane 0 1.698 / 0.250 ns, 1 overflowed edge
   * - 3
     - Trial 2, the ECO stage sizes lane 0's leaves without a gate
     - Lane 0 0.312 ns, since the branch buffer above sped up and left a leaf
       at 1.531 ns, with 0.249 ns of clock slew at ss and -0.030 ns of shift
       hold. Dropped
   * - 4
     - Trial 2, the tree stage trims lane 0's branch without a gate
     - Lane 0 1.735 / 0.238 ns, 9 overflowed edges. The first run stopped at
       the final placement check, where the ECO stage had sized an SRAM pin
       driver up on its kept site over a tap
   * - 5
     - Trial 4 aimed at the middle of the gated registers' span
     - Lane 0 1.720 / 0.226 ns, but core skew 0.519 ns, an SRAM pin +0.082 ns
       and 5 overflowed edges, all moved by the changed tree. Dropped
   * - 6, 7
     - Trial 2's tree, the ECO stage trims lane 0's branch on the extracted
       wires, aimed at the middle of the gated span and then inside it
     - Lane 0 1.726 / 0.229 ns, the rest as trial 2
   * - 8
     - Trial 7, the ECO stage also sizes the SRAM gates
     - ``u_store3.u_bank1.u_macro/clk1`` stayed at -0.079 ns. Its tap had
       moved up and kept a ``clkbuf_16`` wire driver, which lies outside the
       square layout's wire sizes, so no trial passed the slew test
   * - 9
     - Trial 8 with the kept wire size among the trials
     - SRAM pins -0.065 to +0.056 ns, core 3.158 / 0.490 ns
   * - 10
     - Trial 9, the ECO stage sizes each core leaf whose registers come more
       than 0.1 ns before the median
     - ``clkbuf_leaf_8`` takes a ``clkinv_16``, which also delays its sibling
       leaf of ``u_store3.write_data_q[27]``. Core 3.161 / 0.465 ns, SRAM pins
       -0.066 to +0.057 ns. Kept

Fix
---

- The square layout builds clusters of 16, 20, 24, 28 and 32 and keeps the
  median nearest 2.85 ns, as the deep-store layout does. Clusters of 20
  were kept, at 2.894 ns.
- It sizes the last trim of each feed, pads an early SRAM pin again with
  the smaller cells, and moves the tap of an SRAM pin 0.06 ns late.
- The ECO stage trims each lane branch that reaches registers through no
  gate, for the clocks a block lists (lane 0 here): a clock buffer in front
  or none and the sizes of the branch's first cell and of its leaves, then
  each leaf alone, the registers brought into the span of the gated ones.
- The ECO stage may size a block's SRAM gates with their branch drivers,
  with a retapped branch's long-wire size among the trials, and may let a
  resized pin driver leave its kept site.
- The ECO stage may size the core tree's leaves more than 0.1 ns before the
  median. A delay cell put in at such a leaf read 0.24 ns or more on the
  extracted wires, so the leaves are only sized.

Each new step is off unless a block sets it. The ECO stage of commit
84ed3f8, run on the routed databases of 0351b8e for the 1.6:1 and
deep-store layouts, wrote ECO DEFs equal to those of 0351b8e. The full flow
of that commit gave the kept layout again (final DEF MD5
7fbdf3b9f9fa77c01ae97f24830d3ceb).

Results
-------

::

   func   core_clk   ss_100C_1v60          3430    16     2.696      3.161   0.465   0.181  0.6 / 3.5  met
   GOAL MISSED: lane0_clk insertion 1.726 ns, skew 0.229 ns in ss_100C_1v60 (goal at most release 1.6's 1.758 and 0.200 ns, 5 ps more allowed)
   GOAL OPEN: global-route overflow of 1 tracks on 1 gcell edges

.. list-table::
   :header-rows: 1

   * - Figure
     - slew-1 (old RTL)
     - 0351b8e
     - Kept (trial 10)
     - Goal
   * - Core insertion / skew
     - 3.027 / 0.479 ns
     - 2.885 / 0.517 ns at the tree stage, stopped
     - 3.161 / 0.465 ns
     - 3.20 / 0.50 ns
   * - SRAM pins against the median
     - not recorded
     - not routed
     - -0.066 to +0.057 ns
     - within 0.08 ns
   * - SRAM gates to their pins
     - not recorded
     - not routed
     - 15.1 to 25.6 um, each alone
     - within 50 um
   * - Lane 0 / 1 / 2 / 3 insertion and skew
     - 1.863 / 0.232 ns, lane 2 1.841 ns, the rest not recorded
     - not routed
     - 1.726 / 0.229, 1.867 / 0.213, 1.726 / 0.208, 1.790 / 0.192 ns
     - release 1.6's figures and 5 ps
   * - Global-route overflow
     - 2 edges
     - not routed
     - 1 met1 edge
     - none
   * - Setup / hold (sign-off)
     - +0.243 / +0.114 ns
     - not routed
     - +0.127 / +0.088 ns
     - at least +0.05 ns of hold
   * - Power / macro / clock power
     - 69.58 / not recorded / 9.19 mW
     - not routed
     - 69.67 / 49.68 / 9.13 mW
     - 78.0 / 52.5 / 9.3 mW
   * - Cells, cell area
     - 24,628, 281,257 um²
     - not routed
     - 24,720, 283,797 um²
     - 288,000 um²
   * - SRAM address pin slew at ss / ff
     - 0.048 / 0.024 ns
     - not routed
     - 0.047 / 0.024 ns
     - 0.055 ns

Setup is sign-off's at ss in functional mode (the flow's +0.113 ns), and
hold is the worst over the three corners, in shift mode at ff. The
floorplan check, the Gray-bus report (worst spread 0.378 ns at ss) and the
spare-cell report (every register within 281.3 um of an island) pass, as
does the SRAM slew check. The routed core tree reaches its earliest
register, ``u_store3.write_data_q[27]``, at 2.980 ns over ten inverter
levels, and its latest, ``u_store0.u_queue.g_entry[1].count_q[3]``, at
3.161 ns through a tap of 0.718 ns and its gate, so it keeps 39 ps of the
insertion goal and 35 ps of the skew goal.

Misses
------

- Lane 0 is 24 ps over its skew goal after three attempts (trial 3,
  trials 4 and 5, trials 6 and 7). Its gated registers alone span 1.653 to
  1.698 ns, which is already 0.20 ns by the report's count, and the cell
  sizes move the ungated branch in steps of 0.03 to 0.04 ns, so it ends
  28 ps after that span. ``make clock-report``, and with it ``make
  checks``, fails on this row.
- Global route leaves one met1 edge one track over at the south-west
  corner of ``u_store2.u_bank0``'s halo (capacity 5, use 6), where store 2's
  read data turn from channel 2 into the gap, the edge of run square-1's
  trial 8. It stays below the six edges of the pending list, and no
  attempt aimed at it was made. Trials 4 and 5 showed that a small change
  of the tree moves four to eight more edges onto the pacer's west edge.

Not run
-------

Only sign-off's slack, electrical, power and size checks ran, so its goals,
clocks, DRC, LVS, IR, gate simulation, equivalence and record checks were
not run on the kept layout. The scan and four-state simulations, the
equivalence proof of the placed netlist, the hand-off and the pictures in
the documents were not made again. The 1.6:1 and deep-store layouts were not
laid out again beyond their ECO stage.
