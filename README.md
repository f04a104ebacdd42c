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
sign-off's early checks on its placed DEF. It took 13 minutes 8 seconds at commit 88c65fc, beside a release run. The bench's case files in `tests/cases/` are made by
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
metal-only fix, a patch list in `eco/` with its RTL patches, to the routed layout; release 1.8
has none. `BLOCK=vitebsk_csm_sq` and `BLOCK=vitebsk_csm_deep` run a layout, check or hand-off
target on a derivative.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS is
signed off. Synthesis, layout, simulation and equivalence run on the team's tools, which
`tools/README.rst` names with their versions and steps. OpenROAD draws the pictures and KLayout
merges the GDS. The store's protocol models run on rumur, and the proofs in `formal/` on
SymbiYosys with Yices. The block is flat, so there is no flat timing across a hierarchy to run.

## Release 1.8

This is release 1.8 of the block, released at commit 8d696f1, which records its release
runs (`runs/release-9.rst`: SIGNOFF PASS for all four configurations). It adds the deep-store
derivative `vitebsk_csm_deep`: `DESC_ENTRIES` = 12, a deskew window of 4 lines and a drop
threshold of 6, three 512x32 SRAMs a lane and twelve macros, at 86.4 MHz on a 1.6:1 outline of
its own with the pins of the 1.6:1 block in the same order. The 1.6:1 block with its two grades
and the square derivative are as released in 1.7: their RTL builds to release 1.7's netlist byte
for byte and their layouts to signoff-10's final DEFs. The interface specification's section
"Deep-store derivative" gives the departure from the memory count, the plan's section
"Deep-store derivative" the budgets and the result, and the design review's DR-74 to DR-88 the
findings.

The three released configurations' figures come from `make signoff RECORD=1` from a clean
checkout of commit 0d60eb8 with an empty build folder (run `signoff-11`, recorded in
`runs/signoff.csv` and `runs/signoff-11.rst`); every one equals release 1.7's (run `signoff-10`),
which stands in parentheses. The derivative's figures come from the same clean checkout with its
layout laid out again at commit d677b05, which adds an area recovery to its ECO stage after the
first clean run missed the area goal by 762 um², and its sign-off recorded there (also
`signoff-11`), with its hand-off and read-back in the working checkout on the same layout (run
`handoff-10`) and `signoff run --release` on all four configurations (run `release-9`).
`runs/deep-1.rst` records the trials.

| Target | Specification or goal | 1.6:1 at 86.4 MHz | 1.6:1 at 100 MHz | Derivative `vitebsk_csm_sq` | Deep-store `vitebsk_csm_deep` | State |
|---|---|---|---|---|---|---|
| core_clk insertion / skew at ss, own clock report, SRAM pins counted | at most 3.20 / 0.50 ns, the deep-store layout 3.30 / 0.50 ns (limits 3.5 / 0.6 ns) | 2.968 / 0.440 ns (2.968 / 0.440 ns) | the same tree | 3.034 / 0.471 ns (3.034 / 0.471 ns) | 3.297 / 0.501 ns | deep-store skew 1 ps over its goal, open |
| Each SRAM clock pin against the registers' median at ss, routed | within 0.08 ns | -0.058 to +0.076 ns (the same) | the same | -0.030 to +0.050 ns (the same) | 24 pins, -0.074 to +0.077 ns | met |
| Each SRAM clock gate to its pin | within 50 um, driving it alone | 16 of 16, 13.7 to 33.6 um (the same) | the same | 16 of 16, 14.8 to 30.6 um (the same) | 24 of 24, each alone, 14.3 to 30.2 um | met |
| Each lane tree at ss | within 3.0 / 0.5 ns; the released layouts no worse than release 1.6 | lane 1 1.752 / 0.237 ns (the same), others met | the same | every lane met (the same) | 1.830 to 1.901 / 0.203 to 0.218 ns | lane 1 of the 1.6:1 layout open |
| Global route | no overflow | 5 met1 gcell edges one track over (5) | the same layout | 6 edges (6) | 1 edge one track over | open |
| Setup WNS, func, ss | 0 or better; at 86.4 MHz at least +1.290 ns (1.6:1) and +0.5 ns (deep-store) | +1.720 ns (+1.720) | +0.365 ns (+0.365) | +0.289 ns (+0.289) | +1.850 ns | met |
| Hold WNS, both modes, every corner | at least +0.05 ns (goal) | +0.087 ns (+0.087) | the same | +0.064 ns (+0.064) | +0.076 ns (shift, ff) | met |
| Power, workload activity at ss | at most 75.0 / 79.0 / 78.0 / 100.0 mW (goals) | 66.99 mW (66.99) | 69.68 mW (69.68) | 69.50 mW (69.50) | 93.91 mW | met |
| Macro power, the limits' fixed 6 mW a macro included | at most 52.0 / 52.5 / 52.5 / 76.0 mW (goals) | 49.47 mW (49.47) | 49.68 mW (49.68) | 49.68 mW (49.68) | 73.54 mW | met |
| Clock power at ss | at most 9.0 / 10.4 / 9.3 / 10.5 mW (goals) | 7.92 mW (7.92) | 9.04 mW (9.04) | 9.15 mW (9.15) | 10.33 mW | met |
| Cell area | at most 288,000 um², the deep-store layout 330,000 um² (goals) | 277,735 um² (277,735) | the same | 275,049 um² (275,049) | 322,875 um² | met |
| Die area | at most the die of the 46% rule | 5,608,179 um² (the same) | the same | 4,665,600 um² (the slot) | 8,239,367 um², at most 8,239,400 | met |
| Static IR drop | at most 3% a rail | 0.67% (0.67%) | 0.68% (0.68%) | 0.70% (0.70%) | 0.36% | met |
| Latency / line on the bench | at most 10 / 2,000 cycles | 8 / 1,338 (the same) | 7 / 1,383 (the same) | 7 / 1,383 (the same) | 8 / 1,338 | met |
| Slew, capacitance, fanout, antenna, routing DRC, DRC deck, LVS | clean | pass | pass | pass | pass | met |
| Bench, gate simulation, coverage, mutants, faults | 12 runs, every gate run, no lower than 99.7% / 99.2% | pass (the same) | the same | the same netlist | 21 of 21 bench runs, 24 of 24 gate runs, 99.7% / 99.2%, 29 of 30 and 20 of 20 mutants, both faults caught | met |
| Scan chains, four-state check, spares | every chain; no unknown control output; every register within 300 um of a free island | 8 chains; pass; 42 islands, 292.1 um (the same) | the same | 8 chains; pass; 37 islands, 286.0 um (the same) | 8 chains; pass; 68 islands, 1,156 free, 298.9 um | met |

### Changes from release 1.7

- The chunk store derives its bank count from `DESC_ENTRIES` (two up to 8, three from 9 to 12),
  with an 11-bit ring address whose bits 10:9 select the bank, per-bank address registers and
  gated clocks, the PPS after the last slot and a capture select between banks 1 and 2; the
  top's default stays 8 and the derivative's design description sets 12 through the define
  `CSM_DESC_ENTRIES`. Synthesis reads a layout's defines from `RTL_DEFINES`.
- The reference model takes the entry count, and `python3 model/gen_cases.py --desc-entries 12
  --out tests/cases/deep` writes the derivative's twelve cases.
- The flow takes the SRAM rows, their turn and write sides, and a block's tree-stage options from
  the block settings: a buffer in front of each gate tap, sized trims, re-padded SRAM pins,
  repeaters on long taps, the cluster size nearest a median aim and an area recovery in the ECO
  stage, each off for the released layouts.
- The floorplan rules script, the clock report, the spare islands, the hand-off and the checks'
  bad cases take the third layout; `make signoff`, `make ci` and the sources check cover it.

## Earlier releases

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
grade's constraints: a model written at 11.574 ns differs only in its minimum period. The target fails when a view is missing or empty, or
when either report shows a fault or a missed limit. `doc/integration.rst` is written for the chip
team (outline, pins, power, clocks, resets, port timing, constraints by mode with the reason and
cover of each exception, scan, spares, views). `make read-back` times a test top against the
abstract and models and against the routed netlist at both periods: they agreed within 9 ps at
ss and 3 ps at ff (run handoff-9, record `runs/handoff-9.rst`). The mean `core_clk` arrival at ss
that the port budgets count from is 2.749 ns (3.151 ns in release 1.6) and that of `hclk`
1.695 ns (1.688 ns); a chip register clocked at the port with no tree of its own misses hold on
`out_ready` by 0.72 ns at ss. `spare_clocks.rpt` names, for each spare island's clock gate, the
tree net to clock it from and that net's lead on the registers.

`make handoff BLOCK=vitebsk_csm_sq` builds the derivative's set in `build/vitebsk_csm_sq/handoff`
with the same views at the 100 MHz grade only, 18 in all, and `make read-back BLOCK=vitebsk_csm_sq`
found the models within 4 ps of the routed netlist at ss and 1 ps at ff (run handoff-9). Its mean
`core_clk` arrival at ss is 2.798 ns (3.171 ns). The derivative's GDS cell and netlist module keep the name
`vitebsk_csm`.

`make handoff BLOCK=vitebsk_csm_deep` builds the deep-store derivative's set in
`build/vitebsk_csm_deep/handoff` with the same views at the 86.4 MHz grade only, 18 in all, and
`make read-back BLOCK=vitebsk_csm_deep` found the models within 12 ps of the routed netlist at ss and 6 ps at ff (run handoff-10). Its mean `core_clk` arrival
at ss is 3.023 ns, and a chip register clocked at the port with no tree of its own misses hold on `out_ready` by 0.87 ns at ss. The integration notes' section "Deep-store derivative" gives its outline, pins,
power, clocks, port timing, store depth and window, spares and views.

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
for byte release 1.7's (MD5 53c54535..., run deep-1). A later RTL
change needs a reason from a report, a review or a failing test, and its commit message names
it. Coverage runs in CI.

## Closed and open

Closed: the specification and review table, the store's protocol models, the reference model
and the twelve bench runs on the locked bench at 8 and at 12 entries, the RTL of every unit at
full size with the SRAM clocks gated by their selects and the store's bank count following the
entry count, the constraints of both modes, the flow from synthesis to GDS with a scripted ECO
stage on the fixed outlines of three layouts, the core clock trees of the released layouts with
room to the clock limits, the deep-store derivative's outline derived by the 46% rule, its
floorplan with capture strips, its core tree within its insertion goal and within 99 ps of the
skew limit, its SRAM pin, SRAM gate and lane goals, the power, macro power, clock power, area,
setup, hold and die goals of all four configurations, the spare-cell islands of the three
layouts with their plan, integration notes and spare clock listing, the ECO stage and the
checks that read a patch list with their bad cases, the hand-off sets of the three layouts, the
whole sign-off of the four configurations (SIGNOFF PASS four times) with the release runs, the
100 MHz grade's and the deep-store derivative's cases written by the model, and the project's
own checks (Gray buses, clock trees with their goals, scan shift, four-state reset, utilization,
floorplan rules, spare cells, the grade's design description, the class report), each seen
failing on its bad case: `make checks-cases` passed for the 1.6:1 and square layouts at commit
cff6bb2 and for the deep-store layout of commit 0d60eb8 at commit 0c0cb3f, without the three patch cases that need
its core goals met (see below). The proofs in `formal/` (`make proofs`, outside CI) show that the
surviving framer mutant changes no output in functional mode and that the elastic buffer
pointers change one bit per edge; they were not run again in this release.

`tb/pending` holds five rows of the project's clock report, each printed as `GOAL OPEN`:

- `clock_goal_core_vitebsk_csm_deep`: the deep-store core tree routes to 3.297 / 0.501 ns at ss
  against its 3.30 / 0.50 ns goals. It met 0.496 ns before the ECO stage's area recovery, which
  the cell area goal needed, moved the earliest register by 5 ps. The 20 trials of run deep-1
  gave 0.496 to 0.685 ns and show the tree moving by up to 0.23 ns between placements.
- `clock_goal_overflow_vitebsk_csm_deep`: global route leaves one gcell edge one track over in the
  deep-store layout, in channel 2 or 3 beside the first two macro rows in every trial, and
  detailed routing clears it. No attempt aimed at it was made.
- `clock_goal_lanes_vitebsk_csm`, `clock_goal_overflow_vitebsk_csm` and
  `clock_goal_overflow_vitebsk_csm_sq`: as in release 1.7 (lane 1 of the 1.6:1 layout at
  1.752 / 0.237 ns against release 1.6's 1.741 / 0.217 ns, one attempt; 5 and 6 gcell edges
  one track over, three attempts, run clock-4).

Open, each listed with its reason:

- The deep-store layout's three patch cases (`clock-report-patch-case`, `handoff-patch-case`,
  `eco-case`) are left out of its `checks-cases`: their good half needs the core goals met and
  room to the skew limit for a patched spare register, and a patched shadow flop took the skew
  to 0.642 ns in a trial layout. The patch machinery's cases run on the 1.6:1 and square layouts.
- Six lane-band islands of the deep-store layout have no lane-tree net with the 0.33 to 0.60 ns
  lead for their spare clock gate, and `spare_clocks.rpt` says so (run handoff-10); as in release
  1.7, six islands of the 1.6:1 layout and three of the square derivative lie 0.76 to 1.49 mm
  from the net that the listing names.
- The deep-store derivative's clock power is 10.3 mW against a 10.5 mW goal, 1.5 mW over the
  plan's estimate, and its cell area is within 1% of its goal: a later change can lose either.
- In both builds a lane that keeps sending while it is late by W + 0.67 to W + 1 line times lets
  the on-time lanes' stores fill first, and the full-store rule then drops on-time lanes (4.67
  to 5.0 line times at 12 entries, 2.67 to 3.0 at 8; design review, DR-80). The specification's
  derivative section states it; no case runs inside the band.
- The square derivative's clock power stays 0.15 mW under its goal and its shift hold is
  +0.064 ns, as in release 1.7.
- The store's protocol models and the proofs in `formal/` were not run again, and the speed
  classes were run at ss only.

Known weaknesses, none of them a failing check:

- The deep-store store builds its third bank from the parts of `csm_sram` in a generate block
  named `u_bank2`, so that the bank's names match the other banks'; the copy must be kept in
  step with `csm_sram` by hand. Its PPS base is 120 x `DESC_ENTRIES` for every entry count, so
  a build with 5 to 7 entries would move the PPS from word 960; only 8 and 12 are built.
- The deep-store layout's `hclk` tree reaches its registers 0.85 ns later on average than the
  1.6:1 block's, which the port budgets count from; its cause was not looked into.
- The hold cells, Gray-bus spread, SRAM gate assertions, SRAM power duty, met5 feed and
  `out_ready` path of the released layouts are as listed for release 1.7 (commit 12b1575).
