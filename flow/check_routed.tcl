# signal and clock nets with two or more pins and no routed wire
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}
puts "unrouted nets: $unrouted"
if {$unrouted > 0} {
    error "check_routed.tcl: $unrouted nets have pins but no routed wire"
}
