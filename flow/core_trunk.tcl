# CORE TREE
# In one tree with the register gates as sinks, the builder brought every ungated register down to
# the gated ones' depth, a gate and the tree beneath it later, with up to four added buffer levels.
# The gates therefore leave the core net for the build, and the tree is built for the ungated
# registers alone. The trees beneath the gates are built next, and each gate is then fed from the
# net of the core tree whose arrival plus the latency beneath the gate meets the registers.
set core_gates {}
set core_loads {}
foreach iterm [$core_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
        lappend core_gates $inst
    } else {
        lappend core_loads $iterm
    }
}
foreach gate $core_gates {
    move_pin [$gate findITerm CLK] NULL
}

# The lane and fabric trees are built first, from their sources, with the core registers held off
# the core net.
set held_net [odb::dbNet_create $block core_clock_held]
foreach iterm $core_loads {
    move_pin $iterm $held_net
}
clock_tree_synthesis -buf_list $clock_buffers -sink_clustering_size $clock_sink_cluster {*}$hook_tree_options
foreach iterm $core_loads {
    move_pin $iterm $core_net
}
odb::dbNet_destroy $held_net

# The core tree is built of inverters alone, since a clock buffer spent 0.37 to 0.45 ns a level at
# the two lowest levels of a mixed tree. The builder's depth follows the leaf clusters' size by no
# rule that held from one placement to the next (clusters of 24 gave eight levels in one layout and
# ten in the other), so each size is tried and the one with the earliest median register kept.
proc build_register_tree {cluster} {
    global core_net core_clock_buffers hook_tree_options
    clock_tree_synthesis -clk_nets [get_nets [$core_net getName]] -buf_list $core_clock_buffers \
        -sink_clustering_size $cluster {*}$hook_tree_options
}
set tree_trials {}
foreach cluster $core_sink_clusters {
    begin_trial
    build_register_tree $cluster
    estimate_parasitics -placement
    set arrivals [lsort -real [lmap pin [all_registers -clock core_clk -clock_pins] { get_property $pin arrival_max_rise }]]
    set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
    puts [format "Core tree: clusters of %d, ungated registers at %.3f to %.3f ns, median %.3f ns" $cluster \
        [lindex $arrivals 0] [lindex $arrivals end] $median]
    lappend tree_trials [list $cluster $median]
    end_trial -undo
}
set core_sink_cluster [lindex [lsort -real -index 1 $tree_trials] 0 0]
# A block that sets core_tree_median_aim keeps the size whose median comes nearest that aim instead,
# since its gated registers cannot meet an earlier tree.
if {[info exists core_tree_median_aim]} {
    set core_sink_cluster [lindex [lsort -real -index 1 [lmap trial $tree_trials {
        list [lindex $trial 0] [expr {abs([lindex $trial 1] - $core_tree_median_aim)}] }]] 0 0]
}
build_register_tree $core_sink_cluster
puts "Core tree: clusters of $core_sink_cluster kept"

# Listed nets alone get trees, so the gated nets of the core are listed one by one.
set gated_nets [lmap gate $core_gates { [[$gate findITerm GCLK] getNet] getName }]
set gated_net_objects [get_nets $gated_nets]
if {[llength $gated_net_objects] != [llength $gated_nets]} {
    error "found [llength $gated_net_objects] of [llength $gated_nets] gated nets"
}
clock_tree_synthesis -clk_nets $gated_net_objects -buf_list $clock_buffers -sink_clustering_size $clock_sink_cluster {*}$hook_tree_options
puts "Core tree: [llength $core_gates] register gates built apart"
