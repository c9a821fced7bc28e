# outline
# the die was frozen with the RTL. It came from the synthesized area at a
# starting utilization of 61% and an aspect of 3:1, which the outline check
# still derives, so that a new netlist cannot move it.
set die_width 634.392
set die_height 216.000
set core_margin 2.16
set utilization 0.61
set aspect 3.0

# macro fields
set macro_master fakeram_256x128
set halo 1.08
# both fields stand one row step off the core edge. Wires that cross the
# south field on M6 spill into the strip below it, which the die margin alone
# is too narrow to carry.
set field_inset 2.16
set south_channel 8.64
set clock_gap 25.92

# rows and taps
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# pins
set side_pin_layer M4
set south_pin_layer M5
set pin_pitch 0.864
set south_pin_pitch 2.16
set clock_pin_size {0.024 2.0}

# routing layers
set signal_layers M2-M7
set clock_trunk_layers M6-M7
set reserved_layers {M6 M7}
set reserved_period 4
set reserved_index 3
