mend-1: seven merge and store faults
====================================

Seven cases broke the interface specification in release 1.8, five of them
with wrong data at the output. Each got a scenario in one of the twelve
bench cases, written by the model, and a mend in the RTL. Each scenario was
run in a working checkout on the RTL of commit e1f8916 (release 1.8), where
it fails, and on the mended RTL, where the twelve runs pass at 8 entries, at
12 entries and at the 100 MHz grade (``signoff run --only lock,design,bench``
on a scratch copy with the mended ``rtl/``). The whole source check then ran
on main at commit 6204cfb (``make sources``).

Faults, mends and scenarios
---------------------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Mend (commit)
     - Scenario (case, commit)
     - Fails on e1f8916
   * - Line timer took F fields written during its frame
     - The pacer loads LINE_TOTAL, LINE_ACTIVE, DRAIN_BITS and
       FRAME_LINES at the first PPS read and holds them until the next
       (3e3bb61)
     - pacing: five frames after core resets, one timer field written in
       each while the frame is sent (72f7ba8)
     - ``read of 080 gave 00001e00, expected 00001680``, all three
       configurations
   * - A frame's PPS overwritten by the next frame's
     - A second PPS area in the ring's last 32 words; a live lane reads
       the area and count kept when it went live (36a5b3e)
     - chunks: the output held low over the next frame-start marker, then
       three rounds of an early lane 2 (cb09930)
     - ``expected record 133 word 0 (PPS): got c18f1774 ... expected
       c01b826d``; the early-lane form alone ``got 0f000000 ... expected
       0f0030a5``
   * - A frame start as the previous frame ends used the old CTRL copy
     - The start decision and the idle-time window compare wait for the
       first idle cycle to pass (4e6132a)
     - ahb: two frames back to back with lane 0 disabled during the
       first (53191f3)
     - ``expected record 160 word 0 (PPS): got 2d93e322 ... expected
       00000000``
   * - A line two frame starts old survived the frame start
     - An old flag on each descriptor entry, set by every frame-start
       marker and discarded at the frame start (f8aa934)
     - deskew: a repeated last line behind a frame that was never merged
       (c75ff06)
     - ``lane 1 slice 0 line 0 frame 18 got 76059cbd expected 2855e58e``
   * - A frame-start marker just after the start decision made the lane
       live with its next frame
     - The stores go live on the edge of the start decision (23a3463)
     - spread: ten rounds of a late lane 1 completing the rule one core
       cycle before lane 3's next marker (5645caa)
     - ``lane 3 slice 0 line 0 frame 20 got 760a7baa expected 70350110``
       (8 entries)
   * - The grant assertion failed when a grant met a lane reset or a
       full-store drop
     - The assertion states what a grant that meets a flush keeps
       (8901dd8)
     - stalls: lane 3 reset across its grant; backpressure: PACE_START
       stepped across lane 0's full-store drop (cbacef6)
     - ``csm_chunk_store.sv:688: Assertion failed`` in ``u_store3`` and
       ``u_store0``
   * - The bad-chunk backlog wrapped at 12 entries
     - The store reports up to two bad chunks a cycle, the second of a
       word one edge later (1bb06d3)
     - collide: 20 rounds of marker-only traffic on one lane (6204cfb)
     - 12 entries only: ``Assertion failed`` in round 14; without the
       assertion ``read of 060 gave 000000b8, expected 000000c8``

The scenarios that need a window of one or a few core cycles sweep the
offset over several rounds. A probe run with the assertion or the compare
turned into a message showed which rounds hit: rounds 2 and 4 of the lane
reset sweep at 8 and 12 entries (1 and 3 at 100 MHz), round 3 of the drop
sweep (4 at 100 MHz), rounds 0, 2, 5, 8 and 9 of the marker sweep at 8
entries (2, 5 and 8 at 12 entries and at 100 MHz), and every round of the
PPS scenarios.

Fault 7 cannot be mended by a wider backlog. With 12 entries a frame-start
marker, one line marker, line markers that each close two chunks and a
marker that finds the store full give 12 bad chunks in 9 words. At the
lane's word rate that is about 1.16 a core cycle, and after a core clock
stop, when the core reads a word every edge, 8 entries reach 1.14. A backlog
drained at one a cycle then grows without bound.

Results
-------

``make sources`` at commit 6204cfb:

::

   PASS  bench        21 of 21 items passed, 18 s
   PASS  coverage     3 of 3 items passed, 20 s
   PASS  mutants      2 of 2 items passed, 138 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.8 (e1f8916, working checkout)
     - After the mends
   * - Bench runs, 8 / 12 entries / 100 MHz
     - 12 / 12 / 12 pass
     - 12 / 12 / 12 pass
   * - Run time of the twelve runs (sign-off's sum)
     - 20.5 / 25.6 / 13.8 s
     - 28.6 / 39.6 / 22.2 s, on a machine loaded by layout runs
   * - Lines / branches covered
     - not run here
     - 99.75% / 99.22%
   * - Mutants, all / control
     - not run here
     - 29 of 30 / 19 of 20
   * - Synthesized cells, 8 entries (registers)
     - 15,420 (4,744)
     - 15,642 (4,805)
   * - Synthesized cells, 12 entries (registers)
     - 18,063 (5,228)
     - 17,998 (5,305)

The two surviving mutants are release 1.8's: ``|issue_valid`` stuck at 1
in the framer, and ``soft_reset_q`` of lane 1 never reset.

Not run and open
----------------

- The twelve runs at 12 entries take 39.6 s together, at the edge of the 40
  s that the bench should keep to.
- The frame tag of a live lane is still one bit. A lane that sends two
  frame-start markers with no line between them while it is live has the
  later frame's lines taken as the live frame's. No scenario covers it, and
  it was found by reading the RTL.
- The store protocol models were not run again.
