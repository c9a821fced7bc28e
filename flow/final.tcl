source flow/open.tcl
source flow/settings/floorplan.tcl
source flow/settings/final.tcl

read_db $build/eco/$top.odb
source_hook final

filler_placement $fill_cells
global_connect
check_placement
source flow/check_routed.tcl

# the database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $build/final/$top.odb
write_def $build/final/$top.def
write_verilog $build/final/$top.v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/final/$top.spef
