# CLOCKS
create_clock -name core_clk -period 888 [get_ports core_clk]
create_clock -name apb_clk -period 5000 [get_ports apb_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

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
set apb [at_mean_arrival apb_clk]

# pixel input
set pixel_in [get_ports {s_pix_tdata[*] s_pix_tvalid s_pix_tlast s_pix_tuser}]
set_input_delay {*}$core -max 355 $pixel_in
set_input_delay {*}$core -min 0 $pixel_in
set_output_delay {*}$core -max 445 [get_ports s_pix_tready]
set_output_delay {*}$core -min 0 [get_ports s_pix_tready]

# outputs
set stream_out [get_ports {m_out*_tdata[*] m_out*_tvalid m_out*_tlast}]
set stream_ready [get_ports m_out*_tready]
set_output_delay {*}$core -max 445 $stream_out
set_output_delay {*}$core -min 0 $stream_out
set_input_delay {*}$core -max 445 $stream_ready
set_input_delay {*}$core -min 0 $stream_ready

# APB
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 2250 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 2250 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# scan outputs, of which the last two end the APB chains
set chain_count [llength [get_ports {scan_out[*]}]]
set core_scan_out {}
set apb_scan_out {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {$chain < $chain_count - 2} {
        lappend core_scan_out "scan_out\[$chain\]"
    } else {
        lappend apb_scan_out "scan_out\[$chain\]"
    }
}
set_output_delay {*}$core -max 445 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_output_delay {*}$apb -max 2250 [get_ports $apb_scan_out]
set_output_delay {*}$apb -min 0 [get_ports $apb_scan_out]
# The tester samples scan_out only in shift mode, so the chain ends are not timed here.
set_false_path -to [get_ports {scan_out[*]}]

# RESETS
# Each synchronizer's asynchronous clear also forces its handshake outputs low (s_pix_tready, m_out*_tvalid, apb_pready), so paths through clear pins are timed.
set sta_preset_clear_arcs_enabled 1
# Both resets assert asynchronously and release through a two-flop synchronizer, so only recovery and the forced handshake outputs are bounded.
set_max_delay -ignore_clock_latency 888 -from [get_ports {core_rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]
# The APB outputs are bounded by one apb_clk period instead, so that the APB handshake stops within the apb_clk cycle in which apb_rst_n falls.
set_max_delay -ignore_clock_latency 5000 -from [get_ports apb_rst_n] -to $apb_out

# CLOCK CROSSINGS
# The commit handshake and status cross through two-flop synchronizers and the shadow set is held stable while they settle, so each crossing is bounded to one core period.
set_max_delay -ignore_clock_latency 888 -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 888 -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
