rtl/wdn_pkg.sv
rtl/wdn_defaults_pkg.sv
rtl/wdn_sync.sv
rtl/wdn_ring.sv
rtl/wdn_config_cdc.sv
tests/unit/ring/tb_ring.sv
