foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(FLOW_DONT_USE)

set build $::env(BUILD_DIR)
set top $::env(TOP)

# commands of the layout tool that OpenROAD lacks, if any, for this stage
proc source_hook {name} {
    set hook $::env(FLOW_HOOKS)/$name.tcl
    if {[file exists $hook]} {
        source $hook
    }
}
