set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
    set output [$net getFirstOutput]
    if {$output ne "NULL"} {
        return $output
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return ""
}

# the single data input of a buffer, an inverter or a clock gate, else ""
proc pass_input {inst} {
    set master [$inst getMaster]
    if {[regexp {^ICG} [$master getName]]} {
        return [$inst findITerm CLK]
    }
    if {[$master isSequential]} {
        return ""
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    if {[llength $inputs] == 1} {
        return [lindex $inputs 0]
    }
    return ""
}

# port or register behind a net, through buffers, inverters and clock gates
proc source_of {net} {
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        if {[string match "*dbBTerm*" $driver]} {
            return $driver
        }
        set input [pass_input [$driver getInst]]
        if {$input eq ""} {
            return $driver
        }
        set net [$input getNet]
    }
    return ""
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# scan flops by clock domain
set flops {}
set domain [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
        continue
    }
    set root [source_of [[$inst findITerm CLK] getNet]]
    if {$root eq "" || ![string match "*dbBTerm*" $root]} {
        error "scan flop [$inst getName] has no clock port behind it"
    }
    dict set domain $inst [$root getName]
    lappend flops $inst
}

# synchronizer first stages and the flop that each one feeds
# A first stage takes data from a reset pin or from a flop of the other clock,
# within three gates (a synchronous reset adds one) besides the buffers and
# inverters of repair. Its output must reach no other flop, so it is followed
# in its chain by the flop that it feeds, and no chain ends on it.
proc cone_sources {net depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
        return {}
    }
    if {[string match "*dbBTerm*" $driver]} {
        return [list $driver]
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        return [list $inst]
    }
    set input [pass_input $inst]
    if {$input ne "" && [$input getNet] ne "NULL"} {
        return [cone_sources [$input getNet] $depth]
    }
    if {$depth == 0} {
        return [list $inst]
    }
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend found {*}[cone_sources [$iterm getNet] [expr {$depth - 1}]]
        }
    }
    return $found
}

# the one flop that a net reaches through a single path of gates, else ""
proc only_load {net depth} {
    for {set step 0} {$step <= $depth} {incr step} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
            return ""
        }
        set inst [[lindex $loads 0] getInst]
        if {[[$inst getMaster] isSequential]} {
            return $inst
        }
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output [$iterm getNet]
            }
        }
        if {$output eq "" || $output eq "NULL"} {
            return ""
        }
        set net $output
    }
    return ""
}

set first_stages {}
set second_stage [dict create]
foreach inst $flops {
    foreach origin [cone_sources [[$inst findITerm D] getNet] 3] {
        if {[string match "*dbBTerm*" $origin]} {
            set foreign [expr {[$origin getName] in {rst_n ring_rst_n}}]
        } else {
            set foreign [expr {[dict exists $domain $origin] && [dict get $domain $origin] ne [dict get $domain $inst]}]
        }
        if {$foreign} {
            lappend first_stages $inst
            set next [only_load [[$inst findITerm QN] getNet] 3]
            if {$next ne "" && [dict exists $domain $next] && [dict get $domain $next] eq [dict get $domain $inst]} {
                dict set second_stage $inst $next
            }
            break
        }
    }
}
puts "synchronizer first stages: [dict size $second_stage]"
puts "other flops that take data from the other clock: [expr {[llength $first_stages] - [dict size $second_stage]}]"

# order by snake within bands of rows, upwards or downwards
proc snake {insts band upward} {
    set keyed {}
    foreach inst $insts {
        lassign [center $inst] x y
        set row [expr {$y / $band}]
        if {!$upward} {
            set row [expr {-$row}]
        }
        set key [expr {($row % 2) ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# chains 0 to 14: core flops in strips from west to east
# each strip runs up its west half and down its east half, so that both ends
# of the chain lie at the south edge where its pins are.
set band [expr {round($scan_band * $dbu)}]
set core_flops {}
set ring_flops {}
foreach inst $flops {
    if {[dict get $domain $inst] eq "clk"} {
        lappend core_flops [list [lindex [center $inst] 0] $inst]
    } elseif {[dict get $domain $inst] eq "ring_clk"} {
        lappend ring_flops $inst
    } else {
        error "scan flop [$inst getName] is clocked from [dict get $domain $inst]"
    }
}
set core_flops [lmap item [lsort -integer -index 0 $core_flops] { lindex $item 1 }]
set chains {}
set core_chains 15
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set strip [lrange $core_flops [expr {$chain * $count / $core_chains}] [expr {($chain + 1) * $count / $core_chains - 1}]]
    set half [expr {[llength $strip] / 2}]
    set west [lrange $strip 0 [expr {$half - 1}]]
    set east [lrange $strip $half end]
    lappend chains [concat [snake $west $band 1] [snake $east $band 0]]
}

# chain 15: ring flops
lappend chains [snake $ring_flops $band 1]

# move each second stage right behind its first stage
foreach first $first_stages {
    if {![dict exists $second_stage $first]} {
        continue
    }
    set second [dict get $second_stage $first]
    for {set chain 0} {$chain < [llength $chains]} {incr chain} {
        set members [lindex $chains $chain]
        set at [lsearch -exact $members $second]
        if {$at >= 0} {
            lset chains $chain [lreplace $members $at $at]
        }
    }
    for {set chain 0} {$chain < [llength $chains]} {incr chain} {
        set members [lindex $chains $chain]
        set at [lsearch -exact $members $first]
        if {$at >= 0} {
            lset chains $chain [linsert $members [expr {$at + 1}] $second]
        }
    }
}

# stitch
# the scan output of the RTL is a constant, so its driver is taken off the
# port and removed once it drives nothing.
proc prune {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    set driver [driver_of $net]
    if {$driver ne "" && ![string match "*dbBTerm*" $driver]} {
        set inst [$driver getInst]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            prune $input
        }
    }
    odb::dbNet_destroy $net
}

set listing [open $build/place/scan_chains.txt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set members [lindex $chains $chain]
    set turns 0
    while {[lindex $members end] in $first_stages && $turns < [llength $members]} {
        set members [concat [lrange $members end end] [lrange $members 0 end-1]]
        incr turns
    }
    if {[lindex $members end] in $first_stages} {
        error "chain $chain can only end on a synchronizer first stage"
    }
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set index 0
    foreach inst $members {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
            [$inst findITerm QN] connect $net
        }
        puts $listing "$chain $index [dict get $domain $inst] [$inst getName]"
        incr index
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $net
    prune $old
    puts "chain $chain: [llength $members] flops"
}
close $listing

# scan enable tree
# sinks are split in the longer direction into as many groups as one buffer
# each needs, and the buffers are grouped the same way up to the port.
proc groups {items count} {
    if {$count <= 1} {
        return [list $items]
    }
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $items]
    set left [expr {$count / 2}]
    set cut [expr {[llength $sorted] * $left / $count}]
    concat [groups [lrange $sorted 0 [expr {$cut - 1}]] $left] \
        [groups [lrange $sorted $cut end] [expr {$count - $left}]]
}

set scan_net [[$block findBTerm scan_en] getNet]
set sinks {}
foreach iterm [$scan_net getITerms] {
    if {[$iterm isInputSignal]} {
        lassign [center [$iterm getInst]] x y
        lappend sinks [list $x $y $iterm]
    }
}
set level 0
while {[llength $sinks] > $scan_en_fanout} {
    set master [[ord::get_db] findMaster [expr {$level == 0 ? $scan_en_leaf_buffer : $scan_en_trunk_buffer}]]
    set next {}
    set index 0
    set count [expr {([llength $sinks] + $scan_en_fanout - 1) / $scan_en_fanout}]
    foreach group [groups $sinks $count] {
        set name "scan_en_tree_${level}_${index}"
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block ${name}_out]
        set x 0
        set y 0
        foreach sink $group {
            set iterm [lindex $sink 2]
            $iterm disconnect
            $iterm connect $net
            set x [expr {$x + [lindex $sink 0]}]
            set y [expr {$y + [lindex $sink 1]}]
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        [$buffer findITerm Y] connect $net
        [$buffer findITerm A] connect $scan_net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend next [list $x $y [$buffer findITerm A]]
        incr index
    }
    puts "scan enable level $level: $index buffers"
    set sinks $next
    incr level
}
global_connect
