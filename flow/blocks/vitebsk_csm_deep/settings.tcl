# OUTLINE
# The deep-store derivative's own outline, by the 1.6:1 block's rule: 46% of cells, taps and its
# twelve macros at 1.6:1, on the site and row grid, with the 10 um core margin. The netlist at its
# freeze has 245,035 um2 of cells after the scan swap, spares included, and the taps take 1.657% of
# the core outside the macros and halos, so the core is 8,115,183 um2, 3,603.18 x 2,252.16 um on
# the grid, and the die 3,623.42 x 2,273.92 um (8,239,368 um2).
set utilization 0.46
set aspect_ratio 1.6
set die_width 3623.42
set die_height 2273.92

# MACRO ROWS
# Three rows of unturned SRAMs, long edges facing the bands and gaps. The middle row is mirrored,
# so the first gap holds the write sides of banks 0 and 1 and the second the read sides of banks 1
# and 2. The north band, two gaps and the south band share the free height.
set sram_rows 3
set sram_turned 0
set sram_write_sides {south north south}
set north_band_share 0.34
set gap_band_share 0.22

# REGIONS
# The lane bands take the northern 220 um of the north band. The capture strips run along the read
# pins (143 to 654 um along the macro's edge), 40 um deep.
set lane_band_height 220.0
set capture_strip_inset 140.0
set capture_strip_height 40.0
set framer_region_width 150.0
set register_file_clearance 55.0
set framer_region_height 150.0

# REGIONS AND REPAIR
set region_join 0

# GRAY BUSES
set gray_bus_guard 0

# SPARE CELLS
# Islands by place: laneNw and laneNe in the west and east half of lane N's band, ne east of the
# lane bands, northN in the north band over column N, which reaches the ends of the capture strips
# that the lane islands miss, chNrMc in the middle of channel N beside macro row M, chNgapG where
# channel N crosses gap G (under row G), gapGcNw and gapGcNe in the west and east half of gap G under
# column N, since islands at the columns' middles left registers at the gaps' corners 300 to 306 um
# away, chNsouth and southN in the
# south band, and chNnorth where channel N meets the north band. Without these, the framer's FIFO
# and the lane reset synchronizers lay up to 332 um from the other islands (run deep-1).
set spare_islands {
    lane0w lane0e lane1w lane1e lane2w lane2e lane3w lane3e ne north0 north1 north2 north3
    ch0north ch1north ch2north ch3north ch4north
    ch0r1c ch0gap1 ch0r2c ch0gap2 ch0r3c ch0south
    ch1r1c ch1gap1 ch1r2c ch1gap2 ch1r3c ch1south
    ch2r1c ch2gap1 ch2r2c ch2gap2 ch2r3c ch2south
    ch3r1c ch3gap1 ch3r2c ch3gap2 ch3r3c ch3south
    ch4r1c ch4gap1 ch4r2c ch4gap2 ch4r3c ch4south
    gap1c0w gap1c0e gap1c1w gap1c1e gap1c2w gap1c2e gap1c3w gap1c3e
    gap2c0w gap2c0e gap2c1w gap2c1e gap2c2w gap2c2e gap2c3w gap2c3e
    south0 south1 south2 south3
}

# PLACEMENT
# The placer's own repair pass at overflow 0.3 buffered the half-spread netlist with 37,356 um2 of
# cells, which the placement stage kept. Without the placer's passes the stage's own repairs on the
# spread cells gave 309,223 um2 against 314,293 um2, and 0.086 ns more core setup slack (run deep-2).
set global_place_resize_overflow 0

# CLOCK TREE
# The derivative's clock goals. The report's skew is 0.1 L + 0.95 (L - E) for arrivals L and E
# without derates, so at the 3.30 ns insertion goal an aim of 0.10 ns of real spread is 0.425 ns in
# the report's count. The trials of run deep-1 reached 0.46 to 0.56 ns at the tree stage, and the
# stage stops above the 0.50 ns goal instead.
set core_insertion_goal 3.30
set core_skew_goal 0.50
set lane_goal {0.5 3.0}
set sram_pin_count 24
set clock_skew_targets {core_clk 0.50 lane0_clk 0.45 lane1_clk 0.45 lane2_clk 0.45 lane3_clk 0.45}
# The first tree stage left gated registers 0.063 ns early to 0.099 ns late against the median, since
# the smallest delay cell adds about 0.18 ns and the fine step sizes only gates and the cell below,
# so the last trim of each feed is sized too.
set core_trim_sizing 1
# A gate fed 0.73 ns early took a clkdlybuf4s50_1 that left its registers 0.145 ns late. The passes
# took it out and put it back until they ran out, and its registers set the routed insertion, so a
# trim may leave its feed 0.03 ns late at most, and a smaller cell takes the rest in the next pass.
set core_trim_overshoot 0.03
# Fourteen taps on the first rising net of the register tree slowed its driver to 0.52 ns, and taps on
# the upper nets left the ungated registers 0.2 ns apart where the builder had them within 0.1 ns.
# A clkbuf_16 tap loads its net with 7.5 fF, a clkbuf_4 with 2.1 fF, so each tap stands behind a
# clkbuf_4 at the net. Groups on the third level came 0.2 to 0.5 ns late, so every group may take
# the first level, whose single net then carries 22 such inputs, 46 fF.
set core_tap_input sky130_fd_sc_hd__clkbuf_4
set core_taps_per_net 24
# A 1.8 mm branch to lane 0's third bank needed 0.74 ns of delay, the delay cell nearest it came
# 0.1 ns late and was taken out, and the pin was left 0.74 ns early, so such a pin is padded again
# with the smaller cells.
set sram_repad 1
# Routed, a gate 0.14 ns late and another 0.13 ns early set the skew, where the gates' own sizes give
# steps of 0.02 to 0.1 ns, so the gates may also take sdlclkp_1, and the ECO stage trims a gate
# 25 ps off the median.
set core_gate_sizes {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}
set eco_gate_tolerance 0.025
# Taps of 2.3 mm to the register file's gates at the north-east corner left three of them with
# 0.86 ns of clock slew at ss, over the 0.75 ns limit. The register file now stands in gap 1, and a
# tap wire still longer than 1,500 um gets a repeater each 1,500 um.
set core_tap_repeat_length 1500.0
# Routed, the gates behind clkbuf_8 taps on wires of 344 to 766 um saw 0.32 to 0.65 ns of clock
# slew, against the 0.1 ns that the tree stage times them from, and the registers of a 663 um tap
# came 0.26 ns later than the tree stage had them. Taps beyond 300 um take the long tap's clkbuf_16.
set core_gate_long_tap 300.0
# CLOCK POWER
# The first sign-off of the derivative gave 11.19 mW of clock power against its 10.5 mW goal, with
# 1.27 mW in 20 taps, most of them clkbuf_16 on wires of 1 to 2.3 mm, and 1.35 mW in the SRAM
# branches (run deep-1). As in the square derivative, the trims leave out clkbuf_16, a millimetre of
# wire costs 3.0 ns of lead when an SRAM branch chooses its net, and a branch wire takes clkbuf_4 or
# clkbuf_8. A tap's wire is counted at 0.5 ns a millimetre, as a 2.3 mm tap measured, so that groups
# take nearer nets. The delay cells of drive 2 join the trims for finer steps. The builder's depth
# follows the cluster size by no rule (clusters of 24 gave medians from 3.05 to 3.59 ns on four
# placements, clusters of 32 from 2.89 to 3.61 ns), so five sizes are tried and the one whose median
# comes nearest 3.15 ns is kept, about where the gated registers meet the tree (run deep-1).
set core_trim_cells {sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s25_1
    sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s18_2
    sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2
    sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
set core_feed_distance_cost 3.0
set sram_wire_sizes {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
set core_feed_wire_delay 0.5
set core_sink_clusters {16 20 24 28 32}
set core_tree_median_aim 3.15
# On the RTL of the ended lane the SRAM branches, hung on the trunk after the gates were trimmed,
# put the registers of u_store3 up to 0.1 ns after the ungated median, and the stage stopped at 0.501 ns.
# The gates and their last trims are sized again for the median that the branches leave, which gave
# 0.456 ns (run ended-1). Routed, the gates' registers came up to 0.125 ns after the median and the
# clock report gave 0.581 ns. Aimed 0.04 ns early they gave 0.479 ns at the tree stage and 0.534 ns
# at the ECO stage, where the ungated registers now set the skew; 0.06 ns stopped the tree stage at
# 0.536 ns (run ended-1).
set core_fine_after_branches 1
set core_gate_bias 0.04
# AREA
# The first clean-checkout sign-off gave 330,762 um2 of cells against the 330,000 um2 goal, 52,166
# um2 of them repair buffers and 14,379 um2 spares (run signoff-11), so the ECO stage recovers area
# once more on the extracted wires.
set eco_recover_power 100

# ECO
# The pin driver of an SRAM branch keeps its place from the tree stage on, and one that the ECO
# stage sized up to a clkbuf_8 overlapped a locked neighbour, which the legalizer could not move,
# and the final placement check stopped the flow. A firm cell that the stage changes may move
# while its changes are legalized.
set eco_release_firm 1
# The core mux2_2 drives the first inverter of the tree with 0.21 ns of slew at ss. A mux2_8 in its
# place on the routed layout of run deep-2 brought every core sink 0.137 ns earlier, the latest from
# 3.419 to 3.282 ns. Given before the tree was built, it changed the builder's trees by 0.19 to
# 0.27 ns and the cluster size kept, so the ECO stage sizes the mux behind the finished trees.
set eco_core_mux_cell sky130_fd_sc_hd__mux2_8
# With the faster mux the read pin of u_store0.u_bank1 stayed 0.075 ns early at the ECO stage and
# came 0.088 ns early routed: every delay cell alone adds 0.15 ns or more at its gate, and the
# smallest one with the branch sized again did not come nearer. Every delay cell is tried with the
# branch sized again after it.
set sram_eco_pair_cells 1
# On the RTL of the ended lane the read pin of u_store0.u_bank2 came 0.087 ns early without a delay
# cell and 0.085 ns late with the smallest, through both last rounds. As in the square layout, the
# ECO stage also sizes the SRAM gates (run ended-1).
set sram_gate_sizes {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}

# SPARE ISLANDS
# Placed just north of the framer's output region, u_framer.fifo[0][31] lay 302.5 um from island
# ch4north, over the 300 um reach. The ECO stage moves that island six rows (16.32 um) south onto
# free sites once the trees and routes are settled, and every register then lies within 295.0 um
# of an island (run deep-2). On the RTL of the ahead flags u_store3.capture_q[7] lay 300.9 um from
# island north3, which moves two rows (5.44 um) south for it; three rows met a tap cell (run clock-6).
set eco_spare_shift {ch4north {0.0 -16.32} north3 {0.0 -5.44}}
