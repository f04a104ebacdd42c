eco-1: first metal-only ECO of revision 1.2
===========================================

``make eco-layout`` ran the scripted ECO stage on the routed release 1.1
database in the working checkout, at commit 112f528 with the ECO's files not
yet committed and the first patch list (never committed in that form). The list tapped the read value of bits 0 and 4 at
the output of their own read mux gates. The stage used 11 spares and routed
28 nets again with no violation, no DRC marker and no antenna violation, and
the flow's final timing report matched release 1.1 except for one limit
line:

::

   ECO metal: 11 spares used, 28 nets routed again, 0 violations
   Limits: 4 pins over their slew, capacitance or fanout limit

   Pin                                    Limit    Slew   Slack
   spare_ch3r1s_10/A0                      0.75    0.92   -0.17 (VIOLATED)
   _16425_/Y                               0.75    0.92   -0.17 (VIOLATED)
   spare_ch3r1s_7/A                        0.75    0.88   -0.13 (VIOLATED)
   _16331_/Y                               0.75    0.88   -0.13 (VIOLATED)

Both drivers are of drive 1, an ``o21ai_1`` (read value bit 4, net
``_05841_``) and an ``a31oi_1`` (bit 0, net ``_05747_``), and their branches
to ``ch3r1s`` ran about 130 and 90 um along x and y. That is inside the
plan's 150 um for a drive-1 tap, yet the routed branch took their slew to
0.92 and 0.88 ns at ss. The plan's figure counts the branch alone, and both
nets already drove a repeater.

The fix takes both bits after their first repeater, an ``inv_2`` each
(``net7371`` and ``net5225``), inverted. Bit 4 gets an ``inv_2`` of the flag
and the mux on the inverted values, and bit 0 an ``or2_2`` of the inverted
value and the word 0 decode. Both feed the second repeater of their chain
(``rebuffer6181`` and ``rebuffer5226``). The equivalence proof of the placed
netlist against the patched RTL passed before and after the change. The
second layout used 12 spares, routed 30 nets again with no violation, and
no pin was over a limit. That list is the one committed in ed53d56, and its
layout is the one that run signoff-5 signs off.

The first fault planted for the ECO's fault check made a W1C clear win over
a drop event of the same cycle. The bench passed on it. The
interface specification fixes a transfer only to within the third to fifth
core edge and a drop to within the fifth to seventh, and a bench must accept
every outcome that these windows allow, so the faulty outcome is one the
bench may not refuse. The ECO's sign-off configuration plants a fault the
bench can see instead, a lane 3 drop that does not set the flag. The clear
that wins is listed open in the README.
