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

# GATE TAPS AND CLOCK PATHS
# Arrivals are read from the functional scene at ss, since arrival properties take the latest over
# every scene of both modes.
if {[info commands clock_late] eq ""} { source flow/clock_edits.tcl }
source flow/clock_paths.tcl
set_mode func

# Registers beneath each tap
set listing {}
set taps [lsort -dictionary [lmap cell [get_cells -quiet core_gate_tap*] { get_full_name $cell }]]
if {![llength $taps]} { lappend listing "Gate taps: none" }
foreach tap $taps {
    set input [clock_late [get_pins $tap/A] core_clk]
    set output [clock_late [get_pins $tap/X] core_clk]
    lassign [registers_beneath $tap] pins gates
    set latency -
    if {[llength $pins]} {
        set lates [lmap pin $pins { clock_late $pin core_clk }]
        set latency [format "%.3f ns" [expr {[tcl::mathop::+ {*}$lates] / [llength $lates] - $input}]]
    }
    lappend listing [format "Gate tap: %s (%s) on %s, output at %.3f ns, gates %d, registers %d, latency %s" $tap \
        [regsub {^sky130_fd_sc_hd__} [get_property [get_cells $tap] ref_name] ""] [get_name [get_nets -of_objects [get_pins $tap/A]]] \
        $output $gates [llength $pins] $latency]
}

# Earliest and latest sink of each functional clock by late arrival
foreach clock {core_clk lane0_clk lane1_clk lane2_clk lane3_clk hclk} {
    set earliest {}
    set latest {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[catch {clock_late $pin $clock} late]} continue
        if {$earliest eq "" || $late < [lindex $earliest 0]} { set earliest [list $late [get_full_name $pin]] }
        if {$latest eq "" || $late > [lindex $latest 0]} { set latest [list $late [get_full_name $pin]] }
    }
    if {$earliest eq ""} {
        lappend listing "Clock path: $clock has no timed sink"
        continue
    }
    foreach end {earliest latest} entry [list $earliest $latest] {
        lappend listing [format "Clock path: %s %s %s, %.3f ns at %s" $clock $end [lindex $entry 1] [lindex $entry 0] $slow_corner]
        lappend listing {*}[clock_path_lines [lindex $entry 1] $clock "    "]
    }
}
set channel [open $clock_report a]
puts $channel [join $listing \n]
close $channel
puts [join $listing \n]
