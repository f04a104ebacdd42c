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
# Routing made the tap-fed registers 0.066 ns later than the ungated ones in run clock-4.
set core_gate_bias 0.06
# With the SRAM pin drivers and the mended RTL, clusters of 24 gave the earliest median, 2.591 ns,
# while the gated registers could come no earlier than 2.81 to 2.83 ns from the first rising net, and
# the stage stopped at 0.517 ns of skew. Five sizes are built and the median nearest 2.85 ns is kept,
# as in the deep-store layout (clusters of 20 at 2.894 ns, run square-2).
set core_sink_clusters {16 20 24 28 32}
set core_tree_median_aim 2.85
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
