release-9: release runs of version 1.8
======================================

``signoff run signoff/CONFIG.toml --release`` ran for ``vitebsk_csm``,
``vitebsk_csm_100``, ``vitebsk_csm_sq`` and ``vitebsk_csm_deep``, one after
the other, on the layouts of signoff-11 in its clean checkout, after
``runs/signoff.csv`` had been renewed by that run (the file committed with the
records): the first three at commit d677b05 on the layouts of commit 0d60eb8,
whose final DEFs are release 1.7's, and the deep-store derivative on its
layout of commit d677b05. They took about 19, 20, 17 and 36 minutes on 15 cores.
The release bars leave nothing open. ``tb/pending`` holds five rows of the
project's clock report; none is a sign-off item.

::

   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       2 of 2 items passed, 38 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=66.994 period_ns=11.574 setup_slack_ns=1.7199 hold_slack_ns=0.087069 ...
   SIGNOFF PASS vitebsk_csm: 30 passed; not applicable: lock, frozen, rebuilt, levels

::

   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       2 of 2 items passed, 33 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=69.685 period_ns=10 setup_slack_ns=0.36534 hold_slack_ns=0.087069 ...
   SIGNOFF PASS vitebsk_csm_100: 30 passed; not applicable: lock, frozen, rebuilt, levels

::

   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       2 of 2 items passed, 40 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=69.502 period_ns=10 setup_slack_ns=0.2893 hold_slack_ns=0.063526 ...
   SIGNOFF PASS vitebsk_csm_sq: 30 passed; not applicable: lock, frozen, rebuilt, levels

::

   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       2 of 2 items passed, 50 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=93.909 period_ns=11.574 setup_slack_ns=1.8504 hold_slack_ns=0.075525 ...
   SIGNOFF PASS vitebsk_csm_deep: 30 passed; not applicable: lock, frozen, rebuilt, levels

``signoff lock`` in the working checkout at commit 88c65fc::

   pass files: 0 of 6 locked files are missing or changed
   pass pending: 0 pending rows are not on the locked list
   LOCK PASS

The lock check is not applicable in the clean checkout, which has no locked
folder beside it.
