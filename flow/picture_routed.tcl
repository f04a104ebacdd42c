source flow/settings.tcl

# LAYOUT
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(PICTURE_DEF)

# IMAGE
# The supply straps would hide the signal wiring, so only signal and clock nets are drawn.
save_image -width 900 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option [list Misc/Instances/Names false] \
    $::env(PICTURE_FILE)
