# Setup slack of the worst paths, gathered by the unit of their endpoint

proc timing_by_unit {path {wires "placement estimates"}} {
    set report [open $path w]
    set period [get_property [get_clocks clk] period]
    puts $report "clk period $period ps, slow corner, $wires"
    puts $report "worst slack [format %.1f [worst_slack -max]] ps, total negative slack [format %.0f [total_negative_slack -max]] ps"
    puts $report ""

    set worst [dict create]
    set count [dict create]
    foreach end [find_timing_paths -path_delay max -sort_by_slack -group_path_count 100000 \
                     -endpoint_path_count 1 -slack_max 0] {
        set pin [get_full_name [get_property $end endpoint]]
        regsub {\\} $pin {} pin
        set parts [split [lindex [split $pin /] 0] .]
        if {[llength $parts] == 1} {
            set unit (ports)
        } elseif {[lindex $parts 0] eq "g_lane1"} {
            set unit [join [lrange $parts 1 2] .]
        } else {
            set unit [join [lrange $parts 0 1] .]
        }
        regsub {\[.*$|\$.*$} $unit {} unit
        dict incr count $unit
        if {![dict exists $worst $unit]} {
            dict set worst $unit [list [get_property $end slack] \
                [get_full_name [get_property $end startpoint]] $pin]
        }
    }
    puts $report [format "%-28s %9s %9s  %s" unit "failing" "worst ps" "worst path"]
    foreach unit [dict keys $worst] {
        lassign [dict get $worst $unit] slack from to
        puts $report [format "%-28s %9d %9.1f  %s -> %s" $unit [dict get $count $unit] $slack $from $to]
    }
    close $report
    puts [read [open $path]]
}
