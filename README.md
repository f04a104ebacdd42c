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
sign-off's early checks on its placed DEF. It took 10 minutes 13 seconds at commit c63f824, beside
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
metal-only fix, a patch list in `eco/` with its RTL patches, to the routed layout; release 1.12
has none, and they last made a release at commit 9c34415 (release 1.2). `BLOCK=vitebsk_csm_sq` and `BLOCK=vitebsk_csm_deep` run a layout, check or hand-off
target on a derivative.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS is
signed off. Synthesis, layout, simulation and equivalence run on the team's tools, which
`tools/README.rst` names with their versions and steps. OpenROAD draws the pictures and KLayout
merges the GDS. The store's protocol models run on rumur, and the proofs in `formal/` on
SymbiYosys with Yices. The block is flat, so there is no flat timing across a hierarchy to run.

## Release 1.12

This is release 1.12 of the block, released at commit 82a78d0, which records its release runs
(`runs/release-13.rst`). It mends the deskew's end of a live lane whose store holds only its next
frame's frame-start marker and PPS, and lays out all three layouts again. Sign-off gives SIGNOFF
PASS for the 100 MHz grade of the 1.6:1 block, the square derivative and the deep-store derivative.
The 1.6:1 block at 86.4 MHz is not signed off: its clock power of 9.037 mW misses the 9.0 mW goal,
listed as open (SIGNOFF FAIL under `--release`, which admits no open row; every other check of it
passed).

Every figure comes from one clean checkout of commit bda4904 with an empty build folder (run
`release-13`): `make layout` for each layout, `make checks`, `make handoff`, `make read-back` and
`make checks-cases` on each, `signoff run --record` on the checks whose figures `runs/signoff.csv`
records, and `signoff run --release` on each configuration (run `handoff-14` for the hand-off
views). The checkout was then moved to commit c63f824, whose changes leave the layouts alone, for
`make checks-cases` of the 1.6:1 and square layouts (see below). Release 1.11's figures (runs
`release-12` and `handoff-13`) stand in parentheses.

| Target | Specification or goal | 1.6:1 at 86.4 MHz | 1.6:1 at 100 MHz | Derivative `vitebsk_csm_sq` | Deep-store `vitebsk_csm_deep` | State |
|---|---|---|---|---|---|---|
| Port budgets in the hand-off timing reports, every interface at ss, tt and ff, own check | setup and hold slack at least 0 | met; `out_ready` +1.838 ns at ss (+1.757) | met; `out_ready` +0.312 ns at ss (+0.231) | met; `out_ready` +0.335 ns at ss (+0.211) | met; `out_ready` +1.835 ns at ss (+1.738) | met |
| core_clk insertion / skew at ss, own clock report, SRAM pins counted | at most 3.20 / 0.50 ns, the deep-store layout 3.30 / 0.50 ns (limits 3.5 / 0.6 ns) | 3.143 / 0.513 ns (3.083 / 0.428) | the same tree | 3.046 / 0.521 ns (3.116 / 0.480) | 3.244 / 0.524 ns (3.160 / 0.495) | insertion met; skew within the limit, goal open in every layout |
| Each SRAM clock pin against the registers' median at ss, routed | within 0.08 ns | -0.068 to +0.094 ns (-0.068 to +0.025) | the same | -0.073 to +0.098 ns (-0.052 to +0.069) | -0.051 to +0.087 ns (-0.051 to +0.046) | one pin of each layout open |
| Each SRAM clock gate to its pin | within 50 um, driving it alone | 16 of 16, 13.7 to 34.8 um (13.7 to 33.6) | the same | 16 of 16, 18.0 to 37.0 um (15.1 to 26.0) | 24 of 24, 14.3 to 23.9 um (14.3 to 26.2) | met |
| Each lane tree at ss | within 3.0 / 0.5 ns; the 1.6:1 and square layouts no worse than release 1.6 | 1.741 to 1.887 / 0.207 to 0.224 ns; lanes 0, 1 and 2 over release 1.6 (all four) | the same | 1.696 to 1.876 / 0.201 to 0.266 ns; lanes 1 and 2 over release 1.6 (lanes 0, 2 and 3) | 1.832 to 1.900 / 0.203 to 0.229 ns (1.820 to 1.890 / 0.195 to 0.215) | within the limits; release 1.6's trees open |
| Global route | no overflow | 121 gcell edges over (2) | the same layout | 2 edges (4) | 1 edge (3) | open |
| SRAM address pins, worst slew at ss / ff, own check | at most the 0.055 ns that their drivers reach, drivers within 50 um (the macro's view asks 0.04 ns) | 0.048 / 0.024 ns, drivers 11.5 to 20.0 um (the same) | the same | 0.047 / 0.024 ns (the same) | 0.047 / 0.024 ns (the same) | 0.04 ns missed at ss, listed; held figure met |
| Gray buses, worst bit / spread at ss and ff, routed | each bit at most 8.0 ns, spread at most 1.5 ns | ss 2.629 / 0.577 ns, ff 0.878 / 0.166 ns (ss 3.805 / 0.535, ff 1.205 / 0.172) | the same | ss 2.111 / 0.381 ns, ff 0.710 / 0.052 ns (ss 2.122 / 0.370, ff 0.662 / 0.058) | ss 2.608 / 0.561 ns, ff 0.862 / 0.198 ns (ss 2.396 / 0.489, ff 0.797 / 0.172) | met |
| Setup WNS, func, ss | 0 or better; at 86.4 MHz at least +1.290 ns (1.6:1) and +0.5 ns (deep-store) | +1.843 ns (+1.471) | +0.317 ns (+0.315) | +0.283 ns (+0.320) | +1.827 ns (+1.817) | met |
| Hold WNS, both modes, every corner | at least +0.05 ns (goal) | +0.114 ns (+0.091) | the same | +0.104 ns (+0.058) | +0.103 ns (+0.087) | met |
| Power, workload activity at ss | at most 75.0 / 79.0 / 78.0 / 100.0 mW (goals) | 68.41 mW (68.02) | 71.32 mW (70.87) | 69.04 mW (69.87) | 94.01 mW (94.29) | met |
| Macro power, the limits' fixed 6 mW a macro included | at most 52.0 / 52.5 / 52.5 / 76.0 mW (goals) | 49.47 mW (49.47) | 49.68 mW (49.68) | 49.68 mW (49.68) | 73.54 mW (73.54) | met |
| Clock power at ss | at most 9.0 / 10.4 / 9.3 / 10.5 mW (goals) | 9.04 mW (8.64) | 10.33 mW (9.88) | 8.42 mW (9.20) | 10.03 mW (10.34) | 1.6:1 at 86.4 MHz open |
| Cell area | at most 288,000 um², the deep-store layout 330,000 um² (goals) | 285,630 um² (284,490) | the same | 277,843 um² (283,110) | 329,581 um² (327,158) | met |
| Die area | at most the die of the 46% rule | 5,608,179 um² (the same) | the same | 4,665,600 um² (the slot) | 8,239,367 um², at most 8,239,400 (the same) | met |
| Static IR drop | at most 3% a rail | 0.69% (0.68%) | 0.71% (0.69%) | 0.70% (0.70%) | 0.35% (0.37%) | met |
| Latency / line on the bench | at most 10 / 2,000 cycles | 8 / 1,338 (8 / 1,338) | 7 / 1,383 (7 / 1,383) | 7 / 1,383 (7 / 1,383) | 8 / 1,338 (8 / 1,338) | met |
| Slew, capacitance, fanout, antenna, routing DRC, DRC deck, LVS | clean | pass | pass | pass | pass | met |
| Bench, gate simulation, coverage, mutants, faults | 12 runs, every gate run, no lower than 99.7% / 99.2% | 21 of 21 bench runs, 24 of 24 gate runs, 99.75% / 99.24%, 29 of 30 and 19 of 20 mutants, both faults caught (99.75% / 99.23%, the same mutants) | 21 of 21, 24 of 24 gate runs, the same coverage and mutants, both faults caught | 21 of 21, 24 of 24 gate runs, the same netlist | 21 of 21 bench runs, 24 of 24 gate runs, 99.75% / 99.25%, 29 of 30 and 18 of 20 mutants (the same), both faults caught | met |
| Scan chains, four-state check, spares | every chain; no unknown control output; every register within 300 um of a free island | 8 chains; pass; 42 islands, 289.2 um (291.9) | the same | 8 chains; pass; 37 islands, 283.2 um (279.5) | 8 chains; pass; 68 islands, 1,156 free, 295.8 um (295.4) | met |

### Changes from release 1.11

Release 1.11's deskew ended a live lane only through its head descriptor entry's ahead flag. A PPS
takes no entry, so a live lane that stopped within the last W + 1 lines of a frame and then stored
only its next frame's frame-start marker and PPS had no valid head: it stayed live and compared at
depth 0, and another lane's line 0 of that frame dropped it, with its store, its PPS and its whole
next frame. The store's head flag now takes the store's own ahead flag while the queue is empty and
no allocation is in flight, and the deskew ends a live lane on that flag alone (commit 84eeb4d,
`runs/mend-3.rst`). The deskew case's new scenario, "lane ended by its next PPS", fails on release
1.11's RTL at 8 entries with

    BENCH FAIL at 1379060.001 ns: read of 008 gave 000201ff, expected 00000107 under mask 0000010f

(at 1211840.001 ns at 100 MHz and 1703120.001 ns at 12 entries) and passes on this release's.

The three layouts were laid out again, and none finished with release 1.11's flow (run `ended-1`,
commit 74ed00c):

- The SRAM clock branches, hung on the trunk after the gates were trimmed, moved the registers
  beneath them up to 0.06 ns later. Every layout now sizes the gates and their last trims again
  once the branches stand.
- The ECO stage ends with up to two rounds on the routed extraction while a scene misses setup, a
  pin is over a limit or an SRAM pin is off its goal. In the 1.6:1 layout a net led round the full
  gap band had left the framer's output path 0.28 ns short at 100 MHz.
- An ECO area recovery that the repair takes back runs again to a slightly wider margin, which
  brings the deep-store layout under its area goal.
- Each layout aims its gated registers 0.04 to 0.06 ns before the median, since routing brought
  them up to 0.15 ns late. The square layout aims its trees at 0.18 ns of slew, which took its
  clock power from 9.48 to 8.42 mW. The 1.6:1 layout takes the derivatives' clock power settings.

## Earlier releases

Release 1.11 is commit 7dcc36f, with figures from commit e8ea693 (runs `release-12`,
`handoff-13`): `out_ready`'s 5.8 ns budget met at 100 MHz and every port budget judged in the hand-off.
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
at both periods: they agreed within 10 ps at ss and 3 ps at ff (run handoff-14, record
`runs/handoff-14.rst`). The mean `core_clk` arrival at ss that the port budgets count from is
2.866 ns and that of `hclk` 1.653 ns; a chip register clocked at the port with no tree of its own
misses hold on `out_ready` by 0.62 ns at ss. `spare_clocks.rpt` names, for each spare island's
clock gate, the tree net to clock it from and that net's lead on the registers.

`make handoff BLOCK=vitebsk_csm_sq` builds the derivative's set in `build/vitebsk_csm_sq/handoff`
with the same views at the 100 MHz grade only, 18 in all, and `make read-back
BLOCK=vitebsk_csm_sq` found the models within 5 ps of the routed netlist at ss and 1 ps at ff (run
handoff-14). Its mean `core_clk` arrival at ss is 2.759 ns and that of `hclk` 1.770 ns. The
derivative's GDS cell and netlist module keep the name `vitebsk_csm`.

`make handoff BLOCK=vitebsk_csm_deep` builds the deep-store derivative's set in
`build/vitebsk_csm_deep/handoff` with the same views at the 86.4 MHz grade only, 18 in all, and
`make read-back BLOCK=vitebsk_csm_deep` found the models within 17 ps of the routed netlist at ss
and 5 ps at ff (run handoff-14). Its mean `core_clk` arrival at ss is 2.994 ns and that of `hclk`
2.403 ns, and a chip register clocked at the port with no tree of its own misses hold on
`out_ready` by 0.85 ns at ss. The integration notes' section "Deep-store derivative" gives its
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
wrong in the ECO stage of the layout. Release 1.12 ends a live lane on the store's own ahead flag
when its store holds only its next frame's marker and PPS (commit 84eeb4d), for a bench scenario
that failed on release 1.11's RTL (run mend-3). A later RTL change needs a reason from a report, a
review or a failing test, and its commit message names it. Coverage runs in CI.

## Closed and open

Closed: the specification and review table, the store's protocol models, the reference model
and the twelve bench runs on the locked bench at 8 and at 12 entries, with a scenario for each
fault mended in releases 1.9, 1.10 and 1.12 that fails on the RTL before its mend, the RTL of
every unit at full size with the SRAM clocks gated by their selects, the store's bank count
following the entry count, a live lane's later frames told by an ahead flag and a live lane that
holds only its next frame's PPS ended by the store's own flag, the constraints of both modes, the
flow from synthesis to GDS with a scripted ECO stage on the fixed outlines of three layouts, a
driver of its own within 50 um of each switching SRAM address pin with the pins held to the 0.055
ns that the drivers reach, the core clock insertion goals and the SRAM gate goals of all three
layouts, the power, macro power, area, setup, hold and die goals of all four configurations and
the clock power goals of three of them, the Gray buses of the three layouts at ss and ff, the
spare-cell islands of the three layouts with their plan, integration notes and spare clock
listing, the hand-off sets of the three layouts, the whole sign-off of three of the four
configurations (SIGNOFF PASS three times) with the release runs, the 100 MHz grade's and the
deep-store derivative's cases written by the model, every port budget of the three layouts at
both grades and at ss, tt and ff in the hand-off timing reports, and the project's own checks
(Gray buses, clock trees with their goals, SRAM address slew, port budgets in the hand-off, scan
shift, four-state reset, utilization, floorplan rules, spare cells, the grade's design
description, the class report), each seen failing on its bad case: `make checks-cases` passed for
the three layouts in run release-13 (the 1.6:1 and square ones at commit c63f824), without the
cases of a patch on the routed layout (see below). The proofs in `formal/` (`make proofs`, outside CI) show that the surviving framer mutant
changes no output in functional mode and that the elastic buffer pointers change one bit per
edge; they were not run again in this release.

`tb/pending` holds 13 rows. Twelve are goals of this release's layouts that they miss, each with
its figure and the attempts made (run `ended-1`); the limits behind them are met.

- `vitebsk_csm:goals:clock_power_mw`, the one sign-off row: the 1.6:1 layout draws 9.037 mW of
  clock power at 86.4 MHz against its 9.0 mW goal (10.333 mW at 100 MHz meets 10.4). The builder
  cut the new placement's register tree into 359 leaves where release 1.11 had 191 under the
  same slew aim. The derivatives' trim, branch and wire settings took it from 9.170 mW; a faster
  slew aim, as the square layout takes, other cluster sizes, a leaf span and a tree of larger
  inverters each stopped the tree stage over its skew target.
- `clock_goal_core_vitebsk_csm`, `clock_goal_core_vitebsk_csm_sq` and
  `clock_goal_core_vitebsk_csm_deep`: the routed core skew is 0.513, 0.521 and 0.524 ns against
  the 0.50 ns goal, within the 0.6 ns limit by 0.076 to 0.087 ns. Routing brings the gated
  registers up to 0.15 ns after the median, and the gates now aim early by 0.04 to 0.06 ns.
- `clock_goal_sram_vitebsk_csm`, `clock_goal_sram_vitebsk_csm_sq` and
  `clock_goal_sram_vitebsk_csm_deep`: one SRAM clock pin of each layout lies +0.094, +0.098 and
  +0.087 ns from the registers' median against the 0.08 ns goal. The ECO stage's last rounds swing
  each between its delay cell and none, on either side of the goal.
- `clock_goal_lanes_vitebsk_csm` and `clock_goal_lanes_vitebsk_csm_sq`: lanes 0, 1 and 2 of the
  1.6:1 layout and lanes 1 and 2 of the square layout route over release 1.6's trees, within the
  3.0 / 0.5 ns limits; no attempt aimed at them was made in this release.
- `clock_goal_overflow_vitebsk_csm`, `clock_goal_overflow_vitebsk_csm_sq` and
  `clock_goal_overflow_vitebsk_csm_deep`: 121, 2 and 1 gcell edges over at global route (2, 4 and
  3 in release 1.11), cleared by detailed routing with no violation. The cause of the 1.6:1
  layout's rise was not looked into.
- `sram_address_slew`: the SRAM address pins reach 0.048 ns at ss in the 1.6:1 layout and 0.047 ns
  in the derivatives against the macro's 0.04 ns. No sky130hd cell meets that at ss (an `inv_16`
  behind an `inv_6` gives 42 ps at the bare pin), so sign-off lists the pins as macro pins and the
  flow holds them to 0.055 ns, which they meet at ss and ff (runs slew-1 and release-13).

Open, each listed with its reason:

- `make checks-cases` leaves out the three cases of a patch on the routed layout
  (`clock-report-patch-case`, `handoff-patch-case`, `eco-case`) in all three layouts: their good
  half needs the core skew goal met with room to the limit, which no layout of this release has.
  They passed on the 1.6:1 and square layouts of release 1.11 (commit 7dcc36f), and
  `CASES_PATCH_ROUTED=1` still runs them. So the ECO stage for a metal-only fix and the checks
  that read a patch list have no passing case on this release's layouts.
- Spare islands without a tree net of the lead that their spare clock gate needs: `lane0w`,
  `lane0e`, `lane1w` and `lane1e` in the 1.6:1 layout and `lane2w`, `lane2e`, `lane3w` and
  `lane3e` in the deep-store layout; `spare_clocks.rpt` says so (run handoff-14).
- In run handoff-14 a test register clocked at the port misses hold on `lane1_ctrl[1]` by 0.11
  ns at ss and 0.16 ns at ff and on `haddr[2]` by 0.07 ns at ff in the square layout, and on
  `haddr[2]` by 0.02 ns at ff in the deep-store layout; the integration notes give the port
  windows that a chip register must keep.
- The deep-store derivative's cell area is within 0.2% of its goal, and the core insertion of the
  1.6:1 and deep-store layouts within 57 and 56 ps of theirs: a later change can lose any of them.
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
  changes no output in functional mode, and store 0's queue taking the ahead flag on every edge
  of an entry. At 12 entries the same two survive with store 3's queue never taking the flag (18
  of 20 control mutants). The survivors are those of release 1.11 (runs mend-2, mend-3 and
  release-13); no better test was written for them in this release.
- `make picture BLOCK=vitebsk_csm_deep` stops at the congestion map: the router wrote no
  congestion report at the end of the deep-store layout's global-route repair, which left no
  overflow there to report. `doc/images/vitebsk_csm_deep_congestion.png` is release 1.9's map. The
  other pictures show this release's layouts, drawn from the clean build of run release-13.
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
- The deep-store layout's `hclk` tree reaches its registers 0.75 ns later on average than the
  1.6:1 block's, which the port budgets count from, and the square layout's 0.12 ns later; its
  cause was not looked into.
- The flow's own timing report passed the 1.6:1 layout of commit 4841221 at a pin slew that
  sign-off's electrical check failed (0.817 ns against 0.75 ns at the end of a 2,429 um SRAM clock
  branch); the flow does not reproduce sign-off's slew there (run clock-6).
- The hold cells, the SRAM gate assertions, the SRAM power duty and the met5 feed are as listed
  for release 1.7 (commit 12b1575); their figures were not taken again for the new layouts.
- The hand-off chooses each port's reference register when it reads the constraints, before the
  parasitics are read, and the resolved constraints keep that register (`u_deskew.line_q[10]` in
  the 1.6:1 layout). In release 1.11 its arrival on the extracted wires lay 0.041 ns after the
  mean at ss (run ports-1); how far it lies in this release's layout was not measured. Sign-off
  chooses its register on its own extraction. Not changed in this release.
- The derivatives do not set `eco_hold_setup_margin`, so their ECO stage's hold repair may still
  spend setup slack down to zero. Their port budgets are met in the hand-off timing reports, where
  `out_ready` keeps +0.335 ns at ss in the square layout at 100 MHz (run handoff-14).
- The square layout's trees aim at 0.18 ns of slew where the other layouts aim at 0.15 ns; its
  clock pins see at most 110 ps at tt against the 150 ps limit (run release-13).
