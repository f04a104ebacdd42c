include = ["signoff/vitebsk_csm.limits.toml", "signoff/vitebsk_csm_common.toml"]
design = "build/eco/$design"

# The design file of the patched copy. design_1_1.json runs its bench on the release 1.1 RTL.
[vars]
design = "design.json"

# The revision 1.2 change in metal alone on the release 1.1 layout. Its netlist for the equivalence
# check is the synthesis of the patched RTL.
[files]
synth = "build/eco/synth/vitebsk_csm.v"
def = "build/eco/6_final.def"
gds = "build/eco/6_final.gds"

# The listed layers are held unchanged: met5 and via4 of the grid. The change is wired on the
# signal routing layers, met1 to met4 with mcon, via, via2 and via3, and touches li1 only by the
# landing of a new mcon on a cell pin.
[frozen]
start = "build/flow/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["met5", "via4"]
reason = "a metal-only change on release 1.1: its cells, places, fill, pins, outline and grid stay, and only the signal routing layers change"

# A metal-only change adds, removes and moves no cell.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# A drop of lane 3 that does not set the flag.
[[fault]]
patch = "tests/faults/word_drop_lane3.patch"
fails = "bench"
