# LEGALIZING
# Legalizing ignores the soft blockages that kept the placer out of the channel mouths, and cells
# pushed there crowd the routes into the channels. Each legalization therefore sees the mouths as
# hard blockages, which go again afterwards because taps lie under them.
proc legalize {} {
    set block [ord::get_db_block]
    set hard {}
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend hard [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {$::region_join} { join_regions }
    detailed_placement
    foreach blockage $hard {
        odb::dbBlockage_destroy $blockage
    }
}

# REGIONS
# Regions are fences, so a repair buffer that stands inside one joins it before legalizing, or the
# legalizer moves it out and the nets inside the region grow long.
proc join_regions {} {
    set block [ord::get_db_block]
    set boxes [lmap region [$block getRegions] { list $region [lindex [$region getBoundaries] 0] }]
    foreach inst [$block getInsts] {
        if {[$inst getRegion] ne "NULL" || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
        if {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller]} continue
        lassign [$inst getLocation] x y
        foreach entry $boxes {
            lassign $entry region box
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                $region addInst $inst
                break
            }
        }
    }
}

# GRAY BUSES
# The nets from each pointer register through its hold cells to the synchronizer.
proc gray_bus_nets {} {
    set block [ord::get_db_block]
    set nets {}
    foreach inst [$block getInsts] {
        if {![regexp {^u_lane\d_rx\.(write|read)_pointer_q\\?\[\d\\?\](\$\S*)?$} [$inst getName]]} continue
        set pending [list [[$inst findITerm Q] getNet]]
        while {[llength $pending]} {
            set pending [lassign $pending net]
            lappend nets $net
            foreach iterm [$net getITerms] {
                set load [$iterm getInst]
                if {[$iterm isOutputSignal] || [string match gray_split* [$load getName]]} continue
                if {![regexp {__(buf|dlygate|dlymetal|clkdlybuf|clkbuf)} [[$load getMaster] getName]]} continue
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
                }
            }
        }
    }
    return $nets
}

# Hold repair may pad the guarded buses, whose both ends share scan_clk in shift mode, and the pads
# are guarded like the rest.
proc with_gray_buses_open {script} {
    if {!$::gray_bus_guard} {
        uplevel 1 $script
        return
    }
    foreach net [gray_bus_nets] { $net setDoNotTouch 0 }
    uplevel 1 $script
    foreach net [gray_bus_nets] { $net setDoNotTouch 1 }
}
