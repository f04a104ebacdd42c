release-5: release runs of version 1.4
======================================

``signoff run signoff/vitebsk_csm.toml --release --out build/release5_86``
and then ``signoff run signoff/vitebsk_csm_100.toml --release --out
build/release5_100`` ran on the layout of signoff-7 in its clean checkout of
commit 5736798 (16 minutes each on 15 cores), after ``runs/signoff.csv`` had
been renewed by that run. The release bars leave nothing open, and
``tb/pending`` was empty.

::

   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       2 of 2 items passed, 15 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... synth_cells=15426 ... cell_area_um2=2.7889e+05 wire_length_um=2.129e+06 power_mw=103.93 period_ns=11.574 setup_slack_ns=1.4509 hold_slack_ns=0.079995 ...
   SIGNOFF PASS vitebsk_csm: 30 passed; not applicable: lock, frozen, rebuilt, levels

   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       2 of 2 items passed, 10 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_line_cycles=1383 bench_latency_cycles=7 synth_cells=15426 ... power_mw=112.42 period_ns=10 setup_slack_ns=0.39064 hold_slack_ns=0.079995 ...
   SIGNOFF PASS vitebsk_csm_100: 30 passed; not applicable: lock, frozen, rebuilt, levels

The figures equal those of signoff-7, and each record check found its 17
recorded figures within their bounds. The goals of both grades passed (86.4
MHz: power 103.93 mW at most 106.0, clock power 7.95 mW at most 9.0, cell
area 278,894 um² at most 288,000, setup +1.451 ns at least +1.290 at ss in
``func``, hold +0.080 ns at least +0.05; 100 MHz: power 112.42 mW at most
123.0, clock power 9.06 mW at most 10.4, the same area, hold +0.080 ns), and
both planted faults failed the bench in their copies at each grade.

Not applicable, with sign-off's reasons: the lock (the clean checkout stands
alone, and ``signoff lock`` in the working checkout gave LOCK PASS, both
limits files and the testbench among the locked ones), frozen (the
configurations freeze nothing), rebuilt (no committed view) and levels (the
block is flat).
