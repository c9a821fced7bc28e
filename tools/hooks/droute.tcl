set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# clock trunk nets (clock nets that reach no register or macro clock pin) are
# routed first. Only in a route without timing does the router keep such nets
# to their guides' layers, M6 and M7 from the global route, and away from
# their neighbours; with timing, their layers go by slack, and a trunk net
# took M4 and M5 around another trunk net's via stack. The route is therefore
# run without timing.
set register_clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set register_clock_pins [sta::sta_to_db_pin $pin] 1
}
set trunk_nets {}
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
        lappend trunk_nets [$net getName]
    }
}
puts "clock trunk nets routed first: [llength $trunk_nets]"
set ::detailed_route_args [list -first_nets $trunk_nets -no_timing]
