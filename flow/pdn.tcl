# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# MET5 PHASE
# The met5 pairs land on the lowest vssd1 and vccd1 met4 bars of every turned SRAM. Both
# rows sit a whole number of met5 pitches apart, so one offset serves all eight macros. An
# unturned SRAM's met4 bars run north and south, and every met5 pair crosses them.
if {![info exists sram_turned]} { set sram_turned 1 }
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        set sram_inst $inst
        break
    }
}
set bar_bottom ""
foreach shape [[$sram_inst findITerm vssd1] getGeometries] {
    lassign $shape layer box
    if {[$layer getName] ne "met4" || [$box dx] < [$box dy]} continue
    if {$bar_bottom eq "" || [$box yMin] < [lindex $bar_bottom 0]} {
        set bar_bottom [list [$box yMin] [$box yMax]]
    }
}
if {!$sram_turned} {
    set met5_offset [expr {$met5_pitch / 2}]
} else {
    if {$bar_bottom eq ""} { error "no horizontal met4 vssd1 bar on [$sram_inst getName]" }
    set bar_center [expr {([lindex $bar_bottom 0] + [lindex $bar_bottom 1]) / 2.0 / $dbu}]
    set met5_offset [expr {fmod($bar_center - $core_y0, $met5_pitch)}]
}

# CORE GRID
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $strap_width -pitch $met4_pitch -offset [expr {$met4_pitch / 2}]
add_pdn_stripe -grid core_grid -layer met5 -width $strap_width -pitch $met5_pitch -offset $met5_offset \
    -spacing $met5_pair_spacing -starts_with GROUND
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# SRAM GRID
define_pdn_grid -name sram_grid -macro -cells $sram_master -grid_over_boundary -halo [list $macro_halo]
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen
