source scripts/load_layout.tcl

# LIMITS
set max_bit_delay 8.0
set max_spread 1.5

# BUSES
# Each bit is found by name at both ends, so a bit that synthesis renamed or dropped is a fault.
proc bus_bits {pattern} {
    set bits {}
    foreach cell [get_cells -quiet $pattern*] {
        if {[regexp {\[(\d+)\](\$\S*)?$} [get_full_name $cell] -> bit]} {
            dict lappend bits $bit $cell
        }
    }
    return $bits
}

set buses {}
foreach lane {0 1 2 3} {
    set rx u_lane${lane}_rx
    lappend buses [list $rx.write_pointer_q $rx.u_wptr_sync.meta_q lane${lane}_clk]
    lappend buses [list $rx.read_pointer_q $rx.u_rptr_sync.meta_q core_clk]
}

set faults {}
set pairs {}
foreach bus $buses {
    lassign $bus source target clock
    set sources [bus_bits $source]
    set targets [bus_bits $target]
    foreach bit {0 1 2 3} {
        foreach {end found} [list $source $sources $target $targets] {
            if {![dict exists $found $bit]} {
                lappend faults "$end\[$bit\] is not in the layout"
            } elseif {[llength [dict get $found $bit]] > 1} {
                lappend faults "$end\[$bit\] names [llength [dict get $found $bit]] cells"
            }
        }
        if {[dict exists $sources $bit] && [dict exists $targets $bit]} {
            dict set pairs $source $bit [list [lindex [dict get $sources $bit] 0] [lindex [dict get $targets $bit] 0]]
        }
    }
    foreach {end found} [list $source $sources $target $targets] {
        foreach bit [dict keys $found] {
            if {$bit ni {0 1 2 3}} { lappend faults "$end\[$bit\] lies outside the 4-bit pointer" }
        }
    }
}

# ARRIVALS
# A bit's arrival is the latest arrival at the synchronizer's D pin, launch clock latency included,
# and its delay is that arrival less the latest rising edge at the launch flop's clock pin.
set_mode func
set rows {}
set misses {}
foreach scene [list $slow_corner $fast_corner] {
    foreach bus $buses {
        lassign $bus source target clock
        if {![dict exists $pairs $source] || [dict size [dict get $pairs $source]] != 4} continue
        set delays {}
        set arrivals {}
        foreach bit {0 1 2 3} {
            lassign [dict get $pairs $source $bit] launch capture
            set clock_pin [get_pins -of_objects $launch -filter "name == CLK"]
            set data_pin [get_pins -of_objects $capture -filter "name == D"]
            if {[llength $clock_pin] != 1 || [llength $data_pin] != 1} {
                lappend faults "$source\[$bit\] or $target\[$bit\] has no CLK or D pin"
                continue
            }
            # The D pin must be fed from the launch flop of the same bit, not from a neighbour.
            if {![llength [find_timing_paths -from $clock_pin -to $data_pin -path_delay max -scenes $scene]]} {
                lappend faults "no timed path from $source\[$bit\] to $target\[$bit\] in $scene"
                continue
            }
            set edge [clock_arrivals $clock_pin $clock $scene]
            set data [clock_arrivals $data_pin $clock $scene]
            if {$edge eq "" || ![string is double -strict [lindex $edge 1]]} {
                lappend faults "$clock does not reach [get_full_name $clock_pin] in $scene"
                continue
            }
            set data_late [lmap value [list [lindex $data 1] [lindex $data 3]] {
                if {[string is double -strict $value]} { set value } else continue
            }]
            if {![llength $data_late]} {
                lappend faults "no arrival from $clock at [get_full_name $data_pin] in $scene"
                continue
            }
            set arrival [tcl::mathfunc::max {*}$data_late]
            lappend arrivals $arrival
            lappend delays [expr {$arrival - [lindex $edge 1]}]
        }
        if {[llength $delays] != 4} continue
        set worst [tcl::mathfunc::max {*}$delays]
        set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
        set result met
        if {$worst > $max_bit_delay} {
            lappend misses [format "%s in %s: bit delay %.3f ns over %.1f ns" $source $scene $worst $max_bit_delay]
            set result MISSED
        }
        if {$spread > $max_spread} {
            lappend misses [format "%s in %s: spread %.3f ns over %.1f ns" $source $scene $spread $max_spread]
            set result MISSED
        }
        lappend rows [format "%-26s %-13s %s  %6.3f  %6.3f  %s" $source $scene \
            [join [lmap delay $delays { format %6.3f $delay }] " "] $worst $spread $result]
    }
}

# REPORT
if {[llength $rows] != 2 * [llength $buses]} {
    lappend faults "[llength $rows] of [expr {2 * [llength $buses]}] bus rows were measured"
}
set lines [list "Gray pointer buses" "Layout: $layout" "Parasitics: $parasitics" \
    "Limits: each bit at most $max_bit_delay ns from the launch clock pin to the synchronizer D pin, spread of the bit arrivals at most $max_spread ns" \
    "Times in ns. Delays are those of bits 0 to 3. The spread is taken over the arrivals, launch clock latency included." \
    "" [format "%-26s %-13s %-27s  %6s  %6s  %s" bus corner "bit delays" worst spread result]]
lappend lines {*}$rows
if {[llength $faults]} { lappend lines "" {*}[lmap fault $faults { string cat "FAULT: " $fault }] }
if {[llength $misses]} { lappend lines "" {*}[lmap miss $misses { string cat "MISSED: " $miss }] }
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

if {[llength $faults] || [llength $misses]} {
    error "Gray-bus report: [llength $faults] faults and [llength $misses] limits missed, see $report_file"
}
puts "Gray-bus report: 8 buses met at both corners"
