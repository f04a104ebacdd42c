source flow/setup.tcl
read_db $build/2_floorplan.odb
source flow/constraints.tcl
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# REPAIR
# Timing repair also sizes and removes buffers on paths that meet, so slew and load are repaired again after it.
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_design

# DETAILED PLACEMENT
# Legalizing and the swaps of improve_placement move cells far from some loads, so limits are repaired
# once more on the legal placement and the new buffers are legalized.
detailed_placement
improve_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# RESULTS
estimate_parasitics -placement
source flow/report_timing.tcl
write_db $build/3_place.odb
write_def $build/3_place.def
write_verilog $build/3_place.v

# CHECKS
source flow/checks.tcl
