gate-1: the lane gate enables between release 1.3 and release 1.4
==================================================================

At 86.4 MHz the worst setup path of ``func`` at ss in release 1.4 is a lane
clock path, ``lane3_ctrl[1]`` into the enable of
``u_lane3_rx.g_entry[5].u_gate`` at +1.451 ns. In release 1.3 the worst path
of the same class was +2.045 ns. The lane clocks, the lane input budget and
the RTL did not change between the releases. We timed both routed layouts
path by path, followed the path cells through the flow's stages and laid out
two trials to find where the 0.594 ns went.

What was run
------------

Release 1.3 was rebuilt from commit 450b37a in a fresh clone with its own
build folder (``make layout``, 2 minutes at 8 threads). The final DEF is byte
for byte that of run signoff-6 (MD5 75029611a7e847dd1befc2b0447f8e67). We
timed it with sign-off at 11.574 ns.

::

   signoff run signoff/vitebsk_csm.toml --only timing -j 8 --out $W/so13

It passed all eight checks of the group with ``setup_slack_ns=1.5977``, the
figure of signoff-6. Release 1.4 was not rebuilt. We read the layout, the
parasitics and the sign-off outputs of the clean checkout of commit 5736798
that run signoff-7 records (final DEF MD5 a93df0f6f17570d1bde21cd6f9a82a12).

Two trials tested the flow's setup margin and the synthesis period one at a
time. Each ran ``make layout`` and the same sign-off timing group in a clone
of its own.

- Trial A is commit 450b37a with ``setup_margin`` lowered from 1.35 to
  0.15 ns in the flow settings. It keeps release 1.3's synthesis at
  11.574 ns, so the margin is the only change.
- Trial B is commit 5736798 synthesized as it stands at 10.0 ns. Its layout
  ran with ``core_period_ns`` set to 11.574 and with ``make layout -o
  build/flow/synth/vitebsk_csm.v``, so it keeps release 1.4's netlist and
  margin and repairs at 86.4 MHz. The netlist is byte for byte that of
  release 1.4.

Every layout was then timed in OpenROAD as sign-off times it: its exported
database and SPEF, the checkout's ``constraints/func.sdc`` with
``CORE_PERIOD_NS=11.574``, propagated clocks, on-chip variation and the
clock-gating checks. One session was run for each layout and corner, at ss
and ff.

::

   scripts/gate/run_gate_paths.sh $W $R14  # gate_paths.tcl, 8 sessions, 8 min
   python3 scripts/gate/compare_gates.py $W/out r13 r14 r13m r14s
   python3 scripts/gate/stage_cells.py $W/out/r14_ss/cells.tsv r14 gate_enable \
       3_place.def 4_cts.def 5_1_global_route.def 6_final.def --lane 3
   openroad -no_splash -no_init -exit scripts/gate/synth_paths.tcl  # each netlist

For each lane the scripts write out the worst enable path into the eight
buffer-entry gates at ss and ff, with its full clock paths, and each gate's
own worst path. They also write the worst path from the lane inputs into any
other endpoint and the worst hold path from the lane inputs. The delay of
every cell and wire on these paths is recorded, together with the early clock
arrival at the gates, the buffer entries and the write-side registers. The
hold and delay cells in the fan-out cone of each lane input, up to the first
register or gate, are counted as well.

The timer reads +1.4509 ns on release 1.4's worst path, the figure of
sign-off's own report, and +2.0446 ns on release 1.3's worst, the figure of
run speed-1.

The four scripts that read results were each seen to fail once on a bad
input. A cut-off path table, a DEF without components, a missing sign-off
folder and a missing netlist each stopped their script with exit status 1.

Before and after
----------------

The worst gate enable of each lane at ss and ff. The data path counts from
the outside delay of 7.0 ns at the pin. The capture clock is the gate's early
clock arrival as the setup check takes it, and the setup time is that of the
gate cell. Delay cells are the hold and delay cells on the path.

.. list-table::
   :header-rows: 1

   * - Lane
     - Release
     - Slack ss (ns)
     - Slack ff (ns)
     - Data path ss (ns)
     - Capture clock ss (ns)
     - Gate setup ss (ns)
     - Cells
     - Delay cells
     - Path
   * - 0
     - 1.3
     - +2.208
     - +4.886
     - 4.278
     - 0.864
     - 0.307
     - 9
     - 0
     - ``lane0_valid`` into ``g_entry[5]``
   * - 0
     - 1.4
     - +2.216
     - +4.812
     - 4.221
     - 0.869
     - 0.360
     - 14
     - 0
     - ``lane0_valid`` into ``g_entry[4]``
   * - 1
     - 1.3
     - +2.045
     - +4.840
     - 4.402
     - 0.821
     - 0.303
     - 10
     - 0
     - ``lane1_ctrl[0]`` into ``g_entry[4]``
   * - 1
     - 1.4
     - +1.749
     - +4.734
     - 4.646
     - 0.794
     - 0.329
     - 12
     - 0
     - ``lane1_ctrl[1]`` into ``g_entry[5]``
   * - 2
     - 1.3
     - +2.637
     - +4.941
     - 3.796
     - 0.831
     - 0.327
     - 8
     - 0
     - ``lane2_ctrl[0]`` into ``g_entry[3]``
   * - 2
     - 1.4
     - +1.710
     - +4.692
     - 4.758
     - 0.959
     - 0.420
     - 13
     - 0
     - ``lane2_ctrl[0]`` into ``g_entry[7]``
   * - 3
     - 1.3
     - +2.361
     - +4.848
     - 4.010
     - 0.751
     - 0.309
     - 11
     - 0
     - ``lane3_ctrl[1]`` into ``g_entry[6]``
   * - 3
     - 1.4
     - +1.451
     - +4.547
     - 5.014
     - 0.824
     - 0.288
     - 16
     - 0
     - ``lane3_ctrl[1]`` into ``g_entry[5]``

The same endpoints compare alike. ``u_lane3_rx.g_entry[5]`` goes from +2.564
ns with 10 cells to +1.451 ns with 16 cells, and ``u_lane2_rx.g_entry[7]``
from +2.694 to +1.710 ns. The worst path from the lane inputs into a register
went from +2.701 ns in lane 1 to +1.630 ns in lane 3 (``lane3_ctrl[1]``
into ``u_lane3_rx.write_pointer_q[3]``). The gate enables stay the worst
lane paths in both releases.

Cause
-----

The class lost 0.594 ns, and the data path accounts for all of it.

.. list-table::
   :header-rows: 1

   * - Term (worst of the class)
     - Release 1.3, lane 1
     - Release 1.4, lane 3
     - Change in slack (ns)
   * - Data path
     - 4.402
     - 5.014
     - -0.612
   * - Capture clock at the gate
     - 0.821
     - 0.824
     - +0.003
   * - Gate setup time
     - 0.303
     - 0.288
     - +0.015
   * - Uncertainty and pessimism
     - 0.400, 0
     - 0.400, 0
     - 0
   * - Slack
     - +2.045
     - +1.451
     - -0.594

We tested each candidate cause against these numbers.

- Hold cells play no part. No gate-enable path of either release holds a hold
  or delay cell. The cones of all 76 lane inputs hold no ``dlygate`` or
  ``clkdlybuf`` cell in either layout. They hold three ``clkbuf_1`` hold
  cells in release 1.3 (two in lane 0, one in lane 3) and four in release 1.4
  (all in lane 0). The lane inputs do not need any. Their worst hold slack
  is +1.09 to +1.21 ns at ff and +0.60 to +0.98 ns at ss in both releases.
- The gate's clock arrival is early, but it did not change. In every layout
  the gates see the lane clock 0.75 to 0.86 ns before the lane's registers,
  at 0.75 to 0.96 ns against 1.58 to 1.79 ns. A gate stands at the top of the
  tree beneath it, so its enable always has about 0.8 ns less of the cycle
  than a register input. The worst gate's arrival moved by 3 ps, and lane
  3's by 72 ps in its favour.
- Placement did not move the path. Lane 3's pins sit at x = 2,857 um on the
  north edge and its receiver logic at x = 2,215 to 2,270 um in both
  releases, and the wires after the crossing total 11 to 44 ps in every path.
- Synthesis at 10.0 ns does not deepen the enable cones by itself. Timed at
  ss without wires and with ideal clocks, the worst synthesized enable is
  +2.367 ns in release 1.3 (lane 1) and +2.724 ns in release 1.4 (lane 3).
  The cones of lanes 0 and 3 are 0.40 and 0.26 ns slower than before, and
  those of lanes 1 and 2 are 0.38 and 0.25 ns faster.
- Repair to the lower setup margin is the cause. Every setup repair in the
  flow spends slack beyond the setup margin on smaller cells and rebuilt
  logic. Release 1.3's margin of 1.35 ns kept every lane path above it.
  Release 1.4's margin of 0.15 ns leaves the lane paths open to that
  spending, although their clock did not change.

The flow's own reports show the spending stage by stage. At placement the
clocks are ideal, so the gate's 0.8 ns of arrival is not yet credited.

.. list-table::
   :header-rows: 1

   * - Worst lane-clock setup slack, flow's own timing at ss (ns)
     - Placement
     - Clock tree
     - Global route
     - Final
   * - Release 1.3, margin 1.35
     - +1.661 to +1.914
     - +2.404 to +2.753
     - +1.947 to +2.444
     - +1.911 to +2.596
   * - Release 1.4, margin 0.15
     - +0.095 to +1.335
     - +0.640 to +2.502
     - +1.185 to +2.189
     - +1.407 to +2.030

Lane 3's path in release 1.4 shows the mechanism cell by cell. The crossing
from the pin to the receiver runs about 800 um, 600 um west and 200 um south.
After the clock-tree stage's repair it held a ``clkbuf_1`` input buffer, an
``inv_2``, an ``inv_1`` and two ``buf_4``, at +0.640 ns in the flow's
estimate. The repair after global route
sized them up to ``buf_6``, ``inv_8``, ``inv_4`` and two ``buf_12``. It also
rebuilt the logic behind them into five cells that did not exist before. The
crossing stayed at five cells. In release 1.3 a single ``buf_12`` input
buffer, sized at the clock-tree stage, drove the whole wire.

.. list-table::
   :header-rows: 1

   * - Lane 3's worst data path at ss (ns)
     - Release 1.3
     - Release 1.4
     - Change
   * - Drive of the pin
     - 0.219
     - 0.182
     - -0.037
   * - Crossing from the pin (cells)
     - 0.507 (1)
     - 1.146 (5)
     - +0.639
   * - Logic cells
     - 1.643
     - 2.159
     - +0.516
   * - Buffers within the logic
     - 1.630
     - 1.508
     - -0.122
   * - Wires after the crossing
     - 0.012
     - 0.019
     - +0.007
   * - Data path
     - 4.011
     - 5.014
     - +1.004

Of the 16 cells of release 1.4's path, three come from synthesis and one is
the port buffer that placement adds. Repair rebuilt the other logic into five
cells and inserted seven buffers, 1.835 ns of rebuilt logic and 1.914 ns of
buffers. Release 1.3's path of 11 cells held three synthesis cells, three
rebuilt cells and four inserted buffers.

The trials split the class loss between the margin and the rest.

.. list-table::
   :header-rows: 1

   * - Layout, worst gate enable at ss (ns)
     - Lane 0
     - Lane 1
     - Lane 2
     - Lane 3
     - Class
     - Class at ff
   * - Release 1.3 (synthesis and repair at 11.574 ns, margin 1.35)
     - +2.208
     - +2.045
     - +2.637
     - +2.361
     - +2.045
     - +4.840
   * - Trial A (synthesis and repair at 11.574 ns, margin 0.15)
     - +2.187
     - +1.677
     - +2.653
     - +1.793
     - +1.677
     - +4.752
   * - Trial B (synthesis at 10.0 ns, repair at 11.574 ns, margin 0.15)
     - +1.526
     - +1.255
     - +1.570
     - +1.142
     - +1.142
     - +4.498
   * - Release 1.4 (synthesis and repair at 10.0 ns, margin 0.15)
     - +2.216
     - +1.749
     - +1.710
     - +1.451
     - +1.451
     - +4.547

The margin alone takes the class from +2.045 to +1.677 ns, which is 0.368 ns
or 62% of the loss, and lane 3 from +2.361 to +1.793 ns. The remaining
0.226 ns comes with the synthesis at 10.0 ns and the layout that repair makes
of it. That part is not a fixed amount. Trial B differs from trial A in its
netlist alone, since the two commits lay out with the same flow and settings,
and it lands 0.535 ns lower, although the unwired netlist times
0.36 ns better on the class. We read it as the spread of where repair stops
spending under a low margin, not as deeper logic. Once the margin is low,
the three layouts end their worst gate enables between +1.1 and +1.7 ns,
and nothing in the flow holds them above 0.15 ns.

For the derivative
------------------

The implementation plan (Derivative in a square slot, Expected timing) puts
the derivative's lane gate enables at about +1.5 ns because the receivers sit
at their pins. The numbers here suggest the following.

- The lane paths should be kept out of repair's slack spending. While one
  margin of 0.15 ns serves every clock, the gate enables land wherever repair
  stops, and three runs here spread the worst by about 0.5 ns. One way is to
  repair with a lane input delay about 1.2 ns above sign-off's budget, which
  would keep roughly what the 1.35 ns margin kept in release 1.3. Another is
  to keep area recovery off the lane cones. Either can be judged early on
  the flow's placement-stage lane slack, which read +0.095 ns for lane 3 in
  release 1.4.
- Receivers at their pins remove lane 3's long crossing. The crossing of
  about 800 um cost 0.51 ns in release 1.3 and 1.15 ns in release 1.4.
  Lanes 0 to 2, whose pins lie near their logic, cross in 0.37 to 0.66 ns,
  and all four lanes should come to that.
- Shorter lane trees cost the gate enables slack one for one. The lane
  inputs are timed against the pin, so the gate's clock arrival, now 0.75 to
  0.96 ns at ss, counts as credit. The plan expects 1.5 to 1.7 ns of
  insertion, about 1.0 ns of it beneath the gates. That would put the gates
  at about 0.5 to 0.7 ns and take about 0.1 to 0.4 ns from every gate enable.
- No hold pads should be needed on the lane inputs. Their hold slack is
  +1.09 ns or more at ff without pads, and a shorter tree adds to it. The
  plan's remark (Derivative in a square slot, Clocks) that hold repair still
  pads the lane inputs does not hold for either release, and the derivative
  should check it again rather than budget for pads.

Not run or not settled
----------------------

- Each configuration was laid out once. The flow repeats a layout exactly,
  but trials A and B show that a small change of input moves the gate
  enables by about 0.5 ns. The split of the last 0.226 ns between synthesis
  at 10.0 ns and repair at 10.0 ns is therefore not settled.
- The proposed fix was not tried. No run used a lane-only margin or a larger
  lane input delay in repair.
- Trial A fails sign-off's electrical check (four pins over the 0.75 ns slew
  limit at ss, worst 1.136 ns), and its core setup slack fell to +0.498 ns.
  Trial B passed the timing group with +0.631 ns. Both serve only for the
  lane figures.
- Sign-off ran only its timing group on release 1.3 and the trials. Release
  1.4's sign-off outputs were read as they stand, and its flow was not run
  again.
- The tt corner was not examined. ``make speed-classes`` and ``make
  hold-kinds`` were not run. The class and hold figures come from the scripts
  above, and their agreement with sign-off was checked on the two worst paths
  only.
- We did not trace which paths the four ``clkbuf_1`` hold cells in lane 0's
  cone serve. No lane input path needs one.
- The unwired synthesis timing leaves out placement and wires, so it only
  compares the two netlists' logic.
- The derivative's figures above were estimates from these layouts, made
  before the derivative was laid out. Its measured figures are in run
  signoff-8.

The scripts of this run (``gate_paths.tcl`` with ``gate_setup.tcl``,
``run_gate_paths.sh``, ``synth_paths.tcl``, ``stage_cells.py`` and
``compare_gates.py``) are in ``scripts/gate``. ``$W`` stands for the run's
own folder outside the repository, which held the clones, their build
folders and the outputs, and ``$R14`` for the clean checkout of signoff-7.
