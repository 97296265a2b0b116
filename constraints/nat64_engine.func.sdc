# Engine top level, functional mode

# Core clock
create_clock -name core_clk -period 1111 [get_ports core_clk]

# Fabric clock
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]

# Margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]
set_max_transition -clock_path 90 [all_clocks]

# Register access crossings
# Bound every path between the two asynchronous clocks to one core period and
# drop its hold check. The request and acknowledge pass two-flop
# synchronizers, and the held address, write data and core answer stay still
# for the two synchronizer cycles that qualify them, which the bound fits
# inside.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# Reset pins
# Bound the raw reset pins to their synchronizers' first stages and drop the
# hold check, because a reset may assert at any time.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# Test off
# Hold the shift enable and test mode low, as the chip ties them in
# functional use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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
if {[info commands at_mean_arrival] eq ""} {
  source $::env(SDC_HELPER)
}
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# Ingress and egress streams
# Each ready takes the other direction's figure of its stream.
set_input_delay {*}$core_outside -max 450 [concat $ingress_inputs $egress_inputs]
set_input_delay {*}$core_outside -min 0 [concat $ingress_inputs $egress_inputs]
set_output_delay {*}$core_outside -max 500 [concat $ingress_outputs $egress_outputs]
set_output_delay {*}$core_outside -min 0 [concat $ingress_outputs $egress_outputs]

# AHB-Lite slave
set_input_delay {*}$fabric_outside -max 1250 $register_inputs
set_input_delay {*}$fabric_outside -min 0 $register_inputs
set_output_delay {*}$fabric_outside -max 1250 $register_outputs
set_output_delay {*}$fabric_outside -min 0 $register_outputs

# Scan chains
# They carry no data in functional use. A nominal 100 ps keeps every chain
# end timed without pulling chain ends deep in a slice toward the pins.
set_input_delay {*}$core_outside -max 100 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 100 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$fabric_outside -max 100 $fabric_scan_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_scan_inputs
set_output_delay {*}$fabric_outside -max 100 $fabric_scan_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_scan_outputs
