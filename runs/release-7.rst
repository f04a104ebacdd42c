release-7: release runs of version 1.6
======================================

``signoff run signoff/CONFIG.toml --release --out CONFIG`` ran for
``vitebsk_csm``, ``vitebsk_csm_100`` and ``vitebsk_csm_sq``, one after the
other, on the layouts of signoff-9 in its clean checkout at commit 3aa7378,
after ``runs/signoff.csv`` had been renewed by that run (the file committed
with the records). Each took about 17 to 18 minutes on 15 cores. The release
bars leave nothing open, and ``tb/pending`` was empty.

::

   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       2 of 2 items passed, 19 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=67.308 period_ns=11.574 setup_slack_ns=1.6922 hold_slack_ns=0.093948 ...
   SIGNOFF PASS vitebsk_csm: 30 passed; not applicable: lock, frozen, rebuilt, levels

::

   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       2 of 2 items passed, 20 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=70.044 period_ns=10 setup_slack_ns=0.30228 hold_slack_ns=0.093948 ...
   SIGNOFF PASS vitebsk_csm_100: 30 passed; not applicable: lock, frozen, rebuilt, levels

::

   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       2 of 2 items passed, 17 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=69.479 period_ns=10 setup_slack_ns=0.35522 hold_slack_ns=0.12229 ...
   SIGNOFF PASS vitebsk_csm_sq: 30 passed; not applicable: lock, frozen, rebuilt, levels

The lock check is not applicable in the clean checkout, which has no locked
folder beside it; ``signoff lock`` in the working checkout passed.
