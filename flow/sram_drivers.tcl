# SRAM PIN DRIVERS
# Each switching address pin of an SRAM gets a chain of cells of its own between its net and the
# pin, whose last cell stands beside the pin outside the halo. The chains are placed before the
# other cells, on the free sites that the spare islands left, so that each takes the nearest one
# and keeps it, as the SRAM clock gates do. They are fixed and kept from repair, which would
# otherwise size them down or buffer the short nets to the pins. The mask pins are tied high, and
# each keeps a tie cell of its own beside it, which placement gives it.
set tie_masters [lmap pin $tie_pins { lindex [split $pin /] 0 }]
set chain_masters [lmap name $sram_pin_drivers { [ord::get_db] findMaster $name }]
if {[llength [lsearch -all -regexp $sram_pin_drivers {__(clk)?inv_\d+$}]] % 2} {
    error "the SRAM pin driver chain $sram_pin_drivers inverts"
}
set core [$block getCoreArea]
set halo [expr {round($macro_halo * $dbu)}]
set search_span [expr {round($sram_driver_goal * $dbu)}]

# The nearest free site to (x, y) for a cell of the given width, within the goal's distance, with
# one free site to each neighbour as the spare islands keep.
proc nearest_free_site {x y width} {
    global row_ys row_height site_step search_span core
    set best {}
    set best_cost $search_span
    set origin [$core xMin]
    set site_x [expr {$origin + round(double($x - $origin) / $site_step) * $site_step}]
    set row_order [lsort -integer -index 0 [lmap row_y $row_ys { list [expr {abs($row_y - $y)}] $row_y }]]
    foreach entry $row_order {
        lassign $entry row_cost row_y
        if {$row_cost >= $best_cost} break
        for {set step 0} {$step * $site_step + $row_cost < $best_cost} {incr step} {
            set offset [expr {$step * $site_step}]
            foreach left [lsort -unique [list [expr {$site_x - $offset}] [expr {$site_x + $offset}]]] {
                if {$left < [$core xMin] || $left + $width > [$core xMax]} continue
                if {[is_free $row_y [expr {$left - $site_step}] [expr {$left + $width + $site_step}]]} {
                    set best [list $left $row_y]
                    set best_cost [expr {abs($left - $x) + $row_cost}]
                }
            }
            if {[llength $best] && [lindex $best 1] == $row_y} break
        }
    }
    return $best
}

# CHAINS
set chains {}
set tied 0
foreach sram [$block getInsts] {
    if {[[$sram getMaster] getName] ne $sram_master} continue
    set pins [lmap iterm [$sram getITerms] {
        if {![regexp {^(addr0|addr1|wmask0)\[} [[$iterm getMTerm] getName]]} continue
        set iterm
    }]
    if {[llength $pins] != 22} { error "[$sram getName] has [llength $pins] address and mask pins, not 22" }
    set box [$sram getBBox]
    foreach iterm $pins {
        set net [$iterm getNet]
        set source [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$source eq "NULL"} { error "[$sram getName]/[[$iterm getMTerm] getName] has no driver" }
        if {[[[$source getInst] getMaster] getName] in $tie_masters} {
            incr tied
            continue
        }
        set index [llength $chains]
        set cells {}
        set nets {}
        set input $net
        foreach master $chain_masters {
            set cell [odb::dbInst_create $block $master sram_pin_driver${index}_[llength $cells]]
            set output [odb::dbNet_create $block sram_pin_net${index}_[llength $cells]]
            foreach pin [$cell getITerms] {
                if {[$pin isInputSignal]} { $pin connect $input }
                if {[$pin isOutputSignal]} { $pin connect $output }
            }
            lappend cells $cell
            lappend nets $output
            set input $output
        }
        $iterm disconnect
        $iterm connect $input
        foreach object [concat $cells $nets] {
            $object setDoNotTouch 1
        }

        # The side of the macro that the pin lies on, and the way out from it
        lassign [$iterm getAvgXY] found pin_x pin_y
        set pin_x [expr {round($pin_x)}]
        set pin_y [expr {round($pin_y)}]
        set edges [list [expr {$pin_x - [$box xMin]}] [expr {[$box xMax] - $pin_x}] \
            [expr {$pin_y - [$box yMin]}] [expr {[$box yMax] - $pin_y}]]
        set side [lindex {west east south north} [lsearch $edges [tcl::mathfunc::min {*}$edges]]]
        lappend chains [list $iterm $side [lreverse $cells] $input]
    }
}
if {![llength $chains]} { error "no SRAM address pin found to drive" }

# PLACEMENT
# The cells nearest the pins are placed first, all of them, and then each further cell beside the
# one that it drives.
set chain_length [llength $chain_masters]
for {set stage 0} {$stage < $chain_length} {incr stage} {
    foreach chain $chains {
        lassign $chain iterm side cells pin_net
        set sram_box [[$iterm getInst] getBBox]
        set cell [lindex $cells $stage]
        set width [[$cell getMaster] getWidth]
        if {$stage == 0} {
            lassign [$iterm getAvgXY] found pin_x pin_y
            set x [expr {round($pin_x) - $width / 2}]
            set y [expr {round($pin_y) - $row_height / 2}]
            switch $side {
                west { set x [expr {[$sram_box xMin] - $halo - $site_step - $width}] }
                east { set x [expr {[$sram_box xMax] + $halo + $site_step}] }
                south { set y [expr {[$sram_box yMin] - $halo - $row_height}] }
                north { set y [expr {[$sram_box yMax] + $halo}] }
            }
        } else {
            set load [[lindex $cells [expr {$stage - 1}]] getBBox]
            set x [expr {([$load xMin] + [$load xMax] - $width) / 2}]
            set y [$load yMin]
            switch $side {
                west { set x [expr {[$load xMin] - $site_step - $width}] }
                east { set x [expr {[$load xMax] + $site_step}] }
                south { set y [expr {$y - $row_height}] }
                north { set y [expr {$y + $row_height}] }
            }
        }
        set site [nearest_free_site $x $y $width]
        if {![llength $site]} { error "no free site within $sram_driver_goal um for [$cell getName]" }
        lassign $site x y
        $cell setOrient [lindex [dict get $rows $y] 0]
        $cell setLocation $x $y
        $cell setPlacementStatus FIRM
        dict lappend occupied $y [list $x [expr {$x + $width}]]
        # Regions are fences, so a cell inside one joins it.
        foreach region [$block getRegions] {
            set region_box [lindex [$region getBoundaries] 0]
            if {$x >= [$region_box xMin] && $x < [$region_box xMax] && $y >= [$region_box yMin] && $y < [$region_box yMax]} {
                $region addInst $cell
                break
            }
        }
    }
}

# Each pin's driver, counted from its output pin, Manhattan
set pin_distances {}
set chain_area 0.0
foreach chain $chains {
    lassign $chain iterm side cells pin_net
    lassign [$iterm getAvgXY] found pin_x pin_y
    lassign [[$pin_net getFirstOutput] getAvgXY] found driver_x driver_y
    set distance [expr {(abs($pin_x - $driver_x) + abs($pin_y - $driver_y)) / $dbu}]
    set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {$distance > $sram_driver_goal} {
        error "[[lindex $cells 0] getName] stands [format %.1f $distance] um from $pin_name"
    }
    lappend pin_distances $distance
    foreach cell $cells {
        set master [$cell getMaster]
        set chain_area [expr {$chain_area + [$master getWidth] * [$master getHeight] / double($dbu) ** 2}]
    }
}
global_connect
puts [format "SRAM pin drivers: %d pins, %d cells, %.0f um2, %.1f to %.1f um from their pins; %d tied pins" \
    [llength $chains] [expr {[llength $chains] * $chain_length}] $chain_area \
    [tcl::mathfunc::min {*}$pin_distances] [tcl::mathfunc::max {*}$pin_distances] $tied]
