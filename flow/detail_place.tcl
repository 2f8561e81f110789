# Repair and detailed placement, with the placed timing at both revisions' periods

source [file join [file dirname [info script]] setup.tcl]
read_db $::env(FLOW_IN)
read_sdc $::env(FLOW_SDC)
source [file join [file dirname [info script]] rc.tcl]
set_routing_layers -signal $routing_layers

# a buffer at every data port, so that no port drives or is driven by a flop or gate directly;
# the clocks and scan_en, which case analysis holds, are left out
buffer_ports -inputs -outputs

# slew, capacitance and long wires, the scan nets included
estimate_parasitics -placement
repair_design

detailed_placement
improve_placement
check_placement -verbose

# every supply pin joined to the grid, now that the cells sit on their rails
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $::env(FLOW_DIR)/reports/power_grid_$net.rpt
}

estimate_parasitics -placement
report_design_area
write_db $::env(FLOW_OUT)

# timing by unit at 870 MHz, and the slack that 900 MHz would leave
source [file join [file dirname [info script]] timing_report.tcl]
timing_by_unit $::env(FLOW_DIR)/reports/placed_timing_$::env(CLK_PERIOD_PS).txt
set ::env(CLK_PERIOD_PS) 1111
read_sdc $::env(FLOW_SDC)
timing_by_unit $::env(FLOW_DIR)/reports/placed_timing_1111.txt
