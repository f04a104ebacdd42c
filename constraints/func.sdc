# CLOCKS
# The core period is the speed grade's, set by each sign-off configuration and by the flow as
# CORE_PERIOD_NS: 11.574 ns for 86.4 MHz, 10.0 ns for 100 MHz. Its setup uncertainty is 3% of the
# period, rounded up to a picosecond (0.348 ns and 0.300 ns).
if {![info exists ::env(CORE_PERIOD_NS)]} { error "CORE_PERIOD_NS is not set" }
set core_period $::env(CORE_PERIOD_NS)
set core_setup_uncertainty [expr {ceil(30.0 * $core_period - 1.0e-6) / 1000.0}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
foreach lane {0 1 2 3} {
    create_clock -name lane${lane}_clk -period 13.329 [get_ports lane${lane}_clk]
}
create_clock -name hclk -period 20.0 [get_ports hclk]

set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -setup 0.400 [get_clocks lane*_clk]
set_clock_uncertainty -setup 0.600 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# In functional mode every csm_clock_mux passes its own clock, and the reset synchronizers are not bypassed.
set_case_analysis 0 [get_ports test_mode]
# In functional mode the chains never shift, so the mux-D flops always load their D inputs.
set_case_analysis 0 [get_ports scan_en]

# DERATES
# On-chip variation of 5% on every cell and net, early and late, at every corner, as the
# specification's targets require.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macro has a typical view only, so it carries twice the cell derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# The design limit is half the cells' own 1.5 ns. The SRAM address pins carry a 0.04 ns limit
# that no cell meets at ss. A transition limit can be set only on the design, its ports and its
# clocks, so sign-off holds those pins to this one as listed macro pins, and the flow's timing
# report holds them to what their drivers reach.
set_max_transition 0.75 [current_design]

# LANE INPUTS
# Timed against the lane clock at the pin, so the delays take no mean clock arrival.
foreach lane {0 1 2 3} {
    set lane_inputs [get_ports "lane${lane}_data* lane${lane}_ctrl* lane${lane}_valid"]
    set_input_delay -clock lane${lane}_clk -max 7.0 $lane_inputs
    set_input_delay -clock lane${lane}_clk -min 1.5 $lane_inputs
}

# MERGED OUTPUT
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set merged_outputs [get_ports {out_data* out_valid out_sof out_eol}]
set_output_delay {*}$core_outside -max 5.2 $merged_outputs
set_output_delay {*}$core_outside -min 0.0 $merged_outputs
set_input_delay {*}$core_outside -max 5.8 [get_ports out_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports out_ready]

# AHB-LITE
set fabric_outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready hresetn}]
set ahb_outputs [get_ports {hreadyout hresp hrdata*}]
set_input_delay {*}$fabric_outside -max 9.0 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 9.0 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0.0 $ahb_outputs

# ELASTIC BUFFERS
foreach lane {0 1 2 3} {
    set rx u_lane${lane}_rx
    set lane_clock [get_clocks lane${lane}_clk]
    set core_clock [get_clocks core_clk]

    # The Gray write pointer changes one bit per word, so only its delay into the core synchronizer is bounded.
    set_max_delay 8.0 -ignore_clock_latency -from [get_cells $rx.write_pointer_q*] -to [get_cells $rx.u_wptr_sync.meta_q*]
    # No hold check on the Gray write pointer, since the synchronizer takes any arrival.
    set_false_path -hold -from [get_cells $rx.write_pointer_q*] -to [get_cells $rx.u_wptr_sync.meta_q*]
    # The Gray read pointer into the lane synchronizer is bounded like the write pointer.
    set_max_delay 8.0 -ignore_clock_latency -from [get_cells $rx.read_pointer_q*] -to [get_cells $rx.u_rptr_sync.meta_q*]
    # No hold check on the Gray read pointer, since the synchronizer takes any arrival.
    set_false_path -hold -from [get_cells $rx.read_pointer_q*] -to [get_cells $rx.u_rptr_sync.meta_q*]

    # A buffer word is read two core edges after the synchronized write pointer covers it.
    set_max_delay 8.0 -ignore_clock_latency -from [get_cells $rx.g_entry*.entry_q*] -to $core_clock
    # No hold check on buffer words, since an entry holds until the read pointer has passed it.
    set_false_path -hold -from [get_cells $rx.g_entry*.entry_q*] -to $core_clock

    # The lane reset asserts the buffer's read end at once, and a synchronizer releases it.
    set read_reset [get_pins $rx.u_read_reset_sync.*/RESET_B]
    set_max_delay 8.0 -ignore_clock_latency -from $lane_clock -to $read_reset
    # No removal check on the lane reset into the read end, since the synchronizer releases it.
    set_false_path -hold -from $lane_clock -to $read_reset
    # The read end's reset asserts the write end at once, and a synchronizer releases it.
    set write_reset [get_pins $rx.u_write_reset_sync.*/RESET_B]
    set_max_delay 8.0 -ignore_clock_latency -from $core_clock -to $write_reset
    # No removal check on the read end's reset into the write end, since the synchronizer releases it.
    set_false_path -hold -from $core_clock -to $write_reset
}

# REGISTER HANDSHAKE
set bridge u_regs.u_bridge
set file u_regs.u_file
# Four-phase request from the fabric into the core synchronizer.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells $bridge.request_q*] -to [get_cells $file.u_req_sync.meta_q*]
# No hold check on the request, since the synchronizer takes any arrival.
set_false_path -hold -from [get_cells $bridge.request_q*] -to [get_cells $file.u_req_sync.meta_q*]
# Four-phase acknowledge from the core into the fabric synchronizer.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells $file.acknowledge_q*] -to [get_cells $bridge.u_ack_sync.meta_q*]
# No hold check on the acknowledge, since the synchronizer takes any arrival.
set_false_path -hold -from [get_cells $file.acknowledge_q*] -to [get_cells $bridge.u_ack_sync.meta_q*]
# The core loads the held transfer only after the synchronized request, and the fabric holds it until the acknowledge.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells $bridge.held_*] -to [get_clocks core_clk]
# No hold check on the held transfer, since it is stable while the core loads it.
set_false_path -hold -from [get_cells $bridge.held_*] -to [get_clocks core_clk]
# The fabric loads the read data only after the synchronized acknowledge, and the core holds it while the acknowledge is high.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells $file.read_data*] -to [get_clocks hclk]
# No hold check on the read data, since it is stable while the fabric loads it.
set_false_path -hold -from [get_cells $file.read_data*] -to [get_clocks hclk]

# SCAN PORTS
# In functional mode scan_en deselects every scan data pin, so the scan ports carry nothing. Each
# is timed against the clock of its own chain with a 2 ns budget outside, so that no endpoint is
# left unconstrained.
foreach {chain clock} {0 lane0_clk 1 lane1_clk 2 lane2_clk 3 lane3_clk 4 hclk 5 core_clk 6 core_clk 7 core_clk} {
    set chain_outside [at_mean_arrival $clock]
    set_input_delay {*}$chain_outside -max 2.0 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$chain_outside -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$chain_outside -max 2.0 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$chain_outside -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# RESETS
set reset_synchronizers [get_pins {u_core_reset_sync.*/RESET_B u_lane*_reset_sync.*/RESET_B}]
# The block reset is asynchronous, and in functional mode it enters only the reset synchronizers.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n] -to $reset_synchronizers
# No removal check on the block reset, since each synchronizer releases it on its own clock.
set_false_path -hold -from [get_ports rst_n] -to $reset_synchronizers
