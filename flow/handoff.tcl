# Hand-off views of the routed block at one corner: timing model, SPEF and the SDC as read.
# Each corner runs in a session of its own, because with several corners loaded the fast
# model takes the slow corner's clock-to-output and hides hold misses at the chip level.

foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
foreach lib $::env(FLOW_VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(FLOW_IN)

# The model leaves out the port driver, which the chip level gives from its own netlist.
set ::clock_tree_built 1
set ::timing_model_view 1
read_sdc $::env(FLOW_SDC)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

set corner $::env(FLOW_VIEW_CORNER)
set out_dir [file dirname $::env(FLOW_OUT)]
write_spef $out_dir/seamount_$corner.spef
write_sdc -no_timestamp $out_dir/seamount_$corner.sdc
write_timing_model -library_name seamount_$corner $::env(FLOW_OUT)
