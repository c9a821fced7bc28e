foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# cells, macros and signal wires at about 0.6 um a pixel, without the supply
# grid, the track blockages and the tracks
save_image -resolution 0.6 \
    -display_option {Blockages/Routing false} \
    -display_option {Tracks/Pref false} \
    -display_option [list "Tracks/Non Pref" false] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(LAYOUT_IMAGE)
