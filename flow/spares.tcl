# SPARE ISLANDS
# Each island is a small block of fixed spare cells for metal-only fixes. Its places follow the
# macros and lane bands, found by query. Every input is tied low by the island's own tie cell and
# every output is left open, so the spares carry no function, no clock and no scan.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} {
    expr {double($value) / [[ord::get_db_block] getDefUnits]}
}

# MACRO COLUMNS AND ROWS
# Lane n's two banks form column n, bank 0 in row 1 (north) and bank 1 in row 2.
set column_box {}
set row_box {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    if {![regexp {u_store(\d)\.u_bank(\d)\.} [$inst getName] -> lane bank]} continue
    set box [$inst getBBox]
    dict set column_box $lane [list [um [$box xMin]] [um [$box xMax]]]
    dict set row_box [expr {$bank + 1}] [list [um [$box yMin]] [um [$box yMax]]]
}
set last_row [dict size $row_box]
if {[dict size $column_box] != 4 || $last_row < 2 || $last_row > 3} {
    error "spare islands need four SRAM columns in two or three rows"
}
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]

# Channel n runs west of column n, and channel 4 east of column 3, each outside the halos.
set channel_span {}
set west $core_left
foreach lane {0 1 2 3} {
    lassign [dict get $column_box $lane] x0 x1
    dict set channel_span $lane [list $west [expr {$x0 - $macro_halo}]]
    set west [expr {$x1 + $macro_halo}]
}
dict set channel_span 4 [list $west $core_right]
# Gap n runs under row n.
set gap_ys {}
for {set row 1} {$row < $last_row} {incr row} {
    dict set gap_ys $row [expr {([lindex [dict get $row_box [expr {$row + 1}]] 1] + [lindex [dict get $row_box $row] 0]) / 2}]
}
set gap_y [dict get $gap_ys 1]
set south_y [expr {($core_bottom + [lindex [dict get $row_box $last_row] 0] - $macro_halo) / 2}]
set north_y [expr {([lindex [dict get $row_box 1] 1] + $macro_halo + [um [$core yMax]]) / 2}]

# ISLAND CENTRES
proc middle {span} {
    expr {([lindex $span 0] + [lindex $span 1]) / 2.0}
}
set island_centre {}
set island_region {}
foreach island $spare_islands {
    if {[regexp {^lane(\d)([we])$} $island -> lane side]} {
        set region [$block findRegion lane${lane}_band]
        if {$region eq "NULL"} { error "no region lane${lane}_band for island $island" }
        set box [lindex [$region getBoundaries] 0]
        set x0 [um [$box xMin]]
        set x1 [um [$box xMax]]
        set share [expr {$side eq "w" ? 0.25 : 0.75}]
        dict set island_centre $island [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]]
        dict set island_region $island $region
    } elseif {$island eq "ne"} {
        set box [lindex [[$block findRegion lane3_band] getBoundaries] 0]
        dict set island_centre $island [list [expr {([um [$box xMax]] + $core_right) / 2}] [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]]
    } elseif {[regexp {^ch(\d)r(\d)([snmc])$} $island -> channel row side]} {
        lassign [dict get $row_box $row] y0 y1
        set share [dict get {s 0.25 n 0.75 m 0.6 c 0.5} $side]
        dict set island_centre $island [list [middle [dict get $channel_span $channel]] [expr {$y0 + $share * ($y1 - $y0)}]]
    } elseif {[regexp {^ch(\d)gap$} $island -> channel]} {
        dict set island_centre $island [list [middle [dict get $channel_span $channel]] $gap_y]
    } elseif {[regexp {^ch(\d)gap(\d)$} $island -> channel gap]} {
        dict set island_centre $island [list [middle [dict get $channel_span $channel]] [dict get $gap_ys $gap]]
    } elseif {[regexp {^gap(\d)c(\d)$} $island -> gap lane]} {
        dict set island_centre $island [list [middle [dict get $column_box $lane]] [dict get $gap_ys $gap]]
    } elseif {[regexp {^gap(\d)c(\d)([we])$} $island -> gap lane side]} {
        lassign [dict get $column_box $lane] x0 x1
        set share [expr {$side eq "w" ? 0.25 : 0.75}]
        dict set island_centre $island [list [expr {$x0 + $share * ($x1 - $x0)}] [dict get $gap_ys $gap]]
    } elseif {[regexp {^ch(\d)(north|south)$} $island -> channel band]} {
        dict set island_centre $island [list [middle [dict get $channel_span $channel]] [set ${band}_y]]
    } elseif {[regexp {^north(\d)$} $island -> lane]} {
        dict set island_centre $island [list [middle [dict get $column_box $lane]] $north_y]
    } elseif {[regexp {^region_(\w+)$} $island -> name]} {
        set region [$block findRegion $name]
        if {$region eq "NULL"} { error "no region $name for island $island" }
        set box [lindex [$region getBoundaries] 0]
        dict set island_centre $island [list [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}] [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]]
    } elseif {[regexp {^gap(\d)$} $island -> lane]} {
        dict set island_centre $island [list [middle [dict get $column_box $lane]] $gap_y]
    } elseif {[regexp {^south(\d)$} $island -> lane]} {
        dict set island_centre $island [list [middle [dict get $column_box $lane]] $south_y]
    } else {
        error "spare island $island has no planned place"
    }
    # Regions are fences, so an island inside one joins it.
    if {![dict exists $island_region $island]} {
        lassign [dict get $island_centre $island] x y
        foreach region [$block getRegions] {
            set box [lindex [$region getBoundaries] 0]
            if {$x > [um [$box xMin]] && $x < [um [$box xMax]] && $y > [um [$box yMin]] && $y < [um [$box yMax]]} {
                dict set island_region $island $region
            }
        }
    }
}

# OCCUPIED SITES
# Taps and macros are in place, and an SRAM counts with its halo. Spares keep one free site
# to every neighbour, which also gives the tie cell the space that the npc.2 rule needs.
set rows {}
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict set rows $y [list [$row getOrient] $x [[$row getBBox] xMax]]
}
set row_ys [lsort -integer [dict keys $rows]]
set row_height [expr {[lindex $row_ys 1] - [lindex $row_ys 0]}]
set site_step [expr {round($site_width * $dbu)}]
set occupied {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    set margin [expr {[[$inst getMaster] isBlock] ? round($macro_halo * $dbu) : 0}]
    foreach y $row_ys {
        if {$y + $row_height <= [$box yMin] - $margin || $y >= [$box yMax] + $margin} continue
        dict lappend occupied $y [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
    }
}
proc is_free {y x0 x1} {
    global occupied
    if {![dict exists $occupied $y]} { return 1 }
    foreach span [dict get $occupied $y] {
        if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} { return 0 }
    }
    return 1
}

# ISLAND CELLS
set tie_master [[ord::get_db] findMaster $spare_tie]
set spare_masters {}
foreach {name count} $spare_mix {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "spare master $name is not in the library" }
    for {set copy 0} {$copy < $count} {incr copy} {
        lappend spare_masters $master
    }
}
set spare_count 0
set spare_area 0.0
foreach island $spare_islands {
    lassign [dict get $island_centre $island] centre_x centre_y
    set name ${spare_prefix}_$island
    set tie [odb::dbInst_create $block $tie_master ${name}_tie]
    set low [odb::dbNet_create $block ${name}_low]
    [$tie findITerm LO] connect $low
    set cells {}
    set index 0
    foreach master $spare_masters {
        set inst [odb::dbInst_create $block $master ${name}_$index]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $low }
        }
        lappend cells $inst
        incr index
    }

    # The cells share the island's rows by width, widest first, and the tie cell stands in the
    # middle of the middle row.
    set target [expr {round($centre_y * $dbu)}]
    set middle_row [lindex $row_ys 0]
    foreach y $row_ys {
        if {abs($y - $target) < abs($middle_row - $target)} { set middle_row $y }
    }
    set first_row [expr {[lsearch -exact $row_ys $middle_row] - $spare_island_rows / 2}]
    set island_rows [lrange $row_ys $first_row [expr {$first_row + $spare_island_rows - 1}]]
    set row_cells [dict create]
    set row_width [dict create]
    foreach y $island_rows {
        dict set row_cells $y {}
        dict set row_width $y 0
    }
    set by_width [lmap entry [lsort -integer -decreasing -index 0 [lmap inst $cells {
        list [[$inst getMaster] getWidth] $inst
    }]] { lindex $entry 1 }]
    foreach inst $by_width {
        set narrowest [lindex $island_rows 0]
        foreach y $island_rows {
            if {[dict get $row_width $y] < [dict get $row_width $narrowest]} { set narrowest $y }
        }
        dict lappend row_cells $narrowest $inst
        dict incr row_width $narrowest [expr {[[$inst getMaster] getWidth] + $site_step}]
    }
    set middle_cells [dict get $row_cells $middle_row]
    set half [expr {[llength $middle_cells] / 2}]
    dict set row_cells $middle_row [concat [lrange $middle_cells 0 $half-1] [list $tie] [lrange $middle_cells $half end]]
    dict incr row_width $middle_row [expr {[$tie_master getWidth] + $site_step}]

    foreach y $island_rows {
        lassign [dict get $rows $y] orient row_x0 row_x1
        set x [expr {round($centre_x * $dbu) - [dict get $row_width $y] / 2}]
        set x [expr {$row_x0 + (($x - $row_x0) / $site_step) * $site_step}]
        foreach inst [dict get $row_cells $y] {
            set width [[$inst getMaster] getWidth]
            while {![is_free $y [expr {$x - $site_step}] [expr {$x + $width + $site_step}]]} {
                incr x $site_step
                if {$x + $width > $row_x1} { error "no room for island $island in the row at [um $y] um" }
            }
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            $inst setDoNotTouch 1
            if {[dict exists $island_region $island]} { [dict get $island_region $island] addInst $inst }
            dict lappend occupied $y [list $x [expr {$x + $width}]]
            set x [expr {$x + $width + $site_step}]
            incr spare_count
            set spare_area [expr {$spare_area + [um $width] * [um [[$inst getMaster] getHeight]]}]
        }
    }
    $low setDoNotTouch 1
    puts [format "Spare island %s: %d cells at (%.1f, %.1f) um" $island [expr {[llength $cells] + 1}] $centre_x $centre_y]
}
global_connect
puts [format "Spare cells: %d islands, %d cells with their tie cells, %.0f um2" [llength $spare_islands] $spare_count $spare_area]
