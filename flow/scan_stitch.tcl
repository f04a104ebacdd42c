source flow/setup.tcl
read_db $build/3_1_global_place.odb
hook_design_settings
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# CELL KINDS
source flow/fanout_tree.tcl
proc is_scan_flop {inst} {
    expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}
}
proc location {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# CLOCK DOMAINS
# Each chain belongs to the clock mux at the root of its domain. The walk passes buffers and clock
# gates, so registers behind a gate stay with their mux.
set domain_chains [dict create u_lane0_clock_mux {0} u_lane1_clock_mux {1} u_lane2_clock_mux {2} \
    u_lane3_clock_mux {3} u_hclk_clock_mux {4} u_core_clock_mux {5 6 7}]
set domain_of {}
dict for {mux chains} $domain_chains {
    set root [$block findInst $mux.u_cell]
    if {$root eq "NULL"} { error "no clock mux $mux.u_cell" }
    set pending [list [output_net $root]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[[$inst getMaster] isBlock]} continue
            if {[is_scan_flop $inst] && $pin eq "CLK"} {
                if {[dict exists $domain_of [$inst getName]]} { error "[$inst getName] is reached from two clock muxes" }
                dict set domain_of [$inst getName] $mux
            } elseif {[string match *sdlclkp* [[$inst getMaster] getName]] && $pin eq "CLK"} {
                lappend pending [output_net $inst]
            } elseif {[is_repeater $inst]} {
                lappend pending [output_net $inst]
            } else {
                error "clock of $mux reaches [$inst getName]/$pin, which is neither a register nor a clock gate"
            }
        }
    }
}
set scan_flops [lmap inst [$block getInsts] { if {[is_scan_flop $inst] && ![is_spare $inst]} { set inst } else continue }]
foreach inst $scan_flops {
    if {![dict exists $domain_of [$inst getName]]} { error "[$inst getName] is clocked by no clock mux" }
}

# SYNCHRONIZER PAIRS
# A first stage is stitched straight into its own second stage, so its output still feeds that flop
# alone and no chain can end on it.
set second_of {}
set follows {}
foreach inst $scan_flops {
    if {![string match *meta_q* [$inst getName]]} continue
    set seconds {}
    set pending [list [[$inst findITerm Q] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "D" && [is_scan_flop $load]} {
                lappend seconds $load
            } elseif {[is_repeater $load]} {
                lappend pending [output_net $load]
            }
        }
    }
    if {[llength $seconds] != 1} { error "first stage [$inst getName] feeds [llength $seconds] flops" }
    dict set second_of [$inst getName] [lindex $seconds 0]
    dict set follows [[lindex $seconds 0] getName] 1
}

# CHAIN ORDER
# Units are single flops or synchronizer pairs. Each chain runs up and down columns from west to
# east, because the logic sits in the vertical channels between the SRAM columns.
proc unit_order {units} {
    global scan_column_width
    set keyed {}
    foreach unit $units {
        lassign [location [lindex $unit 0]] x y
        set column [expr {int(floor($x / $scan_column_width))}]
        set height [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $height $x [[lindex $unit 0] getName] $unit]
    }
    lmap entry [lsort -integer -index 0 [lsort -real -index 1 [lsort -real -index 2 [lsort -index 3 $keyed]]]] {
        lindex $entry 4
    }
}

set units_of {}
foreach inst $scan_flops {
    set name [$inst getName]
    if {[dict exists $follows $name]} continue
    set unit [list $inst]
    if {[dict exists $second_of $name]} { lappend unit [dict get $second_of $name] }
    dict lappend units_of [dict get $domain_of $name] $unit
}

set chain_units {}
dict for {mux chains} $domain_chains {
    set units [dict get $units_of $mux]
    if {[llength $chains] == 1} {
        dict set chain_units [lindex $chains 0] [unit_order $units]
        continue
    }
    # The core domain is cut west to east into chains of equal length.
    set by_x [lmap unit $units { list [lindex [location [lindex $unit 0]] 0] [[lindex $unit 0] getName] $unit }]
    set by_x [lmap entry [lsort -real -index 0 [lsort -index 1 $by_x]] { lindex $entry 2 }]
    set total [llength [concat {*}$by_x]]
    set part 0
    set taken 0
    set group {}
    foreach unit $by_x {
        lappend group $unit
        incr taken [llength $unit]
        if {$part < [llength $chains] - 1 && $taken >= round(($part + 1) * double($total) / [llength $chains])} {
            dict set chain_units [lindex $chains $part] [unit_order $group]
            set group {}
            incr part
        }
    }
    dict set chain_units [lindex $chains $part] [unit_order $group]
}

# PORT BUFFERS
# scan_out is tied low in the RTL. Its tie buffers go, and each port gets a buffer of its own.
set port_buffer [[ord::get_db] findMaster $scan_port_buffer]
proc place_near {inst x y} {
    global dbu
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}
proc port_location {bterm} {
    global dbu scan_port_offset
    set box [$bterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMax] / double($dbu) + $scan_port_offset}]
}

# STITCH
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set in_net [$in_port getNet]
    set out_net [$out_port getNet]
    if {[llength [$in_net getITerms]]} { error "scan_in\[$chain\] already has loads" }

    foreach iterm [$out_net getITerms] {
        set tie [$iterm getInst]
        if {![is_repeater $tie]} { error "scan_out\[$chain\] is driven by [$tie getName], which is no tie buffer" }
        odb::dbInst_destroy $tie
    }

    set in_buffer [odb::dbInst_create $block $port_buffer scan_in_buffer$chain]
    set chain_net [odb::dbNet_create $block scan_in_buffered$chain]
    [$in_buffer findITerm A] connect $in_net
    [$in_buffer findITerm X] connect $chain_net
    place_near $in_buffer {*}[port_location $in_port]

    foreach flop [concat {*}[dict get $chain_units $chain]] {
        set scan_data [$flop findITerm SCD]
        $scan_data disconnect
        $scan_data connect $chain_net
        set chain_net [[$flop findITerm Q] getNet]
    }

    set out_buffer [odb::dbInst_create $block $port_buffer scan_out_buffer$chain]
    [$out_buffer findITerm A] connect $chain_net
    [$out_buffer findITerm X] connect $out_net
    place_near $out_buffer {*}[port_location $out_port]
}

# SCAN ENABLE TREE
# scan_en is a constant in both modes, so timing repair would only shrink the tree's buffers or
# take them out again. They are kept as built, while their nets stay open to antenna repair.
build_fanout_tree [[$block findBTerm $scan_enable_port] getNet] scan_en {*}[port_location [$block findBTerm $scan_enable_port]]
set_dont_touch [get_cells scan_en_*]

# CHECKS
global_connect
source flow/check_chains.tcl

write_db $build/3_2_scan.odb
write_def $build/3_2_scan.def
