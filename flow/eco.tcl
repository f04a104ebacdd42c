set timing_corners {slow fast}
source flow/setup.tcl
read_db $build/5_2_route.odb
hook_design_settings
set block [ord::get_db_block]
set ::clock_tree_built 1
source flow/modes.tcl
source flow/legalize.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/sram_inputs.tcl

# CHANGES
# Only new and resized cells may move, and every net whose pins changed loses its wires.
set touched_nets {}
set moved_cells {}
proc eco_hold_buffer {pin_name cell} {
    global block touched_nets moved_cells
    set pin [get_pins $pin_name]
    set index [llength $moved_cells]
    lappend touched_nets [get_name [get_nets -of_objects $pin]]
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name eco_hold$index -net_name eco_hold_net$index]
    lappend moved_cells [get_name $buffer]
    lappend touched_nets [get_name [get_nets -of_objects $pin]]
}
proc eco_resize {instance cell} {
    global touched_nets moved_cells
    replace_cell $instance $cell
    lappend moved_cells $instance
    foreach pin [get_pins -of_objects [get_cells $instance]] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} { lappend touched_nets [get_name $net] }
    }
}

global_route -start_incremental
source flow/eco_changes.tcl

# SLEW REPAIR
# A few nets of the routed design exceed the slew limit on their extracted wires alone, most of them
# hold buffers on nets that only shift mode drives. Limits are repaired once more on the extraction,
# and every cell that is new or resized joins the changes.
source flow/extract.tcl
set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
with_test_ports_free { repair_design -slew_margin $eco_slew_margin }
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} continue
    lappend moved_cells $name
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend touched_nets [[$iterm getNet] getName]
        }
    }
}
if {[llength $moved_cells] == 0} {
    global_route -end_incremental
    puts "ECO: no changes, the routed database is kept as it is"
} else {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $moved_cells} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    legalize
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach name [lsort -unique $touched_nets] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_connect
    global_route -end_incremental
    detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
    hook_finish_route
    puts "ECO: [llength $moved_cells] cells changed, [llength [lsort -unique $touched_nets]] nets routed again, [detailed_route_num_drvs] violations"
}

# TIMING
source flow/extract.tcl
set stage eco
source flow/report_timing.tcl
check_antennas -report_file $build/reports/antenna_eco.rpt

write_db $build/5_3_eco.odb
write_def $build/5_3_eco.def
