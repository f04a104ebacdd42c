set timing_corners {slow fast}
source flow/setup.tcl
read_db $build/5_2_route.odb
hook_design_settings
set block [ord::get_db_block]
set ::clock_tree_built 1
set ::lane_reserve 1
source flow/modes.tcl
source flow/legalize.tcl
source flow/clock_edits.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/sram_inputs.tcl

# CHANGES
# Only new and resized cells may move, and every net whose pins changed loses its wires.
set touched_nets {}
set moved_cells {}
set sram_eco_delays {}
proc eco_hold_buffer {pin_name cell} {
    global block touched_nets moved_cells
    set pin [get_pins $pin_name]
    set index [llength $moved_cells]
    lappend touched_nets [get_name [get_nets -of_objects $pin]]
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name eco_hold$index -net_name eco_hold_net$index]
    lappend moved_cells [get_name $buffer]
    lappend touched_nets [get_name [get_nets -of_objects $pin]]
}
proc eco_resize {instance cell} {
    global touched_nets moved_cells
    replace_cell $instance $cell
    lappend moved_cells $instance
    foreach pin [get_pins -of_objects [get_cells $instance]] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} { lappend touched_nets [get_name $net] }
    }
}

global_route -start_incremental
source flow/eco_changes.tcl

# SLEW REPAIR
# A few nets of the routed design exceed the slew limit on their extracted wires alone, most of them
# hold buffers on nets that only shift mode drives. Limits are repaired once more on the extraction,
# and every cell that is new or resized, here or in the setup repair below, joins the changes.
source flow/extract.tcl
set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# SRAM CLOCK PINS
# The branches of the SRAM clock gates were balanced on placement estimates, and routed branches came
# up to 0.31 ns early. On the extracted wires an SRAM pin more than the tolerance off the registers'
# median at ss has its branch's drivers sized again, and then gets the delay cell at its gate's clock
# pin that comes nearest the median, or loses the one that this stage gave it, and the changed nets
# are routed again with the rest. This comes ahead of the hold repair, which then sees the SRAM
# inputs as clocked.
# Both modes are loaded, so the arrival is read from the functional scene at ss.
proc core_arrival {pin} {
    global slow_corner
    with_output_to_variable text { report_arrival -scene $slow_corner -digits 4 $pin }
    if {![regexp {\(core_clk \^\) r \S+:(\S+)} $text -> late]} {
        error "no rising edge of core_clk at [get_full_name $pin]"
    }
    return $late
}
# A block that sets eco_sram_driver_fit sizes an SRAM pin driver only to cells that fit on its site
# from the tree stage, between its neighbours in the row. A driver widened past them and let move took
# the nearest free site 111 um away in the 1.6:1 layout, and its pin came 0.09 ns later than timed.
proc driver_fits {driver cell} {
    global block
    if {![info exists ::eco_sram_driver_fit] || !$::eco_sram_driver_fit} { return 1 }
    set box [$driver getBBox]
    set x0 [$box xMin]
    set x1 [expr {$x0 + [[[ord::get_db] findMaster $cell] getWidth]}]
    set y0 [$box yMin]
    set y1 [$box yMax]
    foreach inst [$block getInsts] {
        if {$inst eq $driver} continue
        set other [$inst getBBox]
        if {[$other xMax] > $x0 && [$other xMin] < $x1 && [$other yMax] > $y0 && [$other yMin] < $y1} { return 0 }
    }
    if {[[$block getCoreArea] xMax] < $x1} { return 0 }
    return 1
}
# Sizes an SRAM branch's wire and pin drivers for the pin's arrival nearest the median, each pair timed
# in place on the extracted wires, within the slew limit. A block that sets sram_gate_sizes also tries
# the gate at those sizes, which move the pin by 0.02 to 0.1 ns where a delay cell adds 0.17 ns or
# more, with the SRAM pin's slew kept within the fine trims' figure or its own.
proc size_sram_branch {gate pin target} {
    global sram_wire_sizes sram_driver_sizes sram_branch_max_slew core_fine_slew
    set pin_driver [[[[$gate findITerm CLK] getNet] getFirstOutput] getInst]
    while {[regexp {^sram_clock_(eco_)?delay} [$pin_driver getName]]} {
        set pin_driver [[[[$pin_driver findITerm A] getNet] getFirstOutput] getInst]
    }
    if {![string match sram_clock_driver* [$pin_driver getName]]} return
    set wire [[[[$pin_driver findITerm A] getNet] getFirstOutput] getInst]
    if {![regexp {^sram_clock_(wire|repeater)} [$wire getName]]} return
    $wire setDoNotTouch 0
    $pin_driver setDoNotTouch 0
    set gate_kept [[$gate getMaster] getName]
    set gate_sizes [list $gate_kept]
    set wire_sizes $sram_wire_sizes
    # A branch whose tap moved up keeps the long-wire size, which the gate sizes are tried with too.
    if {[info exists ::sram_gate_sizes]} {
        set gate_sizes $::sram_gate_sizes
        set wire_sizes [lsort -unique [list [[$wire getMaster] getName] {*}$sram_wire_sizes]]
    }
    set pin_slew [expr {max($core_fine_slew, [get_property $pin slew_max_rise])}]
    $gate setDoNotTouch 0
    set kept [list [[$wire getMaster] getName] [[$pin_driver getMaster] getName] $gate_kept]
    set best [list [expr {abs([core_arrival $pin] - $target)}] {*}$kept]
    foreach gate_cell $gate_sizes {
        if {$gate_cell ne [[$gate getMaster] getName]} { replace_cell [$gate getName] $gate_cell }
        foreach wire_cell $wire_sizes {
            replace_cell [$wire getName] $wire_cell
            foreach driver_cell $sram_driver_sizes {
                if {$driver_cell ne [lindex $kept 1] && ![driver_fits $pin_driver $driver_cell]} continue
                replace_cell [$pin_driver getName] $driver_cell
                set miss [expr {abs([core_arrival $pin] - $target)}]
                set slew [tcl::mathfunc::max {*}[lmap name [list [$pin_driver getName]/A [$gate getName]/CLK] {
                    get_property [get_pins $name] slew_max_rise }]]
                if {$slew <= $sram_branch_max_slew && $miss < [lindex $best 0] &&
                    ($gate_cell eq $gate_kept || [get_property $pin slew_max_rise] <= $pin_slew)} {
                    set best [list $miss $wire_cell $driver_cell $gate_cell]
                }
            }
        }
    }
    replace_cell [$wire getName] [lindex $kept 0]
    replace_cell [$pin_driver getName] [lindex $kept 1]
    if {$gate_kept ne [[$gate getMaster] getName]} { replace_cell [$gate getName] $gate_kept }
    if {[lindex $best 1] ne [lindex $kept 0]} { eco_resize [$wire getName] [lindex $best 1] }
    if {[lindex $best 2] ne [lindex $kept 1]} {
        eco_resize [$pin_driver getName] [lindex $best 2]
        # The pin driver keeps its site from the tree stage, and a wider size once overlapped a tap
        # there. A block that sets eco_sram_driver_moves lets a resized driver move to a free site.
        if {[info exists ::eco_sram_driver_moves] && $::eco_sram_driver_moves} { $pin_driver setPlacementStatus PLACED }
    }
    if {[lindex $best 3] ne $gate_kept} {
        eco_resize [$gate getName] [lindex $best 3]
        uplevel 1 [list lappend changes "gate takes [lindex $best 3]"]
    }
    if {[lrange $best 1 2] ne [lrange $kept 0 1]} { uplevel 1 [list lappend changes "takes [join [lrange $best 1 2] { and }]"] }
    $wire setDoNotTouch 1
    $pin_driver setDoNotTouch 1
    $gate setDoNotTouch 1
}
proc pad_sram_clocks {} {
    uplevel #0 {
        set_mode func
        set sram_pins {}
        set register_arrivals {}
        foreach pin [all_registers -clock core_clk -clock_pins] {
            set iterm [$block findITerm [get_full_name $pin]]
            if {[[[$iterm getInst] getMaster] getName] eq $sram_master} {
                lappend sram_pins $pin
            } else {
                lappend register_arrivals [core_arrival $pin]
            }
        }
        set register_arrivals [lsort -real $register_arrivals]
        set target [lindex $register_arrivals [expr {[llength $register_arrivals] / 2}]]
        foreach pin $sram_pins {
            set gate [[[[$block findITerm [get_full_name $pin]] getNet] getFirstOutput] getInst]
            if {![string match *sdlclkp* [[$gate getMaster] getName]]} {
                error "[get_full_name $pin] is not driven by its clock gate"
            }
            set arrival [core_arrival $pin]
            if {abs($arrival - $target) <= $sram_clock_tolerance} continue
            set gate_pin [get_pins [$gate getName]/CLK]
            set changes {}
            # A late pin loses the delay cell in front of its gate, the tree stage's or this stage's.
            set driver [[[$gate findITerm CLK] getNet] getFirstOutput]
            if {$arrival > $target + $sram_clock_tolerance && $driver ne "NULL" &&
                [regexp {^sram_clock_(eco_)?delay} [[$driver getInst] getName]]} {
                set name [[$driver getInst] getName]
                lappend touched_nets [get_name [get_nets -of_objects $gate_pin]]
                $gate setDoNotTouch 0
                undo_buffer $name
                $gate setDoNotTouch 1
                set sram_eco_delays [lsearch -all -inline -not -exact $sram_eco_delays $name]
                lappend changes "loses $name"
            }
            size_sram_branch $gate $pin $target
            # Still early: the delay cell at the gate's clock pin that comes nearest the median, tried
            # in place
            set short [expr {$target - [core_arrival $pin]}]
            if {$short > $sram_clock_tolerance} {
                set before [core_arrival $pin]
                set best_cell ""
                set best_miss $short
                foreach cell $sram_eco_delay_cells {
                    set name sram_clock_eco_delay_trial
                    $gate setDoNotTouch 0
                    set buffer [insert_buffer -buffer_cell $cell -load_pins $gate_pin -buffer_name $name -net_name ${name}_net]
                    set miss [expr {abs([core_arrival $pin] - $target)}]
                    undo_buffer [get_name $buffer]
                    $gate setDoNotTouch 1
                    if {$miss < $best_miss} {
                        set best_miss $miss
                        set best_cell $cell
                    }
                }
                if {$best_cell ne ""} {
                    set name sram_clock_eco_delay[llength [get_cells -quiet sram_clock_eco_delay*]]
                    set net [get_name [get_nets -of_objects $gate_pin]]
                    $gate setDoNotTouch 0
                    set buffer [insert_buffer -buffer_cell $best_cell -load_pins $gate_pin -buffer_name $name -net_name ${name}_net]
                    $gate setDoNotTouch 1
                    set_dont_touch $buffer
                    lappend sram_eco_delays [get_name $buffer]
                    lappend touched_nets $net [get_name [get_nets -of_objects $gate_pin]]
                    lappend changes "gets $best_cell"
                    size_sram_branch $gate $pin $target
                } else {
                    # No cell alone comes nearer, so the smallest one is tried with the drivers sized
                    # again after it, and kept if the pair comes nearer. A block that sets
                    # sram_eco_pair_cells tries every delay cell so, from the smallest up, and keeps
                    # the first pair that comes nearer.
                    set candidates [lindex $sram_eco_delay_cells end]
                    if {[info exists sram_eco_pair_cells] && $sram_eco_pair_cells} {
                        set candidates [lreverse $sram_eco_delay_cells]
                    }
                    foreach cell $candidates {
                        set name sram_clock_eco_delay[llength [get_cells -quiet sram_clock_eco_delay*]]
                        set net [get_name [get_nets -of_objects $gate_pin]]
                        $gate setDoNotTouch 0
                        set buffer [insert_buffer -buffer_cell $cell -load_pins $gate_pin -buffer_name $name -net_name ${name}_net]
                        $gate setDoNotTouch 1
                        size_sram_branch $gate $pin $target
                        if {abs([core_arrival $pin] - $target) < $short} {
                            set_dont_touch $buffer
                            lappend sram_eco_delays [get_name $buffer]
                            lappend touched_nets $net [get_name [get_nets -of_objects $gate_pin]]
                            lappend changes "gets $cell"
                            break
                        }
                        $gate setDoNotTouch 0
                        undo_buffer [get_name $buffer]
                        $gate setDoNotTouch 1
                        size_sram_branch $gate $pin $target
                    }
                }
            }
            if {![llength $changes]} continue
            puts [format "ECO: %s at %.3f ns, median register %.3f ns, %s, now %.3f ns" [get_full_name $pin] $arrival $target \
                [join $changes ", "] [core_arrival $pin]]
        }
    }
}

# CORE MUX
# A block that sets eco_core_mux_cell gives the core clock mux that size of the same kit mux here,
# behind trees that were balanced with it as built, so that every core sink comes earlier by about
# the same amount.
if {[info exists eco_core_mux_cell]} {
    set mux [$block findInst u_core_clock_mux.u_cell]
    set kept [$mux isDoNotTouch]
    $mux setDoNotTouch 0
    eco_resize u_core_clock_mux.u_cell $eco_core_mux_cell
    $mux setDoNotTouch $kept
    puts "ECO: core clock mux takes $eco_core_mux_cell"
}
pad_sram_clocks

# REGISTER GATES
# Routing moved the registers behind a gate by up to 0.15 ns against the rest of its clock's. A core
# or lane gate whose sampled
# registers lie more than the tolerance off the median on the extracted wires takes the gate and
# first-cell sizes that bring them nearest the median, each pair timed in place. Sizing leaves the
# nets as extracted, where a cell taken out or put in left its nets' timing unreliable until routed
# again (a gate read 0.38 ns later after losing a delay cell).
proc gate_registers {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {clkbuf|clkinv} [[$inst getMaster] getName]]} {
            lappend pins {*}[gate_registers [[cell_pin $inst 1] getNet]]
        } else {
            lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    return $pins
}
proc sample_late {pins {clock core_clk}} {
    set sample [lrange $pins 0 2]
    expr {[tcl::mathop::+ {*}[lmap pin $sample { clock_late $pin $clock }]] / [llength $sample]}
}
proc size_gate {gate pins target clock} {
    global eco_gate_max_slew
    set first [[lindex [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} { set iterm } else continue }] 0] getInst]
    set kept [list [[$gate getMaster] getName] [[$first getMaster] getName]]
    set slew_limit [expr {max($eco_gate_max_slew, [tcl::mathfunc::max {*}[lmap pin [lrange $pins 0 2] { get_property $pin slew_max_rise }]])}]
    set best [list [expr {abs([sample_late $pins $clock] - $target)}] {*}$kept]
    set first_kept [$first isDoNotTouch]
    $first setDoNotTouch 0
    foreach gate_master [size_choices [$gate getMaster]] {
        replace_cell [$gate getName] [$gate_master getName]
        foreach first_master [size_choices [$first getMaster]] {
            replace_cell [$first getName] [$first_master getName]
            set miss [expr {abs([sample_late $pins $clock] - $target)}]
            set slew [tcl::mathfunc::max {*}[lmap pin [lrange $pins 0 2] { get_property $pin slew_max_rise }]]
            if {$miss < [lindex $best 0] - 0.005 && $slew <= $slew_limit} {
                set best [list $miss [$gate_master getName] [$first_master getName]]
            }
        }
    }
    replace_cell [$gate getName] [lindex $kept 0]
    replace_cell [$first getName] [lindex $kept 1]
    if {[lindex $best 1] ne [lindex $kept 0]} { eco_resize [$gate getName] [lindex $best 1] }
    if {[lindex $best 2] ne [lindex $kept 1]} { eco_resize [$first getName] [lindex $best 2] }
    $first setDoNotTouch $first_kept
    if {[lrange $best 1 2] ne $kept} { uplevel 1 [list lappend changes "takes [join [lrange $best 1 2] { and }]"] }
}
# A gate still off its median after sizing, whose clock pin hangs on a trim of the tree stage, tries
# that trim at each size of the trim cells. A trim at the far end of a long tap carries that tap's
# wire, and its size moves the gate by up to 0.1 ns where the gate itself is at its largest size.
proc size_trim {gate pins target clock} {
    global core_trim_cells eco_gate_max_slew eco_tap_trims
    set driver [[[$gate findITerm CLK] getNet] getFirstOutput]
    if {$driver eq "NULL"} return
    # A block that sets eco_tap_trims also tries the trim in front of a tap that feeds this gate alone.
    set tap [$driver getInst]
    if {[info exists eco_tap_trims] && $eco_tap_trims && [string match core_gate_tap* [$tap getName]]} {
        set loads [lmap iterm [[$driver getNet] getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        if {[llength $loads] != 1} return
        set driver [[[$tap findITerm A] getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match core_tap_trim* [[$driver getInst] getName]]} return
    } elseif {![string match core_trim* [$tap getName]]} return
    set trim [[$driver getInst] getName]
    set kept [get_property [get_cells $trim] ref_name]
    set slew_limit [expr {max($eco_gate_max_slew, [tcl::mathfunc::max {*}[lmap pin [lrange $pins 0 2] { get_property $pin slew_max_rise }]])}]
    set best [list [expr {abs([sample_late $pins $clock] - $target)}] $kept]
    set inst [[ord::get_db_block] findInst $trim]
    set trim_kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach cell $core_trim_cells {
        replace_cell $trim $cell
        set miss [expr {abs([sample_late $pins $clock] - $target)}]
        set slew [tcl::mathfunc::max {*}[lmap pin [lrange $pins 0 2] { get_property $pin slew_max_rise }]]
        if {$miss < [lindex $best 0] - 0.005 && $slew <= $slew_limit} {
            set best [list $miss $cell]
        }
    }
    replace_cell $trim $kept
    if {[lindex $best 1] ne $kept} {
        eco_resize $trim [lindex $best 1]
        uplevel 1 [list lappend changes "its trim $trim takes [lindex $best 1]"]
    }
    $inst setDoNotTouch $trim_kept
}
proc trim_gates {} {
    uplevel #0 {
        set_mode func
        set targets {}
        foreach clock {core_clk lane0_clk lane1_clk lane2_clk lane3_clk} {
            set arrivals [lsort -real [lmap pin [all_registers -clock $clock -clock_pins] {
                if {[get_property [get_cells -of_objects $pin] ref_name] eq $sram_master} continue
                clock_late $pin $clock
            }]]
            dict set targets $clock [lindex $arrivals [expr {[llength $arrivals] / 2}]]
        }
        set trimmed 0
        foreach gate [$block getInsts] {
            if {![string match *sdlclkp* [[$gate getMaster] getName]] || [string match "${spare_prefix}_*" [$gate getName]]} continue
            if {[[$gate findITerm CLK] getNet] eq "NULL"} continue
            set pins [gate_registers [[$gate findITerm GCLK] getNet]]
            if {![llength $pins] || [get_property [get_cells -of_objects [lindex $pins 0]] ref_name] eq $sram_master} continue
            # The gate's clock is the one whose rising edge reaches its registers; the fabric's gates have none of these.
            set clock ""
            foreach name [dict keys $targets] {
                if {![catch {clock_late [lindex $pins 0] $name}]} {
                    set clock $name
                    break
                }
            }
            if {$clock eq ""} continue
            set target [dict get $targets $clock]
            set arrival [sample_late $pins $clock]
            if {abs($arrival - $target) <= $eco_gate_tolerance} continue
            set changes {}
            set kept [$gate isDoNotTouch]
            $gate setDoNotTouch 0
            size_gate $gate $pins $target $clock
            if {abs([sample_late $pins $clock] - $target) > $eco_gate_tolerance} {
                size_trim $gate $pins $target $clock
            }
            $gate setDoNotTouch $kept
            if {![llength $changes]} continue
            incr trimmed
            puts [format "ECO: gate %s at %.3f ns, median %s register %.3f ns, %s, now %.3f ns" [$gate getName] $arrival $clock $target \
                [join $changes ", "] [sample_late $pins $clock]]
        }
        puts "ECO: $trimmed register gates trimmed"
    }
}
trim_gates

# EARLY CORE LEAVES
# A block that sets eco_core_leaf_lead gives each leaf of the core register tree whose registers come
# more than that before the median the size that brings its earliest register nearest the median,
# within the fine trims' register slew or its own. Routing leaves a few short leaves that far ahead,
# and the first of them sets the core skew alone. A delay cell put in on the extracted wires read
# 0.24 ns or more there, so the leaves are only sized.
proc size_core_leaves {} {
    uplevel #0 {
        set_mode func
        set leaves {}
        set arrivals {}
        foreach pin [all_registers -clock core_clk -clock_pins] {
            set iterm [$block findITerm [get_full_name $pin]]
            if {[[[$iterm getInst] getMaster] getName] eq $sram_master} continue
            lappend arrivals [core_arrival $pin]
            set driver [[[$iterm getNet] getFirstOutput] getInst]
            if {[string match clkbuf_leaf_* [$driver getName]] && [regexp {clkinv|clkbuf} [[$driver getMaster] getName]]} {
                dict lappend leaves [$driver getName] $pin
            }
        }
        set arrivals [lsort -real $arrivals]
        set target [lindex $arrivals [expr {[llength $arrivals] / 2}]]
        set sized 0
        dict for {name pins} $leaves {
            set early [tcl::mathfunc::min {*}[lmap pin $pins { core_arrival $pin }]]
            if {$target - $early <= $eco_core_leaf_lead} continue
            set driver [$block findInst $name]
            set kept [[$driver getMaster] getName]
            set slew_limit [expr {max($core_fine_slew, [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin slew_max_rise }]])}]
            set best [list [expr {$target - $early}] $kept]
            $driver setDoNotTouch 0
            foreach master [size_choices [$driver getMaster]] {
                replace_cell $name [$master getName]
                set miss [expr {abs([tcl::mathfunc::min {*}[lmap pin $pins { core_arrival $pin }]] - $target)}]
                set slew [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin slew_max_rise }]]
                if {$miss < [lindex $best 0] && $slew <= $slew_limit} { set best [list $miss [$master getName]] }
            }
            replace_cell $name $kept
            if {[lindex $best 1] ne $kept} {
                eco_resize $name [lindex $best 1]
                incr sized
                puts [format "ECO: core leaf %s, registers from %.3f ns, median %.3f ns, takes %s, now from %.3f ns" $name $early $target \
                    [lindex $best 1] [tcl::mathfunc::min {*}[lmap pin $pins { core_arrival $pin }]]]
            }
            $driver setDoNotTouch 1
        }
        puts "ECO: $sized core leaves sized"
    }
}
if {[info exists eco_core_leaf_lead]} { size_core_leaves }

# LANE BRANCHES
# Most registers of a lane sit behind its eight gates, and the builder can leave the rest a buffer
# level apart from them. For each clock in a block's eco_lane_clocks, a branch of the lane tree that
# reaches its registers through no gate takes a clock buffer in front or none, and the sizes of its
# first cell and of its leaves, that bring its registers inside the gated registers' span, or nearest
# it, within the fine trims' register slew. A delay cell adds 0.12 ns or more there. Each leaf is
# then sized alone once more.
proc gated_below {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match *sdlclkp* $master]} { return 1 }
        if {[regexp {clkbuf|clkinv} $master] && [gated_below [[cell_pin $inst 1] getNet]]} { return 1 }
    }
    return 0
}
proc ungated_branches {net} {
    set branches {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {clkbuf|clkinv} [[$inst getMaster] getName]]} continue
        set output [[cell_pin $inst 1] getNet]
        if {[gated_below $output]} {
            lappend branches {*}[ungated_branches $output]
        } else {
            lappend branches $inst
        }
    }
    return $branches
}
# How far the registers lie outside the span, and then from its middle
proc lane_offset {pins clock span} {
    lassign $span low high
    set arrivals [lmap pin $pins { clock_late $pin $clock }]
    set outside [tcl::mathfunc::max 0.0 {*}[lmap arrival $arrivals { expr {max($low - $arrival, $arrival - $high)} }]]
    expr {$outside + 0.001 * [tcl::mathfunc::max {*}[lmap arrival $arrivals { expr {abs($arrival - ($low + $high) / 2)} }]]}
}
proc lane_slew {pins} {
    tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin slew_max_rise }]
}
proc trim_lane_branches {} {
    uplevel #0 {
        set_mode func
        foreach clock $eco_lane_clocks {
            set mux [$block findInst u_[string map {_clk _clock_mux} $clock].u_cell]
            set branches {}
            set ungated {}
            foreach branch [ungated_branches [[cell_pin $mux 1] getNet]] {
                set pins [gate_registers [[cell_pin $branch 1] getNet]]
                lappend branches $branch $pins
                foreach pin $pins { dict set ungated [get_full_name $pin] 1 }
            }
            set gated_pins [lmap pin [all_registers -clock $clock -clock_pins] {
                if {[dict exists $ungated [get_full_name $pin]]} continue
                set pin
            }]
            set arrivals [lsort -real [lmap pin $gated_pins { clock_late $pin $clock }]]
            set target [list [lindex $arrivals 0] [lindex $arrivals end]]
            foreach {branch pins} $branches {
                set before [lane_offset $pins $clock $target]
                set input_pin [get_full_name [get_pins [$branch getName]/[[[cell_pin $branch 0] getMTerm] getName]]]
                set leaves [lsort -unique [lmap pin $pins { [[[$block findITerm [get_full_name $pin]] getNet] getFirstOutput] getInst }]]
                set cells [list $branch {*}$leaves]
                set kept [lmap cell $cells { [$cell getMaster] getName }]
                set slew_limit [expr {max($core_fine_slew, [lane_slew $pins])}]
                set best [list $before {} {*}$kept]
                foreach cell $cells { $cell setDoNotTouch 0 }
                foreach pad_cell [list {} {*}$core_tree_buffer_sizes] {
                    if {$pad_cell ne ""} {
                        set pad [insert_buffer -buffer_cell $pad_cell -load_pins [get_pins $input_pin] -buffer_name lane_trim_trial -net_name lane_trim_trial_net]
                    }
                    foreach branch_master [size_choices [$branch getMaster]] {
                        replace_cell [$branch getName] [$branch_master getName]
                        foreach leaf_master [size_choices [[lindex $leaves 0] getMaster]] {
                            foreach leaf $leaves { replace_cell [$leaf getName] [$leaf_master getName] }
                            set trial [lane_offset $pins $clock $target]
                            if {$trial < [lindex $best 0] && [lane_slew $pins] <= $slew_limit} {
                                set best [list $trial $pad_cell [$branch_master getName] {*}[lrepeat [llength $leaves] [$leaf_master getName]]]
                            }
                        }
                    }
                    if {$pad_cell ne ""} { undo_buffer [get_name $pad] }
                }
                foreach cell $cells master $kept { replace_cell [$cell getName] $master }
                set pad_cell [lindex $best 1]
                if {$pad_cell ne ""} {
                    set net [get_name [get_nets -of_objects [get_pins $input_pin]]]
                    set name lane_trim_eco[llength [get_cells -quiet lane_trim_eco*]]
                    set_dont_touch [insert_buffer -buffer_cell $pad_cell -load_pins [get_pins $input_pin] -buffer_name $name -net_name ${name}_net]
                    lappend touched_nets $net [get_name [get_nets -of_objects [get_pins $input_pin]]]
                }
                foreach cell $cells master $kept chosen [lrange $best 2 end] {
                    if {$chosen ne $master} { eco_resize [$cell getName] $chosen }
                }
                set offset [lane_offset $pins $clock $target]
                foreach leaf $leaves {
                    set leaf_best [list $offset [[$leaf getMaster] getName]]
                    foreach master [size_choices [$leaf getMaster]] {
                        replace_cell [$leaf getName] [$master getName]
                        set trial [lane_offset $pins $clock $target]
                        if {$trial < [lindex $leaf_best 0] && [lane_slew $pins] <= $slew_limit} { set leaf_best [list $trial [$master getName]] }
                    }
                    replace_cell [$leaf getName] [lindex $kept [lsearch -exact $cells $leaf]]
                    if {[lindex $leaf_best 1] ne [lindex $kept [lsearch -exact $cells $leaf]]} { eco_resize [$leaf getName] [lindex $leaf_best 1] }
                    set offset [lindex $leaf_best 0]
                }
                foreach cell $cells { $cell setDoNotTouch 1 }
                puts [format "ECO: %s branch %s, %d registers %.3f ns outside the gated span %.3f to %.3f ns before, %.3f ns after, %s in front, %s, leaves %s" \
                    $clock [$branch getName] [llength $pins] $before {*}$target $offset [expr {$pad_cell ne "" ? $pad_cell : "nothing"}] \
                    [[$branch getMaster] getName] [join [lsort -unique [lmap leaf $leaves { [$leaf getMaster] getName }]] ", "]]
            }
        }
    }
}
if {[info exists eco_lane_clocks]} { trim_lane_branches }

# SRAM OUTPUTS
# Sign-off's extraction gave an SRAM output 28.2 fF against the flow's 20.5 fF, over the view's
# 27.56 fF limit, so the repair below holds SRAM outputs to 0.7 of it.
set sram_outputs [get_pins -of_objects [get_cells -filter "ref_name == $sram_master" *] -filter "direction == output"]
set sram_output_cap [expr {0.7 * 0.02756}]
foreach mode_name {func shift} {
    set_mode $mode_name
    set_max_capacitance $sram_output_cap $sram_outputs
}
set_mode func

# HOLD CELLS NO PATH NEEDS
# Hold cells inserted on earlier estimates can end up on paths with hold to spare. A cell whose worst
# path at every scene keeps the removal margin without the cell's own delay is taken out. A cell
# on no timed path serves nothing and goes too. The slew repair below then sees the nets that the
# removal joined.
set spare_hold_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(eco_)?hold\d+$} $name] || [$inst isDoNotTouch]} continue
    set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set least inf
    foreach scene [get_scenes] {
        foreach path [find_timing_paths -through $output -path_delay min -scenes $scene -group_path_count 1] {
            set previous ""
            set delay ""
            foreach point [get_property $path points] {
                set arrival [get_property $point arrival]
                if {[get_full_name [get_property $point pin]] eq [get_full_name $output]} {
                    set delay [expr {$arrival - $previous}]
                    break
                }
                set previous $arrival
            }
            if {$delay eq ""} { error "the worst hold path through $name does not pass it" }
            set least [expr {min($least, [get_property $path slack] - $delay)}]
        }
    }
    if {$least >= $eco_hold_removal_margin} {
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} { lappend nets [[$iterm getNet] getName] }
        }
        lappend spare_hold_cells $name $nets
    }
}
if {[llength $spare_hold_cells]} {
    set names [dict keys $spare_hold_cells]
    with_gray_buses_open { remove_buffers {*}$names }
    set kept {}
    foreach name $names {
        if {[$block findInst $name] ne "NULL"} {
            lappend kept $name
            continue
        }
        lappend touched_nets {*}[dict get $spare_hold_cells $name]
    }
    puts "ECO: [expr {[llength $names] - [llength $kept]}] hold cells needed by no path at the margin removed, kept by the remover: [llength $kept] $kept"
} else {
    puts "ECO: no hold cell is needed by no path at the margin"
}

with_test_ports_free { repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin }

# SETUP REPAIR
# Global routes read setup up to 0.7 ns worse than the extraction, so the setup margin is repaired
# here, on the extracted wires, where only a few paths still lie under it.
repair_timing -setup -setup_margin $setup_margin {*}$hook_setup_options

# AREA RECOVERY
# A block that sets eco_recover_power gives the slack beyond the setup margin to smaller cells once
# more, on the extracted wires. The repair takes the whole recovery back when it leaves a single
# path short of the margin, as it did by 1 ps in the deep-store layout on the RTL of the ended lane,
# so a recovery that saved nothing runs again to a margin eco_recover_retry_margin wider, twice,
# since a second pass there took the layout from 330,104 to 329,923 um2 of cells (run ended-1).
if {[info exists eco_recover_power]} {
    set area_before [rsz::design_area]
    repair_timing -recover_power $eco_recover_power -setup_margin $setup_margin
    if {[rsz::design_area] >= $area_before} {
        puts "ECO: area recovery taken back, run again to a setup margin of [expr {$setup_margin + $eco_recover_retry_margin}] ns"
        repair_timing -recover_power $eco_recover_power -setup_margin [expr {$setup_margin + $eco_recover_retry_margin}]
        repair_timing -recover_power $eco_recover_power -setup_margin [expr {$setup_margin + $eco_recover_retry_margin}]
    }
}

# HOLD REPAIR
# The extraction reads hold within 0.04 ns of sign-off on ordinary ends, where global routes were up
# to 0.14 ns optimistic, so the last hold repair is made here to a margin of its own. No setup repair
# follows it, and by default it may spend setup slack down to zero. A block that sets
# eco_hold_setup_margin has both hold repairs keep that much setup slack.
set eco_hold_options [list -hold_margin $eco_hold_margin {*}$hook_hold_options]
if {[info exists eco_hold_setup_margin]} {
    lappend eco_hold_options -setup_margin $eco_hold_setup_margin
}
with_gray_buses_open { repair_timing -hold {*}$eco_hold_options }

proc route_changes {} {
    uplevel #0 {
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} continue
            lappend moved_cells $name
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                    lappend touched_nets [[$iterm getNet] getName]
                }
            }
        }
        if {[llength $moved_cells] == 0 && [llength $touched_nets] == 0} {
            global_route -end_incremental
            puts "ECO: no changes, the routed database is kept as it is"
        } else {
            set locked {}
            set released {}
            foreach inst [$block getInsts] {
                if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $moved_cells} {
                    $inst setPlacementStatus LOCKED
                    lappend locked $inst
                } elseif {[info exists eco_release_firm] && $eco_release_firm &&
                          [$inst getPlacementStatus] eq "FIRM" && [$inst getName] in $moved_cells} {
                    $inst setPlacementStatus PLACED
                    lappend released $inst
                }
            }
            legalize
            foreach inst $locked {
                $inst setPlacementStatus PLACED
            }
            foreach inst $released {
                $inst setPlacementStatus FIRM
            }
            foreach name [lsort -unique $touched_nets] {
                set net [$block findNet $name]
                if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            }
            global_connect
            global_route -end_incremental
            detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
            hook_finish_route
            puts "ECO: [llength $moved_cells] cells changed, [llength [lsort -unique $touched_nets]] nets routed again, [detailed_route_num_drvs] violations"
        }

    }
}
route_changes

# SECOND ROUND
# Routing the first round's changes moves the SRAM pins by up to 0.07 ns, so they are measured again
# on the new extraction, trimmed and routed once more, with the hold repair after them. The register
# tree is left as routed: sizing its leaves on the extracted wires moved 73 cells and their nets, and
# the rerouted tree came out 0.15 ns wider than before (run clock-4).
source flow/extract.tcl
set touched_nets {}
set moved_cells {}
set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
pad_sram_clocks
trim_gates

# GRAY BUSES
# Hold repair pads each pointer bit to its own need in shift mode, and in the 1.6:1 layout one bit
# of lane 2's read pointer came 2.2 ns after the others, over the 1.5 ns spread limit. A bit more
# than the aim ahead of its bus's latest gets delay cells at its synchronizer's D pin, each timed
# in place and kept only while the bit stays no later than the latest.
proc data_late {pin} {
    global slow_corner
    with_output_to_variable text { report_arrival -scene $slow_corner -digits 4 $pin }
    set late 0.0
    foreach {-> value} [regexp -all -inline {[rf] \S+:(\S+)} $text] {
        if {[string is double -strict $value]} { set late [expr {max($late, $value)}] }
    }
    return $late
}
set_mode func
set gray_pads 0
foreach lane {0 1 2 3} {
    foreach target [list u_lane${lane}_rx.u_wptr_sync.meta_q u_lane${lane}_rx.u_rptr_sync.meta_q] {
        set pins [get_pins -quiet $target*/D]
        if {[llength $pins] != 4} { error "found [llength $pins] D pins of $target, not 4" }
        set latest [tcl::mathfunc::max {*}[lmap pin $pins { data_late $pin }]]
        foreach pin $pins {
            while {$latest - [data_late $pin] > $gray_spread_aim} {
                set kept ""
                foreach cell $gray_pad_cells {
                    set net [get_name [get_nets -of_objects $pin]]
                    with_gray_buses_open { set buffer [insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name gray_pad -net_name gray_pad_net] }
                    if {[data_late $pin] <= $latest} {
                        set kept $cell
                        lappend touched_nets $net [get_name [get_nets -of_objects $pin]]
                        break
                    }
                    with_gray_buses_open { undo_buffer [get_name $buffer] }
                }
                if {$kept eq ""} break
                incr gray_pads
            }
        }
    }
}
puts "ECO: $gray_pads delay cells on Gray-bus bits"
with_test_ports_free { repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin }
with_gray_buses_open { repair_timing -hold {*}$eco_hold_options }

# SPARE ISLANDS
# A block that sets eco_spare_shift moves each island it names by the offset given in um, rounded to
# whole sites and rows. The island keeps its shape and goes only onto free sites, one site clear of
# every neighbour and outside the SRAM halos, so that no other cell moves, and its tie net is routed
# again with the rest.
if {[info exists eco_spare_shift]} {
    set first_row [lindex [$block getRows] 0]
    set site_step [[$first_row getSite] getWidth]
    set row_height [[$first_row getSite] getHeight]
    set row_orient {}
    foreach row [$block getRows] {
        dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
    }
    set dbu [$block getDefUnits]
    foreach {island offset} $eco_spare_shift {
        lassign $offset shift_x shift_y
        set dx [expr {round($shift_x * $dbu / $site_step) * $site_step}]
        set dy [expr {round($shift_y * $dbu / $row_height) * $row_height}]
        set members [lmap inst [$block getInsts] {
            if {[regexp "^${spare_prefix}_${island}_(\\d+|tie)\$" [$inst getName]]} { set inst } else continue
        }]
        if {[llength $members] == 0} { error "no spare island $island to move" }

        set targets {}
        foreach inst $members {
            set box [$inst getBBox]
            lappend targets [list $inst [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
        }
        set x0 [tcl::mathfunc::min {*}[lmap target $targets { lindex $target 1 }]]
        set y0 [tcl::mathfunc::min {*}[lmap target $targets { lindex $target 2 }]]
        set x1 [tcl::mathfunc::max {*}[lmap target $targets { lindex $target 3 }]]
        set y1 [tcl::mathfunc::max {*}[lmap target $targets { lindex $target 4 }]]
        foreach inst [$block getInsts] {
            if {$inst in $members || ![$inst isPlaced]} continue
            set box [$inst getBBox]
            if {[[$inst getMaster] isBlock]} {
                set margin_x [expr {round($macro_halo * $dbu)}]
                set margin_y $margin_x
            } else {
                set margin_x $site_step
                set margin_y 0
            }
            if {[$box xMax] + $margin_x <= $x0 || [$box xMin] - $margin_x >= $x1 ||
                [$box yMax] + $margin_y <= $y0 || [$box yMin] - $margin_y >= $y1} continue
            foreach target $targets {
                lassign $target member tx0 ty0 tx1 ty1
                if {[$box xMax] + $margin_x > $tx0 && [$box xMin] - $margin_x < $tx1 &&
                    [$box yMax] + $margin_y > $ty0 && [$box yMin] - $margin_y < $ty1} {
                    error "spare island $island cannot move: [$member getName] would meet [$inst getName]"
                }
            }
        }

        foreach target $targets {
            lassign $target inst tx0 ty0
            if {![dict exists $row_orient $ty0]} { error "spare island $island would leave the rows" }
            set status [$inst getPlacementStatus]
            $inst setPlacementStatus PLACED
            $inst setOrient [dict get $row_orient $ty0]
            $inst setLocation $tx0 $ty0
            $inst setPlacementStatus $status
        }
        lappend touched_nets ${spare_prefix}_${island}_low
        puts [format "ECO: spare island %s moved by (%.2f, %.2f) um" $island \
            [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}]]
    }
}
route_changes

# LAST ROUNDS
# A net that the global route led round a full band came out of the router several times as long as
# its estimate, and the slew repair of the second round buffered it without a setup repair after it,
# which left the framer's output path 0.28 ns short at ss. In the square layout the area recovery
# left a pacer register driving 0.89 ns of slew once routed, and the second round's padding left
# an SRAM clock pin 0.092 ns early once routed. While the extraction finds setup missed in a scene,
# a pin over its slew, capacitance or fanout limit, or an SRAM clock pin off the registers' median
# by more than its goal, the SRAM pins are padded and the limits, setup and hold repaired on it,
# and the changes routed again, at most eco_last_rounds times.
source flow/extract.tcl
for {set round 1} {$round <= $eco_last_rounds} {incr round} {
    set missed {}
    foreach scene [lmap scene [get_scenes] { get_name $scene }] {
        foreach path [find_timing_paths -path_delay max -group_path_count 1 -scenes $scene] {
            if {[get_property $path slack] < 0} { lappend missed $scene }
        }
    }
    with_test_ports_free {
        with_output_to_variable limit_text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    }
    set limit_pins [regexp -all -line {VIOLATED} $limit_text]
    set_mode func
    set sram_arrivals {}
    set register_arrivals {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        if {[[[[$block findITerm [get_full_name $pin]] getInst] getMaster] getName] eq $sram_master} {
            lappend sram_arrivals [core_arrival $pin]
        } else {
            lappend register_arrivals [core_arrival $pin]
        }
    }
    set register_arrivals [lsort -real $register_arrivals]
    set median [lindex $register_arrivals [expr {[llength $register_arrivals] / 2}]]
    set sram_off [llength [lmap arrival $sram_arrivals { if {abs($arrival - $median) > $sram_pin_goal} { set arrival } else continue }]]
    if {[llength $missed] == 0 && $limit_pins == 0 && $sram_off == 0} break
    puts "ECO: round $round for setup missed in [llength [lsort -unique $missed]] scenes, $limit_pins pins over their limits and $sram_off SRAM clock pins off the median"
    set touched_nets {}
    set moved_cells {}
    set masters_before [dict create]
    foreach inst [$block getInsts] {
        dict set masters_before [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental
    pad_sram_clocks
    with_test_ports_free { repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin }
    repair_timing -setup -setup_margin $setup_margin {*}$hook_setup_options
    with_gray_buses_open { repair_timing -hold {*}$eco_hold_options }
    route_changes
    source flow/extract.tcl
}

# TIMING
set stage eco
source flow/report_timing.tcl
source flow/report_clocks.tcl
check_antennas -report_file $build/reports/antenna_eco.rpt

write_db $build/5_3_eco.odb
write_def $build/5_3_eco.def
