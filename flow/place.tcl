source flow/open.tcl
source flow/settings/floorplan.tcl
source flow/settings/place.tcl

read_db $build/scan/$top.odb
read_sdc $build/synth/$top.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
source flow/padding.tcl
source_hook place

# the scan enable tree is built by location once the flops are placed, so the
# placer's own repair must leave the net alone until then.
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -density $place_density

unset_dont_touch [get_nets scan_en]
source flow/scan_stitch.tcl

# port buffers
# every switching port meets one buffer, so that the pins present the same
# load and drive whatever register or chain sits behind them. The clocks are
# left to the tree and scan_en, held by case analysis, to its own tree.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

estimate_parasitics -placement
repair_design
detailed_placement
check_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

# reports at the slow corner with ideal clocks
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_checks -path_delay max -group_path_count 20 -format end > $build/place/endpoints.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $build/place/worst_path.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/place/electrical.rpt

write_db $build/place/$top.odb
write_def $build/place/$top.def
