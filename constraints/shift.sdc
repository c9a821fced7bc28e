create_clock -name core_clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

source constraints/common.sdc

source /opt/signoff/sdc.tcl

# chains 0 to 14 on the core clock, chain 15 on the ring clock
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_mean [at_mean_arrival core_clk]
set_input_delay {*}$core_mean -max 4500 [get_ports $core_scan_in]
set_input_delay {*}$core_mean -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_mean -max 4500 [get_ports $core_scan_out]
set_output_delay {*}$core_mean -min 0 [get_ports $core_scan_out]
set ring_mean [at_mean_arrival ring_clk]
set_input_delay {*}$ring_mean -max 4500 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_mean -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_mean -max 4500 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_mean -min 0 [get_ports {scan_out[15]}]

# pixel and ring ports
# nothing is captured from the pixel and ring inputs while the chains shift,
# and the outputs follow the shifting flops. These ports get the bound of one
# shift period, and the inputs no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {s_axis_* ring_in_*}]
set_false_path -hold -from [get_ports {s_axis_* ring_in_*}]
set_max_delay 10000 -ignore_clock_latency -to [get_ports {m_axis_* ring_out_*}]
