set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# board side of every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -cell_delay -net_delay -early 0.95
set_timing_derate -cell_delay -net_delay -late 1.05
# the SRAM has a typical view only, so its own delays carry twice the cells' derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells fakeram_256x128/fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells fakeram_256x128/fakeram_256x128]

# crossings between core_clk and ring_clk
# the clocks are asynchronous. Every crossing goes through a two-flop
# synchronizer or is a bus held stable by a four-phase handshake, so the paths
# get no hold check and are bounded to one period of the receiving clock.
set_max_delay 714 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# status and acknowledge into the ring side, bounded to one ring period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# asynchronous resets
# each reset pin reaches only the first stage of its reset synchronizer, so
# the pin gets a bound of one period of its clock and no hold check.
set_max_delay 714 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]
