# CLOCKS
create_clock -name core_clk -period 888 [get_ports core_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The macro has a typical view only, so it carries twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# TRANSITIONS
set_max_transition 150 [current_design]
set_max_transition -clock_path 60 [all_clocks]

# TEST PORTS
# Functional mode keeps the scan muxes and clock gate test enables off.
set_case_analysis 0 [get_ports scan_en]
# Scan inputs reach only the scan flops' SI pins, which scan_en at 0 ignores.
set_case_analysis 0 [get_ports {scan_in[*]}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# reset from the top's synchronizer
set_input_delay {*}$core -max 561 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# stripe link from the front end
set stripe_in [get_ports {st_valid st_data[*] st_setting st_last}]
set_input_delay {*}$core -max 561 $stripe_in
set_input_delay {*}$core -min 0 $stripe_in
set_output_delay {*}$core -max 661 [get_ports st_ready]
set_output_delay {*}$core -min 0 [get_ports st_ready]

# result link to the compositor
set result_out [get_ports {res_valid res_data[*] res_first res_last res_end res_frame}]
set_output_delay {*}$core -max 461 $result_out
set_output_delay {*}$core -min 0 $result_out
set_input_delay {*}$core -max 461 [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]

# scan chain ends, held to the result link budget so the top can route them
set_output_delay {*}$core -max 461 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
