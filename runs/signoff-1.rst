signoff-1: first whole sign-off that passes
===========================================

The whole sign-off ran with ``--record`` on the layout of the flow at commit
20de42c (folder ``full2``, 15 minutes on 15 cores) and ended in:

::

   PASS  slack        48 of 48 items passed, 107 s
   PASS  lvs          10 of 10 items passed, 546 s
   PASS  drc          3 of 3 items passed, 889 s
   figures: bench_line_cycles=1338 bench_latency_cycles=8 synth_cells=15376 ...
            power_mw=107.75 period_ns=11.574 setup_slack_ns=1.6425 hold_slack_ns=0.13404
   SIGNOFF PASS vitebsk_csm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures are in ``runs/signoff.csv``, which the record check compares
later runs with. IR drop was 1.17% (18.7 mV) on the worst rail, fed at both
ends of every met5 strap.

The project's own checks on the same layout (``make checks``): Gray buses met
(worst bit 2.686 ns, worst spread 0.990 ns at ss; 0.867 and 0.320 ns at ff),
scan shift passed through all 8 chains (4,743 flops), the four-state check
passed, and utilization was 46.01% at the floorplan. The clock report missed
core_clk at ss (3.893 ns insertion, 0.739 ns skew), see clock-1. The lane
trees met (skew 0.315 to 0.481 ns, insertion 2.04 to 2.25 ns).
