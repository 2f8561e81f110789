# Clock arrival at every register and SRAM clock pin, one corner a session

source [file join [file dirname [info script]] corner_session.tcl]
read_sdc $::env(FLOW_SDC)
source [file join [file dirname [info script]] rc.tcl]
switch $::env(FLOW_CHECK_WIRES) {
    placement {estimate_parasitics -placement}
    global_routes {estimate_parasitics -global_routing}
    extracted {extract_parasitics -for_timing -ext_model_file $::env(FLOW_RCX_RULES)}
    default {error "unknown wires $::env(FLOW_CHECK_WIRES)"}
}

# Clock gates are left out: their pins sit higher in the tree by design.
set report [open $::env(FLOW_OUT) w]
puts $report "corner $::env(FLOW_CHECK_CORNER)"
puts $report "wires $::env(FLOW_CHECK_WIRES)"
set count 0
foreach pin [all_registers -clock_pins] {
    set master [get_property [get_property $pin instance] ref_name]
    if {[string match ICG* $master]} {
        continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        puts $report "error [get_full_name $pin] has [llength $clocks] clocks"
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max]
    puts $report [format "%s %s %s %.2f %.2f" [get_full_name $clocks] $master [get_full_name $pin] $arrival $slew]
    incr count
}
puts $report "pins $count"
close $report
puts "$count clock pins written to $::env(FLOW_OUT)"
