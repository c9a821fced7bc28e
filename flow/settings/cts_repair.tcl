# timing repair
set setup_margin 10
set hold_margin 10

# SRAM clock feeds
# each SRAM buffer tries this many of the nearest tree nets, found within the
# reach or twice it, with up to three pads of the first size.
set sram_feed_reach 40
set sram_feed_count 30
set sram_feed_ahead 40
set sram_feed_ahead_max 130
set sram_pad_count 3
set sram_pad_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set sram_buffer_sizes {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# SRAMs whose lead ends within this of the window's edges (ps) choose their
# feed again, for at most this many passes. In run route-4, setup and hold
# repair then moved the leads by up to 4 ps at SS and 2 ps at FF on
# estimated wires.
set sram_lead_guard 2.0
set sram_trim_passes 3
