# The placed design as DEF, for OpenROAD and sign-off

source [file join [file dirname [info script]] setup.tcl]
read_db $::env(FLOW_IN)
write_def $::env(FLOW_OUT)
