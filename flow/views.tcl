source flow/open.tcl
source flow/settings/floorplan.tcl
source flow/settings/views.tcl

set corner [lindex $view_corners 0]
set out $build/views
read_db $build/final/$top.odb
set block [ord::get_db_block]
source_hook views

# integration constraints, one file a mode
# the port delays refer to the mean clock arrival of the final tree, so the
# parasitics are read before the constraints.
set ::clock_tree_built 1
set_mode func
define_scene func_$corner -mode func -liberty $::env(FLOW_LIBS)
set_mode shift
define_scene shift_$corner -mode shift -liberty $::env(FLOW_LIBS)
read_spef $out/${top}_$corner.spef
set_mode func
read_sdc $build/synth/$top.sdc
set_mode shift
read_sdc constraints/shift.sdc
write_sdc -mode func $out/${top}_func.sdc
write_sdc -mode shift $out/${top}_shift.sdc

# netlists
# cells without signal pins (taps, fillers, decaps) and antenna diodes have
# no function and stay out of the logical netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0 || [$master getType] eq "CORE_ANTENNACELL"} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/$top.v
write_verilog -include_pwr_gnd $out/${top}_physical.v

# abstract
file mkdir $out/work
write_abstract_lef $out/work/abstract.lef

set dbu [$block getDbUnitsPerMicron]
set digits [expr {int(round(log10($dbu)))}]
proc microns {value} {
    format %.${::digits}f [expr {double($value) / $::dbu}]
}
proc rect_line {x0 y0 x1 y1} {
    return "        RECT  [microns $x0] [microns $y0] [microns $x1] [microns $y1] ;"
}

# the reserved M6 and M7 tracks are open to the top. Each of those layers is
# obstructed everywhere but in a channel over each reserved-track blockage,
# widened by the layer's spacing so that a top wire on the track is legal.
set die [$block getDieArea]
set reserved_obstructions {}
foreach name $reserved_layers {
    set layer [[ord::get_db_tech] findLayer $name]
    set spacing [$layer getSpacing]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set channels {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] ne $layer} {
            continue
        }
        if {$horizontal} {
            lappend channels [list [expr {[$box yMin] - $spacing}] [expr {[$box yMax] + $spacing}]]
        } else {
            lappend channels [list [expr {[$box xMin] - $spacing}] [expr {[$box xMax] + $spacing}]]
        }
    }
    if {[llength $channels] == 0} {
        error "no reserved-track blockages on $name in the final database"
    }
    if {$horizontal} {
        set low [$die yMin]
        set high [$die yMax]
    } else {
        set low [$die xMin]
        set high [$die xMax]
    }
    set lines [list "    LAYER $name ;"]
    set start $low
    foreach channel [lsort -integer -index 0 $channels] {
        lassign $channel lower upper
        if {$lower > $start} {
            if {$horizontal} {
                lappend lines [rect_line [$die xMin] $start [$die xMax] $lower]
            } else {
                lappend lines [rect_line $start [$die yMin] $lower [$die yMax]]
            }
        }
        set start [expr {max($start, $upper)}]
    }
    if {$start < $high} {
        if {$horizontal} {
            lappend lines [rect_line [$die xMin] $start [$die xMax] $high]
        } else {
            lappend lines [rect_line $start [$die yMin] $high [$die yMax]]
        }
    }
    dict set reserved_obstructions $name $lines
    puts "abstract: $name open on [llength $channels] reserved tracks"
}

# supply straps on the upper layers, which are the block's supply pins
set supply_nets {}
set supply_shapes {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    lappend supply_nets [$net getName]
    foreach name $abstract_supply_layers {
        dict set supply_shapes [list [$net getName] $name] {}
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set name [[$box getTechLayer] getName]
            if {$name in $abstract_supply_layers} {
                dict lappend supply_shapes [list [$net getName] $name] \
                    [rect_line [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}

# the abstract's own obstructions are kept on the lower layers only. Above
# them the supply pins take the straps, and the rest of the layers (implants
# and thresholds of the cells) mean nothing to the top.
set kept_layers {}
foreach name $abstract_obstruction_layers {
    if {$name ni $reserved_layers} {
        lappend kept_layers $name
    }
}
# the abstract writer merges the signal pins into the obstructions of their
# layer, which leaves no pin reachable. Each pin and its spacing are cut out
# of the obstructions again.
set keepouts {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set spacing [$layer getSpacing]
            dict lappend keepouts [$layer getName] [list \
                [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] \
                [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]
        }
    }
}

proc subtract {rect holes} {
    set pieces [list $rect]
    foreach hole $holes {
        lassign $hole hx0 hy0 hx1 hy1
        set next {}
        foreach piece $pieces {
            lassign $piece x0 y0 x1 y1
            if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
                lappend next $piece
                continue
            }
            if {$hx0 > $x0} {
                lappend next [list $x0 $y0 $hx0 $y1]
            }
            if {$hx1 < $x1} {
                lappend next [list $hx1 $y0 $x1 $y1]
            }
            set left [expr {max($x0, $hx0)}]
            set right [expr {min($x1, $hx1)}]
            if {$hy0 > $y0} {
                lappend next [list $left $y0 $right $hy0]
            }
            if {$hy1 < $y1} {
                lappend next [list $left $hy1 $right $y1]
            }
        }
        set pieces $next
    }
    return $pieces
}

set source [open $out/work/abstract.lef]
set sink [open $out/$top.lef w]
set section {}
set pin {}
set keep 1
set holes {}
while {[gets $source line] >= 0} {
    if {[regexp {^  PIN (\S+)} $line -> pin]} {
        set section pin
    } elseif {[regexp {^  OBS\s*$} $line]} {
        set section obs
        set keep 1
    } elseif {$section eq "obs" && [regexp {^  END\s*$} $line]} {
        foreach name $reserved_layers {
            puts $sink [join [dict get $reserved_obstructions $name] \n]
        }
        set section {}
    } elseif {$section eq "obs" && [regexp {^\s+LAYER (\S+)} $line -> name]} {
        set keep [expr {$name in $kept_layers}]
        set holes [expr {[dict exists $keepouts $name] ? [dict get $keepouts $name] : {}}]
    } elseif {$section eq "obs" && $keep && [llength $holes] && [regexp {^\s+RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
        set rect [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
        foreach piece [subtract $rect $holes] {
            puts $sink [rect_line {*}$piece]
        }
        continue
    } elseif {$section eq "pin" && $pin in $supply_nets && [regexp {^\s+PORT\s*$} $line]} {
        puts $sink $line
        foreach name $abstract_supply_layers {
            set rects [dict get $supply_shapes [list $pin $name]]
            if {[llength $rects] == 0} {
                error "supply net $pin has no strap on $name"
            }
            puts $sink "      LAYER $name ;"
            puts $sink [join $rects \n]
        }
        set section port
        continue
    } elseif {$section eq "port" && [regexp {^\s+END\s*$} $line]} {
        set section pin
    }
    if {$section eq "port" || ($section eq "obs" && !$keep)} {
        continue
    }
    puts $sink $line
}
close $source
close $sink
file delete -force $out/work
