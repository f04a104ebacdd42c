# Capture, packing and both ends of each elastic buffer stay in the north band under the lane's own
# pins, with the lane's clock mux, so that the lane clock tree stays short for the input hold window.
# The band's southern part is left to the stores' capture registers.
set band_bottom [expr {$core_y1 - $lane_band_height}]
foreach lane {0 1 2 3} {
    set region [odb::dbRegion_create $block lane${lane}_band]
    $region setRegionType INCLUSIVE
    # Neighbouring bands meet in the middle of the channel between their columns.
    set x0 [expr {[lindex $column_x $lane] - $channel / 2}]
    set x1 [expr {[lindex $column_x $lane] + $macro_width + $channel / 2}]
    if {$lane > 0} { set x0 [expr {([lindex $column_x [expr {$lane - 1}]] + $macro_width + [lindex $column_x $lane]) / 2}] }
    if {$lane < 3} { set x1 [expr {([lindex $column_x $lane] + $macro_width + [lindex $column_x [expr {$lane + 1}]]) / 2}] }
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($band_bottom * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($core_y1 * $dbu)}]
    set members 0
    foreach inst [$block getInsts] {
        if {[string match "u_lane${lane}_rx.*" [$inst getName]] || [string match "u_lane${lane}_clock_mux.*" [$inst getName]]} {
            $region addInst $inst
            incr members
        }
    }
    if {$members == 0} { error "no instance of lane $lane for its region" }
    incr members [add_region_cone $region $region_logic_depth]
    puts "Lane $lane region: $members instances"
}

# The framer's output registers, FIFO pointers and credit count take out_ready late in the cycle,
# so they stay at the top of channel 4, the free corner nearest the output pins.
set region [odb::dbRegion_create $block framer_output]
$region setRegionType INCLUSIVE
set x0 [expr {[lindex $column_x 3] + $macro_width + $macro_halo}]
set y1 [expr {$row1_top - $macro_halo}]
odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round(($y1 - $framer_region_height) * $dbu)}] \
    [expr {round(min($x0 + $framer_region_width, $core_x1) * $dbu)}] [expr {round($y1 * $dbu)}]
set members 0
foreach inst [$block getInsts] {
    if {[regexp {^u_framer\.(out_\w+_q|pending_q|credit_q|fifo_(head|tail|count)_q)} [$inst getName]]} {
        $region addInst $inst
        incr members
    }
}
if {$members == 0} { error "no output register of the framer for its region" }
incr members [add_region_cone $region $region_logic_depth]
puts "Framer output region: $members instances"

# CAPTURE REGISTERS
# An SRAM's read word arrives about 1 ns after the falling edge, so its capture register must stand
# at the read side. Placed freely, the word 0 registers went toward the framer's read multiplexer
# and their paths from bank 0 took about 4 ns of repair buffers. Word 0 takes bank 0's word in the
# north band, and word 1 takes bank 1's or bank 2's in gap 2, each in a strip along the read pins.
proc capture_strip {name lane word x0 x1 y0 y1} {
    global block dbu region_logic_depth
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set members 0
    foreach inst [$block getInsts] {
        if {![regexp "^u_store${lane}\\.capture_q\\\\?\\\[(\\d+)\\\\?\\\]" [$inst getName] -> bit]} continue
        if {$bit / 32 == $word} {
            $region addInst $inst
            incr members
        }
    }
    if {$members != 32} { error "found $members capture registers of word $word in lane $lane for $name" }
    incr members [add_region_cone $region $region_logic_depth]
    puts "Capture region $name: $members instances"
}
set row3_top [expr {[dict get $row_y 2] + $macro_height}]
set gap2_middle [expr {([dict get $row_y 1] + $row3_top) / 2}]
foreach lane {0 1 2 3} {
    set x0 [expr {[lindex $column_x $lane] + $capture_strip_inset}]
    set x1 [expr {[lindex $column_x $lane] + $macro_width - $capture_strip_inset}]
    capture_strip capture0_lane$lane $lane 0 $x0 $x1 [expr {$row1_top + $macro_halo}] \
        [expr {$row1_top + $macro_halo + $capture_strip_height}]
    capture_strip capture1_lane$lane $lane 1 $x0 $x1 [expr {$gap2_middle - $capture_strip_height / 2}] \
        [expr {$gap2_middle + $capture_strip_height / 2}]
}

# REGISTER FILE
# Placed freely, the register file went to the north-east corner beside the AHB-Lite pins, 3.7 mm from
# the core clock root, and its gated registers set the core tree's insertion and skew. Its core side
# stands in the middle of gap 1 under column 2 instead, 2.1 mm from the root and among the units that
# read its fields, clear of the SRAM pins' drivers by register_file_clearance on each side.
set row2_top [expr {[dict get $row_y 1] + $macro_height}]
set region [odb::dbRegion_create $block register_file]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round([lindex $column_x 2] * $dbu)}] \
    [expr {round(($row2_top + $macro_halo + $register_file_clearance) * $dbu)}] \
    [expr {round(([lindex $column_x 2] + $macro_width) * $dbu)}] \
    [expr {round(($row1_y - $macro_halo - $register_file_clearance) * $dbu)}]
set members 0
foreach inst [$block getInsts] {
    if {[string match "u_regs.u_file.*" [$inst getName]]} {
        $region addInst $inst
        incr members
    }
}
if {$members == 0} { error "no instance of the register file for its region" }
incr members [add_region_cone $region $region_logic_depth]
puts "Register file region: $members instances"
