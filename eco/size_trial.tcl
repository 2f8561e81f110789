# Sizing of a speed-grade round, chosen by trial. Each combinational cell on the failing setup
# paths is tried at its SLVT twin and at every larger drive of its function and Vt, and each
# capture register at its SLVT twin, with setup timed at SS and hold at FF on sign-off's wires
# after each trial. The best trial is kept and the rest tried again, until the endpoints pass or
# no trial gains. A larger cell must fit at its own origin once fill is taken out, so that
# legalization leaves it there, or, where ECO_MOVES allows, its row neighbors shift by the extra
# width, which the list then names as moves of a few sites.

source [file join [file dirname [info script]] .. flow corners.tcl]
read_db $::env(ECO_IN)
set ::clock_tree_built 1
read_spef -corner slow $::env(ECO_SETUP_SPEF)
read_spef -corner fast $::env(ECO_HOLD_SPEF)
read_sdc constraints/seamount_func.sdc
read_sdc constraints/seamount_sram.sdc

set block [ord::get_db_block]
set target $::env(ECO_TARGET)
set hold_floor $::env(ECO_HOLD_FLOOR)
set most $::env(ECO_MOST)

proc failing_ends {} {
    set ends {}
    foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max $::target] {
        lappend ends [get_full_name [get_property $path_end endpoint]]
    }
    return $ends
}

# sum of the slack under the target at these endpoints
proc shortfall {ends} {
    set total 0.0
    foreach end $ends {
        set slack [get_property [get_pins $end] slack_max]
        if {$slack < $::target} {
            set total [expr {$total + $::target - $slack}]
        }
    }
    return $total
}

# Cells on the failing paths: combinational cells not on a clock net, and the capture registers.
proc candidates {ends} {
    set cells [dict create]
    foreach end $ends {
        foreach path_end [find_timing_paths -path_delay max -corner slow -to [get_pins $end] \
                              -group_path_count 5 -endpoint_path_count 5 -unique_paths_to_endpoint] {
            foreach point [get_property $path_end points] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
                    continue
                }
                dict set cells [get_full_name [get_property $pin instance]] 1
            }
        }
        dict set cells [get_full_name [get_property [get_pins $end] instance]] capture
    }
    return $cells
}

proc on_clock_net {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# cells other than fill by row, for the fit of a larger cell at its origin
set row_cells [dict create]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst [$block getInsts] {
    if {[string match "FILLER*" [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend row_cells $y [list [$box xMin] [$box xMax] [$inst getName]]
    }
}

# row segments by height, for the sites that a cell may move to
set row_spans [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getSpacing]]
}

# Cells with a pin on a clock net, by row: shifting cells beside one can move the router's
# access to its clock pin, and the clock's wires must not change.
set clock_cells [dict create]
foreach inst [$block getInsts] {
    if {[on_clock_net $inst]} {
        set box [$inst getBBox]
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
            dict lappend clock_cells $y [list [$box xMin] [$box xMax]]
        }
    }
}
set clock_margin [expr {round(1.0 * [$block getDbUnitsPerMicron])}]

proc near_clock_cell {y x0 x1} {
    foreach row_y [list [expr {$y - $::row_height}] $y [expr {$y + $::row_height}]] {
        if {![dict exists $::clock_cells $row_y]} {
            continue
        }
        foreach item [dict get $::clock_cells $row_y] {
            if {[lindex $item 0] < $x1 + $::clock_margin && [lindex $item 1] > $x0 - $::clock_margin} {
                return 1
            }
        }
    }
    return 0
}

proc movable {name} {
    set inst [$::block findInst $name]
    if {[regexp {^(SDF|DFF|DHL|DLL|ICG|TAPCELL|DECAP|fakeram)} [[$inst getMaster] getName]]} {
        return 0
    }
    return [expr {![on_clock_net $inst]}]
}

# Room for a larger cell in its own row: its neighbors on one side shift by the extra width,
# at most three of them and never a register, tap or clock cell. Growing to the left moves the
# cell itself too. Gives a list of {name x} moves (empty when it fits at its origin), or "none".
proc make_room {inst master} {
    set box [$inst getBBox]
    set y [$box yMin]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set extra [expr {[$master getWidth] - ($x1 - $x0)}]
    set span_x0 0
    set span_x1 0
    foreach span [dict get $::row_spans $y] {
        if {$x0 >= [lindex $span 0] && $x1 <= [lindex $span 1]} {
            lassign $span span_x0 span_x1
        }
    }
    set others {}
    foreach item [dict get $::row_cells $y] {
        if {[lindex $item 2] ne [$inst getName]} {
            lappend others $item
        }
    }

    # to the right
    set moves {}
    set cursor [expr {$x0 + [$master getWidth]}]
    set room 1
    foreach item [lsort -integer -index 0 $others] {
        lassign $item other_x0 other_x1 other_name
        if {$other_x0 < $x0} {
            continue
        }
        if {$other_x0 >= $cursor} {
            break
        }
        if {[llength $moves] >= 3 || ![movable $other_name]} {
            set room 0
            break
        }
        lappend moves [list $other_name $cursor]
        set cursor [expr {$cursor + $other_x1 - $other_x0}]
    }
    if {$room && $cursor <= $span_x1 && ![near_clock_cell $y $x0 $cursor]} {
        return $moves
    }

    # to the left
    set moves [list [list [$inst getName] [expr {$x0 - $extra}]]]
    set cursor [expr {$x0 - $extra}]
    foreach item [lsort -integer -decreasing -index 1 $others] {
        lassign $item other_x0 other_x1 other_name
        if {$other_x1 > $x0} {
            continue
        }
        if {$other_x1 <= $cursor} {
            break
        }
        if {[llength $moves] >= 4 || ![movable $other_name]} {
            return none
        }
        set cursor [expr {$cursor - ($other_x1 - $other_x0)}]
        lappend moves [list $other_name $cursor]
    }
    if {$cursor >= $span_x0 && ![near_clock_cell $y $cursor $x1]} {
        return $moves
    }
    return none
}

proc fits_at_origin {inst master} {
    set box [$inst getBBox]
    set x0 [$box xMin]
    set x1 [expr {$x0 + [$master getWidth]}]
    if {$x1 > [[$::block getCoreArea] xMax] || ![dict exists $::row_cells [$box yMin]]} {
        return 0
    }
    foreach item [dict get $::row_cells [$box yMin]] {
        lassign $item other_x0 other_x1 other_name
        if {$other_name ne [$inst getName] && $other_x0 < $x1 && $other_x1 > $x0} {
            return 0
        }
    }
    return 1
}

# larger drives of the same function and Vt, or a register's SLVT twin
proc larger_masters {master_name kind} {
    if {$kind eq "capture"} {
        if {[regexp {^(SDFH\w+)_ASAP7_75t_L$} $master_name -> stem]} {
            return [list ${stem}_ASAP7_75t_SL]
        }
        return {}
    }
    if {![regexp {^(.+)x(\d+)(p\d+)?_ASAP7_75t_(L|SL)$} $master_name -> stem whole fraction vt]} {
        return {}
    }
    if {[regexp {^(SDF|DFF|DHL|DLL|ICG|TAPCELL|FILLER|DECAP|HB)} $stem]} {
        return {}
    }
    set drive [expr {$whole + ($fraction eq "" ? 0 : double("0.[string range $fraction 1 end]"))}]
    set larger {}
    if {$vt eq "L"} {
        lappend larger [regsub {_ASAP7_75t_L$} $master_name _ASAP7_75t_SL]
    }
    foreach lib_cell [get_lib_cells */${stem}x*_ASAP7_75t_$vt] {
        set name [get_name $lib_cell]
        if {[regexp "^${stem}x(\\d+)(p\\d+)?_ASAP7_75t_${vt}\$" $name -> other_whole other_fraction]} {
            set other [expr {$other_whole + ($other_fraction eq "" ? 0 : double("0.[string range $other_fraction 1 end]"))}]
            # The flow's don't-use list bars the fractional drives, so the trial does too.
            if {$other > $drive && $other_fraction eq ""} {
                lappend larger $name
            }
        }
    }
    return [lsort -unique $larger]
}

set ends [failing_ends]
set start_shortfall [shortfall $ends]
puts [format "trial start: %d endpoints under %.1f ps, shortfall %.1f ps, worst %.2f ps, hold %.2f ps" \
          [llength $ends] $target $start_shortfall [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

# cells left out of the trial, such as one whose room moved a neighbor whose new wires made the
# router touch a clock net
set excluded {}
if {[info exists ::env(ECO_EXCLUDE)]} {
    set excluded $::env(ECO_EXCLUDE)
}

set chosen {}
while {[llength $ends] > 0 && [llength $chosen] < $most} {
    set base [shortfall $ends]
    set base_worst [worst_slack -max -corner slow]
    set best ""
    set best_gain 0.0
    dict for {name kind} [candidates $ends] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [lsearch -exact -index 1 $chosen $name] >= 0 || $name in $excluded} {
            continue
        }
        set master [$inst getMaster]
        set master_name [$master getName]
        if {$kind ne "capture" && [on_clock_net $inst]} {
            continue
        }
        foreach other [larger_masters $master_name $kind] {
            set other_master [[ord::get_db] findMaster $other]
            if {$other_master eq "NULL"} {
                continue
            }
            set site {}
            if {![fits_at_origin $inst $other_master]} {
                if {!$::env(ECO_MOVES)} {
                    continue
                }
                set site [make_room $inst $other_master]
                if {$site eq "none"} {
                    continue
                }
            }
            replace_cell [get_cells $name] [get_lib_cells */$other]
            set gain [expr {$base - [shortfall $ends]}]
            set worst [worst_slack -max -corner slow]
            set hold [worst_slack -min -corner fast]
            replace_cell [get_cells $name] [get_lib_cells */$master_name]
            # a trial may not worsen the worst setup slack elsewhere or break the hold floor
            if {$gain > $best_gain && $worst >= min($base_worst, $target) - 0.01 && $hold >= $hold_floor} {
                set best [list $name $master_name $other $kind $site]
                set best_gain $gain
            }
        }
    }
    if {$best eq ""} {
        puts "trial: no trial gains"
        break
    }
    lassign $best name from to kind site
    replace_cell [get_cells $name] [get_lib_cells */$to]
    set inst [$block findInst $name]
    set y [[$inst getBBox] yMin]
    set microns [$block getDbUnitsPerMicron]
    set new_x [dict create $name [[$inst getBBox] xMin]]
    foreach move $site {
        lassign $move moved_name moved_x
        dict set new_x $moved_name $moved_x
        lappend chosen [list move $moved_name [expr {double($moved_x) / $microns}] [expr {double($y) / $microns}] 0]
    }
    set updated {}
    foreach item [dict get $row_cells $y] {
        lassign $item item_x0 item_x1 item_name
        if {[dict exists $new_x $item_name]} {
            set width [expr {$item_name eq $name ? [[[ord::get_db] findMaster $to] getWidth] : $item_x1 - $item_x0}]
            set item [list [dict get $new_x $item_name] [expr {[dict get $new_x $item_name] + $width}] $item_name]
        }
        lappend updated $item
    }
    dict set row_cells $y $updated
    set same_size [expr {[regsub {_ASAP7_75t_S?L$} $from ""] eq [regsub {_ASAP7_75t_S?L$} $to ""]}]
    lappend chosen [list [expr {$same_size ? "swap" : "size"}] $name $from $to $best_gain]
    puts [format "trial %d: %s %s -> %s gains %.2f ps, worst %.2f ps, hold %.2f ps" [llength $chosen] $name \
              $from $to $best_gain [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
    set ends [failing_ends]
}

set digest [lindex [exec sha256sum $::env(ECO_START_DEF)] 0]
set changes [open $::env(ECO_OUT) w]
puts $changes "# ECO $::env(ECO_ROUND): sizing and Vt swaps chosen by trial"
puts $changes "# generated by eco/size_trial.tcl (target $target ps at SS, hold floor $hold_floor ps at FF,\
               moves [expr {$::env(ECO_MOVES) ? "allowed" : "not allowed"}], excluded: [expr {$excluded eq "" ? "none" : $excluded}])"
puts $changes "# from: $::env(ECO_SETUP_SPEF) $::env(ECO_HOLD_SPEF)"
puts $changes "start $digest"
foreach item $chosen {
    lassign $item kind name from to gain
    if {$kind eq "move"} {
        puts $changes [format "move %s %.3f %.3f  # makes room for a larger cell" $name $from $to]
    } else {
        puts $changes [format "%s %s %s %s  # %.2f ps of shortfall" $kind $name $from $to $gain]
    }
}
close $changes
puts [format "trial end: %d changes, %d endpoints under %.1f ps, worst %.2f ps, tns %.1f ps, hold %.2f ps" \
          [llength $chosen] [llength $ends] $target [worst_slack -max -corner slow] \
          [total_negative_slack -max -corner slow] [worst_slack -min -corner fast]]
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
