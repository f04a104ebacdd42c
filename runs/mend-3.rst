mend-3: a live lane that holds only its next frame's PPS
========================================================

Release 1.11's deskew ended a live lane only through its head descriptor
entry's ahead flag. A PPS takes no entry, so a live lane that stopped within
the last W + 1 lines of a frame and then stored its next frame's frame-start
marker and PPS had no valid head. It was neither ended nor sent, stayed live
and compared at depth 0, and was dropped by the deskew window once another
lane's line 0 of the next frame brought that lane to depth W + 2. Its store
and PPS were discarded, ``ERROR.skew`` was set, and its whole next frame went
out as pad. By the interface specification the lane has ended once its
oldest stored item belongs to its next frame, and is no longer compared.

The scenario was run in a working checkout on the RTL of commit adcb0bf
(release 1.11), where it fails, and on the mended RTL, where the twelve runs
pass at 8 entries, at 12 entries and at the 100 MHz grade (``signoff run
--only bench`` on each configuration). The source checks then ran on the
mended RTL at commit 84eeb4d.

Mend (commit 84eeb4d)
---------------------

While the queue is empty, the store's head flag takes the store's own ahead
flag, which the frame-start marker set. An allocation in flight leaves it
clear for that cycle, because the pad of a missing slice B that a marker
allocates belongs to the frame in progress and reaches the queue one edge
later. The deskew ends a live lane on the flag alone, without a valid head.
The cases of the cause that were read against the mend:

- queue empty, flag set, nothing in flight: the store holds the later
  frame's marker and PPS only, and the lane ends;
- queue empty, flag clear: the lane waits for its line, as before;
- a marker that closes a line with slice B missing: the pad is allocated on
  the marker's edge with the flag clear, and the flag is ignored until the
  pad is the head, which is the frame in progress;
- a flush (lane reset, drop or disable) clears ``stored``, and the lane
  leaves the live set through that, as before;
- a marker on the start decision's edge keeps the flag, and the lane's own
  entries, cleared by the frame start, are read first.

Scenario (deskew case, commit 84eeb4d)
--------------------------------------

"Lane ended by its next PPS": after a core reset every lane sends a frame of
W + 3 lines, one a line time, with lane 3 137 ns (about ten lane edges)
behind the others. Lane 3 stops after line 1, and the merge waits for its
line 2 while the other lanes hold W + 1 lines. W + 3 line times after the
first marker every lane sends its next frame the same way. STATUS is read
between lane 3's PPS and the other lanes' line 0 and must show lanes 0 to 2
live and lane 3 not. The model expects lane 3's lines 2 onward of the first
merged frame as pad, the second merged frame whole, and ``ERROR`` without a
skew bit. The register script keeps the case's restart values
(``PACE_START`` 16, ``DRAIN_BITS`` 15), and the scenario's earlier neighbour
now waits for its own last frame instead of the whole expected stream.

On adcb0bf the case fails at the STATUS read::

   BENCH FAIL at 1379060.001 ns: read of 008 gave 000201ff, expected 00000107 under mask 0000010f

at 8 entries, at 1211840.001 ns at 100 MHz, and at 1703120.001 ns at 12
entries. On a copy of the case without the STATUS read, ``ERROR`` reads
0x0000FF08 at all three: lane 3's skew bit beside the underflow bits that
the scenario expects.

Results
-------

Source checks on the mended RTL (``signoff run --only
lock,design,bench,coverage,mutants``, 8 and 12 entries, and ``--only
lock,design,bench`` at 100 MHz):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.11 (run release-12)
     - After the mend
   * - Bench runs, 8 / 12 entries / 100 MHz
     - 12 / 12 / 12 pass
     - 12 / 12 / 12 pass
   * - Run time of the twelve runs (sign-off's sum)
     - not recorded
     - 20.1 / 27.5 / 18.7 s, beside layout runs
   * - Deskew case, simulated time at 8 / 12 entries / 100 MHz
     - 1,242 / 1,519 / 1,090 us
     - 1,510 / 1,880 / 1,325 us
   * - Lines / branches covered, 8 entries
     - 99.75% / 99.23%
     - 99.75% / 99.24%
   * - Lines / branches covered, 12 entries
     - 99.75% / 99.25%
     - 99.75% / 99.25%
   * - Mutants, all / control, 8 entries
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
   * - Mutants, all / control, 12 entries
     - 29 of 30 / 18 of 20
     - 29 of 30 / 18 of 20

The survivors are those of release 1.11: the framer's ``|issue_valid``
stuck at 1, store 0's queue entry taking the ahead flag on every edge, and,
at 12 entries, store 3's queue entry never taking it.

Not run and open
----------------

- The surviving mutants stay listed; the scenario adds no test aimed at
  them.
- The store protocol models and the proofs in ``formal/`` were not run again.
