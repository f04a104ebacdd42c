# SCAN CHAIN WALK
# Each chain is followed from scan_in to scan_out through any repeaters that repair put on it. Every
# scan flop must lie on exactly one chain, every chain inside its own domain, and no chain may end on
# a synchronizer's first stage.
set block [ord::get_db_block]
set dbu [$block getDefUnits]

source flow/fanout_tree.tcl
proc is_inverter {inst} {
    regexp {__(clk)?inv[a-z0-9]*_[0-9]+$} [[$inst getMaster] getName]
}

# Scan data inputs and output ports reached from a net through repeaters, each with its inversion.
proc chain_sinks {net} {
    set found {}
    set pending [list $net 0]
    while {[llength $pending]} {
        set pending [lassign $pending net inverted]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName] $inverted] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list flop $inst $inverted]
            } elseif {[is_repeater $inst]} {
                lappend pending [output_net $inst] [expr {$inverted ^ [is_inverter $inst]}]
            }
        }
    }
    return $found
}

# The clock mux at the root of a flop's clock, through clock buffers and gates.
proc chain_clock_root {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {[regexp {^(u_\w+_clock_mux)\.u_cell$} [$inst getName] -> mux]} { return $mux }
        if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_repeater $inst]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set chain_domains {u_lane0_clock_mux u_lane1_clock_mux u_lane2_clock_mux u_lane3_clock_mux u_hclk_clock_mux
    u_core_clock_mux u_core_clock_mux u_core_clock_mux}
set chain_faults {}
set chain_rows {}
set on_chain {}
set core_lengths {}
for {set chain 0} {$chain < [llength $chain_domains]} {incr chain} {
    set domain [lindex $chain_domains $chain]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set inversions 0
    set wire 0.0
    set first ""
    set last ""
    set previous ""
    set ended 0
    while {!$ended} {
        set sinks [chain_sinks $net]
        if {[llength $sinks] != 1} {
            lappend chain_faults "chain $chain forks or stops after [expr {$last eq {} ? {scan_in} : $last}] ([llength $sinks] scan sinks)"
            break
        }
        lassign [lindex $sinks 0] kind sink inverted
        incr inversions $inverted
        if {$kind eq "port"} {
            if {$sink ne "scan_out\[$chain\]"} { lappend chain_faults "chain $chain ends at $sink" }
            set ended 1
            break
        }
        set name [$sink getName]
        if {[dict exists $on_chain $name]} {
            lappend chain_faults "$name is on chains [dict get $on_chain $name] and $chain"
            break
        }
        dict set on_chain $name $chain
        set root [chain_clock_root $sink]
        if {$root ne $domain} { lappend chain_faults "chain $chain of $domain holds $name of [expr {$root eq {} ? {no clock mux} : $root}]" }
        if {$previous ne ""} {
            set here [$sink getBBox]
            set there [$previous getBBox]
            set wire [expr {$wire + (abs([$here xMin] - [$there xMin]) + abs([$here yMin] - [$there yMin])) / double($dbu)}]
        }
        if {$first eq ""} { set first $name }
        set last $name
        set previous $sink
        incr length
        set net [[$sink findITerm Q] getNet]
    }
    if {[string match *meta_q* $last]} { lappend chain_faults "chain $chain ends on the synchronizer first stage $last" }
    if {$length == 0} { lappend chain_faults "chain $chain holds no flop" }
    if {$domain eq "u_core_clock_mux"} { lappend core_lengths $length }
    lappend chain_rows [format "%5d  %-18s %6d  %10.0f  %10d  %s" $chain $domain $length $wire $inversions $last]
}
set scan_flop_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL" || [is_spare $inst]} continue
    incr scan_flop_count
    if {![dict exists $on_chain [$inst getName]]} { lappend chain_faults "[$inst getName] is on no chain" }
}
# A synchronizer pair is never split, so the core chains may differ by two flops.
if {[llength $core_lengths] && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 2} {
    lappend chain_faults "core chains are uneven: $core_lengths"
}

set chain_report [list [format "%5s  %-18s %6s  %10s  %10s  %s" chain domain flops "link um" inversions "last flop"]]
lappend chain_report {*}$chain_rows
lappend chain_report "Scan flops: $scan_flop_count, on chains: [dict size $on_chain]"
if {![info exists stage]} {
    set stage scan
}
file mkdir $build/reports
set channel [open $build/reports/${stage}_chains.rpt w]
puts $channel [join [concat $chain_report $chain_faults] \n]
close $channel
puts [join $chain_report \n]
if {[llength $chain_faults]} {
    puts [join [lrange $chain_faults 0 19] \n]
    error "[llength $chain_faults] scan chain faults"
}
puts "Scan chains: 8 chains hold all $scan_flop_count scan flops"
