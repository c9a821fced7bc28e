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
source flow/settings/groute.tcl

read_db $build/cts_repair/$top.odb

# port delays count from the mean register arrival of the built tree. The flow
# constraints leave scan_en free, so one mode holds both the functional and the
# shift paths.
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
source flow/padding.tcl
source_hook groute

# the congestion report lists one item per overfull gcell edge. The route is
# run with congestion allowed so that the report and the database are written
# before the stage fails on overflow. The router writes no report when no edge
# is overfull, so a missing report counts as zero only right after a route
# that returned.
proc overflow_edges {report} {
    if {![file exists $report]} {
        return 0
    }
    set stream [open $report]
    set edges [regexp -all -line {^violation type:} [read $stream]]
    close $stream
    return $edges
}

set report $build/groute/congestion.rpt
file delete $report
global_route -allow_congestion -congestion_iterations $congestion_iterations -congestion_report_file $report
puts "overflow after the first route: [overflow_edges $report] gcell edges"

# reports before repair
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
file delete $report
global_route -end_incremental
set overflow [overflow_edges $report]

# antennas
set diodes {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] eq "CORE_ANTENNACELL"} {
            lappend diodes [$master getName]
        }
    }
}
if {[llength $diodes]} {
    repair_antennas [lindex $diodes 0]
} else {
    puts "antenna repair: the kit has no diode cell"
}
check_antennas

# reports
estimate_parasitics -global_routing
file delete $build/groute/corners.rpt
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay min_max -format end -group_path_count 1 >> $build/groute/corners.rpt
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_checks -path_delay max -group_path_count 20 -format end > $build/groute/endpoints.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $build/groute/worst_path.rpt
report_checks -path_delay min -corner fast -digits 1 > $build/groute/worst_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/groute/electrical.rpt

write_db $build/groute/$top.odb
write_def $build/groute/$top.def

puts "overflow: $overflow gcell edges"
if {$overflow > $::env(ROUTE_OVERFLOW_LIMIT)} {
    error "global route overflows on $overflow gcell edges"
}
