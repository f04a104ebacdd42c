# Lane-clock setup paths of one layout at one corner, timed as sign-off times them: the worst path
# into each lane's buffer-entry clock gates, the worst into its other endpoints, the clock arrival at
# every gate and register of the lane, and the hold cells on the lane inputs.
#
#   GATE_RUN=SIGNOFF_OUT GATE_ROOT=CHECKOUT GATE_CORNER=ss_100C_1v60 GATE_LABEL=NAME GATE_OUT=DIR \
#   CORE_PERIOD_NS=11.574 openroad -no_splash -no_init -exit scripts/gate_paths.tcl
source [file join [file dirname [info script]] gate_setup.tcl]
foreach name {GATE_LABEL GATE_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
set label $::env(GATE_LABEL)
set out_dir $::env(GATE_OUT)
file mkdir $out_dir

# Delay cells that hold repair and the scan clock branches use. A buffer placed by hold repair is
# named hold<N> whatever its master.
set delay_masters {sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__clkdlybuf*}
proc is_delay_cell {master} {
    foreach pattern $::delay_masters { if {[string match $pattern $master]} { return 1 } }
    return 0
}
proc is_hold_cell {name master} {
    expr {[regexp {^(eco_)?hold\d+$} $name] || [is_delay_cell $master]}
}

# Path end methods give seconds, properties the report's nanoseconds.
proc ns {seconds} { format %.4f [expr {$seconds * 1e9}] }
proc f4 {value} { format %.4f $value }
proc name {object} { get_full_name $object }

# Instances by name pattern. The flat names hold dots and brackets, so they are matched in Tcl.
set all_insts [get_cells *]
proc insts_like {regex} {
    set found {}
    foreach inst $::all_insts { if {[regexp $regex [name $inst]]} { lappend found $inst } }
    return $found
}

# PATH BREAKDOWN
# The path's points give the arrival at each pin. A cell's delay runs from its input pin to its
# output pin, and a wire's from a driver or port to the next input pin. Each cell row carries the
# wire after it; the wire from the start to the first cell is kept apart.
proc breakdown {end} {
    set points [get_property $end points]
    set rows {}
    set previous ""
    set cell_sum 0.0
    set wire_sum 0.0
    set first_wire 0.0
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous eq ""} {
            set start_name [name $pin]
            set start_arrival $arrival
            set previous $arrival
            continue
        }
        set step [expr {$arrival - $previous}]
        set cell [get_cells -quiet -of_objects $pin]
        if {[llength $cell] && [get_property $pin direction] eq "output"} {
            set master [get_property $cell ref_name]
            lappend rows [list [name $cell] $master [format %.4f $step]]
            set cell_sum [expr {$cell_sum + $step}]
        } else {
            if {[llength $rows]} {
                lset rows end end+1 [format %.4f $step]
            } else {
                set first_wire [expr {$first_wire + $step}]
            }
            set wire_sum [expr {$wire_sum + $step}]
        }
        set previous $arrival
    }
    dict create rows $rows cell $cell_sum wire $wire_sum start $start_name start_arrival $start_arrival \
        arrival [$end data_arrival_time] first_wire $first_wire
}

# The full report of one path, with the expanded clock paths, kept beside the table.
proc full_report {pin} {
    sta::redirect_string_begin
    report_checks -path_delay max -to $pin -format full_clock_expanded -fields {input_pin slew cap fanout} -digits 4
    sta::redirect_string_end
}

# The clock arrival at a clock pin, early and late, rising edge.
proc clock_arrivals {pin} {
    list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
}

proc mean {values} {
    if {![llength $values]} { return "" }
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set paths_tsv [open $out_dir/paths.tsv w]
set cells_tsv [open $out_dir/cells.tsv w]
set clocks_tsv [open $out_dir/clocks.tsv w]
set holds_tsv [open $out_dir/holds.tsv w]
set report [open $out_dir/paths.rpt w]
set lane_holds_tsv [open $out_dir/lane_holds.tsv w]
set input_hold_tsv [open $out_dir/input_hold.tsv w]
puts $input_hold_tsv [join {layout corner lane hold_slack_ns startpoint endpoint} \t]
puts $lane_holds_tsv [join {layout lane cone_cells hold_cells cells} \t]
puts $paths_tsv [join {layout corner lane kind endpoint startpoint slack_ns arrival_ns external_ns data_ns port_to_cell_ns
    cell_ns wire_ns cells delay_cells capture_clock_ns launch_clock_ns uncertainty_ns setup_ns crpr_ns first_cell} \t]
puts $cells_tsv [join {layout corner lane kind index instance master cell_ns wire_out_ns x_um y_um} \t]
puts $clocks_tsv [join {layout corner lane group pins early_min_ns early_mean_ns early_max_ns late_mean_ns} \t]
puts $holds_tsv [join {layout lane port chain_cells chain_delay_cells chain_hold_named cone_cells cone_delay_cells cone_hold_named chain} \t]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc location {inst_name} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} { return {- -} }
    lassign [$inst getLocation] x y
    list [format %.2f [expr {double($x) / $::dbu}]] [format %.2f [expr {double($y) / $::dbu}]]
}

# A report moves the search and leaves earlier path ends dangling, so every figure of the path end
# is read before it.
proc write_path {lane kind end} {
    set pin [get_property $end endpoint]
    set pin_name [name $pin]
    set slack [f4 [get_property $end slack]]
    set parts [breakdown $end]
    set text [full_report $pin]
    puts $::report "==== $::label $::corner lane $lane $kind"
    puts $::report $text
    # Capture side, read from the report: the capture clock's edge, the time at the clock pin and
    # the items after it.
    set capture ""
    set uncertainty ""
    set setup ""
    set crpr ""
    set period ""
    set launch 0.0
    set external ""
    set section data
    foreach line [split $text \n] {
        if {[regexp {data arrival time} $line]} { set section capture; continue }
        if {$section eq "data"} {
            if {[regexp {^\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock network delay} $line -> delay]} { set launch $delay }
            if {[regexp {^\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+input external delay} $line -> delay]} { set external $delay }
            continue
        }
        if {$period eq "" && [regexp {^\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock \S+ \((rise|fall) edge\)} $line -> edge]} {
            set period $edge
        } elseif {[regexp {^\s+(?:\S+\s+)*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+\S+/(CLK|GATE_N|CLK_N)\s} $line -> clock_delay time]} {
            set capture [expr {$time - $period}]
        } elseif {[regexp {^\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock uncertainty} $line -> value]} {
            set uncertainty $value
        } elseif {[regexp {^\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock reconvergence pessimism} $line -> value]} {
            set crpr $value
        } elseif {[regexp {^\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+library setup time} $line -> value]} {
            set setup $value
        } elseif {[regexp {^\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock gating setup time} $line -> value]} {
            set setup $value
        } elseif {[regexp {data required time} $line]} {
            break
        }
    }
    foreach {item value} [list "capture clock pin" $capture "clock uncertainty" $uncertainty "setup time" $setup \
        "reconvergence pessimism" $crpr] {
        if {$value eq ""} { error "no $item in the report to $pin_name" }
    }
    set rows [dict get $parts rows]
    set arrival [ns [dict get $parts arrival]]
    if {$external eq ""} {
        # A register launch: the data path counts from its clock pin.
        set external 0.0
        set data [expr {$arrival - [dict get $parts start_arrival]}]
    } else {
        set data [expr {$arrival - $launch - $external}]
    }
    set delay_count 0
    set index 0
    foreach row $rows {
        lassign $row inst master cell wire
        if {$wire eq ""} { set wire 0.0 }
        if {[is_hold_cell $inst $master]} { incr delay_count }
        puts $::cells_tsv [join [list $::label $::corner $lane $kind [incr index] $inst $master [f4 $cell] [f4 $wire] {*}[location $inst]] \t]
    }
    puts $::paths_tsv [join [list $::label $::corner $lane $kind $pin_name [dict get $parts start] \
        $slack $arrival [format %.4f $external] [format %.4f $data] [f4 [dict get $parts first_wire]] \
        [f4 [dict get $parts cell]] [f4 [dict get $parts wire]] [llength $rows] $delay_count [format %.4f $capture] \
        [format %.4f $launch] $uncertainty $setup $crpr [lindex $rows 0 1]] \t]
}

foreach lane {0 1 2 3} {
    set rx u_lane${lane}_rx
    set gates [insts_like "^[string map {. \\.} $rx]\\.g_entry\\\[\\d+\\\]\\.u_gate\\.u_cell"]
    if {[llength $gates] < 8} { error "lane $lane: [llength $gates] gate cells, not at least 8" }
    set gate_pins [get_pins -of_objects $gates -filter "name == GATE"]
    set inputs [get_ports "lane${lane}_data* lane${lane}_ctrl* lane${lane}_valid"]
    if {[llength $inputs] < 19} { error "lane $lane: [llength $inputs] input ports" }

    # The worst path into the gate enables, and the worst one into each gate.
    set ends [find_timing_paths -path_delay max -to $gate_pins -group_path_count 1000 -endpoint_path_count 1]
    if {![llength $ends]} { error "lane $lane: no path into the gate enables" }
    set ends [lsort -real -command {apply {{a b} { expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1} }}} $ends]
    set gate_names {}
    foreach end $ends {
        lappend gate_names [name [get_property $end endpoint]]
        puts $::report "# $label $corner lane $lane gate [name [get_property $end endpoint]] from [name [get_property $end startpoint]] slack [f4 [get_property $end slack]]"
    }
    write_path $lane gate_enable [lindex $ends 0]
    # Each gate's own worst path, so that the same endpoint can be set beside another layout's.
    foreach gate_name $gate_names {
        if {![regexp {g_entry\[(\d+)\]\.u_gate\.(u_cell\S*)/GATE$} $gate_name -> entry cell]} {
            error "lane $lane: unexpected gate pin $gate_name"
        }
        set pin [get_pins [string map {[ \\[ ] \\]} $gate_name]]
        set end [lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1] 0]
        if {$end eq ""} { error "lane $lane: no path into $gate_name" }
        write_path $lane entry${entry}[string map {u_cell ""} $cell] $end
    }

    # The worst path from the lane inputs into any other endpoint.
    set others {}
    foreach end [find_timing_paths -path_delay max -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
        set end_pin [get_property $end endpoint]
        if {[get_full_name $end_pin] ni [lmap pin $gate_pins { name $pin }]} { lappend others $end }
    }
    if {![llength $others]} { error "lane $lane: no other endpoint of the lane inputs" }
    set worst_other [lindex $others 0]
    foreach end $others { if {[get_property $end slack] < [get_property $worst_other slack]} { set worst_other $end } }
    write_path $lane input_register $worst_other

    # The worst hold path from the lane inputs, which hold repair would pad.
    set hold_end [lindex [find_timing_paths -path_delay min -from $inputs -group_path_count 1 -endpoint_path_count 1] 0]
    if {$hold_end eq ""} { error "lane $lane: no hold path from the lane inputs" }
    puts $input_hold_tsv [join [list $label $corner $lane [f4 [get_property $hold_end slack]] \
        [name [get_property $hold_end startpoint]] [name [get_property $hold_end endpoint]]] \t]

    # Clock arrival at the gates' clock pins and at the lane's registers, in front of and behind the gates.
    set gate_clocks [get_pins -of_objects $gates -filter "name == CLK"]
    set entry_regs [insts_like "^[string map {. \\.} $rx]\\.g_entry\\\[\\d+\\\]\\.entry_q"]
    set other_regs [insts_like "^[string map {. \\.} $rx]\\.(pend_valid_q|held_valid_q|last_kind_q|last_data_q|write_pointer_q|lost_pending_q)"]
    foreach {group insts} [list gates $gates entries $entry_regs write_side $other_regs] {
        set early {}
        set late {}
        foreach inst $insts {
            set clock_pin [get_pins -quiet -of_objects $inst -filter "name == CLK"]
            if {![llength $clock_pin]} continue
            lassign [clock_arrivals $clock_pin] min max
            if {![string is double -strict $min] || ![string is double -strict $max]} continue
            lappend early $min
            lappend late $max
        }
        if {![llength $early]} { error "lane $lane: no clock arrival at the $group" }
        puts $clocks_tsv [join [list $label $corner $lane $group [llength $early] \
            [f4 [tcl::mathfunc::min {*}$early]] [f4 [mean $early]] [f4 [tcl::mathfunc::max {*}$early]] [f4 [mean $late]]] \t]
    }

    # Cells between each lane input and the first cell that is not a buffer, inverter or delay
    # cell, followed in the database along single loads.
    set lane_seen [dict create]
    set lane_holds {}
    foreach port $inputs {
        set chain {}
        set bterm [$::block findBTerm [name $port]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "no net on the port [name $port]" }
        set net [$bterm getNet]
        while {$net ne "NULL"} {
            # Antenna diodes load the net but pass nothing on.
            set loads [lmap iterm [$net getITerms] {
                if {[$iterm isInputSignal] && ![string match *__diode_* [[[$iterm getInst] getMaster] getName]]} { set iterm } else continue
            }]
            if {[llength $loads] != 1} break
            set inst [[lindex $loads 0] getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {__(buf|inv|clkbuf|clkinv|dlygate|dlymetal|clkdlybuf)} $master]} break
            lappend chain [list [$inst getName] $master]
            set outputs [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
            if {[llength $outputs] != 1} break
            set net [[lindex $outputs 0] getNet]
        }
        # The fan-out cone of the port up to sequential cells, for hold cells anywhere in it.
        set seen [dict create]
        set front [list [$bterm getNet]]
        set cone_delay 0
        set cone_hold 0
        set cone_cells 0
        while {[llength $front]} {
            set next {}
            foreach cone_net $front {
                foreach iterm [$cone_net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set inst [$iterm getInst]
                    set inst_name [$inst getName]
                    if {[dict exists $seen $inst_name]} continue
                    dict set seen $inst_name 1
                    set master [$inst getMaster]
                    if {[$master isSequential] || [string match *__diode_* [$master getName]] || [$master isBlock]} continue
                    incr cone_cells
                    if {[is_delay_cell [$master getName]]} { incr cone_delay }
                    if {[regexp {^(eco_)?hold\d+$} $inst_name]} { incr cone_hold }
                    if {![dict exists $lane_seen $inst_name]} {
                        dict set lane_seen $inst_name 1
                        if {[is_hold_cell $inst_name [$master getName]]} { lappend lane_holds "$inst_name:[$master getName]" }
                    }
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                    }
                }
            }
            set front $next
        }
        set delay_count 0
        set hold_named 0
        foreach link $chain {
            lassign $link inst master
            if {[is_delay_cell $master]} { incr delay_count }
            if {[regexp {^(eco_)?hold\d+$} $inst]} { incr hold_named }
        }
        puts $holds_tsv [join [list $label $lane [name $port] [llength $chain] $delay_count $hold_named $cone_cells $cone_delay $cone_hold \
            [join [lmap link $chain { join $link : }] ,]] \t]
    }
    puts $lane_holds_tsv [join [list $label $lane [dict size $lane_seen] [llength $lane_holds] [join $lane_holds ,]] \t]
}

# Every hold-named cell and every delay cell of the layout, and how many sit in a lane input's cone
# of buffers before its first logic cell, counted above.
set hold_total 0
set delay_total 0
foreach inst $all_insts {
    set master [get_property $inst ref_name]
    if {[regexp {^(eco_)?hold\d+$} [name $inst]]} { incr hold_total }
    if {[is_delay_cell $master]} { incr delay_total }
}
puts $holds_tsv [join [list $label all - - - - - $delay_total $hold_total -] \t]

foreach file [list $paths_tsv $cells_tsv $clocks_tsv $holds_tsv $lane_holds_tsv $input_hold_tsv $report] { close $file }
puts "gate paths: $label $corner written to $out_dir"
