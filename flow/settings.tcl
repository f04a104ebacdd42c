# DESIGN
set design vitebsk_csm
set thread_count 8
# The layout closes at the faster speed grade, 100 MHz, and serves 86.4 MHz as it stands. The
# constraints read the core period from CORE_PERIOD_NS; a report that times the layout at the other
# grade sets it again after this file.
set core_period_ns 10.0
set ::env(CORE_PERIOD_NS) $core_period_ns
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set kit_dir $::env(PDK_ROOT)/sky130A/libs.ref

# LIBRARIES
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set sram_lef $kit_dir/sky130_sram_macros/lef/$sram_master.lef
set slow_corner ss_100C_1v60
set slow_lib $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$slow_corner.lib
set fast_corner ff_n40C_1v95
set fast_lib $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$fast_corner.lib
# Scan and enable flops are kept out of synthesis and repair. The floorplan swaps every
# flop for its mux-D twin, and an enable flop would then cost 0.4 ns as sedfxtp.
set dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
}

# FLOORPLAN
set core_margin_floor 10.0
set core_margin_x 10.12
set core_margin_y 10.88
set site unithd
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set macro_halo 10.0
set mouth_depth 30.0
# SRAM columns have routed best with each top edge 0.8 to 1.5 um above a multiple of 6.9 um.
set sram_top_pitch 6.9
set sram_top_offset 1.1
set pin_layer met2
set pin_width 0.28
set pin_depth 1.0

# SPARE CELLS
# Every island holds the same mix and one tie cell, whose low output ties every spare input.
set spare_prefix spare
set spare_tie sky130_fd_sc_hd__conb_1
set spare_mix {
    sky130_fd_sc_hd__inv_2 2
    sky130_fd_sc_hd__buf_4 1
    sky130_fd_sc_hd__nand2_2 2
    sky130_fd_sc_hd__nor2_2 2
    sky130_fd_sc_hd__and2_2 1
    sky130_fd_sc_hd__or2_2 1
    sky130_fd_sc_hd__xor2_2 1
    sky130_fd_sc_hd__mux2_2 1
    sky130_fd_sc_hd__a21oi_2 1
    sky130_fd_sc_hd__o21ai_2 1
    sky130_fd_sc_hd__sdfrtp_1 2
    sky130_fd_sc_hd__sdfxtp_1 1
    sky130_fd_sc_hd__sdlclkp_2 1
}
set spare_island_rows 3
# No register may lie further than this from the centre of an island, counted along x and y.
set spare_reach 300.0
# A spare clock gate's clock comes from a tree net that leads its registers' median by the gate's
# delay, 0.33 to 0.43 ns at ss, and a little wire.
set spare_gate_lead_min 0.33
set spare_gate_lead_max 0.6

# SRAM PIN DRIVERS
# The chain of cells that drives each switching address pin, from its net to the pin. At ss an
# inv_16 behind an inv_6 gives 42 ps at the bare pin and a buf_16 61 ps, and the buf_2 in front
# keeps that figure whatever slew the address net brings.
set sram_pin_drivers {sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__inv_6 sky130_fd_sc_hd__inv_16}
set sram_driver_goal 50.0 ;# each driver's output pin to its SRAM pin in um, Manhattan
# The macro's own 0.04 ns limit on these pins is met by no cell at ss, so the timing report holds
# them to what their drivers reach there.
set sram_address_max_slew 0.055

# POWER GRID
set rail_width 0.48
set strap_width 1.6
set met4_pitch 27.14
# The met5 pitch is four times the top-edge grid, so macro rows a whole number of pitches apart
# keep both phases. Each pair of met5 straps lands on an SRAM's adjacent vssd1 and vccd1 bars.
set met5_pitch 27.6
set met5_pair_spacing 1.8

# PLACEMENT
set place_density 0.55
# Around each channel mouth the placer keeps cells at a quarter of the area, so that routes
# between band N and the channels find room.
set mouth_margin 30.0
set mouth_density 25.0
set region_logic_depth 4
set tie_pins {sky130_fd_sc_hd__conb_1/HI sky130_fd_sc_hd__conb_1/LO}
set tie_separation 5.0
set fanout_tree_threshold 400
set fanout_tree_loads 24
set fanout_tree_branches 6
set fanout_tree_bin 100.0
set fanout_tree_buffers {sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16}
set fanout_tree_inverter sky130_fd_sc_hd__inv_4

# SCAN
set scan_enable_port scan_en
set scan_chain_count 8
set scan_column_width 40.0
set scan_port_buffer sky130_fd_sc_hd__buf_4
set scan_port_offset 12.0

# CLOCK TREE
set clock_root_offset 12.0
set clock_gate_master sky130_fd_sc_hd__sdlclkp_4
# A gate is copied only where its registers span more than this, width and height added. The tree
# that the builder puts beneath a gate, an inverter pair and a leaf level, covers that much within
# its slew aim, and a span of 300 um gave 179 gates and no shallower core tree (run power-2).
set clock_gate_span 600.0
# A clock buffer spends about 0.17 ns inside itself at ss before its load counts, and an inverter
# under 0.07 ns, so the tree may use both.
set clock_buffers {sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
# The builder counts skew to the clock gates and without derates. By that count its trees came to
# 0.06 to 0.12 ns in run clock-3, so this limit does not bind.
set clock_max_skew 0.3
# Skew targets at ss as the clock report counts them, a tenth inside the specification's 0.6 and
# 0.5 ns. The clock tree stage stops on a miss.
set clock_skew_targets {core_clk 0.45 lane0_clk 0.45 lane1_clk 0.45 lane2_clk 0.45 lane3_clk 0.45}
# Goals of release 1.7, judged by the clock report at ss in functional mode with derates. The core
# tree's figures count the 16 SRAM clock pins among its sinks.
set core_insertion_goal 3.20
set core_skew_goal 0.50
set sram_pin_goal 0.08 ;# each SRAM clock pin against the registers' median late arrival
set sram_gate_goal 50.0 ;# each SRAM gate's GCLK pin to its SRAM pin in um, Manhattan
# Routing moves a lane tree by a few picoseconds, so a lane may exceed release 1.6's skew and
# insertion (lane_baseline in the block settings) by this much.
set lane_clock_noise 0.005
# Clock pins may see 150 ps at tt. Routed leaves came out about 1.6 times their aim at ss, and tt
# runs at 0.6 times ss.
set clock_max_slew 0.15
# Clusters of 24 sinks gave 285 heavily loaded leaves on release 1.6's placement, and the core tree
# came 0.23 ns deeper than release 1.5's with 3.66 ns of insertion. Clusters of 16 gave 370 leaves
# and 3.26 ns.
set clock_sink_cluster 16
# The core registers' tree is built of inverters alone (see flow/core_trunk.tcl).
set core_clock_buffers {sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}
set core_sink_clusters {16 24}
# A tap for each group of register gates within core_gate_group_span um, on the rising net of the
# register tree that reaches the group first, a wire counted as core_feed_wire_delay a millimetre.
set core_gate_tap sky130_fd_sc_hd__clkbuf_8
set core_gate_long_tap_buffer sky130_fd_sc_hd__clkbuf_16
set core_gate_long_tap 800.0
set core_gate_group_span 600.0
set core_taps_per_net 14
set core_feed_wire_delay 0.3
# A millimetre of wire to a tap costs as much as this much earliness in the choice of net.
set core_feed_distance_cost 0.5
# The latency beneath each gate is timed from this slew at its clock pin.
set core_feed_slew 0.1
# Feeds more than the tolerance early get the delay cell that comes nearest a pass.
set core_trim_tolerance 0.03
# Routing moved the tap-fed registers against the ungated ones by -0.047 ns (1.6:1) and +0.066 ns
# (derivative) in run clock-4, so each block may aim its gated registers that much early.
set core_gate_bias 0.0
set core_trim_cells {sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s18_1
    sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set core_trim_passes 8
# Half the smallest delay cell, so that the fine trims take up the rest
set core_trim_removal 0.1
# Sizes for the fine trims of a gate and of the first cell beneath it, within this tolerance and a
# register clock slew of core_fine_slew at ss, or the gate's own if higher
set core_fine_tolerance 0.015
set core_fine_slew 0.2
set core_gate_sizes {sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}
set core_tree_inverter_sizes {sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}
set core_tree_buffer_sizes {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
# An SRAM clock gate's branch: a small buffer at its tap on the trunk, whose input barely loads it,
# a strong one beside it for the long wire, and one beside the gate. A net of the falling edge is
# tapped by a small inverter. The gate stands this far outside the macro's halo, and adds about
# sram_gate_delay at ss with its one SRAM pin. A branch's tap must lead the registers' median by
# the branch, its wire and the gate.
set sram_clock_branch {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4}
set sram_gate_offset 2.0
set sram_gate_delay 0.35
set sram_clock_tolerance 0.03
# A pin this late at its fastest sizes moves its tap one tree level earlier, about 0.3 ns.
set sram_retap_lateness 0.1
# Sizes that an SRAM branch's wire and pin drivers may take in its trims
set sram_wire_sizes {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set sram_driver_sizes {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
set sram_trim_passes 6
# A clkbuf_4 trial on a 1,906 um branch gave a slew that put its SRAM pin 2.7 ns late.
set sram_branch_max_slew 0.4
# The ECO stage trims a register gate whose registers lie more than this off the median on the
# extracted wires, keeping their clock slew within eco_gate_max_slew at ss or their own if higher.
set eco_gate_tolerance 0.04
set eco_gate_max_slew 0.25
# Delay cells that the ECO stage tries at an SRAM or register gate's clock pin
set sram_eco_delay_cells {sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s18_1
    sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
set sram_clock_lead 0.65
set sram_clock_lead_per_mm 0.4
set sram_tap_inverter sky130_fd_sc_hd__clkinv_1
# A clkbuf_8 drove a 2,041 um branch to 0.88 ns of slew at ss, over the 0.75 ns limit.
set sram_clock_long_wire 1200.0
set sram_clock_long_wire_cell sky130_fd_sc_hd__clkbuf_16
set scan_clock_root sky130_fd_sc_hd__clkbuf_16
set scan_clock_repeater sky130_fd_sc_hd__clkbuf_8
set scan_clock_step 400.0
# A branch more than the coarse step early gets a delay cell of about 0.8 ns at ss, a branch
# less early a small clock buffer of about 0.2 ns.
set scan_clock_delay sky130_fd_sc_hd__clkdlybuf4s50_1
set scan_clock_fine sky130_fd_sc_hd__clkbuf_2
set scan_clock_coarse 0.9
set scan_clock_tolerance 0.15
set scan_clock_passes 12
# Every setup repair works at 100 MHz to 0.15 ns above zero at ss: 60 ps for the gap to sign-off
# and the rest for the change between stages. Slack beyond it goes to area and power.
set setup_margin 0.15
# The lane clocks' setup uncertainty in the flow: the constraints' 0.4 ns and 1.2 ns of reserve,
# so that repair to the margin keeps the goal's +1.290 ns with 60 ps in hand.
set lane_setup_uncertainty {lane0_clk 1.6 lane1_clk 1.6 lane2_clk 1.6 lane3_clk 1.6}
# Hold margin at ff: sign-off's 0.05 ns aim, the worst amount by which the flow's global-route hold
# slack exceeded sign-off's on the ends within 0.1 ns of its margin (0.044 ns in func, 0.037 ns in
# shift, release 1.1), and about 0.03 ns for the change between layouts.
set hold_margin 0.12
# On the extracted wires of the ECO stage: 0.05 ns, and the worst amount by which the ECO stage's
# hold slack exceeded sign-off's, 0.088 ns on a lane path in shift mode at ff (release 1.6's trials;
# 0.037 ns in release 1.1).
set eco_hold_margin 0.15
# The ECO stage takes out each hold cell whose paths keep this much hold slack without it, at every
# scene, and its last hold repair pads again any path that then falls under the margin.
set eco_hold_removal_margin 0.15
# Rounds of limit, setup and hold repair on the routed extraction, each routed again, while a scene
# misses setup or a pin is over its slew, capacitance or fanout limit
set eco_last_rounds 2
# Extra setup margin of an ECO area recovery that runs again after the repair took the first back:
# the first missed the margin by 1 ps in the deep-store layout (run ended-1)
set eco_recover_retry_margin 0.02

# ROUTING
set signal_layers met1-met4
set clock_layers met3-met4
# Only the channel mouths run short of tracks, while the rest of the die uses about a seventh of
# them, so only met1 keeps a reserve for pin access.
set route_layer_adjustments {met1 0.05 met2 0.0 met3 0.0 met4 0.0}
set antenna_diode sky130_fd_sc_hd__diode_2
# Slew grew by up to half its limit from global to detailed routes and extraction, so the last
# repair keeps a fifth of the limit in hand.
set route_slew_margin 20
set eco_slew_margin 10
# An SRAM output 2% over its 27.56 fF limit in sign-off's extraction passed the flow's own, so the
# last repair keeps a tenth of every capacitance limit in hand.
set eco_cap_margin 10
# Gray-bus bits more than this ahead of their bus's latest bit get delay cells in the ECO stage,
# largest first.
set gray_spread_aim 0.6
set gray_pad_cells {sky130_fd_sc_hd__dlygate4sd3_1 sky130_fd_sc_hd__dlygate4sd1_1 sky130_fd_sc_hd__buf_2}
set antenna_ratio_margin 30

# PARASITICS
# Routed wires are extracted with the kit's calibre rules, the maximum at the slow corner and the
# minimum at the fast one.
set extraction_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set slow_extraction_rules $extraction_rules_dir/rules.openrcx.sky130A.max.calibre
set fast_extraction_rules $extraction_rules_dir/rules.openrcx.sky130A.min.calibre

# FILL
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}

# BLOCK
# Each layout's outline, pins, regions and spare islands are in its own folder of the flow.
set block_name vitebsk_csm
if {[info exists ::env(FLOW_BLOCK)]} { set block_name $::env(FLOW_BLOCK) }
set block_dir flow/blocks/$block_name
source $block_dir/settings.tcl
