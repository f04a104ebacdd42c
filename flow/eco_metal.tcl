set timing_corners {slow fast}
source flow/setup.tcl
read_db $::env(ECO_START)
hook_design_settings
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set ::clock_tree_built 1
source flow/modes.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/sram_inputs.tcl

# PATCH
# The patch list joins spares to the routed release 1.1 layout. No cell is added, moved or
# resized, and fill stays. The nets that gained or lost a pin are routed again, and the router
# may move a few wires of their neighbours.
source flow/fanout_tree.tcl
source flow/patch_list.tcl
set rows [read_patch_list $::env(PATCH_LIST)]
check_patch_list $block $rows
set used_spares [lmap row $rows { if {[lindex $row 0] eq "spare"} { lindex $row 1 } else continue }]
set used_flops [lmap name $used_spares { if {[[[$block findInst $name] getMaster] findMTerm SCD] ne "NULL"} { set name } else continue }]
set places_before [lmap inst [$block getInsts] { list [$inst getName] [$inst getLocation] [[$inst getMaster] getName] }]

global_route -start_incremental
set changed [apply_patch_list $block $rows]
foreach name $changed {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
hook_finish_route
set route_violations [detailed_route_num_drvs]

set places_after [lmap inst [$block getInsts] { list [$inst getName] [$inst getLocation] [[$inst getMaster] getName] }]
if {$places_after ne $places_before} {
    error "the ECO changed a cell, a master or a place"
}
puts "ECO metal: [llength $used_spares] spares used, [llength $changed] nets routed again, $route_violations violations"

# TIMING
source flow/extract.tcl
set stage eco_metal
source flow/report_timing.tcl

# SET-UP CHECK
# The flow's set-up check passes over every spare clock pin that is tied low. Each used flop must
# therefore have a clock of its own, and the tied count must fall by exactly the used flops.
source flow/checks.tcl
set spare_clock_total 0
foreach inst [$block getInsts] {
    if {[is_spare $inst] && [[$inst getMaster] findMTerm SCD] ne "NULL"} { incr spare_clock_total }
}
foreach name $used_flops {
    set clocks [get_property [get_pins "[string map {[ \\[ ] \\]} $name]/CLK"] clocks]
    if {[llength $clocks] == 0} { error "used spare flop $name has no clock" }
    puts "Constraints: used spare flop $name is clocked by [lmap clock $clocks { get_name $clock }]"
}
if {$spare_clock_pins != $spare_clock_total - [llength $used_flops]} {
    error "$spare_clock_pins spare clock pins have no clock, expected [expr {$spare_clock_total - [llength $used_flops]}]"
}

# FINAL CHECKS
check_placement
set stage final
source flow/check_chains.tcl
# The chain walk counts scan flops without the spares, so each used flop must be on a chain on top
# of that count, and no other spare.
foreach name $used_flops {
    if {![dict exists $on_chain $name]} { error "used spare flop $name is on no chain" }
    puts "Scan chains: used spare flop $name is on chain [dict get $on_chain $name]"
}
if {[dict size $on_chain] != $scan_flop_count + [llength $used_flops]} {
    error "[dict size $on_chain] flops on chains, expected [expr {$scan_flop_count + [llength $used_flops]}]"
}
set antenna_violations [check_antennas -report_file $build/reports/antenna_final.rpt]
drt::check_drc -output_file $build/reports/final_drc.rpt
set channel [open $build/reports/final_drc.rpt]
set drc_markers [regexp -all -line {^violation type:} [read $channel]]
close $channel
set wiring_faults [hook_wiring_faults]
foreach net {VDD VSS} {
    check_power_grid -net $net
}
check_name_clashes

# RESULTS
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $build/6_final.v
puts "Final: $drc_markers DRC markers, $antenna_violations antenna violations, $wiring_faults wiring faults"
