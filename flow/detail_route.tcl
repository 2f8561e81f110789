# Detailed routing and fill, with timing on extracted wires at both revisions' periods

source [file join [file dirname [info script]] corners.tcl]
read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source [file join [file dirname [info script]] rc.tcl]
set_routing_layers -signal $routing_layers -clock $clock_layers

detailed_route -output_drc $::env(FLOW_DIR)/reports/route_drc.rpt -drc_report_iter_step 5 \
    -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# fill cells in both threshold flavours, no decap
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_wiring
detailed_route -check_only -output_drc $::env(FLOW_DIR)/reports/route_drc_filled.rpt

# The extractor drops the router's patches, so the database is written first.
write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def

# timing on extracted wires
extract_parasitics -for_timing -ext_model_file $::env(FLOW_RCX_RULES)
proc timing_summary {label} {
    puts "$label: setup [format %.1f [worst_slack -max]] ps, tns [format %.0f [total_negative_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps, tns [format %.0f [total_negative_slack -min]] ps"
}
timing_summary "routed, clk $::env(CLK_PERIOD_PS) ps"
source [file join [file dirname [info script]] timing_report.tcl]
timing_by_unit $::env(FLOW_DIR)/reports/routed_timing_$::env(CLK_PERIOD_PS).txt "extracted wires"
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_clock_skew
report_clock_skew -hold

set ::env(CLK_PERIOD_PS) 1111
read_sdc $::env(FLOW_SDC)
timing_summary "routed, clk 1111 ps"
timing_by_unit $::env(FLOW_DIR)/reports/routed_timing_1111.txt "extracted wires"
report_checks -path_delay max -corner slow -group_path_count 5 -format end
