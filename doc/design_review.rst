Vitebsk-CSM design review
=========================

The plan was reviewed before design work began. The readers had no part in
the plan and worked from the requirements and the plan alone. Each took one
kind of failure (normal operation, limits, errors and resets, budgets) and
worked concrete cases through the plan step by step, recomputing its budgets
and reporting only faults that a case could show. A second reading of the
revised plan added DR-13 to DR-17. The spare-cell plan of release 1.1 had a
reading of its own, by a reader who had no part in it, which added DR-18 to
DR-22. The patch list of release 1.2 was read against the patched RTL, the placed
and routed netlists and the trial ECO layouts by a reader who had no part in
it, after the first trial routes (run eco-1) and before the layout of run
signoff-5 was built, which added DR-23 to DR-27. After release 1.2, a planted
fault that the bench passed added DR-28, and a drop timing that the RTL does
not keep added DR-29. The plan's section on the 100 MHz grade was read by a
reader who had no part in it, against the requirements and the
specification, before its fixes were made in a layout, which added DR-30 to
DR-39. The plan of the derivative in the square slot carries the two
findings of the slot's own review (DR-40 and DR-41). Its section was read by
a reader who had no part in it, against the locked limits, the requirements
and the specification, after the first trial placements of the derivative and
before the layout that was signed off, which added DR-42 to DR-48. The plan's
section on the clock gates of the SRAM clocks carries the item of its own
review (DR-49), and was read by a reader who had no part in it, against the
specification, the limits and the configurations, after the RTL change and
while the first trial layouts ran, which added DR-50 to DR-57; a second
reading of the revised section checked their fixes. The plan's section on
the core clock trees with margin carries the six items of its own review
(DR-58 to DR-63), and was read by a reader who had no part in it, against
the specification, the limits and release 1.6's run records, after the
tree-stage trials and before the layouts that were signed off, which added
DR-64 to DR-73. The plan's section on the deep-store derivative carries the
five items of its own review (DR-74 to DR-78, its R22 to R26), and was read
by a reader who had no part in it, against the requirements and the
specification, after the RTL change and the first trial placements and
before the first routed layout, which added DR-79 to DR-88. The plan and
specification of release 1.9, with its seven mends of the merge and the
stores and its SRAM address drivers, were read by a reader who had no part
in them, against the requirements, after the layouts were made and before
their sign-off, which added DR-89 to DR-96. Every fix
below is now in the Vitebsk-CSM implementation plan, the Vitebsk-CSM interface
specification, the Vitebsk-CSM integration notes or, for DR-28, the RTL's
assertions.

The last column names the run that must cover each finding. The runs named
are the top-level bench's, and all of them pass.

.. list-table::
   :header-rows: 1
   :widths: 5 13 34 7 26 15

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Rate model drifts
     - Draining 2 bits on all 2,000 cycles of a line takes 4,000 bits, while
       a slice gets 3,840 bits (120 words) per line. The model loses 160
       bits per line and, from 4,096 bits, reports a false underflow in
       line 26.
     - serious
     - Drain ``DRAIN_BITS`` only in the first ``LINE_ACTIVE`` cycles of each
       line, from a line timer that starts ``PACE_START`` cycles after the
       first PPS read and stops after ``FRAME_LINES`` lines
       (Vitebsk-CSM interface specification, Grant and pacing).
     - Run case=pacing (``FULLNESS`` equal at every line start), and
       the full 720-line frame outside CI with no underflow
   * - DR-2
     - Deskew window larger than the store
     - Lane 0 late by exactly 2 line times, lane 3 early, lines spread.
       Lane 3 holds lines k to k + 2 (6 chunks) and must open line k + 3
       about 600 cycles before line k's slots are freed. With 6 entries its
       elastic buffer overflows within about 70 cycles. A lane k lines
       ahead needs 2k + 3 slots, not 2k + 2.
     - serious
     - Window W = floor((``DESC_ENTRIES`` - 3) / 2), which is 2 at the
       built 8 entries. A lane W + 2 lines behind, or one whose store is
       full, is dropped with ``ERROR.skew`` instead of overwriting a slot.
     - Run case=deskew (lane 0 late by 2 line times and lane 3 early, then
       the reverse, spread data, then lane 0 beyond the window, which must
       set ``ERROR.skew`` and pad that lane), and case=collide (a marker
       that finds the store full, not counted in ``DROP_COUNT``)
   * - DR-3
     - Latency counted from the second half-word
     - With 16-bit buffer entries the first half of a word leaves 1 to 5
       cycles before its partner and reaches the port 8 to 14 cycles after
       leaving the buffer.
     - serious
     - Marker detection and packing move to the lane clock, and the buffer
       holds whole tagged 32-bit words.
     - Run case=workload, ``FIGURE latency_cycles`` 8 (at most 10)
   * - DR-4
     - Cut-through behind a backlog misses the latency
     - Lane 1 is 300 cycles behind lane 0. Slice 2 is granted with 111 words
       stored, and words 111 to 119, which arrive under the grant, reach the
       port 102 to 113 cycles later.
     - serious
     - Grant a chunk when it is complete. Cut-through only for a slice whose
       fullness is below ``LOW_WATERMARK`` and with at most 3 words stored.
     - Runs case=workload and case=spread (skewed lanes, words under a cut-through grant
       counted in ``latency_cycles``)
   * - DR-5
     - Spread lanes stretch the merged line
     - Zero skew, every lane spreading its line over 2,000 cycles.
       Cut-through of slices 0 and 1 follows the lane, and the first merged
       line takes about 2,710 cycles from its first word to its last.
     - serious
     - Store-and-forward by default, so each chunk leaves in 120
       consecutive cycles.
     - ``FIGURE line_cycles`` at most 2,000 in the workload with burst and
       spread lanes
   * - DR-6
     - One-sided reset corrupts an elastic buffer
     - Write pointer at 6 (Gray 0101), read pointer at 3. A lane soft reset
       clears the write pointer in one step and changes two bits at once.
       The core's synchronizer can capture 0001, which reads as 14 words in
       an 8-entry buffer, and the core re-reads old entries. A core reset
       alone leaves the lane end writing into a buffer whose reader is in
       reset.
     - serious
     - The buffer is reset as a unit. A reset of either end asserts both,
       the lane end is released after it has seen the core end's release,
       and the core end drops words until the next frame-start marker.
     - Runs case=resets and case=lane_reset (``rst_n``, ``CTRL.lane_reset``,
       ``CTRL.core_reset``, each alone with the buffer not empty, no stale
       or repeated word at the output) and an access after each reset; after
       the soft resets it is the next transfer, not the first cycle), and
       the Gray pointer proof (one bit per edge)
   * - DR-7
     - Fabric reset breaks the register handshake
     - After an odd number of writes a toggle request is 1. ``hresetn``
       clears it, and the core takes a transfer of reset values in
       mid-frame. A two-flop reset synchronizer also holds the bridge in
       reset through the first address and data phase after the release.
     - serious
     - A four-phase handshake whose request returns to idle on ``hresetn``
       without a transfer. ``hresetn`` is used directly, since AHB releases
       it in step with ``hclk``, and its recovery and removal are timed.
     - Run case=ahb (core configuration unchanged, a write and
       a read in the first ``hclk`` cycle after the release)
   * - DR-8
     - Short chunk or stopped lane hangs the read
     - A chunk of 119 words, with the cut-through read waiting for word 120.
       The read either never resumes, which blocks the slice order while the
       other stores fill, or resumes on the next chunk's first write and
       sends a stale word.
     - serious
     - Every chunk closes at exactly 120 words. An early end (another kind,
       a marker, a lane reset or ``LINE_TOTAL`` cycles without a word) pads
       it and counts it bad. Words past the 120th are dropped and counted.
     - Runs case=chunks (short and long chunks) and case=lane_stop (clock
       stopped in mid-chunk, every word sent before the stop kept, lines
       ended by the time-out with a half-word waiting, dropped and counted
       exactly)
   * - DR-9
     - Registered ready loses a word
     - W1 is on the port and ``out_ready`` falls for one cycle. With only a
       registered ready the output register loads W2, so W1 is lost and W2
       is later sent twice.
     - serious
     - ``out_ready`` drives the output register's load enable and the FIFO
       pop in the same cycle (5.4 ns at ss), and the FIFO's credit covers
       the read pipeline.
     - Run case=backpressure (``out_ready`` falling at random, single
       cycles included, every word once and in order), and the port budget
       in sign-off timing
   * - DR-10
     - Macro pins out of reach
     - Each macro has pins on both short edges. A column flush with the core
       edge cannot reach them, and four unturned columns (2,732 um) leave
       five channels of 35 to 60 um at the 46% outline.
     - serious
     - Macros turned a quarter, four columns of 416.5 um (1,666 um in all),
       alternate columns mirrored so that write sides and read sides pair,
       and a channel on both sides of every column.
     - Floorplan check in CI (orientation, halos, channel widths, no macro
       pin facing the core edge), and global route without overflow
   * - DR-11
     - SRAM address and mask slew
     - At ss a buf_16 at the bare pin gives about 46 ps against the
       macro's 0.04 ns limit, and an inv_16 meets 40 ps only within about
       50 um of the pin.
     - serious
     - A strong driver placed within 50 um of each of the 18 switching
       address pins per macro and a tie cell of its own on each mask pin,
       the address pins held by the flow to the 0.055 ns their drivers
       reach (the timer takes no transition limit on a pin) and listed as
       macro pins with that reason, and one address register copy per bank.
     - Sign-off electrical check on the routed design, and the project's
       SRAM slew check at ss and ff (run slew-1)
   * - DR-12
     - IR limit at the wrong voltage
     - The plan gave 3% as 54 mV at 1.8 V. The targets are at ss, 1.60 V,
       where 3% is 48 mV and 6 mW per SRAM is 3.75 mA.
     - minor
     - IR is analyzed at ss, 1.60 V, as the sign-off limits set it.
     - Sign-off IR check at ss_100C_1v60
   * - DR-13
     - A lost lane stops the merge
     - A lane reset or dropped in mid-frame has no chunks for the later
       lines, so the fixed slice order waits for it. The other lanes fill
       their stores and are dropped, and the output stops.
     - serious
     - A lane that is not live is padded, 120 pad words per chunk, until it
       rejoins at a frame start (Vitebsk-CSM interface specification, Lane
       states).
     - Run case=lane_reset (only that lane's slices become pad, the
       other lanes keep flowing, the next frame starts)
   * - DR-14
     - Cut-through of slice A stretches the line
     - Lane 0 spreads its line. Slice 0 is granted cut-through as it
       arrives, slice 1 follows, and the other six chunks wait behind them,
       so the merged line takes about 2,720 cycles.
     - serious
     - A merged line starts only when every live lane's slice A chunk is
       complete, and cut-through is allowed for slice B chunks only
       (Vitebsk-CSM interface specification, Grant and pacing). The line
       then ends within about 1,840 cycles.
     - Run case=spread (a lane spread over the whole line time with
       cut-through, line limit checked)
   * - DR-15
     - Lanes merged from different frames
     - ``rst_n`` is released after lane 0's frame-start marker and before
       lane 3's. Lane 3 stores the current frame while lane 0 waits for the
       next, and a merge would join lines of two frames.
     - serious
     - The lane that missed its marker is dropped by the depth rule before
       the frame starts, its store and PPS are discarded, and it joins at
       the next frame (Vitebsk-CSM interface specification, Line order and
       deskew).
     - Run case=resets (reset released between skewed frame starts)
   * - DR-16
     - Fabric reset during a register write
     - ``hresetn`` is asserted while a write's request is high. The held
       data are cleared while the core may still be capturing them, and a
       live core setting takes the cleared value.
     - serious
     - The held address, strobes and data are not reset by ``hresetn`` and
       load only while request and acknowledge are both low. An interrupted
       write happens completely or not at all (Vitebsk-CSM interface
       specification, Resets).
     - Run case=ahb (reset aimed between the request and the
       core's capture, register read back whole or unchanged)
   * - DR-17
     - Transfer lost during the core reset
     - An AHB-Lite transfer is taken while ``rst_n`` alone is low. The
       bridge, reset with the core, either drops the transfer or never
       completes it and hangs the bus.
     - serious
     - The bridge is reset by ``hresetn`` alone. While the registers are in
       reset a taken transfer waits with ``hreadyout`` low and is carried out
       after the release (Vitebsk-CSM interface specification, Resets).
     - Run case=resets (transfer held, then carried out) and case=ahb
       (``rst_n`` cutting a write and a read at 42 offsets: held and carried
       out, or completed and then cleared, as the window allows)
   * - DR-18
     - Reach derived on the spare's net alone
     - A fix 275 um from its island taps a net of a ``nand2_1``. The branch
       to the island takes that driver's slew to 0.92 ns at ss, over the
       0.75 ns limit, and the fix costs about 1.5 ns, more than the
       ``out_ready`` path's 1.29 ns of slack. The drive-1 spare flops give
       0.75 and 0.84 ns of slew on 300 um.
     - serious
     - The reach holds for drivers of drive 2 or more. A fix on a drive-1
       net lies within about 150 um of its island or taps the net behind a
       stronger cell, and a spare flop drives a long wire through the
       island's ``buf_4`` (Vitebsk-CSM implementation plan, Spare cells).
       Drive-2 flops were built and not released (run spare-2).
     - Run spare-2; no fix has been routed yet
   * - DR-19
     - A used spare fails the project's checks
     - Two spare reset flops join chain 2. Clearing their ties is refused on
       the do-not-touch tie net, and once connected, the rules script, the
       chain walk and the spare-cell report treat them by name as spares.
     - serious
     - The fix clears the mark on the spares it uses and their tie net, and
       names them, and the checks read that list before the fix signs off
       (Vitebsk-CSM implementation plan, Spare cells).
     - The ECO release that first uses a spare
   * - DR-20
     - No hold delay in an island
     - A register added behind the bridge's held write data sits on a path
       that shift mode times. Without about 0.3 ns at ff it misses the
       0.15 ns margin, and an island's buffers give under 0.1 ns.
     - serious
     - Not fixed in release 1.1. Such a fix takes its data behind the
       existing delay cell of the path it copies. Delay cells were built in
       run spare-2 and not released.
     - Run spare-2
   * - DR-21
     - Mix claimed for fixes that need several islands
     - An 8-bit reset field in the register file needs four islands' reset
       flops, and the north-east has one island. A 20-bit comparison needs
       about 20 XNOR terms against one ``xor2_2`` an island. Neighbouring
       islands are 340 um apart, beyond the reach.
     - serious
     - The plan claims one fix of a few gates and one or two registers per
       island, and calls larger fixes not metal-only.
     - Spare-cell report of run signoff-4 (counts, reach)
   * - DR-22
     - Hold-cell accounting inconsistent
     - The shift-only row listed 58 and 24 cells for 86, and said the
       margin-only cells keep the margin, while the worst shift hold is
       0.140 ns under the 0.15 ns aim.
     - minor
     - Counts completed, and the plan states that the repair stopped under
       its margin.
     - Hold-cell accounting of runs signoff-3 and signoff-4
   * - DR-23
     - A drop event tapped past the reach
     - Lane 1's drop event reaches ``spare_ch3r1s_5`` from the ``inv_4``
       ``rebuffer6881`` at (1,971.8, 945.2) um, 402 um along x and y, and no
       point of its net lies nearer. The routed net grows from 415 to 512 um
       and its rise slew at ss from 0.401 to 0.516 ns, and the worst setup
       slack through it falls from 7.151 to 7.003 ns.
     - minor
     - Kept, since the slew stays under the 0.75 ns limit and the path has
       7 ns of slack. The patch list names the exception. The spare-cell
       report still judges only the register-to-island distance, not the
       tap distance against the driver's drive (listed open).
     - ECO paths report and sign-off electrical check of run signoff-5
   * - DR-24
     - Reach slew ignores the net's own load
     - Three taps inside the reach take the slew of their inverters past the
       plan's 0.6 ns aim at ss: ``net6950`` 0.404 to 0.619 ns (``inv_2``,
       119 um), ``net8556`` 0.390 to 0.601 ns (``inv_2``, 263 um) and
       ``net6885`` 0.512 to 0.624 ns (``inv_2``, 151 um).
     - minor
     - The plan's Reach now counts the load that a net already carries. The
       three stay under the 0.75 ns limit, and their paths have over 6.4 ns
       of slack.
     - Sign-off electrical check of run signoff-5
   * - DR-25
     - Scan documents not updated for the grown chain
     - Chain 7 grows from 1,117 to 1,118 flops and one spare flop is on a
       chain. A test program built from the integration notes of release 1.1
       shifts chain 7 with 1,117 clocks, so every chain 7 pattern is off by
       one bit from ``error_q[18]`` on.
     - serious
     - The integration notes give the chain lengths of release 1.2 and the
       flag's place in chain 7 (ECO section).
     - Scan shift simulation and chain walk of run signoff-5
   * - DR-26
     - Wrong reason for the clear's island
     - The patch list put the W1C clear gate "beside the other ERROR clears",
       but those gates lie 350 to 375 um from ``spare_ch3gap_3``. The island
       was chosen because the select's ``and2_4`` lies 153 um and the data
       bit's ``buf_4`` 64 um from it.
     - minor
     - Comment corrected.
     - None needed
   * - DR-27
     - ECO stage comment claims too little rerouting
     - The stage said that only nets that gained or lost a pin get new wires.
       The route comparison shows three more nets with wires moved by under
       1 um (``fanout0_inverted_net_1_118``, ``net6648`` and a
       ``g_config[0]`` field bit).
     - minor
     - Comment corrected. The run record lists every rerouted net.
     - Route comparison of run signoff-5
   * - DR-28
     - A clear that wins over a drop passes the bench
     - A register file whose W1C clear of ``ERROR.word_drop`` wins over a
       word drop of the same cycle passed every bench run. The bench sees the
       flag only through reads, and a clear among the drops of a burst is
       followed by later drops that set the flag again. A clear that meets
       the last drop cannot be placed, since the transfer is fixed only to the
       third to fifth core edge and the drop to its own three edges, so the
       bench must accept either value there. The other ``ERROR`` bits had the
       same gap.
     - serious
     - Assertions in the register file check in every run that an event
       sets its ``ERROR`` bit on the next edge, with or without a W1C clear
       in its cycle, and that a clear without an event clears the bit. A
       bench file bound into the register file was tried first, and sign-off's
       design check refuses a bench that reaches inside the design, so the
       assertions stand in the RTL. They add no logic, and the synthesized
       netlist is unchanged. case=collide also stops ``core_clk`` behind
       eight drops and writes a clear of ``word_drop`` as it restarts. The
       planted fault is a fault of the sign-off configuration.
     - Sign-off's faults check (the bench fails on the planted fault in run
       case=collide). The trial with the bound bench file counted 4 of the
       21 clears of ``word_drop`` in run case=collide meeting a drop, and
       other bits meeting their events 8 times
   * - DR-29
     - Drop count timing wrong behind a backed-up buffer
     - Lane 2 sends a frame-start marker and then, while ``core_clk`` is
       stopped, 8 chunk words ahead of any line-start marker. The words fill
       the elastic buffer and are all dropped, but the core reads them one
       per cycle once the clock runs again, so the drops are counted on the
       6th to 13th core edge after the restart, about 1.5 us after the lane
       edges. The old statement (fifth to seventh core edge after the lane
       edge) puts every drop before the restart, so a case built from it
       expects ``ERROR.word_drop`` clear after a clear written as the clock
       restarts. Run case=collide built that way fails with ``read of 00c
       gave 00000010, expected 00000000``. A marker that ends a pairing and
       the second bad chunk of a line end were counted later than the old
       statement allows as well.
     - serious
     - The specification counts a drop or bad chunk on the third core edge
       after the core reads the word, which it reads on the second to fourth
       core edge after the word enters its buffer and one word per cycle
       (Vitebsk-CSM interface specification, Registers). The model gives
       each drop and bad chunk a window from that rule, and case=collide
       adds two core clock stops with eight drops each, met by a clear of
       ``ERROR.word_drop`` and of ``DROP_COUNT2``.
     - Run case=collide (``ERROR.word_drop`` set and ``DROP_COUNT2`` from 2
       to 8 after the clears behind the stops)
   * - DR-30
     - 100 MHz grade silent on the panel's line time
     - The grade keeps the reset values of ``LINE_TOTAL`` (2,000) and
       ``LINE_ACTIVE``. A panel that keeps 23.15 us lines sends a chunk
       every 2,315 cycles at 100 MHz while the pacer drains 3,840 bits every
       2,000, about 520 bits a line short, and ``ERROR.underflow`` is set
       within about ten lines.
     - serious
     - The specification states that the core clock is half the pixel
       clock, so the grade's 2,000-cycle line lasts 20.0 us, and that a
       panel with longer lines sets ``LINE_TOTAL`` up to 4,095
       (Vitebsk-CSM interface specification, introduction; plan, Speed
       grade of 100 MHz).
     - The grade's runs with lane lines every 20.0 us. The 2,315-cycle
       setting is covered by no run (the bench has twelve)
   * - DR-31
     - SRAM read budget at 10.0 ns before the setup
     - 10.0 - 0.300 - 5.6 = 4.1 ns is the figure before the capture setup
       that the same row subtracts, while the 86.4 MHz row takes 0.2 ns off
       (4.83 to 4.6 ns).
     - minor
     - About 3.9 ns (plan, Speed grade of 100 MHz, Budgets at 10.0 ns).
     - Run speed-1 (+1.994 ns, estimate on the typical view)
   * - DR-32
     - ``out_ready`` at 10.0 ns against the earlier plan
     - Port budgets said that a faster clock needs the credit count moved
       off the ``out_ready`` path rather than sized, while the fixes size it
       and keep the RTL change as a fallback. Shifting signoff-6's flow
       figure by 1.526 ns gives +0.09 ns, not the table's +0.214 ns.
     - minor
     - The table's figure is sign-off's own at 10.0 ns (run speed-1). The
       +1.62 ns was the flow's figure, and sign-off read +1.740 ns at
       11.574 ns on that layout, 1.526 ns above. Port budgets now
       says that sizing serves the grade and the RTL change stays the
       fallback.
     - Run speed-1, and the grade's sign-off
   * - DR-33
     - Expected repair gain overstated
     - The repair aims at +0.15 ns with 60 ps for the gap, so sign-off
       reads about +0.09 ns at the least, not +0.1 to +0.2 ns.
     - minor
     - The plan gives at least +0.09 ns and does not count on the 0.25 ns
       by which release 1.3's worst path read better than the flow's aim.
     - The grade's sign-off
   * - DR-34
     - Later clocks on capture registers also move their launches
     - Grant and fullness registers launch paths too. A grant register
       clocked 0.35 ns later takes word select from +0.271 ns to about
       -0.08 ns.
     - serious
     - The cost column names the paths that those registers launch, to be
       checked before any such delay.
     - Not needed by the layout (no delay was inserted)
   * - DR-35
     - Zero-skew margin misstated
     - The stores' backlog check keeps 0.104 + 0.350 = +0.454 ns at zero
       skew and ``out_ready`` +0.474 ns, below the pacer's +0.475 ns, and
       the backlog check had no RTL fallback.
     - minor
     - The plan gives each figure and adds the backlog check to the RTL
       fallback.
     - Run speed-1
   * - DR-36
     - Power goals against the measured basis
     - 103.84 x 100/86.4 = 120.2 mW also scales the 48 mW of fixed SRAM
       power. From the measured 112.07 mW and the repair's 1 mW the grade
       needs about 113 mW, so the 123.0 mW goal leaves about 10 mW of
       unexplained growth room. The fixed 6 mW per SRAM is sign-off's power
       setting, not the interface specification's.
     - minor
     - The plan explains the 8.2 mW rise (6.0 mW of SRAM clock pins) and
       the fixed power's source. The goals stay as the grade's targets, and
       the run records compare the measured power with about 113 mW.
     - The grade's sign-off
   * - DR-37
     - Lane figures in core cycles not restated
     - At 100 MHz a burst line takes about 641 cycles (555), slice A is
       complete after about 321 (278), and the elastic buffer delivers a
       word every 2.67 cycles (2.3), while the specification gave only the
       86.4 MHz core clock.
     - minor
     - The specification names both grades and the figures that grow by
       100/86.4 in cycles; the plan gives them for the grade.
     - The grade's bench runs
   * - DR-38
     - Run speed-1 not on record
     - The section cited run speed-1 while runs/ had no record of it, the
       analysis log ended on an unknown command, and the SRAM row was not
       marked as an estimate.
     - minor
     - runs/speed-1.rst gives the runs, commands and reports. The SRAM row
       is marked as an estimate.
     - Run speed-1
   * - DR-39
     - IR drop at 100 MHz not stated
     - Power rises by about 8%, so IR drop grows from signoff-6's 18.6 mV
       to about 20 mV, which the section did not give.
     - minor
     - The plan gives sign-off's 1.24% (19.9 mV) on release 1.3 at 10.0 ns.
     - Runs speed-1 and the grade's sign-off
   * - DR-40
     - Four rows of unturned macros do not route in the square slot
     - With one row of two macros per lane, bank 1's write bus of 43 nets,
       the written-word counts and clock, reset and scan, about 110 nets,
       run along 1,366 um of macro in a 94 um write channel, against about
       109 met3 tracks with 10 um halos.
     - major
     - The derivative keeps four columns of two turned macros, as in the
       1.6:1 die.
     - The plan's track count per channel, and global route of
       ``vitebsk_csm_sq``
   * - DR-41
     - The four columns' traffic must leave the channels
     - With the 1.6:1 rules, ch2 of 94.7 um would carry about 140 climbing
       captured-word nets and the pacer and deskew unit's 40 nets and
       cells, against 243 vertical tracks with halos, and the framer's
       region would not fit in ch4.
     - major
     - The channels keep pin-local traffic. Captured words and write buses
       run through the gap and the bands, the framer, pacer and deskew unit
       sit in the bands, and the pin groups face the bands (lane 0 the north
       band, lanes 1 and 2 the gap, lane 3 the south band, the output group
       the east end of the gap).
     - The plan's track count per channel and band, the floorplan rules
       script with its bad cases, and global route of ``vitebsk_csm_sq``
   * - DR-42
     - Register nets across macro row 1 not counted
     - The register file in the north band and the pacer, deskew unit and
       parameter rewrite in the gap trade 341 nets, which must pass macro
       row 1 in a channel. Through ch2 they need 86 + 341 = 427 of 235
       tracks. The first trial global route overflowed at ch2 (4,633 gcell
       edges, up to 472% near (1,007, 1,863) um).
     - major
     - The pacer, which trades 269 of those nets, sits beside the register
       file in the north band. The plan counts every net across a macro row
       against the channel it passes, per channel and row, with the SRAM
       inputs against met2 alone.
     - The plan's count, and global route of ``vitebsk_csm_sq``
   * - DR-43
     - Fences in the gap cover the control ends of six macros
     - The lane, pacer and framer fences began at the halo in front of the
       control ends of stores 0, 2 and 3. 36 of the 144 switching address
       pins lay 79 to 195 um from a site where a driver could stand, and the
       lane fences covered the gap crossings of ch0 and ch1.
     - major
     - A repair or hold buffer placed inside a fence joins it before each
       legalization, so a driver can stand beside any pin. The pacer left the
       gap. The plan states which crossings the lane fences cover.
     - Sign-off's electrical check of ``vitebsk_csm_sq`` and the flow's
       report of the SRAM pins' slew
   * - DR-44
     - IR estimate assumes a feed that the slot may not give
     - The estimate of 0.77% assumes that both ends of every met5 strap are
       fed at the west and east edges, where the link PHYs and the timing
       controller stand. Fed from one edge, the same scaling gives 3.1%,
       over the 3% limit, and the drop in rails, met4 and vias grows by 1.2
       with the current density.
     - major
     - The plan and the integration notes state that the chip must carry
       met5 to both ends of every strap across the west and east margins,
       and the plan splits the estimate into the strap part and the rest.
     - Sign-off's IR check of ``vitebsk_csm_sq`` with those feed points
   * - DR-45
     - Core size and die rule do not follow
     - 2,139.76 um is no whole number of sites, nor 2,138.24 um of rows. The
       core is 4,651 sites by 786 rows, 2,139.46 x 2,137.92 um. The locked
       limits cap only the die area, which a 2,400 x 1,944 um die meets.
     - minor
     - The plan gives the core by sites and rows with its margins, and the
       floorplan rules script holds the derivative's die at exactly
       2,160.00 x 2,160.00 um, with a bad case.
     - The floorplan rules script on ``vitebsk_csm_sq``
   * - DR-46
     - Spare island count and reach do not follow from the grid
     - The list gave 38 islands, not 37, and the farthest register on the
       grid lies 283 um from an island, at the core edge of ch0 or ch4, not
       about 260 um. If ``north1`` gives way to the register file's island
       and the region is centred on the die, a register lies 371 um from
       ``ch1north``.
     - minor
     - The register file's region stands above column 1, its island takes
       the place of ``north1`` there, and the plan gives 37 islands and the
       worst reach from the grid.
     - The spare-cell report of ``vitebsk_csm_sq``
   * - DR-47
     - Clock pins do not all face south
     - ``clk1`` stands on the read side, 28.7 um below each macro's top edge,
       about 1,030 um by route from its own ``clk0``, so the tree needs a
       branch to the north end of every read channel.
     - minor
     - The plan states where both clock pins stand, and the tree reaches
       all 16.
     - The clock-tree report of ``vitebsk_csm_sq`` with all 16 SRAM clock
       pins
   * - DR-48
     - Specification and integration notes keep the north pin edge
     - Both documents placed the lane and output ports at the north edge and
       gave the 1.6:1 outline, so a chip team would put the link PHYs at the
       north edge of the derivative.
     - minor
     - The specification gives the derivative's outline and pins by edge,
       layer, order and place, and the integration notes get a section on
       ``vitebsk_csm_sq``.
     - The floorplan rules script's pin checks with their bad cases, and the
       derivative's hand-off
   * - DR-49
     - A gate joined as a plain leaf makes every SRAM clock pin late
     - The gate's own clock pin is balanced with the registers, and a gate
       with one SRAM pin adds about 0.3 ns at ss. The SRAM pins, which the
       project's clock report counts as core sinks, move to about 0.3 ns
       after the registers' median, so skew rises to about 0.69 ns in the
       1.6:1 layout and 0.74 ns in the derivative, against 0.6 ns, and the
       416 switching SRAM inputs lose about 0.3 ns of hold at ss.
     - serious
     - The tree balances the SRAM pin and counts the gate's delay: each
       gate's clock pin leaves the core net for the build and gets a branch
       from a trunk net early enough for its distance and the gate, and
       delay cells at the gate's clock pin bring the SRAM pin to the
       registers' median at ss, at the tree stage and again on the extracted
       wires.
     - The clock reports' listing of each SRAM pin against the median at the
       tree stage and on the routed layout, core skew with at least 40 ps of
       room in both layouts, and the hold cells on SRAM inputs counted
       against release 1.5
   * - DR-50
     - Sixteen branches risk the skew target
     - Run power-2 records that branches of their own for all 16 SRAM pins
       missed the tree stage's target at 0.578 ns on one trial, where six
       branches gave 0.479 ns. With a fixed lead of 1.35 ns the trees offer
       few trunk nets, the branch wires grow to 2 mm, and a branch that comes
       out late stays late, since delay cells only delay.
     - serious
     - The tap's lead follows the branch length (0.8 ns for the branch,
       0.35 ns for the gate and 0.6 ns a millimetre), nets of the falling
       edge are tapped by a small inverter, and the tree stage lists every
       SRAM pin against the median, early or late.
     - The tree stage's listing of the 16 SRAM pins and the skew target in
       both layouts, and the project's clock report on the routed layouts
   * - DR-51
     - SRAM input hold not held by balancing alone
     - Ten SRAM pins shared a leaf net with nearby registers in release 1.5
       and now leave the tree at a trunk tap, so about 1.35 ns more of their
       clock path is not common with their launch registers, which the 5%
       derates turn into about 0.1 ns more hold pessimism at ss. The ECO
       stage also padded SRAM pins after the last hold repair, with 0.2 or
       0.8 ns cells against a one-sided 0.05 ns tolerance.
     - moderate
     - The ECO stage pads the SRAM pins ahead of its hold repair, with the
       cell of 0.12, 0.2 or 0.8 ns that lands the pin nearest the median,
       and only where that is nearer than the pin stands.
     - Hold cells by kind in both layouts against release 1.5, with those on
       SRAM inputs counted, and sign-off's hold of +0.05 ns or better
   * - DR-52
     - Clock power omits the new branches
     - Ten pins that joined leaf nets in release 1.5 now get three-buffer
       branches and delay cells, about 0.07 mW a branch from release 1.3's
       figures, so the clock figure could reach 9.0 to 9.2 mW in the
       derivative against its 9.3 mW goal.
     - moderate
     - The plan's clock estimate counts the 16 branches and their delay
       cells.
     - The flow's power on the workload at the tree stage and sign-off's
       clock power in the release runs
   * - DR-53
     - Power goals not in the configurations
     - The plan's goals appear in no sign-off configuration, which still
       allow 106, 123 and 114 mW and have no macro goal, so sign-off would
       pass a layout in which the gates save nothing.
     - moderate
     - The three configurations hold power within 75.0, 79.0 and 78.0 mW,
       macro power within 52.0, 52.5 and 52.5 mW and clock power within
       9.0, 10.4 and 9.3 mW.
     - Sign-off's goals in the release runs
   * - DR-54
     - Steady duty counts PPS words as a line rate
     - Bank 1's 120 selects a line include the 8 PPS words of the workload's
       four-line frames. With 720-line frames the ports average about 120
       selects a line, 6.0% of the edges of 2,000-cycle lines, not 6.2%.
     - minor
     - The plan and the integration notes give the steady duty for 720-line
       frames and both power figures.
     - The select duty table and the integration notes' power table
   * - DR-55
     - Figures of the power, enable and setup paragraphs
     - The 16 gates' own clock pins take about 0.05 mW, not 0.3 mW. The
       enable budget adds up to about +8.3 ns at 10.0 ns. Word select and
       the register file's read mux are not SRAM paths: the SRAM read class
       is ``sram_read``, the SRAM inputs fall in the rest class, and the new
       enables join the gate enables.
     - minor
     - The plan's figures and class names are corrected.
     - The speed classes of both layouts in the sign-off record
   * - DR-56
     - No antenna cover on the gated nets
     - Release 1.5 kept a diode beside every SRAM clock pin that joined a
       leaf net, after a met3 branch into ``clk0`` broke sign-off's
       side-area antenna limit while the flow's own check passed it. The
       plan gave the gated nets none.
     - minor
     - Each of the 16 gated nets keeps a ``diode_2`` beside its SRAM pin.
     - Sign-off's antenna check of both layouts
   * - DR-57
     - Stale text and pin places
     - Clocks and modes and the derivative's Clocks paragraph still describe
       release 1.5's leaf joins and far branches. The section gave the pin
       places in the macro's own frame, though both layouts turn the
       macros. It said the SRAM pins come one gate later in shift mode,
       where the same branches balance them, and that the enables are
       constants in both modes, where in ``func`` they are data timed by the
       gating check.
     - minor
     - The plan's older paragraphs and the section are corrected, and the
       pin places are given as laid out.
     - A reading of the revised plan
   * - DR-58
     - Trunk costed at half its delay
     - The section counted 0.17 ns a buffer and 0.02 ns a millimetre of
       wire RC, and left out the charge of the wire's own capacitance. A
       ``clkbuf_16`` takes 0.40 to 0.47 ns into a millimetre of met4, so the
       far path came to 2.9 to 3.6 ns derated.
     - serious
     - The budget is taken from the Liberty with each driver's load, wire
       included: inverter levels take 0.21 to 0.49 ns, and the register
       tree is built of inverters alone.
     - The plan's stage split of the earliest and latest sinks, and the
       clock report's insertion goal on both routed layouts (run
       signoff-10)
   * - DR-59
     - Skew target leaves about 0.2 ns for the tree
     - The report's skew is 0.1 L + 0.95 (L - E). At 3.2 ns the derates take
       0.32 ns of 0.50 ns, against release 1.6's 0.277 and 0.215 ns of
       routed spread.
     - serious
     - The tree stage stops above 0.45 ns, the trims aim at the ungated
       registers' median, and the ECO stage trims the SRAM branches and
       sizes the gates on the extracted wires.
     - The clock report's skew goal on both routed layouts (run signoff-10)
   * - DR-60
     - Trunk repeats a dropped trial
     - Run clock-2's eight taps from a hub left the builder's tap trees 0.89
       to 2.09 ns apart, and nothing in the section balanced its taps.
     - serious
     - The ungated registers get one balanced tree, the gates' latency is
       measured first and each group of gates is tapped where the register
       tree reaches it first, with delay cells and sizes for the rest. The
       lane trees are built in a call of their own.
     - The tap listing of the tree stage and of the clock report, and each
       lane's goal against release 1.6
   * - DR-61
     - The derivative's clock power has 0.17 mW of room
     - Feeding 59 gates by branches of their own would add about 2.6 mW,
       and 24 delay cells would use the room.
     - serious
     - A tree-stage budget by the flow's power report, within 0.1 mW of
       release 1.6's, the gates fed by about 20 shared taps.
     - The flow's power at the tree stage (run clock-4) and sign-off's clock
       power goal (run signoff-10)
   * - DR-62
     - SRAM pins have no fine trim
     - The smallest delay cell adds 0.26 ns, and leaf sizing does not reach a
       pin whose only driver is its gate.
     - moderate
     - The branch's wire and pin drivers are sized, timed in place, before
       and after any delay cell, at the tree stage and on the extracted
       wires, and a late pin loses its delay cell.
     - The clock report's SRAM pin goal on both routed layouts
   * - DR-63
     - A spare clock gate on a leaf breaks skew
     - A spare ``sdlclkp_2`` adds 0.33 to 0.43 ns, so registers behind it on a
       leaf net come up to 0.43 ns after the latest.
     - moderate
     - The integration notes give the rule, and the tree stage and the
       hand-off list for each spare gate the nearest tree net of the rising
       edge that leads by the gate's delay.
     - The spare clock listing of the hand-off (run handoff-9) and the
       clock report's patch case
   * - DR-64
     - Skew budget does not close with routing's movement
     - With +0.108 to +0.19 ns from routing, the tree stage at 0.392 and
       0.415 ns lands at 0.50 to 0.60 ns, and the ECO stage's leaf padding
       acts only above 0.46 ns.
     - serious
     - The leaf padding is dropped. The routed trees are evened out by SRAM
       branch trims and gate sizes on the extracted wires, and the
       derivative aims its gated registers 0.06 ns early for the drift
       measured there.
     - The clock report's skew goal (runs clock-4 and signoff-10)
   * - DR-65
     - SRAM pins cannot be held within 0.08 ns
     - A pin that routes 0.08 to 0.16 ns early either keeps its error or gets
       a cell that overshoots, since no cell adds less than about 0.23 ns.
     - serious
     - The trims aim within 0.03 ns, the drivers are sized again after a
       delay cell, and the smallest cell is kept with new sizes where the
       pair comes nearer.
     - The SRAM pin goal on both routed layouts
   * - DR-66
     - Tap-fed registers come early at ff
     - Taps, trims and gates scale by 0.30 to 0.37 from ss to ff against 0.42
       for inverter levels, so gated registers balanced at ss lead by 0.05
       to 0.12 ns at ff.
     - moderate
     - No change to the tree. The hold repair at ff keeps its margin, and
       the functional hold cells are counted against release 1.6's.
     - Sign-off's hold at ff in both modes, and the hold cells by kind in
       the run record
   * - DR-67
     - Scan branch of the core rebuilt
     - The core tree's delay changed, so its ``scan_clk`` branch gets other
       delay cells and the core's shift arrival moves against the lanes'.
     - moderate
     - The plan states that the shift branch follows the new tree. Shift
       hold and the Gray-bus spread are judged anew.
     - Sign-off's shift hold and the Gray-bus report of both layouts
   * - DR-68
     - Clock power gap assumed constant
     - The new tree's switching part rose by 30 to 37%, and the gap to
       sign-off could grow with it, to 9.65 mW in the derivative.
     - moderate
     - Sign-off's clock power is the judge, per configuration. The first
       clean-checkout run gave the derivative 9.393 mW against 9.3 mW; its
       trims now leave out ``clkbuf_16``, its SRAM branches cost distance at
       3.0 ns a millimetre and drive their wires with ``clkbuf_4`` or
       ``clkbuf_8`` (9.152 mW routed, run clock-4).
     - Sign-off's clock power goal (run signoff-10)
   * - DR-69
     - Spare gate rule not implemented
     - No list per island, a rule that did not say the edge, and no source
       for the lane-band islands.
     - moderate
     - The listing names nets of the rising edge only, on the lane's tree for
       an island in a lane band, at the tree stage and in the hand-off.
     - The hand-off's spare clock listing
   * - DR-70
     - Overflow and SRAM gate sites not implemented
     - The section named cures that no commit made, and release 1.6's gate
       130 um from its pin would recur.
     - moderate
     - Each SRAM gate takes a free row site beside its pin and keeps it. Two
       placement cures for the overflow were tried and did not clear it.
     - The SRAM gate goal; the overflow stays open with its attempts (run
       clock-4)
   * - DR-71
     - The derivative's insertion near 3.20 ns
     - The trial sat at 3.013 ns before routing, and routing and the ECO
       stage moved release 1.6's latest sink by up to 0.19 ns.
     - moderate
     - The insertion goal is judged on the routed layout.
     - The clock report's insertion goal (run signoff-10)
   * - DR-72
     - Records and quoted figures
     - Run clock-4 had no record, and some quoted figures and ranges did not
       match the logs.
     - minor
     - Run clock-4 is recorded and the figures corrected.
     - The run records
   * - DR-73
     - Lane trees as in release 1.6 not shown
     - Lane 0 already came to 1.870 ns at the tree stage, above release
       1.6's routed 1.865 ns.
     - minor
     - Each lane is judged against release 1.6's routed figures in the clock
       report. The lanes that routing moves over them stay open.
     - The clock report's lane goals
   * - DR-74
     - Twelve macros depart from the memory count (R22)
     - The specification gives each lane two 512x32 SRAMs, eight macros in
       all. At 12 entries a lane needs 12 x 120 + 32 = 1,472 words against
       1,024 in two banks.
     - serious
     - The interface specification's section on the deep-store derivative
       names three SRAMs a lane, twelve macros, W = 4 lines and the drop
       threshold of 6 as a departure, before the derivative's RTL. The
       1.6:1 block and the square derivative keep eight macros.
     - The specification's section, and the derivative's sign-off on its
       own design description (run signoff-11)
   * - DR-75
     - The 1.6:1 limits carry the 1.6:1 die goal (R23)
     - The 1.6:1 limits cap the die at 5,608,200 um², and the derivative's
       die is about 8.2 mm², so every full sign-off of it would fail. A
       reader also asked that the derivative's die join its limits at RTL
       freeze, as the 1.6:1 die did.
     - serious
     - The derivative's limits are the 86.4 MHz limits without the die goal.
       Its die is derived from its netlist at freeze by the 46% rule,
       3,623.42 x 2,273.92 um, and stands in its configuration as a goal of
       at most 8,239,400 um², written beside its derivation.
     - The die goal in every sign-off of the derivative (run signoff-11)
   * - DR-76
     - New cases overrun the bench's twelve runs (R24)
     - The design description already lists twelve runs, the most the bench
       allows. At 12 entries the old ``deskew`` lead of 3.5 lines is kept,
       not dropped, and ``backpressure`` never fills 12 slots.
     - serious
     - The derivative's cases keep the twelve names in a directory of their
       own. ``deskew`` keeps a lane 4 line times late and drops one 5.5 late,
       and ``backpressure`` holds the output about 7.5 line times in an
       8-line frame, so that every store fills its 12 slots. Five of the
       twelve cases fail on the 8-entry build.
     - The derivative's bench, coverage and mutants (run signoff-11)
   * - DR-77
     - Skew goal and the reused tree aim disagree (R25)
     - The report's skew is 0.1 L + 0.95 (L - E). With release 1.7's aim of
       0.12 ns of real spread and 0.07 ns moved by routing, 3.30 ns of
       insertion gives 0.511 ns, over the 0.50 ns goal.
     - moderate
     - The derivative's tree stage aims its gates at the median with the
       finer steps of DR-84, toward 0.10 ns of real spread.
     - The clock report's skew goal on the routed derivative (run
       signoff-11)
   * - DR-78
     - The 8-entry check named the wrong builds (R26)
     - A bank loop that renames ``u_bank0`` to ``g_bank[0].u_bank`` passes
       logical equivalence, yet the floorplan script, which finds banks by
       instance name, then stops on the 1.6:1 layout.
     - serious
     - The third bank stands in a generate branch named ``u_bank2`` and
       every width is a parameter with release 1.7's width at 8 entries. The
       8-entry netlist is byte-identical to release 1.7's (md5 53c54535...),
       and the three configurations of release 1.7 rebuild to signoff-10's
       final DEFs.
     - The netlist comparison and the DEF comparison (runs deep-1 and
       signoff-11)
   * - DR-79
     - North band counted with too much met1
     - The plan counted 95% of met1 in the north band, where the square
       derivative's section counts a quarter, since the cell rows take the
       rest. By that rule the band's east end has 728 tracks, and with the
       pacer, deskew and rewrite nets that the count left out it carries
       about 700 to 750 nets.
     - serious
     - The plan's count uses a quarter of met1 and names the nets left out.
       The captured words may climb the channels and run east along the
       gaps as well as the north band, and global route judges the
       floorplan before detailed routing.
     - Global-route overflow of the derivative (runs deep-1 and signoff-11)
   * - DR-80
     - A late lane that keeps sending fills the others' stores
     - At 12 entries with lines spread evenly, a lane late by about 4.6 to
       5.0 line times that keeps sending never lets the depth difference
       reach 6, while the on-time lanes fill their 12 slots and are dropped
       by the full-store rule. The 8-entry block has the same band from
       about 2.6 to 3.0 line times.
     - serious
     - A simulation of the specification's rules on the model's traffic,
       and bench runs of the RTL at 13 points, found the band from 4.67 to
       5.0 line times at 12 entries and from 2.67 to 3.0 at 8, lane 3 first
       since its chunks are read last. The derivative's section of the
       specification states it, the rules stay as they are for both builds,
       and the derivative's ``deskew`` case drops its late lane at 5.5 line
       times, clear of the band. No case runs inside the band.
     - Run deep-1's record of the band, and the derivative's ``deskew``
       case
   * - DR-81
     - The derivative writes its own die goal
     - The 1.6:1 limits' die goal is left out of the derivative's limits,
       and the derivative's die goal is set in its own configuration.
     - serious
     - As DR-75: the derivative's limits are the locked file, which leaves
       the die goal out, and the die goal comes from the derivative's own
       netlist by the 1.6:1 block's rule.
     - The die goal in the derivative's sign-off (run signoff-11)
   * - DR-82
     - The 8-entry identity covers more than widths
     - Logic written for any entry count could change the 8-entry netlist's
       structure and names, and code dead at 8 entries could add
       unreachable branches and equivalent mutants to the block's counts.
     - moderate
     - The bank select, capture select and third bank stand in generate
       branches or in parameters that fold at 8 entries. The 8-entry
       netlist is compared byte for byte, and the block's coverage and
       mutants are counted as before.
     - The netlist comparison (run deep-1), and the block's coverage and
       mutant checks in CI
   * - DR-83
     - Word select with a two-bit bank
     - Slot 9's first word is at address 1,080, whose bit 9 is 0 in bank 2.
       A select kept as release 1.7's bit 9 would take bank 0's stale word
       for every bank 2 read and every PPS read.
     - moderate
     - The store's ``issue_bank`` is the registered bank of the read not
       equal to 0, and word 1's capture takes bank 2 by the bank registered
       with the read, so the framer stays as it is.
     - The derivative's bench, whose every case reads the PPS from bank 2
       (run signoff-11)
   * - DR-84
     - Core tree on the larger die
     - Release 1.7 reached 0.124 and 0.149 ns of real spread at the tree
       stage, and routing added up to 0.13 ns on long north branches, which
       at the derivative's insertion gives 0.52 to 0.58 ns of skew.
     - moderate
     - The derivative's tree stage was tried on its own floorplan, 20 times.
       Each tap stands behind a ``clkbuf_4``, every group may tap the first
       level, the last trim of each feed is sized, a far SRAM pin is padded
       again with smaller cells, the gates may take ``sdlclkp_1``, the
       register file stands in gap 1, and the register tree's cluster size
       is the one of five whose median comes nearest 3.15 ns. The routed
       tree met 3.30 / 0.50 ns by 3 and 4 ps, and came to 3.297 / 0.501 ns
       after the area recovery, the skew open.
     - The clock report at the tree stage and on the routed derivative
       (runs deep-1 and signoff-11)
   * - DR-85
     - Unturned macros' met4 pins
     - The 75 met4 pins of each long edge face the gaps and bands, where
       the met4 straps end, and the write data of the two banks of gap 1
       share their x, inviting long met4 runs into ``din0``.
     - moderate
     - Nets into SRAM inputs keep to met1 to met3 but for the way into the
       pin, as in the 1.6:1 block, and antenna repair runs on every stage.
     - Sign-off's antenna and DRC checks on the derivative (run
       signoff-11)
   * - DR-86
     - Spare islands short of the capture strips
     - A word 0 capture register at the west end of lane 0's strip lies
       332 um from the nearest island of the listed places.
     - moderate
     - Islands ``north0`` to ``north3`` stand over each column in the north
       band, ``ch0north`` to ``ch4north`` where the channels meet it, and two
       islands in each gap under each column, 68 in all. Every register lies
       within 298.9 um of one.
     - The spare report's reach check on the routed derivative (run
       signoff-11)
   * - DR-87
     - Bench and CI time not budgeted
     - The regenerated ``deskew`` and ``backpressure`` cases run longer than
       the workload, against the bench's 40 s for twelve runs, and CI gains a
       third layout through placement.
     - moderate
     - The derivative's twelve runs take 28 to 32 s of simulation, and
       every sign-off tool reads its define from its design description.
       CI's time is measured at the release commit.
     - The derivative's bench check and CI (run signoff-11)
   * - DR-88
     - Slips in the section
     - Only the write-control ends face west, three banks' write addresses
       and enables are 33 nets, the setup figures disagreed, and the cell
       area per added cell was taken as 7 um² against the netlist's 13.4.
     - minor
     - The section is corrected.
     - The plan
   * - DR-89
     - A third PPS over a held read
     - A live lane 0 whose PPS read is held by ``out_ready`` takes two more
       frame-start markers. As the plan put it, the next PPS went to the
       other area, so the third came back to the area being read and frame
       N+2's words went out as frame N's from word 4.
     - serious
     - The plan states what the store does: every later PPS of the lane
       goes to the area that the read does not hold, and an assertion in
       the store checks that no PPS word is written into the live frame's
       area.
     - The store's assertion in every bench run; no scenario sends three
       markers during a held read
   * - DR-90
     - Lanes 1 to 3 reset during the PPS
     - Lane 2 is dropped or reset while the PPS is read. The specification
       said for lane 0 alone whether later words are compared.
     - minor
     - The specification states that such a lane is not compared from then
       on, as the rewrite does, which compares only live lanes.
     - Reading of the RTL; no scenario
   * - DR-91
     - Underflow threshold and the timer's copy
     - The plan registered the ``DRAIN_BITS`` threshold when the F fields
       load, which they do at once between frames, so a write of 8 in the
       drain tail of a frame run at 2 would flag underflow on every slice.
     - serious
     - The plan states that the underflow test takes ``DRAIN_BITS`` from
       the timer's copy, which the pacer loads at the first PPS read.
     - pacing case (run mend-1)
   * - DR-92
     - Blanking between frames understated
     - A lane lagging W lines in frame N and disabled before frame N + 1
       needs about ``PACE_START`` + W x ``LINE_TOTAL`` cycles of blanking,
       not ``PACE_START``.
     - minor
     - The specification and the integration notes add the lag of the
       latest lane and a start delayed by a held output.
     - The specification's rule on the first PPS reads
   * - DR-93
     - The old flag was undocumented
     - The discard at a frame start rests on a flag that no document
       described, so a pad allocated by a frame-start marker, or two
       markers in a live frame, could not be checked.
     - minor
     - The plan describes the old flag and the ahead flag that tells a
       live lane's later frames from its own, whatever the number of
       frame-start markers between two stored items.
     - deskew case (runs mend-1 and mend-2)
   * - DR-94
     - Stale statements after the mends
     - The derivative table gave one PPS a lane, the bank paragraph gave
       drivers on 22 pins, and the 8-entry build was still held to release
       1.7's netlist.
     - minor
     - The sections are corrected.
     - The plan and the specification
   * - DR-95
     - SRAM pin figures disagree
     - DR-11 gives 46 ps for a ``buf_16`` and 40 ps for an ``inv_16`` at the
       pin, where run slew-1 measured 61 and 42 ps; the 0.055 ns hold is
       judged by the project's own check alone.
     - minor
     - Run slew-1's figures stand in the plan. Sign-off holds a listed
       macro pin to the constraints' design-wide limit, since the timer takes
       no limit on a pin, so the 0.055 ns is a target that sign-off does not
       measure and the project's check judges it, and the macro's 0.04 ns
       miss stands in the pending list.
     - Run slew-1 and the SRAM slew check
   * - DR-96
     - Edges and counts left open
     - A start completed by a drop has no line-start marker to count from, a
       reset of lane 0 between the start and the first PPS read fits
       neither rule, the frame end is not tied to a port, and the
       specification does not say whether a bad chunk in flight at a lane
       reset is counted or whether ``ERROR.bad_chunk`` is set while
       ``BAD_COUNT`` is saturated.
     - minor
     - None in this release; the README lists them as open.
     - None
