source flow/settings.tcl
set_thread_count 4

foreach name {HOLD_DEF HOLD_SPEF HOLD_MODE HOLD_PATHS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
foreach file [list $::env(HOLD_DEF) $::env(HOLD_SPEF)] {
    if {![file readable $file]} { error "cannot read $file" }
}
set mode $::env(HOLD_MODE)

# LIBRARIES AND LAYOUT
# One mode at the fast corner, timed as sign-off times it, with the kit's own SRAM views.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $fast_lib
read_liberty $kit_dir/sky130_sram_macros/lib/${sram_master}_TT_1p8V_25C.lib
read_def $::env(HOLD_DEF)
read_spef $::env(HOLD_SPEF)

# CONSTRAINTS
set ::clock_tree_built 1
# Some tools run the body of with_output_to_variable in a scope of its own and keep its errors, so
# it gets the finished command, and a read that made no clock stops the script.
with_output_to_variable sdc_messages [list read_sdc constraints/$mode.sdc]
if {[regexp {\[(WARNING|ERROR) STA-} $sdc_messages]} {
    puts -nonewline $sdc_messages
    error "constraints/$mode.sdc names objects that the layout lacks"
}
if {![llength [all_clocks]]} { error "constraints/$mode.sdc made no clock: $sdc_messages" }
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# PARASITICS
# Open outputs, such as those of free spares, have no wires, so only a driver with loads counts.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $annotation -> bare partial]} {
    error "unreadable parasitic annotation report"
}
set missing {}
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } else {
        error "unannotated driver $name is neither a pin nor a port"
    }
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend missing $name
    }
}
if {[llength $missing] || $partial > 0} {
    error "[llength $missing] loaded drivers and $partial partly annotated drivers lack parasitics, for example [lindex $missing 0]"
}
set worst [tcl::mathfunc::min {*}[lmap end [find_timing_paths -path_delay min -group_path_count 1] { get_property $end slack }]]
puts [format "Hold kinds: %s at %s, worst hold slack %.6f ns" $mode $fast_corner $worst]

# PATHS THROUGH HOLD CELLS
# The worst min-delay path from each hold cell to every endpoint that it reaches, with the cell's
# own delay on it, the arrival step from its input pin to its output pin. A cell on no timed path
# gets one line of dashes.
set cells [lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(eco_)?hold\d+$} [$inst getName]]} { $inst getName } else continue
}]]
if {![llength $cells]} { error "no hold cells in $::env(HOLD_DEF)" }
set out [open $::env(HOLD_PATHS) w]
puts $out [join {cell master mode slack_ns cell_delay_ns startpoint endpoint} \t]
set timed 0
foreach name $cells {
    set cell [get_cells $name]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set ends [find_timing_paths -through $output -path_delay min -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {![llength $ends]} {
        puts $out [join [list $name [get_property $cell ref_name] $mode - - - -] \t]
        continue
    }
    incr timed
    foreach end $ends {
        set previous ""
        set delay ""
        foreach point [get_property $end points] {
            set arrival [get_property $point arrival]
            if {[get_full_name [get_property $point pin]] eq [get_full_name $output]} {
                set delay [expr {$arrival - $previous}]
                break
            }
            set previous $arrival
        }
        if {$delay eq ""} { error "the path to [get_full_name [get_property $end endpoint]] does not pass $name" }
        puts $out [join [list $name [get_property $cell ref_name] $mode [format %.6f [get_property $end slack]] \
            [format %.6f $delay] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]] \t]
    }
}
close $out
puts "Hold kinds: $mode, [llength $cells] hold cells, $timed of them on timed paths"
