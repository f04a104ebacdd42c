# Vitebsk-CSM

Vitebsk-CSM is the four-link DSC 1.2b stream merger of an automotive display deserializer. Four
lane receivers with elastic buffers feed deskew, four chunk stores of two 512x32 SRAMs each,
parameter rewrite, a rate pacer and an output framer, with AHB-Lite registers. It is one flat
sky130hd block, `vitebsk_csm`, with eight sky130_sram_2kbyte_1rw1r_32x512_8 macros, a
86.4 MHz core clock, four 75 MHz lane clocks, a 50 MHz fabric clock and a 25 MHz scan clock.

![Routed layout](doc/images/routed.png)

The documents are in `doc/`: the Vitebsk-CSM interface specification (ports, lane stream,
merged stream, registers, resets), the Vitebsk-CSM implementation plan (units, memories, clocks,
floorplan, budgets) and the Vitebsk-CSM design review (findings, fixes and the runs that cover
them). Runs that decided something are recorded in `runs/`.

## Test command

    make ci

`.ci/run` calls it on a clean checkout. It runs sign-off's lock, design, bench, coverage and
mutant checks on the sources, the flow through placement with its constraint, macro and supply
checks, the floorplan and scan rules script and its bad case, the equivalence proof of the placed
netlist against the RTL, and sign-off's early checks on the placed DEF. It took 2 minutes 41
seconds at commit 4505255. The bench's case files in `tests/cases/` are made by
`python3 model/gen_cases.py`, and those of the 100 MHz grade in `tests/cases/grade100/` by
`python3 model/gen_cases.py --period-ns 10.0 --out tests/cases/grade100`.

Other targets: `make layout` (synthesis to GDS and final timing, about 2 minutes on 8 threads),
`make signoff` (the layout, the whole sign-off and the project's own checks, about 16 minutes;
`RECORD=1` renews `runs/signoff.csv`), `make handoff` and `make read-back` (the hand-off set),
`make checks` and `make checks-cases` (the project's own checks and their bad inputs, about 3
minutes, the ECO stage's and the patch-list checks' cases among them), `make flow-power
STAGE=cts` (the flow's own power on the workload at a stage), `make power-classes` and
`make hold-kinds` (power and area by class of cell and the hold cells by the paths that need
them, from a sign-off run), `make model` (the store's protocol models) and `make proofs` (the
proofs in `formal/`), both outside CI, and `make picture`. The `eco-*` targets apply a later
metal-only fix, a patch list in `eco/` with its RTL patches, to the routed layout; release 1.3
has none.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS is
signed off. Synthesis, layout, simulation and equivalence run on the team's tools, which
`tools/README.rst` names with their versions and steps. OpenROAD draws the pictures and KLayout
merges the GDS. The store's protocol models run on rumur, and the proofs in `formal/` on
SymbiYosys with Yices. The block is flat, so there is no flat timing across a hierarchy to run.

## Release 1.3

This is release 1.3 of the block. It lays out revision 1.2 of the interface specification
(`ERROR.word_drop` and `ID` 0x4353_4D32, as release 1.2 made in metal) anew from its RTL, and
recovers the power and area that release 1.0 spent on clock gate copies and hold repair, at the
same 86.4 MHz and with more setup slack than release 1.2. Its figures come from commit 4505255:
`make signoff RECORD=1` from a clean checkout with an empty build folder (run `signoff-6`,
SIGNOFF PASS, 29 checks passed, the goals and both planted faults among them, recorded in
`runs/signoff.csv` and `runs/signoff-6.rst`), the hand-off and read-back in that checkout (run
`handoff-5`) and `signoff run --release` there (run `release-4`), unless a row says otherwise.
`runs/power-1.rst` measures release 1.2 by class of cell, and `runs/power-2.rst` records the
trial layouts that led to this one.

| Target | Specification | Measured | State |
|---|---|---|---|
| Power, workload activity at ss | at most 104.5 mW (goal) | 103.84 mW (106.67 mW in release 1.2) | met |
| Clock power at ss | at most 9.0 mW (goal) | 7.82 mW (10.67 mW) | met |
| Cell area | at most 280,000 um² (goal) | 277,828 um² (295,601 um²) | met |
| Setup WNS, func, ss | at least +1.290 ns (goal), 0 or better in every mode | +1.598 ns; shift +16.268 ns | met |
| Hold WNS, both modes, ss, tt and ff | at least +0.05 ns (goal) | +0.075 ns (shift, ff); func +0.109 ns at ff | met |
| `out_ready` into the credit count, ss | back towards release 1.0's +1.614 ns | +1.62 ns (+1.29 ns in release 1.1 and 1.2) | met |
| core_clk insertion / skew at ss | at most 3.5 / 0.6 ns, flow target 0.54 ns | 3.379 / 0.535 ns routed, 3.321 / 0.479 ns at the tree stage (own clock report) | met |
| Lane clock insertion / skew at ss | at most 3.0 / 0.5 ns, flow target 0.45 ns | 1.788 to 1.899 / 0.205 to 0.274 ns | met |
| Clock slew at register pins, tt | at most 150 ps | 104.4 ps | met |
| Clock gates | each drives a tree beneath it, copied only past the plan's span | 93 gates and 12 copies (1,182 gate cells in release 1.2) over 2,301 registers | met |
| Worst clock-gate enable path, func, ss | reported | +2.045 ns, `lane1_ctrl[0]` into a lane 1 buffer entry's gate | reported |
| Hold cells | padded only under a margin from the measured gap to sign-off, each accounted for | 307 (411): 11 for func, 145 for shift alone, 151 for no path at the 0.12 ns margin | met |
| Placed standard cells | about 37,000 (plan corrected to about 23,000), at most 74,000 | 24,125 placed, 756 of them spare and tie cells; 15,378 synthesized | met |
| Spare cells | 42 islands, all free, every register within 300 um, one among the register file's status registers | 42 islands, 714 free, every register within 291.9 um, `ch3r1m` among them | met |
| Outline | 1.6:1, 46% at the floorplan, die at most 5,608,200 um² | 2,988.16 x 1,876.80 um (5,608,179 um²), 46.18% at the floorplan, 47.32% final | met |
| Pins and their order | as release 1.2 | unchanged (floorplan script and abstract of handoff-5) | met |
| Gray-bus delay / spread, ss and ff | at most 8.0 / 1.5 ns | 2.452 / 0.671 ns (ss), 0.784 / 0.241 ns (ff) | met |
| line_cycles / latency_cycles | at most 2,000 / 10 | 1,338 / 8 | met |
| Bench runs | 12, all passing | 12 pass on the locked bench, the RTL's ERROR assertions in every run | met |
| Coverage, lines / branches | 90% / 90% | 99.7% / 99.2% | met |
| Mutants | 26 of 30 and 14 of 20, no lower than release 1.2 | 29 of 30 and 19 of 20 | met |
| Planted faults | the bench fails | both fail it: a lane 3 drop that does not set `word_drop`, a clear that wins over a drop | met |
| Gate simulation | every run on both netlists | 24 of 24 pass | met |
| Static IR drop | at most 3% a rail | 1.16% (18.6 mV) | met |
| Slew, capacitance and fanout | within limits | no pin over | met |
| Antenna, routing DRC, DRC deck, LVS | clean | pass | met |
| Scan shift of the final netlist | every chain | 8 chains, 4,744 flops, pass | met |
| Four-state reset check | no unknown control output | pass | met |

The SRAM has a typical timing view only, derated by 10% at every corner, so every figure on a
path through an SRAM is an estimate. Power and IR drop rest on the SRAM power that Liberty and
the 6 mW per macro of the specification give, and are estimates too.

### Changes from release 1.2

- The RTL holds revision 1.2 (`eco/rtl.patch` and `eco/model.patch` of release 1.2, applied),
  and the register file carries assertions that an event sets its `ERROR` bit with or without
  a W1C clear in its cycle. The testbench is locked and unchanged; a bench file bound into the
  register file was refused by sign-off's design check, which bars a bench from reaching inside
  the design, so the assertions stand in the RTL and add no logic. The sign-off configuration
  plants a clear that wins over a drop, which the bench now catches, beside the lane 3 fault.
- The interface specification counts a drop or bad chunk from the edge that reads the word from
  its elastic buffer, one word per cycle, which also holds while a buffer is backed up; the
  model and case=collide follow (design review, DR-28 and DR-29).
- Each clock gate drives a tree that the tree builder makes beneath it, and a gate is copied
  only where its registers span more than 600 um. The clock muxes stay at their pins for the
  build, and the far SRAM clock pins get branches of their own from the trunk, padded to the
  registers' median arrival at the tree stage and again on the extraction, with a diode beside
  each SRAM clock pin that joins a leaf net.
- Hold is padded only where an end lies under the margin, 0.12 ns on global routes and 0.11 ns
  on the extraction of the ECO stage, both derived from the measured gap to sign-off. Setup is
  repaired to a 1.35 ns margin, on global routes only in the cells of failing paths and once more
  on the extraction, and the slack beyond it goes to area and power.
- `out_ready`'s cone sits in a region at the top of channel 4 beside the output pins, and the
  island `ch3r1m` replaces `ch3r1n` among the register file's status registers.
- The power, area, setup and hold goals stand in `signoff/vitebsk_csm.toml`, and the open list
  is `tb/pending`, which is empty.
- New tools of the project: the flow's own power report on the workload (`make flow-power`), the
  power and area by class of cell (`make power-classes`), the hold cells by the paths that need
  them (`make hold-kinds`), the count of sinks behind gates in the clock-tree report, and bad
  cases for the ECO stage and every check that reads a patch list in `make checks-cases`.
- Release 1.2's ECO configuration, patch list and path report left main; the ECO targets stay
  for a later metal-only fix.

## Earlier releases

Release 1.2 is commit 9c34415, with figures from commit 76ead15 (runs `signoff-5`,
`handoff-4`, `release-3`): revision 1.2 as a metal-only ECO on 12 spares of release 1.1's
layout. Release 1.1 is commit 47c9727, with figures from commit 12b538b (runs `signoff-4`,
`release-2`): 42 islands of spare cells added to release 1.0. Release 1.0 is commit b1582b1,
with figures from commit c60a511 (runs `signoff-3`, `release-1`). Each builds from its own
commit with `make signoff`.

## Hand-off set

`make handoff` builds the hand-off set in `build/flow/handoff`: the routed database and its DEF,
the GDS, the netlist, the abstract LEF, the resolved constraints of both modes, a Liberty model,
SPEF and port timing report at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, and the Gray-bus and
clock-tree reports of the routed design. The target fails when a view is missing or empty, or
when either report shows a fault or a missed limit. `doc/integration.rst` is written for the chip
team (outline, pins, power, clocks, resets, port timing, constraints by mode with the reason and
cover of each exception, scan, spares, views). `make read-back` times a test top against the
abstract and models and against the routed netlist: they agreed within 8 ps at ss and 2 ps at ff
(run handoff-5, record `runs/handoff-5.rst`). The block's clock trees are deeper than in release
1.2, so the mean `core_clk` arrival at ss that the port budgets count from is 3.10 ns (2.65 ns)
and that of `hclk` 2.17 ns (1.38 ns); a chip register clocked at the port with no tree of its own
misses hold on `out_ready` by 1.12 ns at ss.

## RTL freeze

The RTL was frozen at commit 44b7547. Two changes followed, each with its reason in its commit:
revision 1.2 of the specification, applied from release 1.2's patches (commit 0716fd4), and
assertions in the register file for the planted fault that the bench passed (design review,
DR-28; commit 2bc2302), which left the synthesized netlist byte for byte the same. A later RTL
change needs a reason from a report, a review or a failing test, and its commit message names
it. Coverage runs in CI.

## Closed and open

Closed: the specification and review table, the store's protocol models, the reference model
and the twelve bench runs on the locked bench, the RTL of every unit at full size, the
constraints of both modes, the flow from synthesis to GDS with a scripted ECO stage on the fixed
outline, the gated clock trees against skew targets a tenth inside their limits, the hold and
setup margins derived from measured gaps, the power, area, setup and hold goals, the spare-cell
islands with their plan and integration notes, the ECO stage and the checks that read a patch
list with their bad cases, the hand-off set, the whole sign-off of release 1.3's layout (SIGNOFF
PASS) and the release run, and the project's own checks (Gray buses, clock trees with the sinks
behind gates, scan shift, four-state reset, utilization, floorplan rules, spare cells, power and
area by class), each seen failing on its bad case. The proofs in `formal/` (`make proofs`,
outside CI) show that the surviving framer mutant changes no output in functional mode and that
the elastic buffer pointers change one bit per edge.

Nothing is open in `tb/pending`.

Known weaknesses, none of them a failing check:

- The gated trees leave the core tree less room than before. The clock tree stage met its
  0.54 ns target at 0.479 ns, and the routed skew of 0.535 ns lies 65 ps inside the 0.6 ns limit
  and the insertion of 3.379 ns 121 ps inside 3.5 ns. Of the trial layouts (run power-2), five
  missed the stage's target; the skew depends on the placement, so a change elsewhere may need
  the trees looked at again.
- 151 of the 307 hold cells are needed by no path at the 0.12 ns margin in sign-off's timing.
  103 of them come from the repair after the clock tree, on placement estimates; a layout without
  that repair had 253 hold cells and +0.066 ns of hold, but a routed core skew of 0.593 ns, and
  was not taken (run power-2, trial 18). The flow times output holds of `hrdata` in shift mode
  about 0.16 ns worse than sign-off.
- The flow's own antenna check did not see the side-area fault on an SRAM clock pin's met3 branch
  that sign-off's found in a first clean run of release 1.3; the diodes beside the SRAM clock
  pins cure that one case, and nothing in the flow checks side-area ratios.
- The oversized cells off the clock tree that run power-1 found (timing repair buffers, resized
  cells, port buffers) were not made smaller beyond what the flow's power recovery took; the
  plan, Power and area recovery, gives the reason for each class.
- The SRAMs' clock pins draw 38.2 mW of the 103.8 mW, on every edge whether selected or not;
  only an RTL clock gate per macro could recover it, and it is left for a later release.
- The spare-cell report judges the reach from registers to islands, not the distance of a tap
  from its driver, which the plan now bounds as well (DR-23).
- The equivalence proof in CI covers the placed netlist with `scan_en` held low; scan paths rest
  on the scan shift simulation of the routed netlist, and sign-off's equiv and rtl checks cover
  the routed netlist in functional mode.
- The spare mix has drive-1 flops and no hold delay cells (design review, DR-18 to DR-21). A mix
  with drive-2 flops and delay cells (run spare-2) was built and not released, and nothing in the
  flow guards a Gray bus against repair.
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
- The routed lane trees have 1.79 to 1.90 ns of insertion at ss, above the plan's 1.2 ns. Hold
  repair pads the lane inputs for it.
- The hand-off views at tt were written but not read back, shift mode has no timing model, and
  the GDS, DEF and database were not read by another tool.
- The ECO stage's own case (`make eco-case`, in `make checks-cases`) covers one spare flop and one
  scan rewire; it does not build the ECO's GDS or timing views.
