# Timing of an ECO round in one mode at one corner, on the round's extracted wires

source [file join [file dirname [info script]] .. flow corner_session.tcl]
# The wires come first, so that the port budgets count from the clock arrivals on them.
read_spef $::env(ECO_SPEF)
read_sdc constraints/seamount_$::env(ECO_MODE).sdc
read_sdc constraints/seamount_sram.sdc

set report [open $::env(FLOW_OUT) w]
set corner $::env(ECO_CORNER)
set setup_ends [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
set hold_ends [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
puts $report [format "%s %s setup %.2f ps tns %.1f ps failing %d hold %.2f ps tns %.1f ps failing %d" \
                  $::env(ECO_MODE) $corner [worst_slack -max] [total_negative_slack -max] $setup_ends \
                  [worst_slack -min] [total_negative_slack -min] $hold_ends]
close $report
puts [read [open $::env(FLOW_OUT)]]
report_checks -path_delay [expr {$corner eq "slow" ? "max" : "min"}] -group_path_count 5 -format end
report_checks -path_delay [expr {$corner eq "slow" ? "max" : "min"}] -fields {slew cap fanout}
