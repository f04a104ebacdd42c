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
sign-off's early checks on its placed DEF. It took 8 minutes 47 seconds at commit 5bf2ffb, beside layout runs. The bench's case files in `tests/cases/` are made by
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
metal-only fix, a patch list in `eco/` with its RTL patches, to the routed layout; release 1.9
has none, and they last made a release at commit 9c34415 (release 1.2). `BLOCK=vitebsk_csm_sq` and `BLOCK=vitebsk_csm_deep` run a layout, check or hand-off
target on a derivative.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS is
signed off. Synthesis, layout, simulation and equivalence run on the team's tools, which
`tools/README.rst` names with their versions and steps. OpenROAD draws the pictures and KLayout
merges the GDS. The store's protocol models run on rumur, and the proofs in `formal/` on
SymbiYosys with Yices. The block is flat, so there is no flat timing across a hierarchy to run.

## Release 1.9

This is release 1.9 of the block, released at commit d1be816, which records its release runs
(`runs/release-10.rst`: SIGNOFF PASS for all four configurations). It mends seven faults of the
merge and the stores that broke the interface specification in release 1.8, five of them with
wrong data at the output, places a driver of its own within 50 um of each switching SRAM address
pin, and lays out the 1.6:1 block, the square derivative and the deep-store derivative again.
The function and the registers are those of revision 1.2 of the interface specification, whose
rules are now stated where a verifier had to guess (`runs/mend-1.rst` lists the faults, their
scenarios and the lines with which they fail on release 1.8's RTL).

Every figure comes from a clean checkout of commit d7ae2eb with an empty build folder (run
`release-10`): `make layout` for each layout, `make checks` on each, `signoff run --record` on the
checks whose figures `runs/signoff.csv` records, and `signoff run --release` on each
configuration, with the hand-off views and their read-back in the
working checkout on the same layouts (run `handoff-11`). The three layouts are byte for byte
those of the working checkout, where runs `clock-5`, `square-2` and `deep-2` made them. Release
1.8's figures (runs `signoff-11` and, for the Gray buses of the 1.6:1 layout, its rebuilt DEF in
the working checkout) stand in parentheses.

| Target | Specification or goal | 1.6:1 at 86.4 MHz | 1.6:1 at 100 MHz | Derivative `vitebsk_csm_sq` | Deep-store `vitebsk_csm_deep` | State |
|---|---|---|---|---|---|---|
| core_clk insertion / skew at ss, own clock report, SRAM pins counted | at most 3.20 / 0.50 ns, the deep-store layout 3.30 / 0.50 ns (limits 3.5 / 0.6 ns) | 3.184 / 0.455 ns (2.968 / 0.440) | the same tree | 3.161 / 0.465 ns (3.034 / 0.471) | 3.289 / 0.522 ns (3.297 / 0.501) | deep-store skew 22 ps over its goal, open |
| Each SRAM clock pin against the registers' median at ss, routed | within 0.08 ns | -0.053 to +0.063 ns (-0.058 to +0.076) | the same | -0.066 to +0.057 ns (-0.030 to +0.050) | -0.060 to +0.064 ns (-0.074 to +0.077) | met |
| Each SRAM clock gate to its pin | within 50 um, driving it alone | 16 of 16, 13.7 to 33.6 um (the same) | the same | 16 of 16, 15.1 to 25.6 um (14.8 to 30.6) | 24 of 24, 14.2 to 32.1 um (14.3 to 30.2) | met |
| Each lane tree at ss | within 3.0 / 0.5 ns; the 1.6:1 and square layouts no worse than release 1.6 | lane 2 1.870 / 0.235 ns and lane 3 1.827 / 0.215 ns over release 1.6 (lane 1 over), others met | the same | lane 0 1.726 / 0.229 ns over release 1.6 (every lane met), others met | 1.833 to 1.908 / 0.199 to 0.214 ns (1.830 to 1.901 / 0.203 to 0.218) | three lanes open |
| Global route | no overflow | 142 met1 gcell edges one track over (5) | the same layout | 1 edge (6) | 2 edges (1) | open |
| SRAM address pins, worst slew at ss / ff, own check | at most the 0.055 ns that their drivers reach, drivers within 50 um (the macro's view asks 0.04 ns) | 0.049 / 0.024 ns, drivers 11.1 to 20.0 um (0.585 / 0.244 ns, up to 744 um away) | the same | 0.047 / 0.024 ns | 0.047 / 0.024 ns | 0.04 ns missed at ss, listed; held figure met |
| Gray buses, worst bit / spread at ss and ff, routed | each bit at most 8.0 ns, spread at most 1.5 ns | ss 2.487 / 0.579 ns, ff 0.829 / 0.194 ns (ss 3.579 / 0.514, ff 1.154 / 0.192) | the same | ss 2.454 / 0.378 ns, ff 0.760 / 0.063 ns | ss 2.291 / 0.419 ns, ff 0.752 / 0.144 ns | met |
| Setup WNS, func, ss | 0 or better; at 86.4 MHz at least +1.290 ns (1.6:1) and +0.5 ns (deep-store) | +1.911 ns (+1.720) | +0.403 ns (+0.365) | +0.127 ns (+0.289) | +1.806 ns (+1.850) | met |
| Hold WNS, both modes, every corner | at least +0.05 ns (goal) | +0.108 ns (+0.087) | the same | +0.088 ns (+0.064) | +0.102 ns (+0.076) | met |
| Power, workload activity at ss | at most 75.0 / 79.0 / 78.0 / 100.0 mW (goals) | 68.23 mW (66.99) | 71.12 mW (69.68) | 69.67 mW (69.50) | 93.68 mW (93.91) | met |
| Macro power, the limits' fixed 6 mW a macro included | at most 52.0 / 52.5 / 52.5 / 76.0 mW (goals) | 49.47 mW (49.47) | 49.68 mW (49.68) | 49.68 mW (49.68) | 73.54 mW (73.54) | met |
| Clock power at ss | at most 9.0 / 10.4 / 9.3 / 10.5 mW (goals) | 8.92 mW (7.92) | 10.20 mW (9.04) | 9.13 mW (9.15) | 9.84 mW (10.33) | met |
| Cell area | at most 288,000 um², the deep-store layout 330,000 um² (goals) | 285,969 um² (277,735) | the same | 283,797 um² (275,049) | 327,044 um² (322,875) | met |
| Die area | at most the die of the 46% rule | 5,608,179 um² (the same) | the same | 4,665,600 um² (the slot) | 8,239,367 um², at most 8,239,400 (the same) | met |
| Static IR drop | at most 3% a rail | 0.69% (0.67%) | 0.70% (0.68%) | 0.70% (0.70%) | 0.37% (0.36%) | met |
| Latency / line on the bench | at most 10 / 2,000 cycles | 8 / 1,338 (the same) | 7 / 1,383 (the same) | 7 / 1,383 (the same) | 8 / 1,338 (the same) | met |
| Slew, capacitance, fanout, antenna, routing DRC, DRC deck, LVS | clean | pass | pass | pass | pass | met |
| Bench, gate simulation, coverage, mutants, faults | 12 runs, every gate run, no lower than 99.7% / 99.2% | 21 of 21 bench runs, 24 of 24 gate runs, 99.75% / 99.22%, 29 of 30 and 19 of 20 mutants, both faults caught | 21 of 21, 24 of 24 gate runs, the same coverage and mutants, both faults caught | 21 of 21, 24 of 24 gate runs, the same netlist | 21 of 21 bench runs, 24 of 24 gate runs, 99.75% / 99.23%, 29 of 30 and 19 of 20 mutants (29 and 20), both faults caught | met |
| Scan chains, four-state check, spares | every chain; no unknown control output; every register within 300 um of a free island | 8 chains; pass; 42 islands, 292.6 um (292.1) | the same | 8 chains; pass; 37 islands, 281.3 um (286.0) | 8 chains; pass; 68 islands, 1,156 free, 295.0 um (298.9) | met |

### Changes from release 1.8

Seven merge and store faults are mended in both entry counts, each with a scenario in one of the
twelve bench cases that fails on release 1.8's RTL and passes now (`runs/mend-1.rst`):

- The line timer keeps its frame's `LINE_TOTAL`, `LINE_ACTIVE`, `DRAIN_BITS` and `FRAME_LINES`
  from the first PPS read until it stops (pacing case).
- Each store has a second PPS area in the ring's last 32 words, so the next frame's PPS never
  overwrites one being read (chunks case, both forms).
- No frame starts and no lane is compared in the first idle cycle, whose `CTRL` copy is still the
  finished frame's (ahb case).
- Each descriptor entry has an old flag set by every frame-start marker, so nothing stored ahead of
  the frame's own marker survives its start (deskew case).
- The stores go live on the edge of the start decision, so a marker on the next edge belongs to
  the next frame (spread case).
- The store's grant assertion states what a grant that meets a lane reset or a full-store drop
  keeps (stalls and backpressure cases).
- A word's second bad chunk is counted one edge after its first, beside the next word's, in place
  of a backlog that wrapped at 12 entries (collide case).

The flow places a `buf_2`, `inv_6` and `inv_16` of its own within 50 um of each switching SRAM
address pin, 18 a macro, holds those pins to the 0.055 ns the drivers reach and judges it at ss
and ff (`scripts/sram_slew.py`, run slew-1); the mask pins are tied by tie cells of their own and
pass the macro's 0.04 ns. The interface specification states what a verifier had to guess
(edges of the first PPS read, of `ERROR.pps_mismatch` and of the register handshake, when
drops and bad chunks count, the least blanking between frames), and the integration notes give
the blanking limit. The three layouts are laid out again with their tree-stage settings tuned to
the new placement (runs clock-5, square-2 and deep-2). A reader with no part in these changes
reviewed the plan and specification, and the design review's DR-89 to DR-96 give the findings and
their fixes, all in the documents.

## Earlier releases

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
fails when a view is missing or empty, or when either report shows a fault or a missed limit.
`doc/integration.rst` is written for the chip team (outline, pins, power, clocks, resets, port
timing, constraints by mode with the reason and cover of each exception, scan, spares, views).
`make read-back` times a test top against the abstract and models and against the routed netlist
at both periods: they agreed within 11 ps at ss and 3 ps at ff (run handoff-11, record
`runs/handoff-11.rst`). The mean `core_clk` arrival at ss that the port budgets count from is
2.952 ns and that of `hclk` 1.565 ns; a chip register clocked at the port with no tree of its own
misses hold on `out_ready` by 1.00 ns at ss. `spare_clocks.rpt` names, for each spare island's
clock gate, the tree net to clock it from and that net's lead on the registers.

`make handoff BLOCK=vitebsk_csm_sq` builds the derivative's set in `build/vitebsk_csm_sq/handoff`
with the same views at the 100 MHz grade only, 18 in all, and `make read-back
BLOCK=vitebsk_csm_sq` found the models within 4 ps of the routed netlist at ss and 1 ps at ff (run
handoff-11). Its mean `core_clk` arrival at ss is 2.920 ns and that of `hclk` 1.564 ns. The
derivative's GDS cell and netlist module keep the name `vitebsk_csm`.

`make handoff BLOCK=vitebsk_csm_deep` builds the deep-store derivative's set in
`build/vitebsk_csm_deep/handoff` with the same views at the 86.4 MHz grade only, 18 in all, and
`make read-back BLOCK=vitebsk_csm_deep` found the models within 17 ps of the routed netlist at ss
and 5 ps at ff (run handoff-11). Its mean `core_clk` arrival at ss is 3.020 ns and that of `hclk`
2.231 ns, and a chip register clocked at the port with no tree of its own misses hold on
`out_ready` by 0.87 ns at ss. The integration notes' section "Deep-store derivative" gives its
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
on release 1.8's RTL (run mend-1). A later RTL change needs a reason from a report, a review or a
failing test, and its commit message names it. Coverage runs in CI.

## Closed and open

Closed: the specification and review table, the store's protocol models, the reference model
and the twelve bench runs on the locked bench at 8 and at 12 entries, with a scenario for each of
the seven faults mended in this release that fails on release 1.8's RTL, the RTL of every unit at
full size with the SRAM clocks gated by their selects and the store's bank count following the
entry count, the constraints of both modes, the flow from synthesis to GDS with a scripted ECO
stage on the fixed outlines of three layouts, a driver of its own within 50 um of each switching
SRAM address pin with the pins held to the 0.055 ns that the drivers reach, the core clock trees
of the 1.6:1 and square layouts within their goals, the deep-store core tree within its insertion
goal and 78 ps inside the skew limit, the SRAM pin and SRAM gate goals of all three layouts, the
power, macro power, clock power, area, setup, hold and die goals of all four configurations, the
Gray buses of the three layouts at ss and ff, the spare-cell islands of the three layouts with
their plan, integration notes and spare clock listing, the ECO stage and the checks that read a
patch list with their bad cases, the hand-off sets of the three layouts, the whole sign-off of
the four configurations (SIGNOFF PASS four times) with the release runs, the 100 MHz grade's and
the deep-store derivative's cases written by the model, and the project's own checks (Gray buses,
clock trees with their goals, SRAM address slew, scan shift, four-state reset, utilization,
floorplan rules, spare cells, the grade's design description, the class report), each seen
failing on its bad case: `make checks-cases` passed for the three layouts at commit 10937c2 for the 1.6:1 and square layouts and at commit 502f0e6 for the deep-store layout,
without the deep-store layout's three patch cases (see below). The proofs in `formal/` (`make
proofs`, outside CI) show that the surviving framer mutant changes no output in functional mode
and that the elastic buffer pointers change one bit per edge; they were not run again in this
release.

`tb/pending` holds seven rows, six of them of the project's clock report, each printed as
`GOAL OPEN`:

- `clock_goal_core_vitebsk_csm_deep`: the deep-store core tree routes to 3.289 / 0.522 ns at ss
  against its 3.30 / 0.50 ns goals. Routing adds 0.06 to 0.15 ns to the registers in gap 1 over
  the tree stage, and three attempts aimed at the skew (a spare island with wider cluster
  choices, clock wires priced at 1.5 times their RC, a faster core mux before the trees) reached
  0.587, 0.623 and 0.552 ns (run deep-2).
- `clock_goal_overflow_vitebsk_csm`: global route leaves 142 gcell edges one met1 track over in
  the 1.6:1 layout (5 in release 1.8), in the gap band at store 2 bank 0's south-east corner,
  where the bank's write nets turn up channel 3. Detailed routing clears them. A density cap, cell
  padding at placement and padding after the trees brought it to 10 to 107 edges, but each moved
  the core tree past its goals (run clock-5).
- `clock_goal_lanes_vitebsk_csm`: lanes 2 and 3 of the 1.6:1 layout route to 1.870 / 0.235 ns
  and 1.827 / 0.215 ns against release 1.6's 1.806 / 0.282 and 1.828 / 0.208 ns (5 ps allowed).
  No attempt aimed at them was made.
- `clock_goal_lanes_vitebsk_csm_sq`: lane 0 of the square layout routes to 1.726 / 0.229 ns
  against release 1.6's 1.758 / 0.200 ns. Its 37 registers without a gate end 28 ps past the
  gated ones, and three attempts reached 0.312, 0.226 (with the core tree missed) and 0.229 ns
  (run square-2).
- `clock_goal_overflow_vitebsk_csm_sq` and `clock_goal_overflow_vitebsk_csm_deep`: one and two
  gcell edges one track over, cleared by detailed routing, with no attempt aimed at them (runs
  square-2 and deep-2).
- `sram_address_slew`: the SRAM address pins reach 0.049 ns at ss in the 1.6:1 layout and 0.047 ns
  in the derivatives against the macro's 0.04 ns. No sky130hd cell meets that at ss (an `inv_16`
  behind an `inv_6` gives 42 ps at the bare pin), so sign-off lists the pins as macro pins and the
  flow holds them to 0.055 ns, which they meet at ss and ff (run slew-1).

Open, each listed with its reason:

- The deep-store layout's three patch cases (`clock-report-patch-case`, `handoff-patch-case`,
  `eco-case`) are left out of its `checks-cases`: their good half needs the core goals met and
  room to the skew limit for a patched spare register. The patch machinery's cases run on the
  1.6:1 and square layouts.
- Two lane-band islands of the 1.6:1 layout (`lane3w` and `lane3e`) have no tree net with the
  lead that their spare clock gate needs, and `spare_clocks.rpt` says so (run handoff-11). The
  deep-store listing names a net for each of its 68 islands.
- In run handoff-11 a test register clocked at the port misses hold by 0.04 ns at ff on
  `haddr[2]` in the deep-store layout and by 0.03 ns at ss on `lane1_ctrl[1]` in the square
  layout; the integration notes give the port windows that a chip register must keep.
- The deep-store derivative's cell area is within 1% of its goal (327,044 against 330,000 um²),
  and the 1.6:1 core tree's insertion 16 ps inside its goal: a later change can lose either.
- In both builds a lane that keeps sending while it is late by W + 0.67 to W + 1 line times lets
  the on-time lanes' stores fill first, and the full-store rule then drops on-time lanes (4.67
  to 5.0 line times at 12 entries, 2.67 to 3.0 at 8; design review, DR-80). The specification's
  derivative section states it; no case runs inside the band.
- The square derivative's clock power stays 0.17 mW under its goal.
- The twelve bench runs take 39.6 s together at 12 entries on a loaded machine, at the edge of
  the 40 s that the bench should keep to (run mend-1).
- The specification does not yet give the edge of the first PPS read when a drop completes the
  frame start rule, a reset of lane 0 between the start and that read, whether a bad chunk in
  flight at a lane reset is counted, or whether `ERROR.bad_chunk` is set while `BAD_COUNT` is
  saturated (design review, DR-96). No scenario sends three frame-start markers during a held PPS
  read or resets lane 1 to 3 during it (DR-89, DR-90); the store's assertion covers the first.
- Two mutants survive: the framer's `|issue_valid` stuck at 1, which the proofs show changes no
  output in functional mode, and lane 1's `soft_reset_q` never reset, which has survived at 8
  entries since release 1.0 and now survives at 12 entries as well (19 of 20 control mutants
  against 20 of 20 in release 1.8). No better test for the second was written in this release.
- The store's protocol models and the proofs in `formal/` were not run again, and the speed
  classes were not run in this release.

Known weaknesses, none of them a failing check:

- The frame tag of a live lane is one bit. A lane that sends two frame-start markers with no line
  between them while it is live has the later frame's lines taken as the live frame's. It was
  found by reading the RTL, and no scenario covers it.
- The deep-store layout sizes the core clock mux, which the RTL instantiates as a `mux2_2`, to a
  `mux2_8` in the ECO stage behind the finished trees (run deep-2). The function is the same, and
  the routed netlist's cell differs from the RTL's choice.
- The deep-store store builds its third bank from the parts of `csm_sram` in a generate block
  named `u_bank2`, so that the bank's names match the other banks'; the copy must be kept in
  step with `csm_sram` by hand. Its first PPS area starts at 120 x `DESC_ENTRIES` for every entry
  count, so a build with 5 to 7 entries would move it from word 960; only 8 and 12 are built.
- The deep-store layout's `hclk` tree reaches its registers 0.67 ns later on average than the
  1.6:1 block's, which the port budgets count from; its cause was not looked into.
- The hold cells, the SRAM gate assertions, the SRAM power duty, the met5 feed and the
  `out_ready` path are as listed for release 1.7 (commit 12b1575); their figures were not taken
  again for the new layouts.
