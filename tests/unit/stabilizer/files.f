rtl/wdn_pkg.sv
rtl/wdn_multiply_tree.sv
rtl/wdn_stabilizer.sv
rtl/wdn_destabilizer.sv
tests/unit/stabilizer/tb_stabilizer.sv
