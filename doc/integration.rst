Vitebsk-CSM integration notes
=============================

Vitebsk-CSM is one flat sky130hd block, ``vitebsk_csm``, with eight
sky130_sram_2kbyte_1rw1r_32x512_8 macros. It sits below the link layer and
the output serializer, which abut its north edge, and it is fed, clocked and
reset by the chip. These notes give the chip team what it needs to place,
power, clock, reset, time and test the block.

This is release 1.12. Its deskew ends a live lane whose store holds only
its next frame's frame-start marker and PPS, by the store's own ahead flag,
and no longer compares that lane (Vitebsk-CSM implementation plan,
Memories). All three layouts are laid out again on this RTL.
The function and the registers are those of revision 1.2 of the interface
specification. The derivative ``vitebsk_csm_sq`` for a square slot and the
deep-store derivative ``vitebsk_csm_deep`` are described in sections of
their own at the end. The core clock has an 86.4 MHz grade and a 100 MHz
grade. One layout, closed at 100 MHz, serves both grades, and sign-off
judges both on it. Figures come from the hand-off run handoff-14 (``make
handoff`` and ``make read-back``) and from the sign-off run release-13 on
the same layouts, unless a row or a sentence names another run. Both runs
were made in one clean checkout of commit bda4904. Where a figure depends on
the grade, both are given.

Some goals are open, each listed with its figure in the pending list. At
86.4 MHz the 1.6:1 layout draws 9.037 mW of clock power against its 9.0 mW
goal, so that configuration is open at sign-off. In the clock report the
routed skew of the core clock at ss is
0.513 ns in the 1.6:1 layout, 0.521 ns in the square one and 0.524 ns in
the deep-store one, against a goal of 0.50 ns and within the 0.6 ns limit.
In each layout one SRAM clock pin lies more than its 0.08 ns goal from the
registers' median late arrival.

Lane traffic
------------

The rate pacer's line timer runs ``PACE_START`` + ``FRAME_LINES`` x
``LINE_TOTAL`` core cycles from a frame's first PPS read, and the next
frame's first PPS read cuts it off. A frame's first PPS read must therefore
come at least that long after the previous frame's, so the lanes must leave
at least about ``PACE_START`` cycles between frames, and more by the lag of
the latest lane and by a start that a held output delays. With less blanking the
drain cycles cut off stay in ``FULLNESS`` and grow with every frame (Vitebsk-CSM
interface specification, Grant and pacing).

Outline and pins
----------------

The die is 2,988.16 x 1,876.80 um and is placed unrotated. The core lies
10.12 um inside the east and west edges and 10.88 um inside the north and
south edges, which is a 10 um margin rounded up to a site and a row.

Every signal pin is a met2 rectangle 0.28 um wide and 1.0 um deep at the die
edge. Lane pins are about 12 um apart, the merged output and AHB-Lite pins
2.3 to 2.76 um, and the south pins about 10 um. The north groups follow the
port order of the link layer and the serializer, west to east. Positions are
pin centres from the block's lower-left corner, read from the abstract LEF.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, west to east
     - Count
     - x (um)
   * - North
     - ``lane0_clk``, ``lane0_data[0..15]``, ``lane0_ctrl[0..1]``,
       ``lane0_valid``
     - 20
     - 364.55 to 592.71
   * - North
     - Lane 1, in the same order
     - 20
     - 1,041.21 to 1,269.37
   * - North
     - Lane 2, in the same order
     - 20
     - 1,718.33 to 1,946.49
   * - North
     - Lane 3, in the same order
     - 20
     - 2,394.99 to 2,623.15
   * - North
     - ``out_data[0..31]``, ``out_valid``, ``out_ready``, ``out_sof``,
       ``out_eol``
     - 36
     - 2,647.07 to 2,735.39
   * - North
     - ``hclk``, ``hresetn``, ``hsel``, ``haddr[0..11]``, ``htrans[0..1]``,
       ``hwrite``, ``hsize[0..2]``, ``hburst[0..2]``, ``hprot[0..3]``,
       ``hwdata[0..31]``, ``hready``, ``hreadyout``, ``hresp``,
       ``hrdata[0..31]``
     - 95
     - 2,738.15 to 2,975.51
   * - South
     - ``core_clk``, ``rst_n``, ``scan_clk``, ``test_mode``, ``scan_en``,
       ``scan_in[0..7]``, ``scan_out[0..7]``
     - 21
     - 1,394.03 to 1,594.13

Signals are routed on met1 to met4 and clock nets on met3 and met4. The
supply grid has met1 rails along the rows, met4 straps 1.6 um wide at a
27.14 um pitch, and horizontal met5 straps 1.6 um wide, in pairs at a 27.6 um
pitch. The abstract LEF obstructs li1 and met1 to met5 over the whole
outline, so the chip routes nothing across the block.

Power
-----

The block's supply pins are its met5 straps, 67 for ``VDD`` and 67 for
``VSS``, each running from x = 10.12 um to x = 2,978.04 um. The chip's grid
meets them only at the west and east edges, so it must carry met5 across the
10.12 um margin to both ends of every strap. Sign-off's IR analysis feeds
each supply at exactly those 134 points (the ``[power]`` sources of the
sign-off settings). A chip that feeds only one edge, or fewer straps, sees
more drop than the figures below, and that case has not been analyzed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Power at ss_100C_1v60, workload activity, 86.4 MHz
     - 68.41 mW
     - Sign-off run release-13
   * - Of it, the clock network / registers / other logic / SRAMs
     - 9.04 / 8.14 / 1.76 / 49.47 mW
     - Sign-off run release-13
   * - Power at ss_100C_1v60, workload activity, 100 MHz
     - 71.32 mW
     - Sign-off run release-13
   * - Of it, the clock network / registers / other logic / SRAMs
     - 10.33 / 9.34 / 1.97 / 49.68 mW
     - Sign-off run release-13
   * - Static IR drop at that feed, worst rail, 86.4 / 100 MHz
     - 0.69% (11.0 mV) / 0.71% (11.3 mV) of 1.60 V, limit 3%
     - Sign-off run release-13

The SRAM figure is their Liberty power and the fixed 6 mW per macro of
sign-off's power settings. The view charges 13.81 pJ on every clock edge at
each of the 16 clock pins, whether the port is selected or not. Each SRAM
clock pin passes a clock gate enabled by its port's select, so the
SRAMs' own power follows the select duty. On the workload the 16 ports are
selected on 3.46% of the edges, and the SRAMs' Liberty power is 1.47 mW at
86.4 MHz and 1.68 mW at 100 MHz. Steady operation, with 720-line frames of
2,000-cycle lines, would select about 6.0% of the edges, and so about 2.4 mW at 86.4 MHz and
2.8 mW at 100 MHz of SRAM Liberty power instead of the workload's figure
(Vitebsk-CSM implementation plan, Clock gates on the SRAM clocks). The fixed
part does not follow the clock, so the 100 MHz grade draws less than
100/86.4 times the 86.4 MHz figure.

Both figures rest on the SRAM power that Liberty and the fixed 6 mW per
macro give, so they are estimates.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Relation
   * - ``core_clk``
     - The chip, at the south edge
     - 11.574 ns (86.4 MHz), or 10.0 ns (100 MHz) in the faster grade
     - Asynchronous to every other clock
   * - ``lane0_clk`` to ``lane3_clk``
     - Recovered by the link layer and forwarded with the lane's data, at
       the north edge
     - 13.329 ns (75 MHz + 300 ppm)
     - Asynchronous to each other and to ``core_clk``
   * - ``hclk``
     - The AHB-Lite fabric, at the north edge
     - 20.0 ns (50 MHz)
     - Asynchronous to ``core_clk``
   * - ``scan_clk``
     - The chip's test controller, at the south edge
     - 40.0 ns (25 MHz)
     - Replaces every clock while ``test_mode`` is high

Each crossing between these clocks is synchronized inside the block and
bounded by its own constraints (see Constraints by mode). The table below
gives each tree's arrival at its register and SRAM clock pins, derates
included. Insertion is the latest late arrival, the earliest is the earliest
early arrival, the skew is the difference of the two, and the mean is the
arrival that the port budgets count from.

.. list-table::
   :header-rows: 1

   * - Clock
     - ss_100C_1v60: earliest / insertion / skew / mean (ns)
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``core_clk``
     - 2.630 / 3.143 / 0.513 / 2.866
     - 1.403 / 1.726 / 0.324 / 1.585
     - 0.917 / 1.178 / 0.261 / 1.074
   * - ``lane0_clk``
     - 1.663 / 1.887 / 0.224 / 1.765
     - 0.882 / 1.012 / 0.131 / 0.943
     - 0.583 / 0.675 / 0.093 / 0.626
   * - ``lane1_clk``
     - 1.645 / 1.852 / 0.207 / 1.749
     - 0.875 / 1.010 / 0.135 / 0.933
     - 0.575 / 0.673 / 0.098 / 0.619
   * - ``lane2_clk``
     - 1.625 / 1.832 / 0.207 / 1.728
     - 0.861 / 0.995 / 0.134 / 0.922
     - 0.569 / 0.661 / 0.092 / 0.611
   * - ``lane3_clk``
     - 1.530 / 1.741 / 0.211 / 1.628
     - 0.798 / 0.931 / 0.133 / 0.854
     - 0.522 / 0.614 / 0.091 / 0.561
   * - ``hclk``
     - 1.556 / 1.747 / 0.191 / 1.653
     - 0.828 / 0.940 / 0.113 / 0.876
     - 0.547 / 0.624 / 0.077 / 0.579
   * - ``scan_clk`` (shift)
     - 4.495 / 5.568 / 1.072 / not reported
     - not reported
     - 1.621 / 2.110 / 0.489 / not reported

The ss and ff figures are those of the clock-tree report of handoff-14 and
agree to the picosecond with the hand-off timing reports of the same run,
which also give the tt column and the means. The trees do not depend on the
grade. The core tree keeps 87 ps of its 0.6 ns skew limit at ss and 357 ps
of its 3.5 ns insertion limit.

Of the 4,801 registers and the 16 SRAM clock pins, 2,285 sinks hang behind
the design's 109 clock gates and 5 copies: 1,049 of ``core_clk`` (79 gate
cells), 288 of each lane clock (8 gates each, one for each elastic buffer
entry) and 84 of ``hclk`` (3 gate cells). Sixteen of the gates stand one
on each SRAM clock pin, enabled by its port's select. Each SRAM gate lies
13.7 to 34.8 um from its macro's clock pin and drives that pin alone, on a
branch of its own from the core tree (Vitebsk-CSM implementation plan, Clock
gates on the SRAM clocks). The one branch longer than 1,500 um, 1,901 um
to ``u_store0.u_bank0.u_macro/clk1``, carries a ``clkbuf_16`` repeater,
which keeps the slew at its pin driver within the 0.75 ns transition limit.
At ss the SRAM clock pins arrive 0.068 ns before to 0.094 ns after the
registers' median late arrival of 3.011 ns.

The core tree is built of inverters for the ungated registers alone. Each of
the 63 register gates of ``core_clk`` drives a tree of its own and takes its
clock from one of 17 taps (15 ``clkbuf_16`` and two ``clkbuf_8``). Gates
within 900 um of each other share a tap, and a tap that reaches beyond
300 um is a ``clkbuf_16``. Every tap hangs on the first rising net, which
feeds the whole register tree, through a ``clkbuf_4`` of its own, so that
the taps' small load falls on the trunk that every register shares. Delay
cells behind that buffer and ahead of the gates, where needed, bring the
gated registers to the ungated registers' median (Vitebsk-CSM
implementation plan, Core clock trees with margin). The clock-tree report
lists every tap with its source net and the latency beneath it.

The taps' outputs arrive at 1.798 to 2.270 ns at ss, and the register gates
see their clock about 0.74 to 1.21 ns before the registers' median, which
the timing models contain.

The lane inputs are timed against the lane clock at the block's pin, and the
lane trees are inside the timing models. The chip therefore balances each
forwarded lane clock against its own data only, from the link layer to the
pins, and never against ``core_clk``. The merged output, ``out_ready`` and
the AHB-Lite ports count from the mean arrival of ``core_clk`` or ``hclk``
inside the block. The chip's registers on those ports should be clocked
near that mean, about 2.87 ns for ``core_clk`` and 1.65 ns for ``hclk`` at
ss, or the budgets below move by the difference. In the read-back of
handoff-14, a register clocked at the port with no tree of its own missed
hold on ``out_ready`` by 0.62 ns at ss and 0.44 ns at ff, at either grade.

Resets
------

The reset outcomes are fixed in the Vitebsk-CSM interface specification,
Resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it resets alone
     - What it leaves
   * - ``rst_n``
     - Every lane receiver, store, the merge, the pacer, the framer and every
       register. Each domain is released by its own synchronizer two edges of
       its own clock after ``rst_n`` rises
     - The AHB-Lite bridge
   * - ``hresetn``
     - The AHB-Lite bridge (address phase, response, handshake request)
     - Every register and the datapath
   * - ``CTRL.lane_reset[N]``
     - Lane N's receiver with its elastic buffer, and its store. The lane is
       padded and rejoins at a later frame start
     - Other lanes, registers
   * - ``CTRL.core_reset``
     - The merge, pacer, framer, every store and the core end of every
       elastic buffer
     - Registers, the AHB-Lite bridge

The chip should keep this order.

- Hold ``test_mode`` and ``scan_en`` low in functional operation. With
  ``test_mode`` high the reset synchronizers pass ``rst_n`` straight through.
- Assert ``rst_n`` and ``hresetn`` together at power-up. ``rst_n`` is
  asynchronous on assertion.
- Start ``core_clk`` before releasing ``rst_n``, since the core and each lane
  leave reset two edges of their own clock after the release. A lane whose
  clock is not yet running stays in reset and is padded until it rejoins at
  a frame start.
- Start ``hclk`` and release ``hresetn`` in step with it, as AHB-Lite
  requires. The access in the first ``hclk`` cycle after the release is
  taken.
- Hold ``rst_n`` low for at least two ``hclk`` cycles. After a shorter
  pulse the core can carry out a completed transfer a second time.
- Release ``rst_n`` before the first AHB-Lite transfer. A transfer taken
  while ``rst_n`` is low waits with ``hreadyout`` low until the release, which
  stalls the fabric.

Port timing
-----------

The budgets outside the block are those of the functional constraints, and
they are the same in both grades. The slack is what the routed block leaves
inside those budgets, from the hand-off timing reports of handoff-14
(functional mode, derates included), one for each grade. Only the paths of
``core_clk`` change with the grade, and hold does not.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget outside, max / min (ns)
     - Counted from
     - Setup slack at 86.4 MHz, ss / ff (ns)
     - Setup slack at 100 MHz, ss / ff (ns)
     - Hold slack, ss / ff (ns)
   * - Lane 0 inputs
     - 7.0 / 1.5
     - ``lane0_clk`` at the pin
     - 2.341 / 4.933
     - the same
     - 0.603 / 1.096
   * - Lane 1 inputs
     - 7.0 / 1.5
     - ``lane1_clk`` at the pin
     - 2.034 / 4.836
     - the same
     - 0.740 / 1.125
   * - Lane 2 inputs
     - 7.0 / 1.5
     - ``lane2_clk`` at the pin
     - 2.378 / 4.944
     - the same
     - 0.640 / 1.098
   * - Lane 3 inputs
     - 7.0 / 1.5
     - ``lane3_clk`` at the pin
     - 1.875 / 4.716
     - the same
     - 0.976 / 1.228
   * - Merged output
     - 5.2 / 0.0
     - Mean ``core_clk`` arrival
     - 3.833 / 5.288
     - 2.307 / 3.762
     - 1.113 / 0.311
   * - ``out_ready``
     - 5.8 / 0.0
     - Mean ``core_clk`` arrival
     - 1.838 / 4.265
     - 0.312 / 2.739
     - 1.296 / 0.372
   * - AHB-Lite inputs
     - 9.0 / 0.0
     - Mean ``hclk`` arrival
     - 8.055 / 9.631
     - the same
     - 0.757 / 0.172
   * - ``hresetn`` (recovery, removal)
     - 9.0 / 0.0
     - Mean ``hclk`` arrival
     - 8.754 / 9.826
     - the same
     - 0.772 / 0.259
   * - AHB-Lite outputs
     - 9.0 / 0.0
     - Mean ``hclk`` arrival
     - 7.892 / 9.537
     - the same
     - 1.569 / 0.467
   * - ``rst_n``
     - at most 8.0 to the reset synchronizers
     - Asynchronous
     - 4.328 / 6.687
     - the same
     - not checked
   * - ``scan_in``, ``scan_out`` (idle)
     - 2.0 / 0.0
     - Mean arrival of the chain's clock
     - not reported
     - not reported
     - not reported

``make handoff`` fails when any interface of these reports has negative
setup or hold slack at ss, tt or ff in either grade.

The resolved functional constraints name the register that stands for the
mean ``core_clk`` arrival (``u_deskew.line_q[10]``). It is chosen before the
parasitics are read, so the ``core_clk`` figures above count from its
arrival and not from the mean itself. How far its arrival on the extracted
wires lies from the mean was not measured on this layout.

With the slack above spent, the data of the worst lane at ss may change as
early as 0.897 ns and settle as late as 8.875 ns after its clock edge at the
pin. At ss the worst setup paths of lanes 0 and 1 end at the enable of a
buffer entry's clock gate, whose clock comes about 0.9 ns before the entry's
registers, and those of lanes 2 and 3 at an entry register.
``hresp`` is tied to OKAY and has no timing arc.

The timing models leave out the exceptions that end on inner pins, so they
time ``rst_n`` as a synchronous input of ``core_clk`` and the lane clocks,
with setup and hold checks. At the chip, give the block's ``rst_n`` pin
``set_false_path -hold`` and a ``set_max_delay`` bound, as the block does
inside, or the hold check against ``core_clk`` asks up to 1.64 ns at ss
(ss model of handoff-14) that the reset does not need.

Constraints by mode
-------------------

The block has two modes. Every exception below has its reason written above
it in the block's constraints, and the hand-off carries each mode as the
timer resolved it. Neither mode has clock groups, multicycle paths or a
blanket false path. The crossing check, the timing and the electrical checks
named as covers passed in the sign-off run release-13, in all four
configurations. The Gray-bus report is that of handoff-14, and the bench
runs are the top-level bench's. The functional constraints take the core
period as ``CORE_PERIOD_NS`` (11.574 or 10.0), with setup uncertainty at 3%
of it (0.348 or 0.300 ns), and nothing else in them depends on the grade.

Functional mode (``func``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

N is each lane, 0 to 3. Each ``set_max_delay`` has ``-ignore_clock_latency``.

.. list-table::
   :header-rows: 1
   :widths: 16 24 10 26 24

   * - Exception
     - Objects
     - Value
     - Reason
     - Covered by
   * - ``set_case_analysis``
     - ``test_mode``
     - 0
     - Every ``csm_clock_mux`` passes its own clock, and the reset
       synchronizers are not bypassed
     - The chip, which holds the port low (Vitebsk-CSM interface
       specification, Ports)
   * - ``set_case_analysis``
     - ``scan_en``
     - 0
     - The chains never shift, so the mux-D flops load their D inputs
     - The chip, as above
   * - ``set_timing_derate``
     - Every cell and net
     - 0.95 early, 1.05 late
     - On-chip variation of 5%, early and late, at every corner, as the
       specification's targets require
     - Sign-off's constraint check (5% required)
   * - ``set_timing_derate``
     - SRAM library cell
     - 0.90 early, 1.10 late
     - The macro has a typical view only, so it carries twice the cell
       derate at every corner
     - Sign-off's constraint check (10% on a typical-only view)
   * - ``set_max_transition``
     - The design
     - 0.75 ns
     - Half of the cells' 1.5 ns. The SRAM address pins keep the macro's own
       0.04 ns, which no cell meets at ss. Their own drivers give them at
       most 0.048 ns at ss and 0.024 ns at ff in the 1.6:1 layout as
       released, and 0.047 and 0.024 ns in the derivatives, and the flow
       holds them to 0.055 ns, since no transition limit can be set on a pin
     - Sign-off's electrical check, which holds the listed address pins to
       this limit and the tied mask pins to the macro's own, and the
       project's SRAM slew check on the final timing report
   * - ``set_max_delay``
     - ``u_laneN_rx.write_pointer_q*`` to ``u_laneN_rx.u_wptr_sync.meta_q*``
     - 8.0 ns
     - The Gray write pointer changes one bit per word, so only its delay
       into the core synchronizer is bounded
     - Crossing check (synchronizer), Gray-bus report (bit delay at most
       8.0 ns, spread at most 1.5 ns, ss and ff)
   * - ``set_false_path -hold``
     - As above
     -
     - The synchronizer takes any arrival
     - Crossing check
   * - ``set_max_delay``
     - ``u_laneN_rx.read_pointer_q*`` to ``u_laneN_rx.u_rptr_sync.meta_q*``
     - 8.0 ns
     - The Gray read pointer is bounded like the write pointer
     - Crossing check, Gray-bus report
   * - ``set_false_path -hold``
     - As above
     -
     - The synchronizer takes any arrival
     - Crossing check
   * - ``set_max_delay``
     - ``u_laneN_rx.g_entry*.entry_q*`` to ``core_clk``
     - 8.0 ns
     - A buffer word is read two core edges after the synchronized write
       pointer covers it
     - Crossing check (qualified), every bench run's word checks
   * - ``set_false_path -hold``
     - As above
     -
     - An entry holds until the read pointer has passed it
     - Crossing check, bench runs
   * - ``set_max_delay``
     - ``laneN_clk`` to ``u_laneN_rx.u_read_reset_sync.*/RESET_B``
     - 8.0 ns
     - The lane reset asserts the buffer's read end at once, and a
       synchronizer releases it
     - Crossing check (reset), runs case=resets and case=lane_reset
   * - ``set_false_path -hold``
     - As above
     -
     - No removal check, since the synchronizer releases it
     - Crossing check, runs case=resets and case=lane_reset
   * - ``set_max_delay``
     - ``core_clk`` to ``u_laneN_rx.u_write_reset_sync.*/RESET_B``
     - 8.0 ns
     - The read end's reset asserts the write end at once, and a
       synchronizer releases it
     - Crossing check (reset), runs case=resets and case=lane_reset
   * - ``set_false_path -hold``
     - As above
     -
     - No removal check, since the synchronizer releases it
     - Crossing check, runs case=resets and case=lane_reset
   * - ``set_max_delay``
     - ``u_regs.u_bridge.request_q*`` to ``u_regs.u_file.u_req_sync.meta_q*``
     - 8.0 ns
     - Four-phase request from the fabric into the core synchronizer
     - Crossing check (synchronizer), run case=ahb
   * - ``set_false_path -hold``
     - As above
     -
     - The synchronizer takes any arrival
     - Crossing check
   * - ``set_max_delay``
     - ``u_regs.u_file.acknowledge_q*`` to
       ``u_regs.u_bridge.u_ack_sync.meta_q*``
     - 8.0 ns
     - Four-phase acknowledge from the core into the fabric synchronizer
     - Crossing check (synchronizer), run case=ahb
   * - ``set_false_path -hold``
     - As above
     -
     - The synchronizer takes any arrival
     - Crossing check
   * - ``set_max_delay``
     - ``u_regs.u_bridge.held_*`` to ``core_clk``
     - 8.0 ns
     - The core loads the held transfer only after the synchronized request,
       and the fabric holds it until the acknowledge
     - Crossing check (qualified), runs case=ahb and case=resets
   * - ``set_false_path -hold``
     - As above
     -
     - The held transfer is stable while the core loads it
     - Crossing check, runs case=ahb and case=resets
   * - ``set_max_delay``
     - ``u_regs.u_file.read_data*`` to ``hclk``
     - 8.0 ns
     - The fabric loads the read data only after the synchronized
       acknowledge, and the core holds it while the acknowledge is high
     - Crossing check (qualified), run case=ahb
   * - ``set_false_path -hold``
     - As above
     -
     - The read data is stable while the fabric loads it
     - Crossing check, run case=ahb
   * - ``set_max_delay``
     - ``rst_n`` to ``u_core_reset_sync.*/RESET_B`` and
       ``u_laneN_reset_sync.*/RESET_B``
     - 8.0 ns
     - The block reset is asynchronous, and in functional mode it enters only
       the reset synchronizers
     - Crossing check (reset), run case=resets
   * - ``set_false_path -hold``
     - As above
     -
     - Each synchronizer releases the reset on its own clock
     - Crossing check, run case=resets

Two further lines of the functional constraints are port budgets with a
written reason. The lane inputs are timed against the lane clock at the pin,
so their delays take no mean clock arrival, and the scan ports, idle in this
mode, get 2.0 ns outside against the clock of their own chain so that no
endpoint is left unconstrained.

Shift mode (``shift``)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 24 10 26 24

   * - Exception
     - Objects
     - Value
     - Reason
     - Covered by
   * - ``set_case_analysis``
     - ``test_mode``
     - 1
     - Every ``csm_clock_mux`` passes ``scan_clk``, so all domains run on one
       clock
     - The test controller, which holds the port high
   * - ``set_case_analysis``
     - ``scan_en``
     - 1
     - The mux-D flops load their scan data inputs
     - Scan shift simulation of every chain (``make checks``)
   * - ``set_timing_derate``
     - Every cell and net, and the SRAM library cell
     - As in functional mode
     - As in functional mode
     - Sign-off's constraint check
   * - ``set_max_transition``
     - The design
     - 0.75 ns
     - As in functional mode
     - Sign-off's electrical check
   * - Input and output delays
     - Every data input including ``rst_n``, and every output
     - 10.0 / 0.0 ns
     - Shift mode checks only that the chains shift, so every other port gets
       a quarter of the scan period. The block reset reaches every flop
       directly in test mode, so it is timed like the data inputs
     - Sign-off's timing in shift mode

Scan
----

Scan uses mux-D flops on eight chains, each inside one clock domain, so no
chain changes clock and none needs a lockup latch. In shift mode
``test_mode`` and ``scan_en`` are high, every domain runs on ``scan_clk``, and
``scan_in[k]`` enters chain k while ``scan_out[k]`` leaves it. The SRAM chip
selects are inactive while ``scan_en`` is high, so shifting never writes the
arrays.

.. list-table::
   :header-rows: 1

   * - Chain
     - Domain in functional mode
     - Flops
   * - 0 to 3
     - ``lane0_clk`` to ``lane3_clk``
     - 325 each
   * - 4
     - ``hclk``
     - 91
   * - 5, 7
     - ``core_clk``
     - 1,137 each
   * - 6
     - ``core_clk``
     - 1,136

The chains hold all 4,801 flops, ``ERROR.word_drop``'s among them, and no
spare flop (scan chain report of run release-13).
The chip connects each ``scan_in`` and ``scan_out`` to its test controller,
drives ``scan_clk``, ``scan_en`` and ``test_mode`` from it, and holds
``test_mode`` and ``scan_en`` low in functional operation. In the flow's
final timing report of the 1.6:1 layout (run release-13), shift mode leaves
15.837 ns of setup slack and 0.445 ns of hold slack at ss, and 17.674 ns and
0.151 ns at ff. Sign-off reads +0.114 ns of hold at ff. The scan shift
simulation passed on every chain of the final netlists of all three layouts
(run release-13).

Shift mode times the functional data pins too, because the scan flops'
hold checks on D have no condition in the kit's Liberty, and with every
domain on ``scan_clk`` the crossings of functional mode become paths inside
one clock. Hold repair pads them, so delay cells stand on crossings that the
functional constraints exempt from hold (for example ahead of the lane word
registers and on the bridge's held write data). They serve shift mode, and a
capture cycle with every domain on ``scan_clk`` (``test_mode`` high,
``scan_en`` low) needs them too. The Vitebsk-CSM implementation plan, Hold
repair, accounts for every hold cell by the paths that need it.

Spare cells
-----------

The block holds 42 islands of spare cells for metal-only fixes. Each island
has the same 17 spares and one ``conb_1`` tie cell, 211.5 um² in three rows
of about 45 x 8 um. Every spare input is tied to the island's tie cell
through one net from its low output, and every spare output is open. The
spares are fixed in place, lie on no clock tree and no scan chain, and take
part in no timing path. All of them are free. Release 1.2 used 12 (see ECO
of release 1.2). The Vitebsk-CSM implementation plan, Spare cells, derives
the mix, the count and the places.

.. list-table::
   :header-rows: 1

   * - Cell
     - Per island
     - In the block
   * - ``sky130_fd_sc_hd__inv_2``
     - 2
     - 84
   * - ``sky130_fd_sc_hd__buf_4``
     - 1
     - 42
   * - ``sky130_fd_sc_hd__nand2_2``, ``nor2_2``
     - 2 each
     - 84 each
   * - ``sky130_fd_sc_hd__and2_2``, ``or2_2``, ``xor2_2``, ``mux2_2``
     - 1 each
     - 42 each
   * - ``sky130_fd_sc_hd__a21oi_2``, ``o21ai_2``
     - 1 each
     - 42 each
   * - ``sky130_fd_sc_hd__sdfrtp_1`` (scan flop, asynchronous reset)
     - 2
     - 84
   * - ``sky130_fd_sc_hd__sdfxtp_1`` (scan flop)
     - 1
     - 42
   * - ``sky130_fd_sc_hd__sdlclkp_2`` (clock gate with test enable)
     - 1
     - 42
   * - ``sky130_fd_sc_hd__conb_1`` (tie cell)
     - 1
     - 42

Cells are named ``spare_ISLAND_N`` (N from 0 to 16 in the order above), the
tie cell ``spare_ISLAND_tie`` and its net ``spare_ISLAND_low``. The island
centres below are from the final DEF. ``doc/images/spares.png`` draws them
over the outline, the macros and the lane bands, with their names.

.. list-table::
   :header-rows: 1

   * - Row of islands
     - y (um)
     - Islands and x (um)
   * - Band N, lane bands and north-east
     - 1,759.7
     - ``lane0w`` 316.7, ``lane0e`` 650.8, ``lane1w`` 993.0, ``lane1e``
       1,331.6, ``lane2w`` 1,669.2, ``lane2e`` 2,009.6, ``lane3w`` 2,347.4,
       ``lane3e`` 2,687.9, ``ne`` 2,920.4
   * - Channels beside macro row 1, upper
     - 1,471.4
     - ``ch0r1n`` 139.7, ``ch1r1n`` 822.7, ``ch2r1n`` 1,499.4, ``ch4r1n``
       2,857.4
   * - Register file, beside macro row 1
     - 1,370.7
     - ``ch3r1m`` 2,178.2, among the read mux and the status registers, in
       place of release 1.2's ``ch3r1n``
   * - Channels beside macro row 1, lower
     - 1,131.4
     - ``ch0r1s`` 139.3, ``ch1r1s`` 824.4, ``ch2r1s`` 1,501.2, ``ch3r1s``
       2,178.2, ``ch4r1s`` 2,857.0
   * - Gap band
     - 900.2
     - ``ch0gap`` 139.7, ``gap0`` 484.2, ``ch1gap`` 824.0, ``gap1`` 1,160.8,
       ``ch2gap`` 1,502.1, ``gap2`` 1,836.7, ``ch3gap`` 2,177.5, ``gap3``
       2,513.4, ``ch4gap`` 2,857.8
   * - Channels beside macro row 2, upper
     - 671.7
     - ``ch0r2n`` 139.7, ``ch1r2n`` 822.7, ``ch2r2n`` 1,499.4, ``ch3r2n``
       2,176.4, ``ch4r2n`` 2,857.4
   * - Channels beside macro row 2, lower
     - 331.7
     - ``ch0r2s`` 139.3, ``ch1r2s`` 824.4, ``ch2r2s`` 1,501.2, ``ch3r2s``
       2,178.2, ``ch4r2s`` 2,857.0
   * - Band S
     - 81.4
     - ``south0`` 484.6, ``south1`` 1,160.4, ``south2`` 1,837.1,
       ``south3`` 2,513.0

The x and y figures are the mean of the lower-left corners of the island's
cells. Every register lies within 300 um of an island centre, counted along
x and y (289.2 um at most in the spare-cell report of run release-13).

Connecting a spare
~~~~~~~~~~~~~~~~~~

A fix connects spares in metal alone.

- Cut the spare's inputs from the tie net and connect them, and its output,
  to the nets of the fix. Signals may use met1 to met4, with their vias,
  as the rest of the block does. met5 carries only the supply straps and
  must not change.
- An added register takes its clock from a leaf net of its own domain's
  tree near the island, its reset from the domain's reset tree, and joins
  its domain's scan chain by its SCD and SCE pins (SCE to ``scan_en``), so
  the chains stay inside their domains.
- A spare clock gate (``spare_ISLAND_16``, ``sdlclkp_2``) adds 0.33 to
  0.43 ns at ss, so it never takes its clock from a leaf net: registers
  behind it would come up to 0.43 ns after the latest register and break
  the core clock's skew. It takes the net of its domain's tree that carries
  the rising edge and leads the registers' median by about the gate's
  delay. The hand-off's ``spare_clocks.rpt`` names that net, with its
  distance and lead on the routed layout, for 38 of the 42 islands
  (run handoff-14). Eleven of them lie 835 to 1,651 um from their net
  (``ch0r2s`` the farthest), where the wire takes a good part of the lead.
  For ``lane0w``, ``lane0e``, ``lane1w`` and ``lane1e`` no net of their
  lane's tree leads its registers by 0.33 to 0.60 ns, so a gate there takes
  its clock as the fix decides.
  The gate's SCE pin goes to ``scan_en``.
- An input left unused in the fix stays on the tie net, and an unused output
  stays open.
- The spares and their tie nets carry a do-not-touch mark, which the fix
  clears on the spares it uses and their tie net alone. The project's checks
  know spares by name, so the fix lists the spares it uses for them.
- Within the 300 um reach the fix needs a driver of drive 2 or more on the
  tapped net. A net of a drive-1 driver is tapped behind its first repeater:
  two such taps at 90 and 130 um broke the slew limit in the first layout of
  release 1.2 (run eco-1). A spare flop drives a long wire through the
  island's ``buf_4``.
- No island holds a delay cell, so a fix that needs hold delay takes its data
  behind an existing delay cell of the path it copies.
- After the change, the router's checks, antenna, DRC, LVS and timing are
  run again on the changed nets, as for release 1.1.

What the next fix must keep
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only fix is its own sign-off configuration with the same limits and
a table of frozen items against this release's routed database. It keeps:

- the base layers, that is every cell, spares and fill included, in the same
  place and orientation, so no cell is added, removed, moved or resized;
- the pins, their shapes and their order on each edge;
- the outline, die and core;
- the supply grid on met1, met4 and met5.

Only the metal and via layers of the nets that the fix touches may change.

ECO of release 1.2
------------------

This section describes release 1.2, for a chip that still carries it.
Release 1.3 has the same function from its RTL, on a new layout whose spares
are all free. The figures below are those of release 1.2's layout.

Release 1.2 adds ``ERROR`` bit 4, ``word_drop`` (W1C), set by every word drop
that ``DROP_COUNT[N]`` counts, and reads ``ID`` as 0x4353_4D32, where release
1.1 read 0x4353_4D31. Software tells the two apart by ``ID``. The change is
made on 12 spares of two islands beside the register file's read mux, wired
on met1 to met4 with their vias. No cell is added, removed, moved or resized,
and pins, outline, fill and the met5 grid are unchanged (sign-off's frozen
check of run signoff-5). The patch list ``eco/patch_list.txt`` gives every
spare with the net of each pin.

.. list-table::
   :header-rows: 1

   * - Island
     - Used
     - Free
     - Spares used
   * - ``ch3r1s``
     - 9
     - 8
     - ``_0``, ``_1`` (``inv_2``), ``_3`` (``nand2_2``), ``_5``, ``_6``
       (``nor2_2``), ``_8`` (``or2_2``), ``_10`` (``mux2_2``), ``_11``
       (``a21oi_2``), ``_13`` (``sdfrtp_1``, the flag)
   * - ``ch3gap``
     - 3
     - 14
     - ``_0`` (``inv_2``), ``_3``, ``_4`` (``nand2_2``)
   * - The other 40
     - 0
     - 17 each
     -

The picture shows the wires of every net in the patch list and the used
spares (yellow) between the macros of columns 2 and 3, with ``ch3r1s`` in
the channel and ``ch3gap`` in the gap band below it.

.. image:: images/eco.png

Of the 714 spares, 702 are free. ``ch3r1s`` has left one ``nand2_2``, one
``and2_2``, one ``xor2_2``, one ``o21ai_2``, its ``buf_4``, one ``sdfrtp_1``,
the ``sdfxtp_1`` and the clock gate.

The flag is ``spare_ch3r1s_13``. It is clocked by the ``core_clk`` leaf
``clknet_leaf_258__00513_`` and reset by ``rst_n`` through the register
file's reset net, so ``CTRL.core_reset`` leaves it. It joins chain 7 between
``u_regs.u_file.error_q[10]`` and ``error_q[18]``, so chain 7 grows from
1,117 to 1,118 flops and a test program shifts it with one clock more. The
flag shifts at its place in the chain like any register.

Timing, clocks, power and the views move as below (runs signoff-4 and
signoff-5, hand-off runs handoff-3 and handoff-4). Every other figure in
these notes is unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - ``ID``
     - 0x4353_4D31
     - 0x4353_4D32
   * - Setup / hold slack, worst of both modes
     - +1.290 / +0.118 ns
     - +1.290 / +0.118 ns
   * - Tightest new path, setup at ss / hold at ff
     - none
     - +1.985 ns (``ID`` bit 0 into ``read_data[0]``) / +0.305 ns (chain 7
       into the flag)
   * - ``core_clk`` sinks, insertion / skew at ss
     - 3,368, 2.919 / 0.484 ns
     - 3,369, 2.919 / 0.484 ns
   * - Clock slew at register pins, tt
     - 110.9 ps
     - 111.1 ps
   * - Scan flops on chains, chain 7
     - 4,743, 1,117
     - 4,744, 1,118
   * - Spares used / free
     - 0 / 714
     - 12 / 702
   * - Nets rerouted against release 1.1
     - none
     - 33, one clock leaf and no Gray pointer net among them
   * - Power at ss, workload activity
     - 106.666 mW
     - 106.671 mW
   * - Gray buses, worst bit / spread at ss
     - 2.388 / 0.649 ns
     - 2.388 / 0.649 ns
   * - IR drop, worst rail
     - 1.17%
     - 1.17%

SRAM timing
-----------

The SRAM macro has a typical timing view only, and the block derates it by
10% at every corner. Every figure on a path through a macro, and every arc
of the timing models that passes one, is therefore an estimate.

Each switching address pin is driven by a ``buf_2``, ``inv_6`` and
``inv_16`` chain of its own, whose last cell stands 11.5 to 20.0 um from the
pin in the 1.6:1 layout, 11.1 to 19.7 um in the square derivative and 11.7
to 19.4 um in the deep-store derivative (final timing reports of run
release-13). The tied mask pins have tie cells of their own. The slew these
pins see is given with the transition limit under Constraints by mode.

Hand-off views
--------------

``make handoff`` writes the views below into the build folder's ``handoff``
folder. Each corner's timing model and report is written in a session of its
own, because with several corners loaded the fast model took the slow
corner's clock-to-output. The target fails when a view is missing or empty,
or when the Gray-bus or clock-tree report shows a fault or a missed limit.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Made by
   * - Routed database and its DEF
     - ``6_final.odb``, ``6_final.def``
     - The flow's final stage
   * - GDS
     - ``vitebsk_csm.gds``
     - The GDS merge of the final DEF
   * - Netlist
     - ``vitebsk_csm.v``
     - The flow's final stage, fill and taps left out
   * - Abstract
     - ``vitebsk_csm.lef``
     - The hand-off session at ss, every used layer obstructed
   * - Constraints
     - ``vitebsk_csm_func_86.sdc`` (86.4 MHz), ``vitebsk_csm_func_100.sdc``
       (100 MHz), ``vitebsk_csm_shift.sdc``
     - The hand-off sessions at ss, one for each grade, as the timer
       resolved them, with the mean clock arrivals turned into reference
       pins. The two functional files differ only in the core period and its
       setup uncertainty
   * - Timing models
     - ``vitebsk_csm_ss_100C_1v60.lib``, ``vitebsk_csm_tt_025C_1v80.lib``,
       ``vitebsk_csm_ff_n40C_1v95.lib``
     - One session a corner, functional mode at 100 MHz, without the driving
       cells. One model serves both grades, read with either grade's
       constraints
   * - Parasitics
     - ``vitebsk_csm_ss_100C_1v60.spef``, ``vitebsk_csm_tt_025C_1v80.spef``,
       ``vitebsk_csm_ff_n40C_1v95.spef``
     - The kit's maximum, nominal and minimum extraction rules
   * - Reports
     - ``gray_bus.rpt``, ``clock_tree.rpt``, ``spare_clocks.rpt``,
       ``timing_CORNER_86.rpt``, ``timing_CORNER_100.rpt``
     - The Gray-bus and clock-tree reports of the routed layout, the tree
       net for each island's spare clock gate (see Connecting a spare), and
       each corner's clock arrivals and port slack at each grade

A model's arcs and checks at the block's pins do not depend on the core
period. A model written at 11.574 ns differs from the 100 MHz one only in
its ``minimum_period`` on ``core_clk``, by the 48 ps of setup uncertainty
(run handoff-6). The ss model of handoff-14 gives 9.809 ns, below either
period. The chip therefore reads the one model of a corner with the
functional constraints of its grade.

In the read-back of handoff-14 the block's 5% derates were applied at the
top, to the models as to any cell, and the models then matched the routed
netlist within 10 ps at ss and 3 ps at ff, at both grades. The chip should
apply its derates to the models the same way.

The following were not checked.

- Shift mode has no timing model. Capture, with ``test_mode`` high and
  ``scan_en`` low, is not a mode of the constraints and is not timed.
- The tt views were written but not read back.
- The GDS, DEF and database were not read by another tool.
- The read-back covered one port of each interface, with no wire of the test
  top estimated.

Derivative in the square slot
-----------------------------

``vitebsk_csm_sq`` is the layout of the same netlist for a square slot of
a second chip, with the link PHYs on its west side and the timing controller
on its east side. It runs at the 100 MHz grade only, with the limits of that
grade, and its sign-off configuration is ``signoff/vitebsk_csm_sq.toml``.
The RTL, the function, the registers, the port timing budgets, the modes and
their exceptions, the scan chains and the resets are those of
``vitebsk_csm`` above. The GDS cell and the netlist module keep the name
``vitebsk_csm``, so a chip that carries both layouts must rename one.
Figures come from the hand-off run handoff-14 (``make handoff
BLOCK=vitebsk_csm_sq`` and ``make read-back BLOCK=vitebsk_csm_sq``) and from
the sign-off run release-13 on the same layout, unless a row or a sentence
names another run. The square configuration is signed off (run release-13).
Of the square layout's clock report goals, the core skew and one SRAM clock
pin are open (see the introduction).

Outline and pins
~~~~~~~~~~~~~~~~

The die is 2,160.00 x 2,160.00 um, placed unrotated. The core holds 4,651
sites by 786 rows and lies 10.12 um inside the west edge, 10.42 um inside the
east edge, 10.88 um inside the south edge and 11.20 um inside the north edge.
The pins on the west and east edges are met3 rectangles 0.30 um tall and 1.0
um deep, and those on the north and south edges met2 rectangles 0.28 um wide
and 1.0 um deep. Positions are pin centres from the block's lower-left
corner, read from the abstract LEF of handoff-14.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, in order
     - Count
     - Position (um)
   * - West
     - ``lane0_clk``, ``lane0_data[0..15]``, ``lane0_ctrl[0..1]``,
       ``lane0_valid``, north to south
     - 20
     - y = 2,122.62 to 1,932.22
   * - West
     - Lane 1, in the same order
     - 20
     - y = 1,201.90 to 1,101.26
   * - West
     - Lane 2, in the same order
     - 20
     - y = 1,060.46 to 959.82
   * - West
     - Lane 3, in the same order
     - 20
     - y = 228.82 to 38.42
   * - East
     - ``out_data[0..31]``, ``out_valid``, ``out_ready``, ``out_sof``,
       ``out_eol``, north to south
     - 36
     - y = 1,201.90 to 960.50
   * - North
     - ``hclk``, ``hresetn``, ``hsel``, ``haddr[0..11]``, ``htrans[0..1]``,
       ``hwrite``, ``hsize[0..2]``, ``hburst[0..2]``, ``hprot[0..3]``,
       ``hwdata[0..31]``, ``hready``, ``hreadyout``, ``hresp``,
       ``hrdata[0..31]``, west to east
     - 95
     - x = 589.03 to 1,059.15
   * - South
     - ``core_clk``, ``rst_n``, ``scan_clk``, ``test_mode``, ``scan_en``,
       ``scan_in[0..7]``, ``scan_out[0..7]``, west to east
     - 21
     - x = 980.03 to 1,180.13

The routing layers, the grid and the abstract's obstructions are those of
``vitebsk_csm``.

Power
~~~~~

The supply pins are 77 met5 straps for ``VDD`` and 77 for ``VSS``, each from
x = 10.12 um to x = 2,149.58 um. The chip must carry its met5 to both ends of
every strap, across the west margin beside the link PHYs and the east margin
beside the timing controller. Sign-off feeds each supply at exactly those 154
points. A strap fed from one end alone has about four times the drop of a
strap fed at both, which could exceed the 3% limit, and that case has not been
analyzed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Power at ss_100C_1v60, workload activity, 100 MHz
     - 69.04 mW (71.32 mW for ``vitebsk_csm``)
     - Sign-off run release-13
   * - Of it, the clock network / registers / other logic / SRAMs
     - 8.42 / 9.34 / 1.60 / 49.68 mW (10.33 / 9.34 / 1.97 / 49.68 mW for
       ``vitebsk_csm``)
     - Sign-off run release-13
   * - Static IR drop at that feed, worst rail
     - 0.70% (11.2 mV) of 1.60 V, limit 3%
     - Sign-off run release-13

The clock network draws 8.42 mW, within the square configuration's goal of
at most 9.3 mW. All 30 checks of the release run that apply passed.

The SRAM figure is made up as for ``vitebsk_csm`` (see Power above): the
SRAMs' Liberty power, 1.68 mW on the workload now that each clock pin is
gated by its port's select, and the fixed 6 mW per macro, which does not
follow the clock. Steady operation with 720-line frames of 2,000-cycle lines
would give about 2.8 mW of SRAM Liberty power instead.

Clocks
~~~~~~

The clock roots stand at their pins: ``core_clk`` and ``scan_clk`` at the
south edge, each lane clock at the west edge among its own pins, ``hclk`` at
the north edge. The lane receivers and both ends of each elastic buffer stand
at their lane's pins, so the Gray pointer buses are short and carry no
repair buffer.

.. list-table::
   :header-rows: 1

   * - Clock
     - Earliest / insertion / skew at ss (ns)
     - Mean arrival at ss (ns)
     - Insertion / skew at ff (ns)
   * - ``core_clk``
     - 2.526 / 3.046 / 0.521
     - 2.759
     - 1.137 / 0.268
   * - ``lane0_clk`` to ``lane3_clk``
     - 1.495 to 1.664 / 1.696 to 1.876 / 0.201 to 0.266
     - 1.598 to 1.767
     - 0.601 to 0.667 / 0.074 to 0.091
   * - ``hclk``
     - 1.675 / 1.869 / 0.194
     - 1.770
     - 0.694 / 0.091

The figures at ss and ff are those of the clock-tree report of handoff-14,
and the means those of its timing report at ss. The core tree keeps 79 ps
of its 0.6 ns skew limit at ss and 454 ps of its 3.5 ns insertion limit. As
in ``vitebsk_csm``, each of the 16 SRAM clock pins has a gate of its own,
18.0 to 37.0 um from it. In all, 1,049 ``core_clk`` sinks hang behind 74
gates, and 2,285 sinks of all clocks behind 109. The 58 register gates of
``core_clk`` take their clock from eight taps, four ``clkbuf_16`` and four
``clkbuf_8``. Gates within 900 um of each other share a tap, and only a tap
that reaches beyond 600 um is a ``clkbuf_16``. Each tap hangs on the first
rising net of the register tree of inverters through a ``clkbuf_4`` of its
own. The clock is balanced on the extracted wires by the flow's ECO
stage, which pads what routing left early, resizes the register gates'
trims, the SRAM gates with their branch drivers and the earliest core
leaves, and trims lane 0's ungated branch (Vitebsk-CSM implementation plan,
Core clock trees with margin, and run square-2). At ss the SRAM clock pins arrive
0.073 ns before to 0.098 ns after the registers' median late arrival of
2.897 ns. The port budgets count from the mean arrivals above.

Port timing
~~~~~~~~~~~

Slack at the ports at 10.0 ns, functional mode, from the hand-off timing
reports of handoff-14 at ss and ff:

.. list-table::
   :header-rows: 1

   * - Interface
     - Setup at ss (ns)
     - Hold at ff (ns)
     - Worst setup path at ss
   * - Lane 0 to 3 inputs
     - +3.148 to +3.399
     - +1.052 to +1.096
     - ``lane0_ctrl[0]`` into ``u_lane0_rx.g_entry[4].u_gate``
   * - Merged outputs
     - +2.725
     - +0.188
     - ``u_framer.out_data_q[31]`` to ``out_data[31]``
   * - ``out_ready``
     - +0.335
     - +0.314
     - ``out_ready`` into ``u_framer.credit_q``
   * - AHB-Lite inputs, ``hresetn``
     - +8.179, +9.020
     - +0.163, +0.154
     - ``hsize[1]`` into ``u_regs.u_bridge.address_strobe_q[1]``
   * - AHB-Lite outputs
     - +7.695
     - +0.467
     - ``u_regs.u_bridge.hrdata[7]`` to ``hrdata[7]``
   * - ``rst_n``
     - +3.910
     - no timed path
     - ``rst_n`` into ``u_lane0_reset_sync.sync_q``

Spare cells
~~~~~~~~~~~

The derivative holds 37 islands with the mix of ``vitebsk_csm``, 629 spares
and 37 tie cells, on a grid of the channels and bands
(``chNr1c``, ``chNr2c``, ``chNnorth``, ``chNgap``, ``chNsouth``,
``northN``, ``gapN``, ``southN``) and ``region_register_file`` among the
register file's status registers. All of them are free, and every register
lies within 283.2 um of an island (spare-cell report of release-13). The
hand-off's ``spare_clocks.rpt`` names a ``core_clk`` net for the clock gate
of every island but ``region_register_file``, and 18 islands lie 726 to
1,929 um from theirs (``ch0south`` the farthest).

Views
~~~~~

``make handoff BLOCK=vitebsk_csm_sq`` writes the views of the table above
into ``build/vitebsk_csm_sq/handoff``, with the constraints and port timing
of the 100 MHz grade only (``vitebsk_csm_func_100.sdc``,
``timing_CORNER_100.rpt``), 19 files in all. ``make read-back
BLOCK=vitebsk_csm_sq`` timed the test top against the abstract and models and
against the routed netlist. In the read-back of handoff-14 they agreed within
5 ps at ss and 1 ps at ff. A register clocked at the port with no tree of
its own missed hold on ``out_ready`` by 1.02 ns at ss and 0.51 ns at ff, and
on ``haddr[2]`` by 0.07 ns at ff, where it met hold at ss. One launching
``lane1_ctrl[1]`` with no delay outside, below the lanes' 1.5 ns minimum
budget, missed hold by 0.11 ns at ss and 0.16 ns at ff.

Deep-store derivative
---------------------

``vitebsk_csm_deep`` builds the block with twelve descriptor entries a lane
instead of eight, so its deskew window is 4 line times instead of 2 (see the
interface specification, Deep-store derivative). Each lane's store has three
SRAMs, twelve sky130_sram_2kbyte_1rw1r_32x512_8 macros in all. It runs at the
86.4 MHz grade only, with the limits of that grade, and it is signed off with
``signoff/vitebsk_csm_deep.toml``. The registers, the function apart from the
window, the port timing budgets, the modes and their exceptions, the scan
chains and the resets are those of ``vitebsk_csm`` above. The GDS cell and the
netlist module keep the name ``vitebsk_csm``, so a chip that carries more than
one layout must rename the others. Figures come from the hand-off run
handoff-14 (``make handoff BLOCK=vitebsk_csm_deep`` and ``make read-back
BLOCK=vitebsk_csm_deep``) and from the sign-off run release-13 on the same
layout, unless a row or a sentence names another run.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 3,623.42 x 2,273.92 um (8.24 mm²), placed unrotated, long side
north. The core holds 7,833 sites by 828 rows and lies 10.12 um inside the
west and east edges and 10.88 um inside the south and north edges. The pins
are met2 rectangles 0.28 um wide and 1.0 um deep on the north and south
edges, in the order of the 1.6:1 block. Positions are pin centres from the
block's lower-left corner, read from the abstract LEF of handoff-14.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, in order
     - Count
     - Position (um)
   * - North
     - Lane 0: ``lane0_clk``, ``lane0_data[0..15]``, ``lane0_ctrl[0..1]``,
       ``lane0_valid``, west to east, at a 12.0 um pitch
     - 20
     - x = 411.93 to 640.09
   * - North
     - Lane 1, in the same order
     - 20
     - x = 1,268.91 to 1,497.07
   * - North
     - Lane 2, in the same order
     - 20
     - x = 2,126.35 to 2,354.51
   * - North
     - Lane 3, in the same order
     - 20
     - x = 2,983.33 to 3,211.49
   * - North
     - ``out_data[0..31]``, ``out_valid``, ``out_ready``, ``out_sof``,
       ``out_eol``, west to east
     - 36
     - x = 3,235.41 to 3,336.15
   * - North
     - ``hclk``, ``hresetn``, ``hsel``, ``haddr[0..11]``, ``htrans[0..1]``,
       ``hwrite``, ``hsize[0..2]``, ``hburst[0..2]``, ``hprot[0..3]``,
       ``hwdata[0..31]``, ``hready``, ``hreadyout``, ``hresp``,
       ``hrdata[0..31]``, west to east
     - 95
     - x = 3,339.37 to 3,610.31
   * - South
     - ``core_clk``, ``rst_n``, ``scan_clk``, ``test_mode``, ``scan_en``,
       ``scan_in[0..7]``, ``scan_out[0..7]``, west to east
     - 21
     - x = 1,711.89 to 1,911.53

The twelve macros stand unturned in four columns of three, lane n's banks
under lane n's pins, with the middle row mirrored about its horizontal
axis. The routing layers, the grid and the abstract's obstructions are those
of ``vitebsk_csm``.

Power
~~~~~

The supply pins are 81 met5 straps for ``VDD`` and 82 for ``VSS``, each from
x = 10.12 um to x = 3,613.30 um. As for the other layouts, the chip must carry
its met5 to both ends of every strap, and sign-off feeds each supply at
exactly those 326 points.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Power at ss_100C_1v60, workload activity, 86.4 MHz
     - 94.01 mW
     - Sign-off run release-13
   * - Of it, the clock network / registers / other logic / SRAMs
     - 10.03 / 8.63 / 1.81 / 73.54 mW
     - Sign-off run release-13
   * - Static IR drop at that feed, worst rail
     - 0.35% (5.7 mV) of 1.60 V, limit 3%
     - Sign-off run release-13

The SRAM figure is the SRAMs' Liberty power on the workload with each clock
pin gated by its port's select, and the fixed 6 mW per macro, 72 mW for
twelve.

Clocks
~~~~~~

The clock roots stand at their pins as in ``vitebsk_csm``. Each of the 24
SRAM clock pins has a gate of its own, 14.3 to 23.9 um from it. The register
file's core side stands in the middle of the gap between the first and
second macro rows under column 2, 2.1 mm from the ``core_clk`` root, and its
handshake with the AHB-Lite bridge at the north-east crosses clock domains
as in the block.

.. list-table::
   :header-rows: 1

   * - Clock
     - Earliest / insertion / skew at ss (ns)
     - Mean arrival at ss (ns)
     - Insertion / skew at ff (ns)
   * - ``core_clk``
     - 2.719 / 3.244 / 0.524
     - 2.994
     - 1.260 / 0.263
   * - ``lane0_clk`` to ``lane3_clk``
     - 1.623 to 1.671 / 1.832 to 1.900 / 0.203 to 0.229
     - 1.724 to 1.774
     - 0.661 to 0.685 / 0.090 to 0.099
   * - ``hclk``
     - 2.260 / 2.533 / 0.273
     - 2.403
     - 0.915 / 0.099

The figures are those of the clock-tree report of handoff-14 and the means
those of its timing report at ss. The core tree meets the derivative's
insertion goal of 3.30 ns, and its skew goal is open (see the introduction).
It keeps 76 ps of its 0.6 ns skew limit and 256 ps of its 3.5 ns insertion
limit at ss, and the SRAM clock pins arrive 0.051 ns before to 0.087 ns
after the registers' median late arrival of 3.143 ns. 1,393 ``core_clk``
sinks hang behind 99 gates, and the 75 register gates take their clock from
14 taps, all ``clkbuf_16``. The port budgets count from the mean arrivals above, which
are later than the 1.6:1 block's (2.866 ns for ``core_clk``, 1.653 ns for
``hclk``). The cause of the later ``hclk`` tree was not looked into.

Port timing
~~~~~~~~~~~

Slack at the ports at 11.574 ns, functional mode, from the hand-off timing
reports of handoff-14 at ss and ff:

.. list-table::
   :header-rows: 1

   * - Interface
     - Setup at ss (ns)
     - Hold at ff (ns)
     - Worst setup path at ss
   * - Lane 0 to 3 inputs
     - +2.059 to +2.394
     - +1.048 to +1.130
     - ``lane2_valid`` into ``u_lane2_rx.g_entry[4].u_gate``
   * - Merged outputs
     - +3.496
     - +0.340
     - ``u_framer.out_data_q[30]`` to ``out_data[30]``
   * - ``out_ready``
     - +1.835
     - +0.330
     - ``out_ready`` into ``u_framer.fifo_count_q[1]``
   * - AHB-Lite inputs, ``hresetn``
     - +7.331, +8.498
     - +0.266, +0.273
     - ``hwdata[4]`` into ``u_regs.u_bridge.held_wdata[4]``
   * - AHB-Lite outputs
     - +7.505
     - +0.528
     - ``u_regs.u_bridge.hrdata[24]`` to ``hrdata[24]``
   * - ``rst_n``
     - +5.192
     - no timed path
     - ``rst_n`` into ``u_lane0_reset_sync.meta_q``

Store depth and window
~~~~~~~~~~~~~~~~~~~~~~

Each lane stores 12 chunks of 120 words and the 32-word PPS of two frames in
three banks, 1,504 of 1,536 words. A lane held back by exactly 4 line times is kept, and
a lane is dropped when another reaches a depth of 6 lines more than it. A
lane that keeps sending while it is 4.67 to 5.0 line times late lets the
on-time lanes' stores fill first, so the full-store rule can drop on-time
lanes instead (the block has the same band at 2.67 to 3.0 line times).
Software that watches ``ERROR.skew`` should expect this within the band.

Spare cells
~~~~~~~~~~~

The derivative holds 68 islands with the mix of ``vitebsk_csm``, 1,156
spares and 68 tie cells: in the lane bands, over each column and where each
channel meets the north band, beside each macro row and where each channel
crosses each gap, in the west and east half of each gap under each column,
and in the south band. The ECO stage moves island ``ch4north`` six rows
(16.32 um) and island ``north3`` two rows (5.44 um) south of their planned
places, and every register then lies within 295.8 um of an island
(spare-cell report of release-13). ``spare_clocks.rpt`` names a source net
for the clock gate of 64 of the 68 islands, and 16 of them lie 720 to
1,684 um from theirs (``ch0south`` the farthest). For ``lane2w``,
``lane2e``, ``lane3w`` and ``lane3e`` no net of their lane's tree leads its
registers by 0.33 to 0.60 ns, so a gate there takes its clock as the fix
decides.

Views
~~~~~

``make handoff BLOCK=vitebsk_csm_deep`` writes the views of the table above
into ``build/vitebsk_csm_deep/handoff`` with the constraints and port timing
of the 86.4 MHz grade only (``vitebsk_csm_func_86.sdc``,
``timing_CORNER_86.rpt``), 19 files in all, and its Liberty model and abstract
come from that grade's session. ``make read-back BLOCK=vitebsk_csm_deep``
timed the test top against the abstract and models and against the routed
netlist. In the read-back of handoff-14 they agreed within 17 ps at ss and
5 ps at ff. A register clocked at the port with no tree of its own missed
hold on ``out_ready`` by 0.85 ns at ss and 0.50 ns at ff, and on ``haddr[2]``
by 0.02 ns at ff, where it met hold at ss. One launching ``lane1_ctrl[1]``
with no delay outside, below the lanes' 1.5 ns minimum budget, met hold at
both corners, by 5 ps at ff.

