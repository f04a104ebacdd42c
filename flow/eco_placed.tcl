source flow/setup.tcl
read_db $build/3_place.odb
set block [ord::get_db_block]

# PATCH
# The patch list on the placed release 1.1 database, whose netlist the equivalence check proves
# against the patched RTL before any routing.
source flow/patch_list.tcl
set changed [apply_patch_list $block [read_patch_list $::env(PATCH_LIST)]]
puts "ECO patch: [llength $changed] nets changed on the placed database"
write_verilog $::env(ECO_PLACED_NETLIST)
