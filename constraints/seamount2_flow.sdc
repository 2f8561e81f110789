# Functional mode of the two-lane derivative's layout flow, in ps and fF: the block's constraints
# and the SRAM corner model. The derivative has no frozen layout to keep, so its placement and
# repair see the SRAM timing that sign-off reads from the first placement on.
source [file join [file dirname [info script]] seamount_func.sdc]
source [file join [file dirname [info script]] seamount_sram.sdc]
