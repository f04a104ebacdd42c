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
netlist against the RTL, and sign-off's early checks on the placed DEF. For the ECO it runs
sign-off's source checks on the patched copy, applies the patch list to the placed database and
proves that netlist equal to the patched RTL, refuses a patch list with the read mux inputs
swapped, and sees the patched bench fail on the release 1.1 RTL. It takes about 7 minutes. The
bench's case files in `tests/cases/` are made by `python3 model/gen_cases.py`.

Other targets: `make layout` (synthesis to GDS and final timing of release 1.1's database,
about 3 minutes on 8 threads), `make eco-layout` (the ECO on it, about 2 minutes),
`make signoff` (both layouts, the whole sign-off of both configurations and the project's own
checks on both, about 40 minutes; `RECORD=1` renews `runs/signoff.csv`), `make eco-handoff` and
`make read-back HANDOFF=build/eco/handoff READ_BACK=build/eco/read_back` (the hand-off set of
release 1.2; `make handoff` and `make read-back` give release 1.1's), `make checks` and `make checks-cases` (the project's own checks and their bad inputs,
the spare-cell report among them), `make model` (the store's protocol models) and `make proofs`
(the proofs in `formal/`), both outside CI, and `make picture`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS is
signed off. Synthesis, layout, simulation and equivalence run on the team's tools, which
`tools/README.rst` names with their versions and steps. OpenROAD draws the pictures and KLayout
merges the GDS. The store's protocol models run on rumur, and the proofs in `formal/` on
SymbiYosys with Yices. The block is flat, so there is no flat timing across a hierarchy to run.

## Release 1.2

This is release 1.2 of the block. It makes revision 1.2 of the interface specification, a new
flag `ERROR.word_drop` (bit 4, W1C, set by every word drop that `DROP_COUNT[N]` counts) and
`ID` 0x4353_4D32, as a metal-only ECO on the routed database of release 1.1: 12 spare cells of
the islands `ch3r1s` and `ch3gap`, wired on met1 to met4 and their vias. Sign-off's frozen
check against the rebuilt release 1.1 database finds no cell added, removed, moved or resized,
and no change to the base layers, pins, pin order, outline, met5 or via4; the router rewired 33
nets. Its figures come from commit 76ead15: `make signoff RECORD=1` from a clean checkout with
an empty build folder, which rebuilds release 1.1's database, signs it off again with the same
figures as `signoff-4`, applies the ECO and signs that off (run `signoff-5`, SIGNOFF PASS on
both configurations, recorded in `runs/signoff.csv` and `runs/signoff-5.rst`), the hand-off
and read-back on the ECO layout (run `handoff-4`) and `signoff run --release` on the ECO
configuration (run `release-3`), unless a row says otherwise. Sign-off compares the layers
that the `[frozen]` table lists and fails on any change to them, so the table lists the grid's
met5 and via4; listing the signal routing layers there would forbid the change itself, and
listing li1 fails on the landing of each new mcon on a cell pin (`runs/signoff-5.rst`).

Release 1.1 is commit 47c9727, with figures from commit 12b538b (runs `signoff-4` and
`release-2`), and release 1.0 is commit b1582b1, with figures from commit c60a511. Both stay
buildable from their own checkouts, and `make layout` here still rebuilds release 1.1's
database exactly, since the RTL, bench, constraints and flow scripts of release 1.1 are
unchanged and every change of revision 1.2 is a patch in `eco/`.

| Target | Specification | Measured | State |
|---|---|---|---|
| Metal-only change | no cell added, removed, moved or resized; base layers, pins, pin order, outline, met5 and via4 unchanged | 0 cells added, removed, moved or resized; 0 changes to each of the six kept items; 33 nets rerouted (sign-off's frozen check and goals) | met |
| Equivalence, patched netlist to patched RTL | proved | EQUIVALENT on the placed netlist (CI), and sign-off's equiv and rtl on the ECO netlist | met |
| Placed standard cells | about 37,000 (plan corrected to about 23,000), at most 74,000 | 25,215 placed, of which 756 spare and tie cells; 15,376 synthesized standard cells of release 1.1 (15,389 in the synthesis of the patched RTL) | met |
| Spare cells | islands in every standard-cell region, every register within the plan's 300 um | 42 islands, 12 spares used and 702 free, every register within 274.8 um | met |
| Outline | 1.6:1, 46% at the floorplan, die at most 5,608,200 um² | 2,988.16 x 1,876.80 um (5,608,179 um²), 46.17% at the floorplan, 47.64% final | met |
| Setup WNS, both modes, ss | 0 or better | +1.290 ns | met |
| Hold WNS, both modes, ss, tt and ff | 0 or better | +0.118 ns | met |
| New paths of the flag, ID and read data, ss / ff | 0 or better | setup +1.985 ns at ss at least, hold +0.305 ns at ff at least | met |
| Slew, capacitance and fanout | within limits | no pin over | met |
| core_clk insertion / skew at ss | at most 3.5 / 0.6 ns (flow target 0.54 ns) | 2.919 / 0.484 ns (own clock report) | met |
| Clock slew at register pins, tt | at most 150 ps | 111 ps | met |
| Lane clock insertion / skew at ss | at most 3.0 / 0.5 ns (flow target 0.45 ns) | 1.551 to 1.674 / 0.221 to 0.281 ns | met |
| Gray-bus delay / spread, ss and ff | at most 8.0 / 1.5 ns | 2.388 / 0.649 ns (ss), 0.821 / 0.206 ns (ff); no Gray-bus net rerouted | met |
| line_cycles / latency_cycles | at most 2,000 / 10 | 1,338 / 8 (workload run) | met |
| Bench runs | 12, all passing | 12 pass on the patched RTL, about 11 s; 5 fail on the release 1.1 RTL | met |
| Coverage, lines / branches | 90% / 90% | 99.7% / 99.2% of the patched RTL | met |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 | met |
| Planted fault, lane 3 drop that does not set the flag | the bench fails | fails (sign-off's faults check) | met |
| Gate simulation | every run on both netlists | 24 of 24 pass | met |
| Static IR drop | at most 3% a rail | 1.17% (18.7 mV) | met |
| Power, workload activity at ss | reported | 106.67 mW | reported |
| Antenna, routing DRC, DRC deck, LVS | clean | pass | met |
| Scan shift of the final netlist | every chain | 8 chains, 4,744 flops (the flag in chain 7), pass | met |
| Four-state reset check | no unknown control output | pass on the patched RTL | met |

The SRAM has a typical timing view only, derated by 10% at every corner, so every figure on a
path through an SRAM is an estimate. Power and IR drop rest on the SRAM power that Liberty and
the 6 mW per macro of the specification give, and are estimates too.

The cell counts differ by what they include. The synthesis report of release 1.1 counts 15,384
instances, the eight SRAM macros among them, and sign-off's `synth_cells` counts the 15,376
standard cells of the same netlist. Placed cells are sign-off's `placed_cells`, the standard
cells of the final layout without taps and fill, spares included, so the ECO does not change
them. The cell count has a ceiling of 74,000 in the sign-off limits. The requirements estimate
about 37,000 placed cells, and the plan corrected that to about 23,000 after the first
synthesis, because the units came to about 14,000 synthesized cells and no logic is added to
reach a size. The outline is fixed since RTL freeze: the floorplan takes the die of the plan
and reports the utilization that results.

### Changes from release 1.1

- The interface specification describes revision 1.2 and says what release 1.1 does instead.
  The RTL, model and case changes are patches in `eco/`, which `make eco-sources` applies to a
  copy in `build/eco/src`. The collide run now checks the flag for a drop on each lane, its
  clear, a clear among drops, `CTRL.core_reset` and saturated counters, and ahb checks `ID`.
  On the release 1.1 RTL that bench fails in five runs (`make eco-bench-case`).
- `eco/patch_list.txt` maps the change onto the spares, with the net of every pin. The plan,
  ECO of revision 1.2, says why the north-east island does not serve and how each tapped net
  was found. The scripted stage `flow/eco_metal.tcl` applies the list to the routed database of
  release 1.1 and routes the changed nets again. `signoff/vitebsk_csm_eco.toml` is the ECO's
  sign-off configuration, with the same limits, a `[frozen]` table, goals of no added, removed
  or moved cell and a planted fault of its own.
- CI applies the list to the placed database, proves that netlist equal to the patched RTL,
  and refuses a copy with the read mux inputs swapped.
- The spare-cell report, the clock-tree report, the scan chain walks and the floorplan rules
  read the list. Used spares count as logic, and a used spare that the list does not name, or
  a listed spare left unconnected, fails.
- The flag's flop joins chain 7, which grows from 1,117 to 1,118 flops.
- The settings that both sign-off configurations share moved to
  `signoff/vitebsk_csm_common.toml`.

## Release 1.1

Release 1.1 added 42 islands of spare cells for metal-only fixes to the layout of release 1.0,
with the RTL and constraints unchanged.

### Changes from release 1.0

- The floorplan adds 42 fixed islands of 17 spares and a tie cell each (inverters, buffers,
  NAND2, NOR2, AND2, OR2, XOR2, MUX2, AOI, OAI, scan flops with and without reset, a clock
  gate), in the lane bands, the channels, the gap and south bands and the north-east. Every
  input is tied low, every output is open, and no spare is on a clock tree, a scan chain or a
  timing path. The implementation plan, Spare cells, derives them, and the integration notes,
  Spare cells, tell the chip team how a fix connects them.
- `make checks` runs the spare-cell report, and `make checks-cases` its bad case.
- The layout was placed anew around the islands. Setup slack at ss fell from +1.614 to
  +1.290 ns on the same `out_ready` path, because placement moved the framer's credit count
  about 650 um from the pin. `runs/signoff-4.rst` explains every change over 20 ps.
- The plan now accounts for every hold repair cell by the paths that need it, states the cost
  of the clock gate copies, names the `out_ready` path in the port budgets, and says which
  count each cell figure is.

## Hand-off set

`make eco-handoff` builds the hand-off set of release 1.2 in `build/eco/handoff`, and
`make handoff` that of release 1.1 in `build/flow/handoff`: the routed database and its DEF,
the GDS, the netlist, the abstract LEF, the resolved constraints of both modes, a Liberty model,
SPEF and port timing report at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, and the Gray-bus and
clock-tree reports of the routed design. The target fails when a view is missing or empty, or
when either report shows a fault or a missed limit. `doc/integration.rst` is written for the chip
team (outline, pins, power, clocks, resets, port timing, constraints by mode with the reason and
cover of each exception, scan, views). `make read-back` times a test top against the abstract
and models and against the routed netlist: they agreed within 9 ps at ss and 3 ps at ff on the
ECO layout, within 1 ps of release 1.1's figures (run handoff-4, record `runs/handoff-4.rst`;
release 1.1's in `runs/handoff-3.rst`).

## RTL freeze

The RTL is frozen at commit 44b7547 and has not changed since. The change of revision 1.2 is a
patch in `eco/` on a copy of it, for the reason that revision 1.2 of the specification gives. A later RTL change needs a reason
from a report, a review or a failing test, and its commit message names it. Coverage runs in CI
from this commit on.

## Closed and open

Closed: the specification and review table, the store's protocol models, the reference model
and the twelve bench runs, the RTL of every unit at full size, the constraints of both modes,
the flow from synthesis to GDS with a scripted ECO stage on the fixed outline, the clock trees
against skew targets a tenth inside their limits, the spare-cell islands with their plan and
integration notes, the metal-only ECO of revision 1.2 with its patch list, patches, sign-off
configuration and an independent reading of the list (design review, DR-23 to DR-27), the
hand-off set, the whole sign-off of release 1.1's layout and of the ECO (SIGNOFF PASS on both)
and the release run, and the project's own checks (Gray buses, clock trees, scan shift,
four-state reset, utilization, floorplan rules, spare cells with the patch list), each seen
failing on its bad case. The proofs in `formal/` (`make proofs`, outside CI) show that the
surviving framer mutant changes no output in functional mode and that the elastic buffer
pointers change one bit per edge.

Nothing is open in `signoff/pending`.

Known weaknesses, none of them a failing check:

- A W1C clear of `ERROR.word_drop` that wins over a drop of the same cycle is not caught. Such a
  fault was planted, and the bench passed it. The specification fixes a transfer only to within
  the third to fifth core edge and a drop to within the fifth to seventh, so a bench that
  follows it must accept both outcomes there. The ECO's planted fault is a lane 3 drop that
  does not set the flag, which the bench catches. The same holds for the other `ERROR` bits of
  release 1.1. The specification's statement that a drop is counted on the fifth to seventh
  core edge does not hold while an elastic buffer is backed up, for example with `core_clk`
  stopped, where the core reads one buffered word a cycle.
- Lane 1's drop event is tapped 402 um from its `inv_4`, past the plan's 300 um reach, since no
  point of its net lies nearer (DR-23), and three tapped `inv_2` nets end between 0.60 and
  0.62 ns of slew at ss, above the plan's 0.6 ns aim and inside the 0.75 ns limit (DR-24). The
  spare-cell report judges the reach from registers to islands, not the distance of a tap from
  its driver.
- The router rewired three nets that the ECO did not touch, by under 1 um each, and one clock
  leaf, `clknet_leaf_258__00513_`, which gained the flag as a sink. No Gray-bus net was rerouted.
- The equivalence proof in CI covers the placed netlist with `scan_en` held low; scan paths
  rest on the scan shift simulation of the routed netlist, and sign-off's equiv and rtl checks
  cover the routed ECO netlist in functional mode.
- The spare islands cost the worst setup path 0.324 ns at ss against release 1.0 (+1.290
  against +1.614 ns), through a new placement of the framer's credit count, and hold 23 ps in
  shift mode at ff. `runs/signoff-4.rst` explains each change over 20 ps; none was recovered.
- The spare mix has drive-1 flops and no hold delay cells (design review, DR-18 to DR-21). A
  mix with drive-2 flops and delay cells (run spare-2) was built and not released: its layout
  missed the Gray-bus spread limit on one bus (1.604 ns) and, before a clock gate legalization
  fix, the clock slew limit at one register (153 ps). Neither fix is in release 1.2, and
  nothing in the flow guards a Gray bus against repair.
- The hold repair also pads endpoints that already meet its margin: 302 of the 433 hold cells
  of release 1.0 serve margin alone (implementation plan, Hold repair). They were kept.
- The clock gate copies take 9% of the cell area and 2.2 mW at ss (implementation plan, Clocks
  and modes). They were kept as built.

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
- The routed lane trees have 1.55 to 1.67 ns of insertion at ss, above the plan's 1.2 ns. Hold
  repair pads the lane inputs for it.
- The hand-off views at tt were written but not read back, shift mode has no timing model, and
  the GDS, DEF and database were not read by another tool.
- The ECO's own checks (new paths, rerouted nets) are run from `make signoff`, not from CI, and
  the hand-off check's new line on listed spare flops was seen failing on a hand-edited report
  only, not in `make handoff-case`.
