create_clock -name core_clk -period 714 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# scan_en is left free here, while both sign-off modes hold it by case
# analysis. Layout then repairs hold on the shift paths from each scan flop
# to the next, which the shift mode checks at every corner.

source constraints/common.sdc

source /opt/signoff/sdc.tcl

# pixel stream
set core_mean [at_mean_arrival core_clk]
set_input_delay {*}$core_mean -max 285 [get_ports s_axis_*]
set_input_delay {*}$core_mean -min 0 [get_ports s_axis_*]
set_output_delay {*}$core_mean -max 355 [get_ports m_axis_*]
set_output_delay {*}$core_mean -min 0 [get_ports m_axis_*]

# register ring
set ring_mean [at_mean_arrival ring_clk]
set_input_delay {*}$ring_mean -max 4500 [get_ports ring_in_*]
set_input_delay {*}$ring_mean -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_mean -max 4500 [get_ports ring_out_*]
set_output_delay {*}$ring_mean -min 0 [get_ports ring_out_*]

# scan ports
# the chain ports get no external delay on the clock of their chain. That is
# tighter than the shift mode for setup and equal to it for hold.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_mean 0 [get_ports $core_scan_in]
set_output_delay {*}$core_mean 0 [get_ports $core_scan_out]
set_input_delay {*}$ring_mean 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_mean 0 [get_ports {scan_out[15]}]
