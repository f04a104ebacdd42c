release-1: release run of version 1.0
=====================================

``signoff run signoff/vitebsk_csm.toml --release`` ran on the layout of
signoff-3 (clean checkout of commit c60a511, 14 minutes on 15 cores), after
``runs/signoff.csv`` had been renewed by that run. The release bars leave
nothing open, so the pending list had to be empty, and it was.

::

   PASS  bench        21 of 21 items passed, 18 s
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: ... die_area_um2=5.6082e+06 ... power_mw=106.78 period_ns=11.574 setup_slack_ns=1.614 hold_slack_ns=0.14045 ...
   SIGNOFF PASS vitebsk_csm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The figures equal those of signoff-3, and the record check found all 17
recorded figures within its bounds. The report marks the run as a release.

Not applicable, with sign-off's reasons: the lock (the clean checkout stands
alone, and ``signoff lock`` in the working checkout gave LOCK PASS), frozen
(no ECO freezes the design), rebuilt (no committed view), levels (the block is
flat) and faults (the project lists no fault of its own).
