# DESIGN
set design vitebsk_csm
set thread_count 8
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set kit_dir $::env(PDK_ROOT)/sky130A/libs.ref

# LIBRARIES
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set sram_lef $kit_dir/sky130_sram_macros/lef/$sram_master.lef
set slow_corner ss_100C_1v60
set slow_lib $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$slow_corner.lib
# Scan and enable flops are kept out of synthesis and repair. The floorplan swaps every
# flop for its mux-D twin, and an enable flop would then cost 0.4 ns as sedfxtp.
set dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
}

# FLOORPLAN
set utilization 0.46
set aspect_ratio 1.6
set core_margin 10.0
set site unithd
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set macro_halo 10.0
set mouth_depth 30.0
set north_band_share 0.45
set gap_band_share 0.25
# SRAM columns have routed best with each top edge 0.8 to 1.5 um above a multiple of 6.9 um.
set sram_top_pitch 6.9
set sram_top_offset 1.1
set pin_layer met2
set pin_width 0.28
set pin_depth 1.0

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
set scan_enable_port scan_en

# ROUTING
set signal_layers met1-met4
set clock_layers met3-met4
