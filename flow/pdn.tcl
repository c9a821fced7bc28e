source flow/open.tcl
source flow/settings/floorplan.tcl
source flow/settings/pdn.tcl

read_db $build/floorplan/$top.odb
set block [ord::get_db_block]

# the reserved-track blockages are lifted while the grid is built and put back
# after it. pdngen checks every via against every blockage, which took half an
# hour with some 3,000 track blockages in place.
set blockages {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend blockages [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
}

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, supply pins on the M9 straps
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER

add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins

add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing [expr {$window - $m5_width}] \
    -pitch $strap_pitch -offset $strap_offset -starts_with POWER
add_pdn_stripe -grid core -layer M7 -width $narrow_width -spacing [expr {$window - $narrow_width}] \
    -pitch $strap_pitch -offset $strap_offset -starts_with POWER
foreach shift [list [expr {-$window}] 0 $window] {
    add_pdn_stripe -grid core -layer M6 -width $narrow_width \
        -spacing [expr {$m8_pitch / 2 - $narrow_width}] \
        -pitch $m8_pitch -offset [expr {$m8_offset + $shift}] -starts_with POWER
}
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$m8_pitch / 2 - $mesh_width}] \
    -pitch $m8_pitch -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$m9_pitch / 2 - $mesh_width}] \
    -pitch $m9_pitch -offset $m9_offset -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $cut_pitch_m6_m7 $cut_pitch_m6_m7]
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch [list $cut_pitch_m7_m8 $cut_pitch_m7_m8]
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [list $cut_pitch_m8_m9 $cut_pitch_m8_m9]

# SRAM supply pins on M4, reached from the M5 straps that cross them
define_pdn_grid -name sram -macro -cells $macro_master -voltage_domains CORE -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid sram -layers {M4 M5}

# trimmed, the M7 straps end flush with the V7 arrays of the outermost M8
# straps, and those cuts lose their M7 end enclosure (V7.M7.EN.1). Untrimmed
# they run on to the core edge.
pdngen -skip_trim

# M5 to M6 vias
# pdngen places no via on a 0.032 um M6 strap, so the router's own VIA56 is
# put at the centre of every crossing of an M5 strap and a narrow M6 strap.
set via56 [[ord::get_db_tech] findVia VIA56]
set added 0
foreach net {VDD VSS} {
    set verticals {}
    set horizontals {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set name [[$box getTechLayer] getName]
            if {$name eq "M5"} {
                lappend verticals [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            } elseif {$name eq "M6"} {
                lappend horizontals [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set target $swire
    }
    foreach strap $verticals {
        lassign $strap vx0 vy0 vx1 vy1
        foreach bar $horizontals {
            lassign $bar hx0 hy0 hx1 hy1
            if {$vx0 >= $hx0 && $vx1 <= $hx1 && $hy0 >= $vy0 && $hy1 <= $vy1} {
                odb::dbSBox_create $target $via56 [expr {($vx0 + $vx1) / 2}] [expr {($hy0 + $hy1) / 2}] STRIPE
                incr added
            }
        }
    }
}
puts "M5 to M6 vias added: $added"

# no supply shape or via landing may touch a reserved M6 or M7 track.
set on_reserved 0
foreach name $reserved_layers {
    set layer [[ord::get_db_tech] findLayer $name]
    set pitch [$layer getPitch]
    set half_width [expr {[$layer getWidth] / 2}]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set grid [$block findTrackGrid $layer]
    set origin [lindex [expr {$horizontal ? [$grid getGridPatternY 0] : [$grid getGridPatternX 0]}] 0]
    set spacing [$layer getSpacing]
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                set shapes {}
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    foreach part [$via getBoxes] {
                        if {[[$part getTechLayer] getName] eq $name} {
                            lappend shapes [list [expr {[$box xMin] + [$part xMin] - [[$via getBBox] xMin]}] \
                                [expr {[$box yMin] + [$part yMin] - [[$via getBBox] yMin]}] \
                                [expr {[$box xMin] + [$part xMax] - [[$via getBBox] xMin]}] \
                                [expr {[$box yMin] + [$part yMax] - [[$via getBBox] yMin]}]]
                        }
                    }
                } elseif {[[$box getTechLayer] getName] eq $name} {
                    lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
                foreach shape $shapes {
                    lassign $shape x0 y0 x1 y1
                    if {$horizontal} {
                        set low $y0
                        set high $y1
                    } else {
                        set low $x0
                        set high $x1
                    }
                    # reserved centres sit at the grid origin plus (4k + 3) pitches
                    set first [expr {int(ceil(double($low - $spacing - $half_width - $origin - $reserved_index * $pitch) / ($reserved_period * $pitch)))}]
                    set center [expr {$origin + ($reserved_period * $first + $reserved_index) * $pitch}]
                    if {$center - $half_width - $spacing < $high} {
                        incr on_reserved
                    }
                }
            }
        }
    }
}
puts "supply shapes on or beside reserved tracks: $on_reserved"
if {$on_reserved > 0} {
    error "the power grid touches reserved M6 or M7 tracks"
}

# every cell and SRAM supply pin reaches the M9 pins
check_power_grid -net VDD
check_power_grid -net VSS

foreach blockage $blockages {
    odb::dbObstruction_create $block {*}$blockage
}

write_db $build/pdn/$top.odb
write_def $build/pdn/$top.def
