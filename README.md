# Vitebsk-CSM

Vitebsk-CSM is the four-link DSC 1.2b stream merger of an automotive display deserializer. Four
lane receivers with elastic buffers feed deskew, four chunk stores of two 512x32 SRAMs each,
parameter rewrite, a rate pacer and an output framer, with AHB-Lite registers. It is one flat
sky130hd block, `vitebsk_csm`, with eight sky130_sram_2kbyte_1rw1r_32x512_8 macros, a
86.4 MHz core clock and a 100 MHz grade of it, four 75 MHz lane clocks, a 50 MHz fabric clock and
a 25 MHz scan clock. It has three layouts: the 1.6:1 block, the derivative `vitebsk_csm_sq` for
a square slot of 2,160 x 2,160 um, and the deep-store derivative `vitebsk_csm_deep` with twelve
descriptor entries and three SRAMs a lane, twelve macros, on a 1.6:1 die of 3,623.42 x
2,273.92 um at 86.4 MHz.

![Routed layout](doc/images/routed.png)
![Routed layout of the derivative](doc/images/vitebsk_csm_sq_routed.png)
![Routed layout of the deep-store derivative](doc/images/vitebsk_csm_deep_routed.png)

The documents are in `doc/`: the Vitebsk-CSM interface specification (ports, lane stream,
merged stream, registers, resets), the Vitebsk-CSM implementation plan (units, memories, clocks,
floorplan, budgets) and the Vitebsk-CSM design review (findings, fixes and the runs that cover
them). Runs that decided something are recorded in `runs/`.

## Test command

    make ci

`.ci/run` calls it on a clean checkout. It runs sign-off's lock, design, bench, coverage and
mutant checks on the sources and the lock, design and bench checks of the 100 MHz grade and of the
deep-store derivative, the check of the grade's design description, the flow through placement
with its constraint, macro and supply checks, the floorplan and scan rules script and its bad
case, the equivalence proof of the placed netlist against the RTL, and sign-off's early checks
of both grades on the placed DEF, and for each derivative its flow through placement, its
floorplan rules script with its bad cases, the equivalence proof of its placed netlist and
sign-off's early checks on its placed DEF. It took 8 minutes 33 seconds at commit e8ea693, beside
a sign-off run. The bench's case files in `tests/cases/` are made by
`python3 model/gen_cases.py`, those of the 100 MHz grade in `tests/cases/grade100/` by
`python3 model/gen_cases.py --period-ns 10.0 --out tests/cases/grade100`, and those of the
deep-store derivative in `tests/cases/deep/` by `python3 model/gen_cases.py --desc-entries 12
--out tests/cases/deep`.

Other targets: `make layout` (synthesis to GDS and final timing, about 10 minutes on 8 threads),
`make signoff` (the three layouts, the whole sign-off of all four configurations and the project's
own checks of the three layouts, about 91 minutes;
`RECORD=1` renews `runs/signoff.csv`), `make handoff` and `make read-back` (the hand-off set),
`make checks` and `make checks-cases` (the project's own checks and their bad inputs, about 3
minutes, the ECO stage's and the patch-list checks' cases among them), `make speed-classes`
(a sign-off run's endpoints under a slack bound at a core period, by class of path), `make flow-power
STAGE=cts` (the flow's own power on the workload at a stage), `make power-classes` and
`make hold-kinds` (power and area by class of cell and the hold cells by the paths that need
them, from a sign-off run), `make model` (the store's protocol models) and `make proofs` (the
proofs in `formal/`), both outside CI, and `make picture`. The `eco-*` targets apply a later
metal-only fix, a patch list in `eco/` with its RTL patches, to the routed layout; release 1.11
has none, and they last made a release at commit 9c34415 (release 1.2). `BLOCK=vitebsk_csm_sq` and `BLOCK=vitebsk_csm_deep` run a layout, check or hand-off
target on a derivative.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS is
signed off. Synthesis, layout, simulation and equivalence run on the team's tools, which
`tools/README.rst` names with their versions and steps. OpenROAD draws the pictures and KLayout
merges the GDS. The store's protocol models run on rumur, and the proofs in `formal/` on
SymbiYosys with Yices. The block is flat, so there is no flat timing across a hierarchy to run.

## Release 1.11

This is release 1.11 of the block, released at commit 7dcc36f, which records its release runs
(`runs/release-12.rst`: SIGNOFF PASS for all four configurations). It keeps release 1.10's RTL and
lays out the 1.6:1 block again, so that `out_ready` takes its full 5.8 ns budget at 100 MHz in the
hand-off timing reports, where release 1.10 missed it by 0.097 ns at ss (`runs/ports-1.rst`). The
hand-off check now judges every port budget in those reports. The square and deep-store layouts are
release 1.10's, byte for byte.

Every figure comes from one clean checkout of commit e8ea693 with an empty build folder (run
`release-12`): `make layout` for each layout, `make checks`, `make handoff`, `make read-back` and
`make checks-cases` on each, `signoff run --record` on the checks whose figures `runs/signoff.csv`
records, and `signoff run --release` on each configuration (run `handoff-13` for the hand-off
views). Release 1.10's figures (runs `release-11` and `handoff-12`) stand in parentheses.

| Target | Specification or goal | 1.6:1 at 86.4 MHz | 1.6:1 at 100 MHz | Derivative `vitebsk_csm_sq` | Deep-store `vitebsk_csm_deep` | State |
|---|---|---|---|---|---|---|
| Port budgets in the hand-off timing reports, every interface at ss, tt and ff, own check | setup and hold slack at least 0 | met; `out_ready` +1.757 ns at ss (+1.429) | met; `out_ready` +0.231 ns at ss (-0.097) | met; `out_ready` +0.211 ns at ss (the same) | met; `out_ready` +1.738 ns at ss (the same) | met |
| core_clk insertion / skew at ss, own clock report, SRAM pins counted | at most 3.20 / 0.50 ns, the deep-store layout 3.30 / 0.50 ns (limits 3.5 / 0.6 ns) | 3.083 / 0.428 ns (the same) | the same tree | 3.116 / 0.480 ns (the same) | 3.160 / 0.495 ns (the same) | met |
| Each SRAM clock pin against the registers' median at ss, routed | within 0.08 ns | -0.068 to +0.025 ns (-0.070 to +0.023) | the same | -0.052 to +0.069 ns (the same) | -0.051 to +0.046 ns (the same) | met |
| Each SRAM clock gate to its pin | within 50 um, driving it alone | 16 of 16, 13.7 to 33.6 um (the same) | the same | 16 of 16, 15.1 to 26.0 um (the same) | 24 of 24, 14.3 to 26.2 um (the same) | met |
| Each lane tree at ss | within 3.0 / 0.5 ns; the 1.6:1 and square layouts no worse than release 1.6 | all four lanes over release 1.6, 1.848 to 1.990 / 0.226 to 0.314 ns (the same) | the same | lanes 0, 2 and 3 over release 1.6 (the same) | 1.820 to 1.890 / 0.195 to 0.215 ns (the same) | within the limits; release 1.6's trees open |
| Global route | no overflow | 2 met1 gcell edges one track over (the same) | the same layout | 4 edges (the same) | 3 edges (the same) | open |
| SRAM address pins, worst slew at ss / ff, own check | at most the 0.055 ns that their drivers reach, drivers within 50 um (the macro's view asks 0.04 ns) | 0.048 / 0.024 ns, drivers 11.1 to 20.0 um (the same) | the same | 0.047 / 0.024 ns (the same) | 0.047 / 0.024 ns (the same) | 0.04 ns missed at ss, listed; held figure met |
| Gray buses, worst bit / spread at ss and ff, routed | each bit at most 8.0 ns, spread at most 1.5 ns | ss 3.805 / 0.535 ns, ff 1.205 / 0.172 ns (the same) | the same | ss 2.122 / 0.370 ns, ff 0.662 / 0.058 ns (the same) | ss 2.396 / 0.489 ns, ff 0.797 / 0.172 ns (the same) | met |
| Setup WNS, func, ss | 0 or better; at 86.4 MHz at least +1.290 ns (1.6:1) and +0.5 ns (deep-store) | +1.471 ns (+1.471) | +0.315 ns (+0.029) | +0.320 ns (+0.320) | +1.817 ns (+1.817) | met |
| Hold WNS, both modes, every corner | at least +0.05 ns (goal) | +0.091 ns (+0.091) | the same | +0.058 ns (+0.058) | +0.087 ns (+0.087) | met |
| Power, workload activity at ss | at most 75.0 / 79.0 / 78.0 / 100.0 mW (goals) | 68.02 mW (68.02) | 70.87 mW (70.87) | 69.87 mW (69.87) | 94.29 mW (94.29) | met |
| Macro power, the limits' fixed 6 mW a macro included | at most 52.0 / 52.5 / 52.5 / 76.0 mW (goals) | 49.47 mW (49.47) | 49.68 mW (49.68) | 49.68 mW (49.68) | 73.54 mW (73.54) | met |
| Clock power at ss | at most 9.0 / 10.4 / 9.3 / 10.5 mW (goals) | 8.64 mW (8.64) | 9.88 mW (9.88) | 9.20 mW (9.20) | 10.34 mW (10.34) | met |
| Cell area | at most 288,000 um², the deep-store layout 330,000 um² (goals) | 284,490 um² (284,490) | the same | 283,110 um² (283,110) | 327,158 um² (327,158) | met |
| Die area | at most the die of the 46% rule | 5,608,179 um² (the same) | the same | 4,665,600 um² (the slot) | 8,239,367 um², at most 8,239,400 (the same) | met |
| Static IR drop | at most 3% a rail | 0.68% (0.68%) | 0.69% (0.69%) | 0.70% (0.70%) | 0.37% (0.37%) | met |
| Latency / line on the bench | at most 10 / 2,000 cycles | 8 / 1,338 (8 / 1,338) | 7 / 1,383 (7 / 1,383) | 7 / 1,383 (7 / 1,383) | 8 / 1,338 (8 / 1,338) | met |
| Slew, capacitance, fanout, antenna, routing DRC, DRC deck, LVS | clean | pass | pass | pass | pass | met |
| Bench, gate simulation, coverage, mutants, faults | 12 runs, every gate run, no lower than 99.7% / 99.2% | 21 of 21 bench runs, 24 of 24 gate runs, 99.75% / 99.23%, 29 of 30 and 19 of 20 mutants, both faults caught (the same) | 21 of 21, 24 of 24 gate runs, the same coverage and mutants, both faults caught | 21 of 21, 24 of 24 gate runs, the same netlist | 21 of 21 bench runs, 24 of 24 gate runs, 99.75% / 99.25%, 29 of 30 and 18 of 20 mutants (the same), both faults caught | met |
| Scan chains, four-state check, spares | every chain; no unknown control output; every register within 300 um of a free island | 8 chains; pass; 42 islands, 291.9 um (the same) | the same | 8 chains; pass; 37 islands, 279.5 um (the same) | 8 chains; pass; 68 islands, 1,156 free, 295.4 um (the same) | met |

### Changes from release 1.10

In release 1.10 the 1.6:1 layout's ECO stage put a `clkbuf_1` hold cell on the `out_ready` input
net, ahead of the `or2b_4` that feeds both the merged output registers and the framer's FIFO count.
Only the output registers needed it, for hold in shift mode at ff. The hold repair may spend setup
slack down to zero, and no setup repair follows it, so the path into `u_framer.fifo_count_q[2]`
fell from +0.223 to +0.051 ns at 100 MHz, and once routed to -0.095 ns in the flow's timing and
-0.097 ns in the hand-off timing report at ss. The clock tree, the placement and the route before
the ECO stage are byte for byte those of release 1.10. The ECO stage's two hold repairs now keep a
setup margin that a block may set (`eco_hold_setup_margin`), and the 1.6:1 layout sets the flow's
0.15 ns. The hold cell then goes behind the `or2b_4`, on the output registers' branch, and the path
keeps +0.231 ns at ss in the hand-off report (commit 7a31eb5, `runs/ports-1.rst`). The derivatives
do not set it, and their final DEFs are unchanged (MD5 e0ca7117... and 9eb4dd5d...).

`make handoff` now also reads every port timing report of the hand-off
(`scripts/check_port_timing.py`) and fails on an interface whose setup or hold slack is below zero
at any corner and grade, on a missing row and on a line it cannot read. On release 1.10's views of
the 1.6:1 layout it fails with "out_ready misses its budget, setup slack -0.097 ns at ss_100C_1v60,
100 MHz". `make checks-cases` runs it on that report and on a copy with a row lost
(`port-timing-case`, commit e8ea693). The integration notes give one `out_ready` budget, 5.8 ns,
for both grades again.

## Earlier releases

Release 1.10 is commit 7004e4c, with figures from commits ec0f8df, 85b0eb6 and 010608e (runs
`release-11`, `handoff-12`): the chunk store's ahead flag, and the three layouts laid out again.
Release 1.9 is commit d1be816, with figures from commit d7ae2eb (runs `release-10`,
`handoff-11`): seven merge and store faults mended, a driver of its own at each SRAM address pin,
and the three layouts laid out again.
Release 1.8 is commit 8d696f1, with figures from commits 0d60eb8 and d677b05 (runs `signoff-11`,
`handoff-10`, `release-9`): the deep-store derivative beside release 1.7's three configurations.
Release 1.7 is commit 12b1575, with figures from commit 8b0a7f4 (runs `signoff-10`, `handoff-9`,
`release-8`): the core clock trees of both layouts rebuilt with room to the clock limits.
Release 1.6 is commit 3104d24, with figures from commit 3aa7378 (runs `signoff-9`, `handoff-8`,
`release-7`): the SRAM clocks gated by their selects in both layouts.
Release 1.5 is commit 30bdd40, with figures from commit 93a4d79 (runs `signoff-8`, `handoff-7`,
`release-6`): the derivative `vitebsk_csm_sq` beside release 1.4's layout.
Release 1.4 is commit c157e7e, with figures from commit 5736798 (runs `signoff-7`, `handoff-6`,
`release-5`): a 100 MHz speed grade beside the 86.4 MHz one on one layout.
Release 1.3 is commit 450b37a, with figures from commit 4505255 (runs `signoff-6`, `handoff-5`,
`release-4`): revision 1.2 laid out anew with clock gates that drive trees of their own, less
power and area.
Release 1.2 is commit 9c34415, with figures from commit 76ead15 (runs `signoff-5`,
`handoff-4`, `release-3`): revision 1.2 as a metal-only ECO on 12 spares of release 1.1's
layout. Release 1.1 is commit 47c9727, with figures from commit 12b538b (runs `signoff-4`,
`release-2`): 42 islands of spare cells added to release 1.0. Release 1.0 is commit b1582b1,
with figures from commit c60a511 (runs `signoff-3`, `release-1`). Each builds from its own
commit with `make signoff`.

## Hand-off set

`make handoff` builds the hand-off set in `build/flow/handoff`: the routed database and its DEF,
the GDS, the netlist, the abstract LEF, the resolved constraints of both modes with the
functional ones for each grade, a Liberty model and SPEF at ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95, a port timing report for each grade and corner, and the Gray-bus and clock-tree
reports of the routed design. One Liberty model per corner serves both grades, read with the
grade's constraints: a model written at 11.574 ns differs only in its minimum period. The target
fails when a view is missing or empty, when either report shows a fault or a missed limit, or when
an interface of a port timing report has negative setup or hold slack at any corner and grade.
`doc/integration.rst` is written for the chip team (outline, pins, power, clocks, resets, port
timing, constraints by mode with the reason and cover of each exception, scan, spares, views).
`make read-back` times a test top against the abstract and models and against the routed netlist
at both periods: they agreed within 11 ps at ss and 3 ps at ff (run handoff-13, record
`runs/handoff-13.rst`). The mean `core_clk` arrival at ss that the port budgets count from is
2.865 ns and that of `hclk` 1.549 ns; a chip register clocked at the port with no tree of its own
misses hold on `out_ready` by 0.79 ns at ss. `spare_clocks.rpt` names, for each spare island's
clock gate, the tree net to clock it from and that net's lead on the registers.

`make handoff BLOCK=vitebsk_csm_sq` builds the derivative's set in `build/vitebsk_csm_sq/handoff`
with the same views at the 100 MHz grade only, 18 in all, and `make read-back
BLOCK=vitebsk_csm_sq` found the models within 5 ps of the routed netlist at ss and 1 ps at ff (run
handoff-13). Its mean `core_clk` arrival at ss is 2.886 ns and that of `hclk` 1.880 ns. The
derivative's GDS cell and netlist module keep the name `vitebsk_csm`.

`make handoff BLOCK=vitebsk_csm_deep` builds the deep-store derivative's set in
`build/vitebsk_csm_deep/handoff` with the same views at the 86.4 MHz grade only, 18 in all, and
`make read-back BLOCK=vitebsk_csm_deep` found the models within 14 ps of the routed netlist at ss
and 6 ps at ff (run handoff-13). Its mean `core_clk` arrival at ss is 2.945 ns and that of `hclk`
2.246 ns, and a chip register clocked at the port with no tree of its own misses hold on
`out_ready` by 0.58 ns at ss. The integration notes' section "Deep-store derivative" gives its
outline, pins, power, clocks, port timing, store depth and window, spares and views.

## RTL freeze

The RTL was frozen at commit 44b7547. Two changes followed, each with its reason in its commit:
revision 1.2 of the specification, applied from release 1.2's patches (commit 0716fd4), and
assertions in the register file for the planted fault that the bench passed (design review,
DR-28; commit 2bc2302), which left the synthesized netlist byte for byte the same. Release 1.4
changed no RTL, since no class of path failed on logic depth at 10.0 ns (run speed-1), and
release 1.5 changed none, since the derivative meets every limit with release 1.4's netlist.
Release 1.6 gates the SRAM clocks in `csm_sram` (commit d208ee0, reason: run power-1's report of
38.18 mW of SRAM clock-pin power) and corrects that module's assertions (commit 7df6c9b). Release
1.7 changed no RTL; its trees met every target without one. Release 1.8 changes the chunk store
and the top's default of `DESC_ENTRIES` for the deep-store derivative (commit a6ef41d, reason:
the interface specification's section "Deep-store derivative"), with the 8-entry netlist byte
for byte release 1.7's (MD5 53c54535..., run deep-1). Release 1.9 mends seven faults in the
pacer, the deskew, the descriptor queue, the chunk store and the register file (commits 3e3bb61,
4e6132a, 23a3463, f8aa934, 36a5b3e, 8901dd8 and 1bb06d3), each for a bench scenario that failed
on release 1.8's RTL (run mend-1). Release 1.10 replaces the chunk store's one-bit frame tag by an
ahead flag in the store and the descriptor queue (commit 2257ae9), for a bench scenario that
failed on release 1.9's RTL (run mend-2). Release 1.11 changed no RTL: the path it mends went
wrong in the ECO stage of the layout. A later RTL change needs a reason from a report, a
review or a failing test, and its commit message names it. Coverage runs in CI.

## Closed and open

Closed: the specification and review table, the store's protocol models, the reference model
and the twelve bench runs on the locked bench at 8 and at 12 entries, with a scenario for each
fault mended in releases 1.9 and 1.10 that fails on the RTL before its mend, the RTL of every unit
at full size with the SRAM clocks gated by their selects, the store's bank count following the
entry count and a live lane's later frames told by an ahead flag, the constraints of both modes,
the flow from synthesis to GDS with a scripted ECO stage on the fixed outlines of three layouts, a
driver of its own within 50 um of each switching SRAM address pin with the pins held to the 0.055
ns that the drivers reach, the core clock trees of all three layouts within their goals, the SRAM
pin and SRAM gate goals of all three layouts, the power, macro power, clock power, area, setup,
hold and die goals of all four configurations, the Gray buses of the three layouts at ss and ff,
the spare-cell islands of the three layouts with their plan, integration notes and spare clock
listing, the ECO stage and the checks that read a patch list with their bad cases, the hand-off
sets of the three layouts, the whole sign-off of the four configurations (SIGNOFF PASS four times)
with the release runs, the 100 MHz grade's and the deep-store derivative's cases written by the
model, every port budget of the three layouts at both grades and at ss, tt and ff in the hand-off
timing reports, and the project's own checks (Gray buses, clock trees with their goals, SRAM
address slew, port budgets in the hand-off, scan shift, four-state reset, utilization, floorplan
rules, spare cells, the grade's design description, the class report), each seen failing on its
bad case: `make checks-cases` passed for the three layouts in run release-12, without the three
patch cases of the deep-store layout (see below). The proofs in `formal/` (`make proofs`, outside CI)
show that the surviving framer mutant changes no output in functional mode and that the elastic
buffer pointers change one bit per edge; they were not run again in this release.

`tb/pending` holds six rows, five of them of the project's clock report, each printed as
`GOAL OPEN`:

- `clock_goal_lanes_vitebsk_csm`: all four lanes of the 1.6:1 layout route over release 1.6's
  trees (lane 0 1.990 / 0.268 ns against 1.865 / 0.201 ns, lane 1 1.870 / 0.238, lane 2 1.848 /
  0.314, lane 3 1.859 / 0.226 ns, 5 ps allowed). The lane trees are built as in release 1.6 and
  move with the placement around them; no attempt aimed at them was made in this release.
- `clock_goal_lanes_vitebsk_csm_sq`: lanes 0, 2 and 3 of the square layout route to 1.690 /
  0.213, 1.906 / 0.210 and 1.738 / 0.256 ns against release 1.6's 1.758 / 0.200, 1.804 / 0.240
  and 2.119 / 0.237 ns; no attempt aimed at them was made in this release.
- `clock_goal_overflow_vitebsk_csm`, `clock_goal_overflow_vitebsk_csm_sq` and
  `clock_goal_overflow_vitebsk_csm_deep`: 2, 4 and 3 gcell edges one met1 track over at global
  route (142, 1 and 2 in release 1.9), cleared by detailed routing, with no attempt aimed at them.
- `sram_address_slew`: the SRAM address pins reach 0.048 ns at ss in the 1.6:1 layout and 0.047 ns
  in the derivatives against the macro's 0.04 ns. No sky130hd cell meets that at ss (an `inv_16`
  behind an `inv_6` gives 42 ps at the bare pin), so sign-off lists the pins as macro pins and the
  flow holds them to 0.055 ns, which they meet at ss and ff (runs slew-1 and release-12).

Open, each listed with its reason:

- The deep-store layout leaves the three cases of a patch on its routed layout
  (`clock-report-patch-case`, `handoff-patch-case`, `eco-case`) out of its `checks-cases`: their
  good half needs the core goals met with room to the skew limit for a patched spare register.
  The square layout's clock-report case leaves out the late lane 3 register, whose goal its tree
  stage already misses; the 1.6:1 layout's case covers it.
- Two lane-band islands of the deep-store layout (`lane1w` and `lane1e`) have no tree net with
  the lead that their spare clock gate needs, and `spare_clocks.rpt` says so (run handoff-13).
  The 1.6:1 and square listings name a net for every island.
- In run handoff-13 a test register clocked at the port misses hold on `haddr[2]` by 0.05 ns at ss
  and 0.09 ns at ff and on `lane1_ctrl[1]` by 0.07 and 0.14 ns in the square layout, and on
  `lane1_ctrl[1]` by 0.08 ns at ff in the deep-store layout; the integration notes give the port
  windows that a chip register must keep.
- The deep-store core tree meets its skew goal by 5 ps, the square layout's hold goal is met by 8
  ps and its clock power goal by 0.10 mW, and the deep-store derivative's cell area is within 1% of
  its goal: a later change can lose any of them.
- In both builds a lane that keeps sending while it is late by W + 0.67 to W + 1 line times lets
  the on-time lanes' stores fill first, and the full-store rule then drops on-time lanes (4.67
  to 5.0 line times at 12 entries, 2.67 to 3.0 at 8; design review, DR-80). The specification's
  derivative section states it; no case runs inside the band.
- The specification does not yet give the edge of the first PPS read when a drop completes the
  frame start rule, a reset of lane 0 between the start and that read, whether a bad chunk in
  flight at a lane reset is counted, or whether `ERROR.bad_chunk` is set while `BAD_COUNT` is
  saturated (design review, DR-96). No scenario sends three frame-start markers during a held PPS
  read or resets lane 1 to 3 during it (DR-89, DR-90); the store's assertion covers the first.
- Two mutants survive at 8 entries: the framer's `|issue_valid` stuck at 1, which the proofs show
  changes no output in functional mode, and store 0's entry 7 taking the ahead flag on every edge.
  Entry 7 is a slice B slot, whose flag is read only when a stale line's slice B chunk comes to
  the head after a later frame-start marker, and no scenario does that at that slot (run mend-2).
  At 12 entries the same two survive with store 3's entry 4 never taking the flag (18 of 20
  control mutants): the deskew case's four rounds bring the later frame's first line to four of
  the six even slots of a 12-entry ring, not that one. Lane 1's `soft_reset_q` mutant of earlier
  releases is not in the draw. No better test was written for these in this release.
- `make picture BLOCK=vitebsk_csm_deep` stops at the congestion map: the router wrote no
  congestion report at the end of the deep-store layout's global-route repair, which left no
  overflow there. `doc/images/vitebsk_csm_deep_congestion.png` is release 1.9's map. The other
  pictures show this release's layouts: the 1.6:1 routed picture was drawn again, and the rest
  were drawn in release 1.10 from the same placements and derivative layouts.
- The store's protocol models and the proofs in `formal/` were not run again, and the speed
  classes were not run in this release.

Known weaknesses, none of them a failing check:

- The deep-store layout sizes the core clock mux, which the RTL instantiates as a `mux2_2`, to a
  `mux2_8` in the ECO stage behind the finished trees (run deep-2). The function is the same, and
  the routed netlist's cell differs from the RTL's choice.
- The deep-store store builds its third bank from the parts of `csm_sram` in a generate block
  named `u_bank2`, so that the bank's names match the other banks'; the copy must be kept in
  step with `csm_sram` by hand. Its first PPS area starts at 120 x `DESC_ENTRIES` for every entry
  count, so a build with 5 to 7 entries would move it from word 960; only 8 and 12 are built.
- The deep-store layout's `hclk` tree reaches its registers 0.70 ns later on average than the
  1.6:1 block's, which the port budgets count from, and the square layout's 0.33 ns later; its
  cause was not looked into.
- The flow's own timing report passed the 1.6:1 layout of commit 4841221 at a pin slew that
  sign-off's electrical check failed (0.817 ns against 0.75 ns at the end of a 2,429 um SRAM clock
  branch); the flow does not reproduce sign-off's slew there (run clock-6).
- The hold cells, the SRAM gate assertions, the SRAM power duty and the met5 feed are as listed
  for release 1.7 (commit 12b1575); their figures were not taken again for the new layouts.
- The hand-off chooses each port's reference register when it reads the constraints, before the
  parasitics are read, and the resolved constraints keep that register. In the 1.6:1 layout at ss
  its midway arrival is 2.906 ns on the extracted wires against the mean of 2.865 ns, so the
  hand-off timing reports count the `core_clk` budgets from 0.041 ns after the mean, which takes
  that much from input setup and output hold and gives it to input hold and output setup.
  Sign-off chooses its register on its own extraction (2.840 ns at ss). Not changed in this
  release (run ports-1).
- The derivatives do not set `eco_hold_setup_margin`, so their ECO stage's hold repair may still
  spend setup slack down to zero. Their port budgets are met in the hand-off timing reports, where
  `out_ready` keeps +0.211 ns at ss in the square layout at 100 MHz (run handoff-13).
