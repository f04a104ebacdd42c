release-11: sign-off and release runs of version 1.10
=====================================================

The layouts of release 1.10 were built and signed off in one clean checkout
with an empty build folder, on 15 cores:

- At commit ec0f8df: ``make layout``, ``make BLOCK=vitebsk_csm_deep layout``
  and ``make BLOCK=vitebsk_csm_sq layout`` side by side, then ``make
  checks``, ``make handoff``, ``make read-back`` and ``make checks-cases`` on
  each layout (run handoff-12 for the views), ``signoff run
  signoff/CONFIG.toml --only
  bench,size,placement,routing,slack,power,constrained,exceptions,sdc
  --record`` for each configuration, and ``signoff run --release`` for
  ``vitebsk_csm``, ``vitebsk_csm_100``, ``vitebsk_csm_sq`` and
  ``vitebsk_csm_deep``, one after the other. The final DEFs of the 1.6:1
  and deep-store layouts are byte for byte those of the kept trials of run
  clock-6 (MD5 cf7e5f66... and 9eb4dd5d...).
- The square release run failed one goal, clock power 9.6116 mW against
  9.3 mW, and the square layout was laid out again at commit 85b0eb6 (MD5
  e0ca7117..., run clock-6), with its checks, hand-off views and read-back.
  The checkout then moved to 010608e, which runs its patch cases again:
  ``make BLOCK=vitebsk_csm_sq checks-cases``, its recording run and its
  release run. Neither commit changes an input of the other layouts.

Every make command ended with ``rc=0``. The three ``checks-cases`` runs
passed, the deep-store one without its three patch cases. The release runs
took 19, 17, 12 and 24 minutes.

::

   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       2 of 2 items passed, 36 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=68.016 period_ns=11.574 setup_slack_ns=1.471 hold_slack_ns=0.091213 ...
   SIGNOFF PASS vitebsk_csm: 30 passed; not applicable: lock, frozen, rebuilt, levels

::

   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       2 of 2 items passed, 30 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=70.867 period_ns=10 setup_slack_ns=0.029487 hold_slack_ns=0.091213 ...
   SIGNOFF PASS vitebsk_csm_100: 30 passed; not applicable: lock, frozen, rebuilt, levels

::

   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       2 of 2 items passed, 27 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=69.868 period_ns=10 setup_slack_ns=0.31964 hold_slack_ns=0.057693 ...
   SIGNOFF PASS vitebsk_csm_sq: 30 passed; not applicable: lock, frozen, rebuilt, levels

::

   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       2 of 2 items passed, 39 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=94.294 period_ns=11.574 setup_slack_ns=1.8168 hold_slack_ns=0.087462 ...
   SIGNOFF PASS vitebsk_csm_deep: 30 passed; not applicable: lock, frozen, rebuilt, levels

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.6:1, 86.4 MHz
     - 1.6:1, 100 MHz
     - Square
     - Deep-store
   * - Power / clock / macro (mW)
     - 68.02 / 8.64 / 49.47
     - 70.87 / 9.88 / 49.68
     - 69.87 / 9.20 / 49.68
     - 94.29 / 10.34 / 73.54
   * - Setup / hold (ns)
     - +1.471 / +0.091
     - +0.029 / +0.091
     - +0.320 / +0.058
     - +1.817 / +0.087
   * - Cell area (um²)
     - 284,490
     - 284,490
     - 283,110
     - 327,158
   * - Static IR drop
     - 0.68% (10.8 mV)
     - 0.69% (11.0 mV)
     - 0.70% (11.3 mV)
     - 0.37% (5.9 mV)
   * - Synthesized cells
     - 15,686
     - 15,686
     - 15,686
     - 17,932
   * - Lines / branches covered
     - 99.75% / 99.23%
     - 99.75% / 99.23%
     - 99.75% / 99.23%
     - 99.75% / 99.25%
   * - Mutants, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
     - 29 of 30 / 18 of 20
   * - Twelve bench runs (s, sign-off sum)
     - 29.9
     - 24.2
     - 18.1
     - 29.5


The first square release run, at ec0f8df, for comparison::

   FAIL  goals        7 of 8 items passed, 0 s
           fail clock_power_mw: 9.6116 (at most 9.3)
   SIGNOFF FAIL vitebsk_csm_sq (not signed off): 29 passed; failed: goals; not applicable: lock, frozen, rebuilt, levels

The surviving mutants are the framer's ``|issue_valid`` stuck at 1 in every
configuration, store 0's entry 7 taking the ahead flag on every edge in
every configuration, and, at 12 entries, store 3's entry 4 never taking it
(run mend-2 and the README).

``signoff lock`` in the working checkout at commit f453850, whose locked files and pending list are
those of 010608e::

   pass files: 0 of 6 locked files are missing or changed
   pass pending: 0 pending rows are not on the locked list
   LOCK PASS

The lock check is not applicable in the clean checkout, which has no locked
folder beside it.

Not run
-------

- The store's protocol models, the proofs in ``formal/`` and the speed
  classes.
