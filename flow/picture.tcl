# ---------------------------------------------------------------
# picture.tcl : layout picture from the placed DEF
# ---------------------------------------------------------------
foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def $::env(PLACED_DEF)

# The supply straps would cover the cells, so only instances and
# their outlines are drawn.
save_image -width $::env(PICTURE_WIDTH) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/* false} \
    -display_option {Misc/Instances/Names false} \
    -display_option {Misc/Instances/Pins false} \
    $::env(PICTURE)
