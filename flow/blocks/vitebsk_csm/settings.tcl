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
# The gate taps, clkbuf_8 and clkbuf_16 with their trims on the tree nets, slowed the ungated
# registers from a median of 2.874 to 3.043 ns on the new RTL, and the nine on a third-level net
# spread them over 0.127 ns where the builder had 0.039 ns. Each tap now stands behind a clkbuf_4
# (2.1 fF), and every group may take the first rising net, which feeds the whole register tree.
set core_tap_input sky130_fd_sc_hd__clkbuf_4
set core_taps_per_net 24
# Clusters of 14 gave a median of 2.706 ns, which the gated registers could not reach (3.118 /
# 0.635 ns at the tree stage, run clock-5). The cluster size is now set below.
# Register-file gates of four registers need about 0.82 ns of delay from the first net. The s50
# delay cell overshot that by 0.146 ns and the trims swung between it and none, so the trims leave
# it out and take two smaller cells in a row. A feed less than 0.09 ns early, half the smallest
# step, is left to the ECO stage, which sizes gates and trims on the extracted wires.
# CLOCK POWER
# On the RTL of the ended lane the builder's register tree came with 359 leaves where release 1.11's
# had 191, and sign-off gave 9.17 mW of clock power at 86.4 MHz against the 9.0 mW goal. As in the
# derivatives, the trims leave out clkbuf_16, a millimetre of wire costs 3.0 ns of lead when an SRAM
# branch chooses its net, and a branch wire takes clkbuf_4 or clkbuf_8. That gave 9.04 mW at 86.4 MHz,
# 0.04 mW over the goal, and 10.33 mW at 100 MHz, and the routed core tree 0.513 ns of skew. A slew
# aim of 0.165 to 0.18 ns, which the square layout takes, stopped this layout's tree stage at 0.56
# to 0.84 ns, with the register file's gates behind long taps unable to meet the faster trees
# (run ended-1).
set core_trim_cells {sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s18_1
    sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s15_2
    sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
set core_feed_distance_cost 3.0
set sram_wire_sizes {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
set core_trim_tolerance 0.09
set core_trim_sizing 1
set core_gate_sizes {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}
set eco_gate_tolerance 0.025
# Routed, the shadow register's gate came 0.098 ns after the median, alone behind a tap and the
# tap's trim, which the ECO stage did not size, so it also tries the trim in front of a tap of one gate.
set eco_tap_trims 1
# On the RTL of the ahead flags the tree stage stopped at 3.246 / 0.564 ns. The register file's read
# gate and the shadow register's gate came 0.13 and 0.26 ns after the median: the first behind a
# clkbuf_16 on a 1,962 um wire from the first rising net to the north-east corner, the second behind
# a clkbuf_8 that drove four gates over 546 um in 0.557 ns. Taps beyond 300 um now take the long
# tap's clkbuf_16, and gates within 900 um share a tap, so that fewer taps load the first net. With
# clusters of 24, the size whose median came nearest 2.87 ns, the first net came at 1.124 ns, and the
# read gate's registers no earlier than 3.10 ns. Clusters of 20 give 2.982 / 0.416 ns at the tree
# stage and 3.104 / 0.450 ns routed (run clock-6, where the other sizes and repeaters on the long tap
# are compared).
set core_gate_long_tap 300.0
set core_gate_group_span 900.0
set core_sink_clusters {20}
# On the RTL of the ended lane the SRAM branches moved the ungated registers later once the gates
# were trimmed, and routing brought the tap-fed registers up to 0.15 ns after the median, so that
# the ECO stage ended at 0.558 ns of skew with the gates sized again after the branches. Aimed
# 0.06 ns early, they gave 0.397 ns at the tree stage and 0.484 ns at the ECO stage, where 0.04 ns
# gave 0.496 ns (run ended-1).
set core_fine_after_branches 1
set core_gate_bias 0.06
# The ECO stage widened an SRAM pin driver past its neighbours: kept on its site it overlapped them,
# and let move it took a site 111 um away, 0.09 ns later. Drivers now take only the sizes that fit.
set eco_sram_driver_fit 1
# Sign-off's electrical check found 0.817 ns of slew at the pin driver of u_store0.u_bank0.u_macro/clk1,
# over the 0.75 ns limit, at the end of a 2,429 um branch from the tree's first net, which the pin
# needs to be on time. A branch over 1,500 um gets a clkbuf_16 repeater each 1,500 um (this one and
# the 1,630 um branch of u_store0.u_bank1.u_macro/clk1); repeaters every 2,000 um left the core tree at
# 3.102 / 0.458 ns against 3.083 / 0.428 ns (run clock-6).
set sram_branch_repeat_length 1500.0

# HOLD REPAIR
# The ECO stage's first hold repair put a clkbuf_1 on the out_ready input net, ahead of the gate
# that feeds both the merged output registers, short of hold in shift mode at ff, and the FIFO
# count, whose setup fell from +0.223 to +0.051 ns at 100 MHz. Routed, the path came to -0.095 ns,
# and no later step repairs setup. Both hold repairs now keep the setup margin, so the cell goes on
# the output registers' branch, and the path ends the stage at +0.231 ns (run ports-1).
set eco_hold_setup_margin $setup_margin
