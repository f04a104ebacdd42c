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
early checks on its placed DEF. It took 6 minutes 7 seconds at commit cc89cae. The bench's case files in `tests/cases/` are made by
`python3 model/gen_cases.py`, and those of the 100 MHz grade in `tests/cases/grade100/` by
`python3 model/gen_cases.py --period-ns 10.0 --out tests/cases/grade100`.

Other targets: `make layout` (synthesis to GDS and final timing, about 10 minutes on 8 threads),
`make signoff` (both layouts, the whole sign-off of all three configurations and the project's
own checks of both layouts, about 52 minutes;
`RECORD=1` renews `runs/signoff.csv`), `make handoff` and `make read-back` (the hand-off set),
`make checks` and `make checks-cases` (the project's own checks and their bad inputs, about 3
minutes, the ECO stage's and the patch-list checks' cases among them), `make speed-classes`
(a sign-off run's endpoints under a slack bound at a core period, by class of path), `make flow-power
STAGE=cts` (the flow's own power on the workload at a stage), `make power-classes` and
`make hold-kinds` (power and area by class of cell and the hold cells by the paths that need
them, from a sign-off run), `make model` (the store's protocol models) and `make proofs` (the
proofs in `formal/`), both outside CI, and `make picture`. The `eco-*` targets apply a later
metal-only fix, a patch list in `eco/` with its RTL patches, to the routed layout; release 1.6
has none. `BLOCK=vitebsk_csm_sq` runs a layout, check or hand-off target on the derivative.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS is
signed off. Synthesis, layout, simulation and equivalence run on the team's tools, which
`tools/README.rst` names with their versions and steps. OpenROAD draws the pictures and KLayout
merges the GDS. The store's protocol models run on rumur, and the proofs in `formal/` on
SymbiYosys with Yices. The block is flat, so there is no flat timing across a hierarchy to run.

## Release 1.6

This is release 1.6 of the block, released at commit 3104d24, which records its release runs
(`runs/release-7.rst`: SIGNOFF PASS for all three configurations, 30 checks each, record 17 of
17). It gates each of the 16 SRAM clock pins with its port's
select, so that a port is clocked only on the edges that select it, and lays out both layouts
anew from the new netlist: the 1.6:1 block, signed off at 86.4 MHz (`signoff/vitebsk_csm.toml`)
and 100 MHz (`signoff/vitebsk_csm_100.toml`), and the derivative `vitebsk_csm_sq` in the square
slot at 100 MHz (`signoff/vitebsk_csm_sq.toml`). The ports, registers, function, `ID` and the
locked bench stay as they were (revision 1.2 of the interface specification). The RTL change is
in `csm_sram` alone, made after freeze for the reason that run power-1's report gives: the SRAMs'
own Liberty power was 38.18 mW of 103.93 mW at 86.4 MHz, charged at every clock edge.

Its figures come from commit 3aa7378: `make signoff RECORD=1` from a clean checkout with an empty
build folder (run `signoff-9`, recorded in `runs/signoff.csv` and `runs/signoff-9.rst`), the
hand-off and read-back of both layouts in the working checkout on the same layouts (run
`handoff-8`) and `signoff run --release` on all three configurations (run `release-7`), unless a
row says otherwise. `runs/sram-1.rst` records the trial layouts.

| Target | Specification or goal | 1.6:1 at 86.4 MHz | 1.6:1 at 100 MHz | Derivative `vitebsk_csm_sq` | State |
|---|---|---|---|---|---|
| Setup WNS, func, ss / tt / ff | 0 or better; at 86.4 MHz at least +1.290 ns at ss (goal) | +1.692 / +3.577 / +4.222 ns (release 1.5: +1.451 at ss) | +0.302 / +2.051 / +2.696 ns (+0.391) | +0.355 / +2.055 / +2.730 ns (+0.341) | met |
| Setup WNS, shift, ss | 0 or better | +21.391 ns | the same | +17.091 ns | met |
| Hold WNS, both modes, every corner | at least +0.05 ns (goal) | +0.094 ns (shift, ff; +0.080 in release 1.5) | the same | +0.122 ns (shift, ff; +0.059 in release 1.5) | met |
| Power, workload activity at ss | at most 75.0 / 79.0 / 78.0 mW (goals) | 67.31 mW (103.93) | 70.04 mW (112.42) | 69.48 mW (111.24) | met |
| Macro power, the fixed 48 mW included | at most 52.0 / 52.5 / 52.5 mW (goals) | 49.47 mW (86.18) | 49.68 mW (92.34) | 49.68 mW | met |
| Clock power at ss | at most 9.0 / 10.4 / 9.3 mW (goals) | 8.24 mW (7.95) | 9.40 mW (9.06) | 9.13 mW (8.26) | met |
| Cell area | at most 288,000 um² (goal) | 277,487 um² (278,894) | the same | 274,561 um² (271,035) | met |
| Static IR drop | at most 3% a rail | 0.68% (1.16%) | 0.68% (1.24%) | 0.70% (1.25%) | met |
| core_clk insertion / skew at ss, own clock report | at most 3.5 / 0.6 ns; at least 40 ps of room | 3.454 / 0.593 ns, 7 ps of room (0.547 ns) | the same tree | 3.439 / 0.532 ns, 68 ps of room (0.592 ns) | limits met; room missed in the 1.6:1 layout |
| SRAM pins against the registers' median at ss | within about 0.05 ns at the tree stage | -0.03 to +0.11 ns at the tree stage, -0.12 to +0.06 ns routed | the same | -0.05 to +0.11 / -0.10 to +0.09 ns | reported |
| SRAM clock gates | one a pin, within about 50 um, driving it alone | 16, each alone; 15 within 22 um, one at 130 um | the same | 16, each alone; 14 within 22 um, two at 62 and 48 um | missed for three, listed below |
| Lane clock insertion / skew at ss | at most 3.0 / 0.5 ns | 1.741 to 1.865 / 0.201 to 0.282 ns | the same | 1.758 to 2.119 / 0.200 to 0.240 ns | met |
| Gray-bus delay / spread, ss | at most 8.0 / 1.5 ns | 3.364 / 0.588 ns (2.159 / 1.201) | the same | 1.996 / 0.374 ns (2.076 / 0.462) | met |
| Global route | no overflow | 2 met1 gcell edges one track over | the same layout | 3 edges one track over (3) | missed, listed below |
| Hold cells | padded only under a margin from the measured gap; those no path needs removed | 234: 41 func, 153 shift, 40 margin, none on SRAM inputs (304: 5, 197, 102) | the same | 270: 46 func, 176 shift, 48 margin, none on SRAM inputs (430: 40, 238, 152) | reported |
| Slew, capacitance, fanout, antenna, routing DRC, DRC deck, LVS | clean | pass | pass | pass | met |
| Bench, gate simulation, coverage, mutants, faults | 12 runs (21 with the grade's), 24 of 24, no lower than 99.7% / 99.2%, 29 of 30 and 19 of 20 | 21 of 21 bench runs, 24 of 24, 99.7% / 99.2%, 29 of 30 and 19 of 20, both caught | the same | the same netlist | met |
| Scan chains, four-state check, spares | every chain; no unknown control output; every register within 300 um of a free island | 8 chains, pass; pass; 42 islands, 714 free, 292.1 um | the same | 8 chains, pass; pass; 37 islands, 629 free, 286.0 um | met |

### Changes from release 1.5

- `csm_sram` clocks each port through the project's clock gate, enabled by the registered select
  that drives its chip select, with assertions that every edge reaching a port selects it and
  every selected edge reaches it. The plan's section "Clock gates on the SRAM clocks" gives the
  select duty (3.46% of the workload's edges, about 6.0% in steady operation), the expected power
  and the tree; the design review gains DR-49 to DR-57.
- The clock tree stage places each SRAM gate beside its pin with a diode, takes the gates' clock
  pins off the core net for the build and gives each a branch from a trunk net early enough for
  its length and the gate, padded at the gate's clock pin to the registers' median. Sink clusters
  are 16 (24 before).
- The ECO stage pads early leaves in both layouts now, with each buffer timed in place, in two
  rounds, pads the SRAM pins ahead of its hold repair, removes the hold cells that no path needs
  at its margin, holds SRAM outputs to 0.7 of their capacitance limit and pads the early bits of
  each Gray bus. Its hold margin is 0.15 ns, and the lane clocks carry 1.2 ns of setup reserve in
  the stages after the tree.
- The goals hold power within 75.0, 79.0 and 78.0 mW and macro power within 52.0, 52.5 and
  52.5 mW.
- The clock reports list each SRAM pin against the registers' median, the hold-cell count gives
  the cells on SRAM input paths, and the clock report's patch case times its good layout on the
  routed SPEF as a real patch is timed.

## Earlier releases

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
abstract and models and against the routed netlist at both periods: they agreed within 7 ps at
ss and 4 ps at ff (run handoff-8, record `runs/handoff-8.rst`). The mean `core_clk` arrival at ss
that the port budgets count from is 3.151 ns (3.01 ns in release 1.5) and that of `hclk`
1.688 ns (1.69 ns); a chip register clocked at the port with no tree of its own misses hold on
`out_ready` by 1.22 ns at ss.

`make handoff BLOCK=vitebsk_csm_sq` builds the derivative's set in `build/vitebsk_csm_sq/handoff`
with the same views at the 100 MHz grade only, 18 in all, and `make read-back BLOCK=vitebsk_csm_sq`
found the models within 4 ps of the routed netlist at ss and 1 ps at ff (run handoff-8). Its mean
`core_clk` arrival at ss is 3.171 ns. The derivative's GDS cell and netlist module keep the name
`vitebsk_csm`.

## RTL freeze

The RTL was frozen at commit 44b7547. Two changes followed, each with its reason in its commit:
revision 1.2 of the specification, applied from release 1.2's patches (commit 0716fd4), and
assertions in the register file for the planted fault that the bench passed (design review,
DR-28; commit 2bc2302), which left the synthesized netlist byte for byte the same. Release 1.4
changed no RTL, since no class of path failed on logic depth at 10.0 ns (run speed-1), and
release 1.5 changed none, since the derivative meets every limit with release 1.4's netlist.
Release 1.6 gates the SRAM clocks in `csm_sram` (commit d208ee0, reason: run power-1's report of
38.18 mW of SRAM clock-pin power) and corrects that module's assertions (commit 7df6c9b). A later RTL
change needs a reason from a report, a review or a failing test, and its commit message names
it. Coverage runs in CI.

## Closed and open

Closed: the specification and review table, the store's protocol models, the reference model
and the twelve bench runs on the locked bench, the RTL of every unit at full size with the SRAM
clocks gated by their selects, the constraints of both modes, the flow from synthesis to GDS with
a scripted ECO stage on the fixed outline, the gated clock trees against skew targets a tenth
inside their limits with the SRAM gates balanced at the SRAM pins, the hold and setup margins
derived from measured gaps, the power, macro power, clock power, area, setup and hold goals, the
spare-cell islands with their plan and integration notes, the ECO stage and the checks that read
a patch list with their bad cases, the hand-off set of both layouts, the whole sign-off of both
layouts and three configurations (SIGNOFF PASS three times) with the release runs, the cause of
the derivative's Gray-bus spread, the hold cells recounted by kind with those no path needs
removed, the 100 MHz grade's cases written by the model at 10.0 ns, and the project's own checks
(Gray buses, clock trees with the sinks behind gates and the SRAM pins against the median, scan
shift, four-state reset, utilization, floorplan rules, spare cells, power and area by class, the
grade's design description, the class report), each seen failing on its bad case, all of them
passing for both layouts with `make checks-cases`. The proofs in `formal/` (`make proofs`,
outside CI) show that the surviving framer mutant changes no output in functional mode and that
the elastic buffer pointers change one bit per edge.

Nothing is open in `tb/pending`.

Open, each listed with its reason:

- The 1.6:1 core tree keeps 7 ps of room to the 0.6 ns skew limit at ss (0.593 ns, own clock
  report), where 40 ps was asked; the derivative keeps 68 ps. The ECO stage pads early leaves in
  two rounds, but the smallest buffer adds 0.26 to 0.28 ns at ss, more than many early leaves lie
  below the latest, and routing each round moves leaves by up to 0.07 ns; over the last trials
  the figure moved between 0.558 and 0.605 ns with changes that touched no tree setting (run
  sram-1).
- Each SRAM gate stands within 22 um of its SRAM clock pin (gate and pin diode, Manhattan) but
  three: `u_store3.u_bank0.u_read_gate` in the 1.6:1 layout at 130 um, and the write gates of
  `u_store0.u_bank0` and `u_store3.u_bank0` in the derivative at 62 and 48 um, where about 50 um
  was asked. The tree stage puts each gate just outside the halo beside its pin; beside `clk1`
  the legalizer moved it out of the channel-mouth blockage. Each gate still drives its pin alone,
  and its branch is padded to the SRAM pin, so the timing counts the longer net; a fix would place
  those gates along the free edge of the blockage.
- Global route leaves 2 gcell edges one track over in the 1.6:1 layout and 3 in the derivative,
  all with free tracks, in the gcell rows that the row-1 SRAMs' bottom edges leave a 1.1 um strip
  under the halo and, in the derivative, in the pacer region above channel 2. Four trials of the
  router's capacity settings did not clear them (run sram-1); detailed routing clears every one
  with no violation, and sign-off's routing check passes.

Known weaknesses, none of them a failing check:

- On the routed layouts the SRAM clock pins lie from 0.118 ns before to 0.094 ns after the
  registers' median at ss, where the tree stage held them within about 0.1 ns: a pin less early
  than the 0.26 ns that the smallest buffer adds is left as it is.
- 40 hold cells in the 1.6:1 layout and 48 in the derivative are needed by no path at the flow's
  0.12 ns margin in sign-off's timing. They are needed at the ECO stage's 0.15 ns, which the gap
  measured in release 1.6's trials sets, so they stay; the ECO stage removed 46 and 55 cells that
  no path needed at 0.15 ns. None lies on an SRAM input path.
- The Gray-bus spread comes from the hold repair, which pads each pointer bit to its own need in
  shift mode, where the core leaves come about 0.28 ns after the lane leaves at ff (plan, Clock
  gates on the SRAM clocks, Result). The ECO stage pads the early bits of each bus afterwards,
  which took lane 2's read pointer in the 1.6:1 layout from 2.230 ns to 0.374 ns of spread; the
  worst is now 0.588 ns (lane 3's read pointer). The 1.6:1 layout keeps its Gray-bus guard off.
- The SRAM gate assertions accept a gated clock that misses the last selected edge of a burst
  when the select falls in the same cycle, since a reset in the low phase gives the same picture;
  every selected edge within a burst, and every edge that reaches a port, is checked. With the
  write gate enabled by the read select they fail 16 times on the workload.
- The SRAMs' power follows the workload's select duty (3.46% of edges). With 720-line frames of
  2,000-cycle lines each port is selected on about 6.0% of edges, and the SRAMs' Liberty part
  would be about 2.4 mW at 86.4 MHz instead of 1.47 mW.
- The derivative needs the chip to feed both ends of every met5 strap, across the west and east
  margins beside the link PHYs and the timing controller. A feed from one edge was not analyzed.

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
- The routed lane trees have 1.80 to 1.97 ns of insertion at ss in the 1.6:1 layout and 1.67 to
  1.82 ns in the derivative, above the plan's 1.2 ns, since most of it lies beneath the entries'
  gates. Run gate-1 found no hold cell on any lane input path; they keep over +1.09 ns of hold at
  ff without one.
- The hand-off views at tt were written but not read back, shift mode has no timing model, and
  the GDS, DEF and database were not read by another tool.
- The ECO stage's own case (`make eco-case`, in `make checks-cases`) covers one spare flop and one
  scan rewire; it does not build the ECO's GDS or timing views.
