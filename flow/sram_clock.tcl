# SRAM clock feeds
# A feed chosen at SS alone can be mostly wire, which keeps its delay at FF
# while the register leaves speed up, so the lead shrinks there. Each SRAM
# buffer takes the feed, pads and size that keep its lead inside the window
# at both corners. The derates are lifted meanwhile, so that the late arrival
# is the SS one and the early arrival the FF one, both without margins.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set lead_low [expr {$sram_lead - $sram_lead_tolerance}]
set lead_high [expr {$sram_lead + $sram_lead_tolerance}]
set_timing_derate -cell_delay -net_delay -early 1.0
set_timing_derate -cell_delay -net_delay -late 1.0

proc sta_pin {iterm} {
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc slow_arrival {pin} {
    get_property $pin arrival_max_rise
}

proc fast_arrival {pin} {
    get_property $pin arrival_min_rise
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# register means
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [string map {\\ {}} [$inst getName]] 1
    }
}
set registers {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    if {![get_property $cell is_clock_gate] && ![dict exists $macros [string map {\\ {}} [get_full_name $cell]]]} {
        lappend registers $pin
    }
}

proc register_means {} {
    set slow 0.0
    set fast 0.0
    foreach pin $::registers {
        set slow [expr {$slow + [slow_arrival $pin]}]
        set fast [expr {$fast + [fast_arrival $pin]}]
    }
    list [expr {$slow / [llength $::registers]}] [expr {$fast / [llength $::registers]}]
}

proc leads {pin} {
    list [expr {$::slow_mean - [slow_arrival $pin]}] [expr {$::fast_mean - [fast_arrival $pin]}]
}

# the smallest distance of either lead to the window's edges
proc margin {pin} {
    lassign [leads $pin] slow fast
    expr {min($slow - $::lead_low, $::lead_high - $slow, $fast - $::lead_low, $::lead_high - $fast)}
}

# SRAM clock pins and their buffers
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
            lappend srams $iterm
        }
    }
}

# feeds
# every net of the ungated core tree below the trunk can feed an SRAM buffer,
# except the branch-balance pads' nets, whose buffers are too weak for more
# load, and the trunk's own nets.
set sram_buffers {}
foreach clock_pin $srams {
    dict set sram_buffers [[[$clock_pin getNet] getFirstOutput] getInst] 1
}
set feeds {}
set queue [list [[[$block findInst clock_entry] findITerm Y] getNet]]
while {[llength $queue]} {
    set queue [lassign $queue net]
    set driver [[$net getFirstOutput] getInst]
    if {![$net isDoNotTouch] && ![string match clock_pad_* [$driver getName]]} {
        lappend feeds [list $net {*}[location $driver]]
    }
    foreach load [$net getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal] || [dict exists $sram_buffers $inst]} {
            continue
        }
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential]} {
            continue
        }
        set output [output_iterm $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
        }
    }
}
puts "SRAM clock feeds: [llength $feeds] nets"

# feeds within reach of a point, nearest first
proc nearby {x y reach} {
    set found {}
    foreach feed $::feeds {
        lassign $feed net fx fy slow
        if {$slow ne "" && ($slow > $::slow_mean - $::sram_feed_ahead || $slow < $::slow_mean - $::sram_feed_ahead_max)} {
            continue
        }
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance <= $reach} {
            lappend found [list $net $distance]
        }
    }
    lmap item [lsort -real -index 1 $found] { lindex $item 0 }
}

# each SRAM buffer gets a chain of pad buffers beside it. It tries the nearest
# feeds with none to three pads, then sizes on the best few, and keeps the
# choice with the widest margin. Pads are mostly cell delay, which speeds up
# at FF as the register leaves do.
proc wire_chain {buffer pads count net} {
    set input [$buffer findITerm A]
    $input disconnect
    foreach pad $pads {
        [input_iterm $pad] disconnect
    }
    set source $net
    foreach pad [lrange $pads 0 [expr {$count - 1}]] {
        [input_iterm $pad] connect $source
        set source [[output_iterm $pad] getNet]
    }
    $input connect $source
}

proc trim {clock_pin} {
    set buffer [[[$clock_pin getNet] getFirstOutput] getInst]
    set pin [sta_pin $clock_pin]
    set pads [dict get $::sram_pads $buffer]
    lassign [location $buffer] x y
    set reach [expr {$::sram_feed_reach * $::dbu}]
    while {[llength [set nets [nearby $x $y $reach]]] < $::sram_feed_count && $reach < [[$::block getDieArea] dx]} {
        set reach [expr {2 * $reach}]
    }
    set tried {}
    foreach net [lrange $nets 0 [expr {$::sram_feed_count - 1}]] {
        for {set count 0} {$count <= [llength $pads]} {incr count} {
            wire_chain $buffer $pads $count $net
            lassign [leads $pin] slow
            lappend tried [list $net $count [margin $pin]]
            if {$slow < $::sram_lead} {
                break
            }
        }
    }
    set best {}
    set best_margin -inf
    foreach choice [lrange [lsort -real -decreasing -index 2 $tried] 0 3] {
        lassign $choice net count
        wire_chain $buffer $pads $count $net
        foreach size $::sram_buffer_sizes {
            $buffer swapMaster [$::db findMaster $size]
            foreach pad_size [expr {$count ? $::sram_pad_sizes : [lindex $::sram_pad_sizes 0]}] {
                foreach pad $pads {
                    $pad swapMaster [$::db findMaster $pad_size]
                }
                set value [margin $pin]
                if {$value > $best_margin} {
                    set best_margin $value
                    set best [list $net $count $size $pad_size]
                }
            }
        }
    }
    lassign $best net count size pad_size
    $buffer swapMaster [$::db findMaster $size]
    foreach pad $pads {
        $pad swapMaster [$::db findMaster $pad_size]
    }
    wire_chain $buffer $pads $count $net
    return $best
}

# pad chains beside each SRAM buffer, and a first feed for every buffer
set sram_pads {}
set index 0
foreach clock_pin $srams {
    set buffer [[[$clock_pin getNet] getFirstOutput] getInst]
    lassign [$buffer getLocation] x y
    set row_height [[$buffer getMaster] getHeight]
    set pads {}
    for {set count 0} {$count < $sram_pad_count} {incr count} {
        set name clock_sram_pad_${index}_$count
        set pad [odb::dbInst_create $block [$db findMaster [lindex $sram_pad_sizes 0]] $name]
        $pad setLocation $x [expr {$y + ($count % 2 ? -1 : 1) * ($count / 2 + 1) * $row_height}]
        $pad setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_out]
        $net setSigType CLOCK
        [output_iterm $pad] connect $net
        lappend pads $pad
    }
    dict set sram_pads $buffer $pads
    lassign [location $buffer] cx cy
    wire_chain $buffer $pads 0 [lindex [nearby $cx $cy [[$block getDieArea] dx]] 0]
    incr index
}
lassign [register_means] slow_mean fast_mean
puts [format "register clock mean %.1f ps SS, %.1f ps FF over %d pins" $slow_mean $fast_mean [llength $registers]]

# only feeds early enough for a buffer and a lead, and late enough for three
# pads to reach the window, are tried.
set feeds [lmap feed $feeds {
    lassign $feed net x y
    list $net $x $y [slow_arrival [sta_pin [$net getFirstOutput]]]
}]

foreach clock_pin $srams {
    lassign [trim $clock_pin] net count size pad_size
    lassign [leads [sta_pin $clock_pin]] slow fast
    puts [format "SRAM %s: from %s, %d pads of %s, %s, lead %.1f ps SS, %.1f ps FF" [[$clock_pin getInst] getName] \
        [$net getName] $count $pad_size $size $slow $fast]
}

# each choice loads the feed of the buffers chosen before it, so an early
# lead can leave the window once later buffers hang on the same net. Those
# that end within the guard of the window's edges choose again, with the
# register means of that moment, for a few passes.
for {set pass 1} {$pass <= $sram_trim_passes} {incr pass} {
    lassign [register_means] slow_mean fast_mean
    set again {}
    foreach clock_pin $srams {
        if {[margin [sta_pin $clock_pin]] < $sram_lead_guard} {
            lappend again $clock_pin
        }
    }
    puts [format "SRAM clock pass %d: %d leads within %.1f ps of the window's edges" $pass [llength $again] $sram_lead_guard]
    if {![llength $again]} {
        break
    }
    foreach clock_pin $again {
        lassign [trim $clock_pin] net count size pad_size
        lassign [leads [sta_pin $clock_pin]] slow fast
        puts [format "SRAM %s: from %s, %d pads of %s, %s, lead %.1f ps SS, %.1f ps FF" [[$clock_pin getInst] getName] \
            [$net getName] $count $pad_size $size $slow $fast]
    }
}

# unused pads
set unused 0
dict for {buffer pads} $sram_pads {
    foreach pad $pads {
        if {[[input_iterm $pad] getNet] eq "NULL"} {
            set net [[output_iterm $pad] getNet]
            odb::dbInst_destroy $pad
            odb::dbNet_destroy $net
            incr unused
        }
    }
}
puts "SRAM clock pads unused: $unused"
lassign [register_means] slow_mean fast_mean
puts [format "register clock mean %.1f ps SS, %.1f ps FF with the SRAMs" $slow_mean $fast_mean]

set report [open $build/cts_repair/sram_clock.txt w]
puts $report [format "register clock mean  %.1f ps SS  %.1f ps FF" $slow_mean $fast_mean]
foreach clock_pin $srams {
    set buffer [[[$clock_pin getNet] getFirstOutput] getInst]
    lassign [leads [sta_pin $clock_pin]] slow fast
    puts $report [format "%-60s %-30s %-20s %6.1f %6.1f" [[$clock_pin getInst] getName] \
        [[[$buffer findITerm A] getNet] getName] [[$buffer getMaster] getName] $slow $fast]
}
close $report

# derates of the constraints back in force
set_timing_derate -cell_delay -net_delay -early 0.95
set_timing_derate -cell_delay -net_delay -late 1.05
