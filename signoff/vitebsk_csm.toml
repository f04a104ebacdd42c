include = ["signoff/vitebsk_csm.limits.toml", "signoff/vitebsk_csm_common.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/vitebsk_csm.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

# POWER AND AREA
# Release 1.3 recovers power and area against release 1.2 (106.67 mW, 295,601 um2 of cells, run
# signoff-5) and keeps its timing: setup at ss in func no worse than release 1.2's +1.290 ns, and
# hold at least the specification's 50 ps hold uncertainty again above zero at every corner.
[[goal]]
figure = "power_mw"
max = 104.5

[[goal]]
figure = "clock_power_mw"
max = 9.0

[[goal]]
figure = "cell_area_um2"
max = 280000

[[goal]]
figure = "setup_slack_func_ss_100C_1v60_ns"
min = 1.290

[[goal]]
figure = "hold_slack_ns"
min = 0.05

# FAULTS
[[fault]]
patch = "tests/faults/word_drop_lane3.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/word_drop_clear_wins.patch"
fails = "bench"
