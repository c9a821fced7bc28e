rtl/wdn_store_arbiter.sv
tests/unit/arbiter/tb_store_arbiter.sv
