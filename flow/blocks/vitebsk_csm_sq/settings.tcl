# OUTLINE
# The square slot of the second chip, 2,160.00 x 2,160.00 um, with the 10 um core margin of the
# 1.6:1 die. Cells, taps and macros fill about 56% of its core.
set utilization 0.552
set aspect_ratio 1.0
set die_width 2160.00
set die_height 2160.00

# MACRO ROWS
# The north band, the gap and the south band share 772 um, split by the nets that run along them.
# The gap is 35 met5 pitches less one macro.
set north_band_share 0.315
set gap_band_share 0.35

# PINS
# Pins on the west and east edges are on met3, the first horizontal layer above the rails.
set side_pin_layer met3
set side_pin_width 0.3
set ahb_pin_pitch 5.0
set lane_pin_margin 20.0

# REGIONS
set lane_region_width 300.0
set lane_street 20.0
set framer_region_width 150.0
set pacer_inset 20.0
set framer_region_height 150.0

# REGIONS AND REPAIR
# With region_join, repair buffers inside a region join it before each legalization.
set region_join 1

# GRAY BUSES
set gray_bus_guard 1
set gray_bus_split_buffer sky130_fd_sc_hd__buf_2

# SPARE CELLS
# Islands by place: chNrMc in the middle of channel N beside macro row M, chNnorth, chNgap and
# chNsouth where channel N crosses a band, northN, gapN and southN above, between and under
# column N, and region_register_file among the register file's status registers in place of
# north1.
set spare_islands {
    ch0north ch0r1c ch0gap ch0r2c ch0south
    ch1north ch1r1c ch1gap ch1r2c ch1south
    ch2north ch2r1c ch2gap ch2r2c ch2south
    ch3north ch3r1c ch3gap ch3r2c ch3south
    ch4north ch4r1c ch4gap ch4r2c ch4south
    north0 north2 north3 gap0 gap1 gap2 gap3 south0 south1 south2 south3
    region_register_file
}

# CLOCK TREE
# Routing made the tap-fed registers 0.066 ns later than the ungated ones in run clock-4. On the RTL
# of the ended lane, with the gates sized again after the SRAM branches, an aim 0.06 ns early left
# the two registers of g_config[1].g_byte[1] the earliest sinks and the stage 3 ps over its target,
# and 0.05 ns gave 0.419 ns (run ended-1).
set core_gate_bias 0.05
# With the SRAM pin drivers and the mended RTL, clusters of 24 gave the earliest median, 2.591 ns,
# while the gated registers could come no earlier than 2.81 to 2.83 ns from the first rising net, and
# the stage stopped at 0.517 ns of skew. Five sizes are built and the median nearest the aim is kept,
# as in the deep-store layout (clusters of 20 at 2.894 ns, run square-2). On the RTL of the ended
# lane the first rising net came at 1.28 ns, and the shadow register's 143 registers, 0.94 ns beneath
# their gate behind a tap of 845 um, no earlier than 3.1 ns, against a median of 2.84 ns, so the
# stage stopped at 0.602 ns. The aim is now 2.95 ns (run ended-1).
set core_sink_clusters {16 20 24 28 32}
set core_tree_median_aim 2.95
# The SRAM branches moved the ungated median 0.035 ns later once the gates were trimmed to it, so
# the gates and their last trims are sized again for the median that the branches leave.
set core_fine_after_branches 1
# On the RTL of the ended lane the read pin of u_store3.u_bank0 took its branch from the tree's
# first net, 2,951 um away, and its pin driver saw 0.77 ns of slew at ss, over the 0.75 ns limit.
# As in the 1.6:1 layout, a branch over 1,500 um gets a repeater each 1,500 um (run ended-1).
set sram_branch_repeat_length 1500.0
# CLOCK POWER
# On the RTL of the ended lane sign-off gave 9.48 mW of clock power against the 9.3 mW goal, with the
# builder's trees cut into more and smaller leaf clusters than release 1.11's under the flow's
# 0.15 ns slew aim. Routed clock pins saw at most 118 ps at tt in the 1.6:1 layout against the
# 150 ps limit, so the trees aim at 0.18 ns, and the tree stage's estimate of the clock power fell
# from 8.03 to 7.16 mW (run ended-1).
set clock_max_slew 0.18

# AREA
# On the RTL of the ended lane the placement's timing repair left 289,466 um2 of cells, over the
# 288,000 um2 goal, with 5,069 um2 more in the resized logic than release 1.11. As in the deep-store
# layout, the ECO stage recovers area once more on the extracted wires (run ended-1).
set eco_recover_power 100
# With clusters of 20 the trims left the store 2 and 3 queue gates up to 0.09 ns after their target,
# so the last trim of each feed is sized too.
set core_trim_sizing 1
# The trims took the delay cell off u_store2.u_bank1.u_macro/clk0 and left it 0.712 ns early, so an
# early pin is padded again with the smaller cells. Two branches on clkbuf_4 and clkbuf_8 stayed
# 0.077 and 0.089 ns late, so a pin that late moves its tap a level up.
set sram_repad 1
set sram_retap_lateness 0.06
# Release 1.6's lane skew and insertion at ss (run signoff-9). A lane over either by more than 5 ps misses.
set lane_baseline {lane0_clk {0.200 1.758} lane1_clk {0.212 1.864} lane2_clk {0.240 1.804} lane3_clk {0.237 2.119}}
# Lane 0's 37 ungated registers came 0.1 ns before its gated ones, through a clkbuf_8 and a clkbuf_16
# leaf, which put the lane's routed skew at 0.250 ns, so the ECO stage trims that branch. Trimmed at
# the tree stage instead, it moved global route and the core tree's routed figures (run square-2).
set eco_lane_clocks {lane0_clk}
# Routed, the leaves of u_store3.write_data_q[27] and u_store3.in_data came 0.11 to 0.12 ns before the
# core median, the next one 0.085 ns, and the first of them set the core skew at 0.490 ns.
set eco_core_leaf_lead 0.1
# The ECO stage sized u_store0.u_bank1.u_macro/clk1's pin driver up to a clkbuf_8 on its kept site,
# where it overlapped a tap and the final placement check stopped the flow.
set eco_sram_driver_moves 1
# Routed, u_store3.u_bank1.u_macro/clk1 stayed 0.079 ns early, since the smallest delay cell added
# more than 0.16 ns there, so the ECO stage also sizes the SRAM gates.
set sram_gate_sizes {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}
# Clock power. The first clean-checkout run of this release gave the derivative 9.393 mW of clock
# power at 100 MHz, over its 9.3 mW goal. Sign-off's instance power put 0.28 mW in the tree's 42
# trims, nine of them clkbuf_16 and four clkbuf_8, each chosen for its short delay before one
# gate's clock pin, and 0.69 mW in the 16 SRAM branch wire drivers, eight of them clkbuf_16 and
# five on branches over 900 um. So the derivative's trims leave out clkbuf_16, a millimetre of
# branch costs 3.0 ns of lead, and a branch wire takes clkbuf_4 or clkbuf_8 unless it is longer
# than sram_clock_long_wire. Routed, that gave 9.152 mW with the tree at 3.034 / 0.471 ns; the
# trials and the choice are in run clock-4.
set core_trim_cells {sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s18_1
    sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_8}
set core_feed_distance_cost 3.0
set sram_wire_sizes {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
# On the RTL of the ahead flags the tree stage stopped at 2.987 / 0.522 ns: its 14 clkbuf_8 taps hung
# on the first rising net loaded one half of the register tree, whose registers came up to 0.14 ns
# after the median, and taps of 500 to 776 um drove their gates late. As in the 1.6:1 and deep-store
# layouts, each tap now stands behind a clkbuf_4. Taps beyond 300 um on clkbuf_16 met the tree's
# goals but brought the clock power to 9.61 mW, over the 9.3 mW goal, most of it in the switching of
# the tap wires, so only taps beyond 600 um take the long tap's clkbuf_16, and gates within 900 um
# share a tap: 3.116 / 0.480 ns routed and 9.20 mW (run clock-6).
set core_tap_input sky130_fd_sc_hd__clkbuf_4
set core_gate_long_tap 600.0
set core_gate_group_span 900.0
