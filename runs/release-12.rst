release-12: sign-off and release runs of version 1.11
=====================================================

The layouts of release 1.11 were built and signed off in one clean checkout
of commit e8ea693 with an empty build folder, on 15 cores: ``make layout``
and ``make BLOCK=vitebsk_csm_deep layout`` side by side, then ``make
BLOCK=vitebsk_csm_sq layout``, then ``make checks``, ``make handoff``,
``make read-back`` and ``make checks-cases`` on each layout (run handoff-13
for the views), beside ``signoff run signoff/CONFIG.toml --only
bench,size,placement,routing,slack,power,constrained,exceptions,sdc
--record`` for each configuration, and ``signoff run --release`` for
``vitebsk_csm``, ``vitebsk_csm_100``, ``vitebsk_csm_sq`` and
``vitebsk_csm_deep``, one after the other.

The final DEF of the 1.6:1 layout is byte for byte that of the working
checkout of run ports-1 (MD5 d675fb7a...), and those of the square and
deep-store layouts are release 1.10's (e0ca7117... and 9eb4dd5d...). Every
make command ended with ``rc=0``. The three ``checks-cases`` runs passed,
the deep-store one without its three patch cases, and each ran the new
``port-timing-case``. The release runs took 14, 14, 12 and 21 minutes.

::

   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       2 of 2 items passed, 26 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=68.016 period_ns=11.574 setup_slack_ns=1.471 hold_slack_ns=0.091 ...
   SIGNOFF PASS vitebsk_csm: 30 passed; not applicable: lock, frozen, rebuilt, levels

::

   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       2 of 2 items passed, 26 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=70.867 period_ns=10 setup_slack_ns=0.31506 hold_slack_ns=0.091 ...
   SIGNOFF PASS vitebsk_csm_100: 30 passed; not applicable: lock, frozen, rebuilt, levels

::

   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       2 of 2 items passed, 27 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=69.868 period_ns=10 setup_slack_ns=0.31964 hold_slack_ns=0.057693 ...
   SIGNOFF PASS vitebsk_csm_sq: 30 passed; not applicable: lock, frozen, rebuilt, levels

::

   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       2 of 2 items passed, 32 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=94.294 period_ns=11.574 setup_slack_ns=1.8168 hold_slack_ns=0.087462 ...
   SIGNOFF PASS vitebsk_csm_deep: 30 passed; not applicable: lock, frozen, rebuilt, levels

At 100 MHz the 1.6:1 layout's worst setup path is now in the pacer,
``u_pacer.slice_q[1]`` into ``u_pacer.room_q`` (+0.315 ns). ``out_ready``
into ``u_framer.fifo_count_q[2]`` keeps +0.331 ns, where release-11 gave
+0.029 ns.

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
     - +0.315 / +0.091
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

Every figure of the table but the 100 MHz setup slack equals release-11's
at the precision given. The surviving mutants are those of release-11: the
framer's ``|issue_valid`` stuck at 1 in every configuration, store 0's
entry 7 taking the ahead flag on every edge in every configuration, and, at
12 entries, store 3's entry 4 never taking it.

``signoff lock`` in the working checkout, whose locked files and pending
list are those of e8ea693::

   pass files: 0 of 6 locked files are missing or changed
   pass pending: 0 pending rows are not on the locked list
   LOCK PASS

The lock check is not applicable in the clean checkout, which has no locked
folder beside it.

Not run
-------

- The store's protocol models, the proofs in ``formal/`` and the speed
  classes.
