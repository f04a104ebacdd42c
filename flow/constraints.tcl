# TIMING SET-UP
# The layout is timed in functional mode unless a script names another mode first.
if {![info exists mode]} {
    set mode func
}

# A constraint whose objects match nothing stops the flow, so every warning of the reader is an error.
with_output_to_variable sdc_messages { read_sdc constraints/$mode.sdc }
puts -nonewline $sdc_messages
if {[regexp {\[(WARNING|ERROR) STA-} $sdc_messages]} {
    error "constraints/$mode.sdc names objects that the netlist lacks"
}
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# LANE CLOCK RESERVE
# The lane clocks keep their period at both grades, and the 86.4 MHz grade's goal asks +1.290 ns of
# setup at ss of every functional path. The flow repairs to its setup margin only, which left a lane
# gate enable at +1.03 ns, so the lane clocks carry a reserve beyond the constraints' uncertainty
# while the stages after the tree repair (lane_reserve set). Placement keeps the constraints' own
# figure: with the reserve it placed the 1.6:1 layout anew and its core tree missed the skew target.
# Reports and hand-off views keep it too.
if {$mode eq "func" && [info exists ::lane_reserve] && $::lane_reserve} {
    foreach {clock uncertainty} $lane_setup_uncertainty {
        set_clock_uncertainty -setup $uncertainty [get_clocks $clock]
    }
}

# CONSTANT CONES
# Case analysis holds test_mode and scan_en in every mode, so the timer gives their cones no slew,
# and repair and the limit report pass over them, while sign-off judges the slew and load of every
# net. Electrical repair and its report therefore run with these ports free in all loaded modes,
# and the case analysis of each mode's SDC is set again afterwards.
if {![info exists loaded_modes]} {
    set loaded_modes {}
}
if {$mode ni $loaded_modes} {
    lappend loaded_modes $mode
}
proc with_test_ports_free {body} {
    set cases {}
    foreach mode_name $::loaded_modes {
        set channel [open constraints/$mode_name.sdc]
        set text [read $channel]
        close $channel
        foreach {line value port} [regexp -all -inline {set_case_analysis\s+(\S+)\s+\[get_ports\s+(\w+)\]} $text] {
            lappend cases $mode_name $port $value
        }
    }
    if {![llength $cases]} { error "no case analysis found in the loaded modes $::loaded_modes" }
    set several [expr {[llength $::loaded_modes] > 1}]
    foreach {mode_name port value} $cases {
        if {$several} { set_mode $mode_name }
        unset_case_analysis [get_ports $port]
    }
    set status [catch {uplevel 1 $body} result options]
    foreach {mode_name port value} $cases {
        if {$several} { set_mode $mode_name }
        set_case_analysis $value [get_ports $port]
    }
    if {$several} { set_mode [lindex $::loaded_modes 0] }
    return -options $options $result
}
