# Global placement, timing-driven at the functional constraints

source [file join [file dirname [info script]] setup.tcl]
read_db $::env(FLOW_IN)
read_sdc $::env(FLOW_SDC)
source [file join [file dirname [info script]] rc.tcl]
set_routing_layers -signal $routing_layers

# The two-lane derivative keeps each lane together with fences in this stage alone. Repair and
# legalization then work without them, so that their new cells are placed beside their nets.
set lane_fences [expr {[info exists ::env(FLOW_LANE_FENCES)] && $::env(FLOW_LANE_FENCES) ne ""}]
if {$lane_fences} {
    source [file join [file dirname [info script]] lane_fences.tcl]
    create_lane_fences $::env(FLOW_LANE_FENCES)
}

global_placement -timing_driven -density $::env(FLOW_PLACE_DENSITY) -random_seed $::env(FLOW_SEED)

if {$lane_fences} {
    remove_lane_fences
}

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
write_db $::env(FLOW_OUT)
