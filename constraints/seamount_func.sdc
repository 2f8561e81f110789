# Functional mode, in ps and fF

# core clock
# CLK_PERIOD_PS selects the revision: 1149 for 870 MHz, 1111 for 900 MHz.
set clk_period 1149
if {[info exists ::env(CLK_PERIOD_PS)]} {
    set clk_period $::env(CLK_PERIOD_PS)
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 34.5 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# host clock
set host_period 2500
create_clock -name host_clk -period $host_period [get_ports host_clk]
set_clock_uncertainty -setup 75 [get_clocks host_clk]
set_clock_uncertainty -hold 8 [get_clocks host_clk]

# Scan shift is off in this mode, which leaves the scan inputs of flops and clock gates untimed.
set_case_analysis 0 [get_ports scan_en]

# drive, load, derates, resets and crossings; sets core and host for the port delays below
source [file join [file dirname [info script]] seamount_common.sdc]

# update stream
set upd_inputs [get_ports {upd_valid upd_data[*]}]
set_input_delay {*}$core -max [expr {0.45 * $clk_period}] $upd_inputs
set_input_delay {*}$core -min 0 $upd_inputs
set_output_delay {*}$core -max [expr {0.45 * $clk_period}] [get_ports upd_ready]
set_output_delay {*}$core -min 0 [get_ports upd_ready]

# quote stream
set_input_delay {*}$core -max [expr {0.40 * $clk_period}] [get_ports quote_ready]
set_input_delay {*}$core -min 0 [get_ports quote_ready]
set quote_outputs [get_ports {quote_valid quote_data[*]}]
set_output_delay {*}$core -max [expr {0.40 * $clk_period}] $quote_outputs
set_output_delay {*}$core -min 0 $quote_outputs

# host snapshot port
set host_inputs [get_ports {host_req_valid host_req_spread[*] host_resp_ready}]
set_input_delay {*}$host -max 1000 $host_inputs
set_input_delay {*}$host -min 0 $host_inputs
set host_outputs [get_ports {host_req_ready host_resp_valid host_resp_data[*] host_resp_last host_resp_status[*]}]
set_output_delay {*}$host -max 1000 $host_outputs
set_output_delay {*}$host -min 0 $host_outputs

# scan ports, chains 0 to 6 on clk and chain 7 on host_clk
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -max [expr {0.40 * $clk_period}] $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_input_delay {*}$host -max [expr {0.40 * $host_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$host -min 0 [get_ports {scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -max [expr {0.40 * $clk_period}] $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_output_delay {*}$host -max [expr {0.40 * $host_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$host -min 0 [get_ports {scan_out[7]}]
