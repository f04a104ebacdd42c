# CLOCKS
# The core period of the grade that the reading is for, as in the block's own constraints.
set core_period $::env(CORE_PERIOD_NS)
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name lane1_clk -period 13.329 [get_ports lane1_clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup [expr {ceil(30.0 * $core_period - 1.0e-6) / 1000.0}] [get_clocks core_clk]
set_clock_uncertainty -setup 0.400 [get_clocks lane1_clk]
set_clock_uncertainty -setup 0.600 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_propagated_clock [all_clocks]

# MODE
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DERATES
# The block's own derates, so that the block's netlist is timed as sign-off times it.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
