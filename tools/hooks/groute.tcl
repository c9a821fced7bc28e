set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# clock nets that reach no register or macro clock pin are the trunks of the
# tree. They are held to the trunk layers net by net, so that the leaves route
# with the signals.
set register_clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set register_clock_pins [sta::sta_to_db_pin $pin] 1
}
set trunks 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[dict exists $register_clock_pins $iterm]} {
            set leaf 1
            break
        }
    }
    if {!$leaf} {
        set_net_routing -layers $::clock_trunk_layers [get_nets -quiet [$net getName]]
        incr trunks
    }
}
puts "clock trunk nets held to $::clock_trunk_layers: $trunks"
