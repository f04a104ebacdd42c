# Vitebsk-CSM

Vitebsk-CSM is the four-link DSC 1.2b stream merger of an automotive display deserializer. Four
lane receivers with elastic buffers feed deskew, four chunk stores of two 512x32 SRAMs each,
parameter rewrite, a rate pacer and an output framer, with AHB-Lite registers. It is one flat
sky130hd block, `vitebsk_csm`, with eight sky130_sram_2kbyte_1rw1r_32x512_8 macros, a
86.4 MHz core clock and a 100 MHz grade of it, four 75 MHz lane clocks, a 50 MHz fabric clock and
a 25 MHz scan clock. It has two layouts: the 1.6:1 block and the derivative `vitebsk_csm_sq` for
a square slot of 2,160 x 2,160 um.

![Routed layout](doc/images/routed.png)
![Routed layout of the derivative](doc/images/vitebsk_csm_sq_routed.png)

The documents are in `doc/`: the Vitebsk-CSM interface specification (ports, lane stream,
merged stream, registers, resets), the Vitebsk-CSM implementation plan (units, memories, clocks,
floorplan, budgets) and the Vitebsk-CSM design review (findings, fixes and the runs that cover
them). Runs that decided something are recorded in `runs/`.

## Test command

    make ci

`.ci/run` calls it on a clean checkout. It runs sign-off's lock, design, bench, coverage and
mutant checks on the sources and the lock, design and bench checks of the 100 MHz grade, the
check of the grade's design description, the flow through placement with its constraint, macro
and supply checks, the floorplan and scan rules script and its bad case, the equivalence proof
of the placed netlist against the RTL, and sign-off's early checks of both grades on the placed
DEF, and for the derivative its lock and design checks, its flow through placement, its floorplan
rules script with its bad cases, the equivalence proof of its placed netlist and sign-off's
early checks on its placed DEF. It took 6 minutes 37 seconds at commit 8aab5ba. The bench's case files in `tests/cases/` are made by
`python3 model/gen_cases.py`, and those of the 100 MHz grade in `tests/cases/grade100/` by
`python3 model/gen_cases.py --period-ns 10.0 --out tests/cases/grade100`.

Other targets: `make layout` (synthesis to GDS and final timing, about 2 minutes on 8 threads),
`make signoff` (both layouts, the whole sign-off of all three configurations and the project's
own checks of both layouts, about 57 minutes;
`RECORD=1` renews `runs/signoff.csv`), `make handoff` and `make read-back` (the hand-off set),
`make checks` and `make checks-cases` (the project's own checks and their bad inputs, about 3
minutes, the ECO stage's and the patch-list checks' cases among them), `make speed-classes`
(a sign-off run's endpoints under a slack bound at a core period, by class of path), `make flow-power
STAGE=cts` (the flow's own power on the workload at a stage), `make power-classes` and
`make hold-kinds` (power and area by class of cell and the hold cells by the paths that need
them, from a sign-off run), `make model` (the store's protocol models) and `make proofs` (the
proofs in `formal/`), both outside CI, and `make picture`. The `eco-*` targets apply a later
metal-only fix, a patch list in `eco/` with its RTL patches, to the routed layout; release 1.5
has none. `BLOCK=vitebsk_csm_sq` runs a layout, check or hand-off target on the derivative.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS is
signed off. Synthesis, layout, simulation and equivalence run on the team's tools, which
`tools/README.rst` names with their versions and steps. OpenROAD draws the pictures and KLayout
merges the GDS. The store's protocol models run on rumur, and the proofs in `formal/` on
SymbiYosys with Yices. The block is flat, so there is no flat timing across a hierarchy to run.

## Release 1.5

This is release 1.5 of the block, released at commit 30bdd40. It adds the derivative `vitebsk_csm_sq`, release 1.4's RTL,
netlist source, locked testbench and function laid out for a square slot of 2,160.00 x 2,160.00 um
at the 100 MHz grade only, with the lanes on the west edge and the merged stream on the east.
Release 1.4's 1.6:1 layout and its two grades stay as they were, byte for byte, and are signed
off again beside it. The derivative has its own block settings, pins, regions and spare islands in
`flow/blocks/vitebsk_csm_sq`, its own build folder (`build/vitebsk_csm_sq`, `make layout
BLOCK=vitebsk_csm_sq`) and its own sign-off configuration, `signoff/vitebsk_csm_sq.toml`, with the
locked limits of `signoff/vitebsk_csm_sq.limits.toml`. No RTL changed.

Its figures come from commit 93a4d79: `make signoff RECORD=1` from a clean checkout with an empty
build folder (run `signoff-8`, SIGNOFF PASS for `vitebsk_csm`, `vitebsk_csm_100` and
`vitebsk_csm_sq`, 29 checks passed each, the goals and both planted faults among them, recorded
in `runs/signoff.csv` and `runs/signoff-8.rst`), with the derivative's own checks rerun in that
checkout at commit b74060e on the same layout after a fix of the utilization check, the
derivative's hand-off and read-back (run `handoff-7`) and `signoff run --release` on all three
configurations at b74060e (run `release-6`), unless a row says otherwise. `runs/square-1.rst`
records the derivative's trial layouts and `runs/gate-1.rst` the cause of the lane gate enables'
lost setup in release 1.4.

| Target | Specification | Release 1.4's layout at 100 MHz | Derivative `vitebsk_csm_sq` | State |
|---|---|---|---|---|
| Die | 1.6:1 at most 5,608,200 um²; the slot exactly 2,160.00 x 2,160.00 um (at most 4,665,600 um²) | 2,988.16 x 1,876.80 um | 2,160.00 x 2,160.00 um | met |
| Pins by edge and order | the slot: lanes west at band heights, output east at the gap, AHB-Lite north, core and test south, each group in release 1.4's order | all on the north and south edges | as specified (floorplan rules script and its eleven bad cases) | met |
| Setup WNS, func, ss / tt / ff | 0 or better | +0.391 / +2.172 / +2.836 ns | +0.341 / +2.176 / +2.866 ns | met |
| Setup WNS, shift, ss / tt / ff | 0 or better | +16.099 / +17.224 / +17.688 ns | +15.380 / +16.820 / +17.400 ns | met |
| Hold WNS, both modes, every corner | at least +0.05 ns (goal) | +0.080 ns (shift, ff) | +0.059 ns (shift, ff); func +0.078 ns at ff | met |
| Worst path at ss | reported | `out_ready` into the credit count, +0.391 ns | `out_ready` into the credit count, +0.341 ns | reported |
| Power, workload activity at ss | at most 123.0 / 114.0 mW (goals) | 112.42 mW | 111.24 mW | met |
| Clock power at ss | at most 10.4 / 9.3 mW (goals) | 9.06 mW | 8.26 mW | met |
| Cell area | at most 288,000 um² (goal) | 278,894 um² | 271,035 um² | met |
| Static IR drop | at most 3% a rail | 1.24% (19.9 mV) | 1.25% (20.0 mV), fed at both ends of every met5 strap | met |
| core_clk insertion / skew at ss | at most 3.5 / 0.6 ns | 3.324 / 0.547 ns (own clock report) | 3.216 / 0.592 ns (own clock report, 8 ps of room) | met |
| Lane clock insertion / skew at ss | at most 3.0 / 0.5 ns | 1.800 to 1.966 / 0.202 to 0.256 ns | 1.673 to 1.823 / 0.195 to 0.238 ns | met |
| Clock slew at register pins, tt | at most 150 ps | 105.1 ps | 100.3 ps | met |
| Registers on port paths | within sign-off's window of the mean | core_clk 0.149 ns (at most 0.5) | core_clk 0.158 ns | met |
| Gray-bus delay / spread, ss and ff | at most 8.0 / 1.5 ns | 2.159 / 1.201 ns (ss), 0.698 / 0.394 ns (ff) | 2.076 / 0.462 ns (ss), 0.652 / 0.162 ns (ff), every bit one unbuffered wire | met |
| Global route | no overflow (plan's track count) | no overflow | 3 met1 gcell edges one track over, cleared by detailed routing | missed, listed below |
| Slew, capacitance and fanout | within limits | no pin over | no pin over | met |
| Antenna, routing DRC, DRC deck, LVS | clean | pass | pass | met |
| Scan shift of the final netlist, four-state check | every chain; no unknown control output | 8 chains (325 x 4, 91, 1,118, 1,117, 1,118), pass | the same chains, pass | met |
| Spare cells | every register within 300 um of a free island, one among the register file's status registers | 42 islands, 714 free, 291.2 um, `ch3r1m` | 37 islands, 629 free, 284.0 um, `region_register_file` | met |
| Hold cells | padded only under a margin from the measured gap to sign-off | 304 (5 func, 197 shift, 102 margin) | 430 (40 func, 238 shift, 152 margin) | reported |
| Utilization, floorplan / final | as planned (46% / 55.2%) | 46.18% / 47.34% | 55.22% / 56.46% | met |
| Bench, gate simulation, coverage, mutants, faults | as release 1.4 | 12 of 12, 24 of 24, 99.7% / 99.2%, 29/30 and 19/20, both caught | the same bench and grade, 24 of 24 on its netlist, both caught | met |

### Release 1.4's layout at both grades

Release 1.4 added a 100 MHz speed grade of `core_clk` (10.0 ns, 0.300 ns
of setup uncertainty) beside the 86.4 MHz one, with every other clock, port budget and limit as
before. One layout, closed by the flow at 10.0 ns, serves both grades, and each grade has its own
sign-off configuration on it: `signoff/vitebsk_csm.toml` (86.4 MHz) and
`signoff/vitebsk_csm_100.toml` (100 MHz), which share `signoff/vitebsk_csm_common.toml` and the
functional constraints, whose core period is a variable. The RTL and the function are release
1.3's (revision 1.2 of the interface specification). Its figures came from commit 5736798, and signoff-8 at 93a4d79 gives the same figures on the same final DEF:
`make signoff RECORD=1` from a clean checkout with an empty build folder (run `signoff-7`, SIGNOFF
PASS for both configurations, 29 checks passed each, the goals and both planted faults among
them, recorded in `runs/signoff.csv` and `runs/signoff-7.rst`), the hand-off and read-back in
that checkout (run `handoff-6`) and `signoff run --release` on both configurations there (run
`release-5`), unless a row says otherwise. `runs/speed-1.rst` times release 1.3 at 10.0 ns, before
any change.

| Target | Specification | 86.4 MHz | 100 MHz | State |
|---|---|---|---|---|
| Setup WNS, func, ss / tt / ff | 0 or better; at 86.4 MHz at least +1.290 ns at ss (goal) | +1.451 / +3.685 / +4.246 ns | +0.391 / +2.172 / +2.836 ns | met |
| Setup WNS, shift, ss / tt / ff | 0 or better | +16.099 / +17.224 / +17.688 ns | the same | met |
| Hold WNS, both modes, every corner | at least +0.05 ns (goal, both grades) | +0.080 ns (shift, ff); func +0.123 ns at ff | the same | met |
| Worst path at ss | reported | lane 3's gate enable, +1.451 ns (lane clock) | `out_ready` into the credit count, +0.391 ns | reported |
| Power, workload activity at ss | at most 106.0 mW / 123.0 mW (goals) | 103.93 mW | 112.42 mW | met |
| Clock power at ss | at most 9.0 mW / 10.4 mW (goals) | 7.95 mW | 9.06 mW | met |
| Cell area | at most 288,000 um² (goal, both) | 278,894 um² (277,828 um² in release 1.3) | the same layout | met |
| Static IR drop | at most 3% a rail | 1.16% (18.6 mV) | 1.24% (19.9 mV) | met |
| core_clk insertion / skew at ss | at most 3.5 / 0.6 ns, flow target 0.54 ns | 3.324 / 0.547 ns routed (own clock report) | the same tree | met |
| Lane clock insertion / skew at ss | at most 3.0 / 0.5 ns, flow target 0.45 ns | 1.800 to 1.966 / 0.202 to 0.256 ns | the same | met |
| Clock slew at register pins, tt | at most 150 ps | 105.1 ps | the same | met |
| Registers on port paths | within sign-off's window of the mean | core_clk 0.149 ns (at most 0.5) | the same | met |
| Gray-bus delay / spread, ss and ff | at most 8.0 / 1.5 ns | 2.159 / 1.201 ns (ss), 0.698 / 0.394 ns (ff) | lane clocks, the same | met |
| line_cycles / latency_cycles | at most 2,000 / 10 | 1,338 / 8 | 1,383 / 7 | met |
| Bench runs on the locked bench | 12, all passing | 12 pass (`tests/cases`) | 12 pass (`tests/cases/grade100`, model at 10.0 ns) | met |
| Gate simulation, both netlists | every run | 24 of 24 | 24 of 24 | met |
| Coverage, lines / branches | 90% / 90%, no lower than release 1.3 | 99.7% / 99.2% | 99.7% / 99.2% | met |
| Mutants | 26 of 30 and 14 of 20, no lower than release 1.3 | 29 of 30 and 19 of 20 | 29 of 30 and 19 of 20 | met |
| Planted faults | the bench fails | both caught | both caught | met |
| Clock gates | each drives a tree beneath it, copied only past the plan's span | 93 gates and 5 copies (12 in release 1.3) over 2,301 registers | the same | met |
| Hold cells | padded only under a margin from the measured gap to sign-off | 304 (307 in release 1.3) | the same | met |
| Placed standard cells | at most 74,000 | 24,191 placed, 756 of them spare and tie cells; 15,426 synthesized | the same | met |
| Spare cells | 42 islands, all free, every register within 300 um, one among the register file's status registers | 42 islands, 714 free, every register within 291.2 um, `ch3r1m` among them | the same | met |
| Outline | 1.6:1, 46% at the floorplan, die at most 5,608,200 um² | 2,988.16 x 1,876.80 um (5,608,179 um²), 46.18% at the floorplan, 47.34% final | the same | met |
| Pins and their order | as release 1.3 | unchanged (floorplan script and abstract of handoff-6) | the same | met |
| Slew, capacitance and fanout | within limits | no pin over | no pin over | met |
| Antenna, routing DRC, DRC deck, LVS | clean | pass | pass | met |
| Scan shift of the final netlist | every chain | 8 chains (325 x 4, 91, 1,118, 1,117, 1,118), 4,744 flops, pass | the same | met |
| Four-state reset check | no unknown control output | pass | the same | met |

The synthesized cell count is sign-off's `synth_cells`, the kit's standard cells of the
synthesized netlist. The synthesis report counts the eight SRAM macros as well (15,434). The SRAM
has a typical timing view only, derated by 10% at every corner, so every figure on a path through
an SRAM is an estimate. Power and IR drop rest on the SRAM power that Liberty and the fixed 6 mW
per macro of sign-off's power settings give, and are estimates too. The fixed part does not follow
the clock, so the 100 MHz power is 8.2% above the 86.4 MHz figure, not 15.7%.

### Changes from release 1.4

- Each layout is a block of the flow: `flow/blocks/vitebsk_csm` and `flow/blocks/vitebsk_csm_sq`
  hold the outline, macro rows, pins, regions, spare islands and the settings that differ, and
  the stage scripts and every shared setting stay in one place. `make ... BLOCK=vitebsk_csm_sq`
  runs any target on the derivative. The 1.6:1 layout rebuilds byte for byte.
- The derivative's flow settings switch on three steps that the 1.6:1 layout leaves off: repair
  buffers join the fence they stand in before each legalization, a guard ties each Gray pointer
  bit straight to its synchronizer and keeps repair off it (hold repair may pad it and its pads are
  guarded too), and the ECO stage delays the core-tree leaves that routing left early.
- The plan's section "Derivative in a square slot" gives the track count per channel and band,
  the regions, pins, grid, trees, spares, scan, Gray-bus guard and expected timing, and its result.
  The design review gains DR-40 and DR-41 (the slot's own findings) and DR-42 to DR-48 from a
  reading of that section, each with its fix. The interface specification gives the derivative's
  outline and pins by edge, and the integration notes have a section on it.
- The floorplan rules script holds the derivative to its die, pin edges, order and band heights
  and its regions, with eleven bad cases in CI, and the 1.6:1 pin order is now checked too. The
  utilization check reads each layout's planned figure.
- The sign-off settings of each layout's macro view and supply feed points are in
  `signoff/vitebsk_csm_layout.toml` and `signoff/vitebsk_csm_sq_layout.toml`.
- `make handoff BLOCK=vitebsk_csm_sq` writes the derivative's views at the 100 MHz grade, and the
  hand-off now writes every view before its check judges the reports. `make picture
  BLOCK=vitebsk_csm_sq` draws the derivative and a map of its global-route congestion.

### Changes in release 1.4

- The functional constraints read the core period as `CORE_PERIOD_NS`, which each configuration
  sets, with setup uncertainty at 3% of it. The flow sets 10.0 ns in `flow/settings.tcl`;
  synthesis and every setup repair work at 10.0 ns, to a margin of 0.15 ns. The layout meets
  the 86.4 MHz grade as it stands.
- `design_100.json` is the 100 MHz grade's design description, made from `design.json` by
  `scripts/design_grade.py` (`make design-grade` checks it). Its bench runs read the cases in
  `tests/cases/grade100`, which the model writes at 10.0 ns (`--period-ns`).
- The 86.4 MHz case files fail three runs at 10.0 ns, none of them a fault of the design: the
  pacing and spread cases send lane lines at the 86.4 MHz line time, and ahb's idle repeats no
  longer move `core_clk` against `hclk` (runs/signoff-7.rst).
- No RTL changed. Release 1.3 timed at 10.0 ns kept +0.072 ns at ss, and every class of path
  would keep at least +0.45 ns at zero skew, so none failed on logic depth (run speed-1, plan,
  Speed grade of 100 MHz). `make speed-classes` sorts a run's endpoints by class with their depth,
  cell and wire delay and skew.
- The hand-off carries the functional constraints and port timing of each grade, and one Liberty
  model per corner read with either grade's constraints; the read-back runs at both periods.
- CI runs the lock, design and bench checks of both configurations and sign-off's early checks
  of both.
- The runs table lost release 1.2's rows of a configuration that main no longer has.

## Earlier releases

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
abstract and models and against the routed netlist at both periods: they agreed within
11 ps at ss and 3 ps at ff (run handoff-6, record `runs/handoff-6.rst`). The mean
`core_clk` arrival at ss that the port budgets count from is 3.01 ns (3.10 ns in release 1.3,
2.65 ns in release 1.2) and that of `hclk` 1.69 ns (2.17 ns, 1.38 ns); a chip register clocked
at the port with no tree of its own misses hold on `out_ready` by 1.18 ns at ss.

`make handoff BLOCK=vitebsk_csm_sq` builds the derivative's set in `build/vitebsk_csm_sq/handoff`
with the same views at the 100 MHz grade only, 18 in all, and `make read-back BLOCK=vitebsk_csm_sq`
found the models within 4 ps of the routed netlist at ss and 1 ps at ff (run handoff-7). Its mean
`core_clk` arrival at ss is 2.897 ns and that of `hclk` 1.619 ns. The derivative's GDS cell and
netlist module keep the name `vitebsk_csm`.

## RTL freeze

The RTL was frozen at commit 44b7547. Two changes followed, each with its reason in its commit:
revision 1.2 of the specification, applied from release 1.2's patches (commit 0716fd4), and
assertions in the register file for the planted fault that the bench passed (design review,
DR-28; commit 2bc2302), which left the synthesized netlist byte for byte the same. Release 1.4
changed no RTL, since no class of path failed on logic depth at 10.0 ns (run speed-1), and
release 1.5 changed none, since the derivative meets every limit with release 1.4's netlist. A later RTL
change needs a reason from a report, a review or a failing test, and its commit message names
it. Coverage runs in CI.

## Closed and open

Closed: the specification and review table, the store's protocol models, the reference model
and the twelve bench runs on the locked bench, the RTL of every unit at full size, the
constraints of both modes, the flow from synthesis to GDS with a scripted ECO stage on the fixed
outline, the gated clock trees against skew targets a tenth inside their limits, the hold and
setup margins derived from measured gaps, the power, area, setup and hold goals, the spare-cell
islands with their plan and integration notes, the ECO stage and the checks that read a patch
list with their bad cases, the hand-off set with the constraints of both grades, the whole
sign-off of release 1.4's layout at both grades and of the derivative in the square slot (SIGNOFF
PASS three times) with the release runs, the derivative's plan, floorplan rules, layout and
hand-off, the cause of the lane gate enables' lost setup (run gate-1), the
100 MHz grade's cases written by the model at 10.0 ns, and the project's own checks (Gray buses, clock trees with the sinks
behind gates, scan shift, four-state reset, utilization, floorplan rules, spare cells, power and
area by class, the grade's design description, the class report), each seen failing on its bad
case. The proofs in `formal/` (`make proofs`,
outside CI) show that the surviving framer mutant changes no output in functional mode and that
the elastic buffer pointers change one bit per edge.

Nothing is open in `tb/pending`.

Open, each listed with its reason:

- Global route of the derivative leaves 3 gcell edges one track over on met1, at the pacer's west
  edge and at the south-west corner of `u_store2.u_bank0`'s halo, where a gcell keeps 5 tracks
  for 6 nets. The plan covers its findings DR-40 to DR-42 with a global route without overflow.
  A street of 10, 20 and 40 um between channel 2 and the pacer and the framer's output registers
  kept in their region brought it from 8 edges to between 1 and 3, and two of those trials broke
  the core tree's skew target; detailed routing clears every one with no violation, and sign-off's
  routing check passes.
- `make checks-cases BLOCK=vitebsk_csm_sq` fails in `clock-report-patch-case`: its "good" patched
  layout, a spare flop on a leaf of the core tree timed on the final DEF without wires, reads a
  core skew of 0.694 ns. Every other case of the derivative is rejected as expected; the case
  runs outside CI and sign-off, and the 1.6:1 layout's cases pass.

Known weaknesses, none of them a failing check:

- The derivative's core tree keeps 8 ps of room to the 0.6 ns skew limit at ss (own clock report),
  after the ECO stage delays 112 early leaves on the extracted wires (run square-1). A change that
  moves any tree cell, a metal-only fix that adds a register among them, needs the tree looked at
  again.
- The derivative needs 430 hold cells (304 in the 1.6:1 layout), 152 of them needed by no path at
  the margin, and its worst hold is +0.059 ns, 9 ps above the goal, in shift mode at ff.
- The derivative's Gray-bus spread is 0.462 ns at ss on lane 0's write pointer, where the plan
  expected under 0.3 ns; bit 2 arrives 0.41 ns before the other three and the cause was not traced.
  The 1.6:1 layout keeps release 1.4's flow, without the guard.
- The derivative needs the chip to feed both ends of every met5 strap, across the west and east
  margins beside the link PHYs and the timing controller. A feed from one edge was not analyzed.

- The 1.6:1 core tree has little room. Its routed skew of 0.547 ns at ss lies 53 ps inside the 0.6 ns
  limit (65 ps in release 1.3) and its insertion of 3.324 ns 176 ps inside 3.5 ns. Sign-off's
  own skew figure, over every clock pin, reads 0.582 ns. The skew depends on the placement, so a
  change elsewhere may need the trees looked at again.
- The worst path of the 100 MHz grade, `out_ready` into the framer's credit count, keeps
  +0.391 ns at ss; its credit register is clocked 0.22 ns before the mean arrival that the input
  delay counts from. Moving the count off the `out_ready` path in the RTL stays the fallback.
- The 100 MHz grade assumes a panel line of 2,000 core cycles (20.0 us, a 200 MHz pixel clock).
  A panel that keeps 23.15 us lines would need `LINE_TOTAL` at 2,315, which no bench run covers,
  since the bench has twelve runs at most (design review, DR-30).
- At 10.0 ns `hclk` is two core periods, and the bench's core clock can be held only by half
  periods, so case=ahb of the grade reaches the rst_n window's held outcomes only with core
  edges that coincide with `hclk` edges. Which edge acts first is then the simulator's order;
  the window accepts either outcome, and the case passes with 16 held cuts. At 9.6 and 10.4 ns
  the same case passed with one and with eight held cuts. A bench that can shift the core clock's
  phase would test it without coincident edges; the bench is locked.
- In the 1.6:1 layout the Gray read pointer of lane 3 has a spread of 1.201 ns at ss (0.671 ns
  worst in release 1.3), 0.3 ns inside the 1.5 ns limit, and its flow keeps the Gray-bus guard off
  so that the layout stays as released.
- 102 of the 304 hold cells are needed by no path at the 0.12 ns margin in sign-off's timing
  (151 of 307 in release 1.3), most of them from the repair after the clock tree, on placement
  estimates. The flow times output holds of `hrdata` in shift mode about 0.16 ns worse than
  sign-off.
- The flow's own antenna check did not see the side-area fault on an SRAM clock pin's met3 branch
  that sign-off's found in a first clean run of release 1.3; the diodes beside the SRAM clock
  pins cure that one case, and nothing in the flow checks side-area ratios.
- The oversized cells off the clock tree that run power-1 found (timing repair buffers, resized
  cells, port buffers) were not made smaller beyond what the flow's power recovery took; the
  plan, Power and area recovery, gives the reason for each class.
- The SRAMs' clock pins draw 38.3 mW of the 103.9 mW at 86.4 MHz, on every edge whether selected or not;
  only an RTL clock gate per macro could recover it, and it is left for a later release.
- The spare-cell report judges the reach from registers to islands, not the distance of a tap
  from its driver, which the plan now bounds as well (DR-23).
- The equivalence proof in CI covers the placed netlist with `scan_en` held low; scan paths rest
  on the scan shift simulation of the routed netlist, and sign-off's equiv and rtl checks cover
  the routed netlist in functional mode.
- The spare mix has drive-1 flops and no hold delay cells (design review, DR-18 to DR-21). A mix
  with drive-2 flops and delay cells (run spare-2) was built and not released.
- The count of coincidences of a W1C clear of `word_drop` with a drop (4 of 21 clears in
  case=collide) was taken once, with a bench file bound into the register file that sign-off's
  design check does not accept; the runs in CI show only that the planted fault is caught.
- `FRAME_COUNT` is never driven to saturation. It needs 65,535 frames of at least 992 words,
  about 25 minutes of RTL simulation, and the specification has no way to preset it. The other
  eight saturating counters are driven to 0xFFFF in case=collide.
- The bench never runs scan or test mode; the scan shift simulation of the final netlist covers
  the chains. It never overflows an elastic buffer with a fast lane clock while the core runs
  (case=lane_stop overflows one with the core clock stopped), never checks `FULLNESS` after an
  underflow, and never reaches the counted case of the full-store rule (a slice B word). The
  underflow figures it checks come from the RTL and a 1% clock sweep, since the reference model
  has no cycle timing.
- The rst_n cut series cuts word accesses to `PACE_START` only, and a held transfer cannot be
  told from one carried out twice at the ports. The specification asks the chip to hold rst_n
  low for two hclk cycles; a shorter pulse can repeat a completed transfer, and no run applies
  one.
- Two mutants survive. The framer's issue-valid term stuck at 1 is proved to change no output
  while `scan_en` is low; with `scan_en` high a one-cycle core reset makes it reachable. That
  proof relies on a core reset lasting two cycles, because the core reset does not clear the
  pacer's grant register. The lane receiver's soft reset flop left unreset is believed to be
  invisible at the ports (it reloads 0 while the core reset holds the lane), which has not been
  proved.
- The routed lane trees have 1.80 to 1.97 ns of insertion at ss in the 1.6:1 layout and 1.67 to
  1.82 ns in the derivative, above the plan's 1.2 ns, since most of it lies beneath the entries'
  gates. Run gate-1 found no hold cell on any lane input path; they keep over +1.09 ns of hold at
  ff without one.
- The hand-off views at tt were written but not read back, shift mode has no timing model, and
  the GDS, DEF and database were not read by another tool.
- The ECO stage's own case (`make eco-case`, in `make checks-cases`) covers one spare flop and one
  scan rewire; it does not build the ECO's GDS or timing views.
