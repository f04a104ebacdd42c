source scripts/load_layout.tcl

# NEW PATHS
# Each path of the revision 1.2 change by its ends or by a new net it passes. Setup and hold
# slack are the worst of the paths that match, in each scene.
set flag spare_ch3r1s_13
set paths [list \
    "drop, lane 0" func [list -from {u_store0.event_drop_q$_DFF_PP0_} -to $flag/D] \
    "drop, lane 1" func [list -from {u_store1.event_drop_q$_DFF_PP0_} -to $flag/D] \
    "drop, lane 2" func [list -from {u_store2.event_drop_q$_DFF_PP0_} -to $flag/D] \
    "drop, lane 3" func [list -from {u_store3.event_drop_q$_DFF_PP0_} -to $flag/D] \
    "write select to flag" func [list -through [get_nets eco_clear_n] -to $flag/D] \
    "flag to itself" func [list -from $flag -to $flag/D] \
    "flag to read data" func [list -from $flag -to {u_regs.u_file.read_data[4]$_DFF_P_/D}] \
    "read select, bit 4" func [list -through [get_pins spare_ch3r1s_10/S]] \
    "ID bit 0" func [list -through [get_nets eco_read_value_0_n]] \
    "ID bit 1" func [list -through [get_nets eco_read_value_1]] \
    "chain into flag" shift [list -from {u_regs.u_file.error_q[10]$_DFF_PP0_} -to $flag/SCD] \
    "chain out of flag" shift [list -from $flag -to {u_regs.u_file.error_q[18]$_DFF_PP0_/SCD}] \
]

set rows [list [format "%-22s %-6s %-14s %9s %9s" path mode scene setup hold]]
foreach {label mode selection} $paths {
    foreach corner [list $slow_corner $fast_corner] {
        set scene [expr {$mode eq "shift" ? "shift_$corner" : $corner}]
        set figures {}
        foreach side {max min} {
            set found [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 {*}$selection]
            if {[llength $found] == 0} { error "no $side path for '$label' in $scene" }
            lappend figures [format %9.3f [get_property [lindex $found 0] slack]]
        }
        lappend rows [format "%-22s %-6s %-14s %s %s" $label $mode $scene {*}$figures]
    }
}

# NEW CLOCK SINK
# The flag's clock arrival against the earliest and latest arrival of every core_clk sink.
lappend rows "" [format "%-14s %-30s %9s %9s" scene pin early late]
foreach corner [list $slow_corner $fast_corner] {
    set earliest 1e9
    set latest -1e9
    foreach pin [all_registers -clock core_clk -clock_pins] {
        set arrival [clock_arrivals $pin core_clk $corner]
        if {$arrival eq ""} continue
        set earliest [expr {min($earliest, [lindex $arrival 0])}]
        set latest [expr {max($latest, [lindex $arrival 1])}]
    }
    set arrival [clock_arrivals [get_pins $flag/CLK] core_clk $corner]
    if {$arrival eq ""} { error "$flag/CLK has no core_clk arrival in $corner" }
    lappend rows [format "%-14s %-30s %9.3f %9.3f" $corner $flag/CLK {*}[lrange $arrival 0 1]]
    lappend rows [format "%-14s %-30s %9.3f %9.3f" $corner "every core_clk sink" $earliest $latest]
}

set channel [open $report_file w]
puts $channel [join $rows \n]
close $channel
puts [join $rows \n]
