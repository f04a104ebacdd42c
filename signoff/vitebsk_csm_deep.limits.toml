kind = "block"
kit = "sky130hd"
cells = 54000

# CORNERS
[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
ir_drop_pct = 3

# CLOCKS
[timing]
max_delay_ns = 8.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 11.574
uncertainty_ns = [0.05, 0.348]

[[timing.clock]]
name = "lane*_clk"
modes = ["func"]
period_ns = 13.329
uncertainty_ns = [0.05, 0.400]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.600]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.200]

# LANE INPUTS
[[timing.port]]
name = ["lane*_data*", "lane*_ctrl*", "lane*_valid"]
modes = ["func"]
input_ns = [1.5, 7.0]
against = "pin"

# MERGED OUTPUT
[[timing.port]]
name = ["out_data*", "out_valid", "out_sof", "out_eol"]
modes = ["func"]
output_ns = [0.0, 5.2]

[[timing.port]]
name = "out_ready"
modes = ["func"]
input_ns = [0.0, 5.8]

# AHB-LITE
[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hburst*", "hprot*", "hwdata*", "hready"]
modes = ["func"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = ["hreadyout", "hresp", "hrdata*"]
modes = ["func"]
output_ns = [0.0, 9.0]

# POWER AND ROUTING
[power]
corner = "ss_100C_1v60"
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0 }

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_line_cycles"
max = 2000

[[goal]]
figure = "bench_latency_cycles"
max = 10
