signoff-11: four configurations with the deep-store derivative
==============================================================

``make signoff RECORD=1`` ran from a clean checkout of commit 0d60eb8 with an
empty build folder. It synthesized the RTL at 8 entries for the 1.6:1 block
and the square derivative and at 12 entries for the deep-store derivative,
laid out the three layouts, ran every sign-off check of
``signoff/vitebsk_csm.toml``, ``signoff/vitebsk_csm_100.toml``,
``signoff/vitebsk_csm_sq.toml`` and ``signoff/vitebsk_csm_deep.toml``, each
with its goals and both planted faults, and ran the project's checks on the
three layouts. It took 91 minutes on 15 cores, while the working checkout ran
CI, the deep-store layout's checks' cases and its hand-off beside it.

::

   SIGNOFF PASS vitebsk_csm: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   SIGNOFF PASS vitebsk_csm_100: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   SIGNOFF PASS vitebsk_csm_sq: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   SIGNOFF FAIL vitebsk_csm_deep (not signed off): 28 passed; failed: goals
           fail cell_area_um2: 3.3076e+05 (at most 3.3e+05)

The final DEFs of the 1.6:1 and square layouts equal signoff-10's byte for
byte (MD5 37c901d9d296bf8fd75f473e05e47cf0 and
5177156090b278d772b9249a2c33bbfb), and every figure of their three
configurations equals release 1.7's. The deep-store layout's DEF equals the
working checkout's (c1996a7eecfb8dcef895aadefec9d03b). The project's checks
passed on the three layouts, the deep-store clock report with its core goals
met at 3.297 / 0.496 ns and its one open row, global-route overflow.

The deep-store layout missed its cell area goal by 762 um²: 330,762 um²,
of it 241,781 um² of logic, 52,166 um² of repair buffers, 18,882 um² of clock
cells, 14,379 um² of spares, 2,882 um² of hold cells and 673 um² of antenna
diodes. Commit d677b05 adds an area recovery to the derivative's ECO stage,
on the extracted wires, to the same setup margin. In the same clean checkout,
pulled to d677b05, ``make BLOCK=vitebsk_csm_deep layout`` laid the derivative
out again (the tree stage gave the same 3.189 / 0.498 ns as before), and ``signoff run signoff/vitebsk_csm_deep.toml --record`` and
``make BLOCK=vitebsk_csm_deep checks`` ran on it. The final DEF equals the
working checkout's (44734d43f918a45efe0887770f926e49).

::

   SIGNOFF PASS vitebsk_csm_deep: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

Deep-store derivative
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the recovery (0d60eb8)
     - After (d677b05)
     - Goal
   * - ``core_clk`` insertion / skew at ss
     - 3.297 / 0.496 ns
     - 3.297 / 0.501 ns
     - at most 3.30 / 0.50 ns
   * - Cell area
     - 330,762 um²
     - 322,875 um²
     - at most 330,000 um²
   * - Power / macro power / clock power
     - 93.97 / 73.54 / 10.33 mW
     - 93.91 / 73.54 / 10.33 mW
     - at most 100.0 / 76.0 / 10.5 mW
   * - Setup at ss / hold
     - +1.905 / +0.081 ns
     - +1.850 / +0.076 ns
     - at least +0.5 / +0.05 ns
   * - Static IR drop
     - 0.36%
     - 0.36%
     - at most 3%
   * - Die area
     - 8,239,367 um²
     - the same
     - at most 8,239,400 um²

The recovery moved the earliest core register by 5 ps, so the skew is 1 ps
over its goal, and ``tb/pending`` lists it. The other three configurations
were not run again at d677b05, since the change is off for their layouts and
their final DEFs are those above.
