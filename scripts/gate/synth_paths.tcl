# The lane gate-enable paths of a synthesized netlist at ss, with ideal clocks and no wires, so
# that two syntheses can be compared before placement and repair touch them.
#
#   SYNTH_NETLIST=FILE SYNTH_ROOT=CHECKOUT SYNTH_LABEL=NAME SYNTH_OUT=FILE CORE_PERIOD_NS=11.574 \
#   openroad -no_splash -no_init -exit scripts/synth_paths.tcl
foreach name {SYNTH_NETLIST SYNTH_ROOT SYNTH_LABEL SYNTH_OUT CORE_PERIOD_NS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
if {![file readable $::env(SYNTH_NETLIST)]} { error "no file at $::env(SYNTH_NETLIST)" }
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_verilog $::env(SYNTH_NETLIST)
link_design vitebsk_csm
set here [pwd]
cd $::env(SYNTH_ROOT)
read_sdc constraints/func.sdc
cd $here
sta::set_analysis_type_cmd on_chip_variation
sta::set_gated_clk_checks_enabled 1

set out [open $::env(SYNTH_OUT) w]
puts $out [join {layout lane endpoint startpoint slack_ns depth cell_ns cells} \t]
foreach lane {0 1 2 3} {
    set gate_pins {}
    foreach pin [get_pins -hierarchical */GATE] {
        if {[regexp "^u_lane${lane}_rx\\.g_entry\\\[\\d+\\\]\\.u_gate\\.u_cell/GATE$" [get_full_name $pin]]} { lappend gate_pins $pin }
    }
    if {[llength $gate_pins] != 8} { error "lane $lane: [llength $gate_pins] gate enables, not 8" }
    set end [lindex [find_timing_paths -path_delay max -to $gate_pins -group_path_count 1 -endpoint_path_count 1] 0]
    if {$end eq ""} { error "lane $lane: no path into the gate enables" }
    set cells {}
    set cell_sum 0.0
    set previous ""
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [get_property $pin direction] eq "output" && [llength [get_cells -quiet -of_objects $pin]]} {
            set cell [get_cells -of_objects $pin]
            lappend cells "[get_full_name $cell]:[string map {sky130_fd_sc_hd__ {}} [get_property $cell ref_name]]:[format %.3f [expr {$arrival - $previous}]]"
            set cell_sum [expr {$cell_sum + $arrival - $previous}]
        }
        set previous $arrival
    }
    puts $out [join [list $::env(SYNTH_LABEL) $lane [get_full_name [get_property $end endpoint]] \
        [get_full_name [get_property $end startpoint]] [format %.4f [get_property $end slack]] [llength $cells] \
        [format %.4f $cell_sum] [join $cells ,]] \t]
}
close $out
puts "synth paths: $::env(SYNTH_LABEL) written to $::env(SYNTH_OUT)"
