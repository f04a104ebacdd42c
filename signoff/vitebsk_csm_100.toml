# The 100 MHz grade: core_clk at 10.0 ns. Every other clock, port budget and limit is the 86.4 MHz
# grade's, and it judges the same netlist, DEF and GDS.
include = ["signoff/vitebsk_csm_100.limits.toml", "signoff/vitebsk_csm_common.toml", "signoff/vitebsk_csm_layout.toml"]
design = "design_100.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_NS = "10.0" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/flow/synth/vitebsk_csm.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

# GOALS
# With the SRAM clocks gated, power is held within 79.0 mW and the macros within 52.5 mW at 100 MHz,
# the limits' fixed 48 mW among them. Hold stays at least the specification's 50 ps hold
# uncertainty above zero at every corner, and the cell area bound is the 86.4 MHz grade's, on the
# same layout.
[[goal]]
figure = "power_mw"
max = 79.0

[[goal]]
figure = "macro_power_mw"
max = 52.5

[[goal]]
figure = "clock_power_mw"
max = 10.4

[[goal]]
figure = "cell_area_um2"
max = 288000

[[goal]]
figure = "hold_slack_ns"
min = 0.05
