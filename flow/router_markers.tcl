# router markers, one item per violation, kept beside the stage's database
proc count_router_markers {report stage} {
    set stream [open $report]
    set markers [regexp -all -line {^violation type:} [read $stream]]
    close $stream
    puts "$stage: router violations $markers"
    set summary [open [file join [file dirname $report] markers.txt] w]
    puts $summary "$stage router violations $markers"
    close $summary
    return $markers
}

# a layout with markers goes no further unless signoff/pending lists them
# under router_markers
proc require_listed_markers {markers stage} {
    if {$markers == 0} {
        return
    }
    set stream [open $::env(FLOW_PENDING)]
    set listed [regexp -line {^router_markers\s} [read $stream]]
    close $stream
    if {!$listed} {
        error "$stage: $markers router violations that $::env(FLOW_PENDING) does not list"
    }
    puts "$stage: router violations listed in $::env(FLOW_PENDING)"
}
