rtl/wdn_pkg.sv
rtl/wdn_line_store.sv
rtl/wdn_sram.sv
rtl/wdn_lift_row_fwd.sv
rtl/wdn_lift_row_inv.sv
rtl/wdn_lift_fwd.sv
rtl/wdn_lift_inv.sv
rtl/wdn_lift_lines.sv
tests/unit/lifting/macro_model.sv
tests/unit/lifting/detail_store_model.sv
tests/unit/lifting/tb_lifting.sv
