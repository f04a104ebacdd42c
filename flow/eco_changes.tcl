# ECO CHANGES
# One fix a line, applied to the routed database in this order:
#   eco_hold_buffer PIN CELL   puts CELL in front of the load PIN
#   eco_resize INSTANCE CELL   gives INSTANCE the footprint-equal CELL
