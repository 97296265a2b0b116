-F rtl.f
tb_slice.sv
