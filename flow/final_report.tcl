# One corner a session, as sign-off times it: REPORT_CORNER names it, slow or fast.
set timing_corners $::env(REPORT_CORNER)
source flow/setup.tcl
read_db $build/6_final.odb
hook_design_settings
set block [ord::get_db_block]
set ::clock_tree_built 1
set corner [set ${timing_corners}_corner]

# PARASITICS
set rules [set ${timing_corners}_extraction_rules]
file mkdir $build/parasitics
extract_parasitics -ext_model_file $rules
write_spef $build/parasitics/final_$corner.spef

# CLOCKS
# Insertion is the latest arrival at a register or SRAM clock pin, and the tree skew is the spread
# of the latest arrivals. Both are read without derates as properties of the tree, and insertion
# also with the 5% late derate that timing uses. Arrival times are read before shift mode is
# loaded, since scan_clk reaches the same pins.
set_mode func
set mode func
source flow/constraints.tcl
read_spef -corner $corner $build/parasitics/final_$corner.spef
proc clock_arrivals {clock} {
    set late {}
    set slew 0.0
    foreach pin [all_registers -clock $clock -clock_pins] {
        lappend late [get_property $pin arrival_max_rise]
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    list $late $slew
}
set clocks {core_clk lane0_clk lane1_clk lane2_clk lane3_clk hclk}
foreach clock $clocks {
    dict set derated $clock [tcl::mathfunc::max {*}[lindex [clock_arrivals $clock] 0]]
}
unset_timing_derate
set clock_lines [list [format "%-10s %6s %10s %10s %12s %10s %10s" clock sinks "first ns" "insert ns" "derated ns" "skew ns" "slew ns"]]
foreach clock $clocks {
    lassign [clock_arrivals $clock] late slew
    set first [tcl::mathfunc::min {*}$late]
    set last [tcl::mathfunc::max {*}$late]
    lappend clock_lines [format "%-10s %6d %10.3f %10.3f %12.3f %10.3f %10.3f" $clock [llength $late] $first $last \
        [dict get $derated $clock] [expr {$last - $first}] $slew]
}

# SLACK
source flow/modes.tcl
foreach scene [lmap scene [get_scenes] { get_name $scene }] {
    read_spef -corner $scene $build/parasitics/final_$corner.spef
}
set stage final_$corner
source flow/report_timing.tcl
set summary_lines $summary

# DESIGN
with_output_to_variable area_text { report_design_area }
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {__(fill|tapvpwrvgnd)_} [$master getName]]} continue
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double([$block getDefUnits]) ** 2}]
}

set channel [open $build/reports/final_timing.rpt a]
puts $channel "CORNER $corner ([file tail $rules])\n"
puts $channel [join $summary_lines \n]
puts $channel "\n[join $clock_lines \n]\n"
if {$timing_corners eq "slow"} {
    puts $channel [format "Cells %d (fill and taps aside), cell area %.0f um2" $cells $cell_area]
    puts $channel [string trim $area_text]
    puts $channel ""
}
close $channel
puts [join $summary_lines \n]
puts [join $clock_lines \n]
