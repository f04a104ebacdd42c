set timing_corners {slow fast}
source flow/setup.tcl
read_db $build/5_2_route.odb
hook_design_settings
set block [ord::get_db_block]
set ::clock_tree_built 1
set ::lane_reserve 1
source flow/modes.tcl
source flow/legalize.tcl
source flow/clock_edits.tcl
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
# extracted wires. A buffer's delay depends on the leaf it drives (a clkbuf_1 took 0.28 ns before a
# clkbuf_16), so each one is timed once in place, and taken out again if it would make its
# registers the latest.
proc clock_pin_late {pin} {
    global slow_corner
    with_output_to_variable text { report_arrival -scene $slow_corner -digits 4 $pin }
    # The input of an inverter leaf carries the source's rising edge as a falling one.
    if {![regexp {\(core_clk \^\) r \S+:(\S+) f \S+:(\S+)} $text -> rise fall]} {
        error "no edge of core_clk at [get_full_name $pin]"
    }
    if {[string is double -strict $rise]} { return $rise }
    if {[string is double -strict $fall]} { return $fall }
    error "no arrival of core_clk's rising edge at [get_full_name $pin]"
}
# Pads the clock input pin of an instance with the first of the cells that keeps its registers,
# latest at late, no later than latest. Gives the delay added, or nothing.
proc pad_clock_input {inst_name input cells late latest} {
    global block touched_nets padded
    set pin [get_pins $inst_name/$input]
    set before [clock_pin_late $pin]
    set inst [$block findInst $inst_name]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set net [get_name [get_nets -of_objects $pin]]
    foreach cell $cells {
        set name eco_leaf_delay$padded
        set buffer [insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name $name -net_name eco_leaf_delay_net$padded]
        set added [expr {[clock_pin_late $pin] - $before}]
        if {$late + $added <= $latest + $::eco_leaf_overshoot} {
            lappend touched_nets $net [get_name [get_nets -of_objects $pin]]
            set_dont_touch $buffer
            $inst setDoNotTouch $kept
            incr padded
            return $added
        }
        undo_buffer [get_name $buffer]
    }
    $inst setDoNotTouch $kept
    return ""
}
# The clock gate above a leaf, through the buffers and inverters of its tree
proc leaf_gate {name} {
    set inst [[ord::get_db_block] findInst $name]
    while {1} {
        set input [lindex [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0]
        if {$input eq "" || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} { return "" }
        set inst [[[$input getNet] getFirstOutput] getInst]
        set master [[$inst getMaster] getName]
        if {[string match *sdlclkp* $master]} { return [$inst getName] }
        if {![regexp {clkbuf|clkinv} $master]} { return "" }
    }
}
proc pad_early_leaves {} {
    uplevel #0 {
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
            set floor [expr {$latest - $eco_leaf_skew_target}]
            set padded 0
            set gates_padded 0
            set inverter_leaves {}
            set gate_leaves {}
            foreach name [dict keys $leaf_early] {
                set gate [leaf_gate $name]
                if {$gate ne ""} { dict lappend gate_leaves $gate $name }
            }

            # A buffer leaf takes a buffer at its input. A clock gate that drives its registers directly is
            # delayed at its clock pin.
            foreach name [dict keys $leaf_early] {
                set early [dict get $leaf_early $name]
                set late [dict get $leaf_late $name]
                if {$early >= $floor} continue
                set master [[[$block findInst $name] getMaster] getName]
                if {[string match *clkinv* $master]} {
                    lappend inverter_leaves $name
                    continue
                }
                if {![regexp {clkbuf|sdlclkp} $master]} {
                    puts [format "ECO: sinks of %s left early, %.3f to %.3f ns" $name $early $late]
                    continue
                }
                set input [expr {[string match *sdlclkp* $master] ? "CLK" : "A"}]
                set added [pad_clock_input $name $input $eco_leaf_buffers $late $latest]
                if {$added eq ""} {
                    puts [format "ECO: leaf %s left early, %.3f to %.3f ns" $name $early $late]
                    continue
                }
                dict set leaf_late $name [expr {$late + $added}]
            }

            # The inverter leaves of the gated trees have a large input, which a small buffer drives slowly,
            # so their gate's clock pin is padded instead, which moves every register behind it alike.
            set done_gates {}
            foreach name $inverter_leaves {
                set gate [leaf_gate $name]
                if {$gate eq ""} {
                    set added [pad_clock_input $name A $eco_leaf_strong_buffers [dict get $leaf_late $name] $latest]
                    if {$added eq ""} {
                        puts [format "ECO: leaf %s left early, %.3f to %.3f ns" $name [dict get $leaf_early $name] [dict get $leaf_late $name]]
                    }
                    continue
                }
                if {[dict exists $done_gates $gate]} continue
                dict set done_gates $gate 1
                set late [tcl::mathfunc::max {*}[lmap leaf [dict get $gate_leaves $gate] { dict get $leaf_late $leaf }]]
                set added [pad_clock_input $gate CLK $eco_leaf_buffers $late $latest]
                if {$added eq ""} {
                    puts [format "ECO: gate %s left early, its registers up to %.3f ns" $gate $late]
                    continue
                }
                incr gates_padded
            }
            puts [format "ECO: %d core clock leaves padded, %d of them at a gate's clock pin, latest register %.3f ns, earliest allowed %.3f ns" \
                $padded $gates_padded $latest $floor]
        }

    }
}
pad_early_leaves

# SRAM CLOCK PINS
# The branches of the SRAM clock gates were balanced on placement estimates, and routed branches came
# up to 0.31 ns early. On the extracted wires an SRAM pin more than the tolerance off the registers'
# median at ss has its branch's drivers sized again, and then gets the delay cell at its gate's clock
# pin that comes nearest the median, or loses the one that this stage gave it, and the changed nets
# are routed again with the rest. This comes ahead of the hold repair, which then sees the SRAM
# inputs as clocked.
# Both modes are loaded, so the arrival is read from the functional scene at ss.
proc core_arrival {pin} {
    global slow_corner
    with_output_to_variable text { report_arrival -scene $slow_corner -digits 4 $pin }
    if {![regexp {\(core_clk \^\) r \S+:(\S+)} $text -> late]} {
        error "no rising edge of core_clk at [get_full_name $pin]"
    }
    return $late
}
proc pad_sram_clocks {} {
    uplevel #0 {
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
            set gate [[[[$block findITerm [get_full_name $pin]] getNet] getFirstOutput] getInst]
            if {![string match *sdlclkp* [[$gate getMaster] getName]]} {
                error "[get_full_name $pin] is not driven by its clock gate"
            }
            set arrival [core_arrival $pin]
            if {abs($arrival - $target) <= $sram_clock_tolerance} continue
            set gate_pin [get_pins [$gate getName]/CLK]
            set changes {}
            # A pin that an earlier delay cell of this stage made late loses it.
            set driver [[[$gate findITerm CLK] getNet] getFirstOutput]
            if {$arrival > $target + $sram_clock_tolerance && $driver ne "NULL" &&
                [lsearch -exact $sram_eco_delays [[$driver getInst] getName]] >= 0} {
                set name [[$driver getInst] getName]
                lappend touched_nets [get_name [get_nets -of_objects $gate_pin]]
                $gate setDoNotTouch 0
                undo_buffer $name
                $gate setDoNotTouch 1
                set sram_eco_delays [lsearch -all -inline -not -exact $sram_eco_delays $name]
                lappend changes "loses $name"
            }
            # The branch's wire and pin drivers at the sizes that bring the pin nearest the median,
            # each pair timed in place on the extracted wires, within the slew limit
            set pin_driver [$gate findITerm CLK]
            set pin_driver [[[$pin_driver getNet] getFirstOutput] getInst]
            set wire NULL
            if {[string match sram_clock_driver* [$pin_driver getName]]} {
                set wire [[[[$pin_driver findITerm A] getNet] getFirstOutput] getInst]
            }
            if {$wire ne "NULL" && [string match sram_clock_wire* [$wire getName]]} {
                $wire setDoNotTouch 0
                $pin_driver setDoNotTouch 0
                set kept [list [[$wire getMaster] getName] [[$pin_driver getMaster] getName]]
                set best [list [expr {abs([core_arrival $pin] - $target)}] {*}$kept]
                foreach wire_cell $sram_wire_sizes {
                    replace_cell [$wire getName] $wire_cell
                    foreach driver_cell $sram_driver_sizes {
                        replace_cell [$pin_driver getName] $driver_cell
                        set miss [expr {abs([core_arrival $pin] - $target)}]
                        set slew [tcl::mathfunc::max {*}[lmap name [list [$pin_driver getName]/A [$gate getName]/CLK] {
                            get_property [get_pins $name] slew_max_rise }]]
                        if {$slew <= $sram_branch_max_slew && $miss < [lindex $best 0]} {
                            set best [list $miss $wire_cell $driver_cell]
                        }
                    }
                }
                replace_cell [$wire getName] [lindex $kept 0]
                replace_cell [$pin_driver getName] [lindex $kept 1]
                if {[lindex $best 1] ne [lindex $kept 0]} { eco_resize [$wire getName] [lindex $best 1] }
                if {[lindex $best 2] ne [lindex $kept 1]} { eco_resize [$pin_driver getName] [lindex $best 2] }
                if {[lrange $best 1 2] ne $kept} { lappend changes "takes [join [lrange $best 1 2] { and }]" }
                $wire setDoNotTouch 1
                $pin_driver setDoNotTouch 1
            }
            # Still early: the delay cell at the gate's clock pin that comes nearest the median, tried
            # in place
            set short [expr {$target - [core_arrival $pin]}]
            if {$short > $sram_clock_tolerance} {
                set before [core_arrival $pin]
                set best_cell ""
                set best_miss $short
                foreach cell $sram_eco_delay_cells {
                    set name sram_clock_eco_delay_trial
                    $gate setDoNotTouch 0
                    set buffer [insert_buffer -buffer_cell $cell -load_pins $gate_pin -buffer_name $name -net_name ${name}_net]
                    set miss [expr {abs([core_arrival $pin] - $target)}]
                    undo_buffer [get_name $buffer]
                    $gate setDoNotTouch 1
                    if {$miss < $best_miss} {
                        set best_miss $miss
                        set best_cell $cell
                    }
                }
                if {$best_cell ne ""} {
                    set name sram_clock_eco_delay[llength [get_cells -quiet sram_clock_eco_delay*]]
                    set net [get_name [get_nets -of_objects $gate_pin]]
                    $gate setDoNotTouch 0
                    set buffer [insert_buffer -buffer_cell $best_cell -load_pins $gate_pin -buffer_name $name -net_name ${name}_net]
                    $gate setDoNotTouch 1
                    set_dont_touch $buffer
                    lappend sram_eco_delays [get_name $buffer]
                    lappend touched_nets $net [get_name [get_nets -of_objects $gate_pin]]
                    lappend changes "gets $best_cell"
                }
            }
            if {![llength $changes]} continue
            puts [format "ECO: %s at %.3f ns, median register %.3f ns, %s, now %.3f ns" [get_full_name $pin] $arrival $target \
                [join $changes ", "] [core_arrival $pin]]
        }
    }
}
pad_sram_clocks

# SRAM OUTPUTS
# Sign-off's extraction gave an SRAM output 28.2 fF against the flow's 20.5 fF, over the view's
# 27.56 fF limit, so the repair below holds SRAM outputs to 0.7 of it.
set sram_outputs [get_pins -of_objects [get_cells -filter "ref_name == $sram_master" *] -filter "direction == output"]
set sram_output_cap [expr {0.7 * 0.02756}]
foreach mode_name {func shift} {
    set_mode $mode_name
    set_max_capacitance $sram_output_cap $sram_outputs
}
set_mode func

# HOLD CELLS NO PATH NEEDS
# Hold cells inserted on earlier estimates can end up on paths with hold to spare. A cell whose worst
# path at every scene keeps the removal margin without the cell's own delay is taken out. A cell
# on no timed path serves nothing and goes too. The slew repair below then sees the nets that the
# removal joined.
set spare_hold_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(eco_)?hold\d+$} $name] || [$inst isDoNotTouch]} continue
    set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set least inf
    foreach scene [get_scenes] {
        foreach path [find_timing_paths -through $output -path_delay min -scenes $scene -group_path_count 1] {
            set previous ""
            set delay ""
            foreach point [get_property $path points] {
                set arrival [get_property $point arrival]
                if {[get_full_name [get_property $point pin]] eq [get_full_name $output]} {
                    set delay [expr {$arrival - $previous}]
                    break
                }
                set previous $arrival
            }
            if {$delay eq ""} { error "the worst hold path through $name does not pass it" }
            set least [expr {min($least, [get_property $path slack] - $delay)}]
        }
    }
    if {$least >= $eco_hold_removal_margin} {
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} { lappend nets [[$iterm getNet] getName] }
        }
        lappend spare_hold_cells $name $nets
    }
}
if {[llength $spare_hold_cells]} {
    set names [dict keys $spare_hold_cells]
    with_gray_buses_open { remove_buffers {*}$names }
    set kept {}
    foreach name $names {
        if {[$block findInst $name] ne "NULL"} {
            lappend kept $name
            continue
        }
        lappend touched_nets {*}[dict get $spare_hold_cells $name]
    }
    puts "ECO: [expr {[llength $names] - [llength $kept]}] hold cells needed by no path at the margin removed, kept by the remover: [llength $kept] $kept"
} else {
    puts "ECO: no hold cell is needed by no path at the margin"
}

with_test_ports_free { repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin }

# SETUP REPAIR
# Global routes read setup up to 0.7 ns worse than the extraction, so the setup margin is repaired
# here, on the extracted wires, where only a few paths still lie under it.
repair_timing -setup -setup_margin $setup_margin {*}$hook_setup_options

# HOLD REPAIR
# The extraction reads hold within 0.04 ns of sign-off on ordinary ends, where global routes were up
# to 0.14 ns optimistic, so the last hold repair is made here to a margin of its own.
with_gray_buses_open { repair_timing -hold -hold_margin $eco_hold_margin {*}$hook_hold_options }

proc route_changes {} {
    uplevel #0 {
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
        if {[llength $moved_cells] == 0 && [llength $touched_nets] == 0} {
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

    }
}
route_changes

# SECOND ROUND
# Routing the first round's changes moves the leaves by up to 0.07 ns, so the clock leaves and SRAM
# pins are measured again on the new extraction, and any that came out early are padded and routed
# once more, with the hold repair after them. No leaf may now come after the latest register.
source flow/extract.tcl
set touched_nets {}
set moved_cells {}
set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
set eco_leaf_overshoot 0.0
pad_early_leaves
pad_sram_clocks

# GRAY BUSES
# Hold repair pads each pointer bit to its own need in shift mode, and in the 1.6:1 layout one bit
# of lane 2's read pointer came 2.2 ns after the others, over the 1.5 ns spread limit. A bit more
# than the aim ahead of its bus's latest gets delay cells at its synchronizer's D pin, each timed
# in place and kept only while the bit stays no later than the latest.
proc data_late {pin} {
    global slow_corner
    with_output_to_variable text { report_arrival -scene $slow_corner -digits 4 $pin }
    set late 0.0
    foreach {-> value} [regexp -all -inline {[rf] \S+:(\S+)} $text] {
        if {[string is double -strict $value]} { set late [expr {max($late, $value)}] }
    }
    return $late
}
set_mode func
set gray_pads 0
foreach lane {0 1 2 3} {
    foreach target [list u_lane${lane}_rx.u_wptr_sync.meta_q u_lane${lane}_rx.u_rptr_sync.meta_q] {
        set pins [get_pins -quiet $target*/D]
        if {[llength $pins] != 4} { error "found [llength $pins] D pins of $target, not 4" }
        set latest [tcl::mathfunc::max {*}[lmap pin $pins { data_late $pin }]]
        foreach pin $pins {
            while {$latest - [data_late $pin] > $gray_spread_aim} {
                set kept ""
                foreach cell $gray_pad_cells {
                    set net [get_name [get_nets -of_objects $pin]]
                    with_gray_buses_open { set buffer [insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name gray_pad -net_name gray_pad_net] }
                    if {[data_late $pin] <= $latest} {
                        set kept $cell
                        lappend touched_nets $net [get_name [get_nets -of_objects $pin]]
                        break
                    }
                    with_gray_buses_open { undo_buffer [get_name $buffer] }
                }
                if {$kept eq ""} break
                incr gray_pads
            }
        }
    }
}
puts "ECO: $gray_pads delay cells on Gray-bus bits"
with_test_ports_free { repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin }
with_gray_buses_open { repair_timing -hold -hold_margin $eco_hold_margin {*}$hook_hold_options }
route_changes

# TIMING
source flow/extract.tcl
set stage eco
source flow/report_timing.tcl
source flow/report_clocks.tcl
check_antennas -report_file $build/reports/antenna_eco.rpt

write_db $build/5_3_eco.odb
write_def $build/5_3_eco.def
