# OUTLINE
set utilization 0.46
set aspect_ratio 1.6
# The outline of the frozen netlist, fixed at RTL freeze: 46% of cells, taps and macros at 1.6:1,
# on the site and row grid, with a 10 um core margin rounded up to a site and a row.
set die_width 2988.16
set die_height 1876.80

# MACRO ROWS
set north_band_share 0.45
set gap_band_share 0.25

# REGIONS
set framer_region_width 150.0
set framer_region_height 150.0

# REGIONS AND REPAIR
# With region_join, repair buffers inside a region join it before each legalization.
set region_join 0

# GRAY BUSES
set gray_bus_guard 0

# SPARE CELLS
# Islands by place: laneNw and laneNe in the west and east half of lane N's band, ne east of the
# lane bands, chNrMs and chNrMn in the south and north half of channel N beside macro row M, ch3r1m
# among the register file's read mux and status registers, chNgap where channel N crosses the gap
# band, gapN and southN under column N.
set spare_islands {
    lane0w lane0e lane1w lane1e lane2w lane2e lane3w lane3e ne
    ch0r1s ch0r1n ch0r2s ch0r2n ch0gap
    ch1r1s ch1r1n ch1r2s ch1r2n ch1gap
    ch2r1s ch2r1n ch2r2s ch2r2n ch2gap
    ch3r1s ch3r1m ch3r2s ch3r2n ch3gap
    ch4r1s ch4r1n ch4r2s ch4r2n ch4gap
    gap0 gap1 gap2 gap3 south0 south1 south2 south3
}

# CLOCK TREE
# With the SRAM pin drivers in place the trims took a delay cell off u_store1.u_bank0.u_macro/clk0
# and left the pin 0.101 ns early, so an early pin is padded again with the smaller cells.
set sram_repad 1
# Release 1.6's lane skew and insertion at ss (run signoff-9). A lane over either by more than 5 ps misses.
set lane_baseline {lane0_clk {0.201 1.865} lane1_clk {0.217 1.741} lane2_clk {0.282 1.806} lane3_clk {0.208 1.828}}
