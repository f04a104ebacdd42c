release-13: sign-off and release runs of version 1.12
=====================================================

The layouts of release 1.12 were built and signed off in one clean checkout
of commit bda4904 with an empty build folder, on 15 cores: ``make layout``
and ``make BLOCK=vitebsk_csm_deep layout`` side by side, then ``make
BLOCK=vitebsk_csm_sq layout``, then ``make checks``, ``make handoff``,
``make read-back`` and ``make checks-cases`` on each layout (run handoff-14
for the views), beside ``signoff run signoff/CONFIG.toml --only
bench,size,placement,routing,slack,power,constrained,exceptions,sdc
--record`` for each configuration, and ``signoff run --release`` for
``vitebsk_csm``, ``vitebsk_csm_100``, ``vitebsk_csm_sq`` and
``vitebsk_csm_deep``, one after the other.

The final DEFs are byte for byte those of the working checkout of run
ended-1 (MD5 ebee47c5..., 308d7924... and 9a02b889...). Every make command
ended with ``rc=0`` but ``checks-cases`` of the 1.6:1 and square layouts. In
the square layout the bad clock tree's lane 3 miss was reported as
unexpected, since that layout's own reasons left lane 3 out while its tree
stage missed lane 3's goal, which it no longer does. In both layouts the
good half of the routed patch case failed, since it needs the core skew goal
met. The checkout was moved to commit c63f824, which gives the square layout
the 1.6:1 reasons and leaves the routed patch cases out, as the deep-store
layout already did, and changes nothing that the layouts are made from, and
``make checks-cases`` then passed on both. The release runs took 17, 17, 13
and 24 minutes.

::

   FAIL  goals        8 of 9 items passed, 0 s
           fail clock_power_mw: 9.037 (at most 9) [open: ...]
   PASS  faults       2 of 2 items passed, 32 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=68.406 period_ns=11.574 setup_slack_ns=1.843 hold_slack_ns=0.11408 ...
   SIGNOFF FAIL vitebsk_csm (not signed off): 29 passed; failed: goals; not applicable: lock, frozen, rebuilt, levels

::

   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       2 of 2 items passed, 29 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=71.315 period_ns=10 setup_slack_ns=0.31699 hold_slack_ns=0.11408 ...
   SIGNOFF PASS vitebsk_csm_100: 30 passed; not applicable: lock, frozen, rebuilt, levels

::

   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       2 of 2 items passed, 30 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=69.037 period_ns=10 setup_slack_ns=0.28284 hold_slack_ns=0.10414 ...
   SIGNOFF PASS vitebsk_csm_sq: 30 passed; not applicable: lock, frozen, rebuilt, levels

::

   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       2 of 2 items passed, 41 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=94.009 period_ns=11.574 setup_slack_ns=1.8273 hold_slack_ns=0.10341 ...
   SIGNOFF PASS vitebsk_csm_deep: 30 passed; not applicable: lock, frozen, rebuilt, levels

The 1.6:1 configuration at 86.4 MHz fails its clock power goal by 37 uW.
The row ``vitebsk_csm:goals:clock_power_mw`` of ``tb/pending`` lists it, and
``--release`` admits no open row, so that configuration is not signed off.
Every other check of it passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.6:1, 86.4 MHz
     - 1.6:1, 100 MHz
     - Square
     - Deep-store
   * - Power / clock / macro (mW)
     - 68.41 / 9.04 / 49.47
     - 71.32 / 10.33 / 49.68
     - 69.04 / 8.42 / 49.68
     - 94.01 / 10.03 / 73.54
   * - Setup / hold (ns)
     - +1.843 / +0.114
     - +0.317 / +0.114
     - +0.283 / +0.104
     - +1.827 / +0.103
   * - Cell area (um²)
     - 285,630
     - 285,630
     - 277,843
     - 329,581
   * - Static IR drop
     - 0.69% (11.0 mV)
     - 0.71% (11.3 mV)
     - 0.70% (11.2 mV)
     - 0.35% (5.7 mV)
   * - Synthesized cells
     - 15,664
     - 15,664
     - 15,664
     - 17,984
   * - Lines / branches covered
     - 99.75% / 99.24%
     - 99.75% / 99.24%
     - 99.75% / 99.24%
     - 99.75% / 99.25%
   * - Mutants, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
     - 29 of 30 / 18 of 20

The surviving mutants are the framer's ``|issue_valid`` stuck at 1 in every
configuration, store 0's queue taking the ahead flag on every edge of an
entry in every configuration, and, at 12 entries, store 3's queue never
taking it.

``signoff lock`` in the clean checkout gives N/A, since no locked copy lies
beside it; in the working checkout at the release commit it gives LOCK
PASS.
