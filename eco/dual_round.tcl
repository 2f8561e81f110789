# A timing ECO round of the two-lane derivative: the block's round script, then the wires
# extracted again on the derivative's scaled rules, which sign-off agrees with, for its timing

source [file join [file dirname [info script]] apply.tcl]

extract_parasitics -for_timing -ext_model_file $::env(FLOW_RCX_RULES)
write_spef [file rootname $::env(ECO_OUT)].spef
puts [format "round timing on scaled wires, clk %s ps: setup %.1f ps, tns %.0f ps, hold %.1f ps" $::env(CLK_PERIOD_PS) \
          [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
