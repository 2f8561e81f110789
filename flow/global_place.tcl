# Global placement, timing-driven at the functional constraints

source [file join [file dirname [info script]] setup.tcl]
read_db $::env(FLOW_IN)
read_sdc $::env(FLOW_SDC)
source [file join [file dirname [info script]] rc.tcl]
set_routing_layers -signal $routing_layers

global_placement -timing_driven -density $::env(FLOW_PLACE_DENSITY) -random_seed $::env(FLOW_SEED)

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
write_db $::env(FLOW_OUT)
