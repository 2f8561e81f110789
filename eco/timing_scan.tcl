# Every endpoint below a slack limit in one mode at one corner, with its startpoint and cells,
# for the hold histogram and the ECO chooser

source [file join [file dirname [info script]] .. flow corner_session.tcl]

# The wires come first, so that the port budgets count from the clock arrivals on them. Sign-off's
# own SPEF gives its figures exactly; without one, the flow's extraction is used.
if {$::env(ECO_SPEF) ne ""} {
    read_spef $::env(ECO_SPEF)
} else {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}
set mode $::env(ECO_MODE)
read_sdc constraints/seamount_$mode.sdc
read_sdc constraints/seamount_sram.sdc

set check $::env(ECO_CHECK)
set dump [open $::env(ECO_OUT) w]
puts $dump "mode $mode"
puts $dump "corner $::env(SIGNOFF_CORNER)"
puts $dump "period [get_property [get_clocks clk] period]"
puts $dump [format "worst %s %.2f" $check [worst_slack -$check]]

proc pin_kind {pin} {
    if {[get_property $pin is_port]} {
        return "port [get_full_name $pin]"
    }
    set cell [get_property $pin instance]
    return "[get_property $cell ref_name] [get_property $pin lib_pin_name]"
}

# worst path to each endpoint below the limit
set count 0
foreach path_end [find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1 \
                      -slack_max $::env(ECO_SLACK_MAX) -sort_by_slack] {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    puts $dump [format "end %.2f %s %s %s %s" [get_property $path_end slack] [get_full_name $start] \
                    [get_full_name $end] [pin_kind $start] [pin_kind $end]]
    incr count
}

# slack at listed pins, for the chooser's setup side
if {[info exists ::env(ECO_PINS)] && $::env(ECO_PINS) ne ""} {
    set listed [open $::env(ECO_PINS)]
    foreach name [split [string trim [read $listed]] "\n"] {
        set pin [get_pins $name]
        set slack [get_property $pin slack_$check]
        puts $dump "pin $name $slack"
    }
    close $listed
}
close $dump
puts "timing scan: $count endpoints below $::env(ECO_SLACK_MAX) ps ($check, $mode, $::env(SIGNOFF_CORNER))"
