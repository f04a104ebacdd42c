release-2: release run of version 1.1
=====================================

``signoff run signoff/vitebsk_csm.toml --release --out build/release2`` ran on
the layout of signoff-4 in its clean checkout (17 minutes on 15 cores), after
``runs/signoff.csv`` had been renewed by that run. The checkout stood at
commit 12b538b when the run started and was moved to e65e4e6 while it ran,
which changes only the hand-off check, a file that sign-off does not read.
The release bars leave nothing open, and the pending list was empty.

::

   PASS  bench        21 of 21 items passed, 24 s
   PASS  equiv        6 of 6 items passed, 50 s
   PASS  lvs          10 of 10 items passed, 585 s
   PASS  drc          3 of 3 items passed, 999 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: ... cell_area_um2=2.956e+05 ... power_mw=106.67 period_ns=11.574 setup_slack_ns=1.29 hold_slack_ns=0.11768 ...
   SIGNOFF PASS vitebsk_csm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The figures equal those of signoff-4, and the record check found all 17
recorded figures within its bounds. The report marks the run as a release.

Not applicable, with sign-off's reasons: the lock (the clean checkout stands
alone, and ``signoff lock`` in the working checkout gave LOCK PASS), frozen
(no ECO freezes the design), rebuilt (no committed view), levels (the block is
flat) and faults (the project lists no fault of its own).
