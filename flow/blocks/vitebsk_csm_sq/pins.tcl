# LANES
# West edge, north to south, clock first as in the port list. Lane 0 faces the north band, lanes 1
# and 2 the upper and lower half of the gap, lane 3 the south band, so that each receiver sits at
# its own pins.
set gap_middle [band_middle $gap_band]
set lane_spans [list $north_band [list $gap_middle $row1_y] [list $row2_top $gap_middle] $south_band]
foreach lane {0 1 2 3} {
    set names [concat lane${lane}_clk [port_bits lane${lane}_data*] [port_bits lane${lane}_ctrl*] lane${lane}_valid]
    set span [lindex $lane_spans $lane]
    set pitch [span_pitch [llength $names] [expr {[lindex $span 1] - [lindex $span 0]}]]
    set top [expr {[band_middle $span] + $pitch * ([llength $names] - 1) / 2}]
    place_column $names 0 $top $pitch
}

# MERGED OUTPUT
# East edge at the east end of the gap, north to south.
set names [concat [port_bits out_data*] out_valid out_ready out_sof out_eol]
set pitch [span_pitch [llength $names] [expr {$row1_y - $row2_top}]]
place_column $names $die_x1 [expr {$gap_middle + $pitch * ([llength $names] - 1) / 2}] $pitch

# AHB-LITE
# North edge, centred over column 1 and the register file beneath it.
set names [list hclk hresetn hsel {*}[port_bits haddr*] {*}[port_bits htrans*] hwrite {*}[port_bits hsize*] \
    {*}[port_bits hburst*] {*}[port_bits hprot*] {*}[port_bits hwdata*] hready hreadyout hresp {*}[port_bits hrdata*]]
set centre [expr {[lindex $column_x 1] + $macro_width / 2}]
place_row $names [expr {$centre - $ahb_pin_pitch * ([llength $names] - 1) / 2}] $ahb_pin_pitch $die_y1

# CORE, RESET AND TEST
# South edge, under the central channel.
set names [concat core_clk rst_n scan_clk test_mode scan_en [port_bits scan_in*] [port_bits scan_out*]]
set south_pitch 10.0
place_row $names [expr {($core_x0 + $core_x1) / 2 - $south_pitch * ([llength $names] - 1) / 2}] $south_pitch 0
