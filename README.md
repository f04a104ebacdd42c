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
netlist against the RTL, and sign-off's early checks on the placed DEF. It takes about 4 minutes. The bench's case
files in `tests/cases/` are made by `python3 model/gen_cases.py`.

Other targets: `make layout` (synthesis to GDS and final timing, about 3 minutes on 8 threads),
`make signoff` (the layout, the whole sign-off and the project's own checks, about 22 minutes;
`RECORD=1` renews `runs/signoff.csv`), `make handoff` and `make read-back` (the hand-off set
below), `make checks` and `make checks-cases` (the project's own checks and their bad inputs,
the spare-cell report among them), `make model` (the store's protocol models) and `make proofs`
(the proofs in `formal/`), both outside CI, and `make picture`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS is
signed off. Synthesis, layout, simulation and equivalence run on the team's tools, which
`tools/README.rst` names with their versions and steps. OpenROAD draws the pictures and KLayout
merges the GDS. The store's protocol models run on rumur, and the proofs in `formal/` on
SymbiYosys with Yices. The block is flat, so there is no flat timing across a hierarchy to run.

## Release 1.1

This is release 1.1 of the block. It adds 42 islands of spare cells for metal-only fixes to the
layout of release 1.0, with the RTL and constraints unchanged. Its figures come from commit
12b538b: `make signoff RECORD=1` from a clean checkout with an empty build folder (run
`signoff-4`, SIGNOFF PASS, recorded in `runs/signoff.csv` and `runs/signoff-4.rst`), and
`signoff run --release` on the same layout (run `release-2`), unless a row says otherwise. The
record of each run is in `runs/`.

Release 1.0 is commit b1582b1, with figures from commit c60a511 (runs `signoff-3` and
`release-1`). It stays buildable from its own checkout.

| Target | Specification | Measured | State |
|---|---|---|---|
| Placed standard cells | about 37,000 (plan corrected to about 23,000), at most 74,000 | 25,215 placed, of which 756 spare and tie cells; 15,376 synthesized standard cells (15,384 instances with the 8 SRAM macros) | met |
| Spare cells | islands in every standard-cell region, every register within the plan's 300 um | 42 islands, 714 spares and 42 tie cells, every register within 274.8 um | met |
| Outline | 1.6:1, 46% at the floorplan, die at most 5,608,200 um² | 2,988.16 x 1,876.80 um (5,608,179 um²), 46.17% at the floorplan, 47.64% final | met |
| Setup WNS, both modes, ss | 0 or better | +1.290 ns | met |
| Hold WNS, both modes, ss, tt and ff | 0 or better | +0.118 ns | met |
| Slew, capacitance and fanout | within limits | no pin over | met |
| core_clk insertion / skew at ss | at most 3.5 / 0.6 ns (flow target 0.54 ns) | 2.919 / 0.484 ns (own clock report) | met |
| Clock slew at register pins, tt | at most 150 ps | 111 ps | met |
| Lane clock insertion / skew at ss | at most 3.0 / 0.5 ns (flow target 0.45 ns) | 1.551 to 1.674 / 0.221 to 0.281 ns | met |
| Gray-bus delay / spread, ss and ff | at most 8.0 / 1.5 ns | 2.388 / 0.649 ns (ss), 0.821 / 0.206 ns (ff) | met |
| line_cycles / latency_cycles | at most 2,000 / 10 | 1,338 / 8 (workload run) | met |
| Bench runs | 12, all passing | 12 pass, about 18 s | met |
| Coverage, lines / branches | 90% / 90% | 99.7% / 99.2% | met |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 | met |
| Gate simulation | every run on both netlists | 24 of 24 pass | met |
| Static IR drop | at most 3% a rail | 1.17% (18.7 mV) | met |
| Power, workload activity at ss | reported | 106.67 mW | reported |
| Antenna, routing DRC, DRC deck, LVS | clean | pass | met |
| Equivalence, placed netlist to RTL | proved | EQUIVALENT (CI), and sign-off's equiv | met |
| Scan shift of the final netlist | every chain | 8 chains, 4,743 flops, pass | met |
| Four-state reset check | no unknown control output | pass | met |

The SRAM has a typical timing view only, derated by 10% at every corner, so every figure on a
path through an SRAM is an estimate. Power and IR drop rest on the SRAM power that Liberty and
the 6 mW per macro of the specification give, and are estimates too.

The cell counts differ by what they include. The synthesis report counts 15,384 instances, the
eight SRAM macros among them, and sign-off's `synth_cells` counts the 15,376 standard cells of
the same netlist. Placed cells are sign-off's `placed_cells`, the standard cells of the final
layout without taps and fill, spares included. The cell count has a ceiling of 74,000 in the
sign-off limits. The requirements estimate about 37,000 placed cells, and the plan corrected
that to about 23,000 after the first synthesis, because the units came to about 14,000
synthesized cells and no logic is added to reach a size. The outline is fixed since RTL freeze:
the floorplan takes the die of the plan and reports the utilization that results.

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

`make handoff` builds the hand-off set in `build/flow/handoff`: the routed database and its DEF,
the GDS, the netlist, the abstract LEF, the resolved constraints of both modes, a Liberty model,
SPEF and port timing report at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, and the Gray-bus and
clock-tree reports of the routed design. The target fails when a view is missing or empty, or
when either report shows a fault or a missed limit. `doc/integration.rst` is written for the chip
team (outline, pins, power, clocks, resets, port timing, constraints by mode with the reason and
cover of each exception, scan, views). `make read-back` times a test top against the abstract
and models and against the routed netlist: they agreed within 9 ps at ss and 3 ps at ff
(run handoff-3 on the release 1.1 layout, record `runs/handoff-3.rst`).

## RTL freeze

The RTL is frozen at commit 44b7547 and has not changed since. A later RTL change needs a reason
from a report, a review or a failing test, and its commit message names it. Coverage runs in CI
from this commit on.

## Closed and open

Closed: the specification and review table, the store's protocol models, the reference model
and the twelve bench runs, the RTL of every unit at full size, the constraints of both modes,
the flow from synthesis to GDS with a scripted ECO stage on the fixed outline, the clock trees
against skew targets a tenth inside their limits, the spare-cell islands with their plan and
integration notes, the hand-off set, the whole sign-off (SIGNOFF PASS) and the release run, and
the project's own checks (Gray buses, clock trees, scan shift, four-state reset, utilization,
floorplan rules, spare cells), each seen failing on its bad case. The proofs in
`formal/` (`make proofs`, outside CI) show that the surviving framer mutant changes no output in
functional mode and that the elastic buffer pointers change one bit per edge.

Nothing is open in `signoff/pending`.

Known weaknesses, none of them a failing check:

- The spare islands cost the worst setup path 0.324 ns at ss against release 1.0 (+1.290
  against +1.614 ns), through a new placement of the framer's credit count, and hold 23 ps in
  shift mode at ff. `runs/signoff-4.rst` explains each change over 20 ps; none was recovered.
- No spare has been connected yet, so no metal-only change has been routed, extracted or timed.
  A reading of the spare plan (design review, DR-18 to DR-22) found that the drive-1 spare
  flops and drive-1 drivers limit the reach, that no island gives hold delay, and that a used
  spare needs the checks to know it. A mix with drive-2 flops and delay cells (run spare-2) was
  built and not released: its layout missed the Gray-bus spread limit on one bus (1.604 ns) and,
  before a clock gate legalization fix, the clock slew limit at one register (153 ps). Neither
  fix is in release 1.1, and nothing in the flow guards a Gray bus against repair.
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
