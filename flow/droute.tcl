source flow/open.tcl
source flow/settings/floorplan.tcl
source flow/settings/droute.tcl

read_db $build/groute/$top.odb
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source_hook droute

# M1 serves pin access alone. The reserved M6 and M7 tracks are missing from
# the grid and blocked, so the router keeps off them without further settings.
detailed_route \
    -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer \
    -output_drc $build/droute/drc.rpt

write_db $build/droute/$top.odb
write_def $build/droute/$top.def

# router markers, one item per violation
set stream [open $build/droute/drc.rpt]
set markers [regexp -all -line {^violation type:} [read $stream]]
close $stream
puts "router violations: $markers"

check_antennas

# the database is kept for inspection, but a layout with router violations
# goes no further.
if {$markers > 0} {
    error "droute.tcl: $markers router violations"
}
