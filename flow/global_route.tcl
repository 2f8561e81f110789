# Global routing, with setup at both revisions' periods and hold at the fast corner on its wires

source [file join [file dirname [info script]] corners.tcl]
read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source [file join [file dirname [info script]] rc.tcl]
set_routing_layers -signal $routing_layers -clock $clock_layers

# capacity held back for the detailed router
# M2 loses most, since it carries the cell pins' access and the rails' vias.
set_global_routing_layer_adjustment M2 $::env(FLOW_GR_ADJUST_M2)
set_global_routing_layer_adjustment M3 $::env(FLOW_GR_ADJUST_M3)
set_global_routing_layer_adjustment M4-M7 $::env(FLOW_GR_ADJUST_UPPER)

global_route -congestion_report_file $::env(FLOW_DIR)/reports/congestion.rpt -verbose

# timing on the global routes
proc timing_summary {label} {
    puts "$label: setup [format %.1f [worst_slack -max]] ps, tns [format %.0f [total_negative_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps, tns [format %.0f [total_negative_slack -min]] ps"
}
estimate_parasitics -global_routing
timing_summary "global route, clk $::env(CLK_PERIOD_PS) ps"
report_checks -path_delay min -corner fast -group_path_count 5 -format end

# repair on the routed wires, then route the changed nets again
repair_design
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_connect
global_route -congestion_report_file $::env(FLOW_DIR)/reports/congestion_repaired.rpt -verbose
estimate_parasitics -global_routing
write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def

timing_summary "repaired, clk $::env(CLK_PERIOD_PS) ps"
report_design_area
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -digits 1
report_clock_skew
report_clock_skew -hold

source [file join [file dirname [info script]] timing_report.tcl]
timing_by_unit $::env(FLOW_DIR)/reports/groute_timing_$::env(CLK_PERIOD_PS).txt "global routes"
set ::env(CLK_PERIOD_PS) 1111
read_sdc $::env(FLOW_SDC)
estimate_parasitics -global_routing
timing_summary "global route, clk 1111 ps"
timing_by_unit $::env(FLOW_DIR)/reports/groute_timing_1111.txt "global routes"
