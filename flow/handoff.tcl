# Hand-off views of the routed block at one corner: timing model, SPEF and the SDC as read.
# Each corner runs in a session of its own, because with several corners loaded the fast
# model takes the slow corner's clock-to-output and hides hold misses at the chip level.

source [file join [file dirname [info script]] corner_session.tcl]

# The model leaves out the port driver, which the chip level gives from its own netlist.
set ::timing_model_view 1
read_sdc $::env(FLOW_SDC)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

set corner $::env(FLOW_VIEW_CORNER)
set out_dir [file dirname $::env(FLOW_OUT)]
write_spef $out_dir/seamount_$corner.spef
write_sdc -no_timestamp $out_dir/seamount_$corner.sdc
write_timing_model -library_name seamount_$corner $::env(FLOW_OUT)
