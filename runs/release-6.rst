release-6: release runs of version 1.5
======================================

``signoff run signoff/CONFIG.toml --release --out build/release6_CONFIG`` ran for
``vitebsk_csm_sq``, ``vitebsk_csm_100`` and ``vitebsk_csm``, one after the
other, on the layouts of signoff-8 in its clean checkout, moved to commit
b74060e (only the utilization check had changed), after ``runs/signoff.csv``
had been renewed by that run (16 to 20 minutes each on 15 cores). The release
bars leave nothing open, and ``tb/pending`` was empty.

::

   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       2 of 2 items passed, 18 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_line_cycles=1383 bench_latency_cycles=7 synth_cells=15426 die_area_um2=4.6656e+06 ... cell_area_um2=2.7103e+05 wire_length_um=1.94e+06 power_mw=111.24 period_ns=10 setup_slack_ns=0.34097 hold_slack_ns=0.059329 ...
   SIGNOFF PASS vitebsk_csm_sq: 30 passed; not applicable: lock, frozen, rebuilt, levels

   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       2 of 2 items passed, 19 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=112.42 period_ns=10 setup_slack_ns=0.39064 hold_slack_ns=0.079995 ...
   SIGNOFF PASS vitebsk_csm_100: 30 passed; not applicable: lock, frozen, rebuilt, levels

   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       2 of 2 items passed, 16 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=103.93 period_ns=11.574 setup_slack_ns=1.4509 hold_slack_ns=0.079995 ...
   SIGNOFF PASS vitebsk_csm: 30 passed; not applicable: lock, frozen, rebuilt, levels

The figures equal those of signoff-8, and each record check found its 17
recorded figures within their bounds. The goals passed in all three
configurations, the derivative's die goal of 4,665,600 um² among them, and
both planted faults failed the bench in their copies of each.

Not applicable, with sign-off's reasons: the lock (the clean checkout stands
alone, and ``signoff lock`` in the working checkout gave LOCK PASS, the three
limits files and the testbench among the locked ones), frozen (the
configurations freeze nothing), rebuilt (no committed view) and levels (the
block is flat).
