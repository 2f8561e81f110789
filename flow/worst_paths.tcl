# Worst setup paths of a placed layout at the slow corner, with the span of each path's cells,
# so that a miss can be told from a long wire or a deep cone

source [file join [file dirname [info script]] setup.tcl]
read_db $::env(FLOW_IN)
read_sdc $::env(FLOW_SDC)
source [file join [file dirname [info script]] rc.tcl]
estimate_parasitics -placement

set count 40
if {[info exists ::env(FLOW_PATH_COUNT)]} {
    set count $::env(FLOW_PATH_COUNT)
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

proc cell_of {pin} {
    set name [get_full_name $pin]
    set inst [[ord::get_db_block] findInst [file dirname $name]]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [regsub {/[^/]*$} $name {}]]
    }
    return $inst
}

set report [open $::env(FLOW_OUT) w]
puts $report "clk period [get_property [get_clocks clk] period] ps, slow corner, placement estimates"
puts $report [format "%8s %6s %6s %6s %6s  %s" slack cells span_x span_y length "startpoint -> endpoint"]
foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count $count -endpoint_path_count 1] {
    set xs {}
    set ys {}
    set cells 0
    set length 0.0
    set last {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set inst [cell_of $pin]
        if {$inst eq "NULL" || $inst eq ""} {
            continue
        }
        lassign [$inst getLocation] x y
        set x [expr {$x / double($dbu)}]
        set y [expr {$y / double($dbu)}]
        lappend xs $x
        lappend ys $y
        if {$last ne ""} {
            lassign $last lx ly
            set length [expr {$length + abs($x - $lx) + abs($y - $ly)}]
        }
        set last [list $x $y]
        incr cells
    }
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    puts $report [format "%8.1f %6d %6.0f %6.0f %6.0f  %s -> %s" [get_property $path slack] [expr {$cells / 2}] \
        $span_x $span_y $length [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report
