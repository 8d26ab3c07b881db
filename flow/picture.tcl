# Picture of a routed level from its final DEF
# Settings come from the environment: PICTURE_LEFS, PICTURE_DEF and
# PICTURE_PNG. Fill cells and the supply nets are left out of the picture.
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
save_image -width 1000 \
    -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)
