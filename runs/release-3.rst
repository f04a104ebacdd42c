release-3: release run of version 1.2
=====================================

``signoff run signoff/vitebsk_csm_eco.toml --release --out build/release3``
ran on the ECO layout of signoff-5 in its clean checkout (18 minutes on 15
cores), after ``runs/signoff.csv`` had been renewed by that run and the
checkout moved to commit 1371457, which changes only the hand-off check, a
file that sign-off does not read. The release bars leave nothing open, and
the pending list was empty.

::

   PASS  bench        21 of 21 items passed, 18 s
   PASS  equiv        6 of 6 items passed, 72 s
   PASS  frozen       6 of 6 items passed, 183 s
   PASS  lvs          10 of 10 items passed, 696 s
   PASS  drc          3 of 3 items passed, 1078 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       1 of 1 items passed, 14 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... synth_cells=15389 ... cell_area_um2=2.956e+05 ... power_mw=106.67 period_ns=11.574 setup_slack_ns=1.2902 hold_slack_ns=0.11778 ...
   SIGNOFF PASS vitebsk_csm_eco: 31 passed; not applicable: lock, rebuilt, levels

The figures equal those of the ECO in signoff-5, and the record check found
all 17 recorded figures of ``vitebsk_csm_eco`` within its bounds. The frozen
check and the goals gave no cell added, removed, moved or resized, and the
planted fault (a lane 3 drop that does not set ``ERROR.word_drop``) failed the
bench in its copy. The report marks the run as a release.

Not applicable, with sign-off's reasons: the lock (the clean checkout stands
alone, and ``signoff lock`` in the working checkout gave LOCK PASS), rebuilt
(no committed view) and levels (the block is flat).
