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
early checks on its placed DEF. It took 5 minutes 48 seconds at commit 97f5a6a. The bench's case files in `tests/cases/` are made by
`python3 model/gen_cases.py`, and those of the 100 MHz grade in `tests/cases/grade100/` by
`python3 model/gen_cases.py --period-ns 10.0 --out tests/cases/grade100`.

Other targets: `make layout` (synthesis to GDS and final timing, about 10 minutes on 8 threads),
`make signoff` (both layouts, the whole sign-off of all three configurations and the project's
own checks of both layouts, about 52 to 64 minutes;
`RECORD=1` renews `runs/signoff.csv`), `make handoff` and `make read-back` (the hand-off set),
`make checks` and `make checks-cases` (the project's own checks and their bad inputs, about 3
minutes, the ECO stage's and the patch-list checks' cases among them), `make speed-classes`
(a sign-off run's endpoints under a slack bound at a core period, by class of path), `make flow-power
STAGE=cts` (the flow's own power on the workload at a stage), `make power-classes` and
`make hold-kinds` (power and area by class of cell and the hold cells by the paths that need
them, from a sign-off run), `make model` (the store's protocol models) and `make proofs` (the
proofs in `formal/`), both outside CI, and `make picture`. The `eco-*` targets apply a later
metal-only fix, a patch list in `eco/` with its RTL patches, to the routed layout; release 1.7
has none. `BLOCK=vitebsk_csm_sq` runs a layout, check or hand-off target on the derivative.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS is
signed off. Synthesis, layout, simulation and equivalence run on the team's tools, which
`tools/README.rst` names with their versions and steps. OpenROAD draws the pictures and KLayout
merges the GDS. The store's protocol models run on rumur, and the proofs in `formal/` on
SymbiYosys with Yices. The block is flat, so there is no flat timing across a hierarchy to run.

## Release 1.7

This is release 1.7 of the block, released at commit 12b1575, which records its release
runs (`runs/release-8.rst`: SIGNOFF PASS for all three configurations, 30 checks each, record 17
of 17). It rebuilds the core clock tree of both layouts with room to the clock limits and changes
nothing else: RTL, netlist, bench (locked), outlines, pins, regions, macros, spare islands and
scan chains are those of release 1.6. The plan's section "Core clock trees with margin (after
release 1.6)" gives the budgets, and the design review's DR-58 to DR-73 its findings.

Its figures come from commit 8b0a7f4: `make signoff RECORD=1` from a clean checkout with an
empty build folder (run `signoff-10`, recorded in `runs/signoff.csv` and `runs/signoff-10.rst`),
the hand-off and read-back of both layouts in the working checkout on the same layouts (run
`handoff-9`) and `signoff run --release` on all three configurations (run `release-8`), unless a
row says otherwise. `runs/clock-4.rst` records the trials. Release 1.6's figures (run
`signoff-9`) are in parentheses.

| Target | Specification or goal | 1.6:1 at 86.4 MHz | 1.6:1 at 100 MHz | Derivative `vitebsk_csm_sq` | State |
|---|---|---|---|---|---|
| core_clk insertion / skew at ss, own clock report, SRAM pins counted | at most 3.20 / 0.50 ns (limits 3.5 / 0.6 ns) | 2.968 / 0.440 ns (3.454 / 0.593 ns) | the same tree | 3.034 / 0.471 ns (3.439 / 0.532 ns) | met |
| Room to the 0.6 ns skew limit | at least 40 ps | 160 ps (7 ps) | the same | 129 ps (68 ps) | met |
| Each SRAM clock pin against the registers' median at ss, routed | within 0.08 ns | -0.058 to +0.076 ns (-0.118 to +0.055) | the same | -0.030 to +0.050 ns (-0.104 to +0.094) | met |
| Each SRAM clock gate to its pin | within 50 um, driving it alone | 16 of 16, each alone, 13.7 to 33.6 um (one at 130 um) | the same | 16 of 16, each alone, 14.8 to 30.6 um (two at 62 and 48 um) | met |
| Each lane tree at ss | within 3.0 / 0.5 ns, no worse than release 1.6 (5 ps allowed) | lanes 0, 2, 3 met; lane 1 1.752 / 0.237 ns (1.741 / 0.217) | the same | every lane met, 1.655 to 1.864 ns / 0.199 to 0.241 ns | lane 1 of the 1.6:1 layout open |
| Global route | no overflow | 5 met1 gcell edges one track over (2) | the same layout | 6 edges one track over (3) | open |
| Setup WNS, func, ss / tt / ff | 0 or better; at 86.4 MHz at least +1.290 ns at ss (goal) | +1.720 / +3.614 / +4.243 ns (+1.692 at ss) | +0.365 / +2.089 / +2.768 ns (+0.302) | +0.289 / +2.118 / +2.811 ns (+0.355) | met |
| Setup WNS, shift, ss | 0 or better | +21.027 ns | the same | +17.018 ns | met |
| Hold WNS, both modes, every corner | at least +0.05 ns (goal) | +0.087 ns (shift, ff; +0.094) | the same | +0.064 ns (shift, ff; +0.122) | met |
| Power, workload activity at ss | at most 75.0 / 79.0 / 78.0 mW (goals) | 66.99 mW (67.31) | 69.68 mW (70.04) | 69.50 mW (69.48) | met |
| Macro power, the fixed 48 mW included | at most 52.0 / 52.5 / 52.5 mW (goals) | 49.47 mW (49.47) | 49.68 mW (49.68) | 49.68 mW (49.68) | met |
| Clock power at ss | at most 9.0 / 10.4 / 9.3 mW (goals) | 7.92 mW (8.24) | 9.04 mW (9.40) | 9.15 mW (9.13) | met |
| Cell area | at most 288,000 um² (goal) | 277,735 um² (277,487) | the same | 275,049 um² (274,561) | met |
| Static IR drop | at most 3% a rail | 0.67% (0.68%) | 0.68% (0.68%) | 0.70% (0.70%) | met |
| Gray-bus delay / spread, ss | at most 8.0 / 1.5 ns | 3.579 / 0.514 ns (3.364 / 0.588) | the same | 1.974 / 0.208 ns (1.996 / 0.374) | met |
| Hold cells | padded only under a margin; those no path needs removed | 244: 42 func, 149 shift, 53 margin, none on SRAM inputs (234) | the same | 300: 65 func, 170 shift, 65 margin, none on SRAM inputs (270) | reported |
| Slew, capacitance, fanout, antenna, routing DRC, DRC deck, LVS | clean | pass | pass | pass | met |
| Bench, gate simulation, coverage, mutants, faults | 12 runs (21 with the grade's), 24 of 24, no lower than 99.7% / 99.2%, 29 of 30 and 19 of 20 | 21 of 21 bench runs, 24 of 24, 99.7% / 99.2%, 29 of 30 and 19 of 20, both caught | the same | the same netlist | met |
| Scan chains, four-state check, spares | every chain; no unknown control output; every register within 300 um of a free island | 8 chains, pass; pass; 42 islands, 714 free, 292.1 um | the same | 8 chains, pass; pass; 37 islands, 629 free, 286.0 um | met |

### Changes from release 1.6

- The core register tree is built of inverters alone, with the register gates and the SRAM gates
  off the core net during the build; the cluster size is chosen by trial in each layout.
- The register gates hang on taps (`clkbuf_8`, or `clkbuf_16` beyond 800 um) at the rising tree
  net that reaches each group first, with delay-cell trims at taps and gates and gate sizes as
  fine trims, aimed at the ungated registers' median (0.06 ns early in the derivative).
- Each SRAM gate keeps a free row site beside its pin, and its branch is trimmed by its drivers'
  sizes and a delay cell to within 0.03 ns; a pin 0.1 ns late moves its tap one level up.
- The ECO stage no longer pads leaves. It sizes SRAM branches around their delay cells and sizes
  the register gates, their first inverters and their trims on the extracted wires.
- The derivative's trims leave out `clkbuf_16`, its SRAM branches cost 3.0 ns of lead a
  millimetre and drive their wires with `clkbuf_4` or `clkbuf_8`, for its clock power goal
  (run clock-4).
- The clock report prints a goal line for insertion, skew, each SRAM pin, each lane and global
  route, with `tb/pending` naming the goals still open, lists each tap's latency and the stage
  split of the earliest and latest sinks; the tree stage and the hand-off list each spare clock
  gate's source net and lead (`spare_clocks.rpt`).

## Earlier releases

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

## RTL freeze

The RTL was frozen at commit 44b7547. Two changes followed, each with its reason in its commit:
revision 1.2 of the specification, applied from release 1.2's patches (commit 0716fd4), and
assertions in the register file for the planted fault that the bench passed (design review,
DR-28; commit 2bc2302), which left the synthesized netlist byte for byte the same. Release 1.4
changed no RTL, since no class of path failed on logic depth at 10.0 ns (run speed-1), and
release 1.5 changed none, since the derivative meets every limit with release 1.4's netlist.
Release 1.6 gates the SRAM clocks in `csm_sram` (commit d208ee0, reason: run power-1's report of
38.18 mW of SRAM clock-pin power) and corrects that module's assertions (commit 7df6c9b). Release
1.7 changed no RTL; its trees met every target without one. A later RTL
change needs a reason from a report, a review or a failing test, and its commit message names
it. Coverage runs in CI.

## Closed and open

Closed: the specification and review table, the store's protocol models, the reference model
and the twelve bench runs on the locked bench, the RTL of every unit at full size with the SRAM
clocks gated by their selects, the constraints of both modes, the flow from synthesis to GDS with
a scripted ECO stage on the fixed outline, the core clock trees of both layouts with room to the
clock limits (insertion, skew, SRAM pin and SRAM gate goals met), the lane trees of the
derivative within release 1.6's figures, the hold and setup margins derived from measured gaps,
the power, macro power, clock power, area, setup and hold goals, the spare-cell islands with
their plan, integration notes and spare clock listing, the ECO stage and the checks that read a
patch list with their bad cases, the hand-off set of both layouts, the whole sign-off of both
layouts and three configurations (SIGNOFF PASS three times) with the release runs, the hold cells
counted by kind with those no path needs removed, the 100 MHz grade's cases written by the model
at 10.0 ns, and the project's own checks (Gray buses, clock trees with their goals, the sinks
behind gates and the SRAM pins against the median, scan shift, four-state reset, utilization,
floorplan rules, spare cells, power and area by class, the grade's design description, the class
report), each seen failing on its bad case, all of them passing for both layouts with `make
checks-cases` at commit cff6bb2. The proofs in `formal/` (`make proofs`, outside CI) show that
the surviving framer mutant changes no output in functional mode and that the elastic buffer
pointers change one bit per edge.

`tb/pending` holds three rows of the project's clock report, each printed as `GOAL OPEN`:

- `clock_goal_lanes_vitebsk_csm`: lane 1 of the 1.6:1 layout routes to 1.752 / 0.237 ns at ss
  against release 1.6's 1.741 / 0.217 ns, inside the 3.0 / 0.5 ns limits. The lane trees are
  built as in release 1.6 and move with the routing round them; the one attempt made, sizing its
  gates in the ECO stage, found them at full size (run clock-4). Two more attempts were not made.
- `clock_goal_overflow_vitebsk_csm` and `clock_goal_overflow_vitebsk_csm_sq`: global route leaves
  5 met1 gcell edges one track over in the 1.6:1 layout and 6 in the derivative (2 and 3 in
  release 1.6), at the bottom corners of the upper SRAM row where the row under the macro turns
  its nets up the channel, and in the derivative along the pacer region. Three attempts missed:
  partial blockages under the upper row, cell keep-outs at its corners, and fixed SRAM gate sites
  (run clock-4). Detailed routing clears every edge with no violation, and sign-off's routing
  check passes.

Open, each listed with its reason:

- The derivative's clock power stays 0.15 mW under its 9.3 mW goal (9.152 mW). Its first
  clean-checkout layout came to 9.393 mW; the derivative's own settings took it down (run
  clock-4), and the plan's tree-stage budget did not foresee the gap (DR-68).
- Six islands of the 1.6:1 layout lie 879 to 1,489 um from the tree net that the spare clock
  listing names for their spare gate, and three of the derivative's 762 to 898 um, so the wire of
  a patched spare gate there takes a good part of its 0.33 to 0.57 ns lead (run handoff-9).
- The derivative's worst hold is +0.064 ns (shift, ff), 14 ps over the +0.05 ns goal, from
  `lane0_ctrl[0]` into lane 0's last-kind register; in shift mode the input's delay counts from a
  core register behind the register file's tap (run signoff-10).

Known weaknesses, none of them a failing check:

- 53 hold cells in the 1.6:1 layout and 65 in the derivative are needed by no path at the flow's
  0.12 ns margin in sign-off's timing. They are needed at the ECO stage's 0.15 ns, which the gap
  measured in release 1.6's trials sets, so they stay; the ECO stage removed 14 and 73 cells that
  no path needed at 0.15 ns. None lies on an SRAM input path. The derivative's functional hold
  cells grew from 46 to 65, since tap-fed registers lead the ungated ones at ff (DR-66).
- The Gray-bus spread comes from the hold repair, which pads each pointer bit to its own need in
  shift mode, where the core leaves come about 0.28 ns after the lane leaves at ff (plan, Clock
  gates on the SRAM clocks, Result). The ECO stage pads the early bits of each bus afterwards,
  which took lane 2's read pointer in the 1.6:1 layout from 2.230 ns to 0.374 ns of spread in
  release 1.6; the worst is now 0.514 ns, with 10 delay cells on Gray-bus bits. The 1.6:1 layout keeps its Gray-bus guard off.
- The SRAM gate assertions accept a gated clock that misses the last selected edge of a burst
  when the select falls in the same cycle, since a reset in the low phase gives the same picture;
  every selected edge within a burst, and every edge that reaches a port, is checked. With the
  write gate enabled by the read select they fail 16 times on the workload.
- The SRAMs' power follows the workload's select duty (3.46% of edges). With 720-line frames of
  2,000-cycle lines each port is selected on about 6.0% of edges, and the SRAMs' Liberty part
  would be about 2.4 mW at 86.4 MHz instead of 1.47 mW.
- The derivative needs the chip to feed both ends of every met5 strap, across the west and east
  margins beside the link PHYs and the timing controller. A feed from one edge was not analyzed.

- The worst path of the 100 MHz grade, `out_ready` into the framer's FIFO count, keeps
  +0.366 ns at ss in the 1.6:1 layout and +0.291 ns (into `u_framer.pending_q`) in the
  derivative (run signoff-10). Moving the count off the `out_ready` path in the RTL stays the fallback.
- The 100 MHz grade assumes a panel line of 2,000 core cycles (20.0 us, a 200 MHz pixel clock).
  A panel that keeps 23.15 us lines would need `LINE_TOTAL` at 2,315, which no bench run covers,
  since the bench has twelve runs at most (design review, DR-30).
- At 10.0 ns `hclk` is two core periods, and the bench's core clock can be held only by half
  periods, so case=ahb of the grade reaches the rst_n window's held outcomes only with core
  edges that coincide with `hclk` edges. Which edge acts first is then the simulator's order;
  the window accepts either outcome, and the case passes with 16 held cuts. At 9.6 and 10.4 ns
  the same case passed with one and with eight held cuts. A bench that can shift the core clock's
  phase would test it without coincident edges; the bench is locked.
- The flow's own antenna check did not see the side-area fault on an SRAM clock pin's met3 branch
  that sign-off's found in a first clean run of release 1.3; the diodes beside the SRAM clock
  pins cure that one case, and nothing in the flow checks side-area ratios.
- The oversized cells off the clock tree that run power-1 found (timing repair buffers, resized
  cells, port buffers) were not made smaller beyond what the flow's power recovery took; the
  plan, Power and area recovery, gives the reason for each class.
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
- The routed lane trees have 1.75 to 1.86 ns of insertion at ss in the 1.6:1 layout and 1.66 to
  1.86 ns in the derivative, above the plan's 1.2 ns, since most of it lies beneath the entries'
  gates. Run gate-1 found no hold cell on any lane input path; they keep over +1.09 ns of hold at
  ff without one.
- The hand-off views at tt were written but not read back, shift mode has no timing model, and
  the GDS, DEF and database were not read by another tool.
- The ECO stage's own case (`make eco-case`, in `make checks-cases`) covers one spare flop and one
  scan rewire; it does not build the ECO's GDS or timing views.
