# trunk
# each letter halves every region of the level before along x or y, from the
# whole core down to the taps: four levels give 16 taps in two rows of eight.
set trunk_splits {x x y x}
set trunk_buffer BUFx16f_ASAP7_75t_L
set entry_buffer BUFx16f_ASAP7_75t_L
set trunk_ndr clock_trunk
set trunk_spacing *2

# leaf trees
set leaf_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set leaf_max_skew 20
set leaf_max_slew 40

# branch balance
set pad_buffer BUFx2_ASAP7_75t_L
set pad_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# SRAM clock pins
# the SRAMs are clocked ahead of the register leaves to cover their 50 ps
# hold. Each takes its clock through its own buffer, whose feed, pads and size
# the repair stage chooses to keep the lead inside the window at SS and FF.
set sram_lead 30
set sram_lead_tolerance 15
set sram_buffer BUFx8_ASAP7_75t_L

# clock report
set skew_target 60
set clock_slew_limit 60
set worst_leaves 5
