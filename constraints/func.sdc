create_clock -name core_clk -period 714 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# scan shift is off in the functional mode.
set_case_analysis 0 [get_ports scan_en]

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
# the chains shift only in the shift mode, and with scan_en held at 0 no flop
# captures its scan input. The chain ports therefore get the bound of one shift
# period here and no hold check, the way an asynchronous input does.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay 10000 -ignore_clock_latency -to [get_ports scan_out*]
