source flow/open.tcl
source flow/settings/floorplan.tcl
source flow/settings/droute.tcl
source flow/router_markers.tcl

read_db $build/groute/$top.odb
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
# options of the router's own that a tool's hook adds, such as routing the
# clock trunk first on its layers
set detailed_route_args {}
source_hook droute

# M1 serves pin access alone. The reserved M6 and M7 tracks are missing from
# the grid and blocked, so the router keeps off them without further settings.
detailed_route \
    -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer \
    -output_drc $build/droute/drc.rpt \
    {*}$detailed_route_args

write_db $build/droute/$top.odb
write_def $build/droute/$top.def

check_antennas

# the database is kept for inspection
require_listed_markers [count_router_markers $build/droute/drc.rpt droute] droute
