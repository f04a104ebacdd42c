release-10: sign-off and release runs of version 1.9
====================================================

The layouts of release 1.9 were built and signed off in a clean checkout of
commit d7ae2eb with an empty build folder, on 15 cores:

- ``make layout``, ``make BLOCK=vitebsk_csm_deep layout`` (side by side) and
  ``make BLOCK=vitebsk_csm_sq layout``. The final DEFs are byte for byte the
  working checkout's, where runs clock-5, square-2 and deep-2 made them (MD5
  8979c84d..., 7fbdf3b9... and 413c4f6d...).
- ``make checks`` on each layout: Gray buses, clock trees with their goals,
  scan shift, four-state reset, utilization, spare cells and SRAM address
  slew. All three pass, and the clock report prints the rows of
  ``tb/pending`` as ``GOAL OPEN``.
- ``signoff run signoff/CONFIG.toml --only
  bench,size,placement,routing,slack,power,constrained,exceptions,sdc
  --record`` for each configuration, which wrote the figures of
  ``runs/signoff.csv``. A release run refuses ``--record``.
- ``signoff run signoff/CONFIG.toml --release`` for ``vitebsk_csm``,
  ``vitebsk_csm_100``, ``vitebsk_csm_sq`` and ``vitebsk_csm_deep``, one after
  the other. They took 14, 15, 13 and 23 minutes.

The release bars leave nothing open. ``tb/pending`` holds six rows of the
project's clock report and one of its SRAM slew figure against the macro's
own limit; none is a sign-off item.

::

   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       2 of 2 items passed, 29 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=68.233 period_ns=11.574 setup_slack_ns=1.911 hold_slack_ns=0.10795 ...
   SIGNOFF PASS vitebsk_csm: 30 passed; not applicable: lock, frozen, rebuilt, levels

::

   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       2 of 2 items passed, 37 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=71.118 period_ns=10 setup_slack_ns=0.40322 hold_slack_ns=0.10795 ...
   SIGNOFF PASS vitebsk_csm_100: 30 passed; not applicable: lock, frozen, rebuilt, levels

::

   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       2 of 2 items passed, 34 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=69.672 period_ns=10 setup_slack_ns=0.1273 hold_slack_ns=0.087777 ...
   SIGNOFF PASS vitebsk_csm_sq: 30 passed; not applicable: lock, frozen, rebuilt, levels

::

   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       2 of 2 items passed, 41 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=93.676 period_ns=11.574 setup_slack_ns=1.8064 hold_slack_ns=0.10197 ...
   SIGNOFF PASS vitebsk_csm_deep: 30 passed; not applicable: lock, frozen, rebuilt, levels

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.6:1, 86.4 MHz
     - 1.6:1, 100 MHz
     - Square
     - Deep-store
   * - Power / clock / macro (mW)
     - 68.23 / 8.92 / 49.47
     - 71.12 / 10.20 / 49.68
     - 69.67 / 9.13 / 49.68
     - 93.68 / 9.84 / 73.54
   * - Setup / hold (ns)
     - +1.911 / +0.108
     - +0.403 / +0.108
     - +0.127 / +0.088
     - +1.806 / +0.102
   * - Cell area (um²)
     - 285,969
     - 285,969
     - 283,797
     - 327,044
   * - Static IR drop
     - 0.69% (11.0 mV)
     - 0.70% (11.3 mV)
     - 0.70% (11.3 mV)
     - 0.37% (5.9 mV)
   * - Synthesized cells
     - 15,634
     - 15,634
     - 15,634
     - 17,986
   * - Lines / branches covered
     - 99.75% / 99.22%
     - 99.75% / 99.22%
     - 99.75% / 99.22%
     - 99.75% / 99.23%
   * - Mutants, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20

``signoff lock`` in the working checkout at commit 502f0e6::

   pass files: 0 of 6 locked files are missing or changed
   pass pending: 0 pending rows are not on the locked list
   LOCK PASS

The lock check is not applicable in the clean checkout, which has no locked
folder beside it. The hand-off views were made in the working checkout on
the same layouts (run handoff-11), not in the clean checkout.
