# Scan shift mode, in ps and fF

# core clock
set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# host clock
create_clock -name host_clk -period $shift_period [get_ports host_clk]
set_clock_uncertainty -setup 300 [get_clocks host_clk]
set_clock_uncertainty -hold 8 [get_clocks host_clk]

# Scan shift is on for the whole mode, so every scan flop and clock gate takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# drive, load, derates, resets and crossings; sets core and host for the port delays below
source [file join [file dirname [info script]] seamount_common.sdc]
set budget [expr {0.40 * $shift_period}]

# core clock ports
set core_inputs [get_ports {upd_valid upd_data[*] quote_ready scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -max $budget $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [get_ports {upd_ready quote_valid quote_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -max $budget $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# host clock ports
set host_inputs [get_ports {host_req_valid host_req_spread[*] host_resp_ready scan_in[7]}]
set_input_delay {*}$host -max $budget $host_inputs
set_input_delay {*}$host -min 0 $host_inputs
set host_outputs [get_ports {host_req_ready host_resp_valid host_resp_data[*] host_resp_last host_resp_status[*] scan_out[7]}]
set_output_delay {*}$host -max $budget $host_outputs
set_output_delay {*}$host -min 0 $host_outputs
