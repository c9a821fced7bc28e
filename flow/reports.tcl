source flow/open.tcl

set mode $::env(REPORTS_MODE)
set corner [string toupper $::env(REPORTS_CORNER)]
set sdc $::env(REPORTS_SDC)
set out $build/reports
file mkdir $out
set name [string tolower ${mode}_$corner]

# port groups of each mode: ports, direction, clock of their budget (bound for
# a set_max_delay without a clock) and the checks that must find a path
set port_groups {
    func {
        {s_axis_* in core_clk {setup hold}}
        {m_axis_* out core_clk {setup hold}}
        {ring_* in ring_clk {setup hold}}
        {ring_* out ring_clk {setup hold}}
        {scan_* in bound setup}
        {scan_* out bound setup}
    }
    shift {
        {scan_* in core_clk {setup hold}}
        {scan_* in ring_clk {setup hold}}
        {scan_* out core_clk {setup hold}}
        {scan_* out ring_clk {setup hold}}
        {s_axis_* in bound setup}
        {m_axis_* out bound setup}
        {ring_* in bound setup}
        {ring_* out bound setup}
    }
}
# clocks and resets have sections of their own, and scan_en is a constant in
# both modes.
set group_ports {
    s_axis_* {s_axis_*}
    m_axis_* {m_axis_*}
    ring_* {ring_in_* ring_out_*}
    scan_* {scan_in* scan_out*}
}
set clock_paths 3
set crossing_paths 3
set resets {rst_n ring_rst_n}
if {![dict exists $port_groups $mode]} {
    error "unknown mode $mode, expected one of [dict keys $port_groups]"
}

read_db $build/final/$top.odb
read_spef $build/final/$top.spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set failures {}
set text {}
proc add {line} {
    lappend ::text $line
}

# each section must show at least one path, so that a constraint that has
# stopped matching fails here instead of leaving an empty section.
proc paths {title args} {
    with_output_to_variable report {
        report_checks {*}$args -format full_clock_expanded -fields {slew cap} -digits 2 -no_line_splits
    }
    add "== $title"
    add [string trimright $report]
    add ""
    set count [regexp -all -line {^\s*-?[0-9.]+\s+slack \((MET|VIOLATED)\)$} $report]
    if {$count == 0} {
        lappend ::failures "$title: no path"
    }
}

proc ports_of {group direction} {
    set ports {}
    foreach port [get_ports [dict get $::group_ports $group]] {
        if {[get_property $port direction] eq [expr {$direction eq "in" ? "input" : "output"}]} {
            lappend ports $port
        }
    }
    if {![llength $ports]} {
        error "no $direction ports in $group"
    }
    return $ports
}

proc port_paths {title group direction clock check} {
    set ports [ports_of $group $direction]
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    if {$clock eq "bound"} {
        set points [expr {$direction eq "in" ? [list -from $ports] : [list -to $ports]}]
    } elseif {$direction eq "in"} {
        set points [list -from $ports -to [get_clocks $clock]]
    } else {
        set points [list -from [get_clocks $clock] -to $ports]
    }
    paths "$title $group $direction $clock $check" -path_delay $delay {*}$points
}

# pending items
set pending {}
set stream [open $::env(REPORTS_PENDING)]
foreach line [split [read $stream] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend pending [lindex [split $line] 0]
    }
}
close $stream

# setup and hold summary
set rows {}
foreach check {setup hold} delay {max min} {
    with_output_to_variable worst { report_worst_slack -$delay -digits 2 }
    with_output_to_variable total { report_tns -$delay -digits 2 }
    if {![regexp "worst slack $delay (-?\[0-9.\]+)" $worst -> wns] || ![regexp "tns $delay (-?\[0-9.\]+)" $total -> tns]} {
        error "cannot read the $check slack: [string trim $worst] [string trim $total]"
    }
    set violating [sta::endpoint_violation_count $delay]
    set item "reports/$check/$mode/[string tolower $corner]"
    set verdict met
    if {$wns < 0} {
        set verdict VIOLATED
        foreach key $pending {
            if {[string match $key $item]} {
                set verdict pending
            }
        }
        if {$verdict eq "VIOLATED"} {
            lappend failures "$item: worst slack $wns ps, $violating endpoints"
        }
    }
    lappend rows [format "%-6s %-6s %-6s %9s %10s %10s  %s" $mode $corner $check $wns $tns $violating $verdict]
}
set header [format "%-6s %-6s %-6s %9s %10s %10s  %s" mode corner check worst_ps tns_ps violating verdict]
add "timing of $top in mode $mode at $corner, times in ps"
add "layout       $build/final/$top.odb"
add "parasitics   $build/final/$top.spef"
add "constraints  $sdc"
foreach lib $::env(FLOW_LIBS) {
    add "library      $lib"
}
add ""
add "== port groups"
dict for {group patterns} $group_ports {
    add [format "%-10s %s" $group $patterns]
}
add ""
add "== summary"
add $header
foreach row $rows {
    add $row
}
add ""

# drivers without parasitics are timed without wire. Only those that drive
# nothing, such as unused adder carries and SRAM read bits, may stay so.
with_output_to_variable report { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    error "cannot read the parasitic annotation"
}
set loaded {}
foreach line [split $report \n] {
    if {![regexp {^\s+(\S+)$} $line -> pin_name]} {
        continue
    }
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin]} {
        set pin [get_ports -quiet $pin_name]
    }
    if {![llength $pin]} {
        lappend failures "parasitics: no driver $pin_name in the design"
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "NULL" && [llength $net] && [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        lappend loaded $pin_name
    }
}
add "== parasitics"
add "drivers without parasitics        $unannotated"
add "of them with a load               [llength $loaded]"
add "drivers with parasitics in part   $partial"
add ""
if {[llength $loaded] || $partial} {
    lappend failures "parasitics: [llength $loaded] loaded drivers without parasitics ([lindex $loaded 0]), $partial in part"
}

# worst paths of each clock into registers and SRAMs, the outputs being
# reported by port group
set endpoints [all_registers -data_pins]
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    foreach check {setup hold} delay {max min} {
        paths "clock $clock $check" -path_delay $delay -to $endpoints -path_group $clock \
            -group_path_count $clock_paths
    }
}

# port groups
foreach entry [dict get $port_groups $mode] {
    lassign $entry group direction clock checks
    foreach check $checks {
        port_paths ports $group $direction $clock $check
    }
}

# crossings, bounded by set_max_delay
foreach {from to} {core_clk ring_clk ring_clk core_clk} {
    paths "crossing $from $to" -path_delay max -from [get_clocks $from] -to [get_clocks $to] \
        -group_path_count $crossing_paths
}

# reset pins
foreach reset $resets {
    paths "reset $reset" -path_delay max -from [get_ports $reset]
}

# the worst path from or to each port of a group that has one, so that each
# pin of the timing model is compared with the block at that pin's own
# transition. The section may leave out ports with no path to the clock.
proc pin_paths {group direction clock check} {
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    add "== pins $group $direction $clock $check"
    set count 0
    foreach port [ports_of $group $direction] {
        if {$direction eq "in"} {
            set points [list -from $port -to [get_clocks $clock]]
        } else {
            set points [list -from [get_clocks $clock] -to $port]
        }
        with_output_to_variable report {
            report_checks -path_delay $delay {*}$points -format full_clock_expanded -fields {slew cap} -digits 2 -no_line_splits
        }
        if {[regexp -line {^\s*-?[0-9.]+\s+slack \((MET|VIOLATED)\)$} $report]} {
            add [string trimright $report]
            add ""
            incr count
        }
    }
    if {$count == 0} {
        lappend ::failures "pins $group $direction $clock $check: no path"
    }
}

# boundary timing for the comparison with the timing models, which carry no
# derate or uncertainty because the chip applies its own. The same paths are
# timed again without them, so this goes last.
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]
foreach entry [dict get $port_groups $mode] {
    lassign $entry group direction clock checks
    if {$clock eq "bound"} {
        continue
    }
    foreach check $checks {
        port_paths boundary $group $direction $clock $check
        pin_paths $group $direction $clock $check
    }
}
with_output_to_variable report { report_clock_latency }
add "== boundary latency"
add [string trimright $report]
add ""
set latencies {}
set clock ""
set edge ""
foreach line [split $report \n] {
    if {[regexp {^Clock (\S+)$} $line -> clock]} {
        set edge ""
    }
    regexp {^(rise|fall) -> } $line -> edge
    if {$edge eq "rise" && [regexp {^\s*-?[0-9.]+\s+-?[0-9.]+ latency$} $line]} {
        lappend latencies $clock
    }
}
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    if {$clock ni $latencies} {
        lappend failures "boundary latency: no latency of $clock"
    }
}

# verdict
if {[llength $failures]} {
    foreach failure $failures {
        add "FAIL $failure"
    }
} else {
    add "PASS"
}
set stream [open $out/$name.txt w]
puts $stream [join $text \n]
close $stream

set summary $out/$top.summary
set exists [file exists $summary]
set stream [open $summary a]
if {!$exists} {
    puts $stream $header
}
puts $stream [join $rows \n]
close $stream

puts [join $rows \n]
foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
