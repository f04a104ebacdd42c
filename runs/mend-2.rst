mend-2: a live lane's later frames told apart
=============================================

Release 1.9's store tagged each descriptor entry with one bit that toggled at
each frame-start marker, and a live lane ended once its oldest entry's tag
differed from the live frame's. Two markers with no line between them while
the lane was live brought the tag back to the live frame's value, so the merge
took the later frame's lines as the live frame's: an older line number was
discarded as stale and an equal one was sent in the frame in progress, and
the later frame lost them.

The scenario was run in a working checkout on the RTL of commit 1a2e475
(release 1.9), where it fails, and on the mended RTL, where the twelve runs
pass at 8 entries, at 12 entries and at the 100 MHz grade (``signoff run
--only lock,design,bench`` on scratch copies with the RTL of each). The
whole source check then ran on main at commit e495017 (``make sources``).

Mend (commit 2257ae9)
---------------------

The store keeps a flag that a frame-start marker came after the lane went
live. The frame start clears it, unless a marker comes on the start
decision's edge, since the lane goes live with the frame before that marker.
Each descriptor entry takes the flag when allocated, and the frame start
clears every entry's flag, the entry allocated on its edge included. A live
lane has ended once its oldest entry is flagged, whatever the number of
markers. The one-bit tag, its write-side register and the live frame's copy
are gone.

Scenario (deskew case, commits 38544f2 and e495017)
---------------------------------------------------

After a core reset, at ``FRAME_LINES`` 2, every lane sends a frame of two
burst lines, except lane 2, which sends its line 0 and then, with no line
between them, two frame-start markers, each with its PPS, and the later
frame's two lines, its line 0 beside the other lanes' line 1. The other lanes'
next frame follows four line times later. The model expects lane 2's line 1
of the first merged frame as pad, and its later frame whole in the second.

Four rounds at ``FRAME_LINES`` 3 follow. In each, every lane sends lines 0
and 1, the output is held, and every lane sends two markers with their PPS
and the later frame's three lines. Each store then holds its live line 1
behind the markers and must send it, and has ended at line 2 once the later
frame's first line is its oldest entry. A round takes ten slots of each
store, so over the four rounds the later frame's first line comes to every
second slot of an 8-entry ring, and to four of the six such slots of a
12-entry ring.

On 1a2e475 the case fails at the first merged frame of the scenario::

   BENCH FAIL at 692692.326 ns: expected record 316 word 0: lane 2 slice 0 line 1 must be pad, got c76471eb

at 8 entries, at 615800.000 ns at 100 MHz, and at 970479.900 ns with record
364 at 12 entries.

Results
-------

``make sources`` at commit e495017:

::

   PASS  bench        21 of 21 items passed, 21 s
   PASS  coverage     3 of 3 items passed, 25 s
   PASS  mutants      2 of 2 items passed, 138 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.9 (run mend-1)
     - After the mend
   * - Bench runs, 8 / 12 entries / 100 MHz
     - 12 / 12 / 12 pass
     - 12 / 12 / 12 pass
   * - Run time of the twelve runs (sign-off's sum)
     - 28.6 / 39.6 / 22.2 s, on a loaded machine
     - 22.3 / 32.4 / 25.0 s, beside layout runs
   * - Lines / branches covered
     - 99.75% / 99.22%
     - 99.75% / 99.23%
   * - Mutants, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20

The mutant check draws its mutants from the RTL, so the mend changed the
draw. With the first scenario alone (commit 38544f2), two control mutants of
the new flag survived: store 3's entry 0 never taking the flag, and store
0's entry 7 taking it on every edge. The four rounds catch the first (lane 3,
frame 28). The second survives: entry 7 is a slice B slot, and its flag is
read only when a stale line's slice B chunk comes to the head after a later
marker, which no scenario does at that slot. Its survival was confirmed by
running the deskew case on sign-off's mutated build with that mutant alone.
The framer's ``|issue_valid`` stuck at 1 survives as before.

Not run and open
----------------

- Store 0's entry 7 mutant survives; no scenario sends a stale line behind a
  later frame-start marker.
- At 12 entries the deep-store derivative's release run (run release-11)
  draws store 3's entry 4 never taking the flag, which survives too: the four
  rounds bring the later frame's first line to four of the six even slots of
  a 12-entry ring.
- The store protocol models and the proofs in ``formal/`` were not run again.
