source flow/open.tcl
source flow/settings/floorplan.tcl

read_verilog $build/synth/$top.v
link_design $top
read_sdc $build/synth/$top.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {round($value * $::dbu)} }
proc snap {value grid} { expr {round(double($value) / $grid) * $grid} }

# synthesized area
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}
set report [open $build/floorplan/synth_area.txt w]
puts $report "cells $cell_count"
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "macros [llength $macros]"
puts $report "macro_area_um2 [format %.1f $macro_area]"
close $report

# outline
set row_step [um 2.16]
set site_width [um 0.054]
set margin [um $core_margin]
set die_w [um $die_width]
set die_h [um $die_height]
set core_w [expr {$die_w - 2 * $margin}]
set core_h [expr {$die_h - 2 * $margin}]

# the core height must be a whole number of 2.16 um steps, which holds both
# the 0.27 um rows and the 0.048 um M4 pin tracks of the flush macros in step.
if {$core_h % $row_step || $core_w % $site_width} {
    error "core $core_w x $core_h dbu is off the row step or the site grid"
}
puts [format "core %.3f x %.3f um, die %.3f x %.3f um, utilization %.2f %%" \
    [expr {double($core_w) / $dbu}] [expr {double($core_h) / $dbu}] \
    [expr {double($die_w) / $dbu}] [expr {double($die_h) / $dbu}] \
    [expr {100.0 * ($cell_area + $macro_area) * $dbu * $dbu / $core_w / $core_h}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {double($die_w) / $dbu}] [expr {double($die_h) / $dbu}]] \
    -core_area [list $core_margin $core_margin \
        [expr {double($margin + $core_w) / $dbu}] [expr {double($margin + $core_h) / $dbu}]]

set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_w}]
set core_y1 [expr {$margin + $core_h}]

# routing tracks
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# reserved tracks
# every fourth M6 and M7 track, index 3 mod 4 counted from the die origin, is
# left out of the grid: the preferred-direction pattern is rebuilt as three
# patterns at four times the pitch.
foreach name $reserved_layers {
    set layer [[ord::get_db_tech] findLayer $name]
    set grid [$block findTrackGrid $layer]
    set pitch [$layer getPitch]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set offset [lindex [$grid getGridPatternY 0] 0]
        set across_origin [lindex [$grid getGridPatternX 0] 0]
        set across_count [lindex [$grid getGridPatternX 0] 1]
        set across_step [lindex [$grid getGridPatternX 0] 2]
        set span $die_h
    } else {
        set offset [lindex [$grid getGridPatternX 0] 0]
        set across_origin [lindex [$grid getGridPatternY 0] 0]
        set across_count [lindex [$grid getGridPatternY 0] 1]
        set across_step [lindex [$grid getGridPatternY 0] 2]
        set span $die_w
    }
    odb::dbTrackGrid_destroy $grid
    set grid [odb::dbTrackGrid_create $block $layer]
    set step [expr {$reserved_period * $pitch}]
    for {set index 0} {$index < $reserved_period} {incr index} {
        if {$index == $reserved_index} {
            continue
        }
        set origin [expr {$offset + $index * $pitch}]
        set count [expr {($span - $origin) / $step + 1}]
        if {[$layer getDirection] eq "HORIZONTAL"} {
            $grid addGridPatternY $origin $count $step
        } else {
            $grid addGridPatternX $origin $count $step
        }
    }
    if {[$layer getDirection] eq "HORIZONTAL"} {
        $grid addGridPatternX $across_origin $across_count $across_step
    } else {
        $grid addGridPatternY $across_origin $across_count $across_step
    }

    # a routing blockage of one wire width along each reserved track
    set half_width [expr {[$layer getWidth] / 2}]
    set blocked 0
    for {set center [expr {$offset + $reserved_index * $pitch}]} {$center < $span} {incr center $step} {
        if {[$layer getDirection] eq "HORIZONTAL"} {
            odb::dbObstruction_create $block $layer 0 [expr {$center - $half_width}] $die_w [expr {$center + $half_width}]
        } else {
            odb::dbObstruction_create $block $layer [expr {$center - $half_width}] 0 [expr {$center + $half_width}] $die_h
        }
        incr blocked
    }
    puts "reserved tracks on $name: $blocked blocked, pitch [expr {double($step) / $dbu}] um"
}

# macros by field and map name
# A pair stands back to back, R0 on the west and MY on the east, so that the
# pin edge of each macro faces its own channel.
proc find_macro {name} {
    set found {}
    foreach inst $::macros {
        if {[[$inst getMaster] getName] eq $::macro_master && [regexp "(^|\[./\])u_${name}(\[./\]|\$)" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro $name: [llength $found] instances of $::macro_master match"
    }
    return [lindex $found 0]
}

proc place_macro_at {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

set macro_w [[[find_macro n0] getMaster] getWidth]
set macro_h [[[find_macro n0] getMaster] getHeight]
set pair_w [expr {2 * $macro_w}]

# north field: twelve pairs, thirteen equal channels including both ends
set north_channel [expr {($core_w - 12 * $pair_w) / 13}]
set inset [snap [um $field_inset] $row_step]
set north_y [expr {$core_y1 - $inset - $macro_h}]
for {set pair 0} {$pair < 12} {incr pair} {
    set x [expr {$core_x0 + [snap [expr {$north_channel + $pair * ($pair_w + $north_channel)}] $site_width]}]
    place_macro_at [find_macro n[expr {2 * $pair}]] $x $north_y R0
    place_macro_at [find_macro n[expr {2 * $pair + 1}]] [expr {$x + $macro_w}] $north_y MY
}
puts [format "north channels %.3f um" [expr {double($north_channel) / $dbu}]]

# south field: two groups of three pairs around the clock entry at mid-south
set channel [snap [um $south_channel] $site_width]
set gap [snap [um $clock_gap] $site_width]
set group_w [expr {3 * $pair_w + 2 * $channel}]
set center_x [expr {$core_x0 + [snap [expr {$core_w / 2}] $site_width]}]
set west_x [expr {$center_x - $gap / 2 - $group_w}]
set east_x [expr {$center_x + $gap / 2}]
set south_y [expr {$core_y0 + $inset}]
for {set pair 0} {$pair < 3} {incr pair} {
    set pair_x [expr {$pair * ($pair_w + $channel)}]
    place_macro_at [find_macro s[expr {2 * $pair}]] [expr {$west_x + $pair_x}] $south_y R0
    place_macro_at [find_macro s[expr {2 * $pair + 1}]] [expr {$west_x + $pair_x + $macro_w}] $south_y MY
    place_macro_at [find_macro s[expr {2 * $pair + 6}]] [expr {$east_x + $pair_x}] $south_y R0
    place_macro_at [find_macro s[expr {2 * $pair + 7}]] [expr {$east_x + $pair_x + $macro_w}] $south_y MY
}
set south_x0 $west_x
set south_x1 [expr {$east_x + $group_w}]

# keep-outs and taps
# rows are cut one halo clear of every macro, and each row piece gets a tap
# at both ends and every tap distance between.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $halo -halo_width_y $halo

# pins
proc place_column {names layer x y_start pitch} {
    set y $y_start
    foreach name $names {
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        set y [expr {$y + $pitch}]
    }
}
proc place_row {names layer x_start y pitch} {
    set x $x_start
    foreach name $names {
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
}
proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# pixels and ring on the west and east edges, below the north field
set side_low [expr {double($core_y0) / $dbu}]
set side_high [expr {double($north_y) / $dbu - $halo}]
set stream_in [concat s_axis_tvalid s_axis_tuser s_axis_tlast s_axis_tid [bus s_axis_tdata 64]]
set stream_out [concat m_axis_tvalid m_axis_tuser m_axis_tlast m_axis_tid [bus m_axis_tdata 64]]
set ring_in [concat ring_in_valid ring_in_first [bus ring_in_data 32]]
set ring_out [concat ring_out_valid ring_out_first [bus ring_out_data 32]]
set stream_span [expr {[llength $stream_in] * $pin_pitch}]
set stream_start [expr {($side_low + $side_high - $stream_span) / 2}]
set ring_start [expr {$side_low + 2.0}]
set die_right [expr {double($die_w) / $dbu}]
place_column $stream_in $side_pin_layer 0 $stream_start $pin_pitch
place_column $ring_in $side_pin_layer 0 $ring_start $pin_pitch
place_column $stream_out $side_pin_layer $die_right $stream_start $pin_pitch
place_column $ring_out $side_pin_layer $die_right $ring_start $pin_pitch

# clocks, resets and scan enable at mid-south, between the south groups
set mid [expr {double($center_x) / $dbu}]
place_row {rst_n scan_en} $south_pin_layer [expr {$mid - 2 * $south_pin_pitch}] 0 $south_pin_pitch
# the clock pin reaches in to just short of the first row, where the entry
# buffer stands over it, so that the trunk needs no wire below M6.
place_pin -pin_name clk -layer $south_pin_layer -location [list $mid 0] -pin_size $clock_pin_size -force_to_die_boundary
place_row {ring_clk ring_rst_n} $south_pin_layer [expr {$mid + $south_pin_pitch}] 0 $south_pin_pitch

# scan chains 0 to 7 south-west and 8 to 15 south-east of the south field
set west_end [expr {double($south_x0) / $dbu - $halo}]
set east_end [expr {double($south_x1) / $dbu + $halo}]
set scan_span [expr {15 * $south_pin_pitch}]
set west_pins {}
set east_pins {}
for {set chain 0} {$chain < 16} {incr chain} {
    if {$chain < 8} {
        lappend west_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
    } else {
        lappend east_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
}
place_row $west_pins $south_pin_layer [expr {($core_margin + $west_end - $scan_span) / 2}] 0 $south_pin_pitch
place_row $east_pins $south_pin_layer [expr {($east_end + $die_right - $core_margin - $scan_span) / 2}] 0 $south_pin_pitch

write_db $build/floorplan/$top.odb
write_def $build/floorplan/$top.def
