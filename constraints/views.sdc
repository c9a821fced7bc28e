create_clock -name core_clk -period 714 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_propagated_clock [all_clocks]

# the timing models are written from the two clocks alone. A driving cell on
# the clock ports would be counted into every arc of the model, and the top
# applies its own uncertainty, derates and port constraints to the model's
# arcs as it does to its own cells. scan_en stays free, so that one model
# holds the arcs of both the functional and the shift mode.
