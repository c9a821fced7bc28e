source flow/open.tcl
source flow/settings/floorplan.tcl
source flow/settings/cts.tcl

read_db $build/place/$top.odb
read_sdc $build/synth/$top.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
source flow/padding.tcl
set tree_options {}
source_hook cts

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_net [[$block findBTerm clk] getNet]
set ring_net [[$block findBTerm ring_clk] getNet]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A net never shares its name with a cell, which a netlist can't hold.
proc add_buffer {name master x y input} {
    set cell [$::db findMaster $master]
    set inst [odb::dbInst_create $::block $cell $name]
    $inst setLocation [expr {$x - [$cell getWidth] / 2}] [expr {$y - [$cell getHeight] / 2}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $::block ${name}_out]
    $net setSigType CLOCK
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $input
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    return $net
}

# nets driven through an output of the instance that clock other cells
proc clock_outputs {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        if {[$net getSigType] eq "CLOCK"} {
            lappend nets $net
            continue
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && [[$load getMTerm] getSigType] eq "CLOCK"} {
                lappend nets $net
                break
            }
        }
    }
    return $nets
}

# SRAMs off the tree
# the tree builder would put the SRAMs on a macro tree of their own with an
# arrival of its choosing. They are hung on the finished tree instead.
set sram_pins {}
foreach iterm [$core_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend sram_pins $iterm
    }
}
foreach iterm $sram_pins {
    $iterm disconnect
}

# trunk
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set entry_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set entry_y [expr {[$core yMin] + $row_height / 2}]
set trunk_nets [list [add_buffer clock_entry $entry_buffer $entry_x $entry_y $core_net]]

# entry buffer input over the clock pin
set entry [$block findInst clock_entry]
set input_box [[$entry findITerm A] getBBox]
set shift [expr {$entry_x - ([$input_box xMin] + [$input_box xMax]) / 2}]
lassign [$entry getLocation] x y
$entry setLocation [expr {$x + $shift}] $y
set root_net [add_buffer clock_trunk_0_0 $trunk_buffer \
    [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}] [lindex $trunk_nets 0]]
lappend trunk_nets $root_net

set nodes [list [list [$core xMin] [$core yMin] [$core xMax] [$core yMax] $root_net]]
set level 0
foreach split $trunk_splits {
    incr level
    set children {}
    foreach node $nodes {
        lassign $node x0 y0 x1 y1 net
        if {$split eq "x"} {
            set middle [expr {($x0 + $x1) / 2}]
            set halves [list [list $x0 $y0 $middle $y1] [list $middle $y0 $x1 $y1]]
        } else {
            set middle [expr {($y0 + $y1) / 2}]
            set halves [list [list $x0 $y0 $x1 $middle] [list $x0 $middle $x1 $y1]]
        }
        foreach half $halves {
            lassign $half hx0 hy0 hx1 hy1
            set name clock_trunk_${level}_[llength $children]
            set child [add_buffer $name $trunk_buffer [expr {($hx0 + $hx1) / 2}] [expr {($hy0 + $hy1) / 2}] $net]
            lappend children [list {*}$half $child]
            lappend trunk_nets $child
        }
    }
    set nodes $children
}
set tap_nets [lmap node $nodes { lindex $node 4 }]
set upper_nets [lrange $trunk_nets 0 end-[llength $tap_nets]]
puts "trunk: [llength $trunk_nets] nets, [llength $tap_nets] taps"

# sinks to the nearest tap
set tap_points [lmap node $nodes {
    lassign $node x0 y0 x1 y1 net
    list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $net
}]

proc nearest_tap {x y} {
    set best 0
    set best_distance inf
    set index 0
    foreach point $::tap_points {
        lassign $point tx ty
        set distance [expr {abs($x - $tx) + abs($y - $ty)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $index
        }
        incr index
    }
    return $best
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

set gated_nets {}
set gates {}
foreach iterm [$core_net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getName] eq "clock_entry"} {
        continue
    }
    if {[[$inst getMaster] isSequential] && [llength [clock_outputs $inst]]} {
        lappend gates $iterm
        continue
    }
    lassign [center $inst] x y
    $iterm disconnect
    $iterm connect [lindex $tap_points [nearest_tap $x $y] 2]
    lappend gated_nets {*}[clock_outputs $inst]
}

# clock gate copies at the taps
# each clock gate gets one copy per tap that is nearest to some of its
# registers. The copy is placed at the tap, shares the enable and test-enable
# nets, and clocks only those registers, so a gated branch is no deeper than
# a plain one. The gate itself serves its own nearest tap and is removed
# when none of its registers is left there.
set gate_copies {}
foreach gate $gates {
    set original [$gate getInst]
    set master [$original getMaster]
    set clock_pin [[$gate getMTerm] getName]
    set output [lindex [clock_outputs $original] 0]
    lassign [center $original] x y
    set home [nearest_tap $x $y]

    set groups {}
    foreach load [$output getITerms] {
        if {[$load isInputSignal]} {
            lassign [center [$load getInst]] lx ly
            dict lappend groups [nearest_tap $lx $ly] $load
        }
    }

    $gate disconnect
    foreach tap [lsort -integer [dict keys $groups]] {
        lassign [lindex $tap_points $tap] tx ty tap_net
        if {$tap == $home} {
            set copy $original
            set net $output
        } else {
            set name [$original getName]_tap$tap
            set copy [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block ${name}_out]
            $net setSigType CLOCK
            foreach pin [$original getITerms] {
                set pin_name [[$pin getMTerm] getName]
                if {[$pin isOutputSignal]} {
                    [$copy findITerm $pin_name] connect $net
                } elseif {[$pin isInputSignal] && $pin_name ne $clock_pin && [$pin getNet] ne "NULL"} {
                    [$copy findITerm $pin_name] connect [$pin getNet]
                }
            }
            foreach load [dict get $groups $tap] {
                $load disconnect
                $load connect $net
            }
        }
        set row [[lindex [$block getRows] 0] getBBox]
        $copy setLocation [expr {$tx - [$master getWidth] / 2}] \
            [expr {$ty + 2 * ([$row yMax] - [$row yMin])}]
        $copy setPlacementStatus PLACED
        # the tree below the copy is built first and the copy's clock is
        # chosen after, so it waits on the net above the tap.
        [$copy findITerm $clock_pin] connect [input_net [[$tap_net getFirstOutput] getInst]]
        lappend gated_nets $net
        lappend gate_copies [list [$copy findITerm $clock_pin] $tap_net]
    }
    if {![dict exists $groups $home]} {
        puts "clock gate [$original getName]: no register near its own tap, removed"
        odb::dbInst_destroy $original
        odb::dbNet_destroy $output
    }
}
puts "gated branches: [llength $gated_nets] from [llength $gates] clock gates"

# legalize and hold the trunk
global_connect
detailed_placement
foreach net $trunk_nets {
    [[$net getFirstOutput] getInst] setPlacementStatus FIRM
}
create_ndr -name $trunk_ndr -spacing $trunk_spacing
foreach net $upper_nets {
    assign_ndr -ndr $trunk_ndr -net [$net getName]
}

# leaf trees below the taps, the gated branches and the ring clock
set tree_nets [lmap net [concat $tap_nets $gated_nets [list $ring_net]] { $net getName }]
clock_tree_synthesis -clk_nets $tree_nets -buf_list $leaf_buffers {*}$tree_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc nominal_arrival {pin} {
    expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
}

proc sta_pin {iterm} {
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# register clock pins of a branch, through buffers, and the clock gates in it
proc branch {net} {
    set registers {}
    set gates {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set leaf 0
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set inst [$load getInst]
            set outputs [clock_outputs $inst]
            if {[llength $outputs] && [[$inst getMaster] isSequential]} {
                lappend gates $load
            } elseif {[llength $outputs]} {
                lappend queue {*}$outputs
            } elseif {[[$load getMTerm] getSigType] eq "CLOCK"} {
                set leaf 1
            }
        }
        if {$leaf} {
            foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
                if {[get_property $pin is_register_clock]} {
                    lappend registers $pin
                }
            }
        }
    }
    list $registers $gates
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [nominal_arrival $pin]}]
    }
    expr {$sum / [llength $pins]}
}

# the size of a buffer that lands the pin closest to the aim
proc size_closest {buffer sizes pin aim} {
    set best [$buffer getMaster]
    set best_error [expr {abs($aim - [nominal_arrival $pin])}]
    foreach size $sizes {
        $buffer swapMaster [$::db findMaster $size]
        set error [expr {abs($aim - [nominal_arrival $pin])}]
        if {$error < $best_error} {
            set best_error $error
            set best [$buffer getMaster]
        }
    }
    $buffer swapMaster $best
}

# buffers go in front of the head pin until its arrival is within half a
# buffer delay of the aim. The last pad buffer is then sized to land closest.
set pad_buffers {}
proc pad {iterm aim {share 0.5}} {
    set head [sta_pin $iterm]
    set count 0
    while {1} {
        set gap [expr {$aim - [nominal_arrival $head]}]
        if {$gap < $::pad_step * $share} {
            break
        }
        set name clock_pad_$::pad_count
        insert_buffer -buffer_cell $::pad_buffer -load_pins [list $head] -buffer_name $name -net_name ${name}_out
        dict set ::pad_buffers [[[$iterm getNet] getFirstOutput] getInst] 1
        incr ::pad_count
        incr count
        set step [expr {$gap - ($aim - [nominal_arrival $head])}]
        if {$step > 1.0} {
            set ::pad_step $step
        }
    }
    set buffer [[[$iterm getNet] getFirstOutput] getInst]
    if {[dict exists $::pad_buffers $buffer]} {
        size_closest $buffer $::pad_sizes $head $aim
    }
    return $count
}

# branch balance
# the tree builder balances each tap and each gated branch on its own. Every
# tap is padded up to the latest register mean, and every clock gate copy
# takes its clock from the latest net on its tap's path up the trunk that
# still leaves its registers no later than that mean.
set tap_registers {}
set latest 0.0
foreach net $tap_nets {
    lassign [branch $net] registers
    set mean [mean_arrival $registers]
    dict set tap_registers [$net getName] $mean
    puts [format "tap %s: %d registers, mean %.1f ps" [$net getName] [llength $registers] $mean]
    set latest [expr {max($latest, $mean)}]
}

proc driver_arrival {net} {
    nominal_arrival [sta_pin [$net getFirstOutput]]
}

# the tap net and every net above it up to the clock entry
proc trunk_path {net} {
    set path {}
    while {$net ne "NULL" && $net ne $::core_net} {
        lappend path $net
        set net [input_net [[$net getFirstOutput] getInst]]
    }
    return $path
}

set gate_lags {}
foreach copy $gate_copies {
    lassign $copy clock tap_net
    lassign [branch [lindex [clock_outputs [$clock getInst]] 0]] registers
    set lag [expr {[mean_arrival $registers] - [nominal_arrival [sta_pin $clock]]}]
    dict set gate_lags $clock $lag
    set earliest [driver_arrival [lindex [trunk_path $tap_net] end]]
    puts [format "gate %s: %d registers, %.1f ps behind its clock pin" [[$clock getInst] getName] [llength $registers] $lag]
    set latest [expr {max($latest, $earliest + $lag)}]
}
puts [format "branch aim %.1f ps" $latest]

set pad_step 10.0
set pad_count 0
foreach net $tap_nets {
    set head $net
    foreach iterm [[[$net getFirstOutput] getInst] getITerms] {
        if {[$iterm isInputSignal]} {
            set head $iterm
        }
    }
    set gap [expr {$latest - [dict get $tap_registers [$net getName]]}]
    set count [pad $head [expr {[nominal_arrival [sta_pin $head]] + $gap}]]
    puts [format "tap %s: %.1f ps short, %d buffers" [$net getName] $gap $count]
}

foreach copy $gate_copies {
    lassign $copy clock tap_net
    set gated [lindex [branch [lindex [clock_outputs [$clock getInst]] 0]] 0]
    set want [expr {$latest - [dict get $gate_lags $clock] - $pad_step / 2}]
    set path [trunk_path $tap_net]
    set choice [expr {[llength $path] - 1}]
    for {set level 0} {$level < [llength $path]} {incr level} {
        if {[driver_arrival [lindex $path $level]] <= $want} {
            set choice $level
            break
        }
    }
    $clock disconnect
    $clock connect [lindex $path $choice]
    while {[mean_arrival $gated] > $latest + $pad_step / 2 && $choice < [llength $path] - 1} {
        incr choice
        $clock disconnect
        $clock connect [lindex $path $choice]
    }
    set gap [expr {$latest - [mean_arrival $gated]}]
    set count [pad $clock [expr {[nominal_arrival [sta_pin $clock]] + $gap}]]
    puts [format "gate %s: fed from %s, %d buffers, mean %.1f ps" [[$clock getInst] getName] \
        [[lindex $path $choice] getName] $count [mean_arrival $gated]]
}

global_connect
detailed_placement

# SRAM clock pins
# each SRAM gets its own buffer beside its clock pin, hung for now on the
# nearest net of the ungated core tree below the trunk. Its feed, pads and
# size are chosen in the repair stage, where both corners are loaded.
set feeds {}
set queue [list [lindex $trunk_nets 0]]
while {[llength $queue]} {
    set queue [lassign $queue net]
    set driver [$net getFirstOutput]
    if {$net ni $upper_nets && ![dict exists $pad_buffers [$driver getInst]]} {
        lappend feeds [list $net {*}[center [$driver getInst]]]
    }
    foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[$load isInputSignal] && ![[$inst getMaster] isSequential]} {
            lappend queue {*}[clock_outputs $inst]
        }
    }
}

set index 0
foreach iterm $sram_pins {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest [lindex [lsort -integer -index 1 [lmap feed $feeds {
        lassign $feed net fx fy
        list $net [expr {abs($fx - $x) + abs($fy - $y)}]
    }]] 0 0]
    $iterm connect [add_buffer clock_sram_$index $sram_buffer $x [expr {$y - 2 * $dbu}] $nearest]
    incr index
}
global_connect
detailed_placement
check_placement

# the trunk stays as built through timing repair.
foreach net $trunk_nets {
    set_dont_touch [get_cells [[[$net getFirstOutput] getInst] getName]]
}
foreach net $upper_nets {
    set_dont_touch [get_nets [$net getName]]
}

# reports with estimated wires
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_cts -out_file $build/cts/cts.rpt
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $build/cts/$top.odb
write_def $build/cts/$top.def
