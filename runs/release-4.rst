release-4: release run of version 1.3
=====================================

``signoff run signoff/vitebsk_csm.toml --release --out build/release4`` ran
on the layout of signoff-6 in its clean checkout of commit 4505255 (15
minutes on 15 cores), after ``runs/signoff.csv`` had been renewed by that
run. The release bars leave nothing open, and ``tb/pending`` was empty.

::

   PASS  bench        21 of 21 items passed, 19 s
   PASS  equiv        6 of 6 items passed, 41 s
   PASS  antenna      1 of 1 items passed, 76 s
   PASS  power        8 of 8 items passed, 142 s
   PASS  lvs          10 of 10 items passed, 544 s
   PASS  drc          3 of 3 items passed, 903 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       2 of 2 items passed, 14 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... synth_cells=15389 ... cell_area_um2=2.7783e+05 wire_length_um=2.1749e+06 power_mw=103.84 period_ns=11.574 setup_slack_ns=1.5977 hold_slack_ns=0.074502 ...
   SIGNOFF PASS vitebsk_csm: 30 passed; not applicable: lock, frozen, rebuilt, levels

The figures equal those of signoff-6, and the record check found all 17
recorded figures within their bounds. The goals (power 103.84 mW at most
104.5, clock power 7.82 mW at most 9.0, cell area 277,828 um² at most
280,000, setup +1.598 ns at least +1.290 at ss in ``func``, hold +0.075 ns at
least +0.05) passed, and both planted faults, a lane 3 drop that does not set
``ERROR.word_drop`` and a W1C clear that wins over a drop, failed the bench
in their copies. The report marks the run as a release.

Not applicable, with sign-off's reasons: the lock (the clean checkout stands
alone, and ``signoff lock`` in the working checkout gave LOCK PASS, the
testbench files among the locked ones), frozen (the configuration freezes
nothing), rebuilt (no committed view) and levels (the block is flat).
