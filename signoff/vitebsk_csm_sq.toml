# The derivative in the square slot of 2,160.00 x 2,160.00 um at 100 MHz: release 1.4's netlist
# source, bench and function with its own layout.
include = ["signoff/vitebsk_csm_sq.limits.toml", "signoff/vitebsk_csm_common.toml", "signoff/vitebsk_csm_sq_layout.toml"]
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
synth = "build/vitebsk_csm_sq/synth/vitebsk_csm.v"
def = "build/vitebsk_csm_sq/6_final.def"
gds = "build/vitebsk_csm_sq/6_final.gds"

# GOALS
# With the SRAM clocks gated, the derivative's power is held within 78.0 mW and its macros within
# 52.5 mW, the limits' fixed 48 mW among them. Hold stays at least the specification's 50 ps hold
# uncertainty above zero at every corner.
[[goal]]
figure = "power_mw"
max = 78.0

[[goal]]
figure = "macro_power_mw"
max = 52.5

[[goal]]
figure = "clock_power_mw"
max = 9.3

[[goal]]
figure = "cell_area_um2"
max = 288000

[[goal]]
figure = "hold_slack_ns"
min = 0.05
