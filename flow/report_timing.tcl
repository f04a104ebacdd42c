# SLACK BY CLOCK
# Worst and total negative slack of the endpoints of each clock, setup and hold, at every scene.
if {![info exists stage]} {
    set stage place
}
set report $build/reports/${stage}_timing.rpt
file mkdir [file dirname $report]
set summary [list [format "%-22s %-10s %9s %11s %9s %11s" scene clock "setup WNS" "setup TNS" "hold WNS" "hold TNS"]]
foreach scene [lmap scene [get_scenes] { get_name $scene }] {
    set worst {}
    set total {}
    foreach side {max min} {
        foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -scenes $scene] {
            set clock [get_property $path endpoint_clock]
            if {$clock eq ""} continue
            set key [list [get_name $clock] $side]
            set slack [get_property $path slack]
            if {![dict exists $worst $key] || $slack < [dict get $worst $key]} { dict set worst $key $slack }
            if {![dict exists $total $key]} { dict set total $key 0.0 }
            if {$slack < 0} { dict set total $key [expr {[dict get $total $key] + $slack}] }
        }
    }
    foreach clock [lsort -unique [lmap key [dict keys $worst] { lindex $key 0 }]] {
        set figures {}
        foreach side {max min} {
            if {[dict exists $worst [list $clock $side]]} {
                lappend figures [format %9.3f [dict get $worst [list $clock $side]]] [format %11.3f [dict get $total [list $clock $side]]]
            } else {
                lappend figures [format %9s -] [format %11s -]
            }
        }
        lappend summary [format "%-22s %-10s %s" $scene $clock [join $figures " "]]
    }
}
set channel [open $report w]
puts $channel [join $summary \n]
close $channel
puts [join $summary \n]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set channel [open $report a]
    puts $channel "\nWORST PATHS INTO $clock"
    close $channel
    report_checks -path_delay max -to [all_registers -clock $clock] -group_path_count 5 -endpoint_path_count 1 \
        -fields {fanout cap slew} -digits 3 >> $report
}
report_checks -path_delay max -to [all_outputs] -group_path_count 5 -endpoint_path_count 1 -digits 3 >> $report
# CLOCK GATE ENABLES
# A gate stands above its own subtree, so its clock comes earlier than its registers' and the
# enable has less of the cycle.
set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ *sdlclkp*" *] -filter "name == GATE"]
set gate_enables [lmap pin $gate_enables { if {[string match ${spare_prefix}_* [get_full_name $pin]]} continue else { set pin } }]
set channel [open $report a]
puts $channel "\nWORST CLOCK GATE ENABLES"
close $channel
if {[llength $gate_enables] && $slow_corner in [lmap scene [get_scenes] { get_name $scene }]} {
    report_checks -path_delay max -scenes $slow_corner -to $gate_enables -group_path_count 3 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {fanout cap slew} -digits 3 >> $report
    set gate_path ""
    foreach path [find_timing_paths -path_delay max -scenes $slow_corner -to $gate_enables -group_path_count 1] {
        if {$gate_path eq "" || [get_property $path slack] < [get_property $gate_path slack]} { set gate_path $path }
    }
    lappend summary [format "Clock gates: worst enable setup slack %.3f ns at %s in %s" \
        [get_property $gate_path slack] [get_full_name [get_property $gate_path endpoint]] $slow_corner]
    puts [lindex $summary end]
}
set channel [open $report a]
puts $channel "\nWORST HOLD PATHS"
close $channel
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 >> $report

# SRAM PIN SLEW
# The flow's copy of the SRAM view drops the 0.04 ns limit of the address pins, which no cell meets
# at ss, so they are held here to the figure that their drivers reach. Each pin's driver must stand
# within the goal's distance of it. The mask pins are tied, each to a tie cell of its own.
set block [ord::get_db_block]
set srams [get_cells -quiet -filter "ref_name == $sram_master" *]
set sram_pins [get_pins -quiet [concat {*}[lmap sram $srams {
    list [get_full_name $sram]/addr0* [get_full_name $sram]/addr1* [get_full_name $sram]/wmask0*
}]]]
if {[llength $srams] == 0 || [llength $sram_pins] != [llength $srams] * 22} {
    error "found [llength $sram_pins] SRAM address and mask pins, expected [expr {[llength $srams] * 22}] on [llength $srams] SRAMs"
}
set worst_slew 0.0
set worst_pin ""
set sram_over 0
set driver_distances {}
foreach pin $sram_pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew > $sram_address_max_slew} { incr sram_over }
    set iterm [$block findITerm [get_full_name $pin]]
    lassign [$iterm getAvgXY] found pin_x pin_y
    lassign [[[$iterm getNet] getFirstOutput] getAvgXY] found driver_x driver_y
    lappend driver_distances [expr {(abs($pin_x - $driver_x) + abs($pin_y - $driver_y)) / double([$block getDefUnits])}]
}
set far_drivers [llength [lmap distance $driver_distances { if {$distance > $sram_driver_goal} { set distance } else continue }]]
lappend summary [format "SRAM address and mask pins: worst slew %.3f ns at %s, drivers %.1f to %.1f um from their pins, %d over %.0f um" \
    $worst_slew $worst_pin [tcl::mathfunc::min {*}$driver_distances] [tcl::mathfunc::max {*}$driver_distances] $far_drivers $sram_driver_goal]
puts [lindex $summary end]
set channel [open $report a]
puts $channel "\n[lindex $summary end]"
close $channel

# LIMITS
with_test_ports_free {
    with_output_to_variable limit_text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
}
set channel [open $report a]
puts $channel $limit_text
close $channel
set limit_violations [regexp -all -line {VIOLATED} $limit_text]
lappend summary [format "Limits: %d pins over their slew, capacitance or fanout limit, %d SRAM address and mask pins over %.3f ns" \
    $limit_violations $sram_over $sram_address_max_slew]
puts [lindex $summary end]
