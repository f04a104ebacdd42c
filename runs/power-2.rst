power-2: trial layouts of revision 1.2 with gated clock trees and repair to margins
===================================================================================

We laid out the revision 1.2 RTL anew nineteen times in the working
checkout, from commit 2bc2302 on, to find the clock gating, repair and
floorplan that recover release 1.2's power and area (run power-1) without
giving away setup slack. Each trial ran ``make layout`` on 8 threads (about
two minutes to GDS), and most clock tree variants ran the clock tree stage
alone on the placement of trial 6. Timing below is the flow's own final
report at ss unless it names sign-off, the skew and insertion at the clock
tree stage are those of the stage's own count (latest late less earliest
early arrival at ss, derates included), and power is sign-off's power check
(``signoff run ... --only power``) on the routed trial. The flow's own power
report (``make flow-power``) came later and was not used to pick among these
trials; on the final layout it is compared in run signoff-6.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against the one before
     - Core skew / insertion at the tree stage (ns)
     - Setup at ss (ns)
     - Cell area (um²)
     - Power / clock (mW)
   * - 0
     - Release 1.2's flow on the revision 1.2 RTL (1,198 gate cells)
     - 2.72 insertion (final)
     - +1.168, 4 pins over the slew limit
     - 300,292
     - not run
   * - 1
     - Each gate drives a tree that the builder makes beneath it, copies only
       past a 600 um span (101 gates); hold padded only under a 0.11 ns margin
     - 0.475 / 2.928
     - +1.004 (``out_ready`` into ``u_framer.credit_q``)
     - 276,325
     - 103.66 / 7.62
   * - 2
     - The ``out_ready`` cone in a region at the top of channel 4
     - 0.707 / 3.427, missed
     - not routed
     - not routed
     - not run
   * - 3
     - Gates kept out of repair after the tree (repair had resized them to
       ``sdlclkp_1`` and moved the gated trees)
     - 0.508 / 3.344
     - +1.173 (register file shadow into ``u_store0.bad_backlog_q``)
     - 279,269
     - 103.93 / 7.79
   * - 4
     - Copies past a 300 um span (179 gates)
     - 0.575 / 3.163, missed
     - not routed
     - not routed
     - not run
   * - 5
     - 600 um again; setup repair to a 1.35 ns margin at every stage; the
       placer's own slew repair off
     - 0.499 / 3.298
     - +1.679
     - 281,813
     - 104.64 / 8.53
   * - 6
     - Setup margin on global routes only
     - 0.661 / 3.704, missed
     - not routed
     - not routed
     - not run
   * - 7
     - Far SRAM clock pins fed from the trunk through three buffers and
       padded (see below); muxes held at their pins
     - 0.527 / 3.530
     - +1.553, 5 pins over the slew limit
     - 287,209
     - not run
   * - 8
     - The placer's own slew repair on again; hold margin 0.12 ns
     - 0.523 / 3.348
     - +1.543
     - 282,632
     - not run
   * - 9
     - Slack beyond the setup margin to area and power, margin at every
       stage, island ``ch3r1m``
     - 0.466 / 3.287
     - +1.843
     - 280,688
     - not run
   * - 10
     - Gates of ``sdlclkp_2``, power recovery after repair
     - 0.559 / 3.385, missed
     - not routed
     - not routed
     - not run
   * - 11
     - ``sdlclkp_4`` again, the SRAM branches kept out of repair
     - 0.466 / 3.287
     - +1.882
     - 281,641
     - 103.89 / 7.79
   * - 12
     - Setup repair changes only the cells of failing paths, at every stage
     - 0.608 / 3.305, missed
     - not routed
     - not routed
     - not run
   * - 13
     - The same on global routes only
     - 0.466 / 3.287
     - +1.160
     - 277,584
     - not run
   * - 14
     - Setup repair to the margin on the extracted wires of the ECO stage
     - 0.466 / 3.287
     - +1.453 (sign-off +1.633)
     - 277,590
     - 103.84 / 7.80
   * - 15
     - Hold repair to 0.11 ns on the extracted wires of the ECO stage
     - 0.466 / 3.287
     - sign-off +1.624, hold +0.099
     - 278,007
     - not run
   * - 16
     - Far SRAM pins padded again on the extracted wires
     - 0.479 / 3.321
     - +1.379
     - 277,746
     - not run
   * - 17
     - A diode beside each SRAM clock pin that joins a leaf net
     - 0.479 / 3.321
     - +1.414 (sign-off +1.598, hold +0.075)
     - 277,828
     - 103.84 / 7.82
   * - 18
     - No hold repair after the clock tree
     - 0.479 / 3.321
     - sign-off +1.697, hold +0.066
     - 277,556
     - not run

Trial 16 is the layout of commit 98f2e6f. A clean checkout of it passed every
sign-off check but the antenna check, which failed one met3 branch of a
leaf net into ``u_store3.u_bank0.u_macro/clk0`` (side-area ratio 462 against
400); the flow's own antenna check did not see it. Keeping the nets into SRAM
clock pins below met4, as the SRAM input nets are, changed no wire of the
clock nets, and branches of their own for all 16 pins missed the skew target
(0.578 ns). Trial 17 adds the diodes and is the layout of commit e1bd052,
which run signoff-6 rebuilt from a clean checkout. Trial 18 had 54 fewer
hold cells, but its routed core skew in the own clock report came to 0.593 ns
against the 0.6 ns limit, where trial 17 has 0.535 ns, so it was not taken.

Gated trees
-----------

The builder puts an inverter pair and a leaf level beneath each gate. From
the gate's clock pin to its registers that takes about 1.0 ns at ss (its
``CTS-0927`` line: 0.90 to 1.12 ns on ``core_clk``, 0.84 to 1.03 ns on the
lanes), against 0.35 ns for an ungated leaf, and the builder delays the
ungated branches to match. The core tree therefore reaches 3.2 to 3.4 ns of
insertion at ss, where the copies of release 1.2 had 2.9 ns, and the 5%
derates alone put about 0.32 ns into the stage's skew count. The builder's
own estimate of the spread stayed at 0.14 to 0.19 ns in every trial, so the
skew target is met or missed by what happens after the build.

Two variants of the gated trees were tried on the placement of trial 6 and
dropped. A one-level tree of our own beneath each gate (a ``clkbuf_16`` for
each cluster of up to 24 registers within 150 um, 352 of them) took 1.48 ns
from the gate, because the gate then drives all its leaf buffers over the
whole span, and the builder's latency rose to 3.45 to 3.69 ns. Gates of
``sdlclkp_2`` made the gated trees 0.3 ns later than ``sdlclkp_4``
(trial 10).

SRAM clock pins
---------------

On the placement of trial 6 we measured the core skew at each step of the
clock tree stage. Right after the build it was 0.503 ns (insertion 3.575 ns,
spread of late arrivals 0.179 ns). Joining the far SRAM pins by an inverter
pair from the nets above the leaves raised it to 0.621 ns, and the repair
after the tree to 0.661 ns. The pairs loaded those nets, and the registers
beneath them came up to 0.08 ns later each time a pair joined; the farthest
SRAM pins came 0.13 ns after the latest register. These were tried on that
placement:

.. list-table::
   :header-rows: 1

   * - Far SRAM pins
     - Core skew / insertion (ns)
   * - In the build, as sinks of the builder
     - 0.593 / 4.008
   * - Pair from the nets above the leaves (release 1.2)
     - 0.661 / 3.704
   * - The same with a ``clkinv_16`` at the tap
     - 0.694 / 3.736
   * - All of them on the nearest ungated leaf within 700 um
     - 0.652 / 3.711
   * - Pair moved to a net whose arrival makes up its delay
     - 0.721 / 3.653
   * - Pair one level higher, padded to the registers' median
     - 0.653 / 3.722
   * - Repeater chains from the core mux's output, padded
     - 0.659 / 4.424
   * - Pair on a trunk net, padded
     - 0.652 / 3.723
   * - ``clkbuf_1`` on a trunk net, ``clkbuf_8``, ``clkbuf_4``, padded
     - 0.548 / 3.596
   * - The same with the muxes held at their pins for the build
     - 0.527 / 3.530

The last row is the flow. A ``clkbuf_1`` adds about 2 fF to the trunk net it
taps, where a ``clkinv_8`` added about 9 fF to a net above the leaves.
Neither ``repair_clock_tree`` after the build (0.607 ns), a builder skew
limit of 0.15 ns (0.590 ns), a buffer distance of 300 um (latency 3.88 to
4.03 ns) nor a leaf cluster span of 100 um (latency 3.22 to 3.48 ns) helped,
and none is in the flow.

Routing then moved the SRAM branches. On trial 15 the own clock report read
0.623 ns of core skew on the routed layout, with an SRAM clock pin as the
earliest sink; the registers alone spread 0.522 ns. Padding the far pins once
more on the extracted wires of the ECO stage (one ``clkbuf_2`` on trial 16)
brought the routed figure to 0.537 ns.

Repair and area
---------------

Setup repair to a margin of 1.35 ns at every stage left +1.68 to +1.88 ns at
the end, because global routes read setup up to 0.7 ns worse than the
extraction, and it sized every cell together, most of them on paths that
met (``RSZ-9969``). The area rose to 280,700 to 281,800 um². Letting it
change only the cells of failing paths at the clock tree stage moved the
placement of the tree and missed the skew target (trial 12). On global routes
alone it saved 4,000 um² but left two paths at +1.16 and +1.23 ns (trial
13), and the ECO stage now repairs setup to the margin on the extracted wires,
which took 4 cells (trial 14). Power recovery after repair saved 612 um² on
the global routes of trial 9 and was taken back at the clock tree stage.
Turning the placer's own slew repair off made the placement stage add the
same buffers under other names (trial 5) and left 5 pins over the slew limit
with the new SRAM branches (trial 7).

Sign-off's hold on trial 14 was +0.034 ns at ff in ``shift``, on the held
write data into the register file's access register and on lane 3's buffer
entries into the word registers, under the +0.05 ns goal, where the flow's
global routes had read them at its 0.12 ns margin. The ECO stage now repairs
hold on the extracted wires to 0.11 ns, which added 92 cells and gave
+0.099 ns at sign-off (trial 15).

Not checked
-----------

The trials were judged at ss alone, and the hold of the trials before 14 was
not run at sign-off. The skew of a trial depends on its placement, so a
configuration that met on one placement may miss on another. Trial 16's
placement met the stage's target by 0.061 ns and the routed limit by
0.065 ns (trial 17).
