# Scan chains by location after global placement
#
# Chains 0 to 6 take the flops on clk in seven strips of equal length from west to east,
# and chain 7 takes the flops on host_clk. SDFH has only QN, so every flop inverts the
# shifted data.

source [file join [file dirname [info script]] setup.tcl]
read_db $::env(FLOW_IN)

set block [ord::get_db_block]
set core_chains 7
set core_clock clk
set host_clock host_clk
set asynchronous_inputs {rst_n host_rst_n}
# height of the bands that a chain zigzags through
set band 5.4

proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# clock port behind a clock net, through clock gates and single-input cells
proc clock_root {net} {
    set start [$net getName]
    if {[info exists ::clock_roots($start)]} {
        return $::clock_roots($start)
    }
    set root ""
    while {$net ne "NULL"} {
        set port [lindex [$net getBTerms] 0]
        if {$port ne ""} {
            set root [$port getName]
            break
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set inputs [signal_inputs $inst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            break
        }
    }
    set ::clock_roots($start) $root
    return $root
}

proc is_flop {inst} {
    return [string match SDF* [[$inst getMaster] getName]]
}

# clocks of the registers and the input ports that reach a net through logic
proc cone_sources {net} {
    set name [$net getName]
    if {[info exists ::cone($name)]} {
        return $::cone($name)
    }
    set ::cone($name) {}
    set sources {}
    foreach port [$net getBTerms] {
        lappend sources port:[$port getName]
    }
    set driver [driver_of $net]
    if {$driver ne ""} {
        set inst [$driver getInst]
        if {[is_flop $inst] || [[$inst getMaster] isBlock]} {
            set clock_pin [$inst findITerm CLK]
            if {$clock_pin eq "NULL"} {
                set clock_pin [$inst findITerm clk]
            }
            lappend sources clock:[clock_root [$clock_pin getNet]]
        } else {
            foreach input [signal_inputs $inst] {
                if {[$input getNet] ne "NULL"} {
                    lappend sources {*}[cone_sources [$input getNet]]
                }
            }
        }
    }
    set ::cone($name) [lsort -unique $sources]
    return $::cone($name)
}

# A flop that samples another clock's register or an asynchronous input is the first
# stage of a synchronizer, and no chain may end on it.
proc first_stage {inst clock} {
    foreach source [cone_sources [[$inst findITerm D] getNet]] {
        lassign [split $source :] kind name
        if {$kind eq "clock" && $name ne $clock} {
            return 1
        }
        if {$kind eq "port" && $name in $::asynchronous_inputs} {
            return 1
        }
    }
    return 0
}

# A flop fed through buffers and inverters alone by a synchronizer stage is a later stage of
# it. Sign-off wants every stage but the last to feed the next stage and nothing else, so no
# chain may end on any of them.
proc synchronizer_stage {inst clock {depth 0}} {
    if {[first_stage $inst $clock]} {
        return 1
    }
    if {$depth > 4} {
        return 0
    }
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return 0
        }
        set source [$driver getInst]
        if {[is_flop $source]} {
            return [synchronizer_stage $source $clock [expr {$depth + 1}]]
        }
        set inputs [signal_inputs $source]
        if {[llength $inputs] != 1} {
            return 0
        }
        set net [[lindex $inputs 0] getNet]
    }
    return 0
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# Up one half of the strip and down the other, zigzagging through bands, so that a chain
# starts and ends at the south edge beside the scan pins.
proc strip_order {flops} {
    global band
    set by_x [lsort -real -index 1 $flops]
    set half [expr {[llength $by_x] / 2}]
    set order {}
    foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {up down} {
        set rows [dict create]
        foreach flop $part {
            dict lappend rows [expr {int([lindex $flop 2] / $band)}] $flop
        }
        set keys [lsort -integer [dict keys $rows]]
        if {$direction eq "down"} {
            set keys [lreverse $keys]
        }
        foreach key $keys {
            set sorted [lsort -real -index 1 [dict get $rows $key]]
            if {$key % 2} {
                set sorted [lreverse $sorted]
            }
            lappend order {*}$sorted
        }
    }
    return $order
}

# flops by clock, as {inst x y}
set flops [dict create $core_clock {} $host_clock {}]
foreach inst [$block getInsts] {
    if {![is_flop $inst]} {
        continue
    }
    set clock [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $clock]} {
        error "scan stitch: [$inst getName] is clocked from '$clock'"
    }
    dict lappend flops $clock [list $inst {*}[centre $inst]]
}

# chains: seven strips on clk from west to east, then host_clk
set core_flops [lsort -real -index 1 [dict get $flops $core_clock]]
set count [llength $core_flops]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$count * $chain / $core_chains}]
    set last [expr {$count * ($chain + 1) / $core_chains - 1}]
    lappend chains [list $core_clock [strip_order [lrange $core_flops $first $last]]]
}
lappend chains [list $host_clock [strip_order [dict get $flops $host_clock]]]

proc output_net {inst} {
    global block
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$inst getName]_QN"]
        $pin connect $net
    }
    return $net
}

set report [open $::env(FLOW_DIR)/reports/scan_chains.txt w]
puts $report [format "%-5s %-8s %6s %9s  %s" chain clock flops "wire um" "last flop"]
set ties {}
set index 0
foreach chain $chains {
    lassign $chain clock order
    if {[llength $order] == 0} {
        error "scan stitch: chain $index on $clock has no flops"
    }

    # Move the nearest flop that is no synchronizer stage to the end of the chain.
    set end [expr {[llength $order] - 1}]
    while {$end >= 0 && [synchronizer_stage [lindex $order $end 0] $clock]} {
        incr end -1
    }
    if {$end < 0} {
        error "scan stitch: chain $index has only synchronizer stages"
    }
    set order [list {*}[lreplace $order $end $end] [lindex $order $end]]

    # scan_in, the flops, scan_out
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    set wire 0.0
    set last_place {}
    foreach flop $order {
        lassign $flop inst x y
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
        if {$last_place ne ""} {
            set wire [expr {$wire + abs($x - [lindex $last_place 0]) + abs($y - [lindex $last_place 1])}]
        }
        set last_place [list $x $y]
    }

    # The RTL ties scan_out low through a buffer: its input now takes the chain's end.
    set out_port [$block findBTerm "scan_out\[$index\]"]
    set out_net [$out_port getNet]
    set driver [driver_of $out_net]
    set driver_inst [$driver getInst]
    set inputs [signal_inputs $driver_inst]
    if {[llength $inputs] == 1} {
        set old [[lindex $inputs 0] getNet]
        [lindex $inputs 0] disconnect
        [lindex $inputs 0] connect $previous
        lappend ties $old
    } else {
        $driver disconnect
        lappend ties $out_net
        $out_port disconnect
        $out_port connect $previous
    }

    set last [lindex $order end 0]
    puts $report [format "%-5d %-8s %6d %9.0f  %s" $index $clock [llength $order] $wire [$last getName]]
    incr index
}
close $report

# tie cells left without loads
foreach net [lsort -unique $ties] {
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set tie [[driver_of $net] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
}

puts [read [open $::env(FLOW_DIR)/reports/scan_chains.txt]]
write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
write_verilog -remove_cells {TAPCELL*} [file rootname $::env(FLOW_OUT)].v
