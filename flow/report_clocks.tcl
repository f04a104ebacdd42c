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
