source flow/open.tcl
source flow/settings/floorplan.tcl
source flow/settings/cts.tcl

set corner $::env(CLOCK_REPORT_CORNER)
set output $::env(CLOCK_REPORT_OUT)
if {[info exists ::env(CLOCK_SKEW_TARGET)]} {
    set skew_target $::env(CLOCK_SKEW_TARGET)
}

read_db $::env(CLOCK_REPORT_DB)
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_REPORT_SPEF)]} {
    read_spef $::env(CLOCK_REPORT_SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
    source_hook cts
    estimate_parasitics -placement
}

# latency is the midpoint of the early and late arrival, so that the 5%
# derates do not count as skew.
proc latency {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        return ""
    }
    expr {($early + $late) / 2}
}

# the last clock gate or trunk buffer ahead of a clock pin
proc clock_source {name} {
    set iterm [[ord::get_db_block] findITerm $name]
    if {$iterm eq "NULL"} {
        return "-"
    }
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential] || [string match clock_* [$inst getName]]} {
            return [$inst getName]
        }
        set next NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set next [$iterm getNet]
            }
        }
        set net $next
    }
    return "-"
}

set block_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} {
            lappend block_masters [$master getName]
        }
    }
}

proc summary {values} {
    set sorted [lsort -real $values]
    set sum 0.0
    foreach value $sorted {
        set sum [expr {$sum + $value}]
    }
    list [lindex $sorted 0] [expr {$sum / [llength $sorted]}] [lindex $sorted end]
}

set failures {}
set lines {}
lappend lines "clock tree at the $corner corner, latency in ps"
lappend lines ""

foreach clock {core_clk ring_clk} {
    set registers {}
    set srams {}
    set leaves {}
    set sram_leaves {}
    set unclocked 0
    set insertion 0.0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set cell [get_property $pin instance]
        if {[get_property $cell is_clock_gate]} {
            continue
        }
        set value [latency $pin]
        if {$value eq ""} {
            incr unclocked
            continue
        }
        set insertion [expr {max($insertion, [get_property $pin arrival_max_rise])}]
        if {[get_property $cell ref_name] in $block_masters} {
            lappend srams $value
            lappend sram_leaves [list [get_full_name $pin] $value]
        } else {
            lappend registers $value
            lappend leaves [list [get_full_name $pin] $value]
        }
    }
    if {![llength $registers]} {
        lappend failures "$clock: no register clock pin has an arrival"
        continue
    }
    lassign [summary $registers] early mean late
    set skew [expr {$late - $early}]
    lappend lines [format "%-10s register clock pins       %d" $clock [llength $registers]]
    lappend lines [format "%-10s latency min mean max      %.1f %.1f %.1f" $clock $early $mean $late]
    lappend lines [format "%-10s insertion (late)          %.1f" $clock $insertion]
    lappend lines [format "%-10s skew                      %.1f" $clock $skew]
    if {$unclocked} {
        lappend failures "$clock: $unclocked register clock pins have no clock arrival"
    }
    if {$clock eq "core_clk"} {
        lappend lines [format "%-10s skew target               %.1f" $clock $skew_target]
        if {$skew > $skew_target} {
            lappend failures [format "core_clk skew %.1f ps over the target of %.1f ps" $skew $skew_target]
        }
    }
    if {[llength $srams]} {
        set leads [lmap value $srams { expr {$mean - $value} }]
        lassign [summary $leads] least average most
        lappend lines [format "%-10s SRAM clock pins           %d" $clock [llength $srams]]
        lappend lines [format "%-10s SRAM lead min mean max    %.1f %.1f %.1f" $clock $least $average $most]
        set low [expr {$sram_lead - $sram_lead_tolerance}]
        set high [expr {$sram_lead + $sram_lead_tolerance}]
        if {$least < $low || $most > $high} {
            lappend failures [format "SRAM lead %.1f to %.1f ps outside %.1f to %.1f ps" $least $most $low $high]
        }
    }
    set leaves [lsort -real -index 1 $leaves]
    set count [expr {min($worst_leaves, [llength $leaves])}]
    foreach leaf [concat [lrange $leaves 0 [expr {$count - 1}]] [lrange $leaves end-[expr {$count - 1}] end]] {
        lappend lines [format "%-10s leaf %7.1f  %s  %s" $clock [lindex $leaf 1] [clock_source [lindex $leaf 0]] [lindex $leaf 0]]
    }
    foreach leaf [lsort -real -index 1 $sram_leaves] {
        lappend lines [format "%-10s SRAM lead %5.1f  %s  %s" $clock [expr {$mean - [lindex $leaf 1]}] \
            [clock_source [lindex $leaf 0]] [lindex $leaf 0]]
    }
    lappend lines ""
}

# registers that no clock reaches
set unclocked {}
foreach pin [all_registers -clock_pins] {
    if {![llength [get_property $pin clocks]]} {
        lappend unclocked [get_full_name $pin]
    }
}
lappend lines [format "unclocked clock pins        %d" [llength $unclocked]]
if {[llength $unclocked]} {
    lappend failures "[llength $unclocked] clock pins without a clock, first [lindex $unclocked 0]"
}

# slew at the clock pins of registers, SRAMs and clock gates
set worst 0.0
set worst_pin ""
set over 0
set checked 0
foreach pin [all_registers -clock_pins] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    incr checked
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew > $clock_slew_limit} {
        incr over
    }
}
lappend lines [format "clock pins                  %d" $checked]
lappend lines [format "worst slew                  %.1f at %s" $worst $worst_pin]
lappend lines [format "slew limit                  %.1f" $clock_slew_limit]
lappend lines [format "pins over the limit         %d" $over]
if {!$checked} {
    lappend failures "no clock pin found"
}
if {$over} {
    lappend failures "$over clock pins over the slew limit of $clock_slew_limit ps"
}
lappend lines ""
if {[llength $failures]} {
    foreach failure $failures {
        lappend lines "FAIL $failure"
    }
} else {
    lappend lines "PASS"
}
set file [open $output w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if {[llength $failures]} {
    exit 1
}
