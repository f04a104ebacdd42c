Vitebsk-CSM integration notes
=============================

Vitebsk-CSM is one flat sky130hd block, ``vitebsk_csm``, with eight
sky130_sram_2kbyte_1rw1r_32x512_8 macros. It sits below the link layer and
the output serializer, which abut its north edge, and it is fed, clocked and
reset by the chip. These notes give the chip team what it needs to place,
power, clock, reset, time and test the block.

Figures come from the hand-off run handoff-2 at commit c60a511 (``make
handoff``), unless a row names another run. This is the layout of release
1.0.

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
   * - Power at ss_100C_1v60, workload activity
     - 106.78 mW
     - Whole sign-off signoff-3, commit c60a511
   * - Static IR drop at that feed, worst rail
     - 1.17% (18.7 mV) of 1.60 V, limit 3%
     - Whole sign-off signoff-3, commit c60a511

Both figures rest on the SRAM power that Liberty and the specification's
6 mW per macro give, so they are estimates.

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
     - 11.574 ns (86.4 MHz)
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
     - 2.299 / 2.741 / 0.442 / 2.508
     - 1.276 / 1.536 / 0.260 / 1.410
     - 0.864 / 1.049 / 0.185 / 0.963
   * - ``lane0_clk``
     - 1.629 / 1.889 / 0.260 / 1.760
     - 0.866 / 1.008 / 0.142 / 0.941
     - 0.568 / 0.662 / 0.094 / 0.619
   * - ``lane1_clk``
     - 1.362 / 1.625 / 0.263 / 1.487
     - 0.732 / 0.886 / 0.154 / 0.817
     - 0.486 / 0.594 / 0.108 / 0.546
   * - ``lane2_clk``
     - 1.509 / 1.771 / 0.262 / 1.633
     - 0.807 / 0.943 / 0.136 / 0.874
     - 0.537 / 0.628 / 0.092 / 0.583
   * - ``lane3_clk``
     - 1.376 / 1.651 / 0.274 / 1.505
     - 0.750 / 0.897 / 0.147 / 0.822
     - 0.503 / 0.603 / 0.100 / 0.551
   * - ``hclk``
     - 1.243 / 1.426 / 0.183 / 1.332
     - 0.667 / 0.765 / 0.099 / 0.717
     - 0.443 / 0.517 / 0.074 / 0.478
   * - ``scan_clk`` (shift)
     - 4.312 / 5.120 / 0.808 / not reported
     - not reported
     - 1.565 / 1.966 / 0.402 / not reported

The ss and ff figures are those of the clock-tree report of handoff-2 and
agree to the picosecond with the hand-off timing reports of the same run,
which also give the tt column and the means.

The lane inputs are timed against the lane clock at the block's pin, and the
lane trees are inside the timing models. The chip therefore balances each
forwarded lane clock against its own data only, from the link layer to the
pins, and never against ``core_clk``. The merged output, ``out_ready`` and
the AHB-Lite ports count from the mean arrival of ``core_clk`` or ``hclk``
inside the block. The chip's registers on those ports should be clocked
near that mean, about 2.51 ns for ``core_clk`` and 1.33 ns for ``hclk`` at
ss, or the budgets below move by the difference. In the read-back of
handoff-2, a register clocked at the port with no tree of its own met hold on
``out_ready`` by only 0.189 ns at ss and missed it by 0.164 ns at ff.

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

The budgets outside the block are those of the functional constraints. The
slack is what the routed block leaves inside those budgets, from the hand-off
timing reports of handoff-2 (functional mode, derates included).

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget outside, max / min (ns)
     - Counted from
     - Setup slack, ss / ff (ns)
     - Hold slack, ss / ff (ns)
   * - Lane 0 inputs
     - 7.0 / 1.5
     - ``lane0_clk`` at the pin
     - 3.418 / 5.221
     - 1.049 / 1.263
   * - Lane 1 inputs
     - 7.0 / 1.5
     - ``lane1_clk`` at the pin
     - 3.330 / 5.138
     - 1.028 / 1.209
   * - Lane 2 inputs
     - 7.0 / 1.5
     - ``lane2_clk`` at the pin
     - 3.540 / 5.226
     - 0.816 / 1.147
   * - Lane 3 inputs
     - 7.0 / 1.5
     - ``lane3_clk`` at the pin
     - 3.191 / 5.171
     - 1.222 / 1.287
   * - Merged output
     - 5.2 / 0.0
     - Mean ``core_clk`` arrival
     - 2.639 / 4.817
     - 1.773 / 0.562
   * - ``out_ready``
     - 5.8 / 0.0
     - Mean ``core_clk`` arrival
     - 1.565 / 4.203
     - 1.386 / 0.374
   * - AHB-Lite inputs
     - 9.0 / 0.0
     - Mean ``hclk`` arrival
     - 7.646 / 9.484
     - 0.865 / 0.285
   * - ``hresetn`` (recovery, removal)
     - 9.0 / 0.0
     - Mean ``hclk`` arrival
     - 8.428 / 9.642
     - 1.101 / 0.437
   * - AHB-Lite outputs
     - 9.0 / 0.0
     - Mean ``hclk`` arrival
     - 7.913 / 9.565
     - 1.494 / 0.485
   * - ``rst_n``
     - at most 8.0 to the reset synchronizers
     - Asynchronous
     - 4.628 / 6.849
     - not checked
   * - ``scan_in``, ``scan_out`` (idle)
     - 2.0 / 0.0
     - Mean arrival of the chain's clock
     - not reported
     - not reported

With the slack above spent, the data of the worst lane at ss may change as
early as 0.68 ns and settle as late as 10.19 ns after its clock edge at the
pin. ``hresp`` is tied to OKAY and has no timing arc.

The timing models leave out the exceptions that end on inner pins, so they
time ``rst_n`` as a synchronous input of ``core_clk`` and the lane clocks,
with setup and hold checks. At the chip, give the block's ``rst_n`` pin
``set_false_path -hold`` and a ``set_max_delay`` bound, as the block does
inside, or the hold check against ``core_clk`` asks up to 1.49 ns (ss) that
the reset does not need.

Constraints by mode
-------------------

The block has two modes. Every exception below has its reason written above
it in the block's constraints, and the hand-off carries each mode as the
timer resolved it. Neither mode has clock groups, multicycle paths or a
blanket false path. The crossing check, the timing and the electrical checks
named as covers passed in the whole sign-off signoff-3. The Gray-bus report
is that of handoff-2, and the bench runs are the top-level bench's.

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
     - The SRAM address and mask pins carry a 0.04 ns limit that no cell
       meets at ss, and are held to half of the cells' 1.5 ns instead
     - Sign-off's electrical check, which lists those pins as macro pins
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
   * - 5, 6, 7
     - ``core_clk``
     - 1,117, 1,118, 1,117

The chains hold all 4,743 flops (scan chain report of handoff-2's layout).
The chip connects each ``scan_in`` and ``scan_out`` to its test controller,
drives ``scan_clk``, ``scan_en`` and ``test_mode`` from it, and holds
``test_mode`` and ``scan_en`` low in functional operation. In the flow's
final timing report of handoff-2's layout, shift mode leaves 15.864 ns of
setup slack and 0.491 ns of hold slack at ss, and 17.577 ns and 0.138 ns at
ff. The scan shift simulation passed on every chain of commit c60a511's final
netlist (run signoff-3).

SRAM timing
-----------

The SRAM macro has a typical timing view only, and the block derates it by
10% at every corner. Every figure on a path through a macro, and every arc
of the timing models that passes one, is therefore an estimate.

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
     - ``vitebsk_csm_func.sdc``, ``vitebsk_csm_shift.sdc``
     - The hand-off session at ss, as the timer resolved them, with the mean
       clock arrivals turned into reference pins
   * - Timing models
     - ``vitebsk_csm_ss_100C_1v60.lib``, ``vitebsk_csm_tt_025C_1v80.lib``,
       ``vitebsk_csm_ff_n40C_1v95.lib``
     - One session a corner, functional mode, without the driving cells
   * - Parasitics
     - ``vitebsk_csm_ss_100C_1v60.spef``, ``vitebsk_csm_tt_025C_1v80.spef``,
       ``vitebsk_csm_ff_n40C_1v95.spef``
     - The kit's maximum, nominal and minimum extraction rules
   * - Reports
     - ``gray_bus.rpt``, ``clock_tree.rpt``, ``timing_*.rpt``
     - The Gray-bus and clock-tree reports of the routed layout, and each
       corner's clock arrivals and port slack

In the read-back of handoff-2 the block's 5% derates were applied at the top,
to the models as to any cell, and the models then matched the routed netlist
within 14 ps at ss and 5 ps at ff. The chip should apply its derates to the
models the same way.

The following were not checked.

- Shift mode has no timing model. Capture, with ``test_mode`` high and
  ``scan_en`` low, is not a mode of the constraints and is not timed.
- The tt views were written but not read back.
- The GDS, DEF and database were not read by another tool.
- The read-back covered one port of each interface, with no wire of the test
  top estimated.
