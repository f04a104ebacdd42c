source flow/settings.tcl
set_thread_count 4
set view $::env(READ_BACK_VIEW)
set timing_corner $::env(READ_BACK_CORNER)
set corner [set ${timing_corner}_corner]
set handoff $::env(HANDOFF_DIR)
set results $::env(READ_BACK_DIR)
file mkdir $results
set grade $::env(READ_BACK_GRADE)
set grade_periods {100 10.0 86 11.574}
if {![dict exists $grade_periods $grade]} { error "READ_BACK_GRADE is $grade, not 100 or 86" }
set ::env(CORE_PERIOD_NS) [dict get $grade_periods $grade]

# LIBRARIES
# The model view is what the level above gets: the abstract LEF and the Liberty model beside the
# kit's cells. The netlist view is the routed block itself under the same top, timed with its SPEF.
# The block view is the routed database alone, for the wires of the port nets.
read_lef $tech_lef
read_lef $cell_lef
read_liberty [set ${timing_corner}_lib]
if {$view eq "model"} {
    read_lef $handoff/vitebsk_csm.lef
    read_liberty $handoff/vitebsk_csm_$corner.lib
} else {
    read_lef $::env(FLOW_BUILD)/lib/$sram_master.lef
    read_liberty $::env(FLOW_BUILD)/lib/$sram_master.lib
}
# The block's SPEF names its ports, which -path reads only in a hierarchical netlist.
if {$view eq "model"} {
    read_verilog tests/cases/handoff_top.v
    link_design handoff_top
} elseif {$view eq "netlist"} {
    read_verilog $handoff/vitebsk_csm.v
    read_verilog tests/cases/handoff_top.v
    link_design -hier handoff_top
} else {
    read_db $handoff/6_final.odb
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# PLACEMENT
# The block sits 100 um inside the die, and each test register just north of the pin it meets.
set probes {
    lane1_ctrl[1] u_lane_launch  from
    out_ready     u_ready_launch from
    haddr[2]      u_ahb_launch   from
    out_data[19]  u_out_capture  to
    hrdata[21]    u_ahb_capture  to
}
set placement_lines {}
if {$view eq "model"} {
    set macro [$block findInst u_block]
    set width [expr {[[$macro getMaster] getWidth] / double($dbu)}]
    set height [expr {[[$macro getMaster] getHeight] / double($dbu)}]
    set margin 100.0
    set die [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
    set core [list 10.12 10.88 [expr {$width + 2 * $margin - 10.12}] [expr {$height + 2 * $margin - 10.88}]]
    initialize_floorplan -die_area $die -core_area $core -site $site
    $macro setOrient R0
    $macro setLocation [expr {round($margin * $dbu)}] [expr {round($margin * $dbu)}]
    $macro setPlacementStatus FIRM
    foreach {pin register side} $probes {
        set pin_box [[$macro findITerm $pin] getBBox]
        set inst [$block findInst $register]
        $inst setLocation [expr {[$pin_box xCenter]}] [expr {[$pin_box yMax] + round(5 * $dbu)}]
        $inst setPlacementStatus PLACED
    }
    detailed_placement
    check_placement
    foreach {pin register side} $probes {
        set pin_box [[$macro findITerm $pin] getBBox]
        set inst_box [[$block findInst $register] getBBox]
        lappend placement_lines [format "%-14s %-15s pin at (%.2f, %.2f), register %.1f um away" $pin $register \
            [expr {[$pin_box xCenter] / double($dbu)}] [expr {[$pin_box yCenter] / double($dbu)}] \
            [expr {(abs([$inst_box xCenter] - [$pin_box xCenter]) + abs([$inst_box yCenter] - [$pin_box yCenter])) / double($dbu)}]]
    }
}

# PORT NETS
# The netlist view counts each port net of the block as a load alone, since the net leaves the SPEF
# at the port, so the wire delay of each probed port net is read from the block's own timing.
if {$view eq "block"} {
    read_sdc constraints/func.sdc
    read_spef $handoff/vitebsk_csm_$corner.spef
    set channel [open $results/block_${corner}_$grade.txt w]
    foreach {pin register side} $probes {
        set direction [expr {$side eq "from" ? "in" : "out"}]
        with_output_to_variable text {
            report_checks -$side [get_ports $pin] -path_delay max -fields {input} -digits 4
        }
        set lines [split $text \n]
        set at [lsearch -regexp $lines [format {\s%s \(%s\)$} [string map {[ \\[ ] \\]} $pin] $direction]]
        if {$at < 0} { error "no path through port $pin" }
        set wire_line [lindex $lines [expr {$direction eq "in" ? $at + 1 : $at}]]
        if {![regexp {^\s*(-?\d+\.\d+)\s} $wire_line -> wire]} { error "unparsed line: $wire_line" }
        puts $channel "$pin\t$wire"
    }
    close $channel
    exit
}

# TIMING
# The test top's wires carry no parasitics in either view, so the two differ only in the block.
read_sdc tests/cases/handoff_top.sdc
if {$view eq "netlist"} {
    read_spef -path u_block $handoff/vitebsk_csm_$corner.spef
}
set rows {}
foreach {pin register side} $probes {
    set object [expr {$side eq "from" ? [get_pins $register/CLK] : [get_pins $register/D]}]
    set row [list $pin]
    foreach delay {max min} {
        set paths [find_timing_paths -$side $object -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        if {[llength $paths] != 1} { error "no $delay path $side $register in the $view view" }
        set path [lindex $paths 0]
        lappend row [get_property $path slack] [get_full_name [get_property $path endpoint]]
    }
    lappend rows $row
}
set channel [open $results/${view}_${corner}_$grade.txt w]
foreach row $rows {
    puts $channel [join $row \t]
}
close $channel

# COMPARISON
# The model view runs after the other two and sets their figures side by side.
proc read_table {path} {
    set channel [open $path]
    set table {}
    foreach line [split [string trim [read $channel]] \n] {
        set fields [split $line \t]
        dict set table [lindex $fields 0] [lrange $fields 1 end]
    }
    close $channel
    return $table
}
if {$view eq "model"} {
    set reference [read_table $results/netlist_${corner}_$grade.txt]
    set wires [read_table $results/block_${corner}_$grade.txt]
    set lines [list "Read-back at $corner, core_clk at $::env(CORE_PERIOD_NS) ns: slack in ns from or to the test register on each port" \
        "Model view: abstract LEF and vitebsk_csm_$corner.lib. Netlist view: vitebsk_csm.v with vitebsk_csm_$corner.spef." \
        "Differences are model less netlist. The port wire is the block's port net in its own timing, late." \
        "" {*}$placement_lines "" \
        [format "%-14s %9s %9s %7s   %9s %9s %7s   %9s" port "setup mod" "setup net" "diff ps" \
            "hold mod" "hold net" "diff ps" "wire ps"]]
    foreach row $rows {
        lassign $row pin setup_model setup_end hold_model hold_end
        lassign [dict get $reference $pin] setup_netlist setup_netlist_end hold_netlist hold_netlist_end
        lappend lines [format "%-14s %9.3f %9.3f %7.0f   %9.3f %9.3f %7.0f   %9.1f" $pin \
            $setup_model $setup_netlist [expr {1000 * ($setup_model - $setup_netlist)}] \
            $hold_model $hold_netlist [expr {1000 * ($hold_model - $hold_netlist)}] \
            [expr {1000 * [lindex [dict get $wires $pin] 0]}]]
        lappend lines [format "%14s setup at %s, hold at %s in the netlist" "" $setup_netlist_end $hold_netlist_end]
    }
    set channel [open $results/compare_${corner}_$grade.txt w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}
