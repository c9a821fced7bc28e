rtl/wdn_pkg.sv
rtl/wdn_sram.sv
rtl/wdn_ring_position.sv
rtl/wdn_ring_map.sv
rtl/wdn_store_arbiter.sv
rtl/wdn_store_bank.sv
rtl/wdn_store_read_port.sv
rtl/wdn_store_write_port.sv
rtl/wdn_store_checker.sv
rtl/wdn_detail_store.sv
tests/unit/store/tb_detail_store.sv
tests/unit/store/fakeram_256x128.sv
