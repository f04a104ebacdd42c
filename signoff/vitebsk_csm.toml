# The 86.4 MHz grade: core_clk at 11.574 ns. It judges the layout that closes at 100 MHz.
include = ["signoff/vitebsk_csm.limits.toml", "signoff/vitebsk_csm_common.toml", "signoff/vitebsk_csm_layout.toml"]
design = "design.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_NS = "11.574" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/flow/synth/vitebsk_csm.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

# GOALS
# Release 1.6 gates the SRAM clocks, and the SRAMs' Liberty power falls with their select duty
# (3.46% of the workload's edges) from 38.18 mW to about 1.5 mW. Power is then held within 75.0 mW
# and the macros within 52.0 mW, the limits' fixed 48 mW among them. Setup at ss in func keeps
# release 1.2's +1.290 ns, and hold at least the specification's 50 ps hold uncertainty above zero
# at every corner. The cell area bound is the same for both grades, since they share one layout.
[[goal]]
figure = "power_mw"
max = 75.0

[[goal]]
figure = "macro_power_mw"
max = 52.0

[[goal]]
figure = "clock_power_mw"
max = 9.0

[[goal]]
figure = "cell_area_um2"
max = 288000

[[goal]]
figure = "setup_slack_func_ss_100C_1v60_ns"
min = 1.290

[[goal]]
figure = "hold_slack_ns"
min = 0.05
