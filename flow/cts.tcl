set timing_corners {slow fast}
source flow/setup.tcl
read_db $build/3_place.odb
hook_design_settings
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/legalize.tcl
source flow/fanout_tree.tcl
source flow/clock_edits.tcl

# FUNCTIONAL MODE
# The trees are built in functional mode alone. With shift mode loaded the builder also buffers
# scan_clk, without regard to the trees behind the muxes, and a call in shift mode rebuilds every
# functional tree as one scan_clk tree.
set_mode func
set mode func
source flow/constraints.tcl

# CLOCK ROOTS
# Each clock mux moves beside its own clock pin, so that every tree starts at its pin and the lane
# and fabric trees start beside their registers.
set clock_roots {u_core_clock_mux core_clk u_lane0_clock_mux lane0_clk u_lane1_clock_mux lane1_clk
    u_lane2_clock_mux lane2_clk u_lane3_clock_mux lane3_clk u_hclk_clock_mux hclk}
set die [$block getDieArea]
foreach {mux port} $clock_roots {
    set box [[$block findBTerm $port] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set offset [expr {round($clock_root_offset * $dbu)}]
    if {[$box yMin] == [$die yMin]} {
        set y [expr {[$box yMax] + $offset}]
    } elseif {[$box yMax] == [$die yMax]} {
        set y [expr {[$box yMin] - $offset}]
    } elseif {[$box xMin] == [$die xMin]} {
        set x [expr {[$box xMax] + $offset}]
    } else {
        set x [expr {[$box xMin] - $offset}]
    }
    [$block findInst $mux.u_cell] setLocation $x $y
}

# CLOCK GATES
# Each gate drives a tree of its own, which the builder makes beneath it and balances against the
# ungated registers. A gate whose registers spread wider than one subtree reaches is copied, and
# each copy stands at the middle of its share.
proc split_by_place {loads} {
    global clock_gate_span dbu
    set xs [lmap load $loads { lindex $load 0 }]
    set ys [lmap load $loads { lindex $load 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] == 1 || $width + $height <= $clock_gate_span * $dbu} {
        return [list $loads]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
    set half [expr {[llength $sorted] / 2}]
    concat [split_by_place [lrange $sorted 0 $half-1]] [split_by_place [lrange $sorted $half end]]
}

set gate_master [[ord::get_db] findMaster $clock_gate_master]
set gates {}
set sram_gates {}
foreach inst [$block getInsts] {
    if {![string match *sdlclkp* [[$inst getMaster] getName]] || [is_spare $inst]} continue
    set sram_pin NULL
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq $sram_master} { set sram_pin $iterm }
    }
    if {$sram_pin eq "NULL"} {
        lappend gates $inst
    } else {
        lappend sram_gates [list $inst $sram_pin]
    }
}

# SRAM CLOCK GATES
# Each gate stands outside the halo beside its macro's clock pin and drives that pin alone. Its own
# clock pin gets a branch after the tree is built (see below).
foreach entry $sram_gates {
    lassign $entry gate iterm
    if {[llength [[[$gate findITerm GCLK] getNet] getITerms]] != 2} {
        error "[$gate getName] drives more than its SRAM clock pin"
    }
    $gate swapMaster $gate_master
    lassign [$iterm getAvgXY] found x y
    set macro [[$iterm getInst] getBBox]
    set offset [expr {round(($macro_halo + $sram_gate_offset) * $dbu)}]
    set distances [list [expr {$x - [$macro xMin]}] [expr {[$macro xMax] - $x}] [expr {$y - [$macro yMin]}] [expr {[$macro yMax] - $y}]]
    switch [lsearch $distances [tcl::mathfunc::min {*}$distances]] {
        0 { set x [expr {[$macro xMin] - $offset - [[$gate getBBox] getDX]}] }
        1 { set x [expr {[$macro xMax] + $offset}] }
        2 { set y [expr {[$macro yMin] - $offset - [[$gate getBBox] getDY]}] }
        3 { set y [expr {[$macro yMax] + $offset}] }
    }
    # The legalizer moved gates that stood in a channel mouth's blockage up to 165 um from their pins,
    # so each gate takes a free row site at its place, the nearest along the row with two sites clear
    # on each side, and keeps it.
    set status PLACED
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x >= [$box xMax]} continue
        lassign [$row getOrigin] row_x row_y
        set site_width [[$row getSite] getWidth]
        set width [[$gate getMaster] getWidth]
        set height [[$gate getMaster] getHeight]
        set near {}
        foreach inst [$block getInsts] {
            if {$inst eq $gate} continue
            set other [$inst getBBox]
            if {[$other xMax] < $x - 40 * $site_width - $width || [$other xMin] > $x + 40 * $site_width + $width ||
                [$other yMax] <= $row_y || [$other yMin] >= $row_y + $height} continue
            lappend near [list [$other xMin] [$other xMax]]
        }
        set base [expr {$row_x + round(double($x - $row_x) / $site_width) * $site_width}]
        foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 8 -8 10 -10 12 -12 16 -16 20 -20 24 -24 30 -30} {
            set left [expr {$base + $step * $site_width}]
            if {$left < [$box xMin] || $left + $width > [$box xMax]} continue
            set clear 1
            foreach span $near {
                lassign $span other_left other_right
                if {$other_right > $left - 2 * $site_width && $other_left < $left + $width + 2 * $site_width} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                set x $left
                set y $row_y
                $gate setOrient [$row getOrient]
                set status FIRM
                break
            }
        }
        break
    }
    $gate setLocation $x $y
    $gate setPlacementStatus $status

    # The router may reach the pin from met4 with nothing below met4 to join it to the gate, which
    # broke sign-off's side-area antenna limit once on an SRAM clock pin. A diode beside the pin
    # protects it.
    lassign [$iterm getAvgXY] found pin_x pin_y
    set diode [odb::dbInst_create $block [[ord::get_db] findMaster $antenna_diode] sram_clock_diode[lsearch $sram_gates $entry]]
    [$diode findITerm DIODE] connect [$iterm getNet]
    $diode setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
    $diode setPlacementStatus PLACED
    $diode setDoNotTouch 1
}
puts "SRAM clock gates: [llength $sram_gates]"
set gated_nets {}
foreach gate $gates {
    $gate swapMaster $gate_master
    set gated_net [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$gated_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set box [[$iterm getInst] getBBox]
        lappend loads [list [$box xMin] [$box yMin] $iterm]
    }
    set copy 0
    foreach group [split_by_place $loads] {
        if {$copy == 0} {
            set driver $gate
            set net $gated_net
        } else {
            set driver [odb::dbInst_create $block $gate_master [$gate getName]_copy$copy]
            foreach pin {CLK GATE SCE} {
                [$driver findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block [$gated_net getName]_copy$copy]
            [$driver findITerm GCLK] connect $net
            if {[$gate getRegion] ne "NULL"} { [$gate getRegion] addInst $driver }
        }
        set sum_x 0
        set sum_y 0
        foreach load $group {
            lassign $load x y iterm
            if {$copy > 0} {
                $iterm disconnect
                $iterm connect $net
            }
            incr sum_x $x
            incr sum_y $y
        }
        $driver setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $driver setPlacementStatus PLACED
        # The builder balances each subtree against the gate's own delay, which a later resize
        # would change.
        $driver setDoNotTouch 1
        lappend gated_nets [$net getName]
        incr copy
    }
}
puts "Clock gates: [llength $gates] gates, [llength $gated_nets] with copies"
global_connect
legalize

# The builder would move each mux toward the middle of its registers. The core mux then stood near
# the die centre, its pin net took two inverters, and the tree ran up from the south pin and down
# again to the south registers, so the muxes stay at their pins for the build.
foreach {mux port} $clock_roots {
    [$block findInst $mux.u_cell] setPlacementStatus FIRM
}
estimate_parasitics -placement

# CLOCK TREES
# Built with the SRAM clock pins on it, the core tree reached them about 0.08 ns before the
# registers on average and set its skew. The pins leave the core net for the build and join the
# register tree afterwards.
# The SRAM pins now stand behind their gates, and the gates' clock pins leave the core net instead:
# balanced as plain sinks, each would put its SRAM pin a gate's delay after the registers.
set core_net [[[$block findInst u_core_clock_mux.u_cell] findITerm X] getNet]
set sram_clock_pins {}
foreach entry $sram_gates {
    lassign $entry gate iterm
    set clock_pin [$gate findITerm CLK]
    if {[$clock_pin getNet] ne $core_net} {
        error "[$gate getName] is not clocked from the core clock mux"
    }
    $clock_pin disconnect
    lappend sram_clock_pins [list $clock_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# The lane bands are fences, and the builder puts new cells on legal sites only, so with the bands
# in place every lane tree stood in the channel tops below its band, up to 500 um from its
# registers. The bands are lifted for the build and set again afterwards, and every tree cell that
# stands in a band joins it.
set lane_bands {}
foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    lappend lane_bands [list [$region getName] [$region getRegionType] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$region getRegionInsts]]
    odb::dbRegion_destroy $region
}
source flow/core_trunk.tcl
foreach {mux port} $clock_roots {
    [$block findInst $mux.u_cell] setPlacementStatus PLACED
}

foreach band $lane_bands {
    lassign $band name type box members
    lassign $box x0 y0 x1 y1
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    foreach inst $members {
        $region addInst $inst
    }
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getRegion] ne "NULL" || ![string match clkbuf_* [$inst getName]]} continue
        lassign [$inst getLocation] x y
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            $region addInst $inst
            incr joined
        }
    }
    puts "Clock tree: $joined tree cells stand in $name"
}

source flow/core_feeds.tcl

# SRAM CLOCK PINS
# Each SRAM gate's clock pin gets a branch of its own, three buffers from a trunk net of the
# registers' edge (see below). Branches fed from the nets above the leaves loaded those nets, and
# with the gated trees their registers and the far pins came up to 0.13 ns after the rest at ss,
# which set the core skew.


lassign [lmap cell $sram_clock_branch { [ord::get_db] findMaster $cell }] sram_tap_master sram_wire_master sram_pin_master
set sram_inverter_master [[ord::get_db] findMaster $sram_tap_inverter]
set sram_long_wire_master [[ord::get_db] findMaster $sram_clock_long_wire_cell]

# Branches are fed from the trunk, where one more small buffer input hardly moves the heavy nets, and
# not from the nets above the leaves, whose registers it slowed. Only nets of the registers' own
# edge and well ahead of them qualify, and delay cells then bring each pin to the registers.
estimate_parasitics -placement
set register_pins [lmap pin [all_registers -clock core_clk -clock_pins] {
    if {[[[$block findITerm [get_full_name $pin]] getInst] getMaster] eq $sram_master} continue
    set pin
}]
proc register_median {} {
    global register_pins
    set arrivals [lsort -real [lmap pin $register_pins { get_property $pin arrival_max_rise }]]
    lindex $arrivals [expr {[llength $arrivals] / 2}]
}
set target [register_median]
set trunk_nets {}
set pending [list [list $core_net 0]]
while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net inversions
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {clkbuf|clkinv} $master] || [string match core_* [$inst getName]]} continue
        set out [output_net $inst]
        if {$out eq "NULL"} continue
        set flips [expr {$inversions + [regexp {clkinv} $master]}]
        lappend pending [list $out $flips]
        set output_pin [get_pins [$inst getName]/[[[$out getFirstOutput] getMTerm] getName]]
        set arrival [get_property $output_pin [expr {$flips % 2 ? "arrival_max_fall" : "arrival_max_rise"}]]
        if {$arrival <= $target - $sram_clock_lead - $sram_gate_delay} {
            lappend trunk_nets [list $out $arrival [expr {$flips % 2}]]
        }
    }
}
# Every gate gets a branch, since a leaf net would bring its SRAM pin a gate's delay late. The trunk
# net must lead the median by the branch, its wire and the gate, and of the nets early enough the one
# that leads least, a wire's length costed as delay, feeds the branch.
proc branch_source {x y} {
    global trunk_nets target sram_clock_lead sram_gate_delay sram_clock_lead_per_mm dbu core_feed_distance_cost
    set best [list NULL inf 0 0]
    set best_score inf
    set least_late [list NULL inf 0 0]
    set least_lateness inf
    foreach entry $trunk_nets {
        lassign $entry net arrival inverted
        lassign [nearest_net [list $net] $x $y] found distance pin_x pin_y
        set millimetres [expr {$distance / $dbu / 1000.0}]
        set lead [expr {$sram_clock_lead + $sram_gate_delay + $sram_clock_lead_per_mm * $millimetres}]
        set lateness [expr {$arrival + $lead - $target}]
        set score [expr {-$lateness + $core_feed_distance_cost * $millimetres}]
        if {$lateness <= 0 && $score < $best_score} {
            set best_score $score
            set best [list $net $distance $pin_x $pin_y $inverted $arrival]
        }
        if {$lateness < $least_lateness} {
            set least_lateness $lateness
            set least_late [list $net $distance $pin_x $pin_y $inverted $arrival]
        }
    }
    # Where no net is early enough, the one that comes least late feeds the branch.
    if {[lindex $best 0] eq "NULL"} { return $least_late }
    return $best
}
set index 0
set sram_gate_pins {}
foreach entry $sram_clock_pins {
    lassign $entry iterm pin_name
    lassign [$iterm getAvgXY] found x y
    lassign [branch_source $x $y] net distance tap_x tap_y inverted arrival
    # A net of the falling edge is tapped by an inverter.
    set tap [add_clock_cell [expr {$inverted ? $sram_inverter_master : $sram_tap_master}] sram_clock_tap$index $net \
        sram_clock_tap_net$index $tap_x $tap_y]
    # A branch of over sram_clock_long_wire drives its wire with the stronger cell, within the slew limit.
    set wire_master [expr {$distance > $sram_clock_long_wire * $dbu ? $sram_long_wire_master : $sram_wire_master}]
    set wire [add_clock_cell $wire_master sram_clock_wire$index $tap sram_clock_wire_net$index $tap_x $tap_y]
    # A block that sets sram_branch_repeat_length puts repeaters of the long wire's cell evenly along a
    # branch longer than that, so that the pin driver keeps its input slew within the limit.
    if {[info exists sram_branch_repeat_length] && $distance > $sram_branch_repeat_length * $dbu} {
        set spans [expr {int(ceil($distance / $dbu / $sram_branch_repeat_length))}]
        for {set step 1} {$step < $spans} {incr step} {
            set share [expr {double($step) / $spans}]
            set wire [add_clock_cell $sram_long_wire_master sram_clock_repeater${index}_$step $wire sram_clock_repeater_net${index}_$step \
                [expr {$tap_x + $share * ($x - $tap_x)}] [expr {$tap_y + $share * ($y - $tap_y)}]]
        }
    }
    set leaf_net [add_clock_cell $sram_pin_master sram_clock_driver$index $wire sram_clock_net$index $x $y]
    $iterm connect $leaf_net
    set gate_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    puts [format "SRAM clock: %s, gate %s, gets a branch from %s at %.3f ns, %.0f um away" $pin_name [[$iterm getInst] getName] \
        [$net getName] $arrival [expr {$distance / $dbu}]]
    lappend sram_gate_pins $pin_name $gate_pin
    incr index
}
global_connect
legalize
estimate_parasitics -placement
foreach {pin_name gate_pin} $sram_gate_pins {
    puts [format "SRAM clock: %s at %.3f ns before padding" $pin_name [get_property [get_pins $pin_name] arrival_max_rise]]
}

# SRAM PIN TRIMS
# A pin later than sram_retap_lateness after the registers' median moves its tap one trunk stage earlier,
# to the nearest pin of the net above its tap's net. An early pin tries its branch's wire and pin
# drivers at other sizes, which differ by 0.03 to 0.09 ns, each timed in place, and keeps the best
# whose slews stay within sram_branch_max_slew. A pin still early gets a delay cell at its gate's
# clock pin, and the next pass sizes the drivers again.
proc tap_source {index} {
    [[[ord::get_db_block] findInst sram_clock_tap$index] findITerm A] getNet
}
proc retap {index net} {
    global block sram_tap_master sram_inverter_master trunk_parity
    set old [$block findInst sram_clock_tap$index]
    set output_net [[cell_pin $old 1] getNet]
    lassign [[cell_pin [$block findInst sram_clock_wire$index] 0] getAvgXY] found x y
    odb::dbInst_destroy $old
    lassign [nearest_net [list $net] $x $y] net distance tap_x tap_y
    set tap [odb::dbInst_create $block [expr {[dict get $trunk_parity [$net getName]] ? $sram_inverter_master : $sram_tap_master}] sram_clock_tap$index]
    [cell_pin $tap 0] connect $net
    [cell_pin $tap 1] connect $output_net
    $tap setLocation [expr {round($tap_x)}] [expr {round($tap_y)}]
    $tap setPlacementStatus PLACED
    [$block findInst sram_clock_wire$index] setLocation [expr {round($tap_x)}] [expr {round($tap_y)}]
}
proc sram_offset {pin_name} {
    expr {[get_property [get_pins $pin_name] arrival_max_rise] - [register_median]}
}
set trunk_parity [dict create [$core_net getName] 0]
foreach entry $trunk_nets {
    lassign $entry net arrival inverted
    dict set trunk_parity [$net getName] $inverted
}
set pending [list $core_net]
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || ![regexp {clkbuf|clkinv} $master] || [string match core_* [$inst getName]]} continue
        set out [output_net $inst]
        if {$out eq "NULL" || [dict exists $trunk_parity [$out getName]]} continue
        dict set trunk_parity [$out getName] [expr {[dict get $trunk_parity [$net getName]] ^ [string match *clkinv* $master]}]
        lappend pending $out
    }
}
set driver_masters [lmap cell $sram_driver_sizes { [ord::get_db] findMaster $cell }]
set wire_masters [lmap cell $sram_wire_sizes { [ord::get_db] findMaster $cell }]

# Sizes the wire and pin drivers of a branch for the offset nearest zero within the slew limit, and
# gives that offset.
proc size_branch {index pin_name gate_pin} {
    global block wire_masters driver_masters sram_branch_max_slew
    set wire [$block findInst sram_clock_wire$index]
    set pin_driver [$block findInst sram_clock_driver$index]
    estimate_parasitics -placement
    set best [list [expr {abs([sram_offset $pin_name])}] [$wire getMaster] [$pin_driver getMaster] [sram_offset $pin_name]]
    foreach wire_master $wire_masters {
        $wire swapMaster $wire_master
        foreach driver_master $driver_masters {
            $pin_driver swapMaster $driver_master
            estimate_parasitics -placement
            set trial [sram_offset $pin_name]
            set slew [tcl::mathfunc::max {*}[lmap pin [list sram_clock_driver$index/A $gate_pin] {
                get_property [get_pins $pin] slew_max_rise }]]
            if {$slew <= $sram_branch_max_slew && abs($trial) < [lindex $best 0]} {
                set best [list [expr {abs($trial)}] $wire_master $driver_master $trial]
            }
        }
    }
    lassign $best residue wire_master driver_master offset
    $wire swapMaster $wire_master
    $pin_driver swapMaster $driver_master
    return $offset
}

set sram_delays {}
set sram_settled {}
set sram_retapped {}
set sram_pad_cells {}
for {set pass 0} {$pass < $sram_trim_passes} {incr pass} {
    estimate_parasitics -placement
    set changed 0
    set index 0
    foreach {pin_name gate_pin} $sram_gate_pins {
        set offset [sram_offset $pin_name]
        set delays [expr {[dict exists $sram_delays $index] ? [dict get $sram_delays $index] : {}}]
        set gate [$block findInst [file dirname $gate_pin]]
        if {abs($offset) <= $sram_clock_tolerance || [dict exists $sram_settled $index]} {
            incr index
            continue
        }
        # A pin that a delay cell made late is sized again, and loses the cell if still late. It keeps its
        # best size from then on.
        if {$offset > $sram_clock_tolerance && [llength $delays]} {
            set offset [size_branch $index $pin_name $gate_pin]
            if {$offset > 2 * $sram_clock_tolerance} {
                set removed [[[$block findInst [lindex $delays end]] getMaster] getName]
                $gate setDoNotTouch 0
                undo_buffer [lindex $delays end]
                $gate setDoNotTouch 1
                dict set sram_delays $index [lrange $delays 0 end-1]
                set offset [size_branch $index $pin_name $gate_pin]
                # A block that sets sram_repad pads a pin still early again with the cells smaller than
                # the one taken out, and settles it only when none is left.
                set smaller [lrange $core_trim_cells [expr {[lsearch -exact $core_trim_cells $removed] + 1}] end]
                if {[info exists sram_repad] && $sram_repad && $offset < -$sram_clock_tolerance && [llength $smaller]} {
                    dict set sram_pad_cells $index $smaller
                } else {
                    dict set sram_settled $index 1
                }
                puts [format "SRAM clock: %s, delay cell taken out, %+.3f ns" $pin_name $offset]
            }
            incr changed
            incr index
            continue
        }
        set offset [size_branch $index $pin_name $gate_pin]
        if {$offset < -$sram_clock_tolerance} {
            # Still early: the largest delay cell at the gate's clock pin that does not overshoot, or
            # else the smallest, whose overshoot the next pass takes back by faster drivers.
            $gate setDoNotTouch 0
            set pad_cells [expr {[dict exists $sram_pad_cells $index] ? [dict get $sram_pad_cells $index] : $core_trim_cells}]
            set buffer [pad_input [get_pins $gate_pin] $pad_cells [expr {-$offset}] [list sram_offset $pin_name] sram_clock_delay]
            if {$buffer eq ""} {
                set buffer sram_clock_delay$trim_index
                set_dont_touch [insert_buffer -buffer_cell [lindex $pad_cells end] -load_pins [get_pins $gate_pin] \
                    -buffer_name $buffer -net_name ${buffer}_net]
                set buffer [get_name [get_cells $buffer*]]
                incr trim_index
            }
            $gate setDoNotTouch 1
            dict lappend sram_delays $index $buffer
            puts [format "SRAM clock: %s %+.3f ns after sizing, gate clock pin takes %s" $pin_name $offset $buffer]
            incr changed
        } elseif {$offset > $sram_retap_lateness && ![llength $delays] && ![dict exists $sram_retapped $index]} {
            # Late at the fastest sizes: the tap moves one trunk stage earlier, once, and later passes
            # size and pad the branch again.
            set source [tap_source $index]
            set driver [$source getFirstOutput]
            if {$driver ne "NULL" && [[cell_pin [$driver getInst] 0] getNet] ne "NULL" &&
                [dict exists $trunk_parity [[[cell_pin [$driver getInst] 0] getNet] getName]]} {
                set upper [[cell_pin [$driver getInst] 0] getNet]
                retap $index $upper
                [$block findInst sram_clock_wire$index] swapMaster $sram_long_wire_master
                puts [format "SRAM clock: %s %+.3f ns after sizing, tap moves from %s to %s" $pin_name $offset [$source getName] [$upper getName]]
                incr changed
            }
            dict set sram_retapped $index 1
        }
        incr index
    }
    if {$changed == 0} break
    global_connect
    legalize
}

# The legalizer after repair once pushed a branch's pin driver 44 um from its gate through a
# crowded corner, and its SRAM pin came 0.19 ns later than trimmed, so the pin drivers keep their
# trimmed places.
for {set index 0} {$index < [llength $sram_gate_pins] / 2} {incr index} {
    [$block findInst sram_clock_driver$index] setPlacementStatus FIRM
}

# The branches load the trunk nets that they hang on, and in the square layout they moved the
# ungated median 0.035 ns later, and the registers beneath the most loaded net 0.06 ns, after the
# gates were trimmed to it. A block that sets core_fine_after_branches sizes the gates and their
# last trims again for the median that the branches leave.
if {[info exists core_fine_after_branches] && $core_fine_after_branches} {
    fine_trims
}

# Repair after the tree would resize the branches and gates out of balance, and resized cells of the
# register tree put its registers up to 0.1 ns apart before routing.
set_dont_touch [get_cells -quiet sram_clock_*]
set pending [list $core_net]
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {clkbuf|clkinv|clkdlybuf|sdlclkp} [[$inst getMaster] getName]]} continue
        $inst setDoNotTouch 1
        lappend pending [[cell_pin $inst 1] getNet]
    }
}
foreach entry $sram_gates {
    [lindex $entry 0] setDoNotTouch 1
}
foreach {pin_name gate_pin} $sram_gate_pins {
    puts [format "SRAM clock: %s at %.3f ns at %s, median register %.3f ns, gate clock %.3f ns" $pin_name \
        [get_property [get_pins $pin_name] arrival_max_rise] $slow_corner $target [get_property [get_pins $gate_pin] arrival_max_rise]]
}

# SCAN CLOCK
# In shift mode scan_clk runs through all six clock muxes. Repeaters carry it from its pin to each
# mux, and the branches to the shorter lane and fabric trees get delay cells until the registers
# of every domain see scan_clk about when the core's do. Each tree's delay from its mux to its
# registers is read first, in functional mode.
estimate_parasitics -placement
set tree_delay {}
foreach {mux port} $clock_roots {
    set late [lmap pin [all_registers -clock $port -clock_pins] { get_property $pin arrival_max_rise }]
    set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
    dict set tree_delay $mux [expr {$mean - [get_property [get_pins $mux.u_cell/X] arrival_max_rise]}]
}

# Placement buffered scan_clk without a clock, so those repeaters are taken off first.
set scan_port [$block findBTerm scan_clk]
set scan_net [$scan_port getNet]
lassign [repeated_loads $scan_net] loads inverted_loads repeaters
set mux_selects [lsort [lmap {mux port} $clock_roots { string cat $mux.u_cell/A1 }]]
set load_names [lsort [lmap iterm $loads { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]]
if {$load_names ne $mux_selects || [llength $inverted_loads]} {
    error "scan_clk reaches $load_names and [llength $inverted_loads] inverted loads, not the six clock muxes alone"
}
foreach iterm $loads {
    $iterm disconnect
}
foreach inst $repeaters {
    set net [output_net $inst]
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && [llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
}
# Cells and nets take different names, since a netlist reader refuses a cell named like a net.
set root [odb::dbInst_create $block [[ord::get_db] findMaster $scan_clock_root] scan_clk_root_buffer]
set root_net [odb::dbNet_create $block scan_clk_root_net]
[$root findITerm A] connect $scan_net
[$root findITerm X] connect $root_net
set box [$scan_port getBBox]
lassign [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMax] + round($clock_root_offset * $dbu)}]] root_x root_y
$root setLocation $root_x $root_y
$root setPlacementStatus PLACED
set step [expr {round($scan_clock_step * $dbu)}]
foreach {mux port} $clock_roots {
    set select [[$block findInst $mux.u_cell] findITerm A1]
    set box [[$select getInst] getBBox]
    set mux_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set mux_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set rise [expr {abs($mux_y - $root_y)}]
    set length [expr {$rise + abs($mux_x - $root_x)}]
    set net $root_net
    for {set index 1} {$index * $step < $length} {incr index} {
        set distance [expr {$index * $step}]
        if {$distance <= $rise} {
            set x $root_x
            set y [expr {$root_y + ($mux_y > $root_y ? $distance : -$distance)}]
        } else {
            set x [expr {$root_x + ($mux_x > $root_x ? 1 : -1) * ($distance - $rise)}]
            set y $mux_y
        }
        set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $scan_clock_repeater] scan_clk_${mux}_repeater$index]
        [$repeater findITerm A] connect $net
        set net [odb::dbNet_create $block scan_clk_${mux}_net$index]
        [$repeater findITerm X] connect $net
        $repeater setLocation $x $y
        $repeater setPlacementStatus PLACED
    }
    $select connect $net
}
global_connect
legalize

# The branches are timed in shift mode, and each early branch gets one more delay cell a pass.
source flow/modes.tcl
for {set pass 0} {$pass < $scan_clock_passes} {incr pass} {
    estimate_parasitics -placement
    set arrival {}
    foreach {mux port} $clock_roots {
        dict set arrival $mux [expr {[get_property [get_pins $mux.u_cell/A1] arrival_max_rise] + [dict get $tree_delay $mux]}]
    }
    set latest [tcl::mathfunc::max {*}[dict values $arrival]]
    set padded 0
    foreach {mux port} $clock_roots {
        set short [expr {$latest - [dict get $arrival $mux]}]
        if {$short < $scan_clock_tolerance} continue
        set cell [expr {$short > $scan_clock_coarse ? $scan_clock_delay : $scan_clock_fine}]
        insert_buffer -buffer_cell $cell -load_pins [get_pins $mux.u_cell/A1] \
            -buffer_name scan_clk_${mux}_delay -net_name scan_clk_${mux}_delay_net
        incr padded
    }
    puts "Scan clock pass $pass: [join [lmap {mux time} $arrival { format "%s %.2f" $mux $time }] {, }]"
    if {$padded == 0} break
    legalize
}
# In functional mode the branches are data nets with slack, which timing repair would strip of
# their delay cells, so the cells are kept as built.
set_dont_touch [get_cells scan_clk_*]

# CONSTRAINTS AFTER THE TREE
# The port delays now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
set ::lane_reserve 1
source flow/modes.tcl
estimate_parasitics -placement
set stage clock_tree
source flow/report_clocks.tcl

# REPAIR
# Setup and hold are repaired at the slow and the fast corner of both modes at once.
with_test_ports_free { repair_design }
repair_timing -setup -setup_margin $setup_margin
with_gray_buses_open { repair_timing -hold -hold_margin $hold_margin {*}$hook_hold_options }
# The slack beyond the setup margin goes to smaller cells, for area and power.
repair_timing -recover_power 100 -setup_margin $setup_margin
legalize
check_placement

# RESULTS
estimate_parasitics -placement
set stage cts
source flow/report_timing.tcl
source flow/report_clocks.tcl
set_mode func
source flow/spare_clocks.tcl

# SKEW TARGETS
# Each tree is measured at ss as the clock report measures the routed layout, the latest late
# arrival less the earliest early one. Routing has moved skew by up to 0.13 ns, so a tree that
# misses its target stops the flow here, where it is cheap to build again.
set_mode func
set missed {}
foreach {clock target} $clock_skew_targets {
    set earliest inf
    set latest -inf
    foreach pin [all_registers -clock $clock -clock_pins] {
        with_output_to_variable text { report_arrival -scene $slow_corner -digits 4 $pin }
        if {![regexp [format {\(%s \^\) r (\S+):(\S+)} $clock] $text -> early late]} {
            error "no rising edge of $clock at [get_full_name $pin]"
        }
        set earliest [expr {min($earliest, $early)}]
        set latest [expr {max($latest, $late)}]
    }
    set skew [expr {$latest - $earliest}]
    set result [expr {$skew <= $target ? "met" : "MISSED"}]
    puts [format "Clock tree: %s insertion %.3f ns, skew %.3f ns at %s, target %.2f ns, %s" \
        $clock $latest $skew $slow_corner $target $result]
    if {$result ne "met"} { lappend missed $clock }
}
if {[llength $missed]} {
    write_def $build/4_cts_missed.def
    error "clock trees over their skew target at $slow_corner: $missed"
}
write_db $build/4_cts.odb
write_def $build/4_cts.def
