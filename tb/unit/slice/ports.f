-F rtl.f
tb_slice_ports.sv
