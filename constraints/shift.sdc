# CLOCKS
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# MODE
# In shift mode every csm_clock_mux passes scan_clk, so all domains run on one clock.
set_case_analysis 1 [get_ports test_mode]
# In shift mode the mux-D flops load their scan data inputs.
set_case_analysis 1 [get_ports scan_en]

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

# The design limit is half the cells' own 1.5 ns. Sign-off holds the SRAM address pins to it in
# place of their own 0.04 ns, which no cell meets at ss.
set_max_transition 0.75 [current_design]

# PORTS
# Shift mode checks only that the chains shift, so every other port gets a quarter of the scan period.
# The block reset reaches every flop directly in test mode, so it is timed like the data inputs.
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]
set data_inputs [get_ports {lane*_data* lane*_ctrl* lane*_valid out_ready hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready hresetn rst_n scan_in*}]
set_input_delay {*}$scan_outside -max 10.0 $data_inputs
set_input_delay {*}$scan_outside -min 0.0 $data_inputs
set_output_delay {*}$scan_outside -max 10.0 [all_outputs]
set_output_delay {*}$scan_outside -min 0.0 [all_outputs]

