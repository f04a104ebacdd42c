# CLOCK LATENCY
# Earliest and latest arrival at the register and SRAM clock pins of each clock, at every
# functional scene, derates included.
if {![info exists stage]} {
    set stage clock_tree
}
set clock_report $build/reports/${stage}_clocks.rpt
file mkdir [file dirname $clock_report]
set channel [open $clock_report w]
foreach scene [lmap scene [get_scenes -modes func] { get_name $scene }] {
    with_output_to_variable latency_text { report_clock_latency -scenes $scene -digits 3 }
    puts $channel "SCENE $scene\n$latency_text"
    puts "Clock latency at $scene\n$latency_text"
}
close $channel

# SRAM CLOCK PINS
# Each SRAM clock pin's late arrival at ss against the median of the core registers'.
set sram_lines {}
set register_late {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    with_output_to_variable text { report_arrival -scene $slow_corner -digits 4 $pin }
    if {![regexp {\(core_clk \^\) r \S+:(\S+)} $text -> late]} {
        error "no rising edge of core_clk at [get_full_name $pin]"
    }
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $sram_master} {
        lappend sram_lines [list [get_full_name $pin] $late]
    } else {
        lappend register_late $late
    }
}
set register_late [lsort -real $register_late]
set median [lindex $register_late [expr {[llength $register_late] / 2}]]
set channel [open $clock_report a]
foreach entry [lsort -dictionary -index 0 $sram_lines] {
    lassign $entry name late
    set line [format "SRAM clock: %s at %.3f ns at %s, %+.3f ns from the registers' median %.3f ns" \
        $name $late $slow_corner [expr {$late - $median}] $median]
    puts $channel $line
    puts $line
}
close $channel
