source scripts/load_layout.tcl
source scripts/patch_list.tcl
source flow/clock_edits.tcl
source flow/clock_paths.tcl

# LIMITS
# Skew and insertion in ns, judged at the slow corner. The fabric and scan clocks are only reported.
set limits {
    core_clk {0.6 3.5}
    lane0_clk {0.5 3.0}
    lane1_clk {0.5 3.0}
    lane2_clk {0.5 3.0}
    lane3_clk {0.5 3.0}
}
set domains {func {core_clk lane0_clk lane1_clk lane2_clk lane3_clk hclk} shift {scan_clk}}

# SRAM CLOCK PINS
if {![info exists sram_pin_count]} { set sram_pin_count 16 }
set sram_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $sram_master" *] -filter "name =~ clk*"]
if {[llength $sram_pins] != $sram_pin_count} {
    error "found [llength $sram_pins] SRAM clock pins, expected $sram_pin_count (clk0 and clk1 of [expr {$sram_pin_count / 2}] macros)"
}

# PATCH LIST
# The spares that a metal-only fix names are logic, and a listed flop hangs on a clock like any
# register. A clock row's register must be on the same clocks as the flops on its leaf net.
set listed {}
set clock_rows {}
set patch_file ""
if {[info exists ::env(CHECK_PATCH_LIST)] && $::env(CHECK_PATCH_LIST) ne ""} {
    set patch_file $::env(CHECK_PATCH_LIST)
    set patches [patch_list::load $patch_file $spare_prefix $spare_islands]
    set listed [dict get $patches spares]
    set clock_rows [dict get $patches clocks]
}
# GATED SINKS
# A sink is behind a gate when its clock net, traced back through the tree's buffers and inverters,
# is driven by a clock gate. The answer is kept for every net on the way.
set gate_of {}
proc gate_of_net {net} {
    global gate_of
    set trail {}
    set gate ""
    while {$net ne "NULL"} {
        set name [$net getName]
        if {[dict exists $gate_of $name]} {
            set gate [dict get $gate_of $name]
            break
        }
        lappend trail $name
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *sdlclkp* $master]} {
            set gate [$inst getName]
            break
        }
        if {![regexp {clkbuf|clkinv|__buf_|__inv_} $master]} break
        set net NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
    foreach name $trail { dict set gate_of $name $gate }
    return $gate
}
proc plain_name {name} {
    regsub -all {\\(.)} $name {\1}
}
# An open pin gives the net NULL, which has no name.
proc net_name_of {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || $net eq "NULL"} { return "" }
    get_full_name $net
}

# LATENCIES
# Each sink's latency is the arrival of the rising edge at its clock pin. Insertion is the latest late
# arrival, and skew is that less the earliest early arrival, so the derates count in both.
set rows {}
set gated_rows {}
set faults {}
set misses {}
set sink_late {}
set slow_ends {}
set listed_flops {}
dict for {mode clocks} $domains {
    set_mode $mode
    # Spare flops hang on no clock by design, their clock pins tied low by the island's tie net. A
    # spare flop off that net is used, and must be in the patch list.
    set registers {}
    set spare_pins 0
    set listed_pins {}
    set register_pins {}
    foreach pin [all_registers -clock_pins] {
        set net_name [net_name_of $pin]
        regsub {/[^/]+$} [get_full_name $pin] {} inst
        dict set register_pins $inst $pin
        if {[dict exists $listed $inst]} {
            dict set listed_pins $inst $pin
            continue
        }
        if {[string match "${spare_prefix}_*" [get_full_name $pin]]} {
            if {[string match "${spare_prefix}_*_low" $net_name]} {
                incr spare_pins
            } else {
                set unnamed [expr {$patch_file eq "" ? "no patch list is given" : "the patch list does not name it"}]
                lappend faults "spare flop [get_full_name $pin] is on [expr {$net_name eq {} ? {no net} : $net_name}] in mode $mode, but $unnamed"
            }
            continue
        }
        lappend registers $pin
    }
    set clocked {}
    foreach clock $clocks {
        if {![llength [get_clocks -quiet $clock]]} {
            lappend faults "mode $mode has no clock $clock"
            continue
        }
        set sinks [all_registers -clock $clock -clock_pins]
        set gated 0
        set gates {}
        foreach pin $sinks {
            dict lappend clocked [get_full_name $pin] $clock
            set iterm [$block findITerm [get_full_name $pin]]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                lappend faults "sink [get_full_name $pin] of $clock is not found on a net in the layout"
                continue
            }
            set gate [gate_of_net [$iterm getNet]]
            if {$gate ne ""} {
                incr gated
                dict set gates $gate 1
            }
        }
        lappend gated_rows [format "%s: %s has %d sinks, %d of them behind %d clock gates" $mode $clock \
            [llength $sinks] $gated [dict size $gates]]
        foreach scene [lmap scene [get_scenes -modes $mode] { get_name $scene }] {
            set earliest {}
            set latest {}
            set earliest_late {}
            set unread 0
            set srams 0
            set sram_late {}
            set register_late {}
            foreach pin $sinks {
                lassign [clock_arrivals $pin $clock $scene] early late
                if {![string is double -strict $early] || ![string is double -strict $late]} {
                    incr unread
                    if {$unread <= 5} { lappend faults "no rising edge of $clock at [get_full_name $pin] in $scene" }
                    continue
                }
                if {$pin in $sram_pins} {
                    incr srams
                    dict set sram_late [get_full_name $pin] $late
                } else {
                    lappend register_late $late
                }
                if {$mode eq "func" && $scene eq $slow_corner} { dict set sink_late $clock [get_full_name $pin] $late }
                if {$earliest eq "" || $early < [lindex $earliest 0]} { set earliest [list $early [get_full_name $pin]] }
                if {$latest eq "" || $late > [lindex $latest 0]} { set latest [list $late [get_full_name $pin]] }
                if {$earliest_late eq "" || $late < $earliest_late} { set earliest_late $late }
            }
            if {$unread > 5} { lappend faults "[expr {$unread - 5}] more sinks of $clock without a rising edge in $scene" }
            if {$clock in {core_clk scan_clk} && $srams != $sram_pin_count} {
                lappend faults "$clock reaches $srams of the $sram_pin_count SRAM clock pins in $scene"
            }
            if {![llength $sinks] || $latest eq ""} {
                lappend faults "$clock has no timed sink in $scene"
                continue
            }
            set insertion [lindex $latest 0]
            set skew [expr {$insertion - [lindex $earliest 0]}]
            set late_spread [expr {$insertion - $earliest_late}]
            if {$mode eq "func" && $scene eq $slow_corner} {
                dict set slow_ends $clock [list [lindex $earliest 1] [lindex $latest 1] $insertion $skew]
            }
            set limit "-"
            set result "reported"
            if {[dict exists $limits $clock]} {
                lassign [dict get $limits $clock] max_skew max_insertion
                set limit [format "%.1f / %.1f" $max_skew $max_insertion]
                if {![string match *$slow_corner $scene]} {
                    set result "reported"
                } elseif {$skew > $max_skew || $insertion > $max_insertion} {
                    set result MISSED
                    lappend misses [format "%s in %s: skew %.3f ns (limit %.1f), insertion %.3f ns (limit %.1f)" \
                        $clock $scene $skew $max_skew $insertion $max_insertion]
                } else {
                    set result met
                }
            }
            lappend rows [format "%-6s %-10s %-19s %6d %5d  %8.3f  %9.3f  %6.3f  %6.3f  %-10s %s" $mode $clock $scene \
                [llength $sinks] $srams [lindex $earliest 0] $insertion $skew $late_spread $limit $result]
            lappend rows [format "%49s earliest %s, latest %s" "" [lindex $earliest 1] [lindex $latest 1]]

            # SRAM pins against the registers' median late arrival, at the slow corner
            if {[dict size $sram_late] && [llength $register_late] && [string match *$slow_corner $scene]} {
                set register_late [lsort -real $register_late]
                set median [lindex $register_late [expr {[llength $register_late] / 2}]]
                if {[dict exists $limits $clock]} {
                    lappend rows [format "%49s room to the skew limit %.3f ns" "" [expr {$max_skew - $skew}]]
                }
                lappend rows [format "%49s SRAM clock pins against the registers' median late arrival %.3f ns:" "" $median]
                if {$mode eq "func" && $clock eq "core_clk"} {
                    set core_median $median
                    set core_sram_late $sram_late
                }
                foreach name [lsort -dictionary [dict keys $sram_late]] {
                    set late [dict get $sram_late $name]
                    lappend rows [format "%49s %-32s %8.3f  %+7.3f" "" $name $late [expr {$late - $median}]]
                }
            }
        }
    }

    # Every register of the mode must hang on one of its clocks.
    set unclocked [llength [lmap pin $registers { if {[dict exists $clocked [get_full_name $pin]]} continue else { set pin } }]]
    if {$unclocked} { lappend faults "$unclocked register clock pins in mode $mode are on none of its clocks" }
    lappend rows "$mode: $spare_pins spare register clock pins tied low, on no clock" {*}$gated_rows
    set gated_rows {}

    # LISTED SPARE FLOPS
    set listed_clocked 0
    dict for {inst pin} $listed_pins {
        set name [get_full_name $pin]
        set net_name [net_name_of $pin]
        if {![dict exists $clocked $name]} {
            if {$net_name eq ""} {
                lappend faults "listed spare flop $name is not connected in mode $mode"
            } elseif {[string match "${spare_prefix}_*_low" $net_name]} {
                lappend faults "listed spare flop $name is still on the tie net $net_name in mode $mode"
            } else {
                lappend faults "listed spare flop $name on $net_name is on none of the clocks of mode $mode"
            }
            continue
        }
        incr listed_clocked
        set spare_clocks [lsort [dict get $clocked $name]]
        if {$mode eq "func"} { lappend listed_flops [list $name $spare_clocks] }
        set clock_pin [lindex [split $name /] end]
        if {![dict exists $listed $inst pins $clock_pin]} continue
        set leaf [dict get $listed $inst pins $clock_pin]
        # A flop behind a listed spare gate answers to the clock row of the gate's clock net.
        dict for {gate row} $listed {
            if {[dict exists $row pins GCLK] && [dict get $row pins GCLK] eq $leaf && [dict exists $row pins CLK]} {
                set leaf [dict get $row pins CLK]
            }
        }
        if {![dict exists $clock_rows $leaf]} continue
        set register [plain_name [dict get $clock_rows $leaf register]]
        if {![dict exists $register_pins $register]} {
            lappend faults "clock row of $leaf names $register, which is no register of the layout"
            continue
        }
        set register_pin [get_full_name [dict get $register_pins $register]]
        set register_clocks [expr {[dict exists $clocked $register_pin] ? [lsort [dict get $clocked $register_pin]] : {}}]
        if {$register_clocks ne $spare_clocks} {
            lappend faults "listed spare flop $name is on [join $spare_clocks {, }] in mode $mode, but $register of its clock row on [expr {[llength $register_clocks] ? [join $register_clocks {, }] : {none}}]"
        }
    }
    if {$patch_file ne ""} {
        lappend rows "$mode: $listed_clocked of [dict size $listed_pins] listed spare flops clocked"
    }
}

# Every listed spare must be in the layout.
dict for {inst row} $listed {
    if {[$block findInst $inst] eq "NULL"} { lappend faults "listed spare $inst is not in the layout" }
}

# GOALS
# Release 1.7's goals at ss in functional mode. Times are compared in whole picoseconds, as printed.
set goal_lines {}
set goal_misses {}
# A goal of a kind that the pending list names for this layout (a row clock_goal_KIND_BLOCK) is
# open when missed, not failed, and a row whose goals are all met is a fault.
set pending_goals {}
if {[info exists ::env(CHECK_PENDING)] && $::env(CHECK_PENDING) ne ""} {
    if {![file readable $::env(CHECK_PENDING)]} { error "no pending list at $::env(CHECK_PENDING)" }
    set channel [open $::env(CHECK_PENDING)]
    foreach line [split [read $channel] \n] {
        if {[regexp "^clock_goal_(\\w+)_${block_name}\\s+(\\S.*)\$" $line -> kind reason]} { dict set pending_goals $kind $reason }
    }
    close $channel
}
set missed_kinds {}
proc judge {met text kind} {
    global goal_lines goal_misses pending_goals missed_kinds
    if {$met} {
        lappend goal_lines "GOAL met: $text"
    } elseif {[dict exists $pending_goals $kind]} {
        lappend goal_lines "GOAL OPEN: $text (pending: [dict get $pending_goals $kind])"
        dict set missed_kinds $kind 1
    } else {
        lappend goal_lines "GOAL MISSED: $text"
        lappend goal_misses $text
    }
}
proc ps {time} { expr {round($time * 1000)} }

# Core tree
if {[dict exists $slow_ends core_clk]} {
    lassign [dict get $slow_ends core_clk] -> -> insertion skew
    judge [expr {[ps $insertion] <= [ps $core_insertion_goal]}] \
        [format "core_clk insertion %.3f ns in %s (goal at most %.2f ns)" $insertion $slow_corner $core_insertion_goal] core
    judge [expr {[ps $skew] <= [ps $core_skew_goal]}] \
        [format "core_clk skew %.3f ns in %s (goal at most %.2f ns)" $skew $slow_corner $core_skew_goal] core
} else {
    lappend faults "core_clk has no insertion or skew in $slow_corner to judge its goals by"
}

# SRAM pins against the median
set sram_names [lsort -dictionary [lmap pin $sram_pins { get_full_name $pin }]]
if {[info exists core_median]} {
    foreach name $sram_names {
        if {![dict exists $core_sram_late $name]} {
            judge 0 [format "%s has no late arrival of core_clk in %s (goal within %.2f ns of the registers' median)" \
                $name $slow_corner $sram_pin_goal] sram
            continue
        }
        set offset [expr {[dict get $core_sram_late $name] - $core_median}]
        judge [expr {abs([ps $offset]) <= [ps $sram_pin_goal]}] \
            [format "%s %+.3f ns from the registers' median late arrival %.3f ns in %s (goal within %.2f ns)" \
                $name $offset $core_median $slow_corner $sram_pin_goal] sram
    }
} else {
    lappend faults "core_clk has no registers' median in $slow_corner to judge the SRAM clock pins by"
}

# Lane trees against release 1.6, or against a block's own goal
foreach clock {lane0_clk lane1_clk lane2_clk lane3_clk} {
    if {[info exists lane_goal]} {
        if {![dict exists $slow_ends $clock]} {
            lappend faults "$clock has no insertion or skew in $slow_corner to judge its goal by"
            continue
        }
        lassign $lane_goal goal_skew goal_insertion
        lassign [dict get $slow_ends $clock] -> -> insertion skew
        judge [expr {[ps $insertion] <= [ps $goal_insertion] && [ps $skew] <= [ps $goal_skew]}] \
            [format "%s insertion %.3f ns, skew %.3f ns in %s (goal at most %.2f and %.2f ns)" \
                $clock $insertion $skew $slow_corner $goal_insertion $goal_skew] lanes
        continue
    }
    if {![info exists lane_baseline] || ![dict exists $lane_baseline $clock]} {
        lappend faults "the block settings give no release 1.6 figures for $clock in lane_baseline"
        continue
    }
    if {![dict exists $slow_ends $clock]} {
        lappend faults "$clock has no insertion or skew in $slow_corner to judge its goal by"
        continue
    }
    lassign [dict get $lane_baseline $clock] base_skew base_insertion
    lassign [dict get $slow_ends $clock] -> -> insertion skew
    set noise [ps $lane_clock_noise]
    judge [expr {[ps $insertion] <= [ps $base_insertion] + $noise && [ps $skew] <= [ps $base_skew] + $noise}] \
        [format "%s insertion %.3f ns, skew %.3f ns in %s (goal at most release 1.6's %.3f and %.3f ns, %d ps more allowed)" \
            $clock $insertion $skew $slow_corner $base_insertion $base_skew $noise] lanes
}

# SRAM gates
# Each SRAM clock pin is driven by a clock gate of its own, whose GCLK net carries nothing else but
# diode cells. The distance runs from the gate's GCLK pin to the SRAM pin.
set units [$block getDbUnitsPerMicron]
foreach name $sram_names {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
        lappend faults "SRAM clock pin $name is not found in the layout"
        continue
    }
    set net [$iterm getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || ![string match *sdlclkp* [[[$driver getInst] getMaster] getName]]} {
        set source [expr {$driver eq "NULL" ? "nothing" : [plain_name [[$driver getInst] getName]]}]
        judge 0 [format "%s is driven by %s, not by a clock gate (goal a gate within %.0f um that drives it alone)" \
            $name $source $sram_gate_goal] gates
        continue
    }
    set gate [plain_name [[$driver getInst] getName]]
    lassign [$driver getAvgXY] -> gate_x gate_y
    lassign [$iterm getAvgXY] -> pin_x pin_y
    set distance [expr {(abs($gate_x - $pin_x) + abs($gate_y - $pin_y)) / double($units)}]
    judge [expr {$distance <= $sram_gate_goal}] \
        [format "SRAM gate %s %.1f um from %s (goal within %.0f um)" $gate $distance $name $sram_gate_goal] gates
    set others {}
    foreach load [$net getITerms] {
        if {$load eq $driver || $load eq $iterm} continue
        if {[string match *diode* [[[$load getInst] getMaster] getName]]} continue
        lappend others [plain_name [[$load getInst] getName]]/[[$load getMTerm] getName]
    }
    foreach port [$net getBTerms] { lappend others [$port getName] }
    if {[llength $others]} {
        judge 0 [format "SRAM gate %s drives %s and %s (goal no load but the SRAM pin and diodes)" \
            $gate $name [join $others {, }]] gates
    } else {
        judge 1 [format "SRAM gate %s drives %s alone (goal no load but the SRAM pin and diodes)" $gate $name] gates
    }
}

# Global-route overflow
# The last overflow line of the global route is its result, after the router's extra passes.
set route_log [expr {[info exists ::env(CHECK_GLOBAL_ROUTE_LOG)] ? $::env(CHECK_GLOBAL_ROUTE_LOG) : ""}]
if {$route_log eq ""} {
    lappend faults "no global-route log is given in CHECK_GLOBAL_ROUTE_LOG"
} elseif {![file readable $route_log]} {
    lappend faults "no global-route log at $route_log"
} else {
    set channel [open $route_log]
    set overflow [regexp -all -line -inline {Overflow: (\d+) tracks on (\d+) gcell edges} [read $channel]]
    close $channel
    if {![llength $overflow]} {
        lappend faults "$route_log has no line of the form 'Overflow: <n> tracks on <m> gcell edges'"
    } else {
        lassign [lrange $overflow end-1 end] tracks edges
        judge [expr {$edges == 0}] "global-route overflow of $tracks tracks on $edges gcell edges in $route_log (goal none)" overflow
    }
}

# LISTINGS
# Each listed path must end at its sink's late arrival at ss.
set_mode func

# Gate taps
set taps [lsort -dictionary [lmap cell [get_cells -quiet core_gate_tap*] { get_full_name $cell }]]
set tap_rows [list "Gate taps of core_clk in $slow_corner, late arrivals in ns. The latency runs from the tap's input to the mean of its registers."]
if {![llength $taps]} {
    lset tap_rows 0 "Gate taps of core_clk in $slow_corner: none"
} else {
    lappend tap_rows [format "%-18s %-10s %-36s %7s %6s %10s %8s" tap master "source net" output gates registers latency]
}
foreach tap $taps {
    set master [regsub {^sky130_fd_sc_hd__} [get_property [get_cells $tap] ref_name] ""]
    set source [net_name_of [get_pins $tap/A]]
    lassign [clock_arrivals [get_pins $tap/A] core_clk $slow_corner] -> input
    lassign [clock_arrivals [get_pins $tap/X] core_clk $slow_corner] -> output
    if {![string is double -strict $input] || ![string is double -strict $output]} {
        lappend faults "no rising edge of core_clk through gate tap $tap in $slow_corner"
        continue
    }
    lassign [registers_beneath $tap] pins gates
    set lates [lmap pin $pins { dict get $sink_late core_clk [get_full_name $pin] }]
    set latency -
    if {[llength $lates]} { set latency [format %.3f [expr {[tcl::mathop::+ {*}$lates] / [llength $lates] - $input}]] }
    lappend tap_rows [format "%-18s %-10s %-36s %7.3f %6d %10d %8s" $tap $master $source $output $gates [llength $lates] $latency]
}

# Earliest and latest sink of each functional clock
set path_rows [list "Clock paths in $slow_corner: kind, cell, its delay and the late arrival at its output in ns, name"]
foreach clock [dict get $domains func] {
    if {![dict exists $slow_ends $clock]} continue
    lassign [dict get $slow_ends $clock] earliest latest
    foreach end {earliest latest} name [list $earliest $latest] {
        lappend path_rows "$clock $end $name"
        lappend path_rows {*}[clock_path_lines $name $clock "    "]
        set listed_late [lindex [clock_path_stages $name $clock] end 3]
        set late [dict get $sink_late $clock $name]
        if {abs($listed_late - $late) > 0.002} {
            lappend faults [format "the clock path of %s ends at %.3f ns, not at its late arrival %.3f ns in %s" $name $listed_late $late $slow_corner]
        }
    }
}

# A pending row must still name a missed goal.
foreach kind [dict keys $pending_goals] {
    if {![dict exists $missed_kinds $kind]} {
        lappend faults "pending row clock_goal_${kind}_$block_name names no missed goal, so it must go"
    }
}

# Listed spare flops, with the cell that drives each clock pin
set spare_rows {}
foreach entry $listed_flops {
    lassign $entry name clocks
    set net [[$block findITerm $name] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    set source nothing
    if {$driver ne "NULL"} {
        set source "[plain_name [[$driver getInst] getName]] ([regsub {^sky130_fd_sc_hd__} [[[$driver getInst] getMaster] getName] {}])"
    }
    foreach clock $clocks {
        if {![dict exists $sink_late $clock $name] || ![dict exists $slow_ends $clock]} {
            lappend faults "listed spare flop $name has no late arrival of $clock in $slow_corner"
            continue
        }
        lassign [dict get $slow_ends $clock] -> -> insertion skew
        set late [dict get $sink_late $clock $name]
        lappend spare_rows [format "Listed spare flop %s: %s late arrival %.3f ns in %s, %.3f ns after the earliest sink's early arrival, clock from %s" \
            $name $clock $late $slow_corner [expr {$late - $insertion + $skew}] $source]
    }
}

# REPORT
set lines [list "Clock trees" "Layout: $layout" "Parasitics: $parasitics"]
if {$patch_file ne ""} { lappend lines "Patch list: $patch_file, [dict size $listed] listed spares" }
lappend lines \
    "Sinks are every register clock pin and the 16 SRAM clock pins. Times in ns, rising edge, derates included." \
    "Insertion is the latest late arrival at a sink, skew is that less the earliest early arrival." \
    "The late column is the latest less the earliest late arrival, without the early and late derate split. It is not judged." \
    "" [format "%-6s %-10s %-19s %6s %5s  %8s  %9s  %6s  %6s  %-10s %s" mode clock corner sinks SRAMs earliest insertion skew late limits result]
lappend lines {*}$rows "" {*}$goal_lines "" {*}$tap_rows "" {*}$path_rows
if {[llength $spare_rows]} { lappend lines "" {*}$spare_rows }
if {[llength $faults]} { lappend lines "" {*}[lmap fault $faults { string cat "FAULT: " $fault }] }
if {[llength $misses]} { lappend lines "" {*}[lmap miss $misses { string cat "MISSED: " $miss }] }
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

if {[llength $faults] || [llength $misses] || [llength $goal_misses]} {
    error "clock tree report: [llength $faults] faults, [llength $misses] limits missed and [llength $goal_misses] goals missed, see $report_file"
}
puts "Clock tree report: core and lane clocks and every goal met at $slow_corner"
