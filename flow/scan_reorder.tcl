# Scan order by clock leaf, after the clock tree and before timing repair
#
# Chains were stitched by location before the tree existed, so neighbours in a chain often
# hang on different leaves, and every hop to a later leaf needed a hold buffer on its scan
# input. Each chain keeps its flops, its first flop and its last flop; the flops between are
# reordered to visit one leaf's flops after another's, the nearest first.

set block [ord::get_db_block]

proc reorder_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

proc reorder_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# flop whose scan input a net reaches, through buffers
proc reorder_next_flop {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            return $inst
        }
        if {[string match BUF* $master]} {
            set found [reorder_next_flop [[$inst findITerm Y] getNet]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

set reorder_report [open $::env(FLOW_DIR)/reports/scan_reorder.txt w]
puts $reorder_report [format "%-5s %6s %7s %12s %12s %12s %12s" chain flops leaves "hops before" "hops after" "wire before" "wire after"]
set index 0
while {[set port [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {
    # the chain as stitched
    set order {}
    set flop [reorder_next_flop [$port getNet]]
    while {$flop ne ""} {
        lappend order $flop
        set flop [reorder_next_flop [[$flop findITerm QN] getNet]]
        if {[llength $order] > 100000} {
            error "scan reorder: chain $index does not end"
        }
    }
    if {[llength $order] < 3} {
        error "scan reorder: chain $index has [llength $order] flops"
    }

    # flops of each leaf, and the hops between leaves as stitched
    set leaves [dict create]
    set hops_before 0
    set wire_before 0.0
    set previous ""
    foreach flop $order {
        set place($flop) [reorder_centre $flop]
        set leaf_of($flop) [[[$flop findITerm CLK] getNet] getName]
        if {$previous ne ""} {
            if {$leaf_of($flop) ne $leaf_of($previous)} {
                incr hops_before
            }
            set wire_before [expr {$wire_before + [reorder_distance $place($previous) $place($flop)]}]
        }
        set previous $flop
    }
    set first [lindex $order 0]
    set last [lindex $order end]
    foreach flop [lrange $order 1 end-1] {
        dict lappend leaves $leaf_of($flop) $flop
    }

    # Nearest neighbour inside the current leaf, then the nearest flop of any other leaf.
    set new_order [list $first]
    set current $first
    set open_leaf $leaf_of($first)
    while {[dict size $leaves]} {
        if {![dict exists $leaves $open_leaf]} {
            set best ""
            set best_distance inf
            dict for {leaf flops} $leaves {
                foreach flop $flops {
                    set distance [reorder_distance $place($current) $place($flop)]
                    if {$distance < $best_distance} {
                        set best_distance $distance
                        set best $leaf
                    }
                }
            }
            set open_leaf $best
        }
        set flops [dict get $leaves $open_leaf]
        set best_index 0
        set best_distance inf
        for {set i 0} {$i < [llength $flops]} {incr i} {
            set distance [reorder_distance $place($current) $place([lindex $flops $i])]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best_index $i
            }
        }
        set current [lindex $flops $best_index]
        lappend new_order $current
        set flops [lreplace $flops $best_index $best_index]
        if {[llength $flops]} {
            dict set leaves $open_leaf $flops
        } else {
            dict unset leaves $open_leaf
        }
    }
    lappend new_order $last

    # Each scan input moves to its new predecessor's output. A buffer that served only the
    # old order is left without loads and removed.
    set emptied {}
    set previous $first
    set hops_after 0
    set wire 0.0
    foreach flop [lrange $new_order 1 end] {
        set scan_input [$flop findITerm SI]
        lappend emptied [$scan_input getNet]
        $scan_input disconnect
        $scan_input connect [[$previous findITerm QN] getNet]
        if {$leaf_of($flop) ne $leaf_of($previous)} {
            incr hops_after
        }
        set wire [expr {$wire + [reorder_distance $place($previous) $place($flop)]}]
        set previous $flop
    }
    foreach net [lsort -unique $emptied] {
        while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            set driver [lindex [$net getITerms] 0]
            set inst [$driver getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} {
                break
            }
            set upstream [[$inst findITerm A] getNet]
            puts "scan reorder: removed [$inst getName], which drove only old scan inputs"
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            set net $upstream
        }
    }

    puts $reorder_report [format "%-5d %6d %7d %12d %12d %12.0f %12.0f" $index [llength $new_order] \
        [llength [lsort -unique [lmap flop $new_order {set leaf_of($flop)}]]] $hops_before $hops_after $wire_before $wire]
    incr index
}
close $reorder_report
if {$index == 0} {
    error "scan reorder: no scan_in port"
}
puts [read [open $::env(FLOW_DIR)/reports/scan_reorder.txt]]
