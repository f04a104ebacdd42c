lassign $argv out_dir sdc_file sram_lib
set rtl_files [lrange $argv 3 end]
source flow/settings.tcl

# LIBRARIES
set_thread_count $thread_count
read_liberty $slow_lib
read_liberty $sram_lib
set_dont_use $dont_use
read_lef $tech_lef $cell_lef $sram_lef

# REGISTERS
# Registers keep their RTL names and polarity, so the sign-off RTL check and eqcheck can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
# A derivative sets its defines in RTL_DEFINES, as NAME=VALUE words.
set defines {}
if {[info exists ::env(RTL_DEFINES)]} {
    foreach word $::env(RTL_DEFINES) { lappend defines -define $word }
}
read_rtl -top $design {*}$defines {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# BUILD
synthesize -stages $out_dir/stages
report_results
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 10 > $out_dir/paths.rpt
write_netlist $out_dir/$design.v
