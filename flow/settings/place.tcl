# global placement
set place_density 0.60

# port buffers
set port_buffer BUFx4_ASAP7_75t_R

# scan chains and scan enable tree
set scan_band 5.4
set scan_en_fanout 24
set scan_en_leaf_buffer BUFx4_ASAP7_75t_R
set scan_en_trunk_buffer BUFx8_ASAP7_75t_R

# timing repair
set setup_margin 10
