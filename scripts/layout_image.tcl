foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# cells and macros, without the supply grid, the track blockages and the tracks
save_image -resolution 0.15 \
    -display_option {Blockages/Routing false} \
    -display_option {Tracks/Pref false} \
    -display_option [list "Tracks/Non Pref" false] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(LAYOUT_IMAGE)
