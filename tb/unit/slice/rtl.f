../../../rtl/common/nat64_pkg.sv
../../../rtl/slice/slice_pkg.sv
../../../rtl/common/clock_gate.sv
../../../rtl/common/sram_1rw_256x128.sv
../../../rtl/common/regfile_1r1w_128x64.sv
../../../macros/fakeram_256x128.sv
../../../macros/fakeregfile_128x64.sv
../../../rtl/slice/slice_age_select.sv
../../../rtl/slice/slice_aging.sv
../../../rtl/slice/slice_bucket_data.sv
../../../rtl/slice/slice_commit.sv
../../../rtl/slice/slice_decide.sv
../../../rtl/slice/slice_entry.sv
../../../rtl/slice/slice_pipeline.sv
../../../rtl/slice/slice_port_buffer.sv
../../../rtl/slice/slice_request.sv
../../../rtl/slice/slice_response.sv
../../../rtl/slice/slice_sweep.sv
../../../rtl/slice/slice_table.sv
../../../rtl/slice/slice_update.sv
../../../rtl/slice/slice_writer.sv
../../../rtl/slice/nat64_slice.sv
