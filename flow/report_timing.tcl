# SLACK BY CLOCK
# Worst and total negative setup slack of the endpoints of each clock, then its worst paths.
set report $build/reports/place_timing.rpt
file mkdir [file dirname $report]
set worst {}
set total {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set clock [get_property $path endpoint_clock]
    if {$clock eq ""} continue
    set clock [get_name $clock]
    set slack [get_property $path slack]
    if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} { dict set worst $clock $slack }
    if {![dict exists $total $clock]} { dict set total $clock 0.0 }
    if {$slack < 0} { dict set total $clock [expr {[dict get $total $clock] + $slack}] }
}
set summary {}
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    if {[dict exists $worst $clock]} {
        lappend summary [format "%-10s  WNS %8.3f ns  TNS %10.3f ns" $clock [dict get $worst $clock] [dict get $total $clock]]
    } else {
        lappend summary [format "%-10s  no timed endpoint" $clock]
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
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# SRAM PIN SLEW
# The address and mask pins carry a 0.04 ns limit in the kit's view, which the flow's copy drops.
set worst_slew 0.0
set worst_pin ""
set sram_pins [get_pins {*.u_macro/addr* *.u_macro/wmask*}]
if {[llength $sram_pins] != 8 * 22} {
    error "found [llength $sram_pins] SRAM address and mask pins, expected 176"
}
foreach pin $sram_pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
}
set channel [open $report a]
puts $channel [format "\nSRAM address and mask pins: worst slew %.3f ns at %s" $worst_slew $worst_pin]
close $channel
