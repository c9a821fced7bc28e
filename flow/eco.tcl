define_corners slow fast
foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
foreach lib $::env(FLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FLOW_FAST_LIBS) {
    read_liberty -corner fast $lib
}
set_dont_use $::env(FLOW_DONT_USE)

set build $::env(BUILD_DIR)
set top $::env(TOP)

proc source_hook {name} {
    set hook $::env(FLOW_HOOKS)/$name.tcl
    if {[file exists $hook]} {
        source $hook
    }
}

source flow/settings/floorplan.tcl
source flow/settings/droute.tcl
source flow/settings/eco.tcl
source flow/router_markers.tcl

read_db $build/droute/$top.odb

# port delays count from the mean register arrival of the built tree. The flow
# constraints leave scan_en free, so one mode holds both the functional and the
# shift paths.
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/padding.tcl
source_hook eco

# parasitics of the routed database
proc extract {name} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::build/eco/$name.spef
    read_spef $::build/eco/$name.spef
}

proc violations {} {
    set counts {}
    foreach kind {max_slew max_capacitance max_fanout} {
        set report $::build/eco/$kind.rpt
        report_check_types -$kind -violators > $report
        set stream [open $report]
        dict set counts $kind [regexp -all -line {\(VIOLATED\)$} [read $stream]]
        close $stream
    }
    return $counts
}

extract routed
set before [dict create \
    setup [sta::worst_slack -max] hold [sta::worst_slack -min] {*}[violations]]

# cells and their connections before the repair
set block [ord::get_db_block]
set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set terminals {}
foreach net [$block getNets] {
    dict set terminals [$net getName] [llength [$net getITerms]]
}

# repair
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin

# nets that gained or lost pins, such as those of a removed buffer, and every
# net of a new or resized cell are touched.
set touched {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} {
        continue
    }
    if {![dict exists $terminals $name] || [dict get $terminals $name] != [llength [$net getITerms]]} {
        dict set touched $name $net
    }
}

# unchanged cells are locked while the new and resized ones are legalized, and
# placed again afterwards, so that routed neighbours stay where they are.
set added 0
set resized 0
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
        incr added
    } elseif {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
        incr resized
    } else {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
set removed 0
foreach name [dict keys $cells] {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}

detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# nets whose cells moved after legalization are touched too
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [lindex [dict get $cells $name] 1] eq [$inst getLocation]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

# an empty report stands for a stage that rerouted nothing
close [open $build/eco/drc.rpt w]
if {[dict size $touched]} {
    detailed_route \
        -bottom_routing_layer $route_bottom_layer \
        -top_routing_layer $route_top_layer \
        -output_drc $build/eco/drc.rpt
    extract repaired
}
set markers [count_router_markers $build/eco/drc.rpt eco]

# record of the changes
set after [dict create \
    setup [sta::worst_slack -max] hold [sta::worst_slack -min] {*}[violations]]
set summary [open $build/eco/changes.txt w]
puts $summary [format "%-16s %12s %12s" item before after]
foreach item [dict keys $before] {
    puts $summary [format "%-16s %12.1f %12.1f" $item [dict get $before $item] [dict get $after $item]]
}
puts $summary "cells added $added, resized $resized, removed $removed"
puts $summary "nets rerouted [dict size $touched], router violations $markers"
close $summary
puts "eco: $added cells added, $resized resized, $removed removed, [dict size $touched] nets rerouted, router violations $markers"

report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $build/eco/worst_path.rpt
report_checks -path_delay min -corner fast -digits 1 > $build/eco/worst_hold.rpt

write_db $build/eco/$top.odb
write_def $build/eco/$top.def

# the database is kept for inspection
require_listed_markers $markers eco
