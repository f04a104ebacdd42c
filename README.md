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
mutant checks on the sources, the flow through placement with its constraint, macro and supply checks, the floorplan
and scan rules script and its bad case, the equivalence proof of the placed netlist against the
RTL, and sign-off's early checks on the placed DEF. It takes about 4 minutes. The bench's case files in `tests/cases/` are made by
`python3 model/gen_cases.py`.

Other targets: `make layout` (synthesis to GDS and final timing, about 3 minutes on 8 threads),
`make signoff` (the layout, the whole sign-off and the project's own checks, about 20 minutes;
`RECORD=1` renews `runs/signoff.csv`),
`make handoff` (GDS, netlist, abstract LEF, SDC of both modes, Liberty and SPEF at ss and ff,
in `build/flow/handoff`),
`make checks` and `make checks-cases` (the project's own checks and their bad inputs), `make model`
(the store's protocol models, outside CI), `make picture`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS is
signed off. Synthesis, layout, simulation and equivalence run on the team's tools, which
`tools/README.rst` names with their versions and steps. OpenROAD draws the pictures and KLayout
merges the GDS. The block is flat, so there is no flat timing across a hierarchy to run.

## Status

Figures come from commit d9fc5ee: its flow scripts, the whole sign-off run `full3` on the layout
they make (SIGNOFF PASS, recorded in `runs/signoff.csv`) and `make checks` on that layout,
unless a row says otherwise. The record of each run is in `runs/`.

| Target | Specification | Measured | State |
|---|---|---|---|
| Placed standard cells | about 37,000 (plan corrected to about 23,000) | 24,199 placed, 15,384 synthesized | met as corrected |
| Utilization at the floorplan | 46% | 46.01% floorplan, 47.50% final | met |
| Setup WNS, both modes, ss | 0 or better | +1.525 ns | met |
| Hold WNS, both modes, ss, tt and ff | 0 or better | +0.139 ns | met |
| Slew, capacitance and fanout | within limits | no pin over | met |
| core_clk insertion / skew at ss | at most 3.5 / 0.6 ns | 2.982 / 0.533 ns (own clock report) | met |
| Clock slew at register pins, tt | at most 150 ps | 129 ps | met |
| Lane clock insertion / skew at ss | at most 3.0 / 0.5 ns | 1.853 to 2.432 / 0.283 to 0.491 ns | met |
| Gray-bus delay / spread, ss and ff | at most 8.0 / 1.5 ns | 2.619 / 0.641 ns (ss), 0.862 / 0.206 ns (ff) | met |
| line_cycles / latency_cycles | at most 2,000 / 10 | 1,338 / 8 (workload run) | met |
| Bench runs | 12, all passing | 12 pass, about 14 s | met |
| Coverage, lines / branches | 90% / 90% | 99.5% / 98.4% | met |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 18 of 20 | met |
| Gate simulation | every run on both netlists | pass | met |
| Static IR drop | at most 3% a rail | 1.17% (18.7 mV) | met |
| Power, workload activity at ss | reported | 107.24 mW | reported |
| Antenna, routing DRC, DRC deck, LVS | clean | pass | met |
| Equivalence, placed netlist to RTL | proved | EQUIVALENT (CI) | met |
| Scan shift of the final netlist | every chain | 8 chains, 4,743 flops, pass | met |
| Four-state reset check | no unknown control output | pass | met |

The SRAM has a typical timing view only, derated by 10% at every corner, so every figure on a
path through an SRAM is an estimate. Power and IR drop rest on the SRAM power that Liberty and
the 6 mW per macro of the specification give, and are estimates too.

## RTL freeze

The RTL is frozen at commit 44b7547. A later RTL change needs a reason from a report, a review
or a failing test, and its commit message names it. Coverage runs in CI from this commit on.

## Closed and open

Closed: the specification and review table, the store's protocol models, the reference model
and the twelve bench runs, the RTL of every unit at full size, the constraints of both modes,
the flow from synthesis to GDS with a scripted ECO stage, the clock trees against their targets,
the hand-off views, the whole sign-off (SIGNOFF PASS), and the project's own checks (Gray buses,
clock trees, scan shift, four-state reset, utilization), each seen failing on its bad case.

Open, a row in `signoff/pending`: the locked limits plan 74,000 cells, twice the
specification's 37,000 placed cells. The size check passes, so the row is the project's own.

Known weaknesses, none of them a failing check:

- The bench never runs scan or test mode, never fills an elastic buffer (so `ERROR.overflow`
  is not seen), and never saturates a counter.
- One mutant survives, a stuck-at-1 on the framer's issue-valid term. We believe no input
  reaches it, since the case needs lane 0's store at read index 119 while the pacer is on
  slice 7, but this has not been proved.
- The specification does not say whether a word dropped at a line-start marker on a full store
  counts in `DROP_COUNT` (the bench accepts 0 or 1), nor where a half-word waiting for its pair
  goes when a line ends by the time-out. The reference model keeps it in the closed chunk and
  the RTL does not, so the bench avoids that case.
- The hand-off views (`make handoff`) cover the slow and fast corners only. The Liberty models
  are written in functional mode, and were not yet read back by a level above.
- Lane 3's clock skew is 9 ps inside its limit, and the tree builder's result moves with small
  changes of placement, so every new layout needs `make checks`.
