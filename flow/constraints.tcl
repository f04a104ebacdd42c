# TIMING SET-UP
# The layout is timed in functional mode unless a script names another mode first.
if {![info exists mode]} {
    set mode func
}

# A constraint whose objects match nothing stops the flow, so every warning of the reader is an error.
with_output_to_variable sdc_messages { read_sdc constraints/$mode.sdc }
puts -nonewline $sdc_messages
if {[regexp {\[(WARNING|ERROR) STA-} $sdc_messages]} {
    error "constraints/$mode.sdc names objects that the netlist lacks"
}
source $platform_dir/setRC.tcl
set_dont_use $dont_use
