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
set sram_eco_delays {}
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
# and every cell that is new or resized, here or in the setup repair below, joins the changes.
source flow/extract.tcl
set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
# REGISTER CLOCK LEAVES
# With leaf padding on, a leaf of the core tree whose registers come earlier than the skew target
# allows before the latest register gets a small clock buffer at its input. Routing lengthens the
# long branches more than the short ones, so the leaves beside the root come out early on the
# extracted wires.
if {$eco_leaf_padding} {
    set leaf_early {}
    set leaf_late {}
    set latest 0.0
    foreach pin [all_registers -clock core_clk -clock_pins] {
        set iterm [$block findITerm [get_full_name $pin]]
        if {[[[$iterm getInst] getMaster] getName] eq $sram_master} continue
        with_output_to_variable text { report_arrival -scene $slow_corner -digits 4 $pin }
        if {![regexp {\(core_clk \^\) r (\S+):(\S+)} $text -> early late]} {
            error "no rising edge of core_clk at [get_full_name $pin]"
        }
        set latest [expr {max($latest, $late)}]
        set driver [[[$iterm getNet] getFirstOutput] getInst]
        set name [$driver getName]
        if {![dict exists $leaf_early $name] || $early < [dict get $leaf_early $name]} { dict set leaf_early $name $early }
        if {![dict exists $leaf_late $name] || $late > [dict get $leaf_late $name]} { dict set leaf_late $name $late }
    }
    set floor [expr {$latest - [dict get $clock_skew_targets core_clk]}]
    set padded 0
    foreach name [dict keys $leaf_early] {
        set early [dict get $leaf_early $name]
        set late [dict get $leaf_late $name]
        if {$early >= $floor} continue
        set master [[[$block findInst $name] getMaster] getName]
        if {![regexp {clkbuf|clkinv|sdlclkp} $master]} {
            puts [format "ECO: sinks of %s left early, %.3f to %.3f ns" $name $early $late]
            continue
        }
        # A leaf whose latest register would become the latest of the tree takes the finer buffer.
        # The inverter leaves of the gated trees have a large input, which only a stronger buffer
        # drives at about the same delay. A clock gate that drives its registers directly is
        # delayed at its clock pin.
        set choices [list $eco_leaf_buffer $eco_leaf_delay_ns $eco_leaf_fine_buffer $eco_leaf_fine_delay_ns]
        set input A
        if {[string match *clkinv* $master]} {
            set choices [list $eco_leaf_strong_buffer $eco_leaf_strong_delay_ns]
        } elseif {[string match *sdlclkp* $master]} {
            set input CLK
        }
        set cell ""
        foreach {master delay} $choices {
            if {$late + $delay <= $latest} {
                set cell $master
                break
            }
        }
        if {$cell eq ""} {
            puts [format "ECO: leaf %s left early, %.3f to %.3f ns" $name $early $late]
            continue
        }
        set pin [get_pins $name/$input]
        set leaf [$block findInst $name]
        set kept [$leaf isDoNotTouch]
        $leaf setDoNotTouch 0
        lappend touched_nets [get_name [get_nets -of_objects $pin]]
        set buffer [insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name eco_leaf_delay$padded -net_name eco_leaf_delay_net$padded]
        lappend touched_nets [get_name [get_nets -of_objects $pin]]
        $leaf setDoNotTouch $kept
        set_dont_touch $buffer
        incr padded
    }
    puts [format "ECO: %d core clock leaves padded, latest register %.3f ns, earliest allowed %.3f ns" $padded $latest $floor]
}

with_test_ports_free { repair_design -slew_margin $eco_slew_margin }

# SETUP REPAIR
# Global routes read setup up to 0.7 ns worse than the extraction, so the setup margin is repaired
# here, on the extracted wires, where only a few paths still lie under it.
repair_timing -setup -setup_margin $setup_margin {*}$hook_setup_options

# HOLD REPAIR
# The extraction reads hold within 0.04 ns of sign-off on ordinary ends, where global routes were up
# to 0.14 ns optimistic, so the last hold repair is made here to a margin of its own.
with_gray_buses_open { repair_timing -hold -hold_margin $eco_hold_margin {*}$hook_hold_options }

# SRAM CLOCK PINS
# The branches of the far SRAM clock pins were balanced on placement estimates. On the extracted
# wires a pin that comes more than the tolerance before the registers' median arrival at ss gets
# one more delay cell, whose nets are routed again with the rest.
# Both modes are loaded, so the arrival is read from the functional scene at ss.
proc core_arrival {pin} {
    global slow_corner
    with_output_to_variable text { report_arrival -scene $slow_corner -digits 4 $pin }
    if {![regexp {\(core_clk \^\) r \S+:(\S+)} $text -> late]} {
        error "no rising edge of core_clk at [get_full_name $pin]"
    }
    return $late
}
set_mode func
set sram_pins {}
set register_arrivals {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    set iterm [$block findITerm [get_full_name $pin]]
    if {[[[$iterm getInst] getMaster] getName] eq $sram_master} {
        lappend sram_pins $pin
    } else {
        lappend register_arrivals [core_arrival $pin]
    }
}
set register_arrivals [lsort -real $register_arrivals]
set target [lindex $register_arrivals [expr {[llength $register_arrivals] / 2}]]
foreach pin $sram_pins {
    set net [[$block findITerm [get_full_name $pin]] getNet]
    if {![string match sram_clock_* [[[$net getFirstOutput] getInst] getName]]} continue
    set arrival [core_arrival $pin]
    set short [expr {$target - $arrival}]
    if {$short < $sram_clock_tolerance} continue
    set cell [expr {$short > $scan_clock_coarse ? $scan_clock_delay : $scan_clock_fine}]
    set name sram_clock_eco_delay[llength $sram_eco_delays]
    lappend touched_nets [$net getName]
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name $name -net_name ${name}_net]
    lappend sram_eco_delays [get_name $buffer]
    lappend touched_nets [get_name [get_nets -of_objects $pin]]
    set_dont_touch $buffer
    puts [format "ECO: %s at %.3f ns, median register %.3f ns, gets %s" [get_full_name $pin] $arrival $target $cell]
}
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
