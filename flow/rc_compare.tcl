# Flow extraction against sign-off's parasitics on one routed layout, at the slow corner
#
# One session in the place-and-route tool: the flow's extraction (the rules and wire values of
# the routing stage) is written as a SPEF and timed, the worst setup paths and their nets are
# listed, then the same layout is timed on sign-off's SPEF and, if a correction is named, on a
# second flow extraction with that correction. The same paths (same pins) are re-timed each
# time. Everything goes under RC_COMPARE_DIR.
#
# Settings (environment):
#   FLOW_IN               routed database of the layout
#   FLOW_LEFS             LEF files; FLOW_CORNER_LIBS the slow corner's libraries
#   RC_COMPARE_DIR        output folder
#   RC_COMPARE_SPEF       sign-off's SPEF of the same layout at the slow corner
#   RC_COMPARE_PATHS      number of worst setup paths, one per endpoint (default 20)
#   RC_COMPARE_CORRECTION optional options added to the flow's extraction for a second,
#                         corrected one (for example "-context_depth 1"); the word "rules"
#                         alone just enables it, with RC_COMPARE_RULES in place of the
#                         platform's rules (flow/rc_compare.py --write-rules makes scaled ones)
#   CLK_PERIOD_PS, SIGNOFF_ROLE=slow for the constraints

source [file join [file dirname [info script]] corner_session.tcl]
source [file join [file dirname [info script]] rc.tcl]

set out $::env(RC_COMPARE_DIR)
file mkdir $out
set path_count [expr {[info exists ::env(RC_COMPARE_PATHS)] ? $::env(RC_COMPARE_PATHS) : 20}]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set root [file normalize [file join [file dirname [info script]] ..]]

# The constraints are read after each set of wires, so that the port budgets count from the
# clock arrivals on those wires (as the project's timing sessions do).
proc constrain {} {
    read_sdc $::root/constraints/seamount_func.sdc
    read_sdc $::root/constraints/seamount_sram.sdc
}

proc object_of {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports $name] }
    return $pin
}

proc net_of {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { return "" }
    return [get_full_name $net]
}

# Worst path per endpoint, written with its points and the net driven at each stage.
proc dump_paths {label count} {
    set file [open $::out/paths_$label.txt w]
    puts $file [format "# %s setup %.2f ps tns %.1f ps" $label [worst_slack -max] [total_negative_slack -max]]
    set ends {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 \
                          -endpoint_path_count 1 -sort_by_slack -slack_max 1e6] {
        if {[llength $ends] >= $count} break
        set end [get_full_name [get_property $path_end endpoint]]
        lappend ends $end
        puts $file [format "path %.3f %s %s" [get_property $path_end slack] \
                        [get_full_name [get_property $path_end startpoint]] $end]
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            set direction [expr {[get_property $pin is_port] ? "port" : [get_property $pin direction]}]
            puts $file [format "point %s %s %.3f %s" [get_full_name $pin] $direction \
                            [get_property $point arrival] [net_of $pin]]
        }
    }
    close $file
    return $ends
}

# Slack of given paths (start, points, end) on the wires now loaded: the same path through
# the same pins, and the worst path to the same endpoint.
proc retime_paths {label paths} {
    set file [open $::out/retime_$label.txt w]
    puts $file [format "# %s setup %.2f ps tns %.1f ps" $label [worst_slack -max] [total_negative_slack -max]]
    foreach {start end through} $paths {
        set args [list -path_delay max -from [object_of $start] -to [object_of $end]]
        foreach pin $through { lappend args -through [get_pins $pin] }
        set same [find_timing_paths {*}$args]
        set worst [find_timing_paths -path_delay max -to [object_of $end]]
        puts $file [format "end %s same %.3f worst %.3f" $end \
                        [get_property [lindex $same 0] slack] [get_property [lindex $worst 0] slack]]
        # the same path in full, clock paths and wire delays at the cell inputs included
        report_checks {*}$args -format full_clock_expanded -fields {input_pin slew cap} -digits 3 \
            >> $::out/report_$label.txt
    }
    close $file
}

# The paths of a dump as start, end and the output pins between them.
proc read_paths {label} {
    set paths {}
    set file [open $::out/paths_$label.txt]
    set start ""
    foreach line [split [read $file] "\n"] {
        switch -- [lindex $line 0] {
            path {
                if {$start ne ""} { lappend paths $start $end $through }
                lassign [lrange $line 2 3] start end
                set through {}
            }
            point {
                if {[lindex $line 2] eq "output" && [lindex $line 1] ne $start} { lappend through [lindex $line 1] }
            }
        }
    }
    if {$start ne ""} { lappend paths $start $end $through }
    close $file
    return $paths
}

proc dump_nets {label nets} {
    set file [open $::out/nets_$label.txt w]
    foreach net $nets {
        puts $file "net $net"
        puts $file [report_net -digits 4 $net]
    }
    close $file
}

proc stamp {what} { puts "[clock format [clock seconds] -format %T] $what" }

# 1. the flow's extraction, as the routing stage runs it, written and read back
stamp "flow extraction"
extract_parasitics -for_timing -ext_model_file $rules
write_spef $out/flow.spef
read_spef $out/flow.spef
constrain
stamp "flow timing"
dump_paths flow $path_count
set paths [read_paths flow]
set nets {}
set file [open $out/paths_flow.txt]
foreach line [split [read $file] "\n"] {
    if {[lindex $line 0] eq "point" && [lindex $line 2] in {output port} && [lindex $line 4] ne ""} {
        if {[lindex $line 4] ni $nets} { lappend nets [lindex $line 4] }
    }
}
close $file
set file [open $out/path_nets.txt w]
puts $file [join $nets "\n"]
close $file
dump_nets flow $nets
retime_paths flow $paths

# 2. sign-off's parasitics of the same layout
stamp "sign-off SPEF"
read_spef $::env(RC_COMPARE_SPEF)
constrain
retime_paths signoff $paths
dump_paths signoff $path_count
dump_nets signoff $nets

# 3. a corrected flow extraction, if one is named
if {[info exists ::env(RC_COMPARE_CORRECTION)] && $::env(RC_COMPARE_CORRECTION) ne ""} {
    stamp "corrected extraction: $::env(RC_COMPARE_CORRECTION)"
    set corrected_rules [expr {[info exists ::env(RC_COMPARE_RULES)] ? $::env(RC_COMPARE_RULES) : $rules}]
    set options [lsearch -all -inline -not -exact $::env(RC_COMPARE_CORRECTION) rules]
    extract_parasitics -for_timing -ext_model_file $corrected_rules {*}$options
    write_spef $out/corrected.spef
    read_spef $out/corrected.spef
    constrain
    retime_paths corrected $paths
    dump_paths corrected $path_count
    dump_nets corrected $nets
}
stamp done
