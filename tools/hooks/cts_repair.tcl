# clock nets above the last buffer before the registers and SRAMs keep to
# the trunk layers, which the router reads per net.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getName] in {clk ring_clk}} {
        continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "CLOCK"} {
            continue
        }
        set gate 0
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
                set gate 1
            }
        }
        if {!$gate} {
            set leaf 1
            break
        }
    }
    if {!$leaf} {
        set_net_routing -layers $::clock_trunk_layers [$net getName]
    }
}
