read_db $::env(NETLIST_DB)

set block [ord::get_db_block]
set top [$block getName]
set out $::env(NETLIST_DIR)

# taps and other cells without signal pins have no function
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $out/$top.v

# functional view: the scan outputs go, their nets stay as inner wires
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells $physical $out/${top}_functional.v
