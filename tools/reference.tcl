lassign $argv out_file sram_lib
set rtl_files [lrange $argv 2 end]
source flow/settings.tcl

read_liberty $slow_lib
read_liberty $sram_lib
# A derivative sets its defines in RTL_DEFINES, as NAME=VALUE words.
set defines {}
if {[info exists ::env(RTL_DEFINES)]} {
    foreach word $::env(RTL_DEFINES) { lappend defines -define $word }
}
read_rtl -top $design {*}$defines {*}$rtl_files
link_design
# The chains drive scan_out only after layout, so the port is compared on neither side.
remove_ports scan_out
write_reference -findings $out_file.findings $out_file
