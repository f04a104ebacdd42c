# The deep-store derivative: twelve descriptor entries a lane in three SRAM banks, twelve macros,
# at 86.4 MHz on a 1.6:1 outline of its own.
include = ["signoff/vitebsk_csm_deep.limits.toml", "signoff/vitebsk_csm_common.toml", "signoff/vitebsk_csm_deep_layout.toml"]
design = "design_deep.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_NS = "11.574" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/vitebsk_csm_deep/synth/vitebsk_csm.v"
def = "build/vitebsk_csm_deep/6_final.def"
gds = "build/vitebsk_csm_deep/6_final.gds"

# GOALS
# Twelve macros at the limits' 6 mW each are 72 mW of the macro goal. Setup at ss in func keeps
# half a nanosecond, and hold the specification's 50 ps hold uncertainty at every corner.
[[goal]]
figure = "power_mw"
max = 100.0

[[goal]]
figure = "macro_power_mw"
max = 76.0

[[goal]]
figure = "clock_power_mw"
max = 10.5

[[goal]]
figure = "cell_area_um2"
max = 330000

[[goal]]
figure = "setup_slack_func_ss_100C_1v60_ns"
min = 0.5

[[goal]]
figure = "hold_slack_ns"
min = 0.05

# OUTLINE
# 46% utilization of the netlist at its freeze at 1.6:1, a die of 3,623.42 x 2,273.92 um
# (8,239,368 um2), derived as for the 1.6:1 block
[[goal]]
figure = "die_area_um2"
max = 8239400
