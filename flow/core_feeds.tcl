# GATE FEEDS
proc registers_below {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {clkbuf|clkinv|sdlclkp} [[$inst getMaster] getName]]} {
            lappend pins {*}[registers_below [[cell_pin $inst 1] getNet]]
        } else {
            lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    return $pins
}
proc mean_arrival {pins} {
    set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}
proc median_arrival {pins} {
    set arrivals [lsort -real [lmap pin $pins { get_property $pin arrival_max_rise }]]
    lindex $arrivals [expr {[llength $arrivals] / 2}]
}
set feeds {}
foreach gate $core_gates {
    dict set feeds $gate [registers_below [[$gate findITerm GCLK] getNet]]
}
proc clock_pin {gate} {
    get_pins [$gate getName]/CLK
}
set ungated_registers [registers_below $core_net]

# TREE LAG
# A block that sets core_tree_lag_cell puts that cell in front of each tree cell below the register
# tree's first rising net, so that the ungated registers come later by its delay while the taps on
# that net do not.
if {[info exists core_tree_lag_cell]} {
    set root_net [[cell_pin [[lindex [lmap iterm [$core_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0] getInst] 1] getNet]
    set lagged 0
    foreach root_load [$root_net getITerms] {
        if {![$root_load isInputSignal]} continue
        set first_net [[cell_pin [$root_load getInst] 1] getNet]
        foreach load [$first_net getITerms] {
            if {![$load isInputSignal] || ![regexp {clkinv|clkbuf} [[[$load getInst] getMaster] getName]]} continue
            set name tree_lag$lagged
            insert_buffer -buffer_cell $core_tree_lag_cell -load_pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] \
                -buffer_name $name -net_name ${name}_net
            set_dont_touch [get_cells $name]
            incr lagged
        }
    }
    estimate_parasitics -placement
    puts [format "Core tree: %d lag cells below the first level, ungated median %.3f ns" $lagged [median_arrival $ungated_registers]]
}

# LATENCY BENEATH THE GATES
# A clock of its own on the gates' clock pins, with a slew like the tree's, gives the latency of each
# gate and its tree at ss.
estimate_parasitics -placement
create_clock -name core_gate_probe -period 10.0 [lmap gate $core_gates { clock_pin $gate }]
set_propagated_clock [get_clocks core_gate_probe]
set_clock_transition $core_feed_slew [get_clocks core_gate_probe]
set feed_latency {}
dict for {gate pins} $feeds {
    dict set feed_latency $gate [mean_arrival $pins]
}
delete_clock [get_clocks core_gate_probe]

# GATE TAPS
# Each group of gates that stand close together with similar latency gets a tap, a buffer at the
# pin of the rising net of the register tree that reaches the group first, which drives the wire to
# the gates. The registers' target is met later by delay cells, at a tap for its whole group and at a
# gate for the rest. Gates hung straight on the tree, or taps on every net, loaded the early nets and
# slowed the registers beneath them by up to 0.26 ns, so a net takes core_taps_per_net taps at most,
# and a trunk of the gates' own from the core mux came 0.5 ns later than the tree's first levels. A
# tap's input is kept small, since a delay cell in front of it changes the tree net's load.
proc split_gates {entries} {
    global core_gate_group_span
    if {[llength $entries] == 1} { return [list $entries] }
    set spans {}
    foreach axis {0 1 2} {
        set values [lmap entry $entries { lindex $entry $axis }]
        lappend spans [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    }
    if {[tcl::mathop::+ {*}$spans] <= $core_gate_group_span} { return [list $entries] }
    set axis [lsearch $spans [tcl::mathfunc::max {*}$spans]]
    set sorted [lsort -real -index $axis $entries]
    set half [expr {[llength $sorted] / 2}]
    concat [split_gates [lrange $sorted 0 $half-1]] [split_gates [lrange $sorted $half end]]
}

# Every net of the register tree that carries the rising edge, with its arrival at the driver
proc tree_arrivals {} {
    global core_net
    set arrivals {}
    set pending [list [list $core_net 0]]
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net inverted
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![$iterm isInputSignal] || ![regexp {clkbuf|clkinv} $master] || [string match core_* [$inst getName]]} continue
            set output [cell_pin $inst 1]
            set flipped [expr {$inverted ^ [string match *clkinv* $master]}]
            lappend pending [list [$output getNet] $flipped]
            if {!$flipped} {
                dict set arrivals [[$output getNet] getName] \
                    [get_property [get_pins [$inst getName]/[[$output getMTerm] getName]] arrival_max_rise]
            }
        }
    }
    return $arrivals
}

set entries {}
foreach gate $core_gates {
    lassign [[$gate findITerm CLK] getAvgXY] found x y
    lappend entries [list [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {[dict get $feed_latency $gate] * 1000.0}] $gate]
}
set tap_buffer [[ord::get_db] findMaster $core_gate_tap]
set long_tap_buffer [[ord::get_db] findMaster $core_gate_long_tap_buffer]
estimate_parasitics -placement
set tree_arrival [tree_arrivals]
set taps_on_net {}
set taps {}
set index 0
# A block that sets core_tap_input puts a small buffer of that name in front of each tap, so that
# the register tree sees its small input, and the tap's trims, in place of the tap's own.
set tap_inputs [info exists core_tap_input]
if {$tap_inputs} { set tap_input_buffer [[ord::get_db] findMaster $core_tap_input] }
# The group with the least time to spare chooses first: the registers' median, less its deepest
# gate's latency and the earliest reach of any net.
proc earliest_reach {x y} {
    global block dbu core_feed_wire_delay tree_arrival
    set reach inf
    dict for {name arrival} $tree_arrival {
        lassign [nearest_net [list [$block findNet $name]] $x $y] net distance
        set reach [expr {min($reach, $arrival + $core_feed_wire_delay * $distance / $dbu / 1000.0)}]
    }
    return $reach
}
set target [median_arrival $ungated_registers]
set groups {}
foreach group [split_gates $entries] {
    set x [expr {[tcl::mathop::+ {*}[lmap entry $group { lindex $entry 0 }]] / [llength $group] * $dbu}]
    set y [expr {[tcl::mathop::+ {*}[lmap entry $group { lindex $entry 1 }]] / [llength $group] * $dbu}]
    set latency [expr {[tcl::mathfunc::max {*}[lmap entry $group { lindex $entry 2 }]] / 1000.0}]
    lappend groups [list [expr {$target - $latency - [earliest_reach $x $y]}] $group]
}
set groups [lmap entry [lsort -real -index 0 $groups] { lindex $entry 1 }]
foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap entry $group { lindex $entry 0 }]] / [llength $group] * $dbu}]
    set y [expr {[tcl::mathop::+ {*}[lmap entry $group { lindex $entry 1 }]] / [llength $group] * $dbu}]
    set best_reach inf
    dict for {name arrival} $tree_arrival {
        if {[dict exists $taps_on_net $name] && [dict get $taps_on_net $name] >= $core_taps_per_net} continue
        lassign [nearest_net [list [$block findNet $name]] $x $y] net distance pin_x pin_y
        set reach [expr {$arrival + $core_feed_wire_delay * $distance / $dbu / 1000.0}]
        if {$reach < $best_reach} {
            set best_reach $reach
            set source [list $net $arrival $pin_x $pin_y [expr {$distance / $dbu}]]
        }
    }
    lassign $source net arrival pin_x pin_y distance
    dict incr taps_on_net [$net getName]
    set master [expr {$distance > $core_gate_long_tap ? $long_tap_buffer : $tap_buffer}]
    if {$tap_inputs} {
        set net [add_clock_cell $tap_input_buffer core_tap_input$index $net core_tap_input_net$index $pin_x $pin_y]
    }
    set tap_net [add_clock_cell $master core_gate_tap$index $net core_gate_tap_net$index $pin_x $pin_y]
    # A block that sets core_tap_repeat_length puts repeaters of the long tap's size along a tap wire
    # longer than that, evenly, so that the gates' clock pins keep their slew.
    if {[info exists core_tap_repeat_length] && $distance > $core_tap_repeat_length} {
        set spans [expr {int(ceil($distance / $core_tap_repeat_length))}]
        for {set step 1} {$step < $spans} {incr step} {
            set share [expr {double($step) / $spans}]
            set tap_net [add_clock_cell $long_tap_buffer core_tap_repeater${index}_$step $tap_net core_tap_repeater_net${index}_$step \
                [expr {$pin_x + $share * ($x - $pin_x)}] [expr {$pin_y + $share * ($y - $pin_y)}]]
        }
    }
    set gates [lmap entry $group { lindex $entry 3 }]
    foreach gate $gates {
        move_pin [$gate findITerm CLK] $tap_net
    }
    lappend taps core_gate_tap$index $gates
    puts [format "Core tree: gate tap %d, %d gates at %.0f %.0f um, %.3f to %.3f ns beneath, on %s at %.3f ns, %.0f um away" \
        $index [llength $gates] [expr {$x / $dbu}] [expr {$y / $dbu}] \
        [tcl::mathfunc::min {*}[lmap gate $gates { dict get $feed_latency $gate }]] \
        [tcl::mathfunc::max {*}[lmap gate $gates { dict get $feed_latency $gate }]] [$net getName] $arrival $distance]
    incr index
}
global_connect
legalize

# TRIMS
# A tap whose gates' registers all come early gets a delay cell at its input a pass, timed in place,
# until its latest gate is within the tolerance of the ungated registers' median, and each gate then
# gets its own for the rest. A trim changes the load of the tree net that it stands on, and so the
# median, so a feed that has come more than core_trim_removal late since loses its last trim. A
# block that sets core_trim_overshoot gives no feed a trim that leaves it later than that.
proc latest_gate {gates} {
    global feeds
    tcl::mathfunc::max {*}[lmap gate $gates { mean_arrival [dict get $feeds $gate] }]
}
set trims {}
proc trim_feed {pin late measure prefix} {
    global trims core_trim_tolerance core_trim_cells core_trim_removal core_trim_overshoot
    set name [get_full_name $pin]
    if {$late > $core_trim_removal && [dict exists $trims $name] && [llength [dict get $trims $name]]} {
        set kept [dict get $trims $name]
        undo_buffer [lindex $kept end]
        dict set trims $name [lrange $kept 0 end-1]
        return 1
    }
    if {$late >= -$core_trim_tolerance} { return 0 }
    set overshoot [expr {[info exists core_trim_overshoot] ? $core_trim_overshoot : ""}]
    set buffer [pad_input $pin $core_trim_cells [expr {-$late}] $measure $prefix $overshoot]
    if {$buffer eq ""} { return 0 }
    dict lappend trims $name $buffer
    return 1
}
# The gated registers aim core_gate_bias before the median, the amount by which routing later moved
# the tap-fed registers against the ungated ones in this layout.
for {set pass 0} {$pass < $core_trim_passes} {incr pass} {
    estimate_parasitics -placement
    set target [expr {[median_arrival $ungated_registers] - $core_gate_bias}]
    set changed 0
    foreach {tap gates} $taps {
        incr changed [trim_feed [get_pins $tap/A] [expr {[latest_gate $gates] - $target}] [list latest_gate $gates] core_tap_trim]
    }
    dict for {gate pins} $feeds {
        set kept [$gate isDoNotTouch]
        $gate setDoNotTouch 0
        incr changed [trim_feed [clock_pin $gate] [expr {[mean_arrival $pins] - $target}] [list mean_arrival $pins] core_trim]
        $gate setDoNotTouch $kept
    }
    puts [format "Core tree: trim pass %d, ungated median %.3f ns, %d feeds trimmed" $pass $target $changed]
    if {$changed == 0} break
    legalize
}
foreach {tap gates} $taps {
    puts [format "Core tree: %s at %.3f ns, gates' registers %.3f to %.3f ns on average" $tap \
        [get_property [get_pins $tap/X] arrival_max_rise] \
        [tcl::mathfunc::min {*}[lmap gate $gates { mean_arrival [dict get $feeds $gate] }]] \
        [tcl::mathfunc::max {*}[lmap gate $gates { mean_arrival [dict get $feeds $gate] }]]]
}

# FINE TRIMS
# A delay cell adds at least 0.18 ns, so a gate still off the median by more than the fine tolerance
# tries its own size and the size of the first cell of its tree, each step 0.02 to 0.1 ns, and keeps
# the pair nearest the median whose slews stay within the tree's.
# A block that sets core_trim_sizing then swaps the last trim of each feed still off the median for
# the delay cell or clock buffer that brings it nearest, in steps of 0.02 to 0.1 ns that the delay
# cells alone lack. Taps go first, since each moves all its gates.
# A block that sets core_fine_after_branches runs both again once the SRAM branches hang on the
# trunk (see flow/cts.tcl).
proc register_slew {pins} {
    tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin slew_max_rise }]
}
proc fine_trims {} {
    global ungated_registers core_gate_bias feeds core_fine_tolerance core_fine_slew trims taps
    global core_trim_cells core_trim_sizing
    estimate_parasitics -placement
    set target [expr {[median_arrival $ungated_registers] - $core_gate_bias}]
    set sized 0
    dict for {gate pins} $feeds {
        set offset [expr {[mean_arrival $pins] - $target}]
        if {abs($offset) <= $core_fine_tolerance} continue
        set first [[lindex [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0] getInst]
        set slew_limit [expr {max($core_fine_slew, [register_slew $pins])}]
        set kept [list [$gate getMaster] [$first getMaster]]
        set best [list [expr {abs($offset)}] {*}$kept]
        $gate setDoNotTouch 0
        foreach gate_master [size_choices [$gate getMaster]] {
            $gate swapMaster $gate_master
            foreach first_master [size_choices [lindex $kept 1]] {
                $first swapMaster $first_master
                estimate_parasitics -placement
                set trial [expr {abs([mean_arrival $pins] - $target)}]
                if {$trial < [lindex $best 0] && [register_slew $pins] <= $slew_limit} {
                    set best [list $trial $gate_master $first_master]
                }
            }
        }
        $gate swapMaster [lindex $best 1]
        $first swapMaster [lindex $best 2]
        $gate setDoNotTouch 1
        if {[lindex $best 1] ne [lindex $kept 0] || [lindex $best 2] ne [lindex $kept 1]} {
            incr sized
            puts [format "Core tree: gate %s %+.3f ns, takes %s and %s below it, %.3f ns off" [$gate getName] $offset \
                [[lindex $best 1] getName] [[lindex $best 2] getName] [lindex $best 0]]
        }
    }
    puts "Core tree: $sized gates sized"

    if {[info exists core_trim_sizing] && $core_trim_sizing} {
        set resized 0
        foreach round {taps gates} {
            estimate_parasitics -placement
            set target [expr {[median_arrival $ungated_registers] - $core_gate_bias}]
            set feed_list {}
            if {$round eq "taps"} {
                foreach {tap gates} $taps { lappend feed_list [get_full_name [get_pins $tap/A]] [list latest_gate $gates] }
            } else {
                dict for {gate pins} $feeds { lappend feed_list [get_full_name [clock_pin $gate]] [list mean_arrival $pins] }
            }
            foreach {name measure} $feed_list {
                if {![dict exists $trims $name] || ![llength [dict get $trims $name]]} continue
                set offset [expr {[{*}$measure] - $target}]
                if {abs($offset) <= $core_fine_tolerance} continue
                set trim [[ord::get_db_block] findInst [lindex [dict get $trims $name] end]]
                set kept [$trim getMaster]
                set best [list [expr {abs($offset)}] $kept]
                $trim setDoNotTouch 0
                foreach cell $core_trim_cells {
                    $trim swapMaster [[ord::get_db] findMaster $cell]
                    estimate_parasitics -placement
                    set trial [expr {abs([{*}$measure] - $target)}]
                    if {$trial < [lindex $best 0]} { set best [list $trial [$trim getMaster]] }
                }
                $trim swapMaster [lindex $best 1]
                $trim setDoNotTouch 1
                if {[lindex $best 1] ne $kept} {
                    incr resized
                    puts [format "Core tree: trim %s of %s %+.3f ns, takes %s, %.3f ns off" [$trim getName] $name $offset \
                        [[lindex $best 1] getName] [lindex $best 0]]
                }
            }
        }
        puts "Core tree: $resized trims resized"
        legalize
    }
}
fine_trims

# GATE LIST
estimate_parasitics -placement
set arrivals [lsort -real [lmap pin $ungated_registers { get_property $pin arrival_max_rise }]]
puts [format "Core tree: ungated registers at %.3f to %.3f ns, median %.3f ns" [lindex $arrivals 0] [lindex $arrivals end] \
    [lindex $arrivals [expr {[llength $arrivals] / 2}]]]
dict for {gate pins} $feeds {
    set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
    puts [format "Core gate: %s at %.3f ns, %.3f ns beneath, %d registers at %.3f to %.3f ns" [$gate getName] \
        [get_property [clock_pin $gate] arrival_max_rise] [dict get $feed_latency $gate] [llength $pins] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
