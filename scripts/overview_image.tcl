foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set parts $::env(OVERVIEW_PARTS)
set resolution 0.6
set margin 14
lassign [ord::get_die_area] x0 y0 x1 y1
set area [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]

# only focused nets have their wiring drawn, so the M6 and M7 layers below
# show the clock trunk and nothing else.
foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {$name eq "clock_entry_out" || [string match clock_trunk_*_out $name]} {
        gui::focus_net $net
    }
}

# everything off but the die
foreach layer {V0 M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad} {
    gui::set_display_controls "Layers/$layer" visible false
}
foreach control {"Nets/Power" "Nets/Ground" "Instances/Physical/Fill cell" "Instances/Physical/Welltap"
        "Blockages/Routing" "Misc/Scale bar"} {
    gui::set_display_controls $control visible false
}

# the normal view leaves out cells smaller than a pixel. The detailed view
# draws every placed cell as a grey dot.
gui::set_display_controls "Misc/Detailed view" visible true
save_image -area $area -resolution $resolution $parts/cells.png
gui::set_display_controls "Misc/Detailed view" visible false

# macros, pins and trunk on a transparent background
gui::set_display_controls "Misc/Background" color transparent
gui::set_display_controls "Shape Types/Routing/Segments" visible false
gui::set_display_controls "Shape Types/Routing/Vias" visible false

# macros, filled by their M3 obstruction, which is drawn one shade lighter
# than the layer colour
gui::set_display_controls "Layers/M3" visible true
gui::set_display_controls "Layers/M3" color "#34507c"
save_image -area $area -resolution $resolution $parts/macros.png
gui::set_display_controls "Layers/M3" visible false

# pins on M4 and M5, without the macro pins and obstructions on M4
# pin names must stay on, because turning them off hides the pin markers too.
gui::set_display_controls "Instances/Macro" visible false
foreach layer {M4 M5} {
    gui::set_display_controls "Layers/$layer" visible true
    gui::set_display_controls "Layers/$layer" color "#f2f2f2"
}
save_image -area $area -resolution $resolution $parts/pins.png
foreach layer {M4 M5} {
    gui::set_display_controls "Layers/$layer" visible false
}

# trunk wiring
gui::set_display_controls "Shape Types/Routing/Segments" visible true
gui::set_display_controls "Shape Types/Routing/Vias" visible true
foreach layer {M6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
    gui::set_display_controls "Layers/$layer" color "#ffc400"
}
save_image -area $area -resolution $resolution $parts/trunk.png
