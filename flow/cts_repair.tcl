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
source flow/settings/cts.tcl
source flow/settings/cts_repair.tcl

# port delays count from the mean register arrival once the tree is built.
read_db $build/cts/$top.odb
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
source flow/padding.tcl
source_hook cts

estimate_parasitics -placement
source flow/sram_clock.tcl
report_worst_slack -max
report_worst_slack -min
report_tns

# setup at the slow corner, hold at the fast one
repair_timing -setup -setup_margin $setup_margin
detailed_placement
estimate_parasitics -placement

set block [ord::get_db_block]
set before_hold {}
foreach inst [$block getInsts] {
    dict set before_hold [$inst getName] 1
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# hold buffers in front of SRAM inputs
set sram_pins 0
set buffered_pins 0
set hold_buffers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK" || [$iterm getNet] eq "NULL"} {
            continue
        }
        incr sram_pins
        set count 0
        set net [$iterm getNet]
        while {[set driver [$net getFirstOutput]] ne "NULL"} {
            set cell [$driver getInst]
            if {[dict exists $before_hold [$cell getName]]} {
                break
            }
            incr count
            set net [[lindex [lmap pin [$cell getITerms] { if {[$pin isInputSignal]} { set pin } else continue }] 0] getNet]
        }
        if {$count} {
            incr buffered_pins
            incr hold_buffers $count
        }
    }
}
set report [open $build/cts_repair/sram_hold.txt w]
puts $report "SRAM input pins            $sram_pins"
puts $report "pins with hold buffers     $buffered_pins"
puts $report "hold buffers on SRAM pins  $hold_buffers"
close $report

# reports at both corners
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
foreach corner {slow fast} {
    report_checks -path_delay min_max -corner $corner -group_path_count 1 -format end
}
report_design_area
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $build/cts_repair/setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format end > $build/cts_repair/hold_fast.rpt
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1 > $build/cts_repair/worst_path.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/cts_repair/electrical.rpt

source_hook cts_repair
write_db $build/cts_repair/$top.odb
write_def $build/cts_repair/$top.def
