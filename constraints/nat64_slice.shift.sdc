# Session slice, scan shift mode

# Core clock from the tester
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 5 [get_clocks core_clk]
set_max_transition -clock_path 90 [get_clocks core_clk]

# Scan shift
# Hold the shift enable high: every flop shifts in this mode.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the macros by 10%, because their timing views are typical only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# Ports by interface
set request_inputs [get_ports {req_* resp_ready port_valid port_index[*] pool_empty commit_ready free_ack}]
set setting_inputs [get_ports {core_rst_n now[*] tcp_timeout[*] udp_timeout[*] flush}]
set response_outputs [get_ports {credit resp_valid resp_tag[*] resp_outcome[*] resp_reason[*] resp_index[*] resp_address[*] resp_port[*] port_taken commit_valid commit_index[*] commit_bucket[*] commit_way[*] free_valid free_index[*]}]
set status_outputs [get_ports {busy slot_want}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set slice_inputs [concat $request_inputs $setting_inputs $scan_inputs]
set slice_outputs [concat $response_outputs $status_outputs $scan_outputs]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports core_clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat $slice_inputs [get_ports scan_en]]
set_load 8 $slice_outputs
set_max_transition 120 [current_design]

# Port budgets
# The tester's 3000 ps at the top's pins plus up to 400 um of top wire (about
# 360 ps at SS) give 3500 ps outside. The minimum is the functional mode's.
if {[info commands at_mean_arrival] eq ""} {
  source $::env(SDC_HELPER)
}
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 3500 $slice_inputs
set_input_delay {*}$core_outside -min -25 $slice_inputs
set_output_delay {*}$core_outside -max 3500 $slice_outputs
set_output_delay {*}$core_outside -min -25 $slice_outputs
