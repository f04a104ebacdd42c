release-8: release runs of version 1.7
======================================

``signoff run signoff/CONFIG.toml --release --out ../release8_CONFIG`` ran
for ``vitebsk_csm``, ``vitebsk_csm_100`` and ``vitebsk_csm_sq``, one after
the other, on the layouts of signoff-10 in its clean checkout at commit
8b0a7f4, after ``runs/signoff.csv`` had been renewed by that run (the file
committed with the records). They took 22, 21 and 15 minutes on 15 cores.
The release bars leave nothing open. ``tb/pending`` holds three rows of the
project's clock report (the lane-1 tree and the global-route overflow of the
1.6:1 layout, the overflow of the derivative); none is a sign-off item.

::

   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       2 of 2 items passed, 25 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=66.994 period_ns=11.574 setup_slack_ns=1.7199 hold_slack_ns=0.087069 ...
   SIGNOFF PASS vitebsk_csm: 30 passed; not applicable: lock, frozen, rebuilt, levels

::

   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       2 of 2 items passed, 24 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=69.685 period_ns=10 setup_slack_ns=0.36534 hold_slack_ns=0.087069 ...
   SIGNOFF PASS vitebsk_csm_100: 30 passed; not applicable: lock, frozen, rebuilt, levels

::

   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       2 of 2 items passed, 23 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=69.502 period_ns=10 setup_slack_ns=0.2893 hold_slack_ns=0.063526 ...
   SIGNOFF PASS vitebsk_csm_sq: 30 passed; not applicable: lock, frozen, rebuilt, levels

The lock check is not applicable in the clean checkout, which has no locked
folder beside it; ``signoff lock`` in the working checkout passed.
