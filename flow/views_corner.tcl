source flow/open.tcl
source flow/settings/floorplan.tcl
source flow/settings/views.tcl

set corner $::env(VIEWS_CORNER)
if {$corner ni $view_corners} {
    error "unknown corner $corner, expected one of $view_corners"
}
set out $build/views
file mkdir $out

read_db $build/final/$top.odb
source_hook views

# timing model constraints
# the model takes its nominal voltage and temperature from the scene's last
# library. The SRAM has a typical view only, so its library goes first.
set macro_libs [lsearch -all -inline $::env(FLOW_LIBS) */$macro_master.lib]
set scene_libs [concat $macro_libs [lsearch -all -inline -not $::env(FLOW_LIBS) */$macro_master.lib]]
set_mode views
define_scene views_$corner -mode views -liberty $scene_libs
read_sdc constraints/views.sdc

# parasitics
# the platform's LEF gives M8 and M9 no resistance. They hold only supply
# straps, which are not extracted, and take the extraction rules' values so
# that none is guessed.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index [dict get $extraction_models $corner] $corner
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/${top}_$corner.spef
read_spef $out/${top}_$corner.spef

# timing model
write_timing_model -scene views_$corner -library_name ${top}_$corner -cell_name $top $out/${top}_$corner.lib
