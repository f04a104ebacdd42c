source flow/setup.tcl
read_verilog $build/synth/$design.v
link_design $design
hook_design_settings
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# SCAN FLOPS
# The swap replaces instances, so the constraints are read after it.
source flow/scan_swap.tcl
source flow/constraints.tcl

# OUTLINE
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$die_width - $core_margin_x}]
set core_y1 [expr {$die_height - $core_margin_y}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set die_x1 $die_width
set die_y1 $die_height
# Turned a quarter, each SRAM is as wide as its LEF outline is tall. A block may keep its SRAMs
# unturned, in more than two rows.
if {![info exists sram_turned]} { set sram_turned 1 }
if {![info exists sram_rows]} { set sram_rows 2 }
set sram [[ord::get_db] findMaster $sram_master]
if {$sram_turned} {
    set macro_width [expr {double([$sram getHeight]) / $dbu}]
    set macro_height [expr {double([$sram getWidth]) / $dbu}]
} else {
    set macro_width [expr {double([$sram getWidth]) / $dbu}]
    set macro_height [expr {double([$sram getHeight]) / $dbu}]
}
set site_width [expr {double([[[[ord::get_db] findMaster $tap_master] getSite] getWidth]) / $dbu}]

initialize_floorplan -site $site -die_area [list 0 0 $die_x1 $die_y1] -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/make_tracks.tcl

# MACROS
proc side_of {inst pin} {
    set box [[$inst findITerm $pin] getBBox]
    set outline [$inst getBBox]
    if {[$box yMin] == [$outline yMin]} { return south }
    if {[$box yMax] == [$outline yMax]} { return north }
    if {[$box xMin] == [$outline xMin]} { return west }
    if {[$box xMax] == [$outline xMax]} { return east }
    error "pin $pin of [$inst getName] is on no edge"
}

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    if {![regexp {u_store(\d)\.u_bank(\d)\.} [$inst getName] -> lane bank]} {
        error "SRAM [$inst getName] belongs to no store bank"
    }
    dict set srams $lane $bank $inst
}
set banks {}
for {set bank 0} {$bank < $sram_rows} {incr bank} { lappend banks $bank }
if {[dict size $srams] != 4 || [llength [concat {*}[dict values $srams]]] != 8 * $sram_rows} {
    error "expected [expr {4 * $sram_rows}] SRAMs in u_store0..3 banks $banks"
}

# Columns sit under their lane's pins with five equal channels. Turned, write sides face ch1 and
# ch3. Unturned, each row's write sides face the band or gap that the block settings name, and
# every control end faces west.
set channel [expr {($core_width - 4 * $macro_width) / 5.0}]
set free_height [expr {$core_height - $sram_rows * $macro_height}]
set north_band [expr {$north_band_share * $free_height}]
set gap_band [expr {$gap_band_share * $free_height}]
set row1_top [expr {$core_y1 - $north_band}]
set row1_top [expr {floor(($row1_top - $sram_top_offset) / $sram_top_pitch) * $sram_top_pitch + $sram_top_offset}]
set row1_y [expr {$row1_top - $macro_height}]
# Both rows keep the phase of the met5 pitch, which is a multiple of the top-edge grid.
set row_step [expr {round(($macro_height + $gap_band) / $met5_pitch) * $met5_pitch}]
set row2_y [expr {$row1_y - $row_step}]
set row_y [dict create]
foreach bank $banks {
    dict set row_y $bank [expr {$row1_y - $bank * $row_step}]
}

set column_x {}
foreach lane {0 1 2 3} {
    set x [expr {$core_x0 + $channel + $lane * ($macro_width + $channel)}]
    lappend column_x [expr {round($x / $site_width) * $site_width}]
    if {$sram_turned} {
        set write_side [expr {$lane % 2 == 0 ? "east" : "west"}]
        set control_side south
        set orients {R90 R270 MXR90 MYR90}
    } else {
        set control_side west
        set orients {R0 MX MY R180}
    }
    foreach bank $banks {
        set inst [dict get $srams $lane $bank]
        if {!$sram_turned} { set write_side [lindex $sram_write_sides $bank] }
        set chosen ""
        foreach orient $orients {
            $inst setOrient $orient
            if {[side_of $inst {din0[0]}] eq $write_side && [side_of $inst clk0] eq $control_side} {
                set chosen $orient
                break
            }
        }
        if {$chosen eq ""} { error "no orientation of $sram_master puts its write side $write_side" }
        place_macro -macro_name [$inst getName] -location [list [lindex $column_x end] [dict get $row_y $bank]] \
            -orientation $chosen -exact
        $inst setPlacementStatus FIRM
    }
}

# CHANNEL MOUTHS
set channel_edges [list $core_x0]
foreach x $column_x {
    lappend channel_edges [expr {$x - $macro_halo}] [expr {$x + $macro_width + $macro_halo}]
}
lappend channel_edges $core_x1
foreach {left right} $channel_edges {
    foreach bank $banks {
        set bottom [dict get $row_y $bank]
        set top [expr {$bottom + $macro_height}]
        foreach {y0 y1} [list $bottom [expr {$bottom + $mouth_depth}] [expr {$top - $mouth_depth}] $top] {
            set mouth [odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($y0 * $dbu)}] \
                [expr {round($right * $dbu)}] [expr {round($y1 * $dbu)}]]
            $mouth setSoft
        }
    }
}

# REGIONS
# Synthesis flattens the units' gates under generated names, so a region also takes each gate whose
# outputs feed only the region, working back from its flops.
proc add_region_cone {region depth} {
    set block [ord::get_db_block]
    set name [$region getName]
    set members 0
    for {set pass 0} {$pass < $depth} {incr pass} {
        foreach inst [$block getInsts] {
            if {[$inst getRegion] ne "NULL" || [[$inst getMaster] isBlock]} continue
            set outputs 0
            set inside 1
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                incr outputs
                set net [$iterm getNet]
                if {[llength [$net getBTerms]] > 0} { set inside 0 }
                foreach sink [$net getITerms] {
                    if {$sink eq $iterm} continue
                    set sink_region [[$sink getInst] getRegion]
                    if {$sink_region eq "NULL" || [$sink_region getName] ne $name} { set inside 0 }
                }
            }
            if {$outputs > 0 && $inside} {
                $region addInst $inst
                incr members
            }
        }
    }
    return $members
}

source $block_dir/regions.tcl

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
proc port_bits {pattern} {
    lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]
}
proc place_row {names x0 pitch y} {
    global pin_layer pin_width pin_depth
    set x $x0
    foreach name $names {
        place_pin -pin_name $name -layer $pin_layer -location [list $x $y] \
            -pin_size [list $pin_width $pin_depth] -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
}
proc place_column {names x y0 pitch} {
    global side_pin_layer side_pin_width pin_depth
    set y $y0
    foreach name $names {
        place_pin -pin_name $name -layer $side_pin_layer -location [list $x $y] \
            -pin_size [list $pin_depth $side_pin_width] -force_to_die_boundary
        set y [expr {$y - $pitch}]
    }
}

source $block_dir/pins.tcl

# POWER GRID
source flow/pdn.tcl

# SPARE CELLS
source flow/spares.tcl

# SRAM PIN DRIVERS
source flow/sram_drivers.tcl

# CHECKS
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# REPORT
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "Floorplan: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]
puts [format "Floorplan: cells and taps %.0f um2, macros %.0f um2, utilization %.2f%% of %.0f um2" \
    $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_width / $core_height}] \
    [expr {$core_width * $core_height}]]

write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
