set out $::env(SYNTH_OUT)
set top $::env(SYNTH_TOP)

set_thread_count $::env(THREADS)

# slow corner, macro view last so that the cells set the units
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef $::env(SYNTH_LEFS)

foreach pattern $::env(SYNTH_DONT_USE) {
    set_dont_use $pattern
}

# registers keep their RTL names and polarity for the equivalence and RTL checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

read_rtl -top $top {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# the stages guide the equivalence check and leave the netlist as it is
synthesize -stages $out/stages

report_results > $out/synth_report.txt
report_estimate > $out/synth_estimate.txt
report_cell_usage > $out/cells.txt
write_netlist $out/$top.v
