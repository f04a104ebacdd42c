Runs
====

One row for each run that decided something. Timing is at ss_100C_1v60 with
5% OCV and the constraints of the commit named, with ideal clocks before the
clock tree. Hold is reported from the clock tree on, as the worst over the ss,
tt and ff corners. Area is the standard-cell
area without taps and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Core WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - place-1
     - 33924e5
     - placement
     - +1.229
     - 0
     - not run
     - not run
     - not run
     - 22,456
     - 208,248
   * - route-1
     - 31802ec
     - GDS and whole sign-off
     - +1.332
     - 0
     - -0.573 (shift)
     - not recorded
     - 0
     - 24,559
     - not recorded
   * - route-2
     - 4dca7d1
     - GDS
     - +1.077
     - 0
     - +0.131
     - 1
     - 0
     - 24,494
     - 286,475
   * - route-3
     - 2dc177e
     - GDS
     - +1.643
     - 0
     - +0.134
     - 0
     - 0
     - 24,597
     - 290,484
   * - signoff-1
     - 20de42c
     - whole sign-off, PASS
     - +1.643
     - 0
     - +0.134
     - 0
     - 0
     - 24,597
     - 290,484
   * - signoff-2
     - d9fc5ee
     - whole sign-off, PASS
     - +1.525
     - 0
     - +0.139
     - 0
     - 0
     - 24,199
     - 288,070
   * - clock-1
     - 2dc177e
     - clock tree trials
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - not recorded
   * - clock-2
     - d9fc5ee
     - GDS
     - +1.501
     - 0
     - +0.137
     - 0
     - 0
     - 24,199
     - 288,070
   * - handoff-1
     - 2522095
     - hand-off views, read back
     - +1.501
     - 0
     - +0.137
     - 1
     - 0
     - 24,199
     - 288,070
   * - clock-3
     - d1c932f
     - GDS and own checks
     - +1.546
     - 0
     - +0.138
     - 0
     - 0
     - 24,444
     - 290,594
   * - signoff-3
     - c60a511
     - GDS, whole sign-off and own checks, clean checkout
     - +1.614
     - 0
     - +0.140
     - 0
     - 0
     - 24,444
     - 290,594
   * - handoff-2
     - c60a511
     - hand-off views, read back
     - +1.614
     - 0
     - +0.140
     - 0
     - 0
     - 24,444
     - 290,594
   * - release-1
     - c60a511
     - release run on the signoff-3 layout
     - +1.614
     - 0
     - +0.140
     - 0
     - 0
     - 24,444
     - 290,594
   * - signoff-4
     - 12b538b
     - GDS, whole sign-off and own checks with the spare islands, clean checkout
     - +1.290
     - 0
     - +0.118
     - 1
     - 0
     - 25,215
     - 295,601
   * - handoff-3
     - e65e4e6
     - hand-off views, read back, on the signoff-4 layout
     - +1.290
     - 0
     - +0.118
     - 1
     - 0
     - 25,215
     - 295,601
   * - release-2
     - 12b538b
     - release run on the signoff-4 layout
     - +1.290
     - 0
     - +0.118
     - 1
     - 0
     - 25,215
     - 295,601
   * - spare-2
     - 12b538b and changes not committed
     - sign-off's slack, electrical and clock checks, own checks; not released
     - +1.507
     - 0
     - +0.115
     - 3
     - 0
     - not recorded
     - not recorded
   * - eco-1
     - 112f528 and ECO files not yet committed
     - first metal-only ECO, final timing report; 4 pins over the slew limit
     - +1.263 (flow's report)
     - 0
     - +0.116 (flow's report)
     - not run
     - 0
     - 25,215
     - 295,601
   * - signoff-5
     - 76ead15
     - release 1.1 rebuilt and signed off again, metal-only ECO, whole sign-off of both and own checks, clean checkout
     - +1.290
     - 0
     - +0.118
     - not reported (incremental route)
     - 0
     - 25,215
     - 295,601
   * - handoff-4
     - 1371457
     - hand-off views, read back, on the signoff-5 ECO layout
     - +1.290
     - 0
     - +0.118
     - not reported (incremental route)
     - 0
     - 25,215
     - 295,601
   * - release-3
     - 1371457
     - release run on the signoff-5 ECO layout
     - +1.290
     - 0
     - +0.118
     - not reported (incremental route)
     - 0
     - 25,215
     - 295,601
   * - power-2
     - 2bc2302 to e1bd052
     - nineteen trial layouts of revision 1.2 with gated clock trees and repair to margins, working checkout
     - +1.004 to +1.882 (flow)
     - 0
     - not run before trial 14
     - not reported
     - 0
     - 23,694 to 25,602
     - 276,325 to 300,292
   * - signoff-6
     - 4505255
     - revision 1.2 laid out anew, whole sign-off with the power, area, setup and hold goals and own checks, clean checkout
     - +1.598
     - 0
     - +0.075
     - not reported
     - 0
     - 24,125
     - 277,828
   * - handoff-5
     - 4505255
     - hand-off views, read back, on the signoff-6 layout
     - +1.598
     - 0
     - +0.075
     - not reported
     - 0
     - 24,125
     - 277,828
   * - release-4
     - 4505255
     - release run on the signoff-6 layout
     - +1.598
     - 0
     - +0.075
     - not reported
     - 0
     - 24,125
     - 277,828
   * - speed-1
     - 4505255 with the constraints of 3fcccdf
     - signoff-6 layout timed at 10.0 ns
     - +0.072 at 10.0 ns
     - 0
     - +0.075
     - not reported
     - not run
     - 24,125
     - 277,828
   * - signoff-7
     - 5736798
     - GDS and whole sign-off of both grades, from a clean checkout
     - +0.391 at 10.0 ns, +1.451 at 11.574 ns (lane clock)
     - 0
     - +0.080
     - 0
     - 0
     - 24,191
     - 278,894
   * - handoff-6
     - 5736798
     - hand-off views of both grades on the signoff-7 layout
     - +0.391 at 10.0 ns
     - 0
     - +0.080
     - not reported
     - 0
     - 24,191
     - 278,894
   * - release-5
     - 5736798
     - release runs of both grades on the signoff-7 layout
     - +0.391 at 10.0 ns, +1.451 at 11.574 ns (lane clock)
     - 0
     - +0.080
     - not reported
     - 0
     - 24,191
     - 278,894

   * - gate-1
     - 450b37a and 5736798, two trials
     - release 1.3 rebuilt and timed, lane gate enables traced
     - +1.598 at 11.574 ns (release 1.3)
     - 0
     - not reported
     - not reported
     - not run
     - 24,125
     - 277,828
   * - square-1
     - 9fa9c1e to 93a4d79 (working checkout)
     - trial layouts of ``vitebsk_csm_sq`` to GDS, judged at global route
     - from -1.351 at placement to +0.148 (flow) at 10.0 ns
     - 0 in the kept trials
     - +0.105 (flow, shift ff)
     - 4,633 edges down to 3
     - 0
     - 23,878
     - 271,035
   * - signoff-8
     - 93a4d79, checks of the derivative at b74060e
     - GDS and whole sign-off of both layouts and three configurations, from a clean checkout
     - +0.391 (1.6:1) and +0.341 (derivative) at 10.0 ns
     - 0
     - +0.080 (1.6:1), +0.059 (derivative)
     - 0 (1.6:1), 3 met1 edges (derivative)
     - 0
     - 24,191 and 23,878
     - 278,894 and 271,035
   * - handoff-7
     - 93a4d79 (working checkout, layout byte for byte signoff-8's)
     - hand-off views of the derivative
     - +0.341 at 10.0 ns
     - 0
     - +0.059
     - not reported
     - 0
     - 23,878
     - 271,035
   * - release-6
     - b74060e
     - release runs of the three configurations on the signoff-8 layouts
     - +0.391 (1.6:1) and +0.341 (derivative) at 10.0 ns
     - 0
     - +0.080 (1.6:1), +0.059 (derivative)
     - not reported
     - 0
     - 24,191 and 23,878
     - 278,894 and 271,035
   * - sram-1
     - d208ee0 to 3aa7378 (working checkout)
     - trial layouts of both layouts with the SRAM clock gates, judged at the tree stage and by
       sign-off's checks on the routed layouts
     - from +1.028 to +1.692 at 11.574 ns (lane gate enable)
     - 0
     - from +0.028 to +0.094 (shift, ff)
     - 2 and 3 edges
     - 0
     - 24,208 and 23,987
     - 277,487 and 274,561
   * - signoff-9
     - 3aa7378
     - GDS and whole sign-off of both layouts and three configurations, from a clean checkout
     - +1.692 at 11.574 ns, +0.302 (1.6:1) and +0.355 (derivative) at 10.0 ns
     - 0
     - +0.094 (1.6:1), +0.122 (derivative)
     - 2 met1 edges (1.6:1), 3 edges (derivative)
     - 0
     - 24,208 and 23,987
     - 277,487 and 274,561
   * - handoff-8
     - 3aa7378 (working checkout, layouts byte for byte signoff-9's)
     - hand-off views of both layouts
     - as signoff-9
     - 0
     - as signoff-9
     - not reported
     - 0
     - 24,208 and 23,987
     - 277,487 and 274,561
   * - release-7
     - 3aa7378 with signoff-9's runs/signoff.csv
     - release runs of the three configurations on the signoff-9 layouts
     - as signoff-9
     - 0
     - as signoff-9
     - not reported
     - 0
     - 24,208 and 23,987
     - 277,487 and 274,561
   * - clock-4
     - db43a95 to 8b0a7f4 (working checkout)
     - trial core trees of both layouts at the tree stage, routed trials to GDS, the derivative's
       clock power trials
     - not recorded
     - 0
     - not recorded
     - 2 and 7 edges down to 1 in the overflow attempts; 5 and 6 in the layouts kept
     - 0
     - not recorded
     - not recorded
   * - signoff-10
     - 8b0a7f4
     - GDS and whole sign-off of both layouts and three configurations, from a clean checkout
     - +1.720 at 11.574 ns, +0.365 (1.6:1) and +0.289 (derivative) at 10.0 ns
     - 0
     - +0.087 (1.6:1), +0.064 (derivative)
     - 5 met1 edges (1.6:1), 6 edges (derivative)
     - 0
     - 24,013 and 24,000
     - 277,735 and 275,049
   * - handoff-9
     - 8b0a7f4 (working checkout, layouts byte for byte signoff-10's)
     - hand-off views of both layouts
     - as signoff-10
     - 0
     - as signoff-10
     - not reported
     - 0
     - 24,013 and 24,000
     - 277,735 and 275,049
   * - release-8
     - 8b0a7f4 with signoff-10's runs/signoff.csv
     - release runs of the three configurations on the signoff-10 layouts
     - as signoff-10
     - 0
     - as signoff-10
     - not reported
     - 0
     - 24,013 and 24,000
     - 277,735 and 275,049
   * - deep-1
     - 81281e5 to d677b05 (working checkout and two copies)
     - the deep-store derivative's outline, capture strips and 20 tree-stage and routed trials
     - +0.353 at 10.0 ns at placement after the capture strips (-0.609 before)
     - 0
     - not recorded
     - 1 or 2 edges in every routed trial
     - 0
     - not recorded
     - 323,130 to 330,762
   * - signoff-11
     - 0d60eb8, and d677b05 for the deep-store layout
     - GDS and whole sign-off of three layouts and four configurations, from a clean checkout
     - +1.720 (1.6:1) and +1.850 (deep-store) at 11.574 ns, +0.365 (1.6:1) and +0.289 (square) at 10.0 ns
     - 0
     - +0.087 (1.6:1), +0.064 (square), +0.076 (deep-store)
     - 5, 6 and 1 edges
     - 0
     - 24,013, 24,000 and 29,291
     - 277,735, 275,049 and 322,875
   * - handoff-10
     - d677b05 (working checkout, layout byte for byte signoff-11's)
     - hand-off views of the deep-store layout at 86.4 MHz
     - as signoff-11
     - 0
     - as signoff-11
     - not reported
     - 0
     - 29,291
     - 322,875
   * - release-9
     - 0d60eb8 and d677b05 with signoff-11's runs/signoff.csv
     - release runs of the four configurations on the signoff-11 layouts
     - as signoff-11
     - 0
     - as signoff-11
     - not reported
     - 0
     - as signoff-11
     - as signoff-11
   * - slew-1
     - 937623a (working checkout)
     - final timing of the three layouts with drivers at the SRAM address pins, sign-off's slack, electrical and power checks
     - +1.659 (1.6:1) and +1.697 (deep-store) at 11.574 ns, +0.289 (1.6:1) and +0.243 (square) at 10.0 ns
     - 0
     - +0.072 (1.6:1), +0.114 (square), +0.086 (deep-store)
     - 1, 2 and 1 edges
     - 0 router markers, no deck run
     - 24,722, 24,628 and 30,287
     - 284,240, 281,257 and 329,879
   * - clock-5
     - 0351b8e to 0669c55 (working checkout)
     - trial layouts of the 1.6:1 block to the tree stage, global route or GDS; sign-off's slack,
       electrical, power and size checks of both grades on the kept one
     - +1.911 at 11.574 ns, +0.403 at 10.0 ns
     - 0
     - +0.108
     - 142 met1 edges (85 before)
     - 0 router markers, no deck run
     - 24,719
     - 285,969
   * - square-2
     - 57d9ab1 to 84ed3f8 (working checkout)
     - trial layouts of the square layout on the mended RTL with the SRAM pin drivers, judged at the tree stage and
       by the clock report, sign-off's slack, electrical, power and size checks
     - +0.127 at 10.0 ns
     - 0
     - +0.088
     - 1 edge
     - 0 router markers, no deck run
     - 24,720
     - 283,797
   * - deep-2
     - a048e82 to 0a6369f (working checkout)
     - nine trial layouts of the deep-store derivative on the mended RTL, sign-off's slack, electrical, power and size checks
     - +1.806 at 11.574 ns
     - 0
     - +0.102 (shift, ff)
     - 2 edges
     - 0 router markers, no deck run
     - 28,838
     - 327,044
   * - release-10
     - d7ae2eb (clean checkout) with its renewed runs/signoff.csv
     - three layouts, their checks, recorded figures and release runs of the four configurations
     - +1.911 and +1.806 at 11.574 ns, +0.403 (1.6:1) and +0.127 (square) at 10.0 ns
     - 0
     - +0.108, +0.108, +0.088 and +0.102
     - 142, 1 and 2 edges
     - 0
     - 24,719, 24,720 and 28,838
     - 285,969, 283,797 and 327,044
   * - handoff-11
     - 8f1f505 and 9577a87 (working checkout, layouts byte for byte release-10's)
     - hand-off views of the three layouts, the 1.6:1 block at both grades
     - as release-10
     - 0
     - as release-10
     - not reported
     - 0
     - 24,719, 24,720 and 28,838
     - 285,969, 283,797 and 327,044
   * - clock-6
     - 2257ae9 to 85b0eb6 (working checkout and worktrees)
     - trial layouts of the three layouts on the RTL of the ahead flags to the tree stage or GDS, the
       project's checks, sign-off's electrical, slack and power checks of the kept 1.6:1 and square
       layouts
     - +1.471 at 11.574 ns, +0.029 (1.6:1) and +0.320 (square) at 10.0 ns
     - 0
     - +0.091 (1.6:1) and +0.058 (square)
     - 2, 4 and 3 edges
     - 0 router markers
     - 24,695, 24,811 and 28,497
     - 284,490, 283,110 and 327,158
   * - release-11
     - ec0f8df and, for the square layout, 85b0eb6 (one clean checkout) with its renewed
       runs/signoff.csv
     - three layouts, their checks, bad cases and hand-off views, recorded figures and release runs of
       the four configurations
     - +1.471 and +1.817 at 11.574 ns, +0.029 (1.6:1) and +0.320 (square) at 10.0 ns
     - 0
     - +0.091, +0.091, +0.058 and +0.087
     - 2, 4 and 3 edges
     - 0
     - 24,695, 24,695, 24,811 and 28,497
     - 284,490, 284,490, 283,110 and 327,158
   * - handoff-12
     - ec0f8df and 85b0eb6 (clean checkout of release-11, same layouts)
     - hand-off views of the three layouts, the 1.6:1 block at both grades
     - as release-11
     - 0
     - as release-11
     - not reported
     - 0
     - 24,695, 24,811 and 28,497
     - 284,490, 283,110 and 327,158
   * - ports-1
     - ec0f8df (release-11's clean build) and 7a31eb5 (working checkout)
     - the ECO stage probed on release 1.10's routed 1.6:1 database, then the 1.6:1 layout to GDS
       with both hold repairs keeping the setup margin, its checks, bad cases and hand-off views,
       and the derivatives' layouts with the new ECO stage
     - +0.231 on ``out_ready`` at 10.0 ns in the hand-off report at ss (-0.097); flow's final
       report +0.157 (-0.055)
     - 0
     - +0.102 (flow, shift mode at ff)
     - 2 edges
     - 0 router markers
     - 24,695
     - 284,490
   * - release-12
     - e8ea693 (one clean checkout) with its renewed runs/signoff.csv
     - three layouts, their checks, bad cases and hand-off views, recorded figures and release runs of
       the four configurations
     - +1.471 and +1.817 at 11.574 ns, +0.315 (1.6:1) and +0.320 (square) at 10.0 ns
     - 0
     - +0.091, +0.091, +0.058 and +0.087
     - 2, 4 and 3 edges
     - 0
     - 24,695, 24,695, 24,811 and 28,497
     - 284,490, 284,490, 283,110 and 327,158
   * - handoff-13
     - e8ea693 (clean checkout of release-12, same layouts)
     - hand-off views of the three layouts, the 1.6:1 block at both grades, with every port budget
       judged
     - as release-12
     - 0
     - as release-12
     - not reported
     - 0
     - 24,695, 24,811 and 28,497
     - 284,490, 283,110 and 327,158
   * - ended-1
     - 84eeb4d to bda4904 (working checkout)
     - the three layouts on the RTL of the ended lane: first layouts with release 1.11's flow, trials
       of the tree stage and from the tree to the ECO stage, clock power trials, then the kept
       layouts to GDS with their checks
     - from -0.298 (1.6:1, 10.0 ns, first layout) to +0.191 (1.6:1), +0.159 (square) and +0.172
       (deep-store), flow's final report at 10.0 ns
     - 0
     - +0.445, +0.563 and +0.584 (flow, ss)
     - 121, 2 and 1 edges
     - 0
     - 24,932, 24,463 and 28,982
     - 285,630, 277,843 and 329,581
   * - release-13
     - bda4904 (one clean checkout) with its renewed runs/signoff.csv; checks-cases at c63f824
     - three layouts, their checks, bad cases and hand-off views, recorded figures and release runs of
       the four configurations
     - +1.843 and +1.827 at 11.574 ns, +0.317 (1.6:1) and +0.283 (square) at 10.0 ns
     - 0
     - +0.114, +0.114, +0.104 and +0.103
     - 121, 2 and 1 edges
     - 0
     - 24,932, 24,932, 24,463 and 28,982
     - 285,630, 285,630, 277,843 and 329,581
   * - handoff-14
     - bda4904 (clean checkout of release-13, same layouts)
     - hand-off views of the three layouts, the 1.6:1 block at both grades, with every port budget
       judged
     - as release-13
     - 0
     - as release-13
     - not reported
     - 0
     - 24,932, 24,463 and 28,982
     - 285,630, 277,843 and 329,581

Records
-------

- place-1.rst: first synthesis and placement of the full RTL.
- route-1.rst: first layout to GDS and first whole sign-off.
- route-2.rst: clock buffer names and repair in the test cones.
- route-3.rst: receiver gates in their regions, tie cells, ECO slew repair.
- signoff-1.rst: first whole sign-off that passes.
- signoff-2.rst: whole sign-off with the new core clock tree.
- clock-1.rst: core clock tree against its insertion and skew targets.
- clock-2.rst: inverters in the tree, SRAM clock pins joined after the build.
- clock-3.rst: lane trees inside their bands, skew targets a tenth inside the limits.
- handoff-1.rst: hand-off views, their checks, and the views read back.
- signoff-3.rst: whole sign-off on the fixed outline, from a clean checkout.
- handoff-2.rst: hand-off views on the signoff-3 layout, and the views read back.
- release-1.rst: the release run of version 1.0.
- signoff-4.rst: whole sign-off with the spare-cell islands, from a clean checkout.
- handoff-3.rst: hand-off views on the signoff-4 layout, and the views read back.
- release-2.rst: the release run of version 1.1.
- spare-2.rst: drive-2 spare flops and delay cells, not released.
- eco-1.rst: the first metal-only ECO of revision 1.2, which tapped two drive-1 gates and broke
  the slew limit, and the fault that the bench may not catch.
- signoff-5.rst: release 1.1 rebuilt and the ECO signed off, from a clean checkout.
- handoff-4.rst: hand-off views on the ECO layout, and the views read back.
- release-3.rst: the release run of version 1.2.
- power-1.rst: the power and area of release 1.2 by class of cell, the baseline of release 1.3.
- power-2.rst: the trial layouts of revision 1.2 with gated clock trees, SRAM clock branches and
  repair to margins.
- signoff-6.rst: revision 1.2 laid out anew and signed off with the goals, from a clean checkout.
- handoff-5.rst: hand-off views on the signoff-6 layout, and the views read back.
- release-4.rst: the release run of version 1.3.
- speed-1.rst: release 1.3's layout timed at 10.0 ns, its endpoints by class of path.
- signoff-7.rst: one layout closed at 100 MHz and signed off at 100 and 86.4 MHz, from a clean
  checkout.
- handoff-6.rst: hand-off views of both grades on the signoff-7 layout, and the views read back.
- release-5.rst: the release runs of version 1.4.
- gate-1.rst: why the lane gate enables lost 0.6 ns of setup from release 1.3 to 1.4.
- square-1.rst: the trial layouts of the derivative in the square slot.
- signoff-8.rst: release 1.4's layout at both grades and the derivative, signed off from a clean
  checkout.
- handoff-7.rst: hand-off views of the derivative, and the views read back.
- release-6.rst: the release runs of version 1.5.
- sram-1.rst: the trial layouts with the SRAM clock gates.
- signoff-9.rst: both layouts with the SRAM clock gates, signed off from a clean checkout.
- handoff-8.rst: hand-off views of both layouts, and the views read back.
- release-7.rst: the release runs of version 1.6.
- clock-4.rst: the trial core trees with margin, the routed trials, the overflow attempts and the
  derivative's clock power trials.
- signoff-10.rst: both layouts with the new core trees, signed off from a clean checkout.
- handoff-9.rst: hand-off views of both layouts, and the views read back.
- release-8.rst: the release runs of version 1.7.
- deep-1.rst: the deep-store derivative's outline, capture strips, tree-stage and routed trials,
  and the deskew band.
- signoff-11.rst: three layouts and four configurations, signed off from a clean checkout.
- handoff-10.rst: hand-off views of the deep-store derivative, and the views read back.
- release-9.rst: the release runs of version 1.8.
- slew-1.rst: drivers at the SRAM address pins in the three layouts, their slew and what the new
  placement did to the clock trees.
- mend-1.rst: seven merge and store faults, their scenarios, the runs that fail before the mends
  and pass after, and the source checks.
- clock-5.rst: the 1.6:1 core tree on the new RTL and SRAM pin drivers, with its gate taps behind
  small buffers on the first net and finer trims, and the overflow attempts.
- square-2.rst: the square layout on the mended RTL, its core tree, SRAM pins and lane 0.
- deep-2.rst: the deep-store layout under its area goal with the mended RTL and the SRAM pin
  drivers, its core tree trials, and a spare island moved at the ECO stage.
- release-10.rst: the three layouts of release 1.9 built, checked and signed off from a clean
  checkout, with the release runs of the four configurations.
- handoff-11.rst: hand-off views of the three layouts of release 1.9, and the views read back.
- mend-2.rst: a live lane's later frames told by an ahead flag in place of the one-bit frame tag,
  the deskew scenario that fails before the mend and passes after, and the source checks.
- clock-6.rst: the three layouts on the RTL of the ahead flags, their tree trials, SRAM pin driver
  sizes, SRAM clock branch repeaters and a spare island moved at the ECO stage.
- release-11.rst: the three layouts of release 1.10 built, checked and signed off from a clean
  checkout, with the release runs of the four configurations.
- handoff-12.rst: hand-off views of the three layouts of release 1.10, and the views read back.
- ports-1.rst: the hold cell that the 1.6:1 layout's ECO stage put on ``out_ready``, the hold
  repairs that now keep the setup margin, and the check of the port budgets in the hand-off.
- release-12.rst: the three layouts of release 1.11 built, checked and signed off from a clean
  checkout, with the release runs of the four configurations.
- handoff-13.rst: hand-off views of the three layouts of release 1.11, every port budget judged,
  and the views read back.
- mend-3.rst: a live lane that holds only its next frame's marker and PPS ended by the store's own
  flag, the deskew scenario that fails before the mend and passes after, and the source checks.
- ended-1.rst: the three layouts on the RTL of the ended lane, their tree and ECO stage trials,
  the clock power trials and the goals left open.
- release-13.rst: the three layouts of release 1.12 built, checked and signed off from a clean
  checkout, with the release runs of the four configurations.
- handoff-14.rst: hand-off views of the three layouts of release 1.12, and the views read back.
