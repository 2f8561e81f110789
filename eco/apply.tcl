# One timing ECO round: the committed change list applied to a copy of the previous round's
# routed database, then legalization, incremental routing, fill, extraction and timing

source [file join [file dirname [info script]] .. flow corners.tcl]
read_db $::env(ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_sdc [file join [file dirname [info script]] .. constraints seamount_sram.sdc]
source [file join [file dirname [info script]] .. flow rc.tcl]
set_routing_layers -signal $routing_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]

# The list was derived from one start layout; any other start is refused.
set changes [open $::env(ECO_CHANGES)]
set lines [split [read $changes] "\n"]
close $changes
set start_digest [lindex [exec sha256sum $::env(ECO_START_DEF)] 0]
set listed_digest ""
foreach line $lines {
    if {[lindex $line 0] eq "start"} {
        set listed_digest [lindex $line 1]
    }
}
if {$listed_digest ne $start_digest} {
    error "start layout $::env(ECO_START_DEF) has digest $start_digest, the change list was derived from '$listed_digest'"
}

# changes
set before_legal [dict create]
set swapped {}
set resized {}
set added {}
set moved {}
set round_name [file tail $::env(ECO_DIR)]
set microns [$block getDbUnitsPerMicron]

# Flops, latches and clock gates keep their size and place, and so does every cell on a
# clock net, so that no clock arrival, clock wire or scan wire changes. A Vt swap keeps the
# footprint and wires and is open to them.
proc on_clock_net {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}
proc check_movable {inst what} {
    if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]]} {
        error "[$inst getName] is sequential and cannot be $what"
    }
    if {[on_clock_net $inst]} {
        error "[$inst getName] is on a clock net and cannot be $what"
    }
}
proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape to place a buffer by"
    }
    return [list $x $y]
}

foreach line $lines {
    set line [string trim [lindex [split $line "#"] 0]]
    if {$line eq "" || [lindex $line 0] eq "start"} {
        continue
    }
    lassign $line kind name from to
    if {$kind ni {swap size buffer split move}} {
        error "unknown change '$kind' in $::env(ECO_CHANGES)"
    }

    # A hold buffer drives the listed load pin alone and is put beside it, so it delays no
    # other endpoint and changes no scan order.
    if {$kind eq "buffer"} {
        set pin [get_pins $name]
        if {[llength $pin] != 1} {
            error "no single pin $name"
        }
        set load [$block findInst [get_full_name [get_property $pin instance]]]
        if {[string match "*clk*" [string tolower [get_property $pin lib_pin_name]]]} {
            error "$name is a clock pin"
        }
        set iterm [$load findITerm [get_property $pin lib_pin_name]]
        lassign [pin_location $iterm] x y
        set x [expr {double($x) / $microns}]
        set y [expr {double($y) / $microns}]
        set buffer [insert_buffer -load_pins $pin -buffer_cell $from -location [list $x $y] \
                        -buffer_name ${round_name}_hold_ -net_name ${round_name}_hold_net_]
        lappend added [get_full_name $buffer]
        continue
    }

    # A split buffer takes a group of one net's loads, given as pins after the buffer cell,
    # and is put at their centre.
    if {$kind eq "split"} {
        set pin_names [lrange $line 2 end]
        set pins {}
        set net ""
        set sum_x 0
        set sum_y 0
        foreach pin_name $pin_names {
            set pin [get_pins $pin_name]
            if {[llength $pin] != 1} {
                error "no single pin $pin_name"
            }
            set load [$block findInst [get_full_name [get_property $pin instance]]]
            set iterm [$load findITerm [get_property $pin lib_pin_name]]
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
                error "$pin_name is on no net or on a clock net"
            }
            if {$net ne "" && [[$iterm getNet] getName] ne $net} {
                error "$pin_name is not on net $net like the other loads of its split"
            }
            set net [[$iterm getNet] getName]
            lassign [pin_location $iterm] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            lappend pins $pin
        }
        if {[llength $pins] == 0} {
            error "split $name names no load pins"
        }
        set x [expr {double($sum_x) / [llength $pins] / $microns}]
        set y [expr {double($sum_y) / [llength $pins] / $microns}]
        set buffer [insert_buffer -load_pins $pins -buffer_cell $name -location [list $x $y] \
                        -buffer_name ${round_name}_split_ -net_name ${round_name}_split_net_]
        lappend added [get_full_name $buffer]
        continue
    }

    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }

    # A move names the site's lower-left corner in microns, which must lie on a row's site grid.
    if {$kind eq "move"} {
        check_movable $inst moved
        set x [expr {round($from * $microns)}]
        set y [expr {round($to * $microns)}]
        set on_grid 0
        foreach row [$block getRows] {
            set row_x [[$row getBBox] xMin]
            set row_y [[$row getBBox] yMin]
            set pitch [$row getSpacing]
            if {$y == $row_y && $x >= $row_x && $x + [[$inst getMaster] getWidth] <= [[$row getBBox] xMax]
                    && ($x - $row_x) % $pitch == 0} {
                set on_grid 1
                # a cell that changes rows takes the row's orientation; one that stays keeps its own
                if {[lindex [$inst getLocation] 1] != $y} {
                    $inst setOrient [$row getOrient]
                }
                break
            }
        }
        if {!$on_grid} {
            error "$name: ($from, $to) is not a site of any row"
        }
        $inst setLocation $x $y
        dict set moved $name [list $x $y]
        continue
    }

    if {[[$inst getMaster] getName] ne $from} {
        error "$name is [[$inst getMaster] getName], the list expects $from"
    }
    set master [$db findMaster $to]
    if {$master eq "NULL"} {
        error "no master $to"
    }
    if {$kind eq "size"} {
        check_movable $inst resized
        dict set before_legal $name [$inst getLocation]
    }
    set old_width [[$inst getMaster] getWidth]
    if {![$inst swapMaster $master]} {
        error "$name: $from cannot be swapped for $to"
    }
    # A Vt twin has the same outline and pins, so placement and wires stay as they are.
    if {$kind eq "swap" && [$master getWidth] != $old_width} {
        error "$name: $to is not a twin of $from"
    }
    # A flipped cell keeps its right edge when its master changes: put its origin back, so that
    # a larger cell grows to the right as the list's fit assumed.
    if {$kind eq "size"} {
        $inst setLocation {*}[dict get $before_legal $name]
    }
    lappend [expr {$kind eq "swap" ? "swapped" : "resized"}] $name
}
puts "changes: [llength $swapped] Vt swaps, [llength $resized] resized, [llength $added] buffers added,\
      [dict size $moved] moved"

# Resized, moved and added cells are legalized with every other cell locked, and only their
# nets other than clock nets are rerouted. A resized cell that the legalizer had to move is
# refused unless the list moves it too, and a moved cell must stay on its named site.
set changed [concat $resized $added [dict keys $moved]]
if {[llength $changed] > 0} {
    remove_fillers
    set locked {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $changed [$inst getName]] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach name $resized {
        if {![dict exists $moved $name] && [[$block findInst $name] getLocation] ne [dict get $before_legal $name]} {
            error "$name no longer fits its site after resizing, and the list does not move it\
                   (legalized from [dict get $before_legal $name] to [[$block findInst $name] getLocation])"
        }
    }
    dict for {name location} $moved {
        if {[[$block findInst $name] getLocation] ne $location} {
            error "$name was legalized away from its named site to [[$block findInst $name] getLocation]"
        }
    }
    global_route -start_incremental
    foreach name $changed {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(ECO_DIR)/reports/route_drc.rpt -bottom_routing_layer M2 \
        -top_routing_layer M7 -verbose 1
    filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
} else {
    puts "no cell changed its outline: placement, wires and fill are kept"
}
global_connect
check_placement -verbose

write_db $::env(ECO_OUT)
write_def [file rootname $::env(ECO_OUT)].def

# extracted wires, written for the round's own timing sessions
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [file rootname $::env(ECO_OUT)].spef
puts [format "round timing, clk %s ps: setup %.1f ps, tns %.0f ps, hold %.1f ps" $::env(CLK_PERIOD_PS) \
          [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
report_checks -path_delay max -corner slow -group_path_count 5 -format end
