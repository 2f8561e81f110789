# Extracted wires of a routed layout at one corner, on the rules that FLOW_RCX_RULES names

source [file join [file dirname [info script]] .. flow corner_session.tcl]
extract_parasitics -for_timing -ext_model_file $::env(FLOW_RCX_RULES)
write_spef $::env(FLOW_OUT)
