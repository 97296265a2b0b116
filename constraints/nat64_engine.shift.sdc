# Engine top level, scan shift mode

# Both clocks from the tester
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]

# Margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]
set_max_transition -clock_path 90 [all_clocks]

# Register access crossings
# Bound every path between the two clocks to one shift period and drop its
# hold check. Each chain holds the flops of one clock, so only the functional
# crossings join the clocks, and they carry nothing while the flops shift.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# Scan shift
# Hold the shift enable and test mode high: every flop shifts, and the reset
# pins drive the resets past their synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the macros by 10%, because their timing views are typical only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x256 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x256 */fakeregfile_64x64}]

# Ports by interface
set ingress_inputs [get_ports {in_tvalid in_tdata[*]}]
set ingress_outputs [get_ports in_tready]
set egress_inputs [get_ports out_tready]
set egress_outputs [get_ports {out_tvalid out_tdata[*]}]
set register_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set register_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set fabric_scan_inputs [get_ports {scan_in[23]}]
set core_scan_inputs [delete_from_list [get_ports {scan_in[*]}] $fabric_scan_inputs]
set fabric_scan_outputs [get_ports {scan_out[23]}]
set core_scan_outputs [delete_from_list [get_ports {scan_out[*]}] $fabric_scan_outputs]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk fabric_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat $ingress_inputs $egress_inputs $register_inputs $core_scan_inputs $fabric_scan_inputs [get_ports {core_rst_n fabric_rst_n scan_en test_mode}]]
set_load 8 [concat $ingress_outputs $egress_outputs $register_outputs $core_scan_outputs $fabric_scan_outputs]
set_max_transition 120 [current_design]

# Port budgets
# The tester drives and samples every pin within 3000 ps of its clock.
if {[info commands at_mean_arrival] eq ""} {
  source $::env(SDC_HELPER)
}
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# Streams and core chains
set core_inputs [concat $ingress_inputs $egress_inputs $core_scan_inputs [get_ports core_rst_n]]
set core_outputs [concat $ingress_outputs $egress_outputs $core_scan_outputs]
set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# AHB-Lite slave and fabric chain
set fabric_inputs [concat $register_inputs $fabric_scan_inputs [get_ports fabric_rst_n]]
set fabric_outputs [concat $register_outputs $fabric_scan_outputs]
set_input_delay {*}$fabric_outside -max 3000 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max 3000 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs

# Time the core reset pin on the fabric clock too, since the test-mode bypass
# of its fabric-side synchronizer takes it to fabric flops as well.
set_input_delay {*}$fabric_outside -max 3000 -add_delay [get_ports core_rst_n]
set_input_delay {*}$fabric_outside -min 0 -add_delay [get_ports core_rst_n]
