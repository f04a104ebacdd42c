source flow/settings.tcl

# LAYOUT
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(PICTURE_DEF)

# IMAGE
# Single cells vanish at this scale, so a placement density map shows where they sit. The
# supply nets are hidden because their straps would cover the map.
set width 520
if {[info exists ::env(PICTURE_WIDTH)]} { set width $::env(PICTURE_WIDTH) }
save_image -width $width \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option [list Misc/Instances/Names false] \
    -display_option [list {Heat Maps/Placement Density} true] \
    $::env(PICTURE_FILE)
