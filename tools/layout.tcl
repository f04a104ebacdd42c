# LAYOUT HOOKS
# The layout scripts reach the place-and-route tool's own commands and options only through this
# file, which tools.mk names in LAYOUT_HOOKS.

# Repair buffers every net into set and reset pins against crosstalk, which no limit asks for,
# as chains of single buffers that cost the core reset 5 ns at ss, so that cure is off. The tool
# keeps the setting in the database.
proc hook_design_settings {} {
    set_signoff_parts -noise_cures 0
    set_opt_config -spend_slack 1
}

# The tree builder's skew and leaf slew limits. The flow copies the clock gates itself, and the
# lane trees must not wait for the core tree.
set hook_tree_options [list -max_skew $clock_max_skew -max_slew $clock_max_slew -no_tree_balance -no_gate_clones]

# Hold repair pads only the ends under the flow's margin, and keeps nothing in hand at the others.
set hook_hold_options [list -hold_missed_only]

# Setup repair changes only the cells of the paths under the margin. By default it sized every cell
# together, most of them on paths that met.
set hook_setup_options [list -few_cells]

# Opens the rings of wire that detailed routing leaves.
proc hook_finish_route {} {
    finish_route
}

# Opens, dead ends and rings, traced by metal alone.
proc hook_wiring_faults {} {
    check_wiring
}

# Keeps nets on a range of routing layers. The way into a pin may leave the range.
proc hook_net_layers {nets layers} {
    set_net_routing -layers $layers {*}$nets
}
