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

Other targets: `make layout` (synthesis to GDS and final timing, about 5 minutes on 8 threads),
`make checks` and `make checks-cases` (the project's own checks and their bad inputs), `make model`
(the store's protocol models, outside CI), `make picture`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS is
signed off. Synthesis, layout, simulation and equivalence run on the team's tools, which
`tools/README.rst` names with their versions and steps. OpenROAD draws the pictures and KLayout
merges the GDS. The block is flat, so there is no flat timing across a hierarchy to run.

## Status

Figures come from commit 31802ec's flow scripts (layout of 2026-12-22 07:53) and the whole
sign-off run `full1` of 2026-12-22 on that layout, unless a row says otherwise.

| Target | Specification | Measured | State |
|---|---|---|---|
| Placed standard cells | about 37,000 (plan corrected to about 23,000) | 24,559 placed, 15,505 synthesized | met as corrected |
| Utilization at the floorplan | 46% | 46.03% floorplan, 47.50% final | met |
| Core setup WNS at ss, func | 0 or better | +1.332 ns | met |
| Hold WNS, func, all corners | 0 or better | +0.149 ns (ff) | met |
| Hold WNS, shift mode | 0 or better | -0.573 ns (ss) | open |
| Slew at ss | at most 0.75 ns | 1,077 pins over, worst 5.648 ns | open |
| Scan-clock port skew, shift | at most 1.2 ns | 1.344 ns | open |
| core_clk insertion / skew at ss | at most 3.5 / 0.6 ns | 4.226 / 0.765 ns (own clock report) | open |
| Lane clock skew at ss | at most 0.5 ns | 0.597 ns lane 0, 0.538 ns lane 2 | open |
| Gray-bus delay / spread | at most 8.0 / 1.5 ns | 3.373 / 0.979 ns (ss) | met |
| Routing DRC, LVS, DRC deck | clean | 0 markers, LVS and DRC pass | met |
| Antenna | clean | 13 nets into SRAM data pins | open |
| line_cycles / latency_cycles | at most 2,000 / 10 | 1,338 / 8 (workload run, commit 15bfc2c) | met |
| Bench runs | 12, all passing | 11 pass; lane_stop fails (a word before a lane clock stop leaves as pad) | open |
| Coverage, lines / branches | 90% / 90% | 99.5% / 98.4% with lane_stop left out | open until every run passes |
| Mutants | 26 of 30 and 14 of 20 | 23 of 30 with lane_stop left out | open |
| Gate simulation | every run on both netlists | not run (lane_stop, netlist name clash) | open |
| Power and IR drop | IR at most 3% | not measured (netlist name clash) | open |
| Equivalence, placed netlist to RTL | proved | EQUIVALENT | met |
| Scan shift of the final netlist | every chain | 8 chains, 4,819 flops, pass | met |

## Closed and open

Closed: the specification and review table, the store's protocol models, the reference model
and eleven of the twelve bench runs, the RTL of every unit
at full size, the constraints of both modes, the flow from synthesis to GDS with a scripted ECO
stage, the project's own checks (Gray buses, clock trees, scan shift, four-state reset,
utilization), each seen failing on its bad case.

Open, each a row in `signoff/pending`: the lane_stop bench run, and with it coverage, mutants
and gate simulation; the final netlist's clock buffer named like a net, which stops
sign-off's netlist checks, power and IR; antenna at the SRAM data pins; slew; shift-mode hold
and scan-clock skew; the clock-tree insertion and skew targets. RTL freeze is not declared yet.
