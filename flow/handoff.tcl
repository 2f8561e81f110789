# Hand-off views of the routed block at one corner (timing model and SPEF), or the SDC of one mode.
# Each corner runs in a session of its own, because with several corners loaded the fast
# model takes the slow corner's clock-to-output and hides hold misses at the chip level.

source [file join [file dirname [info script]] corner_session.tcl]

set corner $::env(FLOW_VIEW_CORNER)
set out_dir [file dirname $::env(FLOW_OUT)]
set spef $out_dir/seamount_$corner.spef

# parasitics
# The extraction hands nothing to the timer by itself, so the SPEF is read back before any
# timing. Without it the model and the SDC's port budgets were timed on bare pins.
if {[info exists ::env(FLOW_VIEW_MODE)]} {
    read_spef $spef
} else {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}

# The views leave out the port driver, which the chip level gives from its own netlist.
set ::timing_model_view 1
read_sdc $::env(FLOW_SDC)
read_sdc [file join [file dirname [info script]] .. constraints seamount_sram.sdc]

if {[info exists ::env(FLOW_VIEW_MODE)]} {
    write_sdc -no_timestamp $::env(FLOW_OUT)
} else {
    write_timing_model -library_name seamount_$corner $::env(FLOW_OUT)
}
